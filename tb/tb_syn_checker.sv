// Checker of syn_out
`timescale 1ns / 1ps

module tb_syn_checker (
  input logic core_clk,
  input logic syn_out_valid,
  input logic [31:0] syn_out_data
);

  import tb_pkg::*;
  import tb_reference_pkg::*;

  // Samples are compared in order with the one-node vectors; none may come while active is clear.
  bit active = 0;
  int next_index = 0;
  int checked = 0;

  // The samples of one block that the vectors do not hold are taken unchecked where next_index reaches skip_at.
  int skip_at = -1;
  int skipped = 0;

  // With zero_sums set every sum_out burst from block zero_first on is zero, so every sample must be zero, and
  // each comes in order within the bound of its burst.
  bit zero_sums = 0;
  int zero_first = 0;
  int zero_samples = 0;

  function automatic int block_of(int index);
    if (index < 8 * ONENODE_OWN_BLOCKS)
      return index / 8;
    return FRAME_BLOCKS + (index - 8 * ONENODE_OWN_BLOCKS) / 8;
  endfunction

  always @(posedge core_clk) begin
    if (!failed && outputs_checked && syn_out_valid) begin
      cpx_t observed;
      cpx_t expected;
      int block;
      observed = syn_word(syn_out_data);
      if (!active || next_index >= $size(syn_onenode))
        fail($sformatf("syn_out sample %s while no synthesis output is due", cpx_text(observed)));
      if (zero_sums) begin
        block = zero_first + zero_samples / 8;
        if (observed.i != 0 || observed.q != 0)
          fail($sformatf("syn_out sample %0d of block %0d: expected zero, got %s", zero_samples % 8, block,
                         cpx_text(observed)));
        if (burst_end_cycle[block] == 0 || cycle > burst_end_cycle[block] + SYN_BOUND)
          fail($sformatf("syn_out sample %0d of block %0d comes %0d cycles after its sum_out burst, more than %0d",
                         zero_samples % 8, block, cycle - burst_end_cycle[block], SYN_BOUND));
        zero_samples++;
      end
      else if (next_index == skip_at && skipped < 8)
        skipped++;
      else begin
        block = block_of(next_index);
        expected = syn_word(syn_onenode[next_index]);
        if (observed != expected)
          fail($sformatf("syn_out sample %0d of block %0d: expected %s, got %s", next_index % 8, block,
                         cpx_text(expected), cpx_text(observed)));
        if (burst_end_cycle[block] == 0 || cycle > burst_end_cycle[block] + SYN_BOUND)
          fail($sformatf("syn_out sample %0d of block %0d comes %0d cycles after its sum_out burst, more than %0d",
                         next_index % 8, block, cycle - burst_end_cycle[block], SYN_BOUND));
        next_index++;
        checked++;
        if (checked % 512 == 0)
          note($sformatf("%0d syn_out samples checked, block %0d", checked, block));
      end
    end
  end

endmodule
