// Drives fp32_fma from a vector file and checks every result and its latency.
module fp32_fma_tb;

  localparam int LATENCY = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [2:0]  in_op = '0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        out_valid;
  logic [2:0]  out_op;
  logic [31:0] result;

  fp32_fma u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_op     (in_op),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .out_op    (out_op),
    .result    (result)
  );

  always #1 clk = !clk;

  // SCOREBOARD
  // Entry: {a, b, c, want, op, issue cycle}, 32 bits each
  logic [191:0] pending [$];
  int           cycle = 0;
  int           checked = 0;
  int           errors = 0;

  always @(posedge clk) begin
    logic [191:0] head;
    int           issued;
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (pending.size() == 0) begin
        $display("FAIL result with nothing issued, cycle %0d", cycle);
        errors++;
      end else begin
        head   = pending.pop_front();
        issued = head[31:0];
        if (result !== head[95:64] || out_op !== head[34:32] || cycle - issued != LATENCY) begin
          if (errors < 10) begin
            $display("FAIL fma(%08x, %08x, %08x) = %08x op %0d after %0d, want %08x op %0d after %0d",
                     head[191:160], head[159:128], head[127:96], result, out_op, cycle - issued,
                     head[95:64], head[34:32], LATENCY);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  // STIMULUS
  initial begin
    string path;
    int    file;
    int    count;
    int    index;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // inputs change on the falling edge, away from the sampling edge
    index = 0;
    while ($fscanf(file, "%h %h %h %h\n", x, y, z, w) == 4) begin
      // a bubble now and then, so that valid and data travel apart
      if (($urandom % 7) == 0) begin
        in_valid = 1'b0;
        a        = $urandom;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_op    = 3'(index);
      a        = x;
      b        = y;
      c        = z;
      pending.push_back({x, y, z, w, 32'(index % 8), 32'(cycle)});
      index++;
      @(negedge clk);
    end
    in_valid = 1'b0;
    $fclose(file);

    repeat (LATENCY + 4) @(posedge clk);
    count = index;
    if (pending.size() != 0) begin
      $display("FAIL %0d results missing", pending.size());
      errors++;
    end
    if (errors == 0 && checked == count && count > 0) begin
      $display("PASS fp32_fma: %0d vectors, latency %0d", checked, LATENCY);
    end else begin
      $display("FAIL fp32_fma: %0d errors in %0d of %0d vectors", errors, checked, count);
      $fatal(1);
    end
    $finish;
  end

endmodule
