// Wrapper of one 256x256 prefix macro with its MBIST access and compare.
module sram_256x256 (
  input  logic         clk,
  input  logic         rst_n,

  // FUNCTIONAL PORT
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  // MBIST BUS
  input  logic         mbist_en,
  input  logic         mbist_we,
  input  logic         mbist_re,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_checker,
  output logic         mbist_err
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] pattern;
  logic         pattern_even;
  logic         pattern_odd;
  logic         compare_pending;
  logic         expect_even;
  logic         expect_odd;
  logic [127:0] read_even;
  logic [127:0] read_odd;
  logic         mismatch;

  // TEST PATTERN
  assign pattern_even = mbist_data ^ (mbist_checker & mbist_addr[0]);
  assign pattern_odd  = mbist_data ^ (mbist_checker & ~mbist_addr[0]);

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      pattern[b] = b[0] ? pattern_odd : pattern_even;
    end
  end

  // MACRO ACCESS
  assign macro_ce    = mbist_en ? (mbist_we | mbist_re) : ce;
  assign macro_we    = mbist_en ? mbist_we : we;
  assign macro_addr  = mbist_en ? mbist_addr : addr;
  assign macro_wdata = mbist_en ? pattern : wdata;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      expect_even     <= 1'b0;
      expect_odd      <= 1'b0;
      mbist_err       <= 1'b0;
    end else begin
      compare_pending <= mbist_en & mbist_re & ~mbist_we;
      expect_even     <= pattern_even;
      expect_odd      <= pattern_odd;
      mbist_err       <= compare_pending & mismatch;
    end
  end

  // Every even bit expects one value and every odd bit the other, so each
  // half is checked with a plain AND or OR tree instead of 256 comparators.
  always_comb begin
    for (int b = 0; b < 128; b++) begin
      read_even[b] = rdata[2*b];
      read_odd[b]  = rdata[2*b+1];
    end
  end

  assign mismatch = (expect_even ? !(&read_even) : (|read_even))
                    || (expect_odd ? !(&read_odd) : (|read_odd));

endmodule
