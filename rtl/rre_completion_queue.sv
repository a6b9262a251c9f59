// Completion queue: takes completions from the engines and emits them once the host writes ahead
// of them have left. Each completion is stamped on entry with the number of fragments dispatched so
// far, and it may leave once the former has retired that many. It also offers the credit
// rule its free entries less one reservation for every fragment that could still complete.
module rre_completion_queue #(
  parameter int NUM_ENGINES = 4,
  parameter int DEPTH       = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic [NUM_ENGINES-1:0]     completion_valid,
  input  logic [NUM_ENGINES*128-1:0] completion_data,
  output logic [NUM_ENGINES-1:0]     completion_ready,

  input  logic [7:0]                 dispatched_total,
  input  logic [7:0]                 retired_fragments,
  input  logic [NUM_ENGINES*7-1:0]   dispatched_count,
  input  logic [NUM_ENGINES*7-1:0]   retired_total,
  output logic [6:0]                 free_places,

  output logic                       cq_valid,
  output logic [127:0]               cq_data,
  input  logic                       cq_ready,

  output logic [31:0]                completion_count,
  output logic [31:0]                exception_count
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  typedef struct packed {
    logic [5:0]  generation;
    logic [2:0]  engine;
    logic [7:0]  context_index;
    logic [2:0]  status;
    logic        good;
    logic [15:0] sum;
    logic [15:0] descriptor;
  } fields_t;

  typedef struct packed {
    logic [7:0]  stamp;
    fields_t     fields;
  } entry_t;

  entry_t                 storage [DEPTH];
  logic [INDEX_WIDTH:0]   write_pointer;
  logic [INDEX_WIDTH:0]   read_pointer;
  logic [INDEX_WIDTH:0]   occupancy;
  logic                   queue_full;
  logic                   queue_empty;

  logic [NUM_ENGINES-1:0] grant;
  logic [2:0]             last_index;
  logic [127:0]           granted_data;
  entry_t                 incoming;
  logic                   push;

  entry_t                 head;
  logic                   head_released;
  logic                   pop;

  logic                   next_valid;
  fields_t                next_fields;
  logic                   output_load;
  fields_t                output_fields;
  logic                   transferred;
  logic                   transferred_exception;

  assign occupancy   = write_pointer - read_pointer;
  assign queue_full  = occupancy[INDEX_WIDTH];
  assign queue_empty = write_pointer == read_pointer;

  // Round-robin grant, nearest engine after the last one served first
  always_comb begin
    grant = '0;
    for (int step = NUM_ENGINES; step >= 1; step--) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (completion_valid[e] && last_index == 3'((e + NUM_ENGINES - step) % NUM_ENGINES)) begin
          grant    = '0;
          grant[e] = 1'b1;
        end
      end
    end
    if (queue_full) begin
      grant = '0;
    end
  end

  assign completion_ready = grant;
  assign push             = |grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_index <= 3'(NUM_ENGINES - 1);
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (grant[e]) begin
          last_index <= 3'(e);
        end
      end
    end
  end

  always_comb begin
    granted_data = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      granted_data = granted_data | (grant[e] ? completion_data[128*e +: 128] : 128'd0);
    end
  end

  assign incoming.stamp         = dispatched_total;
  assign incoming.fields.generation    = granted_data[61:56];
  assign incoming.fields.engine        = granted_data[50:48];
  assign incoming.fields.context_index = granted_data[47:40];
  assign incoming.fields.status        = granted_data[35:33];
  assign incoming.fields.good          = granted_data[32];
  assign incoming.fields.sum           = granted_data[31:16];
  assign incoming.fields.descriptor    = granted_data[15:0];

  // Storage, one clock gate per entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    rre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign storage[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Release when the former has retired every fragment counted in the stamp
  // The stamp compare reads true only for the next 128 retirements, so every
  // entry is compared in every cycle and keeps its release in a flag of its own.
  logic [DEPTH-1:0] released;
  logic [DEPTH-1:0] stamp_passed;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_release
    assign stamp_passed[slot] = 8'(retired_fragments - storage[slot].stamp) < 8'd128;

    always_ff @(posedge clk) begin
      if (reset || (push && write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(slot))) begin
        released[slot] <= 1'b0;
      end else if (stamp_passed[slot]) begin
        released[slot] <= 1'b1;
      end
    end
  end

  assign head          = storage[read_pointer[INDEX_WIDTH-1:0]];
  assign head_released = released[read_pointer[INDEX_WIDTH-1:0]] || stamp_passed[read_pointer[INDEX_WIDTH-1:0]];
  assign pop           = !queue_empty && !next_valid && head_released;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Stage ahead of the port registers. It is refilled only while empty, so that cq_ready
  // reaches nothing but the port registers and two flags.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= 1'b1;
    end else if (output_load) begin
      next_valid <= 1'b0;
    end
  end

  logic next_clk;

  rre_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_fields <= head.fields;
  end

  // Port registers, never gated
  assign output_load = !cq_valid || cq_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      cq_valid <= 1'b0;
    end else if (output_load) begin
      cq_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_fields <= next_fields;
    end
  end

  always_comb begin
    cq_data        = '0;
    cq_data[15:0]  = output_fields.descriptor;
    cq_data[31:16] = output_fields.sum;
    cq_data[32]    = output_fields.good;
    cq_data[35:33] = output_fields.status;
    cq_data[47:40] = output_fields.context_index;
    cq_data[50:48] = output_fields.engine;
    cq_data[61:56] = output_fields.generation;
  end

  // Transfers for the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      transferred           <= 1'b0;
      transferred_exception <= 1'b0;
    end else begin
      transferred           <= cq_valid && cq_ready;
      transferred_exception <= cq_valid && cq_ready && (output_fields.status != 3'd0);
    end
  end

  rre_reg_counter #(
    .EVENTS (1)
  ) u_completion_counter (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .events  (transferred),
    .count   (completion_count)
  );

  rre_reg_counter #(
    .EVENTS (1)
  ) u_exception_counter (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .events  (transferred_exception),
    .count   (exception_count)
  );

  // Free entries less reservations, in two registered steps
  logic [9:0] reservation_sum;
  logic [9:0] reservations;
  logic [9:0] free_entries;

  // An engine can hold up to ENGINE_HELD decided completions while its completion_valid is high,
  // and one more for a cycle between its retire count and its valid. Both are reserved here.
  localparam int ENGINE_HELD = 4;

  always_comb begin
    reservation_sum = 10'(NUM_ENGINES);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      reservation_sum = reservation_sum
                      + 10'(7'(dispatched_count[7*e +: 7] - retired_total[7*e +: 7]))
                      + (completion_valid[e] ? 10'(ENGINE_HELD) : 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reservations <= 10'(DEPTH);
      free_entries <= '0;
      free_places  <= '0;
    end else begin
      reservations <= reservation_sum;
      free_entries <= 10'(DEPTH) - 10'(occupancy);
      free_places  <= (reservations >= free_entries) ? 7'd0 : 7'(free_entries - reservations);
    end
  end

endmodule
