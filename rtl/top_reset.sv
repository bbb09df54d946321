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

  logic tck_sync_n;

  // CORE CLOCK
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
  cdc_sync u_hclk_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hclk_rst_n)
  );

  // TEST CLOCK
  // The TAP clears asynchronously, and trst_n can be shorter than a tck
  // period, so the raw pin is kept in the assertion and only the release
  // waits for the synchronizer.
  cdc_sync u_tck_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (1'b1),
    .q     (tck_sync_n)
  );

  assign tck_rst_n = trst_n & tck_sync_n;

endmodule
