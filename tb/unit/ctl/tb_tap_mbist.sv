`timescale 1ns/1ps

module tb_tap_mbist;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic tck_enable = 1'b1;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #1.0 hclk = ~hclk;

  initial begin
    #3.7;
    forever begin
      #10.0;
      if (tck_enable) tck = ~tck;
    end
  end

  logic core_sync_n;
  logic core_rst_n;
  logic hclk_rst_n;
  logic tck_rst_n;

  top_reset u_reset (
    .clk         (clk),
    .hclk        (hclk),
    .tck         (tck),
    .rst_n       (rst_n),
    .hresetn     (1'b1),
    .trst_n      (trst_n),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .hclk_rst_n  (hclk_rst_n),
    .tck_rst_n   (tck_rst_n)
  );

  // DEVICES UNDER TEST
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        mbist_req;
  logic        mbist_ack;
  logic [31:0] mbist_status;
  logic        unit_idle = 1'b0;
  logic        mbist_active;
  logic        mbist_clear;
  logic [3:0]  bank_mbist_start;
  logic [3:0]  bank_mbist_done;
  logic [3:0]  bank_mbist_fail;
  logic        mbist_en;
  logic        mbist_we;
  logic        mbist_re;
  logic [7:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_checker;
  logic [3:0]  mbist_err;

  top_tap u_tap (
    .tck          (tck),
    .trst_n       (tck_rst_n),
    .rst_n        (rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_req    (mbist_req),
    .mbist_ack    (mbist_ack),
    .mbist_status (mbist_status)
  );

  top_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mbist_req        (mbist_req),
    .mbist_ack        (mbist_ack),
    .mbist_status     (mbist_status),
    .unit_idle        (unit_idle),
    .mbist_active     (mbist_active),
    .mbist_clear      (mbist_clear),
    .bank_mbist_start (bank_mbist_start),
    .bank_mbist_done  (bank_mbist_done),
    .bank_mbist_fail  (bank_mbist_fail),
    .mbist_en         (mbist_en),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_data       (mbist_data),
    .mbist_checker    (mbist_checker),
    .mbist_err        (mbist_err)
  );

  // TOP PREFIX MACROS
  for (genvar macro = 0; macro < 4; macro++) begin : g_top
    logic [255:0] rdata;

    sram_256x256 u_sram (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .ce            (1'b0),
      .we            (1'b0),
      .addr          (8'd0),
      .wdata         (256'd0),
      .rdata         (rdata),
      .mbist_en      (mbist_en),
      .mbist_we      (mbist_we),
      .mbist_re      (mbist_re),
      .mbist_addr    (mbist_addr),
      .mbist_data    (mbist_data),
      .mbist_checker (mbist_checker),
      .mbist_err     (mbist_err[macro])
    );
  end

  // BANK STAND-INS
  // Each bank is one controller on one 256-word macro, with the port
  // registers that the real bank puts on mbist_start, mbist_done and mbist_fail.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         start_q;
    logic         done_q;
    logic         fail_q;
    logic         march_done;
    logic         march_fail;
    logic         en;
    logic         we;
    logic         re;
    logic [7:0]   addr;
    logic         data;
    logic         checker_bit;
    logic         err;
    logic [255:0] rdata;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        start_q <= 1'b0;
        done_q  <= 1'b0;
        fail_q  <= 1'b0;
      end else begin
        start_q <= bank_mbist_start[bank];
        done_q  <= march_done;
        fail_q  <= march_fail;
      end
    end

    assign bank_mbist_done[bank] = done_q;
    assign bank_mbist_fail[bank] = fail_q;

    mbist_march #(
      .ADDR_W (8)
    ) u_march (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .start         (start_q),
      .done          (march_done),
      .fail          (march_fail),
      .mbist_en      (en),
      .mbist_we      (we),
      .mbist_re      (re),
      .mbist_addr    (addr),
      .mbist_data    (data),
      .mbist_checker (checker_bit),
      .err           (err)
    );

    sram_256x256 u_sram (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .ce            (1'b0),
      .we            (1'b0),
      .addr          (8'd0),
      .wdata         (256'd0),
      .rdata         (rdata),
      .mbist_en      (en),
      .mbist_we      (we),
      .mbist_re      (re),
      .mbist_addr    (addr),
      .mbist_data    (data),
      .mbist_checker (checker_bit),
      .mbist_err     (err)
    );
  end

  int errors = 0;
  bit checks_on = 0;

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // FAULT INJECTION
  int   fault_target = -1;                        // 0-3 top macros, 4-7 banks 0-3
  logic fault_value;

  always @(negedge clk) begin
    case (fault_target)
      0: g_top[0].u_sram.u_macro.memory[8'h40][17] = fault_value;
      3: g_top[3].u_sram.u_macro.memory[8'hc1][200] = fault_value;
      6: g_bank[2].u_sram.u_macro.memory[8'h05][64] = fault_value;
      7: g_bank[3].u_sram.u_macro.memory[8'hff][0] = fault_value;
      default: ;
    endcase
  end

  // MONITORS
  int start_count = 0;
  int clear_count = 0;
  logic start_last = 1'b0;

  always @(posedge clk) begin
    if (checks_on && core_rst_n) begin
      if (bank_mbist_start[0] && !start_last) start_count++;
      if (mbist_clear) clear_count++;
      if (bank_mbist_start[0] && !mbist_active && !mbist_ack && u_mbist.state == 2'd2) begin
        fail_check("controllers running without mbist_active");
      end
    end
    start_last = bank_mbist_start[0];
  end

  // TDO may change only after a falling edge of tck, or on trst_n.
  always @(tdo) begin
    if (checks_on && tck !== 1'b0 && tck_rst_n === 1'b1) begin
      fail_check("tdo changed while tck was high");
    end
  end

  // TAP MASTER
  // tms and tdi change on the falling edge and tdo is sampled on the rising
  // edge, as a tester does.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_sample);
    @(negedge tck);
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_sample = tdo;
  endtask

  task automatic tap_reset_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic sample;
    tap_step(1'b1, 1'b0, sample);                 // Select-DR-Scan
    tap_step(1'b1, 1'b0, sample);                 // Select-IR-Scan
    tap_step(1'b0, 1'b0, sample);                 // Capture-IR
    tap_step(1'b0, 1'b0, sample);                 // Shift-IR
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], sample);
      captured[i] = sample;
    end
    tap_step(1'b1, 1'b0, sample);                 // Update-IR
    tap_step(1'b0, 1'b0, sample);                 // Run-Test/Idle
    if (captured !== 4'b0101) begin
      fail_check($sformatf("IR capture value %b", captured));
    end
  endtask

  task automatic tap_shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic sample;
    data_out = 64'd0;
    tap_step(1'b1, 1'b0, sample);                 // Select-DR-Scan
    tap_step(1'b0, 1'b0, sample);                 // Capture-DR
    tap_step(1'b0, 1'b0, sample);                 // Shift-DR
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sample);
      data_out[i] = sample;
    end
    tap_step(1'b1, 1'b0, sample);                 // Update-DR
    tap_step(1'b0, 1'b0, sample);                 // Run-Test/Idle
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT  = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  task automatic check_idcode(input string where);
    logic [63:0] data_out;
    tap_shift_dr(64'd0, 32, data_out);
    if (data_out[31:0] !== 32'h1a770001) begin
      fail_check($sformatf("IDCODE %08h %s", data_out[31:0], where));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [3:0]  captured;
    logic [63:0] data_out;
    tap_shift_ir(IR_MBIST_STAT, captured);
    tap_shift_dr(64'd0, 32, data_out);
    status = data_out[31:0];
  endtask

  task automatic request_mbist(input logic value);
    logic [3:0]  captured;
    logic [63:0] data_out;
    tap_shift_ir(IR_MBIST_START, captured);
    tap_shift_dr({63'd0, value}, 1, data_out);
  endtask

  // Polls MBIST_STAT until done and checks the fields.
  task automatic wait_status(input string name, input logic [4:0] expected_fail, output logic [31:0] status);
    int polls;
    polls = 0;
    status = 32'd0;
    while (!status[16] && polls < 40) begin
      read_status(status);
      polls++;
    end
    if (!status[16]) begin
      fail_check($sformatf("%s: MBIST_STAT never showed done", name));
    end else begin
      if (status[22:18] !== expected_fail || status[17] !== (expected_fail == 5'd0) || status[31:23] !== 9'd0) begin
        fail_check($sformatf("%s: MBIST_STAT %08h, expected fail %b", name, status, expected_fail));
      end
      if (status[15:0] < 16'd5120 || status[15:0] > 16'd5400) begin
        fail_check($sformatf("%s: %0d cycles", name, status[15:0]));
      end
    end
  endtask

  task automatic wait_handshake_idle(input string name);
    int cycles;
    cycles = 0;
    while ((mbist_req !== 1'b0 || mbist_ack !== 1'b0 || u_mbist.state !== 2'd0) && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 400) begin
      fail_check($sformatf("%s: handshake did not return to idle", name));
    end
  endtask

  realtime handshake_ns = 0.0;

  task automatic full_run(input string name, input logic [4:0] expected_fail);
    logic [31:0] status;
    int          starts;
    int          clears;
    starts = start_count;
    clears = clear_count;
    unit_idle = 1'b1;
    request_mbist(1'b1);
    fork
      begin
        realtime done_time;
        wait (mbist_status[16] === 1'b0);
        wait (mbist_status[16] === 1'b1);
        done_time = $realtime;
        wait (u_tap.ack_seen === 1'b1);
        wait (u_tap.ack_seen === 1'b0);
        if ($realtime - done_time > handshake_ns) handshake_ns = $realtime - done_time;
      end
      wait_status(name, expected_fail, status);
    join
    wait_handshake_idle(name);
    if (start_count != starts + 1 || clear_count != clears + 1) begin
      fail_check($sformatf("%s: %0d starts and %0d clears", name, start_count - starts, clear_count - clears));
    end
    if (mbist_active !== 1'b0 || bank_mbist_start !== 4'd0) begin
      fail_check($sformatf("%s: still active after the handshake", name));
    end
    $display("RUN %-28s status %08h cycles %0d", name, status, status[15:0]);
  endtask

  // RESET PULSES
  // Minimum lengths: 16 core cycles for rst_n, 8 core cycles for trst_n.
  task automatic pulse_core_reset();
    #0.3;
    rst_n = 1'b0;
    #16.0;
    rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    #0.3;
    trst_n = 1'b0;
    #8.0;
    trst_n = 1'b1;
  endtask

  // Checks that no controller starts during a quiet window.
  task automatic expect_no_start(input string name, input int cycles);
    int starts;
    starts = start_count;
    repeat (cycles) @(posedge clk);
    if (start_count != starts) begin
      fail_check($sformatf("%s: MBIST started", name));
    end
  endtask

  // TESTS
  task automatic test_tap_basics();
    logic [3:0]  captured;
    logic [63:0] data_out;

    tap_idle(2);
    check_idcode("after trst_n");

    tap_shift_ir(IR_BYPASS, captured);
    tap_reset_tms();
    check_idcode("after a TMS reset");

    tap_shift_ir(IR_IDCODE, captured);
    check_idcode("after an IR scan");

    for (int code = 0; code < 16; code++) begin
      if (code != 1 && code != 8 && code != 9) begin
        tap_shift_ir(4'(code), captured);
        tap_shift_dr(64'h00000000_0000a5c3, 17, data_out);
        if (data_out[16:0] !== {16'ha5c3, 1'b0}) begin
          fail_check($sformatf("BYPASS code %b gave %05h", code[3:0], data_out[16:0]));
        end
      end
    end

    // MBIST_STAT before any run, and MBIST_START with 0
    tap_shift_ir(IR_MBIST_STAT, captured);
    tap_shift_dr(64'd0, 32, data_out);
    if (data_out[31:0] !== 32'd0) begin
      fail_check($sformatf("MBIST_STAT %08h before any run", data_out[31:0]));
    end
    unit_idle = 1'b1;
    request_mbist(1'b0);
    tap_idle(10);
    if (mbist_req !== 1'b0) fail_check("MBIST_START with 0 raised the request");
    expect_no_start("MBIST_START with 0", 100);
  endtask

  task automatic test_idle_gate();
    logic [31:0] status;
    unit_idle = 1'b0;
    request_mbist(1'b1);
    if (mbist_req !== 1'b1) fail_check("MBIST_START with 1 did not raise the request");
    expect_no_start("request while busy", 300);
    read_status(status);
    if (status[16] !== 1'b0) fail_check("MBIST_STAT shows done before the run");

    // The unit goes idle, then busy again inside the settle window.
    unit_idle = 1'b1;
    wait (mbist_active === 1'b1);
    repeat (3) @(posedge clk);
    #0.1;
    unit_idle = 1'b0;
    expect_no_start("busy during the settle window", 200);
    if (mbist_active !== 1'b0) fail_check("mbist_active held after the start was abandoned");

    unit_idle = 1'b1;
    wait_status("idle gate", 5'd0, status);
    wait_handshake_idle("idle gate");
    $display("FIGURE mbist_cycles %0d", status[15:0]);
  endtask

  task automatic test_faults();
    fault_value = 1'b0;
    fault_target = 6;
    full_run("stuck-at-0 in bank 2", 5'b01000);
    fault_value = 1'b1;
    fault_target = 0;
    full_run("stuck-at-1 in top macro 0", 5'b00001);
    fault_target = 7;
    full_run("stuck-at-1 in bank 3", 5'b10000);
    fault_target = 3;
    fault_value = 1'b0;
    full_run("stuck-at-0 in top macro 3", 5'b00001);
    fault_target = -1;
    full_run("clean after faults", 5'd0);
  endtask

  task automatic test_tap_reset_cases();
    logic [31:0] status;

    // trst_n drops a request that has not started.
    unit_idle = 1'b0;
    request_mbist(1'b1);
    tap_idle(4);
    pulse_tap_reset();
    if (mbist_req !== 1'b0) fail_check("trst_n left the request set");
    unit_idle = 1'b1;
    expect_no_start("request dropped by trst_n", 500);
    tap_reset_tms();

    // trst_n during a run: the run finishes and reports.
    unit_idle = 1'b1;
    request_mbist(1'b1);
    wait (bank_mbist_start[0] === 1'b1);
    repeat (1000) @(posedge clk);
    pulse_tap_reset();
    tap_reset_tms();
    wait_status("trst_n during a run", 5'd0, status);
    wait_handshake_idle("trst_n during a run");

    // Core reset with tck stopped while the request waits for an idle unit.
    unit_idle = 1'b0;
    request_mbist(1'b1);
    tap_idle(2);
    tck_enable = 1'b0;
    #50.0;
    pulse_core_reset();
    if (mbist_req !== 1'b0) fail_check("core reset with tck stopped left the request set");
    #50.0;
    unit_idle = 1'b1;
    expect_no_start("core reset with tck stopped", 300);
    tck_enable = 1'b1;
    expect_no_start("core reset with tck stopped, tck running", 300);
    tap_reset_tms();
  endtask

  // RESET SWEEPS
  // A reset is asserted at every core cycle of the start handshake (from the
  // request edge) and of the end handshake (from the done edge). Whatever the
  // outcome, the handshake must settle, no second run may start, and the next
  // request must run and pass.
  int sweep_started = 0;
  int sweep_dropped = 0;

  task automatic sweep_point(input string kind, input bit at_end, input int offset);
    int starts;
    int started;
    string name;
    name = $sformatf("%s %s offset %0d", kind, at_end ? "end" : "start", offset);
    starts = start_count;
    unit_idle = 1'b1;
    fork
      request_mbist(1'b1);
      begin
        if (at_end) begin
          wait (mbist_status[16] === 1'b0);
          wait (mbist_status[16] === 1'b1);
        end else begin
          wait (mbist_req === 1'b1);
        end
        repeat (offset) @(posedge clk);
        if (kind == "rst_n" || kind == "both") fork
          pulse_core_reset();
        join_none
        if (kind == "trst_n" || kind == "both") begin
          pulse_tap_reset();
        end
      end
    join
    #20.0;
    tap_reset_tms();
    started = start_count - starts;

    // Let a run that did start finish.
    if (started == 1 && kind == "trst_n") begin
      while (mbist_status[16] !== 1'b1) @(posedge clk);
    end
    tap_idle(20);
    wait_handshake_idle(name);
    if (started > 1) fail_check($sformatf("%s: %0d runs", name, started));
    if (!at_end && started == 1) sweep_started++;
    if (!at_end && started == 0) sweep_dropped++;
    if (mbist_active !== 1'b0) fail_check($sformatf("%s: mbist_active still high", name));
    expect_no_start(name, 200);
    full_run({name, " recovery"}, 5'd0);
  endtask

  // SEQUENCE
  initial begin
`ifdef VERILATOR
    $assertoff;
`endif
    #30.0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #30.0;
    if ((^{tdo, mbist_req, mbist_ack, mbist_active, mbist_clear, bank_mbist_start, mbist_en, mbist_we,
           mbist_re}) === 1'bx) begin
      fail_check("control outputs unknown after reset");
    end
    checks_on = 1;
`ifdef VERILATOR
    $asserton;
`endif

    test_tap_basics();
    test_idle_gate();
    test_faults();
    test_tap_reset_cases();

    if (!$test$plusargs("short")) begin
      for (int offset = 0; offset < 24; offset++) begin
        sweep_point("trst_n", 1'b0, offset);
        sweep_point("rst_n", 1'b0, offset);
        sweep_point("both", 1'b0, offset);
      end
      $display("INFO start sweeps: %0d runs went ahead, %0d requests were dropped", sweep_started,
               sweep_dropped);
      for (int offset = 0; offset < 180; offset++) begin
        sweep_point("trst_n", 1'b1, offset);
        sweep_point("rst_n", 1'b1, offset);
      end
    end

    $display("INFO longest end handshake, done to acknowledge low in tck: %0.1f ns", handshake_ns);
    if (errors == 0) $display("PASS tb_tap_mbist");
    else $display("FAIL tb_tap_mbist: %0d errors", errors);
    $finish;
  end

endmodule
