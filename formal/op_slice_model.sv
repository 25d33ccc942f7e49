module op_slice_model
  import rce_pkg::*;
#(
  parameter bit HEADER_DONE = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,

  input  logic hdr_valid,
  input  logic [2:0] hdr_op,
  input  logic [SLICE_HDR_WIDTH-1:0] hdr_data,

  input  logic any_valid,
  input  logic [RES_WIDTH-1:0] any_data,

  output logic res_valid,
  output logic [RES_WIDTH-1:0] res_data
);

  localparam int LATENCY = 6;

  // This is the slice as its own proof leaves it. A result follows six cycles after each header or
  // op unless the slice reset meets it, with ST_OP_DONE and the epoch in bit 23 for an op and another
  // status otherwise.
  // Every other bit is free, and so is everything before the first reset. The self-test lets a header
  // return ST_OP_DONE as well.
  logic [LATENCY-1:0] stage_valid;
  logic [LATENCY-1:0] stage_done;
  logic [LATENCY-1:0] stage_epoch;
  logic cleared;

  initial cleared = 1'b0;

  always_ff @(posedge clk) begin
    stage_valid <= rst_n ? {stage_valid[LATENCY-2:0], hdr_valid} : '0;
    stage_done <= {stage_done[LATENCY-2:0], hdr_op >= OP_OPEN && hdr_op <= OP_READ};
    stage_epoch <= {stage_epoch[LATENCY-2:0], hdr_data[HDR_TAG_LSB]};
    cleared <= cleared || !rst_n;
  end

  always_comb begin
    res_valid = cleared ? stage_valid[LATENCY-1] : any_valid;
    res_data = any_data;
    if (cleared && stage_done[LATENCY-1]) begin
      res_data[RES_STATUS_LSB +: 4] = ST_OP_DONE;
      res_data[OPRES_EPOCH_BIT] = stage_epoch[LATENCY-1];
    end
  end

  always_comb begin
    if (cleared && !stage_done[LATENCY-1] && !HEADER_DONE) assume (any_data[RES_STATUS_LSB +: 4] != ST_OP_DONE);
  end

endmodule
