module tb_attn_bank;
  import attn_pkg::*;

  localparam int MAX_QUERIES       = 64;
  localparam int MAX_SUFFIX_TOKENS = MAX_QUERIES * SUFFIX_MAX;
  localparam int FILL_CREDITS      = 5;
  localparam int QUERY_CREDITS     = QUEUE_DEPTH;
  localparam int REQUEST_SPACING   = 16;
  localparam int PART_LAT          = CHUNKS * V_LAG + 8;   // part_req to the prefix word, at the ports

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // BANK PORTS
  logic                   ctl_rst_n;
  logic                   bc_valid;
  logic [7:0]             bc_token;
  logic [CHUNK_IDX_W-1:0] bc_chunk;
  logic [CHUNK_W-1:0]     bc_k_data;
  logic [CHUNK_W-1:0]     bc_v_data;
  logic                   fill_valid;
  logic                   fill_kv;
  logic [7:0]             fill_addr;
  logic                   fill_last;
  logic [BEAT_W-1:0]      fill_data;
  logic                   fill_credit;
  logic [7:0]             fill_k_limit;
  logic [7:0]             fill_v_limit;
  logic                   query_valid;
  logic                   query_half;
  logic [BEAT_W-1:0]      query_data;
  logic [TAG_W-1:0]       query_tag;
  logic [LEN_W-1:0]       query_len;
  logic                   query_credit;
  logic                   part_ready;
  logic [TAG_W-1:0]       part_tag;
  logic [7:0]             part_t0;
  logic                   part_empty;
  logic [31:0]            part_m_p;
  logic [31:0]            part_l_p;
  logic [31:0]            part_m_s;
  logic [31:0]            part_l_s;
  logic                   part_req;
  logic                   part_valid;
  logic [PART_W-1:0]      part_data;
  logic                   part_release;
  logic                   sts_prefix_done;
  logic                   sts_busy;
  logic                   mbist_start;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic [7:0]             scan_out;

  attn_bank dut (
    .clk             (clk),
    .ctl_rst_n       (ctl_rst_n),
    .bc_valid        (bc_valid),
    .bc_token        (bc_token),
    .bc_chunk        (bc_chunk),
    .bc_k_data       (bc_k_data),
    .bc_v_data       (bc_v_data),
    .fill_valid      (fill_valid),
    .fill_kv         (fill_kv),
    .fill_addr       (fill_addr),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .fill_k_limit    (fill_k_limit),
    .fill_v_limit    (fill_v_limit),
    .query_valid     (query_valid),
    .query_half      (query_half),
    .query_data      (query_data),
    .query_tag       (query_tag),
    .query_len       (query_len),
    .query_credit    (query_credit),
    .part_ready      (part_ready),
    .part_tag        (part_tag),
    .part_t0         (part_t0),
    .part_empty      (part_empty),
    .part_m_p        (part_m_p),
    .part_l_p        (part_l_p),
    .part_m_s        (part_m_s),
    .part_l_s        (part_l_s),
    .part_req        (part_req),
    .part_valid      (part_valid),
    .part_data       (part_data),
    .part_release    (part_release),
    .sts_prefix_done (sts_prefix_done),
    .sts_busy        (sts_busy),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // CASE DATA
  logic [511:0] prefix_k    [PREFIX_TOKENS];
  logic [511:0] prefix_v    [PREFIX_TOKENS];
  logic [511:0] query_q     [MAX_QUERIES];
  logic [15:0]  query_meta  [MAX_QUERIES];
  logic [511:0] suffix_k    [MAX_SUFFIX_TOKENS];
  logic [511:0] suffix_v    [MAX_SUFFIX_TOKENS];
  int           suffix_base [MAX_QUERIES];

  string case_dir;
  string inject;
  int    queries;
  int    fill_gap;
  int    query_gap;
  int    merge_gap;
  int    merge_busy;
  int    merge_snipe;
  int    first_delay;
  int    first_delay_min;
  int    max_cycles;
  int    ring_start;
  int    mbist_run;
  int    errors;
  int    result_file;
  longint cycle;

  // Every drive and every sample happens on the falling edge, half a cycle away from the bank
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int suffix_len(int n);
    return int'(query_meta[n][7:0]);
  endfunction

  // RING
  // The top reads the prefix round and round, one chunk a cycle, V trailing K by V_LAG tokens
  logic ring_on;
  int   ring_token;
  int   ring_chunk;

  always @(negedge clk) begin
    bc_valid <= ring_on;
    if (ring_on) begin
      bc_token  <= 8'(ring_token);
      bc_chunk  <= CHUNK_IDX_W'(ring_chunk);
      bc_k_data <= prefix_k[ring_token][ring_chunk*CHUNK_W +: CHUNK_W];
      bc_v_data <= prefix_v[(ring_token - V_LAG) & 8'hff][ring_chunk*CHUNK_W +: CHUNK_W];
      if (ring_chunk == CHUNKS - 1) begin
        ring_chunk = 0;
        ring_token = (ring_token + 1) % PREFIX_TOKENS;
      end else begin
        ring_chunk = ring_chunk + 1;
      end
    end
  end

  // QUERY DISPATCH
  int query_credits;
  int queries_sent;
  int first_query_cycle;

  always @(negedge clk) begin
    if (query_credit) begin
      query_credits++;
    end
  end

  task automatic send_queries();
    for (int n = 0; n < queries; n++) begin
      while (query_credits == 0 && inject != "query_overflow") begin
        @(negedge clk);
      end
      while ($urandom_range(99) < query_gap) begin
        @(negedge clk);
      end
      while (inject == "join_in_readout" && n == 1 && requests_sent == 0) begin
        @(negedge clk);
      end
      query_credits--;
      for (int h = 0; h < 2; h++) begin
        query_valid = 1'b1;
        query_half = h[0];
        query_data = query_q[n][h*BEAT_W +: BEAT_W];
        query_tag = query_meta[n][15:8];
        query_len = query_meta[n][7:0];
        @(negedge clk);
      end
      query_valid = 1'b0;
      if (n == 0) begin
        first_query_cycle = int'(cycle);
      end
      queries_sent = n + 1;
    end
  endtask

  // SUFFIX FILL
  int fill_credits;
  int fill_beats;

  always @(negedge clk) begin
    if (fill_credit) begin
      fill_credits++;
    end
  end

  task automatic send_packet(int n, int kv);
    int beats;
    int b;
    int limit;
    beats = 2 * suffix_len(n);
    while (fill_credits != FILL_CREDITS && inject != "fill_overrun") begin
      @(negedge clk);
    end
    b = 0;
    while (b < beats) begin
      limit = (kv == 0) ? int'(fill_k_limit) : int'(fill_v_limit);
      if (inject == "fill_limit") begin
        limit = SUFFIX_MAX;
      end
      if ((fill_credits > 0 || inject == "fill_overrun") && (b / 2) < limit && $urandom_range(99) >= fill_gap) begin
        fill_valid = 1'b1;
        fill_kv = kv[0];
        fill_addr = 8'(b);
        fill_last = (b == beats - 1);
        if (kv == 0) begin
          fill_data = suffix_k[suffix_base[n] + b / 2][(b % 2)*BEAT_W +: BEAT_W];
        end else begin
          fill_data = suffix_v[suffix_base[n] + b / 2][(b % 2)*BEAT_W +: BEAT_W];
        end
        fill_credits--;
        fill_beats++;
        b++;
      end else begin
        fill_valid = 1'b0;
      end
      @(negedge clk);
    end
    fill_valid = 1'b0;
  endtask

  task automatic send_fills();
    for (int n = 0; n < queries; n++) begin
      if (suffix_len(n) != 0) begin
        while (queries_sent <= n) begin
          @(negedge clk);
        end
        send_packet(n, 0);
        send_packet(n, 1);
      end
    end
  endtask

  // MERGE
  // Requests go out at the merge's pace without waiting for words. The first one may follow part_ready
  // by up to first_delay cycles without a second look, as the merge's registered arbiter does. With
  // merge_snipe the merge takes the partial in the cycle the bank withdraws it, which is the race
  // that the bank's guard time covers.
  logic [PART_W-1:0] words [2*CHUNKS];
  int                word_count;
  int                word_cycle [2*CHUNKS];
  int                request_cycle [CHUNKS];
  int                requests_sent;
  int                late_first_requests;
  int                merged;
  int                last_ready_cycle;
  int                prefix_done_count;

  always @(negedge clk) begin
    if (part_valid) begin
      if (word_count < 2 * CHUNKS) begin
        words[word_count] = part_data;
        word_cycle[word_count] = int'(cycle);
      end else begin
        $error("part_valid beyond the words of a partial");
        errors++;
      end
      word_count++;
    end
    if (sts_prefix_done) begin
      prefix_done_count++;
    end
  end

  task automatic merge_partials();
    longint last_request;
    logic [TAG_W-1:0] tag;
    logic [7:0]       t0;
    logic             empty;
    logic [31:0]      m_p;
    logic [31:0]      l_p;
    logic [31:0]      m_s;
    logic [31:0]      l_s;
    int               delay;
    int               offered;
    last_request = -REQUEST_SPACING;
    for (int r = 0; r < queries; r++) begin
      offered = 0;
      while (!part_ready || $urandom_range(99) < merge_busy
             || (merge_snipe != 0 && !dut.u_partial.withdraw && offered < 400)) begin
        offered = part_ready ? offered + 1 : 0;
        @(negedge clk);
      end
      last_ready_cycle = int'(cycle);
      tag = part_tag;
      t0 = part_t0;
      empty = part_empty;
      m_p = part_m_p;
      l_p = part_l_p;
      m_s = part_m_s;
      l_s = part_l_s;
      word_count = 0;
      delay = $urandom_range(first_delay, first_delay_min);
      for (int c = 0; c < CHUNKS; c++) begin
        while (cycle < last_request + REQUEST_SPACING || (c == 0 && delay > 0)
               || (c > 0 && $urandom_range(99) < merge_gap)) begin
          delay--;
          @(negedge clk);
        end
        if ({part_tag, part_t0, part_m_p, part_l_p, part_m_s, part_l_s} != {tag, t0, m_p, l_p, m_s, l_s}) begin
          $error("partial header changed during its read-out");
          errors++;
        end
        if (c == 0 && (!part_ready || dut.u_partial.withdraw)) begin
          late_first_requests++;
        end
        part_req = 1'b1;
        last_request = cycle;
        request_cycle[c] = int'(cycle);
        requests_sent++;
        @(negedge clk);
        part_req = 1'b0;
        if (inject == "early_release") begin
          part_release = 1'b1;
          @(negedge clk);
          part_release = 1'b0;
        end
      end
      while (word_count < 2 * CHUNKS) begin
        @(negedge clk);
      end
      if (part_ready) begin
        $error("part_ready still high after the last word");
        errors++;
      end
      for (int c = 0; c < CHUNKS; c++) begin
        if (word_cycle[2*c] != request_cycle[c] + PART_LAT || word_cycle[2*c+1] != word_cycle[2*c] + 1) begin
          $error("chunk %0d words %0d and %0d cycles after the request, expected %0d and %0d", c,
                 word_cycle[2*c] - request_cycle[c], word_cycle[2*c+1] - request_cycle[c], PART_LAT, PART_LAT + 1);
          errors++;
        end
      end
      part_release = 1'b1;
      @(negedge clk);
      part_release = 1'b0;

      $fwrite(result_file, "%02x %02x %0d %08x %08x %08x %08x", tag, t0, empty, m_p, l_p, m_s, l_s);
      for (int h = 0; h < 2; h++) begin
        for (int d = 0; d < DIM; d++) begin
          $fwrite(result_file, " %08x", words[2*(d / LANES) + h][(d % LANES)*32 +: 32]);
        end
      end
      $fwrite(result_file, "\n");
      merged = r + 1;
    end
  endtask

  // MBIST
  task automatic run_mbist(bit fault);
    int start_cycle;
    mbist_start = 1'b1;
    start_cycle = int'(cycle);
    if (fault) begin
      force dut.u_suffix_store.g_store[1].g_macro[0].u_ram.rdata[77] = 1'b1;
    end
    while (!mbist_done) begin
      @(negedge clk);
      if (int'(cycle) - start_cycle > 20000) begin
        $error("MBIST did not finish within 20000 cycles");
        errors++;
        break;
      end
    end
    $display("FIGURE mbist_cycles %0d", int'(cycle) - start_cycle);
    if (mbist_fail != fault) begin
      $error("MBIST fail is %0d, expected %0d", mbist_fail, fault);
      errors++;
    end else begin
      $display("MBIST %s as expected", fault ? "failed" : "passed");
    end
    if (fault) begin
      release dut.u_suffix_store.g_store[1].g_macro[0].u_ram.rdata[77];
    end
    mbist_start = 1'b0;
    while (mbist_done) begin
      @(negedge clk);
    end
  endtask

  // FAULTS FOR THE CHECKS
  // Each one breaks a rule that a bank assertion guards, so that the assertion is seen to fire
  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  initial begin
    string fault;
    if ($value$plusargs("inject=%s", fault)) begin
      case (fault)
        // The read-out sequencer is kept out of these two, so that no operation is left pending
        "stall_on_ring": begin
          wait (dut.u_ctrl.state == dut.u_ctrl.PREFIX);
          wait_cycles(100);
          force dut.u_ctrl.stall = 1'b1;
          force dut.readout_taken = 1'b0;
          wait_cycles(1);
          release dut.u_ctrl.stall;
          release dut.readout_taken;
        end
        "stall_with_chunk": begin
          wait (dut.u_ctrl.state == dut.u_ctrl.SUFFIX);
          wait_cycles(20);
          force dut.u_ctrl.stall = 1'b1;
          force dut.readout_taken = 1'b0;
          wait_cycles(1);
          release dut.u_ctrl.stall;
          release dut.readout_taken;
        end
        "ring_break": begin
          wait (dut.u_ctrl.state == dut.u_ctrl.PREFIX);
          wait_cycles(100);
          ring_on = 1'b0;
          wait_cycles(1);
          ring_on = 1'b1;
        end
        "early_request": begin
          wait (dut.u_ctrl.state == dut.u_ctrl.PREFIX);
          wait_cycles(1);
          part_req = 1'b1;
          wait_cycles(1);
          part_req = 1'b0;
        end
        "fill_overrun": begin
          wait (fill_valid);
          force dut.u_suffix_store.pop = 1'b0;
          wait_cycles(12);
          release dut.u_suffix_store.pop;
        end
        "stray_ml": begin
          wait (dut.u_ctrl.state == dut.u_ctrl.PREFIX);
          force dut.u_partial.ml_valid = 1'b1;
          wait_cycles(1);
          release dut.u_partial.ml_valid;
        end
        "pass_end_burst": begin
          wait (dut.u_ctrl.state == dut.u_ctrl.PREFIX);
          force dut.pass_end = 1'b1;
          wait_cycles(6);
          release dut.pass_end;
        end
        "join_in_readout": begin
          wait (requests_sent > 0);
          force dut.hold_join = 1'b0;
        end
        "alloc_burst": begin
          wait (dut.u_ctrl.state == dut.u_ctrl.PREFIX);
          force dut.alloc = 1'b1;
          wait_cycles(6);
          release dut.alloc;
        end
        default: begin
        end
      endcase
    end
  end

  // MAIN
  initial begin
    int pairs;
    int total;

    errors = 0;
    inject = "none";
    void'($value$plusargs("inject=%s", inject));
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("queries=%d", queries)) begin
      $fatal(1, "no +queries=N");
    end
    if (!$value$plusargs("fill_gap=%d", fill_gap)) begin
      fill_gap = 0;
    end
    if (!$value$plusargs("query_gap=%d", query_gap)) begin
      query_gap = 0;
    end
    if (!$value$plusargs("merge_gap=%d", merge_gap)) begin
      merge_gap = 0;
    end
    if (!$value$plusargs("merge_busy=%d", merge_busy)) begin
      merge_busy = 0;
    end
    if (!$value$plusargs("merge_snipe=%d", merge_snipe)) begin
      merge_snipe = 0;
    end
    if (!$value$plusargs("first_delay=%d", first_delay)) begin
      first_delay = 3;
    end
    if (!$value$plusargs("first_delay_min=%d", first_delay_min)) begin
      first_delay_min = 0;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end
    if (!$value$plusargs("ring_start=%d", ring_start)) begin
      ring_start = 0;
    end
    if (!$value$plusargs("mbist=%d", mbist_run)) begin
      mbist_run = 0;
    end

    $readmemh({case_dir, "/prefix_k.hex"}, prefix_k);
    $readmemh({case_dir, "/prefix_v.hex"}, prefix_v);
    $readmemh({case_dir, "/query_q.hex"}, query_q);
    $readmemh({case_dir, "/query_meta.hex"}, query_meta);
    $readmemh({case_dir, "/suffix_k.hex"}, suffix_k);
    $readmemh({case_dir, "/suffix_v.hex"}, suffix_v);
    total = 0;
    pairs = 0;
    for (int n = 0; n < queries; n++) begin
      suffix_base[n] = total;
      total += suffix_len(n);
      pairs += PREFIX_TOKENS + suffix_len(n);
    end
    result_file = $fopen({case_dir, "/partials.txt"}, "w");

    // reset
    cycle = 0;
    ctl_rst_n = 1'b0;
    ring_on = 1'b0;
    ring_token = ring_start;
    ring_chunk = 0;
    fill_valid = 1'b0;
    query_valid = 1'b0;
    part_req = 1'b0;
    part_release = 1'b0;
    mbist_start = 1'b0;
    query_credits = QUERY_CREDITS;
    fill_credits = FILL_CREDITS;
    queries_sent = 0;
    merged = 0;
    requests_sent = 0;
    late_first_requests = 0;
    fill_beats = 0;
    prefix_done_count = 0;
    repeat (20) @(negedge clk);
    ctl_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (mbist_run != 0) begin
      run_mbist(inject == "mbist_fault");
      if (inject == "mbist_fault") begin
        $fclose(result_file);
        if (errors != 0) begin
          $fatal(1, "bank run failed");
        end
        $finish;
      end
    end

    ring_on = 1'b1;
    fork
      send_queries();
      send_fills();
    join_none
    fork
      merge_partials();
      begin
        while (cycle < max_cycles) begin
          @(negedge clk);
        end
        $error("timeout after %0d cycles: %0d of %0d partials merged", max_cycles, merged, queries);
        errors++;
      end
    join_any
    disable fork;

    // idle checks
    repeat (64) @(negedge clk);
    if (merged == queries) begin
      if (sts_busy) begin
        $error("sts_busy high after the last release");
        errors++;
      end
      if (fill_k_limit != 8'(SUFFIX_MAX) || fill_v_limit != 8'(SUFFIX_MAX)) begin
        $error("fill limits %0d %0d at the end", fill_k_limit, fill_v_limit);
        errors++;
      end
      if (query_credits != QUERY_CREDITS || fill_credits != FILL_CREDITS) begin
        $error("credits %0d %0d at the end", query_credits, fill_credits);
        errors++;
      end
      if (prefix_done_count != queries) begin
        $error("%0d sts_prefix_done pulses for %0d queries", prefix_done_count, queries);
        errors++;
      end
      $display("FIGURE cycles_per_pair %0.3f", real'(last_ready_cycle - first_query_cycle) / real'(pairs));
      $display("FIGURE late_first_requests %0d", late_first_requests);
    end
    $fclose(result_file);
    $display("bank run: %0d partials, %0d fill beats, %0d errors", merged, fill_beats, errors);
    if (errors != 0) begin
      $fatal(1, "bank run failed");
    end
    $finish;
  end

endmodule
