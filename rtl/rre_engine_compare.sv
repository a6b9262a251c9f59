// Stage 1 of the update loop: the new interval against all eight slots at once
module rre_engine_compare (
  input  logic [255:0] list,
  input  logic [3:0]   count,
  input  logic [15:0]  expected_length,
  input  logic [15:0]  start,
  input  logic [16:0]  finish,
  output logic [7:0]   overlap,
  output logic [7:0]   touch_left,
  output logic [7:0]   touch_right,
  output logic [7:0]   below,
  output logic         touch_zero,
  output logic         touch_length,
  output logic         past_end
);

  logic [15:0] slot_start [8];
  logic [15:0] slot_end [8];
  logic [7:0]  occupied;
  logic [7:0]  ends_at_length;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic starts_before_finish;
    logic ends_after_start;

    assign slot_start[slot] = list[32*slot +: 16];
    assign slot_end[slot] = list[32*slot+16 +: 16];
    assign occupied[slot] = (count > slot);

    assign starts_before_finish = ({1'b0, slot_start[slot]} < finish);
    assign ends_after_start = (start < slot_end[slot]);

    assign overlap[slot] = occupied[slot] & starts_before_finish & ends_after_start;
    assign touch_left[slot] = occupied[slot] & (slot_end[slot] == start);
    assign touch_right[slot] = occupied[slot] & ({1'b0, slot_start[slot]} == finish);
    assign below[slot] = occupied[slot] & !ends_after_start & (slot_end[slot] != start);
    assign ends_at_length[slot] = occupied[slot] & (slot_end[slot] == expected_length);
  end

  // Either end of the message already reached
  assign touch_zero = (start == 16'd0) | (occupied[0] & (slot_start[0] == 16'd0));
  assign touch_length = (finish == {1'b0, expected_length}) | (|ends_at_length);
  assign past_end = (finish > {1'b0, expected_length});

endmodule
