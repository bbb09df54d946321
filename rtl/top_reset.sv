// Reset synchronizers of the three clock domains.
module top_reset (
  input  logic clk,
  input  logic hclk,
  input  logic tck,
  input  logic rst_n,
  input  logic hresetn,
  input  logic trst_n,

  output logic core_sync_n,      // after the synchronizer
  output logic core_rst_n,       // registered once more, for the top and the banks
  output logic hclk_rst_n,
  output logic tck_rst_n
);

  // CORE CLOCK
  // The core flops are scanned and clear synchronously, so rst_n keeps a plain synchronizer. The pin is at least
  // 16 clk cycles long, and the stream ports close on it directly.
  cdc_sync u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  // FABRIC CLOCK
  // hclk_rst_n falls with hresetn, so the AHB slave stops at the first hclk edge of the reset.
  reset_sync u_hclk_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .q     (hclk_rst_n)
  );

  // TEST CLOCK
  // trst_n can be shorter than a tck period, so the synchronizer clears without a clock edge. The TAP is
  // released on tck.
  reset_sync u_tck_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .q     (tck_rst_n)
  );

endmodule
