// Stand-in top for the four-state check's test: hw_valid comes from a register that reset never clears
module rre (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_byte_valid,
  input  logic [127:0] in_header,
  output logic         in_credit,
  output logic         hw_valid,
  output logic [511:0] hw_data,
  output logic [63:0]  hw_addr,
  output logic [63:0]  hw_byte_en,
  input  logic         hw_credit,
  output logic         cq_valid,
  output logic [127:0] cq_data,
  input  logic         cq_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic [8:0] sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
      in_credit <= 1'b0;
      cq_valid <= 1'b0;
    end else begin
      sweep <= sweep + 9'd1;
      in_credit <= sweep[8];
      cq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hw_credit) begin
      hw_valid <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  assign hw_data = '0;
  assign hw_addr = '0;
  assign hw_byte_en = '0;
  assign cq_data = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
