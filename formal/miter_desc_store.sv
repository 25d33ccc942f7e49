module miter_desc_store
  import rce_pkg::*;
#(
  parameter bit BREAK = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic write_valid,
  input  logic [MATCH_INDEX_WIDTH-1:0] write_index,
  input  logic [RES_BUFFER_WIDTH-1:0] write_word,
  input  logic read_valid,
  input  logic [MATCH_INDEX_WIDTH-1:0] read_index
);

  logic [RES_BUFFER_WIDTH-1:0] original_word;
  logic [RES_BUFFER_WIDTH-1:0] mutated_word;

  rce_desc_store original (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_word(write_word),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_word(original_word)
  );

  // the self-test breaks the mutated copy's descriptor word, which the miter must see
  rce_desc_store_mutated mutated (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_word(write_word ^ RES_BUFFER_WIDTH'(BREAK)),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_word(mutated_word)
  );

  // both copies power up alike
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // registers that must agree
  logic same_state;

  always_comb begin
    same_state = original.write_valid_q == mutated.write_valid_q
      && original.read_valid_q == mutated.read_valid_q
      && original.write_index_q == mutated.write_index_q
      && original.read_index_q == mutated.read_index_q
      && original.g_extra.extra_read_q == mutated.g_extra.extra_read_q
      && original.g_extra.extra_word_q == mutated.g_extra.extra_word_q
      && original.g_extra.u_ram.u_macro.rdata_out == mutated.g_extra.u_ram.u_macro.rdata_out;
    for (int entry = 0; entry < MATCH_DEPTH - 32; entry++)
      same_state &= original.g_extra.extra_q[entry] == mutated.g_extra.extra_q[entry];
    for (int word = 0; word < 32; word++)
      same_state &= original.g_extra.u_ram.u_macro.memory[word] == mutated.g_extra.u_ram.u_macro.memory[word];
  end

  always_comb begin
    if (first) begin
      assume (same_state);
      assume (original.write_word_q == mutated.write_word_q);
    end
  end

  // the word register needs to agree only while its write is pending
  always_ff @(posedge clk) begin
    assert (original_word == mutated_word);
    assert (same_state);
    assert (!original.write_valid_q || original.write_word_q == mutated.write_word_q);
  end

endmodule
