// Four-state check that the rre control outputs are never unknown once reset has taken hold
`timescale 1ns / 1ps

module rre_xprop_tb;

  localparam real CORE_PERIOD = 0.714;
  localparam real REG_PERIOD = 5.0;
  localparam int RESET_CORE_CYCLES = 64;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 800;
  localparam int REGISTER_TIMEOUT = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Data is left unknown wherever its valid is low, as a real sender may leave it
  logic         in_valid = 1'b0;
  logic [511:0] in_data = 'x;
  logic [63:0]  in_byte_valid = 'x;
  logic [127:0] in_header = 'x;
  logic         in_credit;
  logic         hw_valid;
  logic [511:0] hw_data;
  logic [63:0]  hw_addr;
  logic [63:0]  hw_byte_en;
  logic         hw_credit = 1'b0;
  logic         cq_valid;
  logic [127:0] cq_data;
  logic         cq_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  rre u_rre (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_byte_valid (in_byte_valid),
    .in_header     (in_header),
    .in_credit     (in_credit),
    .hw_valid      (hw_valid),
    .hw_data       (hw_data),
    .hw_addr       (hw_addr),
    .hw_byte_en    (hw_byte_en),
    .hw_credit     (hw_credit),
    .cq_valid      (cq_valid),
    .cq_data       (cq_data),
    .cq_ready      (cq_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // Monitors, from a few cycles into each reset
  int core_cycle = 0;
  int reg_cycle = 0;
  int unknown_in_credit = 0;
  int unknown_hw_valid = 0;
  int unknown_cq_valid = 0;
  int unknown_reg_ack = 0;
  int first_unknown_core = -1;
  int first_unknown_reg = -1;
  int core_samples = 0;
  int reg_samples = 0;

  always @(negedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= SETTLE_CYCLES) begin
      core_samples <= core_samples + 1;
      if ($isunknown(in_credit)) unknown_in_credit <= unknown_in_credit + 1;
      if ($isunknown(hw_valid)) unknown_hw_valid <= unknown_hw_valid + 1;
      if ($isunknown(cq_valid)) unknown_cq_valid <= unknown_cq_valid + 1;
      if ($isunknown({in_credit, hw_valid, cq_valid}) && first_unknown_core < 0) first_unknown_core <= core_cycle;
    end
  end

  always @(negedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (reg_cycle >= SETTLE_CYCLES) begin
      reg_samples <= reg_samples + 1;
      if ($isunknown(reg_ack)) begin
        unknown_reg_ack <= unknown_reg_ack + 1;
        if (first_unknown_reg < 0) first_unknown_reg <= reg_cycle;
      end
    end
  end

  // West sender: one-beat fragments to closed contexts and to an absent engine, payload unknown
  int credits = 0;
  bit sending = 1'b0;
  int sent = 0;

  always @(negedge clk) begin
    in_valid <= 1'b0;
    in_data <= 'x;
    in_byte_valid <= 'x;
    in_header <= 'x;
    if (in_credit === 1'b1 && !(sending && credits > 0)) begin
      credits <= credits + 1;
    end else if (in_credit !== 1'b1 && sending && credits > 0) begin
      credits <= credits - 1;
    end
    if (sending && credits > 0) begin
      in_valid <= 1'b1;
      in_byte_valid <= 64'hFFFF_FFFF;
      in_header <= '0;
      in_header[7:0] <= 8'(sent);
      in_header[10:8] <= (sent % 3 == 2) ? 3'd7 : 3'(sent % 2);
      in_header[47:32] <= 16'(64 * sent);
      in_header[63:48] <= 16'd32;
      sent <= sent + 1;
    end
  end

  // East write engine returns a small pool of credits
  initial begin
    wait (rst_n === 1'b1);
    repeat (4) @(negedge clk);
    repeat (8) begin
      hw_credit = 1'b1;
      @(negedge clk);
      hw_credit = 1'b0;
      @(negedge clk);
    end
  end

  int acknowledged = 0;

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack === 1'b1) begin
      acknowledged++;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // The design's assertions see unknown values until the synchronised resets have reached every register, and
  // disable iff treats an unknown reset as false, so they are held off for the first cycles of reset.
  initial begin
    $assertoff;
    repeat (SETTLE_CYCLES) @(negedge reg_clk);
    $asserton;
  end

  initial begin
    // Both resets together, long enough for the slower clock
    repeat (RESET_CORE_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Register accesses in the reg domain, traffic once the sweep has returned credits
    fork
      begin
        register_access(1'b0, 16'h0000, 'x);
        register_access(1'b0, 16'h0004, 'x);
        register_access(1'b1, 16'h0008, 32'h0000_0012);
        register_access(1'b0, 16'h001C, 'x);
      end
      begin
        repeat (300) @(negedge clk);
        sending = 1'b1;
      end
    join
    wait (core_cycle >= RESET_CORE_CYCLES + RUN_CORE_CYCLES);

    $display("xprop output in_credit unknown %0d of %0d", unknown_in_credit, core_samples);
    $display("xprop output hw_valid unknown %0d of %0d", unknown_hw_valid, core_samples);
    $display("xprop output cq_valid unknown %0d of %0d", unknown_cq_valid, core_samples);
    $display("xprop output reg_ack unknown %0d of %0d", unknown_reg_ack, reg_samples);
    $display("xprop first unknown core cycle %0d reg cycle %0d", first_unknown_core, first_unknown_reg);
    $display("xprop activity %0d fragments sent, %0d register accesses acknowledged", sent, acknowledged);
    if (unknown_in_credit + unknown_hw_valid + unknown_cq_valid + unknown_reg_ack != 0) begin
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
