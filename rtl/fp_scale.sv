// Multiplies an FP32 value by 2^-shift through its exponent alone.
module fp_scale (
  input  logic [31:0] value,
  input  logic [31:0] shift,
  output logic [31:0] scaled
);

  logic [7:0] exponent;
  logic       is_nan_or_inf;
  logic       underflow;

  assign exponent      = value[30:23];
  assign is_nan_or_inf = (exponent == 8'hff);
  // Compare on every bit of the shift so that a large shift never wraps
  assign underflow     = (shift >= {24'd0, exponent});

  always_comb begin
    if (is_nan_or_inf) begin
      scaled = value;
    end else if (underflow) begin
      scaled = {value[31], 31'd0};
    end else begin
      scaled = {value[31], exponent - shift[7:0], value[22:0]};
    end
  end

endmodule
