// Miter of the committed and the power-gated dsp_slice on the same inputs, checking every output in every cycle.
module slice_miter
  import dsp_pkg::*;
(
  input logic              clk,
  input logic              reset,
  input logic              scan_en,
  input logic [31:0]       fab_a,
  input logic              fab_a_valid,
  input logic [31:0]       fab_c,
  input logic              fab_c_valid,
  input logic [31:0]       feed_b,
  input logic [MODE_W-1:0] cfg_mode,
  input logic [63:0]       casc_in_data,
  input logic              casc_in_valid
);

  // COPIES
  logic [31:0] old_fab_result;
  logic        old_fab_result_valid;
  logic [63:0] old_casc_out_data;
  logic        old_casc_out_valid;
  logic [31:0] new_fab_result;
  logic        new_fab_result_valid;
  logic [63:0] new_casc_out_data;
  logic        new_casc_out_valid;

  dsp_slice_old old_slice (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .fab_a            (fab_a),
    .fab_a_valid      (fab_a_valid),
    .fab_c            (fab_c),
    .fab_c_valid      (fab_c_valid),
    .feed_b           (feed_b),
    .cfg_mode         (cfg_mode),
    .casc_in_data     (casc_in_data),
    .casc_in_valid    (casc_in_valid),
    .fab_result       (old_fab_result),
    .fab_result_valid (old_fab_result_valid),
    .casc_out_data    (old_casc_out_data),
    .casc_out_valid   (old_casc_out_valid)
  );

  dsp_slice new_slice (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .fab_a            (fab_a),
    .fab_a_valid      (fab_a_valid),
    .fab_c            (fab_c),
    .fab_c_valid      (fab_c_valid),
    .feed_b           (feed_b),
    .cfg_mode         (cfg_mode),
    .casc_in_data     (casc_in_data),
    .casc_in_valid    (casc_in_valid),
    .fab_result       (new_fab_result),
    .fab_result_valid (new_fab_result_valid),
    .casc_out_data    (new_casc_out_data),
    .casc_out_valid   (new_casc_out_valid)
  );

  // REGISTERS THAT MATCH IN EVERY CYCLE
  `define SAME(name) (old_slice.name == new_slice.name)

  logic operand_same;
  logic multiply_same;
  logic accumulate_same;
  logic result_same;

  assign operand_same = `SAME(op_operation) && `SAME(op_read) && `SAME(op_pass)
      && `SAME(op_fp) && `SAME(op_accumulate) && `SAME(op_c_valid) && `SAME(op_addend)
      && `SAME(op_a) && `SAME(op_b) && `SAME(op_c)
      && `SAME(operation_count) && `SAME(read_pointer);

  assign multiply_same = `SAME(m1_operation) && `SAME(m1_read) && `SAME(m1_pass)
      && `SAME(m1_fp) && `SAME(m1_restart) && `SAME(m1_addend) && `SAME(m1_channel)
      && `SAME(m1_rows) && `SAME(m1_sign) && `SAME(m1_exponent) && `SAME(m1_zero)
      && `SAME(m1_infinite) && `SAME(m1_nan) && `SAME(m1_c)
      && `SAME(m2_operation) && `SAME(m2_read) && `SAME(m2_pass)
      && `SAME(m2_fp) && `SAME(m2_restart) && `SAME(m2_addend) && `SAME(m2_channel)
      && `SAME(m2_sum) && `SAME(m2_carry) && `SAME(m2_sign) && `SAME(m2_exponent)
      && `SAME(m2_zero) && `SAME(m2_infinite) && `SAME(m2_nan) && `SAME(m2_c)
      && `SAME(m3_operation) && `SAME(m3_read) && `SAME(m3_pass)
      && `SAME(m3_fp) && `SAME(m3_restart) && `SAME(m3_channel) && `SAME(m3_feedback)
      && `SAME(m3_product) && `SAME(m3_sign) && `SAME(m3_exponent) && `SAME(m3_zero)
      && `SAME(m3_infinite) && `SAME(m3_nan) && `SAME(m3_addend[31:0]);

  assign accumulate_same = `SAME(accumulator)
      && `SAME(a1_operation) && `SAME(a1_read) && `SAME(a1_pass) && `SAME(a1_fp)
      && `SAME(a1_channel) && `SAME(a1_larger) && `SAME(a1_smaller) && `SAME(a1_exponent)
      && `SAME(a1_sign) && `SAME(a1_subtract) && `SAME(a1_nan) && `SAME(a1_infinite)
      && `SAME(a1_infinite_sign) && `SAME(a1_zero_sign) && `SAME(a1_both_zero)
      && `SAME(a2_operation) && `SAME(a2_read) && `SAME(a2_pass) && `SAME(a2_fp)
      && `SAME(a2_channel) && `SAME(a2_sum) && `SAME(a2_leading_zeros) && `SAME(a2_sum_zero)
      && `SAME(a2_exponent) && `SAME(a2_sign) && `SAME(a2_nan) && `SAME(a2_infinite)
      && `SAME(a2_infinite_sign) && `SAME(a2_zero_sign) && `SAME(a2_integer)
      && `SAME(channel)
      && `SAME(a3_operation) && `SAME(a3_read) && `SAME(a3_pass) && `SAME(a3_fp)
      && `SAME(a3_channel) && `SAME(a3_integer);

  assign result_same = `SAME(fab_result) && `SAME(fab_result_valid)
      && `SAME(casc_out_data) && `SAME(casc_out_valid);

  // REGISTERS THAT MAY DIFFER
  // The new chain holds a word only where the pass bit of its stage is set,
  // and that word is the old one. The upper addend word may differ only
  // where the integer accumulator will not take it.
  logic [3:0] stage_pass;
  logic [3:0] chain_same;
  logic addend_upper_same;
  logic power_same;

  assign stage_pass = {old_slice.a3_pass, old_slice.a2_pass, old_slice.a1_pass, old_slice.m3_pass};

  for (genvar position = 0; position < 4; position++) begin : g_chain
    assign chain_same[position] =
        (new_slice.pass_valid[position] == (old_slice.pass_valid[position] & stage_pass[position]))
        && (!new_slice.pass_valid[position] || `SAME(pass_data[position]));
  end

  assign addend_upper_same = !(old_slice.m3_operation && !old_slice.m3_fp) || `SAME(m3_addend[63:32]);
  assign power_same = &chain_same && addend_upper_same;

  // DATAPATH CUT
  // The sby script replaces the outputs of the multiplier and FP blocks of both
  // copies by free values, so that the solver never has to prove two copies
  // of the same arithmetic equal. The two copies of a block are tied together
  // only while their inputs match, which every real block satisfies, so a
  // proof on the cut model holds for the real one.
  logic booth_inputs_same;
  logic unpack_inputs_same;
  logic compressor_inputs_same;
  logic product_inputs_same;
  logic align_inputs_same;
  logic add_inputs_same;
  logic round_inputs_same;

  assign booth_inputs_same = `SAME(u_booth.multiplicand) && `SAME(u_booth.multiplier);
  assign unpack_inputs_same = `SAME(u_unpack.operand_a) && `SAME(u_unpack.operand_b);
  assign compressor_inputs_same = `SAME(u_final_compressor.in_a) && `SAME(u_final_compressor.in_b)
      && `SAME(u_final_compressor.in_c) && `SAME(u_final_compressor.in_d);
  assign product_inputs_same = `SAME(u_product_adder.sum_row) && `SAME(u_product_adder.carry_row)
      && `SAME(u_product_adder.fp) && `SAME(u_product_adder.product_zero)
      && `SAME(u_product_adder.exponent);
  assign align_inputs_same = `SAME(u_align.product_significand) && `SAME(u_align.product_exponent)
      && `SAME(u_align.product_sign) && `SAME(u_align.product_zero)
      && `SAME(u_align.product_infinite) && `SAME(u_align.product_nan) && `SAME(u_align.addend);
  assign add_inputs_same = `SAME(u_add.larger) && `SAME(u_add.smaller) && `SAME(u_add.subtract)
      && `SAME(u_add.both_zero);
  assign round_inputs_same = `SAME(u_round.sum) && `SAME(u_round.leading_zeros)
      && `SAME(u_round.sum_zero) && `SAME(u_round.larger_exponent) && `SAME(u_round.result_sign)
      && `SAME(u_round.result_nan) && `SAME(u_round.result_infinite)
      && `SAME(u_round.infinite_sign) && `SAME(u_round.zero_sign);

  always_comb begin
    if (booth_inputs_same) assume (`SAME(u_booth.rows));
    if (unpack_inputs_same) begin
      assume (`SAME(u_unpack.product_sign) && `SAME(u_unpack.product_exponent));
      assume (`SAME(u_unpack.product_zero) && `SAME(u_unpack.product_infinite));
      assume (`SAME(u_unpack.product_nan));
    end
    if (compressor_inputs_same) assume (`SAME(u_final_compressor.sum) && `SAME(u_final_compressor.carry));
    if (product_inputs_same) assume (`SAME(u_product_adder.product) && `SAME(u_product_adder.product_exponent));
    if (align_inputs_same) begin
      assume (`SAME(u_align.larger) && `SAME(u_align.smaller) && `SAME(u_align.larger_exponent));
      assume (`SAME(u_align.result_sign) && `SAME(u_align.subtract) && `SAME(u_align.result_nan));
      assume (`SAME(u_align.result_infinite) && `SAME(u_align.infinite_sign));
      assume (`SAME(u_align.zero_sign) && `SAME(u_align.both_zero));
    end
    if (add_inputs_same) assume (`SAME(u_add.sum) && `SAME(u_add.leading_zeros) && `SAME(u_add.sum_zero));
    if (round_inputs_same) assume (`SAME(u_round.result));
  end

  // START AND MODE
  // Both copies power up in the same arbitrary state and take reset in the
  // first cycle. scan_en stays at 0, because at 1 every gate opens and the
  // copies load words that no functional cycle reads (pass_data[3] into
  // casc_out_data, the upper addend word into the accumulator). The netlist
  // shifts scan data in those cycles.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (reset);
      assume (operand_same && multiply_same && accumulate_same && result_same);
      assume (`SAME(pass_valid) && `SAME(pass_data) && `SAME(m3_addend));
    end
  end

  // CHECKS
  always_comb begin
    assert (old_fab_result == new_fab_result);
    assert (old_fab_result_valid == new_fab_result_valid);
    assert (old_casc_out_data == new_casc_out_data);
    assert (old_casc_out_valid == new_casc_out_valid);
    if (started) begin
      assert (operand_same);
      assert (multiply_same);
      assert (accumulate_same);
`ifdef STRENGTHEN
      assert (power_same);
`endif
    end
  end

  // REACHABILITY
  // Each cover shows that the assumptions leave room for the case, and the
  // last two that the copies really differ inside.
`ifdef REACH
  always_comb begin
    if (started) begin
      cover (new_slice.a3_pass && new_slice.pass_valid[3]);
      cover (new_fab_result_valid && new_slice.a3_fp);
      cover (new_fab_result_valid && !new_slice.a3_fp);
      cover (old_slice.pass_valid != new_slice.pass_valid);
      cover (old_slice.m3_addend[63:32] != new_slice.m3_addend[63:32]);
    end
  end
`endif

endmodule
