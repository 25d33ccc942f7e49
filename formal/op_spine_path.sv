module op_spine_path
  import rce_pkg::*;
#(
  parameter bit HEADER_DONE = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic joint_rst_n,
  input  logic axi_domain_rst_n,

  input  logic request,
  input  logic [2:0] request_code,
  input  logic [12:0] request_conn,
  input  logic [23:0] request_base,

  input  logic hdr_valid,
  input  logic [HDR_WIDTH-1:0] hdr_data,
  input  logic lookup_context_enable,
  input  logic [2:0] lookup_slice,

  input  logic [SLICES-1:0] slice_ready,
  input  logic [SLICES-1:0] any_valid,
  input  logic [SLICES*RES_WIDTH-1:0] any_data,
  input  logic [SLICES-1:0] ret_drop,
  input  logic post_drop
);

  localparam int RESET_OP = 1;
  localparam int RESET_COPIES = 13;

  // Core reset as in rce_top. The op port's joint reset and the axi domain reset are left free to
  // cover both wirings of mutant 21.
  logic [RESET_COPIES-1:0] core_rst_n;

  rce_reset_sync #(
    .COPIES(RESET_COPIES)
  ) u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  // power-up with rst_n low for eight cycles, and every later reset at least eight cycles long
  logic [3:0] powerup;
  logic [3:0] core_low;

  initial begin
    powerup = 4'd0;
    core_low = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!powerup[3]) powerup <= powerup + 4'd1;
    core_low <= rst_n ? 4'd0 : core_low + 4'(core_low != 4'd15);
  end

  always_comb begin
    if (!powerup[3]) assume (!rst_n);
    if (core_low != 4'd0 && rst_n) assume (core_low >= 4'd8);
  end

  logic online;
  logic hdr_credit;
  logic hdr_online;
  logic [5:0] lookup_ctx;
  logic busy;
  logic done;
  logic [63:0] entry;
  logic op_wait;
  logic [2:0] op_code;
  logic [12:0] op_conn;
  logic [23:0] op_base;
  logic op_epoch;
  logic op_taken;
  logic op_result_valid;
  logic [RES_WIDTH-1:0] result_data;

  rce_spine_op_port u_op_port (
    .clk(clk),
    .rst_n(core_rst_n[RESET_OP]),
    .joint_rst_n(joint_rst_n),
    .axi_domain_rst_n(axi_domain_rst_n),
    .online(online),
    .request(request),
    .request_code(request_code),
    .request_conn(request_conn),
    .request_base(request_base),
    .busy(busy),
    .done(done),
    .entry(entry),
    .op_wait(op_wait),
    .op_code(op_code),
    .op_conn(op_conn),
    .op_base(op_base),
    .op_epoch(op_epoch),
    .op_taken(op_taken),
    .result_valid(op_result_valid),
    .result_epoch(result_data[OPRES_EPOCH_BIT]),
    .result_entry(result_data[RES_WIDTH-1:OPRES_ENTRY_LSB])
  );

  op_pipeline #(
    .HEADER_DONE(HEADER_DONE)
  ) u_pipeline (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_credit(hdr_credit),
    .hdr_online(hdr_online),
    .lookup_ctx(lookup_ctx),
    .lookup_context_enable(lookup_context_enable),
    .lookup_slice(lookup_slice),
    .op_wait(op_wait),
    .op_code(op_code),
    .op_conn(op_conn),
    .op_base(op_base),
    .op_epoch(op_epoch),
    .op_taken(op_taken),
    .online(online),
    .op_result_valid(op_result_valid),
    .op_result_data(result_data),
    .slice_ready(slice_ready),
    .any_valid(any_valid),
    .any_data(any_data),
    .ret_drop(ret_drop),
    .post_drop(post_drop),
    .res_valid(),
    .res_data()
  );

  // the pipeline model of the op port's proof, kept here as in that harness
  logic in_flight;
  logic sent_epoch;

  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_OP]) begin
      in_flight <= 1'b0;
    end else if (op_wait && op_taken) begin
      in_flight <= 1'b1;
      sent_epoch <= op_epoch;
    end else if (op_result_valid) begin
      in_flight <= 1'b0;
    end
  end

  // What that model assumes, from the first core reset on. A result can still leave the last merge
  // station in the first cycle of a core reset, which the op port ignores, so results are checked
  // only outside the port's reset.
  logic result_seen;

  assign result_seen = op_result_valid && core_rst_n[RESET_OP];

  always_ff @(posedge clk) begin
    if (powerup[3]) begin
      assert (!op_taken || op_wait);
      assert (!result_seen || in_flight);
      assert (!result_seen || result_data[OPRES_EPOCH_BIT] == sent_epoch);
    end
  end

endmodule
