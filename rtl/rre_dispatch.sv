// Dispatch: checks each fragment header and hands it to its engine and to the former.
// A header with a good engine number gets that engine's next sequence number and goes to the
// engine in the cycle after it is seen. Every fragment, refused ones too, leaves a record for the
// former and the checksum unit, so that both stay in arrival order with the delay line.
module rre_dispatch #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     beat_valid,
  input  logic                     beat_first,
  input  logic [2:0]               frag_engine,
  input  logic [7:0]               frag_context,
  input  logic [5:0]               frag_generation,
  input  logic [15:0]              frag_offset,
  input  logic [15:0]              frag_length,

  output logic [NUM_ENGINES-1:0]   header_valid,
  output logic [7:0]               header_context,
  output logic [5:0]               header_generation,
  output logic [15:0]              header_offset,
  output logic [15:0]              header_length,
  output logic [5:0]               header_sequence,

  output logic                     record_valid,
  output logic                     record_drop,
  output logic [2:0]               record_engine,
  output logic [5:0]               record_sequence,
  output logic [15:0]              record_offset,
  output logic [15:0]              record_length,

  output logic [NUM_ENGINES*7-1:0] dispatched_count,
  output logic [7:0]               dispatched_total,
  output logic [31:0]              refused_engine_count
);

  logic                   header_seen;
  logic                   engine_good;
  logic [NUM_ENGINES-1:0] engine_select;
  logic [5:0]             sequence_next;
  logic                   fields_clk;

  // Header decode
  assign header_seen = beat_valid & beat_first;
  assign engine_good = {29'd0, frag_engine} < NUM_ENGINES;

  always_comb begin
    engine_select = '0;
    sequence_next = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (frag_engine == 3'(e)) begin
        engine_select[e] = 1'b1;
        sequence_next    = dispatched_count[7*e +: 6];
      end
    end
  end

  // Valids
  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= '0;
      record_valid <= 1'b0;
    end else begin
      header_valid <= header_seen ? engine_select : '0;
      record_valid <= header_seen;
    end
  end

  // Fragment fields
  rre_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (header_seen),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    header_context    <= frag_context;
    header_generation <= frag_generation;
    header_offset     <= frag_offset;
    header_length     <= frag_length;
    header_sequence   <= sequence_next;
    record_drop       <= ~engine_good;
    record_engine     <= frag_engine;
  end

  assign record_sequence = header_sequence;
  assign record_offset   = header_offset;
  assign record_length   = header_length;

  // Fragment counts for the completion reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatched_count <= '0;
      dispatched_total <= '0;
    end else if (header_seen) begin
      dispatched_total <= dispatched_total + 8'd1;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (engine_select[e]) begin
          dispatched_count[7*e +: 7] <= dispatched_count[7*e +: 7] + 7'd1;
        end
      end
    end
  end

  rre_reg_counter #(
    .EVENTS (1)
  ) u_refused_engine (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .events  (header_seen & ~engine_good),
    .count   (refused_engine_count)
  );

endmodule
