module miter_op_epoch #(
  parameter bit RELAY = 1'b1
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  input  logic request,
  input  logic [2:0] request_code,
  input  logic [12:0] request_conn,
  input  logic [23:0] request_base,
  input  logic online,
  input  logic op_taken,
  input  logic result_valid,
  input  logic [63:0] result_entry
);

  logic core_rst_n;
  logic axi_port_rst_n;
  logic axi_domain_rst_n;
  logic started;

  spine_clocks u_clocks (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_local_rst_n(axi_domain_rst_n),
    .core_rst_n(core_rst_n),
    .axi_port_rst_n(axi_port_rst_n),
    .clk_axi(),
    .axi_domain_rst_n(axi_domain_rst_n),
    .table_rst_n(),
    .started(started)
  );

  // the two wirings of the op port's joint reset in rce_top
  logic original_joint_rst_n;
  logic mutated_joint_rst_n;

  assign original_joint_rst_n = core_rst_n || axi_port_rst_n;
  assign mutated_joint_rst_n = core_rst_n;

  logic original_busy;
  logic original_done;
  logic [63:0] original_entry;
  logic original_wait;
  logic [2:0] original_code;
  logic [12:0] original_conn;
  logic [23:0] original_base;
  logic original_epoch;
  logic mutated_busy;
  logic mutated_done;
  logic [63:0] mutated_entry;
  logic mutated_wait;
  logic [2:0] mutated_code;
  logic [12:0] mutated_conn;
  logic [23:0] mutated_base;
  logic mutated_epoch;

  // Pipeline model: one op at a time leaves the port, its result returns later with the epoch it left
  // with, and a core reset clears the op in flight. A result may still arrive in the first cycle of a
  // core reset, when the port ignores it. The self-test returns the original's epoch to both.
  logic in_flight;
  logic original_sent_epoch;
  logic mutated_sent_epoch;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_flight <= 1'b0;
    end else if (original_wait && op_taken) begin
      in_flight <= 1'b1;
      original_sent_epoch <= original_epoch;
      mutated_sent_epoch <= mutated_epoch;
    end else if (result_valid) begin
      in_flight <= 1'b0;
    end
  end

  always_comb begin
    if (result_valid && core_rst_n) assume (in_flight);
    if (op_taken) assume (original_wait);
  end

  rce_spine_op_port original (
    .clk(clk),
    .rst_n(core_rst_n),
    .joint_rst_n(original_joint_rst_n),
    .axi_domain_rst_n(axi_domain_rst_n),
    .online(online),
    .request(request),
    .request_code(request_code),
    .request_conn(request_conn),
    .request_base(request_base),
    .busy(original_busy),
    .done(original_done),
    .entry(original_entry),
    .op_wait(original_wait),
    .op_code(original_code),
    .op_conn(original_conn),
    .op_base(original_base),
    .op_epoch(original_epoch),
    .op_taken(op_taken),
    .result_valid(result_valid),
    .result_epoch(original_sent_epoch),
    .result_entry(result_entry)
  );

  rce_spine_op_port mutated (
    .clk(clk),
    .rst_n(core_rst_n),
    .joint_rst_n(mutated_joint_rst_n),
    .axi_domain_rst_n(axi_domain_rst_n),
    .online(online),
    .request(request),
    .request_code(request_code),
    .request_conn(request_conn),
    .request_base(request_base),
    .busy(mutated_busy),
    .done(mutated_done),
    .entry(mutated_entry),
    .op_wait(mutated_wait),
    .op_code(mutated_code),
    .op_conn(mutated_conn),
    .op_base(mutated_base),
    .op_epoch(mutated_epoch),
    .op_taken(op_taken),
    .result_valid(result_valid),
    .result_epoch(RELAY ? mutated_sent_epoch : original_sent_epoch),
    .result_entry(result_entry)
  );

  // both ports power up alike
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first)
      assume (original.state == mutated.state && original_epoch == mutated_epoch
              && original.axi_reset_seen == mutated.axi_reset_seen && original_entry == mutated_entry);
  end

  // everything but the epoch agrees
  always_ff @(posedge clk) begin
    if (started) begin
      assert (original_busy == mutated_busy && original_done == mutated_done);
      assert (original_entry == mutated_entry);
      assert (original_wait == mutated_wait && original_code == mutated_code && original_conn == mutated_conn
              && original_base == mutated_base);
    end
  end

endmodule
