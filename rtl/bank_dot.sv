// Exact E4M3 dot product of a query and a key, one chunk of LANES elements per cycle.
module bank_dot
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   k_valid,
  input  logic [CHUNK_IDX_W-1:0] k_chunk,
  input  logic [CHUNK_W-1:0]     k_data,
  input  logic [CHUNK_W-1:0]     q_data,
  input  logic                   k_first,
  input  logic                   k_last,

  output logic                   score_valid,
  output logic [43:0]            score,        // signed, units of 2^-18
  output logic                   score_nan,
  output logic                   score_first,
  output logic                   score_last
);

  localparam int SCORE_W     = 44;
  localparam int TERM_W      = 37;             // one product, signed
  localparam int CHUNK_SUM_W = TERM_W + $clog2(LANES);

  // LANE PRODUCTS
  // A product is the 4x4-bit mantissa product with a left shift of
  // Eq + Ek - 2 (0 to 28) into units of 2^-18. Subnormal codes use exponent 1.
  // The sign is applied in the next stage, which keeps this one short for
  // operands that arrive late from the K source select.
  logic [LANES-1:0][7:0] lane_magnitude;
  logic [LANES-1:0]      lane_negative;
  logic [LANES-1:0][4:0] lane_shift;
  logic [LANES-1:0]      lane_nan;
  logic                  product_nan;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] q_code;
    logic [7:0] k_code;
    logic [3:0] q_mantissa;
    logic [3:0] k_mantissa;
    logic [3:0] q_exponent;
    logic [3:0] k_exponent;
    logic [7:0] magnitude;

    assign q_code     = q_data[8*lane +: 8];
    assign k_code     = k_data[8*lane +: 8];
    assign q_mantissa = {q_code[6:3] != 4'd0, q_code[2:0]};
    assign k_mantissa = {k_code[6:3] != 4'd0, k_code[2:0]};
    assign q_exponent = (q_code[6:3] == 4'd0) ? 4'd1 : q_code[6:3];
    assign k_exponent = (k_code[6:3] == 4'd0) ? 4'd1 : k_code[6:3];
    assign magnitude  = q_mantissa * k_mantissa;

    assign lane_nan[lane] = (q_code[6:0] == 7'h7f) || (k_code[6:0] == 7'h7f);

    always_ff @(posedge clk) begin
      lane_magnitude[lane] <= magnitude;
      lane_negative[lane]  <= q_code[7] ^ k_code[7];
      lane_shift[lane]     <= {1'b0, q_exponent} + {1'b0, k_exponent} - 5'd2;
    end
  end

  logic product_valid;
  logic product_start;                         // chunk 0 of a token
  logic product_end;                           // last chunk of a token
  logic product_first;
  logic product_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= k_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_nan   <= |lane_nan;
    product_start <= (k_chunk == '0);
    product_end   <= (k_chunk == CHUNK_IDX_W'(CHUNKS - 1));
    product_first <= k_first;
    product_last  <= k_last;
  end

  // CHUNK SUM
  // Each product gets 2^36 added by inverting its sign bit, so every term is
  // positive and the tree needs no sign extension. The accumulator starts a
  // token at -LANES * CHUNKS * 2^36 = -2^42 to take the offsets back out.
  logic [LANES-1:0][CHUNK_SUM_W-1:0] lane_term;
  logic [CHUNK_SUM_W-1:0]            chunk_sum_next;
  logic [CHUNK_SUM_W-1:0]            chunk_carry_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    logic [8:0]        signed_product;
    logic [TERM_W-1:0] shifted;

    assign signed_product  = lane_negative[lane] ? -{1'b0, lane_magnitude[lane]} : {1'b0, lane_magnitude[lane]};
    assign shifted         = {{(TERM_W - 9){signed_product[8]}}, signed_product} << lane_shift[lane];
    assign lane_term[lane] = CHUNK_SUM_W'({!shifted[TERM_W-1], shifted[TERM_W-2:0]});
  end

  score_carry_save #(
    .TERMS (LANES),
    .WIDTH (CHUNK_SUM_W)
  ) u_chunk_tree (
    .terms (lane_term),
    .sum   (chunk_sum_next),
    .carry (chunk_carry_next)
  );

  logic [CHUNK_SUM_W-1:0] chunk_sum;
  logic [CHUNK_SUM_W-1:0] chunk_carry;
  logic                   chunk_nan;
  logic                   chunk_valid;
  logic                   chunk_start;
  logic                   chunk_end;
  logic                   chunk_first;
  logic                   chunk_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_sum   <= chunk_sum_next;
    chunk_carry <= chunk_carry_next;
    chunk_nan   <= product_nan;
    chunk_start <= product_start;
    chunk_end   <= product_end;
    chunk_first <= product_first;
    chunk_last  <= product_last;
  end

  // TOKEN ACCUMULATOR
  localparam logic [SCORE_W-1:0] OFFSET = -(SCORE_W'(DIM) << 36);

  logic [SCORE_W-1:0] accumulator;
  logic [SCORE_W-1:0] accumulator_base;
  logic [SCORE_W-1:0] accumulator_sum;
  logic [SCORE_W-1:0] accumulator_carry;
  logic               accumulator_nan;

  assign accumulator_base = chunk_start ? OFFSET : accumulator;

  score_carry_save #(
    .TERMS (3),
    .WIDTH (SCORE_W)
  ) u_accumulate (
    .terms ({accumulator_base, SCORE_W'(chunk_carry), SCORE_W'(chunk_sum)}),
    .sum   (accumulator_sum),
    .carry (accumulator_carry)
  );

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      accumulator     <= accumulator_sum + accumulator_carry;
      accumulator_nan <= (accumulator_nan && !chunk_start) || chunk_nan;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= chunk_valid && chunk_end;
    end
  end

  always_ff @(posedge clk) begin
    score_first <= chunk_first;
    score_last  <= chunk_last;
  end

  assign score     = accumulator;
  assign score_nan = accumulator_nan;

endmodule
