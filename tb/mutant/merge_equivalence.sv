// Merge of the engine against a copy with one term bit stuck at 0, behind one compare
module merge_equivalence #(
  parameter bit ORDERED = 1'b1
) (
  input logic [255:0] list,
  input logic [3:0]   count,
  input logic [15:0]  expected_length,
  input logic [15:0]  start,
  input logic [15:0]  length
);

  localparam logic [2:0] STATUS_NONE = 3'd0;
  localparam logic [2:0] STATUS_OVERLAP = 3'd1;

  logic [16:0]  finish;
  logic [7:0]   overlap;
  logic [7:0]   touch_left;
  logic [7:0]   touch_right;
  logic [7:0]   below;
  logic         touch_zero;
  logic         touch_length;
  logic         past_end;
  logic [255:0] merged_list;
  logic [3:0]   merged_count;
  logic [2:0]   status;
  logic         covered;
  logic [255:0] mutant_list;
  logic [3:0]   mutant_count;
  logic [2:0]   mutant_status;
  logic         mutant_covered;

  // Stage 1
  assign finish = {1'b0, start} + {1'b0, length};

  rre_engine_compare u_compare (
    .list            (list),
    .count           (count),
    .expected_length (expected_length),
    .start           (start),
    .finish          (finish),
    .overlap         (overlap),
    .touch_left      (touch_left),
    .touch_right     (touch_right),
    .below           (below),
    .touch_zero      (touch_zero),
    .touch_length    (touch_length),
    .past_end        (past_end)
  );

  // Stage 2, original and mutant
  rre_engine_merge u_merge (
    .list         (list),
    .count        (count),
    .start        (start),
    .finish       (finish[15:0]),
    .overlap      (overlap),
    .touch_left   (touch_left),
    .touch_right  (touch_right),
    .below        (below),
    .touch_zero   (touch_zero),
    .touch_length (touch_length),
    .past_end     (past_end),
    .zero_length  (length == 16'd0),
    .merged_list  (merged_list),
    .merged_count (merged_count),
    .status       (status),
    .covered      (covered)
  );

  rre_engine_merge_mutant u_mutant (
    .list         (list),
    .count        (count),
    .start        (start),
    .finish       (finish[15:0]),
    .overlap      (overlap),
    .touch_left   (touch_left),
    .touch_right  (touch_right),
    .below        (below),
    .touch_zero   (touch_zero),
    .touch_length (touch_length),
    .past_end     (past_end),
    .zero_length  (length == 16'd0),
    .merged_list  (mutant_list),
    .merged_count (mutant_count),
    .status       (mutant_status),
    .covered      (mutant_covered)
  );

  // List invariant
  // Slots at or above the count stay free, because after a reopen they hold the stale intervals of the last
  // message.
  always_comb begin
    assume (count <= 4'd8);
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_invariant
    logic [15:0] slot_start;
    logic [15:0] slot_end;

    assign slot_start = list[32*slot +: 16];
    assign slot_end = list[32*slot+16 +: 16];

    always_comb begin
      if (count > slot) begin
        assume (slot_start < slot_end);
        assume (slot_end <= expected_length);
      end
    end

    if (slot < 7) begin : g_order
      always_comb begin
        if (ORDERED && count > slot + 1) begin
          assume (slot_end < list[32*(slot+1) +: 16]);
        end
      end
    end
  end

  // Decisions
  always_comb begin
    assert (mutant_count == merged_count);
    assert (mutant_status == status);
    assert (mutant_covered == covered);
    if (mutant_list != merged_list) begin
      assert (status != STATUS_NONE && status != STATUS_OVERLAP);
    end
  end

  // Slots below the new count of an accepted merge
  for (genvar slot = 0; slot < 8; slot++) begin : g_claim
    always_comb begin
      if (status == STATUS_NONE && merged_count > slot) begin
        assert (mutant_list[32*slot +: 32] == merged_list[32*slot +: 32]);
      end
    end
  end

  // Reachable differences, one for each exception that can carry them
  for (genvar kind = 2; kind <= 4; kind++) begin : g_reach
    always_comb begin
      cover (mutant_list != merged_list && status == 3'(kind));
    end
  end

endmodule
