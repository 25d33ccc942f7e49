module miter_peer_bank
  import rce_pkg::*;
#(
  parameter int BANK = 2,
  parameter bit PORT_RULE = 1'b1
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic hdr_valid,
  input  logic [2:0] hdr_op,
  input  logic [SLICE_HDR_WIDTH-1:0] hdr_data,
  input  logic match_found,
  input  logic handle_free,
  input  logic [6:0] any_word
);

  // the peer path of rce_slice, with the match array and free list left free
  logic ready;
  logic in_valid_q;
  logic [2:0] in_op_q;
  logic [SLICE_HDR_WIDTH-1:0] in_hdr_q;
  logic [63:0] read_entry;
  logic write_load;
  logic write_request;
  logic [9:0] write_conn;
  logic [2:0] write_groups;
  logic [63:0] write_entry;
  logic result_valid;
  logic [3:0] result_status;
  logic [SLICE_HDR_WIDTH-1:0] result_hdr;
  logic [63:0] done_entry;

  rce_slice_io u_io (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_op(hdr_op),
    .hdr_data(hdr_data),
    .cmd_valid(1'b0),
    .cmd_data('0),
    .res_valid(),
    .res_data(),
    .in_valid_q(in_valid_q),
    .in_op_q(in_op_q),
    .in_hdr_q(in_hdr_q),
    .cmd_valid_q(),
    .cmd_data_q(),
    .result_valid(result_valid),
    .result_status(result_status),
    .result_hdr(result_hdr),
    .pop_handle('0),
    .descriptor_word('0),
    .done_entry(done_entry)
  );

  rce_peer_table u_peer (
    .clk(clk),
    .rst_n(rst_n),
    .ready(ready),
    .port_read(hdr_valid && (hdr_op <= OP_READ)),
    .port_conn(hdr_data[9:0]),
    .read_bank(in_hdr_q[2:0]),
    .read_entry(read_entry),
    .write_load(write_load),
    .write_request(write_request),
    .write_conn(write_conn),
    .write_groups(write_groups),
    .write_entry(write_entry)
  );

  rce_dup_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid_q),
    .in_op(in_op_q),
    .in_hdr(in_hdr_q),
    .read_entry(read_entry),
    .search_valid(),
    .search_ctx(),
    .search_tag(),
    .match_found(match_found),
    .handle_free(handle_free),
    .write_load(write_load),
    .write_request(write_request),
    .write_conn(write_conn),
    .write_groups(write_groups),
    .write_entry(write_entry),
    .result_valid_q(result_valid),
    .result_status_q(result_status),
    .result_hdr_q(result_hdr),
    .consume_q(),
    .pop_q(),
    .done_entry(done_entry)
  );

  // the mutated macro takes the pins of the original one in the chosen bank
  logic [63:0] mutated_data;

  fakeregfile_128x64_mutated mutated (
    .rclk(clk),
    .wclk(clk),
    .ren_in(u_peer.g_bank[BANK].u_ram.u_macro.ren_in),
    .raddr_in(u_peer.g_bank[BANK].u_ram.u_macro.raddr_in),
    .rdata_out(mutated_data),
    .wen_in(u_peer.g_bank[BANK].u_ram.u_macro.wen_in),
    .waddr_in(u_peer.g_bank[BANK].u_ram.u_macro.waddr_in),
    .wdata_in(u_peer.g_bank[BANK].u_ram.u_macro.wdata_in),
    .wmask_in(u_peer.g_bank[BANK].u_ram.u_macro.wmask_in)
  );

  // Legal use at the slice port: a reset first, and no header or op before the peer banks are cleared,
  // since the spine keeps hdr_online low until every slice is ready.
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    if (first) assume (!rst_n);
    if (PORT_RULE && (!ready || !rst_n)) assume (!hdr_valid);
  end

  // one word of the bank, chosen freely and held
  logic [6:0] word;

  always_ff @(posedge clk) word <= any_word;

  always_comb begin
    if (!first) assume (any_word == word);
  end

  logic [9:0] conn;
  logic [63:0] stored;
  logic [63:0] copy;
  logic [63:0] pending_mask;

  assign conn = {word, 3'(BANK)};
  assign stored = u_peer.g_bank[BANK].u_ram.u_macro.memory[word];
  assign copy = mutated.memory[word];
  assign pending_mask = u_peer.write_enable_q[BANK] && u_peer.write_word_q == word
    ? u_peer.g_bank[BANK].write_mask : '0;

  always_comb begin
    if (first) assume (copy == stored && mutated_data == u_peer.bank_data[BANK]);
  end

  // The claim: both macros hold the same word, and so read the same data. The first edge of a reset
  // writes whatever the write registers held, so a word is compared once the clearing has passed it.
  logic compare;

  assign compare = reset_seen && (u_peer.ready_q || word < u_peer.write_word_q);

  logic read_word_q = 1'b0;

  always_ff @(posedge clk) begin
    if (u_peer.g_bank[BANK].u_ram.u_macro.ren_in)
      read_word_q <= compare && u_peer.g_bank[BANK].u_ram.u_macro.raddr_in == word;
  end

  always_ff @(posedge clk) begin
    if (compare) assert (copy == stored);
    assert (!read_word_q || mutated_data == u_peer.bank_data[BANK]);
  end

  // Invariants for the induction. Every copy of the word's entry in the pipeline is the stored word as
  // updated by the write in flight, the write register holds the filter register, and bit 0 of a stored
  // window is clear.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (u_filter.filter_entry_q == u_peer.write_data_q);
      if (!u_peer.ready_q) begin
        assert (u_peer.write_data_q == '0 && u_peer.write_enable_q == '1);
        assert (u_peer.write_groups_q[BANK] == '1);
        assert (!in_valid_q && !u_filter.read_valid_q && !u_filter.read_peer_q && !u_filter.filter_peer_q
                && !u_filter.forward_peer_q);
        assert (word >= u_peer.write_word_q || stored == '0);
      end else begin
        assert (stored[PEER_WINDOW_LSB] == 1'b0);
        if (u_peer.write_enable_q[BANK] && u_peer.write_word_q == word)
          assert (u_filter.filter_peer_q && u_filter.filter_conn_q == conn);
      end
      if (u_filter.forward_peer_q && u_filter.forward_conn_q == conn)
        assert (u_filter.forward_entry_q == stored);
      if (u_filter.filter_peer_q && u_filter.filter_conn_q == conn)
        assert (((u_filter.filter_entry_q ^ stored) & ~pending_mask) == '0);
      if (u_filter.read_peer_q && u_filter.read_hdr_q[9:0] == conn) begin
        if (u_filter.filter_peer_q && u_filter.filter_conn_q == conn) assert (u_filter.loop_q);
        else assert (u_filter.loop_q || u_filter.read_entry_q == stored);
      end
      if (u_filter.in_peer && in_hdr_q[9:0] == conn && !u_filter.same_filter && !u_filter.same_forward)
        assert (u_peer.bank_data[BANK] == stored);
    end
  end

endmodule
