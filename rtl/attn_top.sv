// Top level of the attention unit: four query banks, prefix broadcast, merge and control.
module attn_top
  import attn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // KV FILL STREAM
  input  logic                    fill_tvalid,
  output logic                    fill_tready,
  input  logic [BEAT_W-1:0]       fill_tdata,
  input  logic                    fill_tlast,
  input  logic [FILL_DEST_W-1:0]  fill_tdest,

  // QUERY STREAM
  input  logic                    query_tvalid,
  output logic                    query_tready,
  input  logic [BEAT_W-1:0]       query_tdata,
  input  logic                    query_tlast,
  input  logic [1:0]              query_tdest,
  input  logic [TAG_W-1:0]        query_tid,
  input  logic [QUERY_USER_W-1:0] query_tuser,

  // RESULT STREAM
  output logic                    res_tvalid,
  input  logic                    res_tready,
  output logic [BEAT_W-1:0]       res_tdata,
  output logic                    res_tlast,
  output logic [TAG_W-1:0]        res_tid,
  output logic [RES_USER_W-1:0]   res_tuser,

  // AHB-LITE
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,
  output logic                    irq,

  // TAP
  input  logic                    tck,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  input  logic                    trst_n,

  // SCAN
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [31:0]             scan_in,
  output logic [31:0]             scan_out
);

  localparam int BANK_CHAINS = 8;

  // RESETS
  logic core_sync_n;
  logic fill_tready_reg;
  logic query_tready_reg;
  logic res_tvalid_reg;
  logic core_rst_n;
  logic hclk_rst_n;
  logic tck_rst_n;

  // PREFIX AND BROADCAST
  logic                   prefix_loaded;
  logic                   prefix_batch;
  logic                   prefix_fill_open;
  logic [3:0]             prefix_we;
  logic [7:0]             prefix_addr;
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

  // FILL AND DISPATCH
  logic                   prefix_drained;
  logic                   dispatch_pending;
  logic                   prefix_start;
  logic                   open_refill;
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
  logic [BANKS-1:0]       bank_busy;

  // PARTIALS AND MERGE
  logic [BANKS-1:0]              part_ready;
  logic [BANKS-1:0][TAG_W-1:0]   part_tag;
  logic [BANKS-1:0][7:0]         part_t0;
  logic [BANKS-1:0]              part_empty;
  logic [BANKS-1:0][31:0]        part_m_p;
  logic [BANKS-1:0][31:0]        part_l_p;
  logic [BANKS-1:0][31:0]        part_m_s;
  logic [BANKS-1:0][31:0]        part_l_s;
  logic [BANKS-1:0]              part_req;
  logic [BANKS-1:0]              part_valid;
  logic [BANKS-1:0][PART_W-1:0]  part_data;
  logic [BANKS-1:0]              part_release;
  logic                          merge_valid;
  logic [15:0]                   merge_data;
  logic [TAG_W-1:0]              merge_tag;
  logic [7:0]                    merge_t0;
  logic [1:0]                    merge_bank;
  logic                          merge_empty;
  logic                          merge_idle;
  logic                          egress_free;

  // EVENTS
  logic ev_nan;
  logic ev_result;
  logic ev_query;
  logic ev_query_len;
  logic ev_fill_order;
  logic ev_prefix_loaded;

  // REGISTER HANDSHAKE
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq_core;

  // MBIST
  logic             mbist_req;
  logic             mbist_ack;
  logic [31:0]      mbist_status;
  logic             unit_idle;
  logic             mbist_active;
  logic             mbist_clear;
  logic [BANKS-1:0] bank_mbist_start;
  logic [BANKS-1:0] bank_mbist_done;
  logic [BANKS-1:0] bank_mbist_fail;
  logic             mbist_en;
  logic             mbist_we;
  logic             mbist_re;
  logic [7:0]       mbist_addr;
  logic             mbist_data;
  logic             mbist_checker;
  logic [3:0]       mbist_err;

  // SCAN
  logic [BANKS-1:0][BANK_CHAINS-1:0] bank_scan_in;
  logic [BANKS-1:0][BANK_CHAINS-1:0] bank_scan_out;

  // RESET SYNCHRONIZERS
  top_reset u_reset (
    .clk         (clk),
    .hclk        (hclk),
    .tck         (tck),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .trst_n      (trst_n),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .hclk_rst_n  (hclk_rst_n),
    .tck_rst_n   (tck_rst_n)
  );

  // FILL INGRESS
  top_fill u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_sync_n      (core_sync_n),
    .test_mode        (test_mode),
    .mbist_active     (mbist_active),
    .mbist_clear      (mbist_clear),
    .fill_tvalid      (fill_tvalid),
    .fill_tready      (fill_tready_reg),
    .fill_tdata       (fill_tdata),
    .fill_tlast       (fill_tlast),
    .fill_tdest       (fill_tdest),
    .prefix_drained   (prefix_drained),
    .dispatch_pending (dispatch_pending),
    .order_push       (order_push),
    .order_bank       (order_bank),
    .prefix_start     (prefix_start),
    .open_refill      (open_refill),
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

  // QUERY DISPATCH
  top_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_sync_n      (core_sync_n),
    .test_mode        (test_mode),
    .mbist_active     (mbist_active),
    .query_tvalid     (query_tvalid),
    .query_tready     (query_tready_reg),
    .query_tdata      (query_tdata),
    .query_tdest      (query_tdest),
    .query_tid        (query_tid),
    .query_tuser      (query_tuser),
    .prefix_loaded    (prefix_loaded),
    .prefix_batch     (prefix_batch),
    .prefix_start     (prefix_start),
    .open_refill      (open_refill),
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

  // PREFIX STORE AND BROADCAST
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

  // QUERY BANKS
  attn_bank u_bank0 (
    .clk             (clk),
    .ctl_rst_n       (core_rst_n),
    .bc_valid        (bc_valid),
    .bc_token        (bc_token),
    .bc_chunk        (bc_chunk),
    .bc_k_data       (bc_k_data),
    .bc_v_data       (bc_v_data),
    .fill_valid      (fill_valid[0]),
    .fill_kv         (fill_kv),
    .fill_addr       (fill_addr),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[0]),
    .fill_k_limit    (fill_k_limit[0]),
    .fill_v_limit    (fill_v_limit[0]),
    .query_valid     (query_valid[0]),
    .query_half      (query_half),
    .query_data      (query_data),
    .query_tag       (query_tag),
    .query_len       (query_len),
    .query_credit    (query_credit[0]),
    .part_ready      (part_ready[0]),
    .part_tag        (part_tag[0]),
    .part_t0         (part_t0[0]),
    .part_empty      (part_empty[0]),
    .part_m_p        (part_m_p[0]),
    .part_l_p        (part_l_p[0]),
    .part_m_s        (part_m_s[0]),
    .part_l_s        (part_l_s[0]),
    .part_req        (part_req[0]),
    .part_valid      (part_valid[0]),
    .part_data       (part_data[0]),
    .part_release    (part_release[0]),
    .sts_prefix_done (prefix_done[0]),
    .sts_busy        (bank_busy[0]),
    .mbist_start     (bank_mbist_start[0]),
    .mbist_done      (bank_mbist_done[0]),
    .mbist_fail      (bank_mbist_fail[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[0]),
    .scan_out        (bank_scan_out[0])
  );

  attn_bank u_bank1 (
    .clk             (clk),
    .ctl_rst_n       (core_rst_n),
    .bc_valid        (bc_valid),
    .bc_token        (bc_token),
    .bc_chunk        (bc_chunk),
    .bc_k_data       (bc_k_data),
    .bc_v_data       (bc_v_data),
    .fill_valid      (fill_valid[1]),
    .fill_kv         (fill_kv),
    .fill_addr       (fill_addr),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[1]),
    .fill_k_limit    (fill_k_limit[1]),
    .fill_v_limit    (fill_v_limit[1]),
    .query_valid     (query_valid[1]),
    .query_half      (query_half),
    .query_data      (query_data),
    .query_tag       (query_tag),
    .query_len       (query_len),
    .query_credit    (query_credit[1]),
    .part_ready      (part_ready[1]),
    .part_tag        (part_tag[1]),
    .part_t0         (part_t0[1]),
    .part_empty      (part_empty[1]),
    .part_m_p        (part_m_p[1]),
    .part_l_p        (part_l_p[1]),
    .part_m_s        (part_m_s[1]),
    .part_l_s        (part_l_s[1]),
    .part_req        (part_req[1]),
    .part_valid      (part_valid[1]),
    .part_data       (part_data[1]),
    .part_release    (part_release[1]),
    .sts_prefix_done (prefix_done[1]),
    .sts_busy        (bank_busy[1]),
    .mbist_start     (bank_mbist_start[1]),
    .mbist_done      (bank_mbist_done[1]),
    .mbist_fail      (bank_mbist_fail[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[1]),
    .scan_out        (bank_scan_out[1])
  );

  attn_bank u_bank2 (
    .clk             (clk),
    .ctl_rst_n       (core_rst_n),
    .bc_valid        (bc_valid),
    .bc_token        (bc_token),
    .bc_chunk        (bc_chunk),
    .bc_k_data       (bc_k_data),
    .bc_v_data       (bc_v_data),
    .fill_valid      (fill_valid[2]),
    .fill_kv         (fill_kv),
    .fill_addr       (fill_addr),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[2]),
    .fill_k_limit    (fill_k_limit[2]),
    .fill_v_limit    (fill_v_limit[2]),
    .query_valid     (query_valid[2]),
    .query_half      (query_half),
    .query_data      (query_data),
    .query_tag       (query_tag),
    .query_len       (query_len),
    .query_credit    (query_credit[2]),
    .part_ready      (part_ready[2]),
    .part_tag        (part_tag[2]),
    .part_t0         (part_t0[2]),
    .part_empty      (part_empty[2]),
    .part_m_p        (part_m_p[2]),
    .part_l_p        (part_l_p[2]),
    .part_m_s        (part_m_s[2]),
    .part_l_s        (part_l_s[2]),
    .part_req        (part_req[2]),
    .part_valid      (part_valid[2]),
    .part_data       (part_data[2]),
    .part_release    (part_release[2]),
    .sts_prefix_done (prefix_done[2]),
    .sts_busy        (bank_busy[2]),
    .mbist_start     (bank_mbist_start[2]),
    .mbist_done      (bank_mbist_done[2]),
    .mbist_fail      (bank_mbist_fail[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[2]),
    .scan_out        (bank_scan_out[2])
  );

  attn_bank u_bank3 (
    .clk             (clk),
    .ctl_rst_n       (core_rst_n),
    .bc_valid        (bc_valid),
    .bc_token        (bc_token),
    .bc_chunk        (bc_chunk),
    .bc_k_data       (bc_k_data),
    .bc_v_data       (bc_v_data),
    .fill_valid      (fill_valid[3]),
    .fill_kv         (fill_kv),
    .fill_addr       (fill_addr),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit[3]),
    .fill_k_limit    (fill_k_limit[3]),
    .fill_v_limit    (fill_v_limit[3]),
    .query_valid     (query_valid[3]),
    .query_half      (query_half),
    .query_data      (query_data),
    .query_tag       (query_tag),
    .query_len       (query_len),
    .query_credit    (query_credit[3]),
    .part_ready      (part_ready[3]),
    .part_tag        (part_tag[3]),
    .part_t0         (part_t0[3]),
    .part_empty      (part_empty[3]),
    .part_m_p        (part_m_p[3]),
    .part_l_p        (part_l_p[3]),
    .part_m_s        (part_m_s[3]),
    .part_l_s        (part_l_s[3]),
    .part_req        (part_req[3]),
    .part_valid      (part_valid[3]),
    .part_data       (part_data[3]),
    .part_release    (part_release[3]),
    .sts_prefix_done (prefix_done[3]),
    .sts_busy        (bank_busy[3]),
    .mbist_start     (bank_mbist_start[3]),
    .mbist_done      (bank_mbist_done[3]),
    .mbist_fail      (bank_mbist_fail[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[3]),
    .scan_out        (bank_scan_out[3])
  );
  // MERGE AND RESULT EGRESS
  top_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .rst_n       (core_rst_n),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_tag   (merge_tag),
    .merge_t0    (merge_t0),
    .merge_bank  (merge_bank),
    .merge_empty (merge_empty),
    .egress_free (egress_free),
    .res_tvalid  (res_tvalid_reg),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tid     (res_tid),
    .res_tuser   (res_tuser),
    .ev_result   (ev_result),
    .ev_nan      (ev_nan)
  );

  // AHB-LITE AND REGISTERS
  top_ahb u_ahb (
    .hclk         (hclk),
    .hrst_n       (hclk_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .irq          (irq),
    .core_reset_n (core_sync_n),
    .irq_core     (irq_core),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  top_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hrst_n_async     (hclk_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .irq_core         (irq_core),
    .prefix_loaded    (prefix_loaded),
    .prefix_batch     (prefix_batch),
    .fill_open        (prefix_fill_open),
    .bank_busy        (bank_busy),
    .mbist_running    (mbist_active),
    .mbist_done       (mbist_status[16]),
    .mbist_pass       (mbist_status[17]),
    .ev_nan           (ev_nan),
    .ev_fill_order    (ev_fill_order),
    .ev_query_len     (ev_query_len),
    .ev_mbist_done    (mbist_clear),
    .ev_prefix_loaded (ev_prefix_loaded),
    .ev_result        (ev_result),
    .ev_query         (ev_query)
  );

  // TAP AND MBIST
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

  // MBIST may start only when nothing is queued, open or in flight anywhere.
  assign unit_idle = fill_idle && dispatch_idle && !(|bank_busy) && merge_idle;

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

  // SCAN CHAINS
  // Top chain i enters bank i/8 as its chain i mod 8 through a lockup latch.
  // The top's own scan segment follows the bank's chain in the layout.
  for (genvar i = 0; i < 32; i++) begin : g_chain
    lockup_latch u_lockup (
      .clk (clk),
      .d   (scan_in[i]),
      .q   (bank_scan_in[i / BANK_CHAINS][i % BANK_CHAINS])
    );

    assign scan_out[i] = bank_scan_out[i / BANK_CHAINS][i % BANK_CHAINS];
  end

  // STREAM HANDSHAKES IN RESET
  // The core reset reaches the stream registers two clk edges after rst_n falls, so the raw pin
  // also closes the handshakes to avoid taking a transfer in those cycles.
  assign fill_tready  = fill_tready_reg & rst_n;
  assign query_tready = query_tready_reg & rst_n;
  assign res_tvalid   = res_tvalid_reg & rst_n;

endmodule
