module axi_master #(
  parameter bit RESET_RULE = 1'b1
)
(
  input  logic axi_clk,
  input  logic axi_rst_n,

  input  logic any_awvalid,
  input  logic [16:0] any_awaddr,
  input  logic [2:0] any_awprot,
  input  logic any_wvalid,
  input  logic [31:0] any_wdata,
  input  logic [3:0] any_wstrb,
  input  logic any_bready,
  input  logic any_arvalid,
  input  logic [16:0] any_araddr,
  input  logic [2:0] any_arprot,
  input  logic any_rready,

  output logic axi_awvalid,
  output logic [16:0] axi_awaddr,
  output logic [2:0] axi_awprot,
  output logic axi_wvalid,
  output logic [31:0] axi_wdata,
  output logic [3:0] axi_wstrb,
  output logic axi_bready,
  output logic axi_arvalid,
  output logic [16:0] axi_araddr,
  output logic [2:0] axi_arprot,
  output logic axi_rready
);

  // AXI reset rule: the valids are low while axi_rst_n is low and first rise at an edge after it
  logic held_awvalid;
  logic held_wvalid;
  logic held_arvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      held_awvalid <= 1'b0;
      held_wvalid <= 1'b0;
      held_arvalid <= 1'b0;
    end else begin
      held_awvalid <= any_awvalid;
      held_wvalid <= any_wvalid;
      held_arvalid <= any_arvalid;
    end
  end

  // without the rule the valids still change only at edges
  logic free_awvalid;
  logic free_wvalid;
  logic free_arvalid;

  always_ff @(posedge axi_clk) begin
    free_awvalid <= any_awvalid;
    free_wvalid <= any_wvalid;
    free_arvalid <= any_arvalid;
  end

  assign axi_awvalid = RESET_RULE ? held_awvalid : free_awvalid;
  assign axi_wvalid = RESET_RULE ? held_wvalid : free_wvalid;
  assign axi_arvalid = RESET_RULE ? held_arvalid : free_arvalid;

  always_ff @(posedge axi_clk) begin
    axi_awaddr <= any_awaddr;
    axi_awprot <= any_awprot;
    axi_wdata <= any_wdata;
    axi_wstrb <= any_wstrb;
    axi_bready <= any_bready;
    axi_araddr <= any_araddr;
    axi_arprot <= any_arprot;
    axi_rready <= any_rready;
  end

endmodule
