// Least free places behind credit_room, and the most credits committed, over beats 200 to 2,200 of a run
module credit_room_monitor;
  int least_fragment = 99;
  int least_completion = 99;
  int least_delay = 99;
  int least_header = 99;
  int least_partial = 99;
  int least_room = 99;
  int most_committed = 0;
  int beats = 0;

  always @(posedge rre_tb.dut.clk) begin
    if (rre_tb.dut.u_ingress.valid_q) beats++;
    if (beats > 200 && beats < 2200) begin
      if (rre_tb.dut.fragment_free < least_fragment) least_fragment = rre_tb.dut.fragment_free;
      if (rre_tb.dut.completion_free < least_completion) least_completion = rre_tb.dut.completion_free;
      if (rre_tb.dut.delay_free_entries < least_delay) least_delay = rre_tb.dut.delay_free_entries;
      if (rre_tb.dut.credit_room < least_room) least_room = rre_tb.dut.credit_room;
      if (rre_tb.dut.u_ingress.committed > most_committed) most_committed = rre_tb.dut.u_ingress.committed;
      for (int engine = 0; engine < rre_tb.dut.NE; engine++) begin
        if (rre_tb.dut.header_free[5*engine +: 5] < least_header) least_header = rre_tb.dut.header_free[5*engine +: 5];
        if (rre_tb.dut.partial_free[6*engine +: 6] < least_partial) least_partial = rre_tb.dut.partial_free[6*engine +: 6];
      end
    end
  end

  final begin
    if (beats < 2200) $display("PROBE FAIL only %0d beats", beats);
    else $display("PROBE header %0d fragment %0d partial %0d completion %0d delay %0d room %0d committed %0d",
                  least_header, least_fragment, least_partial, least_completion, least_delay, least_room,
                  most_committed);
  end
endmodule
