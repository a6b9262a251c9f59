// Four-entry crossing FIFO for context opens, written on reg_clk and read on the core clock.
// Pointers cross in Gray code through synchronisers and the entries are read while held stable.
// A register-side reset leaves the write pointer and the entries alone, so opens already posted
// still run. Only the core reset clears the FIFO: the core side clears its read pointer and the
// register side holds its write pointer at 0 for as long as it sees the core not ready.
module rre_open_fifo #(
  parameter int WIDTH = 107
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_hold,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] storage [4];
  logic [2:0]       write_binary;
  logic [2:0]       write_gray;
  logic [2:0]       write_binary_next;
  logic [2:0]       read_binary;
  logic [2:0]       read_gray;
  logic [2:0]       read_binary_next;
  logic [2:0]       write_gray_synchronized;
  logic [2:0]       read_gray_synchronized;
  logic             push;

  // Write side
  assign write_binary_next = write_binary + 3'd1;
  assign write_full        = write_gray == {~read_gray_synchronized[2:1], read_gray_synchronized[0]};
  assign push              = write_enable && !write_full && !write_hold;

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    rre_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (push && write_binary[1:0] == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[slot] = entry;
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_sync
    rre_sync u_sync (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_synchronized[bit_index])
    );
  end

  // Read side
  assign read_binary_next = read_binary + 3'd1;
  assign read_valid       = read_gray != write_gray_synchronized;
  assign read_data        = storage[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable && read_valid) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_sync
    rre_sync u_sync (
      .clk (read_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_synchronized[bit_index])
    );
  end

endmodule
