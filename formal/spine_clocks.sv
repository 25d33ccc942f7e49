module spine_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic axi_local_rst_n,
  output logic core_rst_n,
  output logic axi_port_rst_n,
  output logic clk_axi,
  output logic axi_domain_rst_n,
  output logic table_rst_n,
  output logic started
);

  logic [1:0] core_copies;

  rce_reset_sync #(
    .COPIES(2)
  ) u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_copies)
  );

  rce_reset_sync u_axi_reset_sync (
    .clk(clk),
    .async_rst_n(axi_rst_n),
    .rst_n(axi_port_rst_n)
  );

  assign core_rst_n = core_copies[0];

  rce_clock_div u_clock_div (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_port_rst_n),
    .scan_en(1'b0),
    .clk_axi(clk_axi),
    .axi_domain_rst_n(axi_domain_rst_n),
    .table_rst_n(table_rst_n)
  );

  // Power-up is legal use only with both resets low together for eight clk cycles. That stops clk_axi
  // by the third cycle, so a local axi reset seen low from then on comes from the reset, and the designs
  // are compared once the axi domain has left it.
  logic [3:0] powerup;
  logic reset_seen;

  initial begin
    powerup = 4'd0;
    reset_seen = 1'b0;
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!powerup[3]) powerup <= powerup + 4'd1;
    if (powerup[3] && !axi_local_rst_n) reset_seen <= 1'b1;
    if (reset_seen && axi_local_rst_n) started <= 1'b1;
  end

  always_comb begin
    if (!powerup[3]) assume (!rst_n && !axi_rst_n);
  end

  // reset lengths: eight clk cycles for either alone and eight of overlap for both
  logic [3:0] core_low;
  logic [3:0] axi_low;
  logic [3:0] both_low;

  initial begin
    core_low = 4'd0;
    axi_low = 4'd0;
    both_low = 4'd0;
  end

  always_ff @(posedge clk) begin
    core_low <= rst_n ? 4'd0 : core_low + 4'(core_low != 4'd15);
    axi_low <= axi_rst_n ? 4'd0 : axi_low + 4'(axi_low != 4'd15);
    both_low <= rst_n || axi_rst_n ? 4'd0 : both_low + 4'(both_low != 4'd15);
  end

  always_comb begin
    if (core_low != 4'd0 && rst_n) assume (core_low >= 4'd8);
    if (axi_low != 4'd0 && axi_rst_n) assume (axi_low >= 4'd8);
    if (both_low != 4'd0 && (rst_n || axi_rst_n)) assume (both_low >= 4'd8);
  end

endmodule
