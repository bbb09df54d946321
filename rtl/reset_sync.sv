// Two-flop reset synchronizer with asynchronous assertion and release on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,                             // asynchronous, active low
  output logic q
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q    <= 1'b0;
    end else begin
      meta <= 1'b1;
      q    <= meta;
    end
  end

endmodule
