// Rounds a signed fixed-point score in units of 2^-18 to FP32, nearest even.
module score_to_fp32
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic [43:0] score,
  input  logic        score_nan,
  output logic [31:0] value
);

  // MAGNITUDE
  logic        magnitude_sign;
  logic [42:0] magnitude;
  logic        magnitude_nan;

  always_ff @(posedge clk) begin
    magnitude_sign <= score[43];
    magnitude      <= score[43] ? 43'(-score) : score[42:0];
    magnitude_nan  <= score_nan;
  end

  // LEADING ZERO COUNT
  function automatic logic [6:0] leading_zeros(logic [63:0] word);
    logic [6:0] count [64];
    logic [6:0] upper;
    logic [6:0] lower;
    for (int index = 0; index < 64; index++) begin
      count[index] = {6'd0, !word[index]};
    end
    for (int level = 0; level < 6; level++) begin
      for (int index = 0; index < (32 >> level); index++) begin
        upper = count[2*index+1];
        lower = count[2*index];
        if (upper[level]) begin
          count[index]          = lower;
          count[index][level+1] = lower[level];
          count[index][level]   = !lower[level];
        end else begin
          count[index] = upper;
        end
      end
    end
    return count[0];
  endfunction

  // NORMALIZE
  // The leading one of a nonzero magnitude at bit p gives 2^(p-18), so the
  // biased exponent is 151 minus the leading zeros.
  logic [6:0]  shift;
  logic [42:0] normalized;

  assign shift      = leading_zeros({magnitude, 21'd0});
  assign normalized = magnitude << shift[5:0];

  logic        round_sign;
  logic [22:0] round_fraction;
  logic        round_guard;
  logic        round_sticky;
  logic [7:0]  round_exponent;
  logic        round_zero;
  logic        round_nan;

  always_ff @(posedge clk) begin
    round_sign     <= magnitude_sign;
    round_fraction <= normalized[41:19];
    round_guard    <= normalized[18];
    round_sticky   <= (normalized[17:0] != 18'd0);
    round_exponent <= 8'd151 - {2'b00, shift[5:0]};
    round_zero     <= shift[6];
    round_nan      <= magnitude_nan;
  end

  // ROUND AND PACK
  // A fraction of all ones rounds up into the exponent and leaves zero.
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;

  assign round_up = round_guard && (round_sticky || round_fraction[0]);
  assign rounded  = {1'b0, round_fraction} + {23'd0, round_up};
  assign exponent = round_exponent + {7'd0, rounded[23]};

  always_ff @(posedge clk) begin
    if (round_nan) begin
      value <= FP32_QNAN;
    end else if (round_zero) begin
      value <= 32'd0;
    end else begin
      value <= {round_sign, exponent, rounded[22:0]};
    end
  end

endmodule
