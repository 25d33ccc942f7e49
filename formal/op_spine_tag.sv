module op_spine_tag
  import rce_pkg::*;
#(
  parameter bit COMPARE_EPOCH = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,

  input  logic hdr_valid,
  input  logic [HDR_WIDTH-1:0] hdr_data,
  input  logic lookup_context_enable,
  input  logic [2:0] lookup_slice,

  input  logic op_wait,
  input  logic [2:0] op_code,
  input  logic [12:0] op_conn,
  input  logic [23:0] op_base,
  input  logic first_epoch,
  input  logic second_epoch,

  input  logic [SLICES-1:0] slice_ready,
  input  logic [SLICES-1:0] any_valid,
  input  logic [SLICES*RES_WIDTH-1:0] any_data,
  input  logic [SLICES-1:0] ret_drop,
  input  logic post_drop
);

  localparam int RESET_COPIES = 13;

  // core reset as in rce_top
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

  // Two copies of the path from the header ingress to the egress see the same traffic and ops, but
  // each op carries its own epoch. The slices are the model that their own proofs leave, and both
  // copies share its free bits, since the slices agree but for the epoch of an op's result. The op
  // codes are those the register block issues (1 to 4).
  always_comb begin
    if (op_wait) assume (op_code >= OP_OPEN && op_code <= OP_READ);
  end

  logic first_credit;
  logic second_credit;
  logic first_hdr_online;
  logic second_hdr_online;
  logic [5:0] first_lookup_ctx;
  logic [5:0] second_lookup_ctx;
  logic first_taken;
  logic second_taken;
  logic first_online;
  logic second_online;
  logic first_result_valid;
  logic second_result_valid;
  logic [RES_WIDTH-1:0] first_result_data;
  logic [RES_WIDTH-1:0] second_result_data;
  logic first_res_valid;
  logic second_res_valid;
  logic [RES_WIDTH-1:0] first_res_data;
  logic [RES_WIDTH-1:0] second_res_data;

  op_pipeline first (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_credit(first_credit),
    .hdr_online(first_hdr_online),
    .lookup_ctx(first_lookup_ctx),
    .lookup_context_enable(lookup_context_enable),
    .lookup_slice(lookup_slice),
    .op_wait(op_wait),
    .op_code(op_code),
    .op_conn(op_conn),
    .op_base(op_base),
    .op_epoch(first_epoch),
    .op_taken(first_taken),
    .online(first_online),
    .op_result_valid(first_result_valid),
    .op_result_data(first_result_data),
    .slice_ready(slice_ready),
    .any_valid(any_valid),
    .any_data(any_data),
    .ret_drop(ret_drop),
    .post_drop(post_drop),
    .res_valid(first_res_valid),
    .res_data(first_res_data)
  );

  op_pipeline second (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_credit(second_credit),
    .hdr_online(second_hdr_online),
    .lookup_ctx(second_lookup_ctx),
    .lookup_context_enable(lookup_context_enable),
    .lookup_slice(lookup_slice),
    .op_wait(op_wait),
    .op_code(op_code),
    .op_conn(op_conn),
    .op_base(op_base),
    .op_epoch(second_epoch),
    .op_taken(second_taken),
    .online(second_online),
    .op_result_valid(second_result_valid),
    .op_result_data(second_result_data),
    .slice_ready(slice_ready),
    .any_valid(any_valid),
    .any_data(any_data),
    .ret_drop(ret_drop),
    .post_drop(post_drop),
    .res_valid(second_res_valid),
    .res_data(second_res_data)
  );

  // Every register agrees between the copies, except that a header or result register holding an op
  // may differ in the epoch bit.
  localparam logic [RES_WIDTH-1:0] RES_KEEP = ~(RES_WIDTH'(1) << OPRES_EPOCH_BIT);
  localparam logic [SLICE_HDR_WIDTH-1:0] HDR_KEEP = ~(SLICE_HDR_WIDTH'(1) << HDR_TAG_LSB);

  function automatic logic is_op(input logic [2:0] code);
    return code >= OP_OPEN && code <= OP_READ;
  endfunction

  logic same_ends;
  logic [COLUMNS-1:0] same_columns;
  logic [SLICES-1:0] same_slices;

  always_comb begin
    same_ends = (first.u_hdr_ingress.ready_all == second.u_hdr_ingress.ready_all
            && first.u_hdr_ingress.online == second.u_hdr_ingress.online
            && first.u_hdr_ingress.hdr_online == second.u_hdr_ingress.hdr_online
            && first.u_hdr_ingress.in_valid == second.u_hdr_ingress.in_valid
            && first.u_hdr_ingress.in_data == second.u_hdr_ingress.in_data
            && first.u_hdr_ingress.hdr_drop == second.u_hdr_ingress.hdr_drop
            && first.u_hdr_ingress.burst == second.u_hdr_ingress.burst
            && first.u_hdr_ingress.owed == second.u_hdr_ingress.owed
            && first.u_hdr_ingress.hdr_credit == second.u_hdr_ingress.hdr_credit
            && first.u_hdr_ingress.route_valid == second.u_hdr_ingress.route_valid
            && first.u_hdr_ingress.route_slice == second.u_hdr_ingress.route_slice
            && first.u_hdr_ingress.route_op == second.u_hdr_ingress.route_op
            && (first.u_hdr_ingress.route_data & HDR_KEEP) == (second.u_hdr_ingress.route_data & HDR_KEEP)
            && (is_op(first.u_hdr_ingress.route_op)
                || first.u_hdr_ingress.route_data == second.u_hdr_ingress.route_data))
      && (first.u_egress.res_valid == second.u_egress.res_valid
            && first.u_egress.result_shown == second.u_egress.result_shown
            && first.u_egress.res_data == second.u_egress.res_data);
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_state
    always_comb begin
      same_columns[c] = (first.g_column[c].u_station.slice_rst_n == second.g_column[c].u_station.slice_rst_n
              && first.g_column[c].u_station.south_hdr_valid == second.g_column[c].u_station.south_hdr_valid
              && first.g_column[c].u_station.north_hdr_valid == second.g_column[c].u_station.north_hdr_valid
              && first.g_column[c].u_station.hdr_valid_out == second.g_column[c].u_station.hdr_valid_out
              && first.g_column[c].u_station.hdr_slice_out == second.g_column[c].u_station.hdr_slice_out
              && first.g_column[c].u_station.hdr_op_out == second.g_column[c].u_station.hdr_op_out
              && (first.g_column[c].u_station.hdr_data_out & HDR_KEEP)
                 == (second.g_column[c].u_station.hdr_data_out & HDR_KEEP)
              && (is_op(first.g_column[c].u_station.hdr_op_out)
                  || first.g_column[c].u_station.hdr_data_out == second.g_column[c].u_station.hdr_data_out))
        && (first.g_column[c].u_merge.res_valid_out == second.g_column[c].u_merge.res_valid_out
              && (first.g_column[c].u_merge.res_data_out & RES_KEEP)
                 == (second.g_column[c].u_merge.res_data_out & RES_KEEP)
              && (first.g_column[c].u_merge.res_data_out[RES_STATUS_LSB +: 4] == ST_OP_DONE
                  || first.g_column[c].u_merge.res_data_out == second.g_column[c].u_merge.res_data_out));
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_comb begin
      same_slices[s] = (first.g_slice[s].u_slice.cleared && second.g_slice[s].u_slice.cleared
              && first.g_slice[s].u_slice.stage_valid == second.g_slice[s].u_slice.stage_valid
              && ((first.g_slice[s].u_slice.stage_done ^ second.g_slice[s].u_slice.stage_done)
                  & first.g_slice[s].u_slice.stage_valid) == '0
              && ((first.g_slice[s].u_slice.stage_epoch ^ second.g_slice[s].u_slice.stage_epoch)
                  & first.g_slice[s].u_slice.stage_valid & ~first.g_slice[s].u_slice.stage_done) == '0);
    end
  end

  // The copies may differ in any way before the first core reset has reached their slices, so the
  // invariants hold from then on. The power-up reset gets there before powerup[3], which these steps
  // carry through the reset synchronizer for the induction.
  logic settled;
  logic [COLUMNS-1:0] column_reset;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_reset
    assign column_reset[c] = !first.g_column[c].column_rst_n && !second.g_column[c].column_rst_n;
  end

  initial settled = 1'b0;

  always_ff @(posedge clk) settled <= settled || (core_rst_n == '0 && &column_reset);

  always_comb begin
    assert (powerup <= 4'd8);
    if (powerup >= 4'd1 && powerup <= 4'd7) assert (!u_core_reset_sync.stage);
    if (powerup >= 4'd2 && powerup <= 4'd7) assert (!u_core_reset_sync.synced);
    if (powerup >= 4'd3 && powerup <= 4'd7) assert (core_rst_n == '0);
    if (powerup >= 4'd4 && powerup <= 4'd7) assert (&column_reset);
    if (powerup >= 4'd5) assert (settled);
    if (settled) assert (same_ends && &same_columns && &same_slices);
  end

  // Both copies agree but for bit 23 of the last merge station's register, which holds an op's
  // epoch from the op's result until the next result. The egress output never carries an op result.
  // The self-test compares that bit in op results as well, and must fail.
  logic first_done;

  assign first_done = first_result_data[RES_STATUS_LSB +: 4] == ST_OP_DONE;

  always_ff @(posedge clk) begin
    if (powerup[3]) begin
      assert (first_credit == second_credit && first_hdr_online == second_hdr_online);
      assert (first_lookup_ctx == second_lookup_ctx && first_online == second_online);
      assert (first_taken == second_taken && first_result_valid == second_result_valid);
      assert ((first_result_data & RES_KEEP) == (second_result_data & RES_KEEP));
      assert (!first_result_valid || (first_done && !COMPARE_EPOCH)
              || first_result_data[OPRES_EPOCH_BIT] == second_result_data[OPRES_EPOCH_BIT]);
      assert (first_res_valid == second_res_valid && first_res_data == second_res_data);
    end
  end

endmodule
