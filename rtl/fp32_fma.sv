// Six-stage FP32 fused multiply-add, a * b + c rounded once to nearest even.
module fp32_fma #(
  parameter int OP_W = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [OP_W-1:0] in_op,                  // returned with the result
  input  logic [31:0]     a,
  input  logic [31:0]     b,
  input  logic [31:0]     c,
  output logic            out_valid,
  output logic [OP_W-1:0] out_op,
  output logic [31:0]     result
);

  import attn_pkg::*;

  typedef struct packed {
    logic            nan;
    logic            inf;
    logic            inf_sign;
    logic            zero_sign;                   // sign when both terms are zero
    logic [OP_W-1:0] op;
  } side_t;

  function automatic logic [47:0] csa_sum(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    logic [46:0] majority;
    majority = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
    return {majority, 1'b0};
  endfunction

  function automatic logic [5:0] leading_zeros(logic [52:0] value);
    logic [5:0] count;
    count = 6'd53;
    for (int index = 0; index < 53; index++) begin
      if (value[index]) begin
        count = 6'(52 - index);
      end
    end
    return count;
  endfunction

  logic [5:0] valid_q;                            // one bit per stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], in_valid};
    end
  end

  // ===================================================================
  // STAGE 1 DECODE AND PRODUCT TREE
  // ===================================================================

  // OPERAND DECODE
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic product_sign;
  logic product_zero;
  logic product_inf;
  side_t side_in;

  assign a_zero       = (a[30:23] == 8'd0);
  assign b_zero       = (b[30:23] == 8'd0);
  assign c_zero       = (c[30:23] == 8'd0);
  assign a_inf        = (a[30:23] == 8'hff) && (a[22:0] == 23'd0);
  assign b_inf        = (b[30:23] == 8'hff) && (b[22:0] == 23'd0);
  assign c_inf        = (c[30:23] == 8'hff) && (c[22:0] == 23'd0);
  assign a_nan        = (a[30:23] == 8'hff) && (a[22:0] != 23'd0);
  assign b_nan        = (b[30:23] == 8'hff) && (b[22:0] != 23'd0);
  assign c_nan        = (c[30:23] == 8'hff) && (c[22:0] != 23'd0);
  assign product_sign = a[31] ^ b[31];
  assign product_zero = a_zero || b_zero;
  assign product_inf  = a_inf || b_inf;

  assign side_in.nan       = a_nan || b_nan || c_nan
                             || (a_inf && b_zero) || (a_zero && b_inf)
                             || (product_inf && c_inf && (product_sign != c[31]));
  assign side_in.inf       = product_inf || c_inf;
  assign side_in.inf_sign  = product_inf ? product_sign : c[31];
  assign side_in.zero_sign = product_zero && c_zero && product_sign && c[31];
  assign side_in.op        = in_op;

  // EXPONENT GAP
  // The product significand lands in [2^46, 2^48), so the gap to c is worked
  // out for both cases here and picked once the product bit 47 is known.
  logic [10:0] product_exponent;                  // biased, two's complement
  logic [10:0] gap_low;
  logic [10:0] gap_high;
  logic [10:0] gap_low_size;
  logic [10:0] gap_high_size;
  logic [5:0]  shift_low;
  logic [5:0]  shift_high;

  assign product_exponent = {3'd0, a[30:23]} + {3'd0, b[30:23]} - 11'd127;
  assign gap_low          = product_exponent - {3'd0, c[30:23]};
  assign gap_high         = gap_low + 11'd1;
  assign gap_low_size     = gap_low[10] ? -gap_low : gap_low;
  assign gap_high_size    = gap_high[10] ? -gap_high : gap_high;
  assign shift_low        = (gap_low_size > 11'd63) ? 6'd63 : gap_low_size[5:0];
  assign shift_high       = (gap_high_size > 11'd63) ? 6'd63 : gap_high_size[5:0];

  // PARTIAL PRODUCTS
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;
  logic [47:0] partial [24];

  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, c[22:0]};

  for (genvar row = 0; row < 24; row++) begin : g_partial
    assign partial[row] = b_significand[row] ? ({24'd0, a_significand} << row) : 48'd0;
  end

  // CARRY-SAVE TREE
  // Rows per level 24, 16, 11, 8, 6, 4, 3, 2
  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];
  logic [47:0] level5 [4];
  logic [47:0] level6 [3];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  for (genvar group = 0; group < 8; group++) begin : g_level1
    assign level1[2*group]   = csa_sum(partial[3*group], partial[3*group+1], partial[3*group+2]);
    assign level1[2*group+1] = csa_carry(partial[3*group], partial[3*group+1], partial[3*group+2]);
  end

  for (genvar group = 0; group < 5; group++) begin : g_level2
    assign level2[2*group]   = csa_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
    assign level2[2*group+1] = csa_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end
  assign level2[10] = level1[15];

  for (genvar group = 0; group < 3; group++) begin : g_level3
    assign level3[2*group]   = csa_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
    assign level3[2*group+1] = csa_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
  end
  assign level3[6] = level2[9];
  assign level3[7] = level2[10];

  for (genvar group = 0; group < 2; group++) begin : g_level4
    assign level4[2*group]   = csa_sum(level3[3*group], level3[3*group+1], level3[3*group+2]);
    assign level4[2*group+1] = csa_carry(level3[3*group], level3[3*group+1], level3[3*group+2]);
  end
  assign level4[4] = level3[6];
  assign level4[5] = level3[7];

  for (genvar group = 0; group < 2; group++) begin : g_level5
    assign level5[2*group]   = csa_sum(level4[3*group], level4[3*group+1], level4[3*group+2]);
    assign level5[2*group+1] = csa_carry(level4[3*group], level4[3*group+1], level4[3*group+2]);
  end

  assign level6[0]  = csa_sum(level5[0], level5[1], level5[2]);
  assign level6[1]  = csa_carry(level5[0], level5[1], level5[2]);
  assign level6[2]  = level5[3];
  assign tree_sum   = csa_sum(level6[0], level6[1], level6[2]);
  assign tree_carry = csa_carry(level6[0], level6[1], level6[2]);

  // STAGE 1 REGISTER
  side_t       side1_q;
  logic [47:0] tree_sum_q;
  logic [47:0] tree_carry_q;
  logic [23:0] c_significand_q;
  logic [7:0]  c_exponent_q;
  logic [10:0] product_exponent_q;
  logic        product_sign_q;
  logic        c_sign_q;
  logic        product_zero_q;
  logic        c_zero_q;
  logic        gap_low_negative_q;
  logic        gap_high_negative_q;
  logic        gap_low_zero_q;
  logic        gap_high_zero_q;
  logic [5:0]  shift_low_q;
  logic [5:0]  shift_high_q;

  always_ff @(posedge clk) begin
    side1_q             <= side_in;
    tree_sum_q          <= tree_sum;
    tree_carry_q        <= tree_carry;
    c_significand_q     <= c_significand;
    c_exponent_q        <= c[30:23];
    product_exponent_q  <= product_exponent;
    product_sign_q      <= product_sign;
    c_sign_q            <= c[31];
    product_zero_q      <= product_zero;
    c_zero_q            <= c_zero;
    gap_low_negative_q  <= gap_low[10];
    gap_high_negative_q <= gap_high[10];
    gap_low_zero_q      <= (gap_low == 11'd0);
    gap_high_zero_q     <= (gap_high == 11'd0);
    shift_low_q         <= shift_low;
    shift_high_q        <= shift_high;
  end

  // ===================================================================
  // STAGE 2 PRODUCT ADD AND ORDER
  // ===================================================================

  logic [47:0] product;
  logic        product_high;
  logic [47:0] product_normal;                    // bit 47 set unless zero
  logic [47:0] c_normal;
  logic        c_bigger;
  logic        exponent_tie;

  assign product        = tree_sum_q + tree_carry_q;
  assign product_high   = product[47];
  assign product_normal = product_high ? product : {product[46:0], 1'b0};
  assign c_normal       = {c_significand_q, 24'd0};

  always_comb begin
    if (c_zero_q) begin
      c_bigger = 1'b0;
    end else if (product_zero_q) begin
      c_bigger = 1'b1;
    end else begin
      c_bigger = product_high ? gap_high_negative_q : gap_low_negative_q;
    end
  end

  assign exponent_tie = !product_zero_q && !c_zero_q && (product_high ? gap_high_zero_q : gap_low_zero_q);

  // STAGE 2 REGISTER
  side_t       side2_q;
  logic [47:0] big_q;
  logic [47:0] small_q;
  logic [10:0] big_exponent_q;
  logic        big_sign_q;
  logic        small_sign_q;
  logic        subtract2_q;
  logic        tie_q;
  logic [5:0]  shift_q;

  always_ff @(posedge clk) begin
    side2_q        <= side1_q;
    big_q          <= c_bigger ? c_normal : product_normal;
    small_q        <= c_bigger ? product_normal : c_normal;
    big_exponent_q <= c_bigger ? {3'd0, c_exponent_q} : product_exponent_q + {10'd0, product_high};
    big_sign_q     <= c_bigger ? c_sign_q : product_sign_q;
    small_sign_q   <= c_bigger ? product_sign_q : c_sign_q;
    subtract2_q    <= product_sign_q ^ c_sign_q;
    tie_q          <= exponent_tie;
    shift_q        <= product_high ? shift_high_q : shift_low_q;
  end

  // ===================================================================
  // STAGE 3 ALIGN
  // ===================================================================

  // Three guard bits below the big term and one sticky bit below them. A
  // nonzero sticky stands for a value strictly between two guard steps, so
  // the later rounding sees exactly the same side of every tie.
  logic        swap;
  logic [50:0] small_window;
  logic [50:0] small_shifted;
  logic [50:0] lost_mask;
  logic        lost;

  assign swap          = tie_q && (small_q > big_q);
  assign small_window  = {small_q, 3'd0};
  assign small_shifted = small_window >> shift_q;
  assign lost_mask     = (51'd1 << shift_q) - 51'd1;
  assign lost          = ((small_window & lost_mask) != 51'd0);

  // STAGE 3 REGISTER
  side_t       side3_q;
  logic [51:0] big_aligned_q;
  logic [51:0] small_aligned_q;
  logic [10:0] exponent3_q;
  logic        sign3_q;
  logic        subtract3_q;

  always_ff @(posedge clk) begin
    side3_q         <= side2_q;
    big_aligned_q   <= swap ? {small_q, 4'd0} : {big_q, 4'd0};
    small_aligned_q <= swap ? {big_q, 4'd0} : {small_shifted, lost};
    exponent3_q     <= big_exponent_q;
    sign3_q         <= swap ? small_sign_q : big_sign_q;
    subtract3_q     <= subtract2_q;
  end

  // ===================================================================
  // STAGE 4 ADD
  // ===================================================================

  // The big term is never below the small one, so the difference needs no negation
  logic [52:0] total;

  assign total = subtract3_q ? ({1'b0, big_aligned_q} - {1'b0, small_aligned_q})
                             : ({1'b0, big_aligned_q} + {1'b0, small_aligned_q});

  // STAGE 4 REGISTER
  side_t       side4_q;
  logic [52:0] total_q;
  logic [10:0] exponent4_q;
  logic        sign4_q;

  always_ff @(posedge clk) begin
    side4_q     <= side3_q;
    total_q     <= total;
    exponent4_q <= exponent3_q;
    sign4_q     <= sign3_q;
  end

  // ===================================================================
  // STAGE 5 NORMALIZE
  // ===================================================================

  logic [5:0] lead;

  assign lead = leading_zeros(total_q);

  // STAGE 5 REGISTER
  side_t       side5_q;
  logic [52:0] normal_q;                          // bit 52 set unless zero
  logic [10:0] exponent5_q;
  logic        sign5_q;
  logic        total_zero_q;

  always_ff @(posedge clk) begin
    side5_q      <= side4_q;
    normal_q     <= total_q << lead;
    exponent5_q  <= exponent4_q + 11'd1 - {5'd0, lead};
    sign5_q      <= sign4_q;
    total_zero_q <= (total_q == 53'd0);
  end

  // ===================================================================
  // STAGE 6 ROUND AND PACK
  // ===================================================================

  logic        round_up;
  logic [24:0] rounded;
  logic [10:0] final_exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign round_up       = normal_q[28] && ((normal_q[27:0] != 28'd0) || normal_q[29]);
  assign rounded        = {1'b0, normal_q[52:29]} + {24'd0, round_up};
  assign final_exponent = exponent5_q + {10'd0, rounded[24]};
  assign overflow       = !final_exponent[10] && (final_exponent[9:0] >= 10'd255);
  assign underflow      = final_exponent[10] || (final_exponent == 11'd0);

  // Results below 2^-126 after rounding flush to zero with the result sign
  always_comb begin
    if (side5_q.nan) begin
      packed_result = FP32_QNAN;
    end else if (side5_q.inf) begin
      packed_result = {side5_q.inf_sign, 8'hff, 23'd0};
    end else if (total_zero_q) begin
      packed_result = {side5_q.zero_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {sign5_q, 8'hff, 23'd0};
    end else if (underflow) begin
      packed_result = {sign5_q, 31'd0};
    end else begin
      packed_result = {sign5_q, final_exponent[7:0], rounded[22:0]};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_op <= side5_q.op;
    result <= packed_result;
  end

  assign out_valid = valid_q[5];

endmodule
