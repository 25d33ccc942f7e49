module op_slice_path
  import rce_pkg::*;
#(
  parameter int EPOCH_BIT = HDR_TAG_LSB
)
(
  input  logic clk,
  input  logic rst_n,

  input  logic hdr_valid,
  input  logic [2:0] hdr_op,
  input  logic [SLICE_HDR_WIDTH-1:0] hdr_data,
  input  logic cmd_valid,
  input  logic [CMD_WIDTH-1:0] cmd_data
);

  localparam int LATENCY = 6;

  logic ready;
  logic [CMD_CREDIT_WIDTH-1:0] cmd_credit;
  logic ret_drop;
  logic res_valid;
  logic [RES_WIDTH-1:0] res_data;

  rce_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .ready(ready),
    .hdr_valid(hdr_valid),
    .hdr_op(hdr_op),
    .hdr_data(hdr_data),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .ret_drop(ret_drop),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  // The reference expects every header or op to leave as one result six cycles later unless the
  // slice reset meets it on the way. An op (open, close, clear count or read) returns ST_OP_DONE with its
  // epoch, the tag bit 0 of its header, in result bit 23. Anything else returns another status.
  logic [LATENCY-1:0] expect_valid;
  logic [LATENCY-1:0] expect_done;
  logic [LATENCY-1:0] expect_epoch;
  logic is_op;

  assign is_op = hdr_op >= OP_OPEN && hdr_op <= OP_READ;

  always_ff @(posedge clk) begin
    expect_valid <= rst_n ? {expect_valid[LATENCY-2:0], hdr_valid} : '0;
    expect_done <= {expect_done[LATENCY-2:0], is_op};
    expect_epoch <= {expect_epoch[LATENCY-2:0], hdr_data[EPOCH_BIT]};
  end

  // the reference starts empty, as the slice does after its first reset
  logic cleared;

  initial cleared = 1'b0;

  always_ff @(posedge clk) cleared <= cleared || !rst_n;

  always_comb begin
    if (!cleared) assume (!rst_n);
  end

  always_ff @(posedge clk) begin
    if (cleared) begin
      assert (res_valid == expect_valid[LATENCY-1]);
      if (res_valid) assert ((res_data[RES_STATUS_LSB +: 4] == ST_OP_DONE) == expect_done[LATENCY-1]);
      if (res_valid && expect_done[LATENCY-1])
        assert (res_data[OPRES_EPOCH_BIT] == expect_epoch[LATENCY-1]);
    end
  end

endmodule
