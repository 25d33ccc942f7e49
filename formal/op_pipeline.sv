module op_pipeline
  import rce_pkg::*;
#(
  parameter bit HEADER_DONE = 1'b0
)
(
  input  logic clk,
  input  logic [12:0] core_rst_n,

  input  logic hdr_valid,
  input  logic [HDR_WIDTH-1:0] hdr_data,
  output logic hdr_credit,
  output logic hdr_online,
  output logic [5:0] lookup_ctx,
  input  logic lookup_context_enable,
  input  logic [2:0] lookup_slice,

  input  logic op_wait,
  input  logic [2:0] op_code,
  input  logic [12:0] op_conn,
  input  logic [23:0] op_base,
  input  logic op_epoch,
  output logic op_taken,
  output logic online,
  output logic op_result_valid,
  output logic [RES_WIDTH-1:0] op_result_data,

  input  logic [SLICES-1:0] slice_ready,
  input  logic [SLICES-1:0] any_valid,
  input  logic [SLICES*RES_WIDTH-1:0] any_data,
  input  logic [SLICES-1:0] ret_drop,
  input  logic post_drop,

  output logic res_valid,
  output logic [RES_WIDTH-1:0] res_data
);

  // reset copies numbered as in rce_top
  localparam int RESET_HDR = 2;
  localparam int RESET_STATION = 4;
  localparam int RESET_MERGE = RESET_STATION + COLUMNS;
  localparam int RESET_EGRESS = RESET_MERGE + COLUMNS;

  logic online_next;
  logic hdr_drop;

  logic hdr_chain_valid [COLUMNS+1];
  logic [2:0] hdr_chain_slice [COLUMNS+1];
  logic [2:0] hdr_chain_op [COLUMNS+1];
  logic [SLICE_HDR_WIDTH-1:0] hdr_chain_data [COLUMNS+1];
  logic res_chain_valid [COLUMNS+1];
  logic [RES_WIDTH-1:0] res_chain_data [COLUMNS+1];
  logic [SLICES-1:0] merge_drop;

  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_hdr_valid;
  logic [SLICES-1:0] slice_res_valid;
  logic [RES_WIDTH-1:0] slice_res_data [SLICES];

  rce_hdr_ingress u_hdr_ingress (
    .clk(clk),
    .rst_n(core_rst_n[RESET_HDR]),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_credit(hdr_credit),
    .hdr_online(hdr_online),
    .slice_ready(slice_ready),
    .online(online),
    .online_next(online_next),
    .hdr_drop(hdr_drop),
    .lookup_ctx(lookup_ctx),
    .lookup_context_enable(lookup_context_enable),
    .lookup_slice(lookup_slice),
    .op_wait(op_wait),
    .op_code(op_code),
    .op_conn(op_conn),
    .op_base(op_base),
    .op_epoch(op_epoch),
    .op_taken(op_taken),
    .route_valid(hdr_chain_valid[0]),
    .route_slice(hdr_chain_slice[0]),
    .route_op(hdr_chain_op[0]),
    .route_data(hdr_chain_data[0])
  );

  // columns and slices wired as in rce_top, with the command chain idle
  assign res_chain_valid[0] = 1'b0;
  assign res_chain_data[0] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic column_rst_n;

    rce_station #(
      .COLUMN(c)
    ) u_station (
      .clk(clk),
      .rst_n(core_rst_n[RESET_STATION + c]),
      .hdr_valid_in(hdr_chain_valid[c]),
      .hdr_slice_in(hdr_chain_slice[c]),
      .hdr_op_in(hdr_chain_op[c]),
      .hdr_data_in(hdr_chain_data[c]),
      .cmd_valid_in(1'b0),
      .cmd_broadcast_in(1'b0),
      .cmd_slice_in(3'd0),
      .cmd_data_in('0),
      .hdr_valid_out(hdr_chain_valid[c+1]),
      .hdr_slice_out(hdr_chain_slice[c+1]),
      .hdr_op_out(hdr_chain_op[c+1]),
      .hdr_data_out(hdr_chain_data[c+1]),
      .cmd_valid_out(),
      .cmd_broadcast_out(),
      .cmd_slice_out(),
      .cmd_data_out(),
      .slice_rst_n(column_rst_n),
      .south_hdr_valid(slice_hdr_valid[c]),
      .north_hdr_valid(slice_hdr_valid[c+COLUMNS]),
      .south_cmd_valid(),
      .north_cmd_valid()
    );

    assign slice_rst_n[c] = column_rst_n;
    assign slice_rst_n[c+COLUMNS] = column_rst_n;

    rce_merge_station u_merge (
      .clk(clk),
      .rst_n(core_rst_n[RESET_MERGE + c]),
      .res_valid_in(res_chain_valid[c]),
      .res_data_in(res_chain_data[c]),
      .south_res_valid(slice_res_valid[c]),
      .south_res_data(slice_res_data[c]),
      .south_cmd_credit('0),
      .south_ret_drop(ret_drop[c]),
      .north_res_valid(slice_res_valid[c+COLUMNS]),
      .north_res_data(slice_res_data[c+COLUMNS]),
      .north_cmd_credit('0),
      .north_ret_drop(ret_drop[c+COLUMNS]),
      .res_valid_out(res_chain_valid[c+1]),
      .res_data_out(res_chain_data[c+1]),
      .south_drop(merge_drop[c]),
      .north_drop(merge_drop[c+COLUMNS]),
      .south_credit(),
      .north_credit()
    );
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    op_slice_model #(
      .HEADER_DONE(HEADER_DONE)
    ) u_slice (
      .clk(clk),
      .rst_n(slice_rst_n[s]),
      .hdr_valid(slice_hdr_valid[s]),
      .hdr_op(hdr_chain_op[s%COLUMNS+1]),
      .hdr_data(hdr_chain_data[s%COLUMNS+1]),
      .any_valid(any_valid[s]),
      .any_data(any_data[s*RES_WIDTH +: RES_WIDTH]),
      .res_valid(slice_res_valid[s]),
      .res_data(slice_res_data[s])
    );
  end

  rce_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n[RESET_EGRESS]),
    .merge_valid(res_chain_valid[COLUMNS]),
    .merge_data(res_chain_data[COLUMNS]),
    .ret_drop(merge_drop),
    .hdr_drop(hdr_drop),
    .post_drop(post_drop),
    .res_valid(res_valid),
    .res_data(res_data),
    .op_result_valid(op_result_valid),
    .count_request(1'b0),
    .count_select(4'd0),
    .count_value(),
    .count_hold(1'b0),
    .count_clear(1'b0)
  );

  assign op_result_data = res_chain_data[COLUMNS];

endmodule
