// Engine FIFO whose head entry is also held in a register of its own
module rre_engine_fifo #(
  parameter int WIDTH = 16,
  parameter int POINTER_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [POINTER_WIDTH:0]   count
);

  localparam int DEPTH = 1 << POINTER_WIDTH;
  localparam logic [POINTER_WIDTH:0] FULL_COUNT = DEPTH[POINTER_WIDTH:0];
  localparam logic [POINTER_WIDTH:0] ONE_COUNT = 1;

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] next_read_pointer;
  logic                     empty_after_pop;
  logic                     head_load;
  logic [WIDTH-1:0]         head_next;
  logic                     head_clk;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      next_read_pointer <= {{(POINTER_WIDTH-1){1'b0}}, 1'b1};
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        next_read_pointer <= next_read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push || !empty_after_pop;
    end
  end

  // Storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = push && (write_pointer == index);

    rre_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[index] = entry_data;
  end

  // Head register
  // The head is loaded from the entry behind it, or from the input when the
  // FIFO is about to run empty, so that readers see a flop and not a mux tree.
  // The data select needs only the count: with one entry or none, a new head
  // can only come from the input.
  assign empty_after_pop = (count == {{POINTER_WIDTH{1'b0}}, pop});
  assign head_load = empty_after_pop ? push : pop;
  assign head_next = (count <= ONE_COUNT) ? push_data : storage[next_read_pointer];

  rre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  // Checks
  assert property (@(posedge clk) disable iff (reset) push |-> (count != FULL_COUNT) || pop);
  assert property (@(posedge clk) disable iff (reset) pop |-> head_valid);

endmodule
