module miter_free_list (
  input  logic clk,
  input  logic rst_n,
  input  logic return_valid,
  input  logic [15:0] return_handle,
  input  logic pop
);

  logic original_drop;
  logic original_free;
  logic [15:0] original_handle;
  logic mutated_drop;
  logic mutated_free;
  logic [15:0] mutated_handle;

  rce_free_list original (
    .clk(clk),
    .rst_n(rst_n),
    .return_valid(return_valid),
    .return_handle(return_handle),
    .ret_drop(original_drop),
    .handle_free(original_free),
    .pop(pop),
    .pop_handle(original_handle)
  );

  rce_free_list_mutated mutated (
    .clk(clk),
    .rst_n(rst_n),
    .return_valid(return_valid),
    .return_handle(return_handle),
    .ret_drop(mutated_drop),
    .handle_free(mutated_free),
    .pop(pop),
    .pop_handle(mutated_handle)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // every register but read pointer bits 7:2, which feed only their own incrementer
  logic same_state;

  always_comb begin
    same_state = original.push_valid_q == mutated.push_valid_q
      && original.push_handle_q == mutated.push_handle_q
      && original.ret_drop_q == mutated.ret_drop_q
      && original.count_q == mutated.count_q
      && original.write_q == mutated.write_q
      && original.read_q[1:0] == mutated.read_q[1:0]
      && original.read_next_q == mutated.read_next_q
      && original.head_q == mutated.head_q
      && original.head_source_q == mutated.head_source_q
      && original.u_ram.u_macro.rdata_out == mutated.u_ram.u_macro.rdata_out;
    for (int lane = 0; lane < 3; lane++)
      same_state &= original.tail_q[lane] == mutated.tail_q[lane];
    for (int word = 0; word < 64; word++)
      same_state &= original.u_ram.u_macro.memory[word] == mutated.u_ram.u_macro.memory[word];
  end

  always_comb begin
    if (first) begin
      assume (same_state);
      assume (original.read_q == mutated.read_q);
    end
  end

  always_ff @(posedge clk) begin
    assert (original_drop == mutated_drop);
    assert (original_free == mutated_free);
    assert (original_handle == mutated_handle);
    assert (same_state);
  end

endmodule
