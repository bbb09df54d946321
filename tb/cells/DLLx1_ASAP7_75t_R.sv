module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  logic stored;

  always_latch begin
    if (!CLK) begin
      stored = D;
    end
  end

  assign Q = stored;

endmodule
