// Two-stage FP32 adder with flush to zero and round to nearest even.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  import attn_pkg::*;

  // OPERAND DECODE
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_zero      = (a[30:23] == 8'd0);
  assign b_zero      = (b[30:23] == 8'd0);
  assign a_special   = (a[30:23] == 8'hff);
  assign b_special   = (b[30:23] == 8'hff);
  assign a_nan       = a_special && (a[22:0] != 23'd0);
  assign b_nan       = b_special && (b[22:0] != 23'd0);
  assign a_inf       = a_special && (a[22:0] == 23'd0);
  assign b_inf       = b_special && (b[22:0] == 23'd0);

  // ALIGN BOTH WAYS
  // Each operand is shifted by its own exponent difference and the magnitude
  // compare picks one afterwards, which keeps the compare off the shift path.
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [26:0] a_aligned;                       // significand, guard, round, sticky
  logic [26:0] b_aligned;

  // The out-of-range test comes from the slowest bits of the difference, so
  // it is applied after the shifter rather than on its select lines.
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [7:0] difference);
    logic [25:0] window;
    logic        lost;
    logic [26:0] aligned;
    window = {significand, 2'd0} >> difference[4:0];
    lost   = 1'b0;
    for (int i = 0; i < 24; i++) begin
      lost = lost || (significand[i] && (difference[4:0] > 5'(i + 2)));
    end
    if (difference[7:5] != 3'd0) begin
      aligned = {26'd0, significand != 24'd0};
    end else begin
      aligned = {window, lost};
    end
    return aligned;
  endfunction

  // Subnormals are read as zero by clearing the significand alone. The
  // exponents and the magnitude compare can use the raw fields, because two
  // zero exponents are handled as a signed zero after the add.
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign a_minus_b     = a[30:23] - b[30:23];
  assign b_minus_a     = b[30:23] - a[30:23];
  assign a_aligned     = align(a_significand, b_minus_a);
  assign b_aligned     = align(b_significand, a_minus_b);

  // ORDER BY MAGNITUDE
  logic        a_larger;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [27:1] big_operand;                     // bit 0 is always zero
  logic [27:0] small_operand;

  assign a_larger      = (a[30:0] >= b[30:0]);
  assign big_sign      = a_larger ? a[31] : b[31];
  assign big_exponent  = a_larger ? a[30:23] : b[30:23];
  assign big_operand   = a_larger ? {1'b0, a_significand, 2'b00} : {1'b0, b_significand, 2'b00};
  assign small_operand = a_larger ? {1'b0, b_aligned} : {1'b0, a_aligned};

  // SIGNIFICAND ADD
  logic        subtract;
  logic [27:0] raw_sum;

  assign subtract  = a[31] ^ b[31];
  // The carry-in of the subtraction takes the empty low bit of the larger
  // operand, so one two-operand adder is built.
  assign raw_sum   = {big_operand, subtract} + (small_operand ^ {28{subtract}});

  // STAGE 1 REGISTERS
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [27:0] s1_sum;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_both_zero;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sign      <= big_sign;
    s1_exponent  <= big_exponent;
    s1_sum       <= raw_sum;
    s1_nan       <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    s1_inf       <= a_inf || b_inf;
    s1_inf_sign  <= a_inf ? a[31] : b[31];
    s1_both_zero <= a_zero && b_zero;
    s1_zero_sign <= a[31] && b[31];
  end

  // ROUNDED PATH
  // A sum with its leading one in the top three bits needs a shift of at most
  // two, so it is rounded without waiting for the leading zero count.
  logic [1:0]  top_shift;
  logic [22:0] top_fraction;
  logic        top_guard;
  logic        top_sticky;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [9:0]  round_exponent;
  logic [9:0]  round_exponent_carry;
  logic [9:0]  round_exponent_final;
  logic        round_underflow;
  logic        round_overflow;

  always_comb begin
    if (s1_sum[27]) begin
      top_shift    = 2'd0;
      top_fraction = s1_sum[26:4];
      top_guard    = s1_sum[3];
      top_sticky   = (s1_sum[2:0] != 3'd0);
    end else if (s1_sum[26]) begin
      top_shift    = 2'd1;
      top_fraction = s1_sum[25:3];
      top_guard    = s1_sum[2];
      top_sticky   = (s1_sum[1:0] != 2'd0);
    end else begin
      top_shift    = 2'd2;
      top_fraction = s1_sum[24:2];
      top_guard    = s1_sum[1];
      top_sticky   = s1_sum[0];
    end
  end

  assign round_up             = top_guard && (top_sticky || top_fraction[0]);
  assign round_carry          = round_up && (top_fraction == 23'h7fffff);
  assign rounded              = top_fraction + {22'd0, round_up};
  assign round_exponent       = {2'b00, s1_exponent} + 10'd1 - {8'd0, top_shift};
  assign round_exponent_carry = {2'b00, s1_exponent} + 10'd2 - {8'd0, top_shift};
  assign round_exponent_final = round_carry ? round_exponent_carry : round_exponent;
  // Sums below 2^-126 are exact, so no rounding carry can lift them out of the flush range.
  assign round_underflow      = round_exponent[9] || (round_exponent == 10'd0);
  assign round_overflow       = (round_exponent_final >= 10'd255);

  // EXACT PATH
  // Deeper cancellation only comes from exponents at most one apart, which
  // leaves no bits to round.
  logic [31:0] lz_input;
  logic        lz_pair_count  [16];
  logic [15:0] lz_pair_any;
  logic [1:0]  lz_quad_count  [8];
  logic [7:0]  lz_quad_any;
  logic [2:0]  lz_oct_count   [4];
  logic [3:0]  lz_oct_any;
  logic [3:0]  lz_hex_count   [2];
  logic        lz_upper_any;
  logic [4:0]  leading_zeros;
  logic [22:0] exact_fraction;
  logic [9:0]  exact_exponent;
  logic        exact_underflow;

  // Ones below the sum cap the count for a zero sum.
  assign lz_input = {s1_sum[24:0], 7'h7f};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lz_pair_any[i]   = lz_input[2*i+1] || lz_input[2*i];
      lz_pair_count[i] = !lz_input[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      lz_quad_any[i]   = lz_pair_any[2*i+1] || lz_pair_any[2*i];
      lz_quad_count[i] = lz_pair_any[2*i+1] ? {1'b0, lz_pair_count[2*i+1]} : {1'b1, lz_pair_count[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      lz_oct_any[i]   = lz_quad_any[2*i+1] || lz_quad_any[2*i];
      lz_oct_count[i] = lz_quad_any[2*i+1] ? {1'b0, lz_quad_count[2*i+1]} : {1'b1, lz_quad_count[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      lz_hex_count[i] = lz_oct_any[2*i+1] ? {1'b0, lz_oct_count[2*i+1]} : {1'b1, lz_oct_count[2*i]};
    end
  end

  assign lz_upper_any     = lz_oct_any[3] || lz_oct_any[2];
  assign leading_zeros    = lz_upper_any ? {1'b0, lz_hex_count[1]} : {1'b1, lz_hex_count[0]};
  assign exact_fraction   = s1_sum[23:1] << leading_zeros;
  assign exact_exponent   = {2'b00, s1_exponent} - 10'd2 - {5'd0, leading_zeros};
  assign exact_underflow  = exact_exponent[9] || (exact_exponent == 10'd0);

  // RESULT SELECT
  logic        sum_zero;
  logic        rounded_path;
  logic [31:0] result;

  assign sum_zero     = (s1_sum == 28'd0);
  assign rounded_path = (s1_sum[27:25] != 3'd0);

  always_comb begin
    if (s1_nan) begin
      result = FP32_QNAN;
    end else if (s1_inf) begin
      result = {s1_inf_sign, 8'hff, 23'd0};
    end else if (s1_both_zero) begin
      result = {s1_zero_sign, 31'd0};
    end else if (sum_zero) begin
      result = 32'd0;
    end else if (rounded_path) begin
      if (round_underflow) begin
        result = {s1_sign, 31'd0};
      end else if (round_overflow) begin
        result = {s1_sign, 8'hff, 23'd0};
      end else begin
        result = {s1_sign, round_exponent_final[7:0], rounded};
      end
    end else begin
      if (exact_underflow) begin
        result = {s1_sign, 31'd0};
      end else begin
        result = {s1_sign, exact_exponent[7:0], exact_fraction};
      end
    end
  end

  // STAGE 2 REGISTER
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
