// DSP slice with a 27x27 multiplier, a fused FP32 adder with three accumulate channels, a 64-bit accumulator and cascade selection.
module dsp_slice
  import dsp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,          // registered synchronous reset, active high
  input  logic              scan_en,
  input  logic [31:0]       fab_a,
  input  logic              fab_a_valid,
  input  logic [31:0]       fab_c,
  input  logic              fab_c_valid,
  input  logic [31:0]       feed_b,
  input  logic [MODE_W-1:0] cfg_mode,
  input  logic [63:0]       casc_in_data,
  input  logic              casc_in_valid,
  output logic [31:0]       fab_result,
  output logic              fab_result_valid,
  output logic [63:0]       casc_out_data,
  output logic              casc_out_valid
);

  // OPERAND STAGE
  logic op_operation;
  logic op_read;
  logic op_pass;
  logic op_fp;
  logic op_accumulate;
  logic op_c_valid;
  logic [1:0] op_addend;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [31:0] op_c;
  logic op_control_clk;
  logic op_data_clk;

  // The pass bits are cleared with the valid bits, so a cycle taken before
  // or during reset passes no cascade word after it.
  always_ff @(posedge clk) begin
    op_operation <= ~reset & fab_a_valid;
    op_read <= ~reset & fab_c_valid & ~fab_a_valid;
    op_pass <= ~reset & cfg_mode[MODE_PASS];
  end

  clock_gate u_gate_op_control (
    .clk         (clk),
    .enable      (fab_a_valid | fab_c_valid),
    .test_enable (scan_en),
    .gated_clk   (op_control_clk)
  );

  always_ff @(posedge op_control_clk) begin
    op_fp <= cfg_mode[MODE_FP];
    op_accumulate <= cfg_mode[MODE_ACCUMULATE];
    op_addend <= cfg_mode[MODE_ADDEND_MSB:MODE_ADDEND_LSB];
    op_c_valid <= fab_c_valid;
  end

  clock_gate u_gate_op_data (
    .clk         (clk),
    .enable      (fab_a_valid),
    .test_enable (scan_en),
    .gated_clk   (op_data_clk)
  );

  always_ff @(posedge op_data_clk) begin
    op_a <= fab_a;
    op_b <= feed_b;
    op_c <= fab_c;
  end

  // CHANNEL AND READ POINTER
  logic [1:0] operation_count;
  logic [1:0] read_pointer;
  logic [1:0] count_next;
  logic [1:0] pointer_next;

  assign count_next = (operation_count == 2'd2) ? 2'd0 : operation_count + 2'd1;
  assign pointer_next = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_count <= 2'd0;
      read_pointer <= 2'd0;
    end else if (op_operation) begin
      operation_count <= count_next;
      read_pointer <= 2'd0;
    end else if (op_read) begin
      read_pointer <= pointer_next;
    end
  end

  // M1 STAGE
  logic [26:0] multiplicand;
  logic [26:0] multiplier;
  logic [3:0][53:0] partial_rows;
  logic product_sign;
  logic [9:0] product_exponent;
  logic product_zero;
  logic product_infinite;
  logic product_nan;

  // FP significands enter the signed multiplier as positive 27-bit values.
  assign multiplicand = op_fp ? {4'b0001, op_a[22:0]} : op_a[26:0];
  assign multiplier = op_fp ? {4'b0001, op_b[22:0]} : op_b[26:0];

  booth_compressor u_booth (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .rows         (partial_rows)
  );

  fp_multiply_unpack u_unpack (
    .operand_a        (op_a),
    .operand_b        (op_b),
    .product_sign     (product_sign),
    .product_exponent (product_exponent),
    .product_zero     (product_zero),
    .product_infinite (product_infinite),
    .product_nan      (product_nan)
  );

  logic m1_operation;
  logic m1_read;
  logic m1_pass;
  logic m1_fp;
  logic m1_restart;
  logic [1:0] m1_addend;
  logic [1:0] m1_channel;
  logic [3:0][53:0] m1_rows;
  logic m1_sign;
  logic [9:0] m1_exponent;
  logic m1_zero;
  logic m1_infinite;
  logic m1_nan;
  logic [31:0] m1_c;
  logic m1_control_clk;
  logic m1_data_clk;

  always_ff @(posedge clk) begin
    m1_operation <= ~reset & op_operation;
    m1_read <= ~reset & op_read;
    m1_pass <= ~reset & op_pass;
  end

  clock_gate u_gate_m1_control (
    .clk         (clk),
    .enable      (op_operation | op_read),
    .test_enable (scan_en),
    .gated_clk   (m1_control_clk)
  );

  always_ff @(posedge m1_control_clk) begin
    m1_fp <= op_fp;
    m1_restart <= op_c_valid | ~op_accumulate;
    m1_addend <= op_addend;
    m1_channel <= op_operation ? operation_count : read_pointer;
  end

  clock_gate u_gate_m1_data (
    .clk         (clk),
    .enable      (op_operation),
    .test_enable (scan_en),
    .gated_clk   (m1_data_clk)
  );

  always_ff @(posedge m1_data_clk) begin
    m1_rows <= partial_rows;
    m1_sign <= product_sign;
    m1_exponent <= product_exponent;
    m1_zero <= product_zero;
    m1_infinite <= product_infinite;
    m1_nan <= product_nan;
    m1_c <= op_c;
  end

  // M2 STAGE
  logic [53:0] carry_save_sum;
  logic [53:0] carry_save_carry;

  compressor_4to2 #(
    .WIDTH (54)
  ) u_final_compressor (
    .in_a  (m1_rows[0]),
    .in_b  (m1_rows[1]),
    .in_c  (m1_rows[2]),
    .in_d  (m1_rows[3]),
    .sum   (carry_save_sum),
    .carry (carry_save_carry)
  );

  logic m2_operation;
  logic m2_read;
  logic m2_pass;
  logic m2_fp;
  logic m2_restart;
  logic [1:0] m2_addend;
  logic [1:0] m2_channel;
  logic [53:0] m2_sum;
  logic [53:0] m2_carry;
  logic m2_sign;
  logic [9:0] m2_exponent;
  logic m2_zero;
  logic m2_infinite;
  logic m2_nan;
  logic [31:0] m2_c;
  logic m2_control_clk;
  logic m2_data_clk;

  always_ff @(posedge clk) begin
    m2_operation <= ~reset & m1_operation;
    m2_read <= ~reset & m1_read;
    m2_pass <= ~reset & m1_pass;
  end

  clock_gate u_gate_m2_control (
    .clk         (clk),
    .enable      (m1_operation | m1_read),
    .test_enable (scan_en),
    .gated_clk   (m2_control_clk)
  );

  always_ff @(posedge m2_control_clk) begin
    m2_fp <= m1_fp;
    m2_restart <= m1_restart;
    m2_addend <= m1_addend;
    m2_channel <= m1_channel;
  end

  clock_gate u_gate_m2_data (
    .clk         (clk),
    .enable      (m1_operation),
    .test_enable (scan_en),
    .gated_clk   (m2_data_clk)
  );

  always_ff @(posedge m2_data_clk) begin
    m2_sum <= carry_save_sum;
    m2_carry <= carry_save_carry;
    m2_sign <= m1_sign;
    m2_exponent <= m1_exponent;
    m2_zero <= m1_zero;
    m2_infinite <= m1_infinite;
    m2_nan <= m1_nan;
    m2_c <= m1_c;
  end

  // M3 STAGE
  logic [53:0] product;
  logic [9:0] normalized_exponent;
  logic [31:0] zero_addend;
  logic [63:0] selected_addend;
  logic subtract_cascade;
  logic [63:0] fresh_addend;

  product_adder u_product_adder (
    .sum_row          (m2_sum),
    .carry_row        (m2_carry),
    .fp               (m2_fp),
    .product_zero     (m2_zero),
    .exponent         (m2_exponent),
    .product          (product),
    .product_exponent (normalized_exponent)
  );

  // Zero is negative zero in FP, so that a zero product keeps its sign.
  // An invalid cascade word counts as zero. Only the integer accumulate reads
  // the upper word, so C's sign is not extended into it in FP.
  assign zero_addend = {m2_fp, 31'd0};

  always_comb begin
    case (m2_addend)
      ADDEND_ZERO: selected_addend = {32'd0, zero_addend};
      ADDEND_C: selected_addend = {{32{m2_c[31] & ~m2_fp}}, m2_c};
      default: selected_addend = casc_in_valid ? casc_in_data : {32'd0, zero_addend};
    endcase
  end

  // Code 3 in FP subtracts a valid cascade word by inverting its sign. The
  // integer accumulate keeps code 3 equal to code 2.
  assign subtract_cascade = m2_fp & (m2_addend == ADDEND_CASCADE_SUBTRACT) & casc_in_valid;
  assign fresh_addend = {selected_addend[63:32], selected_addend[31] ^ subtract_cascade, selected_addend[30:0]};

  logic m3_operation;
  logic m3_read;
  logic m3_pass;
  logic m3_fp;
  logic m3_restart;
  logic [1:0] m3_channel;
  logic [2:0] m3_feedback;  // one-hot channel of an accumulating operation
  logic [53:0] m3_product;
  logic m3_sign;
  logic [9:0] m3_exponent;
  logic m3_zero;
  logic m3_infinite;
  logic m3_nan;
  logic [63:0] m3_addend;
  logic m3_control_clk;
  logic m3_data_clk;

  always_ff @(posedge clk) begin
    m3_operation <= ~reset & m2_operation;
    m3_read <= ~reset & m2_read;
    m3_pass <= ~reset & m2_pass;
  end

  clock_gate u_gate_m3_control (
    .clk         (clk),
    .enable      (m2_operation | m2_read),
    .test_enable (scan_en),
    .gated_clk   (m3_control_clk)
  );

  always_ff @(posedge m3_control_clk) begin
    m3_fp <= m2_fp;
    m3_restart <= m2_restart;
    m3_channel <= m2_channel;
    m3_feedback <= {~m2_restart & (m2_channel == 2'd2), ~m2_restart & (m2_channel == 2'd1), ~m2_restart & (m2_channel == 2'd0)};
  end

  clock_gate u_gate_m3_data (
    .clk         (clk),
    .enable      (m2_operation),
    .test_enable (scan_en),
    .gated_clk   (m3_data_clk)
  );

  always_ff @(posedge m3_data_clk) begin
    m3_product <= product;
    m3_sign <= m2_sign;
    m3_exponent <= normalized_exponent;
    m3_zero <= m2_zero;
    m3_infinite <= m2_infinite;
    m3_nan <= m2_nan;
    m3_addend <= fresh_addend;
  end

  // A1 STAGE, INTEGER ACCUMULATE
  logic [63:0] accumulator;
  logic [63:0] integer_base;
  logic [63:0] integer_sum;
  logic accumulator_clk;

  assign integer_base = m3_restart ? m3_addend : accumulator;
  assign integer_sum = integer_base + {{10{m3_product[53]}}, m3_product};

  clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (m3_operation & ~m3_fp),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= integer_sum;
  end

  // A1 STAGE, FP ALIGN
  logic [2:0][31:0] channel;
  logic [31:0] fp_addend;
  logic [47:0] align_larger;
  logic [48:0] align_smaller;
  logic [9:0] align_exponent;
  logic align_sign;
  logic align_subtract;
  logic align_nan;
  logic align_infinite;
  logic align_infinite_sign;
  logic align_zero_sign;
  logic align_both_zero;

  // The feedback select is decoded one stage early, so that the loop sees a
  // single AND-OR level here.
  assign fp_addend = ({32{m3_restart}} & m3_addend[31:0]) | ({32{m3_feedback[2]}} & channel[2]) | ({32{m3_feedback[1]}} & channel[1]) | ({32{m3_feedback[0]}} & channel[0]);

  fp_align u_align (
    .product_significand (m3_product[47:0]),
    .product_exponent    (m3_exponent),
    .product_sign        (m3_sign),
    .product_zero        (m3_zero),
    .product_infinite    (m3_infinite),
    .product_nan         (m3_nan),
    .addend              (fp_addend),
    .larger              (align_larger),
    .smaller             (align_smaller),
    .larger_exponent     (align_exponent),
    .result_sign         (align_sign),
    .subtract            (align_subtract),
    .result_nan          (align_nan),
    .result_infinite     (align_infinite),
    .infinite_sign       (align_infinite_sign),
    .zero_sign           (align_zero_sign),
    .both_zero           (align_both_zero)
  );

  logic a1_operation;
  logic a1_read;
  logic a1_pass;
  logic a1_fp;
  logic [1:0] a1_channel;
  logic [47:0] a1_larger;
  logic [48:0] a1_smaller;
  logic [9:0] a1_exponent;
  logic a1_sign;
  logic a1_subtract;
  logic a1_nan;
  logic a1_infinite;
  logic a1_infinite_sign;
  logic a1_zero_sign;
  logic a1_both_zero;
  logic a1_control_clk;
  logic a1_data_clk;

  always_ff @(posedge clk) begin
    a1_operation <= ~reset & m3_operation;
    a1_read <= ~reset & m3_read;
    a1_pass <= ~reset & m3_pass;
  end

  clock_gate u_gate_a1_control (
    .clk         (clk),
    .enable      (m3_operation | m3_read),
    .test_enable (scan_en),
    .gated_clk   (a1_control_clk)
  );

  always_ff @(posedge a1_control_clk) begin
    a1_fp <= m3_fp;
    a1_channel <= m3_channel;
  end

  clock_gate u_gate_a1_data (
    .clk         (clk),
    .enable      (m3_operation & m3_fp),
    .test_enable (scan_en),
    .gated_clk   (a1_data_clk)
  );

  always_ff @(posedge a1_data_clk) begin
    a1_larger <= align_larger;
    a1_smaller <= align_smaller;
    a1_exponent <= align_exponent;
    a1_sign <= align_sign;
    a1_subtract <= align_subtract;
    a1_nan <= align_nan;
    a1_infinite <= align_infinite;
    a1_infinite_sign <= align_infinite_sign;
    a1_zero_sign <= align_zero_sign;
    a1_both_zero <= align_both_zero;
  end

  // A2 STAGE
  logic [49:0] add_sum;
  logic [5:0] add_leading_zeros;
  logic add_sum_zero;

  fp_add u_add (
    .larger        (a1_larger),
    .smaller       (a1_smaller),
    .subtract      (a1_subtract),
    .both_zero     (a1_both_zero),
    .sum           (add_sum),
    .leading_zeros (add_leading_zeros),
    .sum_zero      (add_sum_zero)
  );

  logic a2_operation;
  logic a2_read;
  logic a2_pass;
  logic a2_fp;
  logic [1:0] a2_channel;
  logic [49:0] a2_sum;
  logic [5:0] a2_leading_zeros;
  logic a2_sum_zero;
  logic [9:0] a2_exponent;
  logic a2_sign;
  logic a2_nan;
  logic a2_infinite;
  logic a2_infinite_sign;
  logic a2_zero_sign;
  logic [63:0] a2_integer;
  logic a2_control_clk;
  logic a2_fp_clk;
  logic a2_integer_clk;

  always_ff @(posedge clk) begin
    a2_operation <= ~reset & a1_operation;
    a2_read <= ~reset & a1_read;
    a2_pass <= ~reset & a1_pass;
  end

  clock_gate u_gate_a2_control (
    .clk         (clk),
    .enable      (a1_operation | a1_read),
    .test_enable (scan_en),
    .gated_clk   (a2_control_clk)
  );

  always_ff @(posedge a2_control_clk) begin
    a2_fp <= a1_fp;
    a2_channel <= a1_channel;
  end

  clock_gate u_gate_a2_fp (
    .clk         (clk),
    .enable      (a1_operation & a1_fp),
    .test_enable (scan_en),
    .gated_clk   (a2_fp_clk)
  );

  always_ff @(posedge a2_fp_clk) begin
    a2_sum <= add_sum;
    a2_leading_zeros <= add_leading_zeros;
    a2_sum_zero <= add_sum_zero;
    a2_exponent <= a1_exponent;
    a2_sign <= a1_sign;
    a2_nan <= a1_nan;
    a2_infinite <= a1_infinite;
    a2_infinite_sign <= a1_infinite_sign;
    a2_zero_sign <= a1_zero_sign;
  end

  // An integer read takes the accumulator here, one edge after an operation
  // in A1 would have updated it, so it sees every earlier operation.
  clock_gate u_gate_a2_integer (
    .clk         (clk),
    .enable      ((a1_operation | a1_read) & ~a1_fp),
    .test_enable (scan_en),
    .gated_clk   (a2_integer_clk)
  );

  always_ff @(posedge a2_integer_clk) begin
    a2_integer <= accumulator;
  end

  // A3 STAGE
  logic [31:0] rounded_result;

  fp_normalize_round u_round (
    .sum             (a2_sum),
    .leading_zeros   (a2_leading_zeros),
    .sum_zero        (a2_sum_zero),
    .larger_exponent (a2_exponent),
    .result_sign     (a2_sign),
    .result_nan      (a2_nan),
    .result_infinite (a2_infinite),
    .infinite_sign   (a2_infinite_sign),
    .zero_sign       (a2_zero_sign),
    .result          (rounded_result)
  );

  for (genvar index = 0; index < 3; index++) begin : g_channel
    logic channel_clk;

    clock_gate u_gate_channel (
      .clk         (clk),
      .enable      (a2_operation & a2_fp & (a2_channel == index)),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel[index] <= rounded_result;
    end
  end

  logic a3_operation;
  logic a3_read;
  logic a3_pass;
  logic a3_fp;
  logic [1:0] a3_channel;
  logic [63:0] a3_integer;
  logic a3_control_clk;
  logic a3_integer_clk;

  always_ff @(posedge clk) begin
    a3_operation <= ~reset & a2_operation;
    a3_read <= ~reset & a2_read;
    a3_pass <= ~reset & a2_pass;
  end

  clock_gate u_gate_a3_control (
    .clk         (clk),
    .enable      (a2_operation | a2_read),
    .test_enable (scan_en),
    .gated_clk   (a3_control_clk)
  );

  always_ff @(posedge a3_control_clk) begin
    a3_fp <= a2_fp;
    a3_channel <= a2_channel;
  end

  clock_gate u_gate_a3_integer (
    .clk         (clk),
    .enable      ((a2_operation | a2_read) & ~a2_fp),
    .test_enable (scan_en),
    .gated_clk   (a3_integer_clk)
  );

  always_ff @(posedge a3_integer_clk) begin
    a3_integer <= a2_integer;
  end

  // CASCADE PASS-THROUGH
  // The cascade input is delayed by four registers here and the cascade
  // output register is the fifth. A word moves on only while the pass bit
  // that will select it at the output is set, which is the bit four stages
  // ahead of a3_pass for the first register, so the chain is idle in the
  // other modes.
  logic [3:0] pass_valid;
  logic [3:0][63:0] pass_data;
  logic [3:0] pass_select;

  assign pass_select = {a2_pass, a1_pass, m3_pass, m2_pass};

  for (genvar position = 0; position < 4; position++) begin : g_pass
    logic load_valid;
    logic [63:0] load_data;
    logic pass_clk;

    if (position == 0) begin : g_input
      assign load_valid = casc_in_valid;
      assign load_data = casc_in_data;
    end else begin : g_chain
      assign load_valid = pass_valid[position-1];
      assign load_data = pass_data[position-1];
    end

    always_ff @(posedge clk) begin
      pass_valid[position] <= ~reset & load_valid & pass_select[position];
    end

    clock_gate u_gate_pass (
      .clk         (clk),
      .enable      (load_valid & pass_select[position]),
      .test_enable (scan_en),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      pass_data[position] <= load_data;
    end
  end

  // RESULT STAGE
  // An FP read picks its channel here, so it sees an operation on the same
  // channel that was presented in the cycle before it.
  logic [31:0] channel_result;
  logic result_valid;
  logic [31:0] own_result;
  logic [63:0] own_cascade;
  logic cascade_valid;
  logic result_clk;
  logic cascade_clk;

  always_comb begin
    case (a3_channel)
      2'd1: channel_result = channel[1];
      2'd2: channel_result = channel[2];
      default: channel_result = channel[0];
    endcase
  end

  assign result_valid = a3_operation | a3_read;
  assign own_result = a3_fp ? channel_result : (a3_operation ? a3_integer[31:0] : a3_integer[63:32]);
  assign own_cascade = a3_fp ? {32'd0, channel_result} : a3_integer;
  assign cascade_valid = a3_pass ? pass_valid[3] : result_valid;

  always_ff @(posedge clk) begin
    fab_result_valid <= ~reset & result_valid;
    casc_out_valid <= ~reset & cascade_valid;
  end

  // A result in flight at the reset edge is discarded, so its data must not
  // reach the output register either.
  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_valid & ~reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    fab_result <= own_result;
  end

  clock_gate u_gate_cascade (
    .clk         (clk),
    .enable      (cascade_valid & ~reset),
    .test_enable (scan_en),
    .gated_clk   (cascade_clk)
  );

  always_ff @(posedge cascade_clk) begin
    casc_out_data <= a3_pass ? pass_data[3] : own_cascade;
  end

endmodule
