`timescale 1ns/1ps

module attn_scan_tb;

  parameter int CHAINS = 8;                      // 8 runs attn_bank, 32 runs attn_top

  localparam real PERIOD = 10.0;                 // shift clock, ns
  localparam int  MAX_CYCLES = 8192;

  // PATTERN
  // Zeros flush the chains. Then a walking one, an alternating burst and a burst that carries the chain number
  // go through, with zeros between them and after them until the last burst is out. The bursts are short
  // because the run time grows with the number of flops that toggle in each cycle.
  localparam int GAP = 32;
  localparam int BURST = 16;                     // chain number, then its complement

  int flush_cycles = 1200;                       // longer than the longest chain
  int pulse_cycle;
  int alternating_start;
  int number_start;
  int total_cycles;

  // EXPECTED LENGTHS
  // +lengths names a file of "chain length" lines taken from the scan map. A chain with a swapped or skipped
  // link can still shift cleanly at a shorter length, so the length found must be the traced one.
  int expected [CHAINS];

  initial begin
    string path;
    int    file;
    int    chain;
    int    length;
    for (int i = 0; i < CHAINS; i++) begin
      expected[i] = -1;
    end
    if ($value$plusargs("lengths=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $fatal(1, "cannot read %s", path);
      end
      while ($fscanf(file, "%d %d", chain, length) == 2) begin
        if (chain >= 0 && chain < CHAINS) begin
          expected[chain] = length;
        end
      end
      $fclose(file);
    end
  end

  initial begin
    void'($value$plusargs("flush_cycles=%d", flush_cycles));
    pulse_cycle = flush_cycles;
    alternating_start = pulse_cycle + GAP;
    number_start = alternating_start + BURST + GAP;
    total_cycles = number_start + BURST + flush_cycles;
    if (total_cycles > MAX_CYCLES) begin
      $fatal(1, "flush_cycles=%0d needs more than %0d cycles", flush_cycles, MAX_CYCLES);
    end
  end

  // CLOCKS
  // In shift, clk and hclk come from one tester clock. tck keeps its own period and the TAP stays in reset.
  // A capture holds one of clk and hclk low, and the enables change only while the tester clock is low.
  logic tester_clk = 1'b0;
  logic tck = 1'b0;
  logic clk_enable = 1'b1;
  logic hclk_enable = 1'b1;
  logic scan_enable = 1'b1;
  wire  clk_pin = tester_clk & clk_enable;
  wire  hclk_pin = tester_clk & hclk_enable;

  always #(PERIOD / 2.0) tester_clk = ~tester_clk;
  always #10.0 tck = ~tck;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DEVICE UNDER TEST
  // Every functional input is tied to its idle value and every reset is held inactive, as on a tester.
  if (CHAINS == 8) begin : g_bank
    attn_bank dut (
      .clk             (clk_pin),
      .ctl_rst_n       (1'b1),
      .bc_valid        (1'b0),
      .bc_token        (8'd0),
      .bc_chunk        (4'd0),
      .bc_k_data       (32'd0),
      .bc_v_data       (32'd0),
      .fill_valid      (1'b0),
      .fill_kv         (1'b0),
      .fill_addr       (8'd0),
      .fill_last       (1'b0),
      .fill_data       (256'd0),
      .fill_credit     (),
      .fill_k_limit    (),
      .fill_v_limit    (),
      .query_valid     (1'b0),
      .query_half      (1'b0),
      .query_data      (256'd0),
      .query_tag       (8'd0),
      .query_len       (8'd0),
      .query_credit    (),
      .part_ready      (),
      .part_tag        (),
      .part_t0         (),
      .part_empty      (),
      .part_m_p        (),
      .part_l_p        (),
      .part_m_s        (),
      .part_l_s        (),
      .part_req        (1'b0),
      .part_valid      (),
      .part_data       (),
      .part_release    (1'b0),
      .sts_prefix_done (),
      .sts_busy        (),
      .mbist_start     (1'b0),
      .mbist_done      (),
      .mbist_fail      (),
      .scan_en         (scan_enable),
      .test_mode       (1'b1),
      .scan_in         (scan_in),
      .scan_out        (scan_out)
    );
  end else begin : g_top
    attn_top dut (
      .clk          (clk_pin),
      .rst_n        (1'b1),
      .fill_tvalid  (1'b0),
      .fill_tready  (),
      .fill_tdata   (256'd0),
      .fill_tlast   (1'b0),
      .fill_tdest   (5'd0),
      .query_tvalid (1'b0),
      .query_tready (),
      .query_tdata  (256'd0),
      .query_tlast  (1'b0),
      .query_tdest  (2'd0),
      .query_tid    (8'd0),
      .query_tuser  (9'd0),
      .res_tvalid   (),
      .res_tready   (1'b0),
      .res_tdata    (),
      .res_tlast    (),
      .res_tid      (),
      .res_tuser    (),
      .hclk         (hclk_pin),
      .hresetn      (1'b1),
      .hsel         (1'b0),
      .haddr        (12'd0),
      .htrans       (2'd0),
      .hwrite       (1'b0),
      .hsize        (3'd2),
      .hwdata       (32'd0),
      .hready       (1'b1),
      .hreadyout    (),
      .hrdata       (),
      .hresp        (),
      .irq          (),
      .tck          (tck),
      .tms          (1'b1),
      .tdi          (1'b0),
      .tdo          (),
      .trst_n       (1'b0),
      .scan_en      (scan_enable),
      .test_mode    (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end

  // CAPTURE OPTIONS
  // +capture runs the capture test after a passing shift test. +domains names a file of "chain position root"
  // lines, one for each flop, where root is the clock port at the root of the flop's clock branch.
  // +capture_both also pulses hclk in the clk capture, which must make the test fail.
  localparam int MAX_FLOPS = 2048;
  localparam int CLK_DOMAIN = 0;
  localparam int HCLK_DOMAIN = 1;
  localparam int OTHER_DOMAIN = 2;

  logic capture;
  logic capture_both;
  logic inversion [CHAINS];
  int   domain [CHAINS][MAX_FLOPS];                // by position, 1 at scan_in

  initial begin
    string path;
    int    file;
    int    chain;
    int    position;
    string root;
    capture = $test$plusargs("capture");
    capture_both = $test$plusargs("capture_both");
    for (int i = 0; i < CHAINS; i++) begin
      for (int j = 0; j < MAX_FLOPS; j++) begin
        domain[i][j] = -1;
      end
    end
    if ($value$plusargs("domains=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $fatal(1, "cannot read %s", path);
      end
      while ($fscanf(file, "%d %d %s", chain, position, root) == 3) begin
        if (chain >= 0 && chain < CHAINS && position > 0 && position < MAX_FLOPS) begin
          domain[chain][position] = root == "clk" ? CLK_DOMAIN : root == "hclk" ? HCLK_DOMAIN : OTHER_DOMAIN;
        end
      end
      $fclose(file);
    end
  end

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge, half a period from every capture edge. The
  // sample of cycle i shows the chain after i rising edges.
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];

  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [BURST-1:0] number;
    number = {8'(chain), ~8'(chain)};
    if (cycle == pulse_cycle) begin
      return 1'b1;
    end
    if (cycle >= alternating_start && cycle < alternating_start + BURST) begin
      return ~cycle[0];
    end
    if (cycle >= number_start && cycle < number_start + BURST) begin
      return number[BURST - 1 - (cycle - number_start)];
    end
    return 1'b0;
  endfunction

  initial begin
    #1;
    $display("%0d chains, %0d shift cycles at %0.1f ns", CHAINS, total_cycles, PERIOD);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    report();
    if (capture) begin
      capture_test();
    end
  end

  // CHAIN CHECK
  // The flush gives the polarity (scan_out after zeros) and the walking one gives the length. Every sample from
  // that length on must then equal the bit sent that many cycles earlier, inverted by the polarity.
  task automatic report();
    int failures;
    failures = 0;
    $display("chain  expected  length  inversion  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic polarity;
      int   length;
      int   mismatches;
      string note;
      polarity = seen[chain][pulse_cycle - 1];
      inversion[chain] = polarity;
      length = -1;
      mismatches = 0;
      note = "";
      if ($isunknown(polarity)) begin
        note = "unknown after the flush";
      end else begin
        for (int cycle = pulse_cycle; cycle < total_cycles && length < 0; cycle++) begin
          if (seen[chain][cycle] !== polarity) begin
            length = cycle - pulse_cycle;
          end
        end
        if (length < 0) begin
          note = "walking one never arrived";
        end else begin
          for (int cycle = length; cycle < total_cycles; cycle++) begin
            if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ polarity)) begin
              mismatches++;
            end
          end
        end
      end
      if (note == "" && expected[chain] < 0) begin
        note = "no expected length";
      end else if (note == "" && length != expected[chain]) begin
        note = "length differs from the scan map";
      end else if (note == "" && mismatches != 0) begin
        note = "pattern differs";
      end
      if (note == "" && mismatches == 0) begin
        $display("%5d  %8d  %6d  %-9s  %10d  PASS", chain, expected[chain], length, polarity ? "odd" : "even",
                 mismatches);
      end else begin
        $display("%5d  %8d  %6d  %-9s  %10d  FAIL %s", chain, expected[chain], length,
                 $isunknown(polarity) ? "unknown" : polarity ? "odd" : "even", mismatches, note);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SIM PASS");
      if (!capture) begin
        $finish;
      end
    end else begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  endtask

  // CAPTURE
  // Every chain is loaded with runs of random length and value, a single pulse on clk alone or hclk alone
  // captures with scan_en low and test_mode high, and the unload shifts the next load in. Flop p of a chain of
  // length L leaves in unload sample L - p. It has held its bit when that sample equals the one a plain shift
  // would give. Runs keep the shift activity low, because the run time grows with the flops that toggle.
  logic [MAX_FLOPS-1:0] load [CHAINS];
  logic [MAX_FLOPS-1:0] unload [CHAINS];
  int load_cycles;

  task automatic shift_pass();
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload[chain][cycle] = scan_out[chain];
        scan_in[chain] = load[chain][cycle];
      end
      @(negedge tester_clk);
    end
  endtask

  // Called at a falling edge, so the enables change while both clocks are low.
  task automatic capture_pulse(input logic on_clk, input logic on_hclk);
    scan_enable = 1'b0;
    clk_enable = on_clk;
    hclk_enable = on_hclk;
    @(negedge tester_clk);
    scan_enable = 1'b1;
    clk_enable = 1'b1;
    hclk_enable = 1'b1;
  endtask

  // Flops of the pulsed domain may change. Every other flop must still hold its loaded bit.
  function automatic int check_capture(input int pulsed, input string name);
    int    flops [3];
    int    changed [3];
    int    unknown [3];
    int    failures;
    string names [3];
    names = '{"clk", "hclk", "other"};
    failures = 0;
    for (int i = 0; i < 3; i++) begin
      flops[i] = 0;
      changed[i] = 0;
      unknown[i] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int sample = 0; sample < expected[chain]; sample++) begin
        int   position;
        int   group;
        logic bit_held;
        logic bit_seen;
        position = expected[chain] - sample;
        group = domain[chain][position];
        bit_held = load[chain][load_cycles - expected[chain] + sample] ^ inversion[chain];
        bit_seen = unload[chain][sample];
        if (group < 0) begin
          $display("  chain %0d position %0d has no clock domain in the map", chain, position);
          failures++;
          continue;
        end
        flops[group]++;
        if ($isunknown(bit_seen)) begin
          unknown[group]++;
        end else if (bit_seen !== bit_held) begin
          changed[group]++;
        end
        if (group != pulsed && bit_seen !== bit_held) begin
          if (failures < 10) begin
            $display("  chain %0d position %0d (%s) changed on the %s pulse", chain, position, names[group], name);
          end
          failures++;
        end
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (flops[i] > 0) begin
        $display("%-4s capture  %-5s flops %6d  changed %6d  unknown %6d", name, names[i], flops[i], changed[i],
                 unknown[i]);
      end
    end
    if (changed[pulsed] == 0) begin
      $display("  no %s flop changed on the %s pulse", names[pulsed], name);
      failures++;
    end
    return failures;
  endfunction

  task automatic capture_test();
    logic [31:0] state;
    logic        value;
    int          failures;
    if (CHAINS != 32) begin
      $display("SCAN CAPTURE FAIL: the capture test runs on attn_top only");
      $fatal(1);
    end

    load_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_cycles = expected[chain] > load_cycles ? expected[chain] : load_cycles;
      state = 32'h2545f491 ^ (32'(chain) * 32'h9e3779b9);
      value = 1'b0;
      for (int cycle = 0; cycle < MAX_FLOPS; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (state[4:0] == 5'd0) begin
          value = ~value;
        end
        load[chain][cycle] = value;
      end
    end
    if (load_cycles >= MAX_FLOPS) begin
      $fatal(1, "a chain of %0d flops is longer than %0d", load_cycles, MAX_FLOPS - 1);
    end
    if (capture_both) begin
      $display("capture test: %0d load cycles, clk with hclk, then hclk", load_cycles);
    end else begin
      $display("capture test: %0d load cycles, clk then hclk", load_cycles);
    end

    @(negedge tester_clk);
    shift_pass();
    capture_pulse(1'b1, capture_both);
    shift_pass();
    failures = check_capture(CLK_DOMAIN, "clk");

    capture_pulse(1'b0, 1'b1);
    shift_pass();
    failures += check_capture(HCLK_DOMAIN, "hclk");

    if (failures == 0) begin
      $display("SCAN CAPTURE PASS");
      $finish;
    end else begin
      $display("SCAN CAPTURE FAIL: %0d errors", failures);
      $fatal(1);
    end
  endtask

endmodule
