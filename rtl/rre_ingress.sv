// The west port registers every beat at the pins and frames it by the length field of its fragment's header
// beat, so the beat stream leaves one cycle after the pins with the header fields on every beat. We return a
// west credit only while every queue behind the port has more free places than the credits outstanding plus
// the beats that may not show in its free count yet.
module rre_ingress #(
  parameter int FLIGHT_STAGES = 5
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_byte_valid,
  input  logic [127:0] in_header,
  output logic         in_credit,

  input  logic [6:0]   credit_room,
  input  logic         ready,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_byte_valid,
  output logic [2:0]   frag_engine,
  output logic [7:0]   frag_context,
  output logic [5:0]   frag_generation,
  output logic [15:0]  frag_offset,
  output logic [15:0]  frag_length
);

  localparam int CREDIT_LIMIT = 16;

  // Port registers
  logic         valid_q;
  logic [511:0] data_q;
  logic [63:0]  byte_valid_q;
  logic [2:0]   header_engine_q;
  logic [7:0]   header_context_q;
  logic [5:0]   header_generation_q;
  logic [15:0]  header_offset_q;
  logic [15:0]  header_length_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q              <= in_data;
    byte_valid_q        <= in_byte_valid;
    header_context_q    <= in_header[7:0];
    header_engine_q     <= in_header[10:8];
    header_generation_q <= in_header[21:16];
    header_offset_q     <= in_header[47:32];
    header_length_q     <= in_header[63:48];
  end

  // Framing by length
  // awaiting_first is kept as its own flop, because it selects the header fields for the whole payload path.
  logic [9:0] beats_remaining;
  logic       awaiting_first;
  logic       first;
  logic [9:0] first_remaining;

  assign first           = valid_q && awaiting_first;
  assign first_remaining = (header_length_q == 16'd0) ? 10'd0 : 10'((header_length_q - 16'd1) >> 6);

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_remaining <= 10'd0;
      awaiting_first  <= 1'b1;
    end else if (first) begin
      beats_remaining <= first_remaining;
      awaiting_first  <= (first_remaining == 10'd0);
    end else if (valid_q) begin
      beats_remaining <= beats_remaining - 10'd1;
      awaiting_first  <= (beats_remaining == 10'd1);
    end
  end

  // Held header fields
  logic        held_clock;
  logic [2:0]  held_engine;
  logic [7:0]  held_context;
  logic [5:0]  held_generation;
  logic [15:0] held_offset;
  logic [15:0] held_length;

  rre_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (first),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_engine     <= header_engine_q;
    held_context    <= header_context_q;
    held_generation <= header_generation_q;
    held_offset     <= header_offset_q;
    held_length     <= header_length_q;
  end

  // Beat stream
  assign beat_valid      = valid_q;
  assign beat_first      = first;
  assign beat_last       = valid_q && (awaiting_first ? (first_remaining == 10'd0) : (beats_remaining == 10'd1));
  assign beat_data       = data_q;
  assign beat_byte_valid = byte_valid_q;
  assign frag_engine     = awaiting_first ? header_engine_q     : held_engine;
  assign frag_context    = awaiting_first ? header_context_q    : held_context;
  assign frag_generation = awaiting_first ? header_generation_q : held_generation;
  assign frag_offset     = awaiting_first ? header_offset_q     : held_offset;
  assign frag_length     = awaiting_first ? header_length_q     : held_length;

  // Credit accounting
  // committed counts a credit from its issue until its beat has sat FLIGHT_STAGES cycles past the pins (in the
  // port register and then in flight), because the free counts behind credit_room show a new entry only then.
  logic [FLIGHT_STAGES-2:0] flight;
  logic [4:0]               outstanding;
  logic [5:0]               committed;
  logic                     give_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight <= '0;
    end else begin
      flight <= (FLIGHT_STAGES-1)'({flight, valid_q});
    end
  end

  assign give_credit = ready && (outstanding < 5'(CREDIT_LIMIT)) && (credit_room > 7'(committed));

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 5'd0;
      committed   <= 6'd0;
      in_credit   <= 1'b0;
    end else begin
      outstanding <= outstanding + 5'(give_credit) - 5'(valid_q);
      committed   <= committed + 6'(give_credit) - 6'(flight[FLIGHT_STAGES-2]);
      in_credit   <= give_credit;
    end
  end

  // Sender keeps to its credits
  assert property (@(posedge clk) disable iff (reset) !(valid_q && outstanding == 5'd0));

endmodule
