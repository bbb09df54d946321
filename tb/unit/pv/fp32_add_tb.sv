module fp32_add_tb;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  fp32_add dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  always #1 clk = !clk;

  // VECTORS
  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_sum [$];

  initial begin
    string path;
    int file;
    int count;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    int errors;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors= file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%h %h %h", x, y, z) == 3) begin
      vector_a.push_back(x);
      vector_b.push_back(y);
      vector_sum.push_back(z);
    end
    $fclose(file);
    count = vector_a.size();
    if (count == 0) begin
      $display("FAIL no vectors in %s", path);
      $fatal(1);
    end

    // DRIVE AND CHECK
    errors = 0;
    for (int i = 0; i <= count; i++) begin
      a = (i < count) ? vector_a[i] : 32'd0;
      b = (i < count) ? vector_b[i] : 32'd0;
      @(posedge clk);
      #0.5;
      if (i >= 1 && sum !== vector_sum[i-1]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH %08x + %08x: got %08x expected %08x", vector_a[i-1], vector_b[i-1], sum, vector_sum[i-1]);
        end
      end
    end

    if (errors != 0) begin
      $display("FAIL fp32_add: %0d of %0d vectors", errors, count);
      $fatal(1);
    end
    $display("PASS fp32_add: %0d vectors", count);
    $finish;
  end

endmodule
