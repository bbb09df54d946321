`timescale 1ns/1ps

module tb_mbist_march;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         done;
  logic         fail;
  logic         mbist_en;
  logic         mbist_we;
  logic         mbist_re;
  logic [7:0]   mbist_addr;
  logic         mbist_data;
  logic         mbist_checker;
  logic         sram_err;
  logic         rf_err;
  logic [255:0] sram_rdata;
  logic [63:0]  rf_rdata;

  always #0.5 clk = ~clk;

  // DEVICES UNDER TEST
  mbist_march #(
    .ADDR_W (8)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .done          (done),
    .fail          (fail),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .err           (sram_err | rf_err)
  );

  // Functional ports are driven busy on purpose: the wrappers must ignore them.
  sram_256x256 u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (1'b1),
    .we            (1'b1),
    .addr          (8'h5a),
    .wdata         ({256{1'b1}}),
    .rdata         (sram_rdata),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_err     (sram_err)
  );

  rf_64x64 u_rf (
    .clk           (clk),
    .rst_n         (rst_n),
    .wen           (1'b1),
    .waddr         (6'd9),
    .wdata         ({64{1'b1}}),
    .ren           (1'b0),
    .raddr         (6'd0),
    .rdata         (rf_rdata),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_err     (rf_err)
  );

  // FAULT INJECTION
  // Faults are applied on the falling edge, between the macro's write and its
  // next read, so a stuck cell reads back its stuck value whatever was written.
  localparam int NO_FAULT    = 0;
  localparam int SRAM_STUCK  = 1;
  localparam int RF_STUCK    = 2;
  localparam int SRAM_ALIAS  = 3;

  int       fault_kind = NO_FAULT;
  int       fault_addr;
  int       fault_bit;
  logic     fault_value;
  int       alias_addr;
  logic     last_write;
  logic [7:0] last_addr;

  always @(posedge clk) begin
    last_write <= mbist_en & mbist_we;
    last_addr  <= mbist_addr;
  end

  always @(negedge clk) begin
    case (fault_kind)
      SRAM_STUCK: u_sram.u_macro.memory[fault_addr][fault_bit] = fault_value;
      RF_STUCK:   u_rf.u_macro.memory[fault_addr][fault_bit] = fault_value;
      SRAM_ALIAS: if (last_write && last_addr == fault_addr) begin
                    u_sram.u_macro.memory[alias_addr] = u_sram.u_macro.memory[fault_addr];
                  end
      default: ;
    endcase
  end

  // REFERENCE SEQUENCE
  // Every bus operation is compared with March C- written out element by element.
  // An operation is packed as {write, addr[7:0], data, checkerboard}.
  localparam int MARCH_OPS = 2 * 10 * 256;

  logic [10:0] expected_ops [MARCH_OPS];
  int          expected_count;
  int          op_errors = 0;
  int          op_count = 0;

  task automatic push_element(input bit down, input bit read, input bit read_value,
                              input bit write, input bit write_value, input bit checkerboard);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] address;
      address = down ? 8'(255 - step) : 8'(step);
      if (read) begin
        expected_ops[expected_count] = {1'b0, address, read_value, checkerboard};
        expected_count++;
      end
      if (write) begin
        expected_ops[expected_count] = {1'b1, address, write_value, checkerboard};
        expected_count++;
      end
    end
  endtask

  task automatic build_reference(input bit corrupt);
    expected_count = 0;
    for (int background = 0; background < 2; background++) begin
      push_element(0, 0, 0, 1, 0, background[0]);
      push_element(0, 1, 0, 1, 1, background[0]);
      push_element(0, 1, 1, 1, 0, background[0]);
      push_element(1, 1, 0, 1, 1, background[0]);
      push_element(1, 1, 1, 1, 0, background[0]);
      push_element(0, 1, 0, 0, 0, background[0]);
    end
    if (corrupt) begin
      expected_ops[3000][1] = ~expected_ops[3000][1];
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && (mbist_we || mbist_re)) begin
      logic [10:0] seen;
      seen = {mbist_we, mbist_addr, mbist_data, mbist_checker};
      if (op_count >= expected_count) begin
        $display("ERROR: extra bus operation %0d: %h", op_count, seen);
        op_errors++;
      end else if (seen !== expected_ops[op_count] || mbist_en !== 1'b1) begin
        if (op_errors < 5) begin
          $display("ERROR: operation %0d is %h, expected %h", op_count, seen, expected_ops[op_count]);
        end
        op_errors++;
      end
      op_count++;
    end
  end

  // ONE RUN
  int errors = 0;

  task automatic run_march(input string name, input bit expect_fail);
    int cycles;
    op_count = 0;
    op_errors = 0;
    cycles = 0;
    @(posedge clk);
    start <= 1'b1;
    while (!done && cycles < 6000) begin
      @(posedge clk);
      cycles++;
      if (!done && (mbist_en !== 1'b1) && cycles > 2) begin
        $display("ERROR: %s: mbist_en low during the run at cycle %0d", name, cycles);
        errors++;
      end
    end
    if (!done) begin
      $display("ERROR: %s: no done after %0d cycles", name, cycles);
      errors++;
    end
    if (op_count != expected_count || op_errors != 0) begin
      $display("ERROR: %s: %0d operations, %0d wrong, %0d expected", name, op_count, op_errors,
               expected_count);
      errors++;
    end
    if (fail !== expect_fail) begin
      $display("ERROR: %s: fail = %b, expected %b", name, fail, expect_fail);
      errors++;
    end

    repeat (20) @(posedge clk);
    if (done !== 1'b1 || mbist_en !== 1'b0 || mbist_we !== 1'b0 || mbist_re !== 1'b0) begin
      $display("ERROR: %s: done not held or bus still active while start is high", name);
      errors++;
    end
    start <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (done !== 1'b0) begin
      $display("ERROR: %s: done still high after start fell", name);
      errors++;
    end
    $display("RUN %-24s cycles %0d fail %b", name, cycles, fail);
    repeat (5) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    bit corrupt;
    bit skip_faults;
    corrupt = $test$plusargs("corrupt_reference");
    skip_faults = $test$plusargs("skip_faults");
    build_reference(corrupt);

    repeat (4) @(posedge clk);
    if ((^{done, fail, mbist_en, mbist_we, mbist_re, mbist_addr, mbist_data, mbist_checker}) === 1'bx) begin
      $display("ERROR: controller outputs unknown in reset: %b %b %b %b %b %h %b %b", done, fail, mbist_en,
               mbist_we, mbist_re, mbist_addr, mbist_data, mbist_checker);
      errors++;
    end
    rst_n <= 1'b1;

    run_march("clean", 1'b0);

    fault_kind  = skip_faults ? NO_FAULT : SRAM_STUCK;
    fault_addr  = 8'h37;
    fault_bit   = 100;
    fault_value = 1'b0;
    run_march("sram stuck-at-0", 1'b1);

    fault_addr  = 8'hff;
    fault_bit   = 255;
    fault_value = 1'b1;
    run_march("sram stuck-at-1", 1'b1);

    fault_kind  = skip_faults ? NO_FAULT : RF_STUCK;
    fault_addr  = 63;
    fault_bit   = 0;
    fault_value = 1'b1;
    run_march("rf stuck-at-1", 1'b1);

    fault_kind  = skip_faults ? NO_FAULT : SRAM_ALIAS;
    fault_addr  = 8'h12;
    alias_addr  = 8'h92;
    run_march("sram address alias", 1'b1);

    fault_kind = NO_FAULT;
    run_march("clean after faults", 1'b0);

    // Start dropped in mid-run: the run still completes and reports.
    op_count = 0;
    op_errors = 0;
    @(posedge clk);
    start <= 1'b1;
    repeat (100) @(posedge clk);
    start <= 1'b0;
    repeat (5200) @(posedge clk);
    if (done !== 1'b0 || mbist_en !== 1'b0 || op_count != expected_count || op_errors != 0) begin
      $display("ERROR: run with an early start release: %0d operations, %0d wrong", op_count, op_errors);
      errors++;
    end

    // Reset in mid-run
    op_count = 0;
    start <= 1'b1;
    repeat (300) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (mbist_en !== 1'b0 || done !== 1'b0 || fail !== 1'b0) begin
      $display("ERROR: reset did not clear the controller");
      errors++;
    end
    start <= 1'b0;
    rst_n <= 1'b1;
    run_march("clean after reset", 1'b0);

    if (errors == 0) $display("PASS tb_mbist_march");
    else $display("FAIL tb_mbist_march: %0d errors", errors);
    $finish;
  end

endmodule
