// The aligner rotates each west beat in place, so that fragment byte i sits on lane (offset + i) mod 64.
// We split the rotation into two registered stages of 8:1 multiplexers, first by whole 8-byte groups and then
// by the remaining 0 to 7 bytes. A byte valid travels with its byte as a ninth bit of the lane.
module rre_aligner (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_byte_valid,
  input  logic [5:0]   shift,

  output logic         rotated_valid,
  output logic [511:0] rotated_data,
  output logic [63:0]  rotated_byte_valid
);

  localparam int LANES       = 64;
  localparam int SLICES      = 8;
  localparam int SLICE_LANES = LANES / SLICES;

  logic [LANES-1:0][8:0]  lanes_in;
  logic [LANES-1:0][8:0]  group_rotated;
  logic [LANES-1:0][8:0]  group_stage;
  logic [SLICES-1:0][2:0] group_byte_shift;
  logic                   group_valid;
  logic [LANES-1:0][8:0]  byte_rotated;
  logic [LANES-1:0][8:0]  byte_stage;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_in[lane] = {beat_byte_valid[lane], beat_data[8*lane +: 8]};
    end
  end

  // Group rotation
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_rotated[lane] = '0;
      for (int step = 0; step < 8; step++) begin
        if (shift[5:3] == 3'(step)) begin
          group_rotated[lane] = lanes_in[(lane - 8 * step) & (LANES - 1)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= beat_valid;
    end
  end

  // Byte rotation
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      byte_rotated[lane] = '0;
      for (int step = 0; step < 8; step++) begin
        if (group_byte_shift[lane / SLICE_LANES] == 3'(step)) begin
          byte_rotated[lane] = group_stage[(lane - step) & (LANES - 1)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= group_valid;
    end
  end

  // Stage registers, one clock gate per eight lanes
  // Every slice keeps its own copy of the byte shift to keep the select fanout of the second stage low.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                        group_clock;
    logic                        byte_clock;
    logic [SLICE_LANES-1:0][8:0] group_word;
    logic [2:0]                  group_shift;
    logic [SLICE_LANES-1:0][8:0] byte_word;

    rre_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (beat_valid),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    rre_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (group_valid),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge group_clock) begin
      group_word  <= group_rotated[slice*SLICE_LANES +: SLICE_LANES];
      group_shift <= shift[2:0];
    end

    always_ff @(posedge byte_clock) begin
      byte_word <= byte_rotated[slice*SLICE_LANES +: SLICE_LANES];
    end

    assign group_stage[slice*SLICE_LANES +: SLICE_LANES] = group_word;
    assign group_byte_shift[slice] = group_shift;
    assign byte_stage[slice*SLICE_LANES +: SLICE_LANES] = byte_word;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rotated_data[8*lane +: 8] = byte_stage[lane][7:0];
      rotated_byte_valid[lane]  = byte_stage[lane][8];
    end
  end

endmodule
