// Three-stage FP32 multiply by a constant factor, nearest even, flush to zero.
module fp32_mul
  import attn_pkg::*;
#(
  parameter logic [31:0] FACTOR = FP32_LOG2E_DIV8
) (
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] product
);

  // FACTOR ROWS
  // Only the set bits of the factor's significand become partial products.
  localparam logic [23:0] FACTOR_SIGNIFICAND = {1'b1, FACTOR[22:0]};
  localparam int          FACTOR_EXPONENT    = int'(FACTOR[30:23]);

  function automatic int row_count();
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      count += int'(FACTOR_SIGNIFICAND[bit_index]);
    end
    return count;
  endfunction

  function automatic int row_position(int row);
    int count;
    int position;
    count    = 0;
    position = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (FACTOR_SIGNIFICAND[bit_index]) begin
        if (count == row) begin
          position = bit_index;
        end
        count++;
      end
    end
    return position;
  endfunction

  localparam int ROWS = row_count();

  // OPERAND DECODE
  logic        a_zero;
  logic        a_special;
  logic [23:0] a_significand;

  assign a_zero        = (a[30:23] == 8'd0);
  assign a_special     = (a[30:23] == 8'hff);
  assign a_significand = {!a_zero, a[22:0]};

  // SIGNIFICAND PRODUCT
  logic [ROWS-1:0][47:0] rows;
  logic [47:0]           row_sum;
  logic [47:0]           row_carry;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign rows[row] = {24'd0, a_significand} << row_position(row);
  end

  score_carry_save #(
    .TERMS (ROWS),
    .WIDTH (48)
  ) u_rows (
    .terms (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  logic [47:0] partial_sum;
  logic [47:0] partial_carry;
  logic [9:0]  partial_exponent;               // biased, for a product below 2
  logic        partial_sign;
  logic        partial_zero;
  logic        partial_nan;
  logic        partial_inf;

  always_ff @(posedge clk) begin
    partial_sum      <= row_sum;
    partial_carry    <= row_carry;
    partial_exponent <= {2'b00, a[30:23]} + 10'(FACTOR_EXPONENT) - 10'd127;
    partial_sign     <= a[31] ^ FACTOR[31];
    partial_zero     <= a_zero;
    partial_nan      <= a_special && (a[22:0] != 23'd0);
    partial_inf      <= a_special && (a[22:0] == 23'd0);
  end

  // NORMALIZE
  // The product of two significands lies in [1, 4), so normalization is a
  // one-bit shift.
  logic [47:0] full_product;
  logic [22:0] kept_next;                      // fraction
  logic        guard;
  logic        sticky;

  assign full_product = partial_sum + partial_carry;

  always_comb begin
    if (full_product[47]) begin
      kept_next = full_product[46:24];
      guard     = full_product[23];
      sticky    = (full_product[22:0] != 23'd0);
    end else begin
      kept_next = full_product[45:23];
      guard     = full_product[22];
      sticky    = (full_product[21:0] != 22'd0);
    end
  end

  logic [22:0] kept;
  logic        round_up;
  logic [9:0]  exponent_normal;
  logic        round_sign;
  logic        round_zero;
  logic        round_nan;
  logic        round_inf;

  always_ff @(posedge clk) begin
    kept            <= kept_next;
    round_up        <= guard && (sticky || kept_next[0]);
    exponent_normal <= partial_exponent + {9'd0, full_product[47]};
    round_sign      <= partial_sign;
    round_zero      <= partial_zero;
    round_nan       <= partial_nan;
    round_inf       <= partial_inf;
  end

  // ROUND AND PACK
  // A fraction of all ones rounds up into the exponent and leaves zero.
  logic [23:0] rounded;
  logic [9:0]  exponent;

  assign rounded  = {1'b0, kept} + {23'd0, round_up};
  assign exponent = exponent_normal + {9'd0, rounded[23]};

  always_ff @(posedge clk) begin
    if (round_nan) begin
      product <= FP32_QNAN;
    end else if (round_inf) begin
      product <= {round_sign, 8'hff, 23'd0};
    end else if (round_zero || exponent[9] || (exponent == 10'd0)) begin
      product <= {round_sign, 31'd0};
    end else if (exponent >= 10'd255) begin
      product <= {round_sign, 8'hff, 23'd0};
    end else begin
      product <= {round_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
