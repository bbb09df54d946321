// Wrapper of one 64x64 accumulator register file with its MBIST access and compare.
module rf_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // MBIST BUS
  input  logic        mbist_en,
  input  logic        mbist_we,
  input  logic        mbist_re,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_checker,
  output logic        mbist_err
);

  logic        in_range;                        // MBIST address within the 64 words
  logic        pattern_even;
  logic        pattern_odd;
  logic [63:0] pattern;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        compare_pending;
  logic        expect_even;
  logic        expect_odd;
  logic [63:0] expected;
  logic        mismatch;

  // TEST PATTERN
  assign in_range     = (mbist_addr[7:6] == 2'd0);
  assign pattern_even = mbist_data ^ (mbist_checker & mbist_addr[0]);
  assign pattern_odd  = mbist_data ^ (mbist_checker & ~mbist_addr[0]);

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      pattern[b] = b[0] ? pattern_odd : pattern_even;
    end
  end

  // MACRO ACCESS
  assign macro_wen   = mbist_en ? (mbist_we & in_range) : wen;
  assign macro_waddr = mbist_en ? mbist_addr[5:0] : waddr;
  assign macro_wdata = mbist_en ? pattern : wdata;
  assign macro_ren   = mbist_en ? (mbist_re & in_range) : ren;
  assign macro_raddr = mbist_en ? mbist_addr[5:0] : raddr;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      expect_even     <= 1'b0;
      expect_odd      <= 1'b0;
      mbist_err       <= 1'b0;
    end else begin
      compare_pending <= mbist_en & mbist_re & in_range;
      expect_even     <= pattern_even;
      expect_odd      <= pattern_odd;
      mbist_err       <= compare_pending & mismatch;
    end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      expected[b] = b[0] ? expect_odd : expect_even;
    end
  end

  assign mismatch = |(rdata ^ expected);

  // PORT COLLISION
  // The macro orders neither port against the other, so a read and a write of
  // one word in the same cycle would return undefined data.
  collision_free : assert property (@(posedge clk) disable iff (!rst_n)
    !(macro_wen && macro_ren && (macro_waddr == macro_raddr)));

endmodule
