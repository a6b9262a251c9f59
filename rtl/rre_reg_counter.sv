// 32-bit event counter for the status registers, wrapping
module rre_reg_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       count
);

  logic [EVENTS-1:0] events_held;
  logic [2:0]        increment;
  logic              count_enable;
  logic              count_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      events_held <= '0;
    end else begin
      events_held <= events;
    end
  end

  always_comb begin
    increment = '0;
    for (int i = 0; i < EVENTS; i++) begin
      increment = increment + 3'(events_held[i]);
    end
  end

  assign count_enable = reset | (|events_held);

  rre_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
