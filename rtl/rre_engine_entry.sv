// One write-back entry of the engine, with its own checksum fold adder
module rre_engine_entry (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Copy of a context's macro words into a free entry
  input  logic         load,
  input  logic [7:0]   load_context,
  input  logic [255:0] load_list,
  input  logic [3:0]   load_count,
  input  logic [2:0]   load_state,
  input  logic [15:0]  load_sum,
  input  logic         load_carry,
  input  logic [57:0]  load_base,
  input  logic [15:0]  load_length,
  input  logic [15:0]  load_descriptor,
  input  logic [5:0]   load_generation,

  // Stage 2 updates
  input  logic         allocate,
  input  logic         release_entry,
  input  logic         write_list,
  input  logic [255:0] new_list,
  input  logic [3:0]   new_count,
  input  logic         write_state,
  input  logic [2:0]   new_state,
  input  logic         update_enable,
  input  logic         add_pending,
  input  logic         fold,
  input  logic [15:0]  partial_sum,

  output logic         valid,
  output logic [7:0]   context_index,
  output logic [255:0] list,
  output logic [3:0]   count,
  output logic         list_changed,
  output logic [2:0]   state,
  output logic [15:0]  sum,
  output logic         carry,
  output logic [5:0]   pending,
  output logic [57:0]  base,
  output logic [15:0]  expected_length,
  output logic [15:0]  descriptor,
  output logic [5:0]   generation
);

  logic        list_enable;
  logic        fields_enable;
  logic        static_clk;
  logic        list_clk;
  logic        fields_clk;
  logic [16:0] folded;

  // Valid
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
    end else if (release_entry) begin
      valid <= 1'b0;
    end
  end

  // Fields that only a load sets
  rre_clock_gate u_static_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (static_clk)
  );

  always_ff @(posedge static_clk) begin
    context_index <= load_context;
    base <= load_base;
    expected_length <= load_length;
    descriptor <= load_descriptor;
    generation <= load_generation;
  end

  // Interval list
  assign list_enable = load | write_list;

  rre_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (load) begin
      list <= load_list;
      count <= load_count;
      list_changed <= 1'b0;
    end else begin
      list <= new_list;
      count <= new_count;
      list_changed <= 1'b1;
    end
  end

  // Ones' complement fold
  // The end-around carry is kept as its own bit and added in by the next fold,
  // which keeps the carry-out off this one-cycle loop. The completion adds it
  // in for the final sum.
  assign folded = {1'b0, sum} + {1'b0, partial_sum} + {16'd0, carry};

  // State, sum and pending count
  assign fields_enable = load | update_enable;

  rre_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_enable),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (load) begin
      state <= load_state;
      sum <= load_sum;
      carry <= load_carry;
      pending <= 6'd0;
    end else begin
      if (write_state) begin
        state <= new_state;
      end
      if (fold) begin
        sum <= folded[15:0];
        carry <= folded[16];
      end
      pending <= pending + {5'd0, add_pending} - {5'd0, fold};
    end
  end

endmodule
