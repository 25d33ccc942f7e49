module miter_ctx_table
  import rce_pkg::*;
#(
  parameter bit RESET_RULE = 1'b1
)
(
  input  logic clk,
  input  logic rst_n,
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

  input  logic online,
  input  logic op_busy,
  input  logic op_done,
  input  logic [63:0] op_entry,
  input  logic [31:0] count_value,
  input  logic [5:0] hdr_ctx,
  input  logic [5:0] cmd_ctx
);

  logic core_rst_n;
  logic clk_axi;
  logic axi_domain_rst_n;
  logic table_rst_n;
  logic started;

  spine_clocks u_clocks (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_local_rst_n(u_axi_regs.rst_n),
    .core_rst_n(core_rst_n),
    .axi_port_rst_n(),
    .clk_axi(clk_axi),
    .axi_domain_rst_n(axi_domain_rst_n),
    .table_rst_n(table_rst_n),
    .started(started)
  );

  logic axi_awvalid;
  logic [16:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bready;
  logic axi_arvalid;
  logic [16:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rready;

  axi_master #(
    .RESET_RULE(RESET_RULE)
  ) u_master (
    .axi_clk(clk_axi),
    .axi_rst_n(axi_rst_n),
    .any_awvalid(any_awvalid),
    .any_awaddr(any_awaddr),
    .any_awprot(any_awprot),
    .any_wvalid(any_wvalid),
    .any_wdata(any_wdata),
    .any_wstrb(any_wstrb),
    .any_bready(any_bready),
    .any_arvalid(any_arvalid),
    .any_araddr(any_araddr),
    .any_arprot(any_arprot),
    .any_rready(any_rready),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rready(axi_rready)
  );

  // register block, which writes both tables
  logic ctx_write;
  logic [5:0] ctx_write_ctx;
  logic ctx_write_enable;
  logic [2:0] ctx_write_slice;
  logic [5:0] ctx_read_ctx;
  logic ctx_read_enable;
  logic [2:0] ctx_read_slice;

  rce_axi_regs u_axi_regs (
    .clk_axi(clk_axi),
    .domain_rst_n(axi_domain_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(),
    .axi_bready(axi_bready),
    .axi_bresp(),
    .axi_arvalid(axi_arvalid),
    .axi_arready(),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(),
    .axi_rready(axi_rready),
    .axi_rdata(),
    .axi_rresp(),
    .core_online(online),
    .op_request(),
    .op_code(),
    .op_conn(),
    .op_base(),
    .core_op_busy(op_busy),
    .core_op_done(op_done),
    .op_entry(op_entry),
    .count_request(),
    .count_select(),
    .count_value(count_value),
    .count_hold(),
    .count_clear(),
    .ctx_write(ctx_write),
    .ctx_write_ctx(ctx_write_ctx),
    .ctx_write_enable(ctx_write_enable),
    .ctx_write_slice(ctx_write_slice),
    .ctx_read_ctx(ctx_read_ctx),
    .ctx_read_enable(ctx_read_enable),
    .ctx_read_slice(ctx_read_slice)
  );

  // the two tables
  logic mutated_axi_enable;
  logic [2:0] mutated_axi_slice;
  logic original_hdr_enable;
  logic [2:0] original_hdr_slice;
  logic mutated_hdr_enable;
  logic [2:0] mutated_hdr_slice;
  logic original_cmd_enable;
  logic [2:0] original_cmd_slice;
  logic mutated_cmd_enable;
  logic [2:0] mutated_cmd_slice;

  rce_ctx_table original (
    .clk_axi(clk_axi),
    .domain_rst_n(axi_domain_rst_n),
    .joint_rst_n(table_rst_n),
    .write_enable(ctx_write),
    .write_ctx(ctx_write_ctx),
    .write_context_enable(ctx_write_enable),
    .write_slice(ctx_write_slice),
    .axi_ctx(ctx_read_ctx),
    .axi_context_enable(ctx_read_enable),
    .axi_slice(ctx_read_slice),
    .hdr_ctx(hdr_ctx),
    .hdr_context_enable(original_hdr_enable),
    .hdr_slice(original_hdr_slice),
    .cmd_ctx(cmd_ctx),
    .cmd_context_enable(original_cmd_enable),
    .cmd_slice(original_cmd_slice)
  );

  rce_ctx_table_mutated mutated (
    .clk_axi(clk_axi),
    .domain_rst_n(axi_domain_rst_n),
    .joint_rst_n(table_rst_n),
    .write_enable(ctx_write),
    .write_ctx(ctx_write_ctx),
    .write_context_enable(ctx_write_enable),
    .write_slice(ctx_write_slice),
    .axi_ctx(ctx_read_ctx),
    .axi_context_enable(mutated_axi_enable),
    .axi_slice(mutated_axi_slice),
    .hdr_ctx(hdr_ctx),
    .hdr_context_enable(mutated_hdr_enable),
    .hdr_slice(mutated_hdr_slice),
    .cmd_ctx(cmd_ctx),
    .cmd_context_enable(mutated_cmd_enable),
    .cmd_slice(mutated_cmd_slice)
  );

  logic same_state;

  always_comb begin
    same_state = original.axi_rst_n == mutated.axi_rst_n
      && original.table_rst_n == mutated.table_rst_n
      && original.context_enable == mutated.context_enable;
    for (int i = 0; i < CONTEXTS; i++)
      same_state &= original.slice[i] == mutated.slice[i];
  end

  always_ff @(posedge clk) begin
    if (started) begin
      assert (same_state);
      assert (ctx_read_enable == mutated_axi_enable && ctx_read_slice == mutated_axi_slice);
      assert (original_hdr_enable == mutated_hdr_enable && original_hdr_slice == mutated_hdr_slice);
      assert (original_cmd_enable == mutated_cmd_enable && original_cmd_slice == mutated_cmd_slice);
    end
  end

endmodule
