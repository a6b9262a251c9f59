// We sum each fragment's valid bytes as big-endian 16-bit words from its first byte, 64 bytes a cycle in a
// pipelined adder tree, and keep a plain binary sum over its beats. After the last beat the sum is folded to
// 16 bits with end-around carry, byte-swapped for an odd offset and tagged with dispatch's sequence number,
// which gives the ones'-complement partial that the engine folds into its message.
module rre_checksum (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_byte_valid,
  input  logic         frag_offset_odd,

  input  logic         record_valid,
  input  logic         record_drop,
  input  logic [2:0]   record_engine,
  input  logic [5:0]   record_sequence,

  output logic         part_valid,
  output logic [2:0]   part_engine,
  output logic [15:0]  part_sum,
  output logic [5:0]   part_sequence
);

  localparam int WORDS = 32;
  localparam int PAIRS = 16;
  localparam int QUADS = 4;

  // Masked words and pair sums
  logic [WORDS-1:0][15:0] words;
  logic [PAIRS-1:0][16:0] pair_sum;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      words[word][15:8] = beat_byte_valid[2*word]     ? beat_data[16*word +: 8]     : 8'd0;
      words[word][7:0]  = beat_byte_valid[2*word + 1] ? beat_data[16*word + 8 +: 8] : 8'd0;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_sum[pair] = 17'(words[2*pair]) + 17'(words[2*pair + 1]);
    end
  end

  // Stage 1
  logic                   stage1_valid;
  logic                   stage1_clock;
  logic [PAIRS-1:0][16:0] stage1_sum;
  logic                   stage1_first;
  logic                   stage1_last;
  logic                   stage1_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  rre_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_sum   <= pair_sum;
    stage1_first <= beat_first;
    stage1_last  <= beat_last;
    stage1_odd   <= frag_offset_odd;
  end

  // Fragment tag from dispatch
  // Dispatch registers its record in the cycle of the first beat, so the record lines up with stage 1.
  logic       held_drop;
  logic [2:0] held_engine;
  logic [5:0] held_sequence;
  logic       tag_drop;
  logic [2:0] tag_engine;
  logic [5:0] tag_sequence;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      held_drop     <= record_drop;
      held_engine   <= record_engine;
      held_sequence <= record_sequence;
    end
  end

  assign tag_drop     = stage1_first ? record_drop     : held_drop;
  assign tag_engine   = stage1_first ? record_engine   : held_engine;
  assign tag_sequence = stage1_first ? record_sequence : held_sequence;

  assert property (@(posedge clk) disable iff (reset) record_valid == (stage1_valid && stage1_first));

  // Stage 2, sums of eight words
  logic                   stage2_valid;
  logic                   stage2_clock;
  logic [QUADS-1:0][18:0] stage2_sum;
  logic                   stage2_first;
  logic                   stage2_last;
  logic                   stage2_odd;
  logic                   stage2_drop;
  logic [2:0]             stage2_engine;
  logic [5:0]             stage2_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  rre_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    for (int quad = 0; quad < QUADS; quad++) begin
      stage2_sum[quad] <= 19'(stage1_sum[4*quad]) + 19'(stage1_sum[4*quad + 1])
                        + 19'(stage1_sum[4*quad + 2]) + 19'(stage1_sum[4*quad + 3]);
    end
    stage2_first    <= stage1_first;
    stage2_last     <= stage1_last;
    stage2_odd      <= stage1_odd;
    stage2_drop     <= tag_drop;
    stage2_engine   <= tag_engine;
    stage2_sequence <= tag_sequence;
  end

  // Stage 3, beat sum
  logic        stage3_valid;
  logic        stage3_clock;
  logic [20:0] stage3_sum;
  logic        stage3_first;
  logic        stage3_last;
  logic        stage3_odd;
  logic        stage3_drop;
  logic [2:0]  stage3_engine;
  logic [5:0]  stage3_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  rre_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_sum      <= 21'(stage2_sum[0]) + 21'(stage2_sum[1]) + 21'(stage2_sum[2]) + 21'(stage2_sum[3]);
    stage3_first    <= stage2_first;
    stage3_last     <= stage2_last;
    stage3_odd      <= stage2_odd;
    stage3_drop     <= stage2_drop;
    stage3_engine   <= stage2_engine;
    stage3_sequence <= stage2_sequence;
  end

  // Fragment accumulator
  // A fragment has at most 1024 beats of 32 words, so the binary sum fits in 32 bits without folding.
  logic        accumulate_clock;
  logic [31:0] accumulator;
  logic        end_valid;
  logic        end_odd;
  logic        end_drop;
  logic [2:0]  end_engine;
  logic [5:0]  end_sequence;

  rre_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    accumulator <= (stage3_first ? 32'd0 : accumulator) + 32'(stage3_sum);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= stage3_valid && stage3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_last) begin
      end_odd      <= stage3_odd;
      end_drop     <= stage3_drop;
      end_engine   <= stage3_engine;
      end_sequence <= stage3_sequence;
    end
  end

  // First fold
  // The end-around carry of the second fold is prepared here as a second sum with carry in, so that the
  // last stage is a select.
  logic        fold_valid;
  logic        fold_clock;
  logic [16:0] fold_sum;
  logic [15:0] fold_sum_plus_one;
  logic        fold_odd;
  logic [2:0]  fold_engine;
  logic [5:0]  fold_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= end_valid && !end_drop;
    end
  end

  rre_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (end_valid),
    .test_enable (scan_en),
    .gated_clk   (fold_clock)
  );

  always_ff @(posedge fold_clock) begin
    fold_sum          <= 17'(accumulator[31:16]) + 17'(accumulator[15:0]);
    fold_sum_plus_one <= accumulator[31:16] + accumulator[15:0] + 16'd1;
    fold_odd          <= end_odd;
    fold_engine       <= end_engine;
    fold_sequence     <= end_sequence;
  end

  // Second fold and byte swap
  logic        part_clock;
  logic [15:0] folded;

  assign folded = fold_sum[16] ? fold_sum_plus_one : fold_sum[15:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= fold_valid;
    end
  end

  rre_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (fold_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clock)
  );

  always_ff @(posedge part_clock) begin
    part_sum      <= fold_odd ? {folded[7:0], folded[15:8]} : folded;
    part_engine   <= fold_engine;
    part_sequence <= fold_sequence;
  end

endmodule
