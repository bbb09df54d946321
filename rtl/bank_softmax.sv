// Base-2 online softmax of one score per token: running max, shift D, p and running sum.
module bank_softmax
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        x_valid,
  input  logic [31:0] x,                       // score times log2(e)/8
  input  logic        x_first,
  input  logic        x_last,

  output logic        p_valid,
  output logic [31:0] p_value,
  output logic [31:0] p_shift,
  output logic        p_first,
  output logic        p_last,
  output logic        ml_valid,
  output logic [31:0] ml_m,
  output logic [31:0] ml_l
);

  // Scores are below 64 * 448^2 in magnitude, so |x| < 2^22. The ceiling and
  // the running max fit 23 signed bits and D fits 23 unsigned bits.
  localparam int MAX_W = 23;

  // FIXED POINT
  // |X| = floor(significand * 2^(e - 134)), a right shift of the significand
  // placed at bit 37. The exponent never exceeds 148 for a score in range.
  logic [37:0] fixed_magnitude;
  logic [7:0]  fixed_shift;
  logic        fixed_negative;
  logic        fixed_nan;
  logic        fixed_valid;
  logic        fixed_first;
  logic        fixed_last;

  assign fixed_shift = 8'd148 - x[30:23];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x[30:23] == 8'd0) begin
      fixed_magnitude <= '0;
    end else begin
      fixed_magnitude <= {1'b1, x[22:0], 14'd0} >> fixed_shift;
    end
    fixed_negative <= x[31];
    fixed_nan      <= (x[30:23] == 8'hff);
    fixed_first    <= x_first;
    fixed_last     <= x_last;
  end

  // CEILING AND FRACTION
  // With X = m' * 2^16 - F, the fraction u of F is (-X) mod 2^16 and the
  // whole part n of F is m' - ceil(X / 2^16).
  logic [21:0]      fixed_whole;
  logic [15:0]      fixed_fraction;
  logic [MAX_W-1:0] ceiling_next;
  logic [15:0]      fraction_next;

  assign fixed_whole    = fixed_magnitude[37:16];
  assign fixed_fraction = fixed_magnitude[15:0];

  always_comb begin
    if (fixed_negative) begin
      ceiling_next  = -{1'b0, fixed_whole};
      fraction_next = fixed_fraction;
    end else begin
      ceiling_next  = {1'b0, fixed_whole} + MAX_W'(fixed_fraction != 16'd0);
      fraction_next = -fixed_fraction;
    end
  end

  logic [MAX_W-1:0] ceiling;                   // signed
  logic [15:0]      fraction;
  logic             ceiling_nan;
  logic             ceiling_valid;
  logic             ceiling_first;
  logic             ceiling_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ceiling_valid <= 1'b0;
    end else begin
      ceiling_valid <= fixed_valid;
    end
  end

  always_ff @(posedge clk) begin
    ceiling       <= ceiling_next;
    fraction      <= fraction_next;
    ceiling_nan   <= fixed_nan;
    ceiling_first <= fixed_first;
    ceiling_last  <= fixed_last;
  end

  // RUNNING MAX
  // This is the only recurrence on m, and it closes in one cycle. The token
  // registers below load once per token and hold until the next one, at
  // least CHUNKS cycles later, so the later stages and the outputs read them
  // directly instead of through a delay line.
  logic [MAX_W-1:0] running_max;               // signed
  logic             max_seen;
  logic [MAX_W-1:0] rise;
  logic [MAX_W:0]   gap;
  logic             max_start;

  assign rise      = ceiling - running_max;
  assign gap       = {running_max[MAX_W-1], running_max} - {ceiling[MAX_W-1], ceiling};
  assign max_start = ceiling_first || !max_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_seen <= 1'b0;
    end else if (ceiling_valid) begin
      if (ceiling_nan) begin
        max_seen <= max_seen && !ceiling_first;
      end else begin
        max_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ceiling_valid) begin
      if (ceiling_nan) begin
        if (ceiling_first) begin
          running_max <= '0;
        end
      end else if (max_start || gap[MAX_W]) begin
        running_max <= ceiling;
      end
    end
  end

  logic [MAX_W-1:0] shift;                     // D
  logic [6:0]       whole;                     // n, saturated at 127
  logic             token_nan;
  logic             token_first;
  logic             token_last;
  logic             token_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= ceiling_valid;
    end
  end

  // The flags leave the unit as p_first and p_last, so they are reset to
  // keep them known before the first token.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_first <= 1'b0;
      token_last  <= 1'b0;
    end else if (ceiling_valid) begin
      token_first <= ceiling_first;
      token_last  <= ceiling_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ceiling_valid) begin
      if (ceiling_nan || max_start || !gap[MAX_W]) begin
        shift <= '0;
      end else begin
        shift <= rise;
      end
      if (max_start || gap[MAX_W]) begin
        whole <= '0;
      end else if (gap[MAX_W-1:7] != '0) begin
        whole <= 7'd127;
      end else begin
        whole <= gap[6:0];
      end
      token_nan <= ceiling_nan;
    end
  end

  // EXP2 TABLE
  // T[i] = round(2^23 * 2^(-i/64)) and S[i] = round(2^23 * ln(2) * 2^(-i/64)),
  // both rounded half up.
  function automatic logic [46:0] exp2_entry(logic [5:0] index);
    logic [46:0] entry;
    case (index)
      6'd0:  entry = {24'h800000, 23'h58b90c};
      6'd1:  entry = {24'h7e9f06, 23'h57c462};
      6'd2:  entry = {24'h7d41d9, 23'h56d25a};
      6'd3:  entry = {24'h7be870, 23'h55e2ee};
      6'd4:  entry = {24'h7a92bf, 23'h54f617};
      6'd5:  entry = {24'h7940bc, 23'h540bcc};
      6'd6:  entry = {24'h77f25d, 23'h532407};
      6'd7:  entry = {24'h76a798, 23'h523ec2};
      6'd8:  entry = {24'h756063, 23'h515bf5};
      6'd9:  entry = {24'h741cb5, 23'h507b99};
      6'd10: entry = {24'h72dc83, 23'h4f9da8};
      6'd11: entry = {24'h719fc5, 23'h4ec21b};
      6'd12: entry = {24'h70666f, 23'h4de8eb};
      6'd13: entry = {24'h6f307a, 23'h4d1213};
      6'd14: entry = {24'h6dfddc, 23'h4c3d8a};
      6'd15: entry = {24'h6cce8b, 23'h4b6b4c};
      6'd16: entry = {24'h6ba27e, 23'h4a9b52};
      6'd17: entry = {24'h6a79ad, 23'h49cd95};
      6'd18: entry = {24'h69540f, 23'h490210};
      6'd19: entry = {24'h68319a, 23'h4838bb};
      6'd20: entry = {24'h671246, 23'h477192};
      6'd21: entry = {24'h65f60a, 23'h46ac8e};
      6'd22: entry = {24'h64dcdf, 23'h45e9aa};
      6'd23: entry = {24'h63c6ba, 23'h4528df};
      6'd24: entry = {24'h62b395, 23'h446a27};
      6'd25: entry = {24'h61a366, 23'h43ad7e};
      6'd26: entry = {24'h609626, 23'h42f2dc};
      6'd27: entry = {24'h5f8bcd, 23'h423a3e};
      6'd28: entry = {24'h5e8452, 23'h41839c};
      6'd29: entry = {24'h5d7fad, 23'h40cef2};
      6'd30: entry = {24'h5c7dd8, 23'h401c3b};
      6'd31: entry = {24'h5b7ec9, 23'h3f6b70};
      6'd32: entry = {24'h5a827a, 23'h3ebc8d};
      6'd33: entry = {24'h5988e2, 23'h3e0f8c};
      6'd34: entry = {24'h5891fb, 23'h3d6468};
      6'd35: entry = {24'h579dbc, 23'h3cbb1c};
      6'd36: entry = {24'h56ac1f, 23'h3c13a3};
      6'd37: entry = {24'h55bd1d, 23'h3b6df7};
      6'd38: entry = {24'h54d0ad, 23'h3aca15};
      6'd39: entry = {24'h53e6ca, 23'h3a27f6};
      6'd40: entry = {24'h52ff6b, 23'h398797};
      6'd41: entry = {24'h521a8b, 23'h38e8f2};
      6'd42: entry = {24'h513822, 23'h384c02};
      6'd43: entry = {24'h505829, 23'h37b0c3};
      6'd44: entry = {24'h4f7a99, 23'h371730};
      6'd45: entry = {24'h4e9f6d, 23'h367f45};
      6'd46: entry = {24'h4dc69d, 23'h35e8fc};
      6'd47: entry = {24'h4cf023, 23'h355452};
      6'd48: entry = {24'h4c1bf8, 23'h34c142};
      6'd49: entry = {24'h4b4a17, 23'h342fc8};
      6'd50: entry = {24'h4a7a78, 23'h339fde};
      6'd51: entry = {24'h49ad16, 23'h331182};
      6'd52: entry = {24'h48e1ea, 23'h3284ae};
      6'd53: entry = {24'h4818ee, 23'h31f95e};
      6'd54: entry = {24'h47521d, 23'h316f8f};
      6'd55: entry = {24'h468d70, 23'h30e73c};
      6'd56: entry = {24'h45cae1, 23'h306060};
      6'd57: entry = {24'h450a6b, 23'h2fdaf9};
      6'd58: entry = {24'h444c07, 23'h2f5701};
      6'd59: entry = {24'h438fb1, 23'h2ed476};
      6'd60: entry = {24'h42d562, 23'h2e5352};
      6'd61: entry = {24'h421d14, 23'h2dd392};
      6'd62: entry = {24'h4166c3, 23'h2d5533};
      6'd63: entry = {24'h40b269, 23'h2cd830};
    endcase
    return entry;
  endfunction

  // LINEAR TERM
  // P = T[i] - ((S[i] * r) >> 16) is formed as (T[i] * 2^16 + 0xffff - S[i] * r) >> 16,
  // so the subtraction joins the carry-save rows and a single add remains.
  // Each row is negated as its complement plus one, and the ten ones are
  // added with 0xffff as a constant row.
  logic [46:0]      table_entry;
  logic [11:0][39:0] linear_rows;
  logic [39:0]      linear_sum_next;
  logic [39:0]      linear_carry_next;

  assign table_entry = exp2_entry(fraction[15:10]);

  assign linear_rows[0] = {table_entry[46:23], 16'd0};
  assign linear_rows[1] = 40'h0ffff + 40'd10;

  for (genvar row = 0; row < 10; row++) begin : g_slope
    assign linear_rows[row+2] = ~(fraction[row] ? (40'(table_entry[22:0]) << row) : 40'd0);
  end

  score_carry_save #(
    .TERMS (12),
    .WIDTH (40)
  ) u_linear (
    .terms (linear_rows),
    .sum   (linear_sum_next),
    .carry (linear_carry_next)
  );

  logic [39:0] linear_sum;
  logic [39:0] linear_carry;

  always_ff @(posedge clk) begin
    linear_sum   <= linear_sum_next;
    linear_carry <= linear_carry_next;
  end

  // PACK P
  // p = P * 2^-(23 + n) with P between 2^21 and 2^23. With the leading one of
  // P at bit k the biased exponent is 104 + k - n, and p flushes to zero
  // below 1. The three exponents are formed beside the add.
  logic [39:0] linear;
  logic [23:0] power;
  logic [7:0]  exponent_23;
  logic [7:0]  exponent_22;
  logic [7:0]  exponent_21;
  logic [7:0]  p_exponent;
  logic [22:0] p_fraction;
  logic [30:0] p_next;

  assign linear      = linear_sum + linear_carry;
  assign power       = linear[39:16];
  assign exponent_23 = 8'd127 - {1'b0, whole};
  assign exponent_22 = 8'd126 - {1'b0, whole};
  assign exponent_21 = 8'd125 - {1'b0, whole};

  always_comb begin
    if (power[23]) begin
      p_exponent = exponent_23;
      p_fraction = power[22:0];
    end else if (power[22]) begin
      p_exponent = exponent_22;
      p_fraction = {power[21:0], 1'b0};
    end else begin
      p_exponent = exponent_21;
      p_fraction = {power[20:0], 2'b00};
    end
  end

  always_comb begin
    if (token_nan) begin
      p_next = FP32_QNAN[30:0];
    end else if (p_exponent[7] || (p_exponent == 8'd0)) begin
      p_next = '0;
    end else begin
      p_next = {p_exponent, p_fraction};
    end
  end

  logic [30:0] p;                              // p is never negative
  logic        add_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      p <= p_next;
    end
  end

  // RUNNING SUM
  // l' = scale(l, D) + p. The scaled l is registered ahead of the adder
  // because fp32_add aligns its operands in its first stage.
  logic [31:0] running_sum;
  logic [31:0] scaled_sum_next;
  logic [31:0] scaled_sum;
  logic [31:0] sum;

  fp_scale u_scale (
    .value  (running_sum),
    .shift  (32'(shift)),
    .scaled (scaled_sum_next)
  );

  always_ff @(posedge clk) begin
    scaled_sum <= token_first ? 32'd0 : scaled_sum_next;
  end

  fp32_add u_add (
    .clk (clk),
    .a   (scaled_sum),
    .b   ({1'b0, p}),
    .sum (sum)
  );

  logic [FP32_ADD_LAT-1:0] valid_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[FP32_ADD_LAT-2:0], add_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid) begin
      running_sum <= sum;
    end
  end

  // OUTPUTS
  assign p_valid  = valid_delay[FP32_ADD_LAT-1];
  assign p_value  = {1'b0, p};
  assign p_shift  = 32'(shift);
  assign p_first  = token_first;
  assign p_last   = token_last;
  assign ml_valid = p_valid && token_last;
  assign ml_m     = {{(32 - MAX_W){running_max[MAX_W-1]}}, running_max};
  assign ml_l     = sum;

endmodule
