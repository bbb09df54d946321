// Runs top_merge and top_egress against four bank responders and checks every result.
module top_merge_tb;

  import attn_pkg::*;

  localparam int WORDS       = 13 + 3 * DIM;
  localparam int MAX_QUERIES = 2048;
  localparam int REQUEST_GAP = 16;

  // Query line fields
  localparam int F_TAG    = 0;
  localparam int F_T0     = 1;
  localparam int F_EMPTY  = 2;
  localparam int F_BANK   = 3;
  localparam int F_M_P    = 4;
  localparam int F_L_P    = 5;
  localparam int F_M_S    = 6;
  localparam int F_L_S    = 7;
  localparam int F_STATUS = 8;
  localparam int F_ACC_P  = 9;
  localparam int F_ACC_S  = 9 + DIM;
  localparam int F_OUT    = 9 + 2 * DIM;
  localparam int F_SUM    = 9 + 3 * DIM;                    // L, r0, r1, r2

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // ===================================================================
  // DEVICE
  // ===================================================================

  logic [BANKS-1:0]             part_ready;
  logic [BANKS-1:0][TAG_W-1:0]  part_tag;
  logic [BANKS-1:0][7:0]        part_t0;
  logic [BANKS-1:0]             part_empty;
  logic [BANKS-1:0][31:0]       part_m_p;
  logic [BANKS-1:0][31:0]       part_l_p;
  logic [BANKS-1:0][31:0]       part_m_s;
  logic [BANKS-1:0][31:0]       part_l_s;
  logic [BANKS-1:0]             part_valid;
  logic [BANKS-1:0][PART_W-1:0] part_data;
  logic [BANKS-1:0]             part_req;
  logic [BANKS-1:0]             part_release;
  logic                         merge_valid;
  logic [15:0]                  merge_data;
  logic [TAG_W-1:0]             merge_tag;
  logic [7:0]                   merge_t0;
  logic [1:0]                   merge_bank;
  logic                         merge_empty;
  logic                         egress_free;
  logic                         merge_idle;
  logic                         res_tvalid;
  logic                         res_tready;
  logic [BEAT_W-1:0]            res_tdata;
  logic                         res_tlast;
  logic [TAG_W-1:0]             res_tid;
  logic [RES_USER_W-1:0]        res_tuser;
  logic                         ev_result;
  logic                         ev_nan;

  top_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .part_ready   (part_ready),
    .part_tag     (part_tag),
    .part_t0      (part_t0),
    .part_empty   (part_empty),
    .part_m_p     (part_m_p),
    .part_l_p     (part_l_p),
    .part_m_s     (part_m_s),
    .part_l_s     (part_l_s),
    .part_valid   (part_valid),
    .part_data    (part_data),
    .part_req     (part_req),
    .part_release (part_release),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .merge_tag    (merge_tag),
    .merge_t0     (merge_t0),
    .merge_bank   (merge_bank),
    .merge_empty  (merge_empty),
    .egress_free  (egress_free),
    .merge_idle   (merge_idle)
  );

  top_egress u_egress (
    .clk         (clk),
    .rst_n       (rst_n),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_tag   (merge_tag),
    .merge_t0    (merge_t0),
    .merge_bank  (merge_bank),
    .merge_empty (merge_empty),
    .egress_free (egress_free),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tid     (res_tid),
    .res_tuser   (res_tuser),
    .ev_result   (ev_result),
    .ev_nan      (ev_nan)
  );

  // ===================================================================
  // SETTINGS AND QUERIES
  // ===================================================================

  int          latency = 40;                              // part_req to the prefix word
  int          word_gap_max = 0;                          // extra cycles before the suffix word
  int          withdraw_percent = 0;                      // per cycle, while offered and not requested
  int          first_request_limit = 3;                   // cycles after the last part_ready high
  int          ready_percent = 70;
  int          reset_at = 0;                              // cycle of a mid-run reset, 0 for none
  int          reset_must_drop = 1;                       // the reset must land on a result in progress
  int          switch_percent = 30;                       // next header without part_ready low
  int          cycle = 0;
  int          errors = 0;
  int          query_count = 0;
  logic [31:0] query_word [MAX_QUERIES][WORDS];
  int          bank_queue [BANKS][$];
  int          expect_queue [BANKS][$];

  task automatic fail(string message);
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  function automatic logic [PART_W-1:0] chunk_word(int query, int first, int chunk);
    logic [PART_W-1:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word[32*lane +: 32] = query_word[query][first + LANES * chunk + lane];
    end
    return word;
  endfunction

  initial begin
    string path;
    int    file;
    logic [31:0] value;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=");
    end
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("word_gap_max=%d", word_gap_max));
    void'($value$plusargs("withdraw_percent=%d", withdraw_percent));
    void'($value$plusargs("first_request_limit=%d", first_request_limit));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("reset_must_drop=%d", reset_must_drop));
    void'($value$plusargs("switch_percent=%d", switch_percent));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (query_count < MAX_QUERIES && $fscanf(file, "%h", value) == 1) begin
      query_word[query_count][0] = value;
      for (int word = 1; word < WORDS; word++) begin
        if ($fscanf(file, "%h", value) != 1) begin
          $fatal(1, "short line in %s", path);
        end
        query_word[query_count][word] = value;
      end
      bank_queue[query_word[query_count][F_BANK]].push_back(query_count);
      query_count++;
    end
    $fclose(file);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===================================================================
  // BANK RESPONDERS
  // ===================================================================

  // Each responder answers every request after the same latency, as a bank
  // does, and may withdraw part_ready before the first request comes. A
  // first request is legal up to first_request_limit cycles after the last
  // cycle of part_ready high.

  int head [BANKS];                                         // query presented, -1 for none
  int wait_count [BANKS];
  int chunks_sent [BANKS];
  int requests [BANKS];
  int due [BANKS][$];                                       // cycles of the prefix words still owed
  int suffix_owed [BANKS];
  int suffix_timer [BANKS];
  int release_timer [BANKS];
  int release_switch [BANKS];
  int ready_since [BANKS];
  int last_high [BANKS];
  int withdrawn [BANKS];
  int passed_over [BANKS];
  int granted_at [MAX_QUERIES];
  int dropped = 0;
  int withdrawals = 0;
  int late_grants = 0;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head[bank]          = -1;
      wait_count[bank]    = 0;
      suffix_owed[bank]   = 0;
      release_timer[bank] = -1;
      passed_over[bank]   = 0;
      withdrawn[bank]     = 0;
      last_high[bank]     = -1000;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always @(posedge clk) begin
      part_valid[bank] <= 1'b0;
      part_data[bank]  <= {LANES{$urandom}};
      if (part_ready[bank]) begin
        last_high[bank] = cycle;
      end

      if (!rst_n) begin
        // a partial that the merge had started on is lost, an untouched one is offered again
        if (head[bank] >= 0 && release_timer[bank] < 0) begin
          if (requests[bank] > 0) begin
            dropped++;
          end else begin
            bank_queue[bank].push_front(head[bank]);
          end
        end
        head[bank]           = -1;
        passed_over[bank]    = 0;
        part_ready[bank]    <= 1'b0;
        due[bank].delete();
        suffix_owed[bank]    = 0;
        release_timer[bank]  = -1;
        withdrawn[bank]      = 0;
        // bank 0 offers a partial in the first cycle after the reset ends
        wait_count[bank]     = (bank == 0) ? 0 : $urandom_range(0, 20);
      end else begin

        // PRESENT
        if (head[bank] < 0 && release_timer[bank] < 0 && bank_queue[bank].size() != 0) begin
          if (wait_count[bank] > 0) begin
            wait_count[bank]--;
          end else begin
            head[bank]        = bank_queue[bank].pop_front();
            chunks_sent[bank] = 0;
            requests[bank]    = 0;
            ready_since[bank] = cycle;
            part_ready[bank] <= 1'b1;
          end
        end

        // WITHDRAW AND OFFER AGAIN
        if (head[bank] >= 0 && requests[bank] == 0 && release_timer[bank] < 0 && !part_req[bank]) begin
          if (withdrawn[bank] > 0) begin
            withdrawn[bank]--;
            if (withdrawn[bank] == 0) begin
              ready_since[bank] = cycle;
              part_ready[bank] <= 1'b1;
            end
          end else if (part_ready[bank] && $urandom_range(1, 100) <= withdraw_percent) begin
            withdrawn[bank] = $urandom_range(1, 40);
            withdrawals++;
            part_ready[bank] <= 1'b0;
          end
        end

        // REQUEST
        if (part_req[bank]) begin
          if (head[bank] < 0 || release_timer[bank] >= 0) begin
            fail($sformatf("part_req to bank %0d without a partial", bank));
          end else if (requests[bank] == CHUNKS) begin
            fail($sformatf("part_req to bank %0d beyond the last chunk", bank));
          end else begin
            if (requests[bank] == 0) begin
              if (cycle - last_high[bank] > first_request_limit) begin
                fail($sformatf("first part_req to bank %0d %0d cycles after part_ready fell", bank,
                               cycle - last_high[bank]));
              end
              if (!part_ready[bank]) begin
                late_grants++;
              end
              // a withdrawn partial that the merge took is served in full, with part_ready low
              withdrawn[bank] = 0;
              granted_at[head[bank]] = cycle;
              for (int other = 0; other < BANKS; other++) begin
                if (other != bank && head[other] >= 0 && release_timer[other] < 0 && withdrawn[other] == 0
                    && ready_since[other] + 4 <= cycle) begin
                  passed_over[other]++;
                  if (passed_over[other] >= BANKS) begin
                    fail($sformatf("bank %0d passed over %0d times", other, passed_over[other]));
                  end
                end
              end
              passed_over[bank] = 0;
            end
            requests[bank]++;
            due[bank].push_back(cycle + latency);
          end
        end

        // REPLY
        if (suffix_owed[bank] != 0) begin
          if (due[bank].size() != 0 && due[bank][0] == cycle + 1) begin
            fail($sformatf("bench: bank %0d replies overlap, latency too short for the word gap", bank));
          end
          if (suffix_timer[bank] > 0) begin
            suffix_timer[bank]--;
          end else begin
            part_valid[bank] <= 1'b1;
            part_data[bank]  <= chunk_word(head[bank], F_ACC_S, chunks_sent[bank]);
            suffix_owed[bank] = 0;
            chunks_sent[bank]++;
          end
        end else if (due[bank].size() != 0 && due[bank][0] == cycle + 1) begin
          void'(due[bank].pop_front());
          part_valid[bank] <= 1'b1;
          part_data[bank]  <= chunk_word(head[bank], F_ACC_P, chunks_sent[bank]);
          suffix_owed[bank] = 1;
          suffix_timer[bank] = $urandom_range(0, word_gap_max);
        end

        // RELEASE
        if (part_release[bank]) begin
          if (head[bank] < 0 || chunks_sent[bank] != CHUNKS || suffix_owed[bank] != 0) begin
            fail($sformatf("part_release to bank %0d after %0d chunks", bank, chunks_sent[bank]));
          end else begin
            expect_queue[bank].push_back(head[bank]);
            release_timer[bank]  = $urandom_range(1, 6);
            release_switch[bank] = ($urandom_range(1, 100) <= switch_percent) ? 1 : 0;
          end
        end else if (release_timer[bank] > 0) begin
          release_timer[bank]--;
        end else if (release_timer[bank] == 0) begin
          release_timer[bank] = -1;
          if (release_switch[bank] != 0 && bank_queue[bank].size() != 0) begin
            head[bank]        = bank_queue[bank].pop_front();
            chunks_sent[bank] = 0;
            requests[bank]    = 0;
            ready_since[bank] = cycle;
            part_ready[bank] <= 1'b1;
          end else begin
            head[bank]        = -1;
            part_ready[bank] <= 1'b0;
            passed_over[bank] = 0;
            wait_count[bank]  = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 60);
          end
        end
      end

      // HEADER, random while no partial is offered
      if (head[bank] >= 0) begin
        part_tag[bank]   <= TAG_W'(query_word[head[bank]][F_TAG]);
        part_t0[bank]    <= 8'(query_word[head[bank]][F_T0]);
        part_empty[bank] <= query_word[head[bank]][F_EMPTY][0];
        part_m_p[bank]   <= query_word[head[bank]][F_M_P];
        part_l_p[bank]   <= query_word[head[bank]][F_L_P];
        part_m_s[bank]   <= query_word[head[bank]][F_M_S];
        part_l_s[bank]   <= query_word[head[bank]][F_L_S];
      end else begin
        part_tag[bank]   <= TAG_W'($urandom);
        part_t0[bank]    <= 8'($urandom);
        part_empty[bank] <= 1'($urandom);
        part_m_p[bank]   <= $urandom;
        part_l_p[bank]   <= $urandom;
        part_m_s[bank]   <= $urandom;
        part_l_s[bank]   <= $urandom;
      end
    end
  end

  // ===================================================================
  // REQUEST RULES
  // ===================================================================

  int last_request = -1000;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(part_req) > 1) begin
        fail($sformatf("part_req %b names more than one bank", part_req));
      end
      if (part_req != '0) begin
        if (cycle - last_request < REQUEST_GAP) begin
          fail($sformatf("part_req %0d cycles after the previous one", cycle - last_request));
        end
        last_request = cycle;
      end
      if ($countones(part_release) > 1) begin
        fail("part_release names more than one bank");
      end
    end
  end

  // ===================================================================
  // RESULT SINK
  // ===================================================================

  int                    beat = 0;
  logic [15:0]           element [DIM];
  logic [TAG_W-1:0]      first_tid;
  logic [RES_USER_W-1:0] first_tuser;
  int                    delivered = 0;
  int                    nan_results = 0;
  int                    ev_result_count = 0;
  int                    ev_nan_count = 0;
  int                    latency_low = 1 << 30;
  int                    latency_high = 0;
  int                    result_valid_since = -1;
  logic                  held = 1'b0;
  logic [BEAT_W-1:0]     held_data;
  logic                  held_last;
  logic [TAG_W-1:0]      held_tid;
  logic [RES_USER_W-1:0] held_tuser;

  always @(posedge clk) begin
    res_tready <= ($urandom_range(1, 100) <= ready_percent);
  end

  // A pulse in the cycle before a reset edge still counts
  always @(posedge clk) begin
    if (ev_result) begin
      ev_result_count++;
    end
    if (ev_nan) begin
      ev_nan_count++;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat = 0;
      held = 1'b0;
      result_valid_since = -1;
      for (int bank = 0; bank < BANKS; bank++) begin
        dropped += expect_queue[bank].size();
        expect_queue[bank].delete();
      end
    end else begin
      // a stalled beat must hold still
      if (held) begin
        if (!res_tvalid || res_tdata !== held_data || res_tlast !== held_last
            || res_tid !== held_tid || res_tuser !== held_tuser) begin
          fail("result beat changed while stalled");
        end
      end
      held       = res_tvalid && !res_tready;
      held_data  = res_tdata;
      held_last  = res_tlast;
      held_tid   = res_tid;
      held_tuser = res_tuser;

      if (res_tvalid && result_valid_since < 0) begin
        result_valid_since = cycle;
      end

      if (merge_idle && (res_tvalid || merge_valid)) begin
        fail("merge_idle high with a result in progress");
      end

      if (res_tvalid && res_tready) begin
        if (beat == 0) begin
          first_tid   = res_tid;
          first_tuser = res_tuser;
        end else if (res_tid !== first_tid || res_tuser !== first_tuser) begin
          fail("TID or TUSER changed within a result");
        end
        if (res_tlast !== (beat == 3)) begin
          fail($sformatf("TLAST %b on beat %0d", res_tlast, beat));
        end
        for (int index = 0; index < BEAT_W / 16; index++) begin
          element[beat * (BEAT_W / 16) + index] = res_tdata[16*index +: 16];
        end
        beat++;
        if (beat == 4) begin
          check_result();
          beat = 0;
          result_valid_since = -1;
        end
      end
    end
  end

  task automatic check_result();
    int bank;
    int query;
    int latency;
    bank = int'(first_tuser[10:9]);
    if (expect_queue[bank].size() == 0) begin
      fail($sformatf("result for bank %0d with no partial released", bank));
      return;
    end
    query = expect_queue[bank].pop_front();
    if (first_tid !== TAG_W'(query_word[query][F_TAG])) begin
      fail($sformatf("query %0d: TID %02x, want %02x", query, first_tid, query_word[query][F_TAG]));
    end
    if (first_tuser !== {query_word[query][F_STATUS][7:0], query_word[query][F_T0][7:0]}) begin
      fail($sformatf("query %0d: TUSER %04x, want %02x%02x", query, first_tuser,
                     query_word[query][F_STATUS][7:0], query_word[query][F_T0][7:0]));
    end
    for (int d = 0; d < DIM; d++) begin
      if (element[d] !== query_word[query][F_OUT + d][15:0]) begin
        fail($sformatf("query %0d element %0d: %04x, want %04x", query, d, element[d],
                       query_word[query][F_OUT + d][15:0]));
      end
    end
    latency = result_valid_since - granted_at[query];
    latency_low  = (latency < latency_low) ? latency : latency_low;
    latency_high = (latency > latency_high) ? latency : latency_high;
    delivered++;
    nan_results += first_tuser[8] ? 1 : 0;
  endtask

  // ===================================================================
  // RECIPROCAL STEPS
  // ===================================================================

  // The Newton steps correct a wrong seed entry, so L, r0, r1 and r2 are
  // checked inside the merge against the model's trace.
  int current = -1;
  int steps_checked = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst_n && part_req[bank] && head[bank] >= 0 && requests[bank] == 0) begin
        current = head[bank];
      end
    end
    if (rst_n && current >= 0 && u_merge.fma_valid) begin
      case (u_merge.fma_op)
        u_merge.OP_SUM: begin
          check_step("L", u_merge.fma_result, query_word[current][F_SUM]);
          check_step("r0", u_merge.recip_seed(u_merge.fma_result), query_word[current][F_SUM + 1]);
        end
        u_merge.OP_R1: check_step("r1", u_merge.fma_result, query_word[current][F_SUM + 2]);
        u_merge.OP_R2: check_step("r2", u_merge.fma_result, query_word[current][F_SUM + 3]);
        default: ;
      endcase
    end
  end

  task automatic check_step(string name, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("query %0d: %s %08x, want %08x", current, name, got, want));
    end
    steps_checked++;
  endtask

  // ===================================================================
  // RESET AND END
  // ===================================================================

  initial begin
    int idle_cycles;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // a mid-run reset of the minimum length, then a check that the ports went quiet
    if (reset_at > 0) begin
      wait (cycle >= reset_at);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (16) begin
        @(negedge clk);
        if (res_tvalid || part_req != '0 || part_release != '0 || merge_valid) begin
          fail("port active during reset");
        end
      end
      rst_n = 1'b1;
    end

    idle_cycles = 0;
    while (idle_cycles < 200 && cycle < 2_000_000) begin
      @(negedge clk);
      if (delivered + dropped == query_count && merge_idle) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
    end

    if (delivered + dropped != query_count) begin
      fail($sformatf("%0d results delivered and %0d dropped of %0d", delivered, dropped, query_count));
    end
    if (ev_result_count != delivered || ev_nan_count != nan_results) begin
      fail($sformatf("ev_result %0d ev_nan %0d, want %0d and %0d", ev_result_count, ev_nan_count,
                     delivered, nan_results));
    end
    if (!merge_idle || !egress_free) begin
      fail("merge not idle at the end");
    end
    if (reset_at > 0 && reset_must_drop != 0 && dropped == 0) begin
      fail("the reset dropped nothing, so it did not land mid-traffic");
    end
    $display("FIGURE merge_cycles_min %0d", latency_low);
    $display("FIGURE merge_cycles_max %0d", latency_high);
    $display("FIGURE withdrawals %0d", withdrawals);
    $display("FIGURE late_grants %0d", late_grants);
    if (errors == 0 && delivered > 0) begin
      $display("PASS top_merge: %0d results (%0d NaN), %0d dropped by reset, %0d reciprocal steps, %0d cycles",
               delivered, nan_results, dropped, steps_checked, cycle);
    end else begin
      $display("FAIL top_merge: %0d errors, %0d results", errors, delivered);
      $fatal(1);
    end
    $finish;
  end

endmodule
