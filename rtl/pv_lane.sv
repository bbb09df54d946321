// One lane of the PV path: p times v, the 2^-D scaling of the accumulator and the FP32 add.
module pv_lane
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] p_value,
  input  logic [25:0] p_triple,                 // 3 times the significand of p_value
  input  logic [7:0]  v_code,                   // E4M3
  input  logic [31:0] acc_value,                // macro read data, one cycle after p_value and v_code
  input  logic [8:0]  shift,                    // {D >= 256, D[7:0]}, with acc_value
  input  logic        first,                    // with acc_value
  output logic [31:0] scaled,                   // one cycle after acc_value
  output logic [31:0] sum                       // three cycles after acc_value
);

  // PRODUCT DECODE
  logic        p_zero;
  logic        p_special;
  logic        p_nan;
  logic        p_inf;
  logic [23:0] p_significand;
  logic        v_normal;
  logic        v_nan;
  logic [3:0]  v_significand;
  logic        v_zero;
  logic [3:0]  v_exponent;                      // E, or 1 for a subnormal

  assign p_zero        = (p_value[30:23] == 8'd0);
  assign p_special     = (p_value[30:23] == 8'hff);
  assign p_nan         = p_special && (p_value[22:0] != 23'd0);
  assign p_inf         = p_special && (p_value[22:0] == 23'd0);
  assign p_significand = {1'b1, p_value[22:0]};
  assign v_normal      = (v_code[6:3] != 4'd0);
  assign v_nan         = (v_code[6:0] == 7'h7f);
  assign v_significand = {v_normal, v_code[2:0]};
  assign v_zero        = (v_significand == 4'd0);
  assign v_exponent    = v_normal ? v_code[6:3] : 4'd1;

  // SIGNIFICAND PRODUCT
  // The 4-bit v significand is taken as two radix-4 digits. Each digit picks
  // 0, 1, 2 or 3 times the p significand, and the shared 3p saves an adder per lane.
  logic [25:0] low_term;
  logic [25:0] high_term;
  logic [27:0] product;

  function automatic logic [25:0] multiple(input logic [1:0] digit, input logic [23:0] single, input logic [25:0] triple);
    logic [25:0] term;
    case (digit)
      2'd0:    term = 26'd0;
      2'd1:    term = {2'b00, single};
      2'd2:    term = {1'b0, single, 1'b0};
      default: term = triple;
    endcase
    return term;
  endfunction

  assign low_term  = multiple(v_significand[1:0], p_significand, p_triple);
  assign high_term = multiple(v_significand[3:2], p_significand, p_triple);
  assign product   = {2'b00, low_term} + {high_term, 2'b00};

  // MULTIPLY REGISTERS
  logic [27:0] m_product;
  logic [8:0]  m_exponent;                      // biased p exponent plus v exponent
  logic        m_sign;
  logic        m_nan;
  logic        m_inf;
  logic        m_zero;

  always_ff @(posedge clk) begin
    m_product  <= product;
    m_exponent <= {1'b0, p_value[30:23]} + {5'd0, v_exponent};
    m_sign     <= p_value[31] ^ v_code[7];
    m_nan      <= p_nan || v_nan || (p_inf && v_zero);
    m_inf      <= p_inf;
    m_zero     <= p_zero || v_zero;
  end

  // NORMALIZE AND ROUND
  // The leading one lies in bits 23 to 27. No 24-bit by 4-bit product has 24
  // ones followed by a round-up, so rounding never carries into the exponent
  // and the flush test can use the exponent as it stands. Since p <= 1 the
  // product stays below 2^9 and no overflow test is built.
  logic [2:0]  lead;
  logic [22:0] kept;                            // fraction bits below the leading one
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [22:0] fraction;
  logic [9:0]  exponent;
  logic        underflow;
  logic [31:0] rounded;

  always_comb begin
    if (m_product[27]) begin
      lead     = 3'd4;
      kept     = m_product[26:4];
      guard    = m_product[3];
      sticky   = (m_product[2:0] != 3'd0);
    end else if (m_product[26]) begin
      lead     = 3'd3;
      kept     = m_product[25:3];
      guard    = m_product[2];
      sticky   = (m_product[1:0] != 2'd0);
    end else if (m_product[25]) begin
      lead     = 3'd2;
      kept     = m_product[24:2];
      guard    = m_product[1];
      sticky   = m_product[0];
    end else if (m_product[24]) begin
      lead     = 3'd1;
      kept     = m_product[23:1];
      guard    = m_product[0];
      sticky   = 1'b0;
    end else begin
      lead     = 3'd0;
      kept     = m_product[22:0];
      guard    = 1'b0;
      sticky   = 1'b0;
    end
  end

  assign round_up  = guard && (sticky || kept[0]);
  assign fraction  = kept + {22'd0, round_up};
  assign exponent  = {1'b0, m_exponent} + {7'd0, lead} - 10'd10;
  assign underflow = exponent[9] || (exponent == 10'd0);

  always_comb begin
    if (m_nan) begin
      rounded = FP32_QNAN;
    end else if (m_inf) begin
      rounded = {m_sign, 8'hff, 23'd0};
    end else if (m_zero || underflow) begin
      rounded = {m_sign, 31'd0};
    end else begin
      rounded = {m_sign, exponent[7:0], fraction};
    end
  end

  // SCALE
  // The scaler works on the macro read data directly. With D = 0 and no
  // first token the register returns the stored word, which the read-out uses.
  logic [31:0] scaled_value;
  logic [31:0] addend;

  fp_scale u_scale (
    .value  (acc_value),
    .shift  ({23'd0, shift}),
    .scaled (scaled_value)
  );

  // The first token of a pass adds to +0, so slots are never cleared.
  always_ff @(posedge clk) begin
    scaled <= first ? 32'd0 : scaled_value;
    addend <= rounded;
  end

  // ACCUMULATE
  fp32_add u_add (
    .clk (clk),
    .a   (scaled),
    .b   (addend),
    .sum (sum)
  );

endmodule
