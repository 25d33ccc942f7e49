module op_slice_tag
  import rce_pkg::*;
#(
  parameter bit HEADER_EPOCH = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,

  input  logic hdr_valid,
  input  logic [2:0] hdr_op,
  input  logic [SLICE_HDR_WIDTH-1:0] hdr_data,
  input  logic other_epoch,
  input  logic cmd_valid,
  input  logic [CMD_WIDTH-1:0] cmd_data
);

  // Two slices see the same headers and commands, except that the epoch of an op, tag bit 0 of its
  // header, may differ. The self-test lets it differ in plain headers as well.
  logic is_op;
  logic [SLICE_HDR_WIDTH-1:0] other_data;

  assign is_op = hdr_op >= OP_OPEN && hdr_op <= OP_READ;

  always_comb begin
    other_data = hdr_data;
    if (is_op || HEADER_EPOCH) other_data[HDR_TAG_LSB] = other_epoch;
  end

  logic first_ready;
  logic second_ready;
  logic [CMD_CREDIT_WIDTH-1:0] first_credit;
  logic [CMD_CREDIT_WIDTH-1:0] second_credit;
  logic first_ret_drop;
  logic second_ret_drop;
  logic first_res_valid;
  logic second_res_valid;
  logic [RES_WIDTH-1:0] first_res_data;
  logic [RES_WIDTH-1:0] second_res_data;

  rce_slice first (
    .clk(clk),
    .rst_n(rst_n),
    .ready(first_ready),
    .hdr_valid(hdr_valid),
    .hdr_op(hdr_op),
    .hdr_data(hdr_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(first_credit),
    .ret_drop(first_ret_drop),
    .res_valid(first_res_valid),
    .res_data(first_res_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  rce_slice second (
    .clk(clk),
    .rst_n(rst_n),
    .ready(second_ready),
    .hdr_valid(hdr_valid),
    .hdr_op(hdr_op),
    .hdr_data(other_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(second_credit),
    .ret_drop(second_ret_drop),
    .res_valid(second_res_valid),
    .res_data(second_res_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  // The peer table, match array, post queue, descriptor store and free list are cut out of both
  // slices. Each pair is taken to answer alike, which holds for as long as both get the same inputs,
  // and that is asserted below. Only the match array's search tag may differ while search_valid is
  // low, where the array's compare result is masked off.
  always_comb begin
    assume (first.ready == second.ready && first.read_entry == second.read_entry);
    assume (first.match_found == second.match_found && first.match_index == second.match_index
            && first.has_free == second.has_free && first.insert_fire == second.insert_fire
            && first.insert_index == second.insert_index && first.released == second.released);
    assume (first.insert_valid == second.insert_valid && first.insert_ctx == second.insert_ctx
            && first.insert_tag == second.insert_tag && first.insert_mask == second.insert_mask
            && first.insert_descriptor == second.insert_descriptor && first.flush_valid == second.flush_valid
            && first.flush_all == second.flush_all && first.flush_ctx == second.flush_ctx
            && first.cmd_credit == second.cmd_credit);
    assume (first.descriptor_word == second.descriptor_word);
    assume (first.ret_drop == second.ret_drop && first.handle_free == second.handle_free
            && first.pop_handle == second.pop_handle);
  end

  logic same_cut_inputs;

  assign same_cut_inputs = first.in_hdr_q[2:0] == second.in_hdr_q[2:0]
    && first.write_load == second.write_load && first.write_request == second.write_request
    && first.write_conn == second.write_conn && first.write_groups == second.write_groups
    && first.write_entry == second.write_entry
    && first.search_valid == second.search_valid && first.search_ctx == second.search_ctx
    && (!first.search_valid || first.search_tag == second.search_tag)
    && first.consume == second.consume && first.pop == second.pop
    && first.cmd_valid_q == second.cmd_valid_q && first.cmd_data_q == second.cmd_data_q;

  // the slices agree but for bit 23 of an op's result, which carries each one's own epoch
  localparam logic [SLICE_HDR_WIDTH-1:0] HDR_KEEP = ~(SLICE_HDR_WIDTH'(1) << HDR_TAG_LSB);
  localparam logic [RES_WIDTH-1:0] RES_KEEP = ~(RES_WIDTH'(1) << OPRES_EPOCH_BIT);

  logic same_outputs;
  logic first_done;

  assign first_done = first_res_data[RES_STATUS_LSB +: 4] == ST_OP_DONE;
  assign same_outputs = first_ready == second_ready && first_credit == second_credit
    && first_ret_drop == second_ret_drop && first_res_valid == second_res_valid
    && (first_res_data & RES_KEEP) == (second_res_data & RES_KEEP)
    && (first_res_valid && first_done || first_res_data[OPRES_EPOCH_BIT] == second_res_data[OPRES_EPOCH_BIT]);

  // the epoch sits only in stages that hold an op
  logic same_stages;

  assign same_stages = first.u_io.in_valid_q == second.u_io.in_valid_q
    && first.u_io.in_op_q == second.u_io.in_op_q
    && (first.u_io.in_hdr_q & HDR_KEEP) == (second.u_io.in_hdr_q & HDR_KEEP)
    && (!first.u_io.in_valid_q || (first.u_io.in_op_q >= OP_OPEN && first.u_io.in_op_q <= OP_READ)
        || first.u_io.in_hdr_q == second.u_io.in_hdr_q)
    && first.u_filter.read_valid_q == second.u_filter.read_valid_q
    && first.u_filter.read_peer_q == second.u_filter.read_peer_q
    && first.u_filter.read_op_q == second.u_filter.read_op_q
    && (first.u_filter.read_hdr_q & HDR_KEEP) == (second.u_filter.read_hdr_q & HDR_KEEP)
    && (!first.u_filter.read_valid_q || (first.u_filter.read_op_q >= OP_OPEN && first.u_filter.read_op_q <= OP_READ)
        || first.u_filter.read_hdr_q == second.u_filter.read_hdr_q)
    && first.u_filter.read_entry_q == second.u_filter.read_entry_q
    && first.u_filter.loop_q == second.u_filter.loop_q
    && first.u_filter.filter_peer_q == second.u_filter.filter_peer_q
    && first.u_filter.filter_conn_q == second.u_filter.filter_conn_q
    && first.u_filter.filter_entry_q == second.u_filter.filter_entry_q
    && first.u_filter.forward_peer_q == second.u_filter.forward_peer_q
    && first.u_filter.forward_conn_q == second.u_filter.forward_conn_q
    && first.u_filter.forward_entry_q == second.u_filter.forward_entry_q
    && first.u_filter.done_entry_q == second.u_filter.done_entry_q
    && first.u_filter.result_valid_q == second.u_filter.result_valid_q
    && first.u_filter.result_status_q == second.u_filter.result_status_q
    && first.u_filter.consume_q == second.u_filter.consume_q
    && first.u_filter.pop_q == second.u_filter.pop_q
    && (first.u_filter.result_hdr_q & HDR_KEEP) == (second.u_filter.result_hdr_q & HDR_KEEP)
    && (!first.u_filter.result_valid_q || first.u_filter.result_status_q == ST_OP_DONE
        || first.u_filter.result_hdr_q == second.u_filter.result_hdr_q)
    && first.u_io.winner_valid_q == second.u_io.winner_valid_q
    && first.u_io.winner_matched_q == second.u_io.winner_matched_q
    && first.u_io.winner_done_q == second.u_io.winner_done_q
    && (first.u_io.winner_result_q & RES_KEEP) == (second.u_io.winner_result_q & RES_KEEP)
    && (!first.u_io.winner_valid_q || first.u_io.winner_done_q
        || first.u_io.winner_result_q == second.u_io.winner_result_q)
    && first.u_io.read_valid_q == second.u_io.read_valid_q
    && first.u_io.read_matched_q == second.u_io.read_matched_q
    && first.u_io.read_done_q == second.u_io.read_done_q
    && (first.u_io.read_result_q & RES_KEEP) == (second.u_io.read_result_q & RES_KEEP)
    && (!first.u_io.read_valid_q || first.u_io.read_done_q
        || first.u_io.read_result_q == second.u_io.read_result_q);

  // both slices power up alike
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) assume (same_stages && same_cut_inputs && same_outputs && !rst_n);
  end

  always_comb begin
    assert (same_cut_inputs);
    assert (same_outputs);
    if (!HEADER_EPOCH) assert (same_stages);
  end

endmodule
