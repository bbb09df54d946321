// Checks that bank_score's control outputs are known after reset with unknown inputs.
module bank_score_x_tb;

  import attn_pkg::*;

  localparam int RESET_CYCLES = 16;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   k_valid;
  logic [CHUNK_IDX_W-1:0] k_chunk;
  logic [CHUNK_W-1:0]     k_data;
  logic [CHUNK_W-1:0]     q_data;
  logic                   k_first;
  logic                   k_last;
  logic                   p_valid;
  logic [31:0]            p_value;
  logic [31:0]            p_shift;
  logic                   p_first;
  logic                   p_last;
  logic                   ml_valid;
  logic [31:0]            ml_m;
  logic [31:0]            ml_l;

  bank_score u_score (
    .clk      (clk),
    .rst_n    (rst_n),
    .k_valid  (k_valid),
    .k_chunk  (k_chunk),
    .k_data   (k_data),
    .q_data   (q_data),
    .k_first  (k_first),
    .k_last   (k_last),
    .p_valid  (p_valid),
    .p_value  (p_value),
    .p_shift  (p_shift),
    .p_first  (p_first),
    .p_last   (p_last),
    .ml_valid (ml_valid),
    .ml_m     (ml_m),
    .ml_l     (ml_l)
  );

  always #1 clk = !clk;

  // Only k_valid is known from the first reset cycle, as the bank's own
  // reset gives it. Data and flags stay unknown throughout.
  initial begin
    int unknown;
    unknown = 0;
    k_valid = 1'bx;
    k_chunk = 'x;
    k_data  = 'x;
    q_data  = 'x;
    k_first = 1'bx;
    k_last  = 1'bx;
    @(negedge clk);
    k_valid = 1'b0;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    repeat (4 * CHUNKS) begin
      @(negedge clk);
      if ((^{p_valid, p_first, p_last, ml_valid}) === 1'bx) begin
        unknown++;
      end
    end
    if (unknown == 0) begin
      $display("PASS bank_score control outputs known after reset");
      $finish;
    end else begin
      $display("FAIL bank_score control outputs unknown in %0d cycles after reset (p_valid %b p_first %b p_last %b ml_valid %b)",
               unknown, p_valid, p_first, p_last, ml_valid);
      $fatal(1);
    end
  end

endmodule
