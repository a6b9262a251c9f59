// Payload delay line: 64 entries of 512 data bits and 64 byte valids, one entry per west beat
module rre_delay_line (
  input  logic         clk,
  input  logic         reset,

  input  logic         write_enable,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_byte_valid,

  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic [6:0]   release_pointer,
  output logic [511:0] read_data,
  output logic [63:0]  read_byte_valid,

  output logic [6:0]   write_pointer,
  output logic [6:0]   free_entries
);

  localparam int ENTRIES = 64;
  localparam int DATA_MACROS = 8;

  // Write pointer
  // Pointers run over 128 so that a full line (64 apart) differs from an empty one.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  assign free_entries = 7'(ENTRIES) - (write_pointer - release_pointer);

  // Data macros
  for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : g_data
    rre_sram_2p64x64 u_sram (
      .write_clk     (clk),
      .write_enable  (write_enable),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*macro +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*macro +: 64])
    );
  end

  // Byte valid macro
  rre_sram_2p64x64 u_valid_sram (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (write_byte_valid),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_byte_valid)
  );

  // Never written while full
  assert property (@(posedge clk) disable iff (reset) !(write_enable && free_entries == 7'd0));

endmodule
