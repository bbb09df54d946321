// Score side of a bank: dot product, FP32 score, base-2 softmax and the running max and sum.
module bank_score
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

  output logic                   p_valid,
  output logic [31:0]            p_value,
  output logic [31:0]            p_shift,      // D, unsigned
  output logic                   p_first,
  output logic                   p_last,

  output logic                   ml_valid,
  output logic [31:0]            ml_m,         // signed
  output logic [31:0]            ml_l
);

  // LATENCY
  localparam int DOT_LAT     = 3;
  localparam int CONVERT_LAT = 3;
  localparam int MUL_LAT     = 3;
  localparam int SOFTMAX_LAT = 4 + FP32_ADD_LAT;
  localparam int SCORE_LAT   = DOT_LAT + CONVERT_LAT + MUL_LAT + SOFTMAX_LAT;

  // DOT PRODUCT
  logic        score_valid;
  logic [43:0] score;
  logic        score_nan;
  logic        score_first;
  logic        score_last;

  bank_dot u_dot (
    .clk         (clk),
    .rst_n       (rst_n),
    .k_valid     (k_valid),
    .k_chunk     (k_chunk),
    .k_data      (k_data),
    .q_data      (q_data),
    .k_first     (k_first),
    .k_last      (k_last),
    .score_valid (score_valid),
    .score       (score),
    .score_nan   (score_nan),
    .score_first (score_first),
    .score_last  (score_last)
  );

  // FP32 SCORE AND X
  logic [31:0] score_fp32;
  logic [31:0] x;

  score_to_fp32 u_convert (
    .clk       (clk),
    .score     (score),
    .score_nan (score_nan),
    .value     (score_fp32)
  );

  fp32_mul u_scale_x (
    .clk     (clk),
    .a       (score_fp32),
    .product (x)
  );

  // TOKEN FLAGS
  localparam int FLAG_DELAY = CONVERT_LAT + MUL_LAT;

  logic [FLAG_DELAY-1:0] valid_delay;
  logic [FLAG_DELAY-1:0] first_delay;
  logic [FLAG_DELAY-1:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[FLAG_DELAY-2:0], score_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[FLAG_DELAY-2:0], score_first};
    last_delay  <= {last_delay[FLAG_DELAY-2:0], score_last};
  end

  // SOFTMAX
  bank_softmax u_softmax (
    .clk      (clk),
    .rst_n    (rst_n),
    .x_valid  (valid_delay[FLAG_DELAY-1]),
    .x        (x),
    .x_first  (first_delay[FLAG_DELAY-1]),
    .x_last   (last_delay[FLAG_DELAY-1]),
    .p_valid  (p_valid),
    .p_value  (p_value),
    .p_shift  (p_shift),
    .p_first  (p_first),
    .p_last   (p_last),
    .ml_valid (ml_valid),
    .ml_m     (ml_m),
    .ml_l     (ml_l)
  );

  // ASSERTIONS
  logic last_chunk;

  assign last_chunk = k_valid && (k_chunk == CHUNK_IDX_W'(CHUNKS - 1));

  // The reset must last SCORE_LAT cycles with k_valid low, as the core reset does.
  p_follows_last_chunk: assert property (@(posedge clk) disable iff (!rst_n) p_valid == $past(last_chunk, SCORE_LAT));

endmodule
