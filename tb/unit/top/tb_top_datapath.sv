`timescale 1ns / 1ps

module tb_top_datapath;
  import attn_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;
  always #1.0 hclk = ~hclk;
  always #10.0 tck = ~tck;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STREAMS
  logic                    fill_tvalid = 1'b0;
  logic                    fill_tready;
  logic [BEAT_W-1:0]       fill_tdata = '0;
  logic                    fill_tlast = 1'b0;
  logic [FILL_DEST_W-1:0]  fill_tdest = '0;
  logic                    query_tvalid = 1'b0;
  logic                    query_tready;
  logic [BEAT_W-1:0]       query_tdata = '0;
  logic [1:0]              query_tdest = '0;
  logic [TAG_W-1:0]        query_tid = '0;
  logic [QUERY_USER_W-1:0] query_tuser = '0;

  // DUT WIRING
  logic                   core_sync_n;
  logic                   core_rst_n;
  logic                   prefix_loaded;
  logic                   prefix_batch;
  logic                   prefix_fill_open;
  logic [3:0]             prefix_we;
  logic [7:0]             prefix_addr;
  logic                   prefix_drained;
  logic                   dispatch_pending;
  logic                   order_push;
  logic [1:0]             order_bank;
  logic                   fill_idle;
  logic                   dispatch_idle;
  logic [BANKS-1:0]       fill_valid;
  logic                   fill_kv;
  logic [7:0]             fill_addr;
  logic                   fill_last;
  logic [BEAT_W-1:0]      fill_data;
  logic [BANKS-1:0]       fill_credit;
  logic [BANKS-1:0][7:0]  fill_k_limit;
  logic [BANKS-1:0][7:0]  fill_v_limit;
  logic [BANKS-1:0]       query_valid;
  logic                   query_half;
  logic [BEAT_W-1:0]      query_data;
  logic [TAG_W-1:0]       query_tag;
  logic [LEN_W-1:0]       query_len;
  logic [BANKS-1:0]       query_credit;
  logic [BANKS-1:0]       prefix_done;
  logic                   ev_query;
  logic                   ev_query_len;
  logic                   ev_fill_order;
  logic                   ev_prefix_loaded;
  logic                   r1_valid;
  logic [7:0]             r1_token;
  logic [CHUNK_IDX_W-1:0] r1_chunk;
  logic [CHUNK_W-1:0]     r1_k_data;
  logic [CHUNK_W-1:0]     r1_v_data;
  logic                   bc_valid;
  logic [7:0]             bc_token;
  logic [CHUNK_IDX_W-1:0] bc_chunk;
  logic [CHUNK_W-1:0]     bc_k_data;
  logic [CHUNK_W-1:0]     bc_v_data;
  logic                   mbist_active = 1'b0;
  logic                   mbist_clear = 1'b0;
  logic                   mbist_en = 1'b0;
  logic                   mbist_we = 1'b0;
  logic                   mbist_re = 1'b0;
  logic [7:0]             mbist_addr = '0;
  logic                   mbist_data = 1'b0;
  logic                   mbist_checker = 1'b0;
  logic [3:0]             mbist_err;

  top_reset u_reset (
    .clk         (clk),
    .hclk        (hclk),
    .tck         (tck),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .trst_n      (trst_n),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .hclk_rst_n  (),
    .tck_rst_n   ()
  );

  top_fill u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_sync_n      (core_sync_n),
    .test_mode        (test_mode),
    .mbist_active     (mbist_active),
    .mbist_clear      (mbist_clear),
    .fill_tvalid      (fill_tvalid),
    .fill_tready      (fill_tready),
    .fill_tdata       (fill_tdata),
    .fill_tlast       (fill_tlast),
    .fill_tdest       (fill_tdest),
    .prefix_drained   (prefix_drained),
    .dispatch_pending (dispatch_pending),
    .order_push       (order_push),
    .order_bank       (order_bank),
    .prefix_loaded    (prefix_loaded),
    .prefix_batch     (prefix_batch),
    .prefix_fill_open (prefix_fill_open),
    .prefix_we        (prefix_we),
    .prefix_addr      (prefix_addr),
    .fill_valid       (fill_valid),
    .fill_kv          (fill_kv),
    .fill_addr        (fill_addr),
    .fill_last        (fill_last),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .fill_k_limit     (fill_k_limit),
    .fill_v_limit     (fill_v_limit),
    .ev_fill_order    (ev_fill_order),
    .ev_prefix_loaded (ev_prefix_loaded),
    .idle             (fill_idle)
  );

  top_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_sync_n      (core_sync_n),
    .test_mode        (test_mode),
    .mbist_active     (mbist_active),
    .query_tvalid     (query_tvalid),
    .query_tready     (query_tready),
    .query_tdata      (query_tdata),
    .query_tdest      (query_tdest),
    .query_tid        (query_tid),
    .query_tuser      (query_tuser),
    .prefix_loaded    (prefix_loaded),
    .prefix_batch     (prefix_batch),
    .dispatch_pending (dispatch_pending),
    .prefix_drained   (prefix_drained),
    .query_valid      (query_valid),
    .query_half       (query_half),
    .query_data       (query_data),
    .query_tag        (query_tag),
    .query_len        (query_len),
    .query_credit     (query_credit),
    .prefix_done      (prefix_done),
    .order_push       (order_push),
    .order_bank       (order_bank),
    .ev_query         (ev_query),
    .ev_query_len     (ev_query_len),
    .idle             (dispatch_idle)
  );

  top_prefix u_prefix (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .prefix_loaded (prefix_loaded),
    .mbist_active  (mbist_active),
    .write_en      (prefix_we),
    .write_addr    (prefix_addr),
    .write_data    (fill_data),
    .r1_valid      (r1_valid),
    .r1_token      (r1_token),
    .r1_chunk      (r1_chunk),
    .r1_k_data     (r1_k_data),
    .r1_v_data     (r1_v_data),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_err     (mbist_err)
  );

  top_broadcast u_broadcast (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .r1_valid  (r1_valid),
    .r1_token  (r1_token),
    .r1_chunk  (r1_chunk),
    .r1_k_data (r1_k_data),
    .r1_v_data (r1_v_data),
    .bc_valid  (bc_valid),
    .bc_token  (bc_token),
    .bc_chunk  (bc_chunk),
    .bc_k_data (bc_k_data),
    .bc_v_data (bc_v_data)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // FILL DRIVER
  typedef struct {
    logic [FILL_DEST_W-1:0] dest;
    logic                   last;
    logic [BEAT_W-1:0]      data;
  } fill_beat_t;

  typedef struct {
    logic              kv;
    logic [7:0]        addr;
    logic              last;
    logic [BEAT_W-1:0] data;
  } bank_beat_t;

  // The handshake of the last edge decides whether a driver may move on.
  logic fill_tready_seen = 1'b0;
  logic query_tready_seen = 1'b0;

  fill_beat_t fill_queue [$];
  bank_beat_t bank_fill_expected [BANKS][$];
  int         fill_gap_percent = 0;
  int         fill_accepted = 0;

  logic [511:0] pending_k [PREFIX_TOKENS];
  logic [511:0] pending_v [PREFIX_TOKENS];
  logic [511:0] loaded_k [PREFIX_TOKENS];
  logic [511:0] loaded_v [PREFIX_TOKENS];

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] beat;
    for (int w = 0; w < BEAT_W / 32; w++) begin
      beat[32*w +: 32] = $urandom;
    end
    return beat;
  endfunction

  task automatic fill_packet(input logic prefix, input logic batch, input logic kv,
                             input logic [1:0] bank, input int beats);
    fill_beat_t beat;
    bank_beat_t expected;
    for (int b = 0; b < beats; b++) begin
      beat.dest = {prefix, batch, kv, bank};
      beat.last = (b == beats - 1);
      beat.data = random_beat();
      fill_queue.push_back(beat);
      if (prefix) begin
        if (kv) begin
          pending_v[b >> 1][256 * (b & 1) +: 256] = beat.data;
        end else begin
          pending_k[b >> 1][256 * (b & 1) +: 256] = beat.data;
        end
      end else begin
        expected.kv   = kv;
        expected.addr = 8'(b);
        expected.last = beat.last;
        expected.data = beat.data;
        bank_fill_expected[bank].push_back(expected);
      end
    end
  endtask

  always @(posedge clk) begin
    if (fill_tvalid && fill_tready) begin
      void'(fill_queue.pop_front());
      fill_accepted++;
    end
  end

  always @(negedge clk) begin
    if (!fill_tvalid || fill_tready_seen) begin
      if (fill_queue.size() > 0 && ($urandom_range(99) >= fill_gap_percent)) begin
        fill_tvalid <= 1'b1;
        fill_tdest  <= fill_queue[0].dest;
        fill_tlast  <= fill_queue[0].last;
        fill_tdata  <= fill_queue[0].data;
      end else begin
        fill_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    fill_tready_seen  <= fill_tvalid && fill_tready;
    query_tready_seen <= query_tvalid && query_tready;
  end

  // QUERY DRIVER
  typedef struct {
    logic [1:0]              dest;
    logic [TAG_W-1:0]        tag;
    logic [QUERY_USER_W-1:0] user;
    logic [BEAT_W-1:0]       data;
  } query_beat_t;

  typedef struct {
    logic              half;
    logic [TAG_W-1:0]  tag;
    logic [LEN_W-1:0]  len;
    logic [BEAT_W-1:0] data;
  } bank_query_t;

  query_beat_t query_queue [$];
  bank_query_t bank_query_expected [BANKS][$];
  int          queries_accepted = 0;
  int          query_gap_percent = 30;

  task automatic send_query(input logic [1:0] bank, input logic [7:0] tag, input logic batch,
                            input logic [7:0] length);
    query_beat_t beat;
    bank_query_t expected;
    for (int h = 0; h < 2; h++) begin
      beat.dest = bank;
      beat.tag  = tag;
      beat.user = {batch, length};
      beat.data = random_beat();
      query_queue.push_back(beat);
      expected.half = h[0];
      expected.tag  = tag;
      expected.len  = (length > 8'd128) ? 8'd128 : length;
      expected.data = beat.data;
      bank_query_expected[bank].push_back(expected);
    end
  endtask

  always @(posedge clk) begin
    if (query_tvalid && query_tready) begin
      void'(query_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (!query_tvalid || query_tready_seen) begin
      if (query_queue.size() > 0 && ($urandom_range(99) >= query_gap_percent)) begin
        query_tvalid <= 1'b1;
        query_tdest  <= query_queue[0].dest;
        query_tid    <= query_queue[0].tag;
        query_tuser  <= query_queue[0].user;
        query_tdata  <= query_queue[0].data;
      end else begin
        query_tvalid <= 1'b0;
      end
    end
  end

  // BANK RESPONDER
  // Fill credits come back in order, each 3 to 12 cycles after its beat. A
  // query's prefix pass ends prefix_delay cycles after its second beat and its
  // queue entry frees later still. The limits are set by the test.
  int  fill_credit_at [BANKS][$];
  int  prefix_delay = 200;
  int  prefix_done_at [BANKS][$];
  int  credit_at [BANKS][$];
  int  bank_outstanding [BANKS];
  int  passes_open [BANKS];
  bit  store_drained [BANKS][2];
  bit  store_closed [BANKS][2];
  bit  hold_prefix_done = 1'b0;
  logic [7:0] k_limit [BANKS];
  logic [7:0] v_limit [BANKS];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      k_limit[b] = 8'd128;
      v_limit[b] = 8'd128;
      bank_outstanding[b] = 0;
      passes_open[b] = 0;
      store_drained[b] = '{1'b1, 1'b1};
      store_closed[b] = '{1'b0, 1'b0};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_k_limit[b] = k_limit[b];
      fill_v_limit[b] = v_limit[b];
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      prefix_done[b]  <= 1'b0;
      query_credit[b] <= 1'b0;
      fill_credit[b]  <= 1'b0;

      if (!core_rst_n) begin
        bank_outstanding[b] = 0;
        passes_open[b] = 0;
        prefix_done_at[b].delete();
        credit_at[b].delete();
        fill_credit_at[b].delete();
      end

      if (fill_credit[b]) begin
        bank_outstanding[b]--;
      end
      if (fill_credit_at[b].size() > 0 && fill_credit_at[b][0] <= cycle) begin
        void'(fill_credit_at[b].pop_front());
        fill_credit[b] <= 1'b1;
      end
      if (bank_outstanding[b] == 0) begin
        store_drained[b] = '{1'b1, 1'b1};
      end

      if (fill_valid[b]) begin
        bank_beat_t expected;
        if (bank_fill_expected[b].size() == 0) begin
          fail($sformatf("bank %0d got an unexpected fill beat", b));
        end else begin
          expected = bank_fill_expected[b].pop_front();
          if (fill_kv !== expected.kv || fill_addr !== expected.addr
              || fill_last !== expected.last || fill_data !== expected.data) begin
            fail($sformatf("bank %0d fill beat kv %0d addr %0d differs from kv %0d addr %0d",
                           b, fill_kv, fill_addr, expected.kv, expected.addr));
          end
        end
        if (bank_outstanding[b] >= 4) begin
          fail($sformatf("bank %0d got a fill beat without a credit", b));
        end
        if ({1'b0, fill_addr[7:1]} >= (fill_kv ? v_limit[b] : k_limit[b])) begin
          fail($sformatf("bank %0d fill token %0d beyond its limit", b, fill_addr[7:1]));
        end
        if (fill_addr == 8'd0 && store_closed[b][fill_kv] && !store_drained[b][fill_kv]) begin
          fail($sformatf("bank %0d store %0d started before every credit came back", b, fill_kv));
        end
        if (fill_last) begin
          store_closed[b][fill_kv] = 1'b1;
          store_drained[b][fill_kv] = 1'b0;
        end
        bank_outstanding[b]++;
        begin
          int return_at;
          return_at = cycle + 3 + $urandom_range(9);
          if (fill_credit_at[b].size() > 0 && return_at <= fill_credit_at[b][$]) begin
            return_at = fill_credit_at[b][$] + 1;
          end
          fill_credit_at[b].push_back(return_at);
        end
      end

      if (query_valid[b]) begin
        bank_query_t expected;
        if (bank_query_expected[b].size() == 0) begin
          fail($sformatf("bank %0d got an unexpected query beat", b));
        end else begin
          expected = bank_query_expected[b].pop_front();
          if (query_half !== expected.half || query_tag !== expected.tag
              || query_len !== expected.len || query_data !== expected.data) begin
            fail($sformatf("bank %0d query beat half %0d tag %0d len %0d differs from %0d %0d %0d",
                           b, query_half, query_tag, query_len, expected.half, expected.tag,
                           expected.len));
          end
        end
        if (query_half) begin
          queries_accepted++;
          passes_open[b]++;
          prefix_done_at[b].push_back(cycle + prefix_delay);
          credit_at[b].push_back(cycle + prefix_delay + 40);
        end
      end

      if (!hold_prefix_done && prefix_done_at[b].size() > 0 && prefix_done_at[b][0] <= cycle) begin
        void'(prefix_done_at[b].pop_front());
        prefix_done[b] <= 1'b1;
        passes_open[b]--;
      end
      if (credit_at[b].size() > 0 && credit_at[b][0] <= cycle) begin
        void'(credit_at[b].pop_front());
        query_credit[b] <= 1'b1;
      end
    end
  end

  // BROADCAST CHECKS
  // The address register holds a chunk's token and index at cycle t, and R2
  // must present them at cycle t + 3 so that the bank operand register takes
  // them on the fourth edge.
  logic       address_valid [4];
  logic [7:0] address_token [4];
  logic [7:0] address_chunk [4];
  int         broadcast_chunks = 0;
  logic       last_bc_valid = 1'b0;
  logic [7:0] last_bc_token;
  logic [7:0] last_bc_chunk;

  always @(posedge clk) begin
    for (int i = 3; i > 0; i--) begin
      address_valid[i] = address_valid[i-1];
      address_token[i] = address_token[i-1];
      address_chunk[i] = address_chunk[i-1];
    end
    address_valid[0] = u_prefix.ring_valid;
    address_token[0] = u_prefix.ring_token;
    address_chunk[0] = 8'(u_prefix.ring_chunk);

    if (core_rst_n && (bc_valid !== address_valid[3])) begin
      fail("bc_valid is not four edges behind the address register");
    end
    if (bc_valid) begin
      logic [7:0] v_token;
      broadcast_chunks++;
      v_token = bc_token - 8'(V_LAG);
      if (bc_token !== address_token[3] || 8'(bc_chunk) !== address_chunk[3]) begin
        fail("bc_token or bc_chunk is not four edges behind the address register");
      end
      if (bc_k_data !== loaded_k[bc_token][CHUNK_W*bc_chunk +: CHUNK_W]) begin
        fail($sformatf("bc_k_data wrong at token %0d chunk %0d", bc_token, bc_chunk));
      end
      if (bc_v_data !== loaded_v[v_token][CHUNK_W*bc_chunk +: CHUNK_W]) begin
        fail($sformatf("bc_v_data wrong at token %0d chunk %0d", bc_token, bc_chunk));
      end
      if (last_bc_valid) begin
        logic [7:0] next_chunk;
        logic [7:0] next_token;
        next_chunk = (last_bc_chunk == 8'(CHUNKS - 1)) ? 8'd0 : last_bc_chunk + 8'd1;
        next_token = (last_bc_chunk == 8'(CHUNKS - 1)) ? last_bc_token + 8'd1 : last_bc_token;
        if (8'(bc_chunk) !== next_chunk || bc_token !== next_token) begin
          fail("ring order broken");
        end
      end else if (bc_token !== 8'd0 || bc_chunk !== '0) begin
        fail("ring did not start at token 0, chunk 0");
      end
    end
    last_bc_valid = bc_valid;
    last_bc_token = bc_token;
    last_bc_chunk = 8'(bc_chunk);
  end

  // The expected prefix changes when the load completes. Reads already in the
  // pipeline at that point still see the old content.
  always @(posedge clk) begin
    if (ev_prefix_loaded) begin
      for (int t = 0; t < PREFIX_TOKENS; t++) begin
        loaded_k[t] = pending_k[t];
        loaded_v[t] = pending_v[t];
      end
    end
  end

  // REFILL CHECKS
  int refill_open_at = -1;

  always @(posedge clk) begin
    if (prefix_fill_open && refill_open_at < 0) begin
      refill_open_at = cycle;
      for (int b = 0; b < BANKS; b++) begin
        if (passes_open[b] != 0) begin
          fail($sformatf("prefix refill opened while bank %0d has %0d prefix passes open",
                         b, passes_open[b]));
        end
      end
    end
    if (!prefix_fill_open) begin
      refill_open_at = -1;
    end
    if (prefix_fill_open && refill_open_at >= 0 && cycle > refill_open_at + 4 && bc_valid) begin
      fail("broadcast still running during the prefix refill");
    end
  end

  // EVENT COUNTERS
  int count_fill_order = 0;
  int count_query_len = 0;
  int count_query = 0;
  int count_prefix_loaded = 0;

  always @(posedge clk) begin
    count_fill_order    += int'(ev_fill_order);
    count_query_len     += int'(ev_query_len);
    count_query         += int'(ev_query);
    count_prefix_loaded += int'(ev_prefix_loaded);
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fill_empty(input int limit);
    int start;
    start = cycle;
    while (fill_queue.size() > 0 || fill_tvalid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("fill stream stalled");
        return;
      end
    end
  endtask

  task automatic wait_queries_empty(input int limit);
    int start;
    start = cycle;
    while (query_queue.size() > 0 || query_tvalid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("query stream stalled");
        return;
      end
    end
  endtask

  task automatic wait_bank_queries(input int limit);
    int start;
    start = cycle;
    for (int b = 0; b < BANKS; b++) begin
      while (bank_query_expected[b].size() > 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail("query beats never reached their bank");
          return;
        end
      end
    end
  endtask

  task automatic expect_true(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic check_banks_drained();
    for (int b = 0; b < BANKS; b++) begin
      if (bank_fill_expected[b].size() != 0) begin
        fail($sformatf("bank %0d still owed %0d fill beats", b, bank_fill_expected[b].size()));
      end
      if (bank_query_expected[b].size() != 0) begin
        fail($sformatf("bank %0d still owed %0d query beats", b, bank_query_expected[b].size()));
      end
    end
  endtask

  task automatic prefix_fill(input logic batch);
    fill_packet(1'b1, batch, 1'b0, 2'd0, 2 * PREFIX_TOKENS);
    fill_packet(1'b1, batch, 1'b1, 2'd0, 2 * PREFIX_TOKENS);
  endtask

  task automatic mbist_op(input logic write, input logic [7:0] address, input logic background,
                          input logic checkerboard);
    @(negedge clk);
    mbist_we      = write;
    mbist_re      = !write;
    mbist_addr    = address;
    mbist_data    = background;
    mbist_checker = checkerboard;
    @(negedge clk);
    mbist_we = 1'b0;
    mbist_re = 1'b0;
  endtask

  // MBIST ERROR TIMING
  int read_cycle [$];
  int mbist_errors_seen = 0;

  always @(posedge clk) begin
    if (mbist_en && mbist_re) begin
      read_cycle.push_back(cycle);
    end
    if (|mbist_err) begin
      mbist_errors_seen++;
    end
  end

  // TEST SEQUENCE
  initial begin
    int start;
    int accepted_before;

    // Reset with both stream ports asked for a transfer
    fill_packet(1'b1, 1'b0, 1'b0, 2'd0, 2);
    repeat (20) begin
      @(posedge clk);
      expect_true(!fill_tready && !query_tready, "TREADY high during reset");
    end
    fill_queue.delete();
    @(negedge clk);
    fill_tvalid = 1'b0;
    rst_n = 1'b1;
    while (!core_rst_n) begin
      @(posedge clk);
      expect_true(!fill_tready && !query_tready, "TREADY high before the reset ends");
    end
    expect_true(!fill_tready && !query_tready, "TREADY high in the first cycle after reset");
    @(posedge clk);
    expect_true(fill_tready && query_tready, "TREADY low after reset");

    // Prefix fill at full rate, batch 0
    $display("TEST prefix fill");
    start = cycle;
    prefix_fill(1'b0);
    wait_fill_empty(3000);
    wait (prefix_loaded);
    $display("  1024 beats taken in %0d cycles", cycle - start);
    expect_true(cycle - start < 1024 + 16, "prefix fill slower than one beat a cycle");
    expect_true(prefix_batch == 1'b0, "wrong batch after the first load");
    wait_cycles(2 * PREFIX_TOKENS * CHUNKS + 40);
    expect_true(broadcast_chunks >= 2 * PREFIX_TOKENS * CHUNKS, "ring did not run twice round");

    // Queries with suffix fills, random gaps on the fill stream
    $display("TEST queries and suffix fills");
    fill_gap_percent = 30;
    send_query(2'd0, 8'h10, 1'b0, 8'd3);
    send_query(2'd1, 8'h11, 1'b0, 8'd0);
    send_query(2'd2, 8'h12, 1'b0, 8'd200);
    send_query(2'd1, 8'h13, 1'b0, 8'd1);
    send_query(2'd3, 8'h14, 1'b0, 8'd128);
    wait_queries_empty(500);
    wait_cycles(20);
    fill_packet(1'b0, 1'b0, 1'b0, 2'd0, 6);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd0, 6);
    fill_packet(1'b0, 1'b0, 1'b0, 2'd2, 256);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd2, 256);
    fill_packet(1'b0, 1'b0, 1'b0, 2'd1, 2);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd1, 2);
    fill_packet(1'b0, 1'b0, 1'b0, 2'd3, 256);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd3, 256);
    wait_fill_empty(10000);
    wait_cycles(20);
    check_banks_drained();
    expect_true(count_query == 5, "ev_query count");
    expect_true(count_query_len == 1, "ev_query_len count");
    expect_true(count_fill_order == 0, "ev_fill_order raised on ordered fills");

    // A suffix packet waits until its query is accepted, and a limit holds it back
    $display("TEST suffix waits for its query and its limit");
    k_limit[1] = 8'd1;
    fill_packet(1'b0, 1'b0, 1'b0, 2'd1, 8);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd1, 8);
    wait_cycles(100);
    expect_true(bank_fill_expected[1].size() == 16, "suffix fill sent before its query");
    send_query(2'd1, 8'h20, 1'b0, 8'd4);
    wait_cycles(100);
    expect_true(bank_fill_expected[1].size() == 14, "fill went past the K limit");
    k_limit[1] = 8'd128;
    wait_fill_empty(1000);
    wait_cycles(20);
    check_banks_drained();

    // Back-to-back packets to one bank wait for the credits of the last packet
    $display("TEST back-to-back suffix packets");
    fill_gap_percent = 0;
    send_query(2'd0, 8'h28, 1'b0, 8'd1);
    send_query(2'd0, 8'h29, 1'b0, 8'd2);
    wait_queries_empty(200);
    wait_cycles(10);
    fill_packet(1'b0, 1'b0, 1'b0, 2'd0, 2);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd0, 2);
    fill_packet(1'b0, 1'b0, 1'b0, 2'd0, 4);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd0, 4);
    wait_fill_empty(1000);
    wait_cycles(20);
    check_banks_drained();

    // A suffix packet to a bank other than the oldest query's sets FILL_ORDER
    $display("TEST fill order event");
    send_query(2'd2, 8'h30, 1'b0, 8'd1);
    send_query(2'd3, 8'h31, 1'b0, 8'd1);
    wait_queries_empty(200);
    wait_cycles(10);
    fill_packet(1'b0, 1'b0, 1'b0, 2'd3, 2);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd3, 2);
    fill_packet(1'b0, 1'b0, 1'b0, 2'd2, 2);
    fill_packet(1'b0, 1'b0, 1'b1, 2'd2, 2);
    wait_fill_empty(1000);
    wait_cycles(20);
    check_banks_drained();
    expect_true(count_fill_order == 4, "ev_fill_order count after a swapped suffix order");

    // Query credits: the 33rd query to one bank waits for a returned credit
    $display("TEST query credits");
    prefix_delay = 3000;
    for (int q = 0; q < QUEUE_DEPTH + 1; q++) begin
      send_query(2'd0, 8'(q), 1'b0, 8'd0);
    end
    wait_cycles(400);
    expect_true(bank_query_expected[0].size() == 2, "33rd query dispatched without a credit");
    wait_bank_queries(4000);
    wait_cycles(10);
    check_banks_drained();

    // New batch: its query waits, the refill waits for every prefix pass
    $display("TEST batch change and refill");
    prefix_delay = 300;
    hold_prefix_done = 1'b1;
    send_query(2'd2, 8'h40, 1'b0, 8'd0);
    send_query(2'd1, 8'h41, 1'b1, 8'd0);
    wait_cycles(50);
    expect_true(bank_query_expected[1].size() == 2, "query of the new batch dispatched early");
    prefix_fill(1'b1);
    wait_cycles(500);
    expect_true(!prefix_fill_open && prefix_loaded, "refill opened with prefix passes open");
    hold_prefix_done = 1'b0;
    wait (ev_prefix_loaded);
    expect_true(prefix_batch == 1'b1, "batch not taken from the new prefix");
    wait_bank_queries(4000);
    wait_cycles(CHUNKS * PREFIX_TOKENS + 20);
    check_banks_drained();

    // MBIST takes the ports, then clears the prefix
    $display("TEST MBIST hold, compare and clear");
    wait_cycles(3000);
    @(negedge clk);
    mbist_active = 1'b1;
    wait_cycles(2);
    expect_true(!fill_tready && !query_tready, "TREADY high while MBIST runs");
    accepted_before = fill_accepted;
    fill_packet(1'b0, 1'b0, 1'b0, 2'd0, 2);
    wait_cycles(4);
    expect_true(!bc_valid, "ring still running under MBIST");
    @(negedge clk);
    mbist_en = 1'b1;
    for (int a = 0; a < 4; a++) begin
      mbist_op(1'b1, 8'(a), 1'b0, 1'b1);
    end
    read_cycle.delete();
    mbist_errors_seen = 0;
    for (int a = 0; a < 4; a++) begin
      mbist_op(1'b0, 8'(a), 1'b0, 1'b1);
    end
    wait_cycles(4);
    expect_true(mbist_errors_seen == 0, "MBIST compare failed on good data");
    mbist_errors_seen = 0;
    for (int a = 0; a < 4; a++) begin
      mbist_op(1'b0, 8'(a), 1'b1, 1'b1);
      expect_true(mbist_err == 4'b0000, "mbist_err one cycle after a bad read");
      @(negedge clk);
      expect_true(mbist_err == 4'b1111, "mbist_err not two cycles after a bad read");
    end
    wait_cycles(4);
    expect_true(mbist_errors_seen == 4, "mbist_err not one cycle per bad read");
    expect_true(fill_accepted == accepted_before, "fill beat accepted under MBIST");
    fill_queue.delete();
    bank_fill_expected[0].delete();
    @(negedge clk);
    fill_tvalid = 1'b0;
    mbist_en = 1'b0;
    mbist_clear = 1'b1;
    @(negedge clk);
    mbist_clear = 1'b0;
    mbist_active = 1'b0;
    wait_cycles(4);
    expect_true(!prefix_loaded && !bc_valid, "prefix still loaded after MBIST");

    // Core reset in mid-fill, then a fill in the first cycle after reset
    $display("TEST reset in mid-traffic");
    fill_gap_percent = 0;
    prefix_fill(1'b0);
    wait_cycles(300);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    repeat (14) begin
      @(posedge clk);
      expect_true(!fill_tready && !query_tready, "TREADY high during the core reset");
    end
    fill_queue.delete();
    @(negedge clk);
    fill_tvalid = 1'b0;
    prefix_fill(1'b1);
    rst_n = 1'b1;
    wait (core_rst_n);
    @(posedge clk);
    expect_true(!prefix_loaded && !prefix_fill_open && !bc_valid, "state left over after reset");
    last_bc_valid = 1'b0;
    wait_fill_empty(3000);
    wait (prefix_loaded);
    expect_true(prefix_batch == 1'b1, "wrong batch after reset and reload");
    wait_cycles(CHUNKS * PREFIX_TOKENS + 20);

    $display("broadcast chunks checked: %0d", broadcast_chunks);
    if (errors == 0) begin
      $display("PASS tb_top_datapath");
    end else begin
      $display("FAIL tb_top_datapath: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_top_datapath: timeout");
    $finish;
  end

endmodule
