// Mutated copy of rre beside the bench's design, on the same inputs, with every output compared
module side_by_side;

  localparam int REPORT_LIMIT = 40;

  logic         in_credit;
  logic         hw_valid;
  logic [511:0] hw_data;
  logic [63:0]  hw_addr;
  logic [63:0]  hw_byte_en;
  logic         cq_valid;
  logic [127:0] cq_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  rre_mutant shadow (
    .clk           (rre_tb.dut.clk),
    .rst_n         (rre_tb.dut.rst_n),
    .in_valid      (rre_tb.dut.in_valid),
    .in_data       (rre_tb.dut.in_data),
    .in_byte_valid (rre_tb.dut.in_byte_valid),
    .in_header     (rre_tb.dut.in_header),
    .in_credit     (in_credit),
    .hw_valid      (hw_valid),
    .hw_data       (hw_data),
    .hw_addr       (hw_addr),
    .hw_byte_en    (hw_byte_en),
    .hw_credit     (rre_tb.dut.hw_credit),
    .cq_valid      (cq_valid),
    .cq_data       (cq_data),
    .cq_ready      (rre_tb.dut.cq_ready),
    .reg_clk       (rre_tb.dut.reg_clk),
    .reg_rst_n     (rre_tb.dut.reg_rst_n),
    .reg_req       (rre_tb.dut.reg_req),
    .reg_write     (rre_tb.dut.reg_write),
    .reg_addr      (rre_tb.dut.reg_addr),
    .reg_wdata     (rre_tb.dut.reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (rre_tb.dut.scan_mode),
    .scan_en       (rre_tb.dut.scan_en),
    .scan_in       (rre_tb.dut.scan_in),
    .scan_out      (scan_out)
  );

  // Both designs' assertions see unknown values until the synchronised resets have taken hold, and disable iff
  // treats an unknown reset as false, so they are held off for the first register cycles of the bench's reset.
  initial begin
    $assertoff;
    repeat (4) @(negedge rre_tb.dut.reg_clk);
    $asserton;
  end

  // Ports, sampled at both edges of each clock
  longint core_samples = 0;
  longint register_samples = 0;
  longint differing_samples = 0;
  int reports = 0;

  function automatic void report(string text);
    if (reports < REPORT_LIMIT) $display("side_by_side %s", text);
    reports++;
  endfunction

  function automatic void compare_ports(string edge_name);
    string names;
    names = "";
    if (in_credit !== rre_tb.dut.in_credit) names = {names, " in_credit"};
    if (hw_valid !== rre_tb.dut.hw_valid) names = {names, " hw_valid"};
    if (hw_data !== rre_tb.dut.hw_data) names = {names, " hw_data"};
    if (hw_addr !== rre_tb.dut.hw_addr) names = {names, " hw_addr"};
    if (hw_byte_en !== rre_tb.dut.hw_byte_en) names = {names, " hw_byte_en"};
    if (cq_valid !== rre_tb.dut.cq_valid) names = {names, " cq_valid"};
    if (cq_data !== rre_tb.dut.cq_data) names = {names, " cq_data"};
    if (reg_ack !== rre_tb.dut.reg_ack) names = {names, " reg_ack"};
    if (reg_rdata !== rre_tb.dut.reg_rdata) names = {names, " reg_rdata"};
    if (scan_out !== rre_tb.dut.scan_out) names = {names, " scan_out"};
    if (names != "") begin
      if (differing_samples == 0)
        $display("side_by_side port difference at %s edge, core cycle %0d:%s", edge_name, rre_tb.cycle, names);
      else
        report($sformatf("port difference at %s edge, core cycle %0d:%s", edge_name, rre_tb.cycle, names));
      differing_samples++;
    end
  endfunction

  always @(rre_tb.dut.clk) begin
    core_samples++;
    compare_ports(rre_tb.dut.clk ? "core rising" : "core falling");
  end

  always @(rre_tb.dut.reg_clk) begin
    register_samples++;
    compare_ports(rre_tb.dut.reg_clk ? "register rising" : "register falling");
  end

  // Engine 0, where the bit is stuck
  // Each count is taken in the cycle in which the entry or macro takes the value.
  int stuck_slot = 7;
  int stuck_bit = 26;
  int stuck_writes = 0;
  int stuck_exception_writes = 0;
  int differing_entry_writes = 0;
  int differing_macro_writes = 0;
  int differing_accepted_slots = 0;
  int differing_reads = 0;
  int differing_refused_reads = 0;
  int differing_reads_below_count = 0;

  initial begin
    void'($value$plusargs("stuck_slot=%d", stuck_slot));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
  end

  function automatic logic [7:0] stage2_context();
    logic [7:0] context_index;
    context_index = '0;
    for (int index = 0; index < 4; index++) begin
      if (shadow.g_engine[0].u_engine.stage2_target[index])
        context_index |= shadow.g_engine[0].u_engine.entry_context[index];
    end
    return context_index;
  endfunction

  function automatic string slot_text(logic [255:0] list, int slot);
    return $sformatf("[%0d, %0d)", list[32*slot +: 16], list[32*slot+16 +: 16]);
  endfunction

  function automatic int differing_slots(logic [255:0] first, logic [255:0] second, output string text);
    int lowest;
    lowest = 8;
    text = "";
    for (int slot = 7; slot >= 0; slot--) begin
      if (first[32*slot +: 32] !== second[32*slot +: 32]) begin
        text = $sformatf(" slot %0d %s against %s%s", slot, slot_text(first, slot), slot_text(second, slot), text);
        lowest = slot;
      end
    end
    return lowest;
  endfunction

  always @(negedge rre_tb.dut.clk) begin
    string text;
    int lowest;

    // Merge in stage 2
    if (shadow.g_engine[0].u_engine.header_update) begin
      if (shadow.g_engine[0].u_engine.stage2_below[stuck_slot]
          && shadow.g_engine[0].u_engine.target_list[32 * stuck_slot + stuck_bit]) begin
        stuck_writes++;
        if (shadow.g_engine[0].u_engine.exception) stuck_exception_writes++;
        report($sformatf("stuck bit cleared in a list write at core cycle %0d: context %0d, status %0d, count %0d to %0d, old slot %0d %s",
                         rre_tb.cycle, stage2_context(), shadow.g_engine[0].u_engine.exception_status,
                         shadow.g_engine[0].u_engine.target_count, shadow.g_engine[0].u_engine.merged_count,
                         stuck_slot, slot_text(shadow.g_engine[0].u_engine.target_list, stuck_slot)));
      end
    end
    if (rre_tb.dut.g_engine[0].u_engine.header_update && shadow.g_engine[0].u_engine.header_update
        && rre_tb.dut.g_engine[0].u_engine.merged_list !== shadow.g_engine[0].u_engine.merged_list) begin
      differing_entry_writes++;
    end
    if (rre_tb.dut.g_engine[0].u_engine.merge) begin
      lowest = differing_slots(rre_tb.dut.g_engine[0].u_engine.merged_list, shadow.g_engine[0].u_engine.merged_list, text);
      if (lowest < rre_tb.dut.g_engine[0].u_engine.merged_count) begin
        differing_accepted_slots++;
        report($sformatf("accepted merge differs below its count at core cycle %0d:%s", rre_tb.cycle, text));
      end
    end

    // Write-back into the list macros
    if (rre_tb.dut.g_engine[0].u_engine.list_macro_enable && rre_tb.dut.g_engine[0].u_engine.list_macro_write
        && {rre_tb.dut.g_engine[0].u_engine.list_high_write, rre_tb.dut.g_engine[0].u_engine.list_low_write}
           !== {shadow.g_engine[0].u_engine.list_high_write, shadow.g_engine[0].u_engine.list_low_write}) begin
      differing_macro_writes++;
    end

    // List read in stage 1, from an entry or the macros
    if (rre_tb.dut.g_engine[0].u_engine.stage1_valid
        && rre_tb.dut.g_engine[0].u_engine.stage1_list !== shadow.g_engine[0].u_engine.stage1_list) begin
      lowest = differing_slots(rre_tb.dut.g_engine[0].u_engine.stage1_list, shadow.g_engine[0].u_engine.stage1_list, text);
      differing_reads++;
      if (rre_tb.dut.g_engine[0].u_engine.stage1_refused) differing_refused_reads++;
      if (lowest < rre_tb.dut.g_engine[0].u_engine.stage1_count) differing_reads_below_count++;
      report($sformatf("differing list read at core cycle %0d: context %0d, %s, count %0d, from %s:%s",
                       rre_tb.cycle, rre_tb.dut.g_engine[0].u_engine.stage1_context,
                       rre_tb.dut.g_engine[0].u_engine.stage1_refused ? "refused" : "accepted",
                       rre_tb.dut.g_engine[0].u_engine.stage1_count,
                       rre_tb.dut.g_engine[0].u_engine.stage1_hit ? "an entry" : "the macros", text));
    end
  end

  final begin
    $display("side_by_side ports: %0d core and %0d register samples, %0d differing", core_samples,
             register_samples, differing_samples);
    $display("side_by_side engine 0: stuck bit cleared in %0d list writes (%0d on an exception), %0d entry writes and %0d macro writes differ, %0d accepted merges differ below their count",
             stuck_writes, stuck_exception_writes, differing_entry_writes, differing_macro_writes,
             differing_accepted_slots);
    $display("side_by_side engine 0: %0d list reads differ (%0d refused, %0d accepted), %0d of them below the count",
             differing_reads, differing_refused_reads, differing_reads - differing_refused_reads,
             differing_reads_below_count);
  end

endmodule
