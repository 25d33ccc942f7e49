module miter_count_select
  import rce_pkg::*;
#(
  parameter bit STUCK_SELECT = 1'b0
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
  input  logic ctx_enable,
  input  logic [2:0] ctx_slice,

  input  logic merge_valid,
  input  logic [RES_WIDTH-1:0] merge_data,
  input  logic [SLICES-1:0] ret_drop,
  input  logic hdr_drop,
  input  logic post_drop
);

  logic clk_axi;
  logic core_rst_n;
  logic axi_domain_rst_n;
  logic started;

  spine_clocks u_clocks (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_local_rst_n(original_regs.rst_n),
    .core_rst_n(core_rst_n),
    .axi_port_rst_n(),
    .clk_axi(clk_axi),
    .axi_domain_rst_n(axi_domain_rst_n),
    .table_rst_n(),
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

  axi_master u_master (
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

  logic original_awready;
  logic mutated_awready;
  logic original_wready;
  logic mutated_wready;
  logic original_bvalid;
  logic mutated_bvalid;
  logic [1:0] original_bresp;
  logic [1:0] mutated_bresp;
  logic original_arready;
  logic mutated_arready;
  logic original_rvalid;
  logic mutated_rvalid;
  logic [31:0] original_rdata;
  logic [31:0] mutated_rdata;
  logic [1:0] original_rresp;
  logic [1:0] mutated_rresp;
  logic original_op_request;
  logic mutated_op_request;
  logic [2:0] original_op_code;
  logic [2:0] mutated_op_code;
  logic [12:0] original_op_conn;
  logic [12:0] mutated_op_conn;
  logic [23:0] original_op_base;
  logic [23:0] mutated_op_base;
  logic original_count_request;
  logic mutated_count_request;
  logic [3:0] original_count_select;
  logic [3:0] mutated_count_select;
  logic original_count_hold;
  logic mutated_count_hold;
  logic original_count_clear;
  logic mutated_count_clear;
  logic original_ctx_write;
  logic mutated_ctx_write;
  logic [5:0] original_ctx_write_ctx;
  logic [5:0] mutated_ctx_write_ctx;
  logic original_ctx_write_enable;
  logic mutated_ctx_write_enable;
  logic [2:0] original_ctx_write_slice;
  logic [2:0] mutated_ctx_write_slice;
  logic [5:0] original_ctx_read_ctx;
  logic [5:0] mutated_ctx_read_ctx;
  logic [31:0] original_count_value;
  logic [31:0] mutated_count_value;

  rce_axi_regs original_regs (
    .clk_axi(clk_axi),
    .domain_rst_n(axi_domain_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(original_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(original_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(original_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(original_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(original_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(original_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(original_rdata),
    .axi_rresp(original_rresp),
    .core_online(online),
    .op_request(original_op_request),
    .op_code(original_op_code),
    .op_conn(original_op_conn),
    .op_base(original_op_base),
    .core_op_busy(op_busy),
    .core_op_done(op_done),
    .op_entry(op_entry),
    .count_request(original_count_request),
    .count_select(original_count_select),
    .count_value(original_count_value),
    .count_hold(original_count_hold),
    .count_clear(original_count_clear),
    .ctx_write(original_ctx_write),
    .ctx_write_ctx(original_ctx_write_ctx),
    .ctx_write_enable(original_ctx_write_enable),
    .ctx_write_slice(original_ctx_write_slice),
    .ctx_read_ctx(original_ctx_read_ctx),
    .ctx_read_enable(ctx_enable),
    .ctx_read_slice(ctx_slice)
  );

  rce_axi_regs_mutated mutated_regs (
    .clk_axi(clk_axi),
    .domain_rst_n(axi_domain_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(mutated_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(mutated_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(mutated_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(mutated_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(mutated_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(mutated_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(mutated_rdata),
    .axi_rresp(mutated_rresp),
    .core_online(online),
    .op_request(mutated_op_request),
    .op_code(mutated_op_code),
    .op_conn(mutated_op_conn),
    .op_base(mutated_op_base),
    .core_op_busy(op_busy),
    .core_op_done(op_done),
    .op_entry(op_entry),
    .count_request(mutated_count_request),
    .count_select(mutated_count_select),
    .count_value(mutated_count_value),
    .count_hold(mutated_count_hold),
    .count_clear(mutated_count_clear),
    .ctx_write(mutated_ctx_write),
    .ctx_write_ctx(mutated_ctx_write_ctx),
    .ctx_write_enable(mutated_ctx_write_enable),
    .ctx_write_slice(mutated_ctx_write_slice),
    .ctx_read_ctx(mutated_ctx_read_ctx),
    .ctx_read_enable(ctx_enable),
    .ctx_read_slice(ctx_slice)
  );

  // each register block reads its own copy of the egress
  logic [3:0] mutated_egress_select;
  logic original_res_valid;
  logic mutated_res_valid;
  logic [RES_WIDTH-1:0] original_res_data;
  logic [RES_WIDTH-1:0] mutated_res_data;
  logic original_op_result_valid;
  logic mutated_op_result_valid;

  // The self-test holds bit 0 low at the mutated egress in every cycle, as a select that a counter
  // read would see, and must fail on the AXI read data.
  assign mutated_egress_select = STUCK_SELECT ? {mutated_count_select[3:1], 1'b0} : mutated_count_select;

  rce_egress original_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .merge_valid(merge_valid),
    .merge_data(merge_data),
    .ret_drop(ret_drop),
    .hdr_drop(hdr_drop),
    .post_drop(post_drop),
    .res_valid(original_res_valid),
    .res_data(original_res_data),
    .op_result_valid(original_op_result_valid),
    .count_request(original_count_request),
    .count_select(original_count_select),
    .count_value(original_count_value),
    .count_hold(original_count_hold),
    .count_clear(original_count_clear)
  );

  rce_egress mutated_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .merge_valid(merge_valid),
    .merge_data(merge_data),
    .ret_drop(ret_drop),
    .hdr_drop(hdr_drop),
    .post_drop(post_drop),
    .res_valid(mutated_res_valid),
    .res_data(mutated_res_data),
    .op_result_valid(mutated_op_result_valid),
    .count_request(mutated_count_request),
    .count_select(mutated_egress_select),
    .count_value(mutated_count_value),
    .count_hold(mutated_count_hold),
    .count_clear(mutated_count_clear)
  );

  logic same_control;
  logic same_outputs;
  logic same_regs;
  logic same_counters;

  always_comb begin
    same_control = original_awready == mutated_awready &&
      original_wready == mutated_wready &&
      original_bvalid == mutated_bvalid &&
      original_bresp == mutated_bresp &&
      original_arready == mutated_arready &&
      original_rvalid == mutated_rvalid &&
      original_rresp == mutated_rresp &&
      original_op_request == mutated_op_request &&
      original_op_code == mutated_op_code &&
      original_op_conn == mutated_op_conn &&
      original_op_base == mutated_op_base &&
      original_count_request == mutated_count_request &&
      original_count_hold == mutated_count_hold &&
      original_count_clear == mutated_count_clear &&
      original_ctx_write == mutated_ctx_write &&
      original_ctx_write_ctx == mutated_ctx_write_ctx &&
      original_ctx_write_enable == mutated_ctx_write_enable &&
      original_ctx_write_slice == mutated_ctx_write_slice &&
      original_ctx_read_ctx == mutated_ctx_read_ctx;
    same_outputs = same_control &&
      original_rdata == mutated_rdata &&
      original_res_valid == mutated_res_valid &&
      original_res_data == mutated_res_data &&
      original_op_result_valid == mutated_op_result_valid;
    same_regs = original_regs.state == mutated_regs.state
      && original_regs.rst_n == mutated_regs.rst_n
      && original_regs.online == mutated_regs.online
      && original_regs.enabled == mutated_regs.enabled
      && original_regs.reading == mutated_regs.reading
      && original_regs.error_pulse == mutated_regs.error_pulse
      && original_regs.error_count == mutated_regs.error_count
      && original_regs.aw_addr == mutated_regs.aw_addr
      && original_regs.aw_prot == mutated_regs.aw_prot
      && original_regs.w_op == mutated_regs.w_op
      && original_regs.w_data == mutated_regs.w_data
      && original_regs.w_strb == mutated_regs.w_strb
      && original_regs.ar_addr == mutated_regs.ar_addr
      && original_regs.ar_prot == mutated_regs.ar_prot;
    same_counters = original_egress.count_rst_n == mutated_egress.count_rst_n
      && original_egress.result_shown == mutated_egress.result_shown
      && original_egress.status_event == mutated_egress.status_event
      && original_egress.hdr_drop_event == mutated_egress.hdr_drop_event
      && original_egress.post_drop_event == mutated_egress.post_drop_event
      && original_egress.ret_drop_event == mutated_egress.ret_drop_event
      && original_egress.count_carry == mutated_egress.count_carry;
    for (int k = 0; k < 12; k++) begin
      same_counters = same_counters && original_egress.count_low[k] == mutated_egress.count_low[k]
        && original_egress.count_high[k] == mutated_egress.count_high[k];
    end
  end

  // Both egress copies are alike from their first counter reset on, except the held count, which a
  // read loads only under count_request and which may differ until then. A select past the last of
  // the 12 counters reads an undefined value, so the held counts are compared only after an in-range
  // select, and the register blocks are shown never to issue another.
  logic egress_cleared;
  logic request_seen;
  logic select_matched;

  initial egress_cleared = 1'b0;

  always_ff @(posedge clk) begin
    egress_cleared <= egress_cleared || (!original_egress.count_rst_n && !mutated_egress.count_rst_n);
    request_seen <= original_count_request && mutated_count_request;
    select_matched <= original_count_select == mutated_egress_select && original_count_select < 4'd12;
  end

  // The power-up reset reaches the counters before the comparison starts, because rst_n is held low
  // until powerup[3]. These steps carry that through the core reset synchronizer for the induction.
  logic [3:0] powerup;

  assign powerup = u_clocks.powerup;

  always_ff @(posedge clk) begin
    assert (powerup <= 4'd8);
    if (powerup >= 4'd1 && powerup <= 4'd7) assert (!u_clocks.u_core_reset_sync.stage);
    if (powerup >= 4'd2 && powerup <= 4'd7) assert (!u_clocks.u_core_reset_sync.synced);
    if (powerup >= 4'd3 && powerup <= 4'd7) assert (!core_rst_n);
    if (powerup >= 4'd4 && powerup <= 4'd7)
      assert (!original_egress.count_rst_n && !mutated_egress.count_rst_n);
    if (powerup >= 4'd5) assert (egress_cleared);
    if (u_clocks.reset_seen) assert (powerup == 4'd8);
    if (started) assert (u_clocks.reset_seen);
  end

  // both copies power up alike
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (same_outputs && same_regs && original_count_select == mutated_count_select);
  end

  // The register blocks differ only in bit 0 of the select, which feeds nothing else, so the rest
  // agrees from power-up on. The read data also carries the held count and is compared from start.
  always_ff @(posedge clk) begin
    assert (same_control);
    assert (same_regs);
    assert (original_count_select[3:1] == mutated_count_select[3:1]);
  end

  // bit 0 of the select may differ between reads, never while a read is pending in the COUNT state
  always_ff @(posedge clk) begin
    if (started) begin
      assert (same_outputs);
      assert (!original_count_request || original_count_select == mutated_count_select);
      assert (original_count_request == (original_regs.state == 3'd4));
      assert (original_count_select < 4'd12 && mutated_count_select < 4'd12);
    end
  end

  always_ff @(posedge clk) begin
    if (egress_cleared && !STUCK_SELECT) begin
      assert (same_counters);
      assert (!(request_seen && select_matched) || (original_egress.held_low == mutated_egress.held_low
        && original_egress.held_high == mutated_egress.held_high
        && original_egress.held_carry == mutated_egress.held_carry));
    end
  end

endmodule
