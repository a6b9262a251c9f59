// Stage 2 of the update loop: merged interval list and exception status
//
// The slot vectors from stage 1 give the insertion point as a thermometer
// (below) and the neighbours that the new interval touches. Every slot of the
// merged list is then one of four one-hot choices: its own old slot, the joined
// interval, or the old slot one below or one above, so no shifting loop is built.
module rre_engine_merge (
  input  logic [255:0] list,
  input  logic [3:0]   count,
  input  logic [15:0]  start,
  input  logic [15:0]  finish,
  input  logic [7:0]   overlap,
  input  logic [7:0]   touch_left,
  input  logic [7:0]   touch_right,
  input  logic [7:0]   below,
  input  logic         touch_zero,
  input  logic         touch_length,
  input  logic         past_end,
  input  logic         zero_length,
  output logic [255:0] merged_list,
  output logic [3:0]   merged_count,
  output logic [2:0]   status,
  output logic         covered
);

  localparam logic [2:0] STATUS_NONE = 3'd0;
  localparam logic [2:0] STATUS_OVERLAP = 3'd1;
  localparam logic [2:0] STATUS_TOO_MANY = 3'd2;
  localparam logic [2:0] STATUS_PAST_END = 3'd3;
  localparam logic [2:0] STATUS_ZERO_LENGTH = 3'd4;

  logic [31:0] slot [10];
  logic        join_left;
  logic        join_right;
  logic [15:0] left_start;
  logic [15:0] right_end;
  logic [31:0] joined;
  logic        grow;
  logic        keep;
  logic        shrink;
  logic [4:0]  new_count;
  logic        too_many;

  // Old slots with an empty slot at each side
  assign slot[0] = 32'd0;
  assign slot[9] = 32'd0;
  for (genvar index = 0; index < 8; index++) begin : g_old
    assign slot[index+1] = list[32*index +: 32];
  end

  // Joined interval
  always_comb begin
    left_start = 16'd0;
    right_end = 16'd0;
    for (int index = 0; index < 8; index++) begin
      left_start |= {16{touch_left[index]}} & list[32*index +: 16];
      right_end |= {16{touch_right[index]}} & list[32*index+16 +: 16];
    end
  end

  assign join_left = |touch_left;
  assign join_right = |touch_right;
  assign joined[15:0] = join_left ? left_start : start;
  assign joined[31:16] = join_right ? right_end : finish;

  assign grow = !join_left & !join_right;
  assign keep = join_left ^ join_right;
  assign shrink = join_left & join_right;

  // Merged slots
  for (genvar index = 0; index < 8; index++) begin : g_merged
    logic at_position;
    logic above;

    if (index == 0) begin : g_first
      assign at_position = !below[index];
    end else begin : g_rest
      assign at_position = !below[index] & below[index-1];
    end
    assign above = !below[index] & !at_position;

    assign merged_list[32*index +: 32] = ({32{below[index]}} & slot[index+1])
                                       | ({32{at_position}} & joined)
                                       | ({32{above & grow}} & slot[index])
                                       | ({32{above & keep}} & slot[index+1])
                                       | ({32{above & shrink}} & slot[index+2]);
  end

  // Count and exceptions
  assign new_count = {1'b0, count} + 5'd1 - {4'd0, join_left} - {4'd0, join_right};
  assign merged_count = new_count[3:0];

  // Nine intervals, or eight that touch neither end and so leave nine holes
  assign too_many = (new_count > 5'd8) | ((new_count == 5'd8) & !touch_zero & !touch_length);

  always_comb begin
    if (zero_length) begin
      status = STATUS_ZERO_LENGTH;
    end else if (past_end) begin
      status = STATUS_PAST_END;
    end else if (|overlap) begin
      status = STATUS_OVERLAP;
    end else if (too_many) begin
      status = STATUS_TOO_MANY;
    end else begin
      status = STATUS_NONE;
    end
  end

  assign covered = (new_count == 5'd1) & touch_zero & touch_length;

endmodule
