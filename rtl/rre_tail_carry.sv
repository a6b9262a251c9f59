// Joins the upper lanes of one delay-line entry with the lower lanes of the entry before it
module rre_tail_carry (
  input  logic [511:0] upper_data,
  input  logic [63:0]  upper_byte_valid,
  input  logic         upper_enable,
  input  logic [511:0] lower_data,
  input  logic [63:0]  lower_byte_valid,
  input  logic         lower_enable,
  input  logic [63:0]  upper_lanes,

  output logic [511:0] data,
  output logic [63:0]  byte_enable
);

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      if (upper_lanes[lane]) begin
        data[8*lane +: 8] = upper_data[8*lane +: 8];
        byte_enable[lane] = upper_enable && upper_byte_valid[lane];
      end else begin
        data[8*lane +: 8] = lower_data[8*lane +: 8];
        byte_enable[lane] = lower_enable && lower_byte_valid[lane];
      end
    end
  end

endmodule
