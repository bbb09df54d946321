// Query bank: port registers, control, query and suffix stores, score and PV paths, MBIST.
module attn_bank
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   ctl_rst_n,

  // BROADCAST
  input  logic                   bc_valid,
  input  logic [7:0]             bc_token,
  input  logic [CHUNK_IDX_W-1:0] bc_chunk,
  input  logic [CHUNK_W-1:0]     bc_k_data,
  input  logic [CHUNK_W-1:0]     bc_v_data,

  // SUFFIX FILL
  input  logic                   fill_valid,
  input  logic                   fill_kv,
  input  logic [7:0]             fill_addr,
  input  logic                   fill_last,
  input  logic [BEAT_W-1:0]      fill_data,
  output logic                   fill_credit,
  output logic [7:0]             fill_k_limit,
  output logic [7:0]             fill_v_limit,

  // QUERIES
  input  logic                   query_valid,
  input  logic                   query_half,
  input  logic [BEAT_W-1:0]      query_data,
  input  logic [TAG_W-1:0]       query_tag,
  input  logic [LEN_W-1:0]       query_len,
  output logic                   query_credit,

  // PARTIALS
  output logic                   part_ready,
  output logic [TAG_W-1:0]       part_tag,
  output logic [7:0]             part_t0,
  output logic                   part_empty,
  output logic [31:0]            part_m_p,
  output logic [31:0]            part_l_p,
  output logic [31:0]            part_m_s,
  output logic [31:0]            part_l_s,
  input  logic                   part_req,
  output logic                   part_valid,
  output logic [PART_W-1:0]      part_data,
  input  logic                   part_release,

  // STATUS
  output logic                   sts_prefix_done,
  output logic                   sts_busy,

  // TEST
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // RESET
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= ctl_rst_n;
  end

  // INPUT REGISTERS
  // The broadcast registers are the operand registers, the last of the four ring stages
  logic                   bc_valid_q;
  logic [7:0]             bc_token_q;
  logic [CHUNK_IDX_W-1:0] bc_chunk_q;
  logic [CHUNK_W-1:0]     bc_k_data_q;
  logic [CHUNK_W-1:0]     bc_v_data_q;
  logic                   fill_valid_q;
  logic                   fill_kv_q;
  logic [7:0]             fill_addr_q;
  logic                   fill_last_q;
  logic [BEAT_W-1:0]      fill_data_q;
  logic                   query_valid_q;
  logic                   query_half_q;
  logic [BEAT_W-1:0]      query_data_q;
  logic [TAG_W-1:0]       query_tag_q;
  logic [LEN_W-1:0]       query_len_q;
  logic                   part_req_q;
  logic                   part_release_q;
  logic                   mbist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q     <= 1'b0;
      bc_token_q     <= '0;
      bc_chunk_q     <= '0;
      fill_valid_q   <= 1'b0;
      query_valid_q  <= 1'b0;
      part_req_q     <= 1'b0;
      part_release_q <= 1'b0;
      mbist_start_q  <= 1'b0;
    end else begin
      bc_valid_q     <= bc_valid;
      bc_token_q     <= bc_token;
      bc_chunk_q     <= bc_chunk;
      fill_valid_q   <= fill_valid;
      query_valid_q  <= query_valid;
      part_req_q     <= part_req;
      part_release_q <= part_release;
      mbist_start_q  <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    bc_k_data_q  <= bc_k_data;
    bc_v_data_q  <= bc_v_data;
    fill_kv_q    <= fill_kv;
    fill_addr_q  <= fill_addr;
    fill_last_q  <= fill_last;
    fill_data_q  <= fill_data;
    query_half_q <= query_half;
    query_data_q <= query_data;
    query_tag_q  <= query_tag;
    query_len_q  <= query_len;
  end

  // An MBIST run owns every macro, and every store is left empty behind it
  logic clear;

  assign clear = mbist_start_q;

  // MBIST BUS
  logic       mbist_en;
  logic       mbist_we;
  logic       mbist_re;
  logic [7:0] mbist_addr;
  logic       mbist_data;
  logic       mbist_checker;
  logic       query_mbist_err;
  logic       suffix_mbist_err;
  logic       pv_mbist_err;
  logic       march_done;
  logic       march_fail;

  mbist_march #(
    .ADDR_W (8)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start_q),
    .done          (march_done),
    .fail          (march_fail),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .err           (query_mbist_err | suffix_mbist_err | pv_mbist_err)
  );

  // QUERY STORE
  logic                   query_waiting;
  logic                   query_load;
  logic                   query_loaded;
  logic [TAG_W-1:0]       loaded_tag;
  logic [LEN_W-1:0]       loaded_len;
  logic [CHUNK_IDX_W-1:0] q_select;
  logic [CHUNK_W-1:0]     q_chunk;

  bank_query_store u_query_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .test_mode     (test_mode),
    .beat_valid    (query_valid_q),
    .beat_half     (query_half_q),
    .beat_data     (query_data_q),
    .beat_tag      (query_tag_q),
    .beat_len      (query_len_q),
    .query_credit  (query_credit),
    .waiting       (query_waiting),
    .load          (query_load),
    .loaded        (query_loaded),
    .loaded_tag    (loaded_tag),
    .loaded_len    (loaded_len),
    .chunk         (q_select),
    .q_chunk       (q_chunk),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_err     (query_mbist_err)
  );

  // SUFFIX STORES
  logic              k_ready;
  logic              v_ready;
  logic              k_read;
  logic [7:0]        k_read_addr;
  logic              k_read_last;
  logic [BEAT_W-1:0] k_rdata;
  logic              v_read;
  logic [7:0]        v_read_addr;
  logic              v_read_last;
  logic [BEAT_W-1:0] v_rdata;
  logic              suffix_busy;

  bank_suffix_store u_suffix_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .test_mode     (test_mode),
    .beat_valid    (fill_valid_q),
    .beat_kv       (fill_kv_q),
    .beat_addr     (fill_addr_q),
    .beat_last     (fill_last_q),
    .beat_data     (fill_data_q),
    .fill_credit   (fill_credit),
    .fill_k_limit  (fill_k_limit),
    .fill_v_limit  (fill_v_limit),
    .k_read        (k_read),
    .k_read_addr   (k_read_addr),
    .k_read_last   (k_read_last),
    .k_rdata       (k_rdata),
    .v_read        (v_read),
    .v_read_addr   (v_read_addr),
    .v_read_last   (v_read_last),
    .v_rdata       (v_rdata),
    .k_ready       (k_ready),
    .v_ready       (v_ready),
    .busy          (suffix_busy),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_err     (suffix_mbist_err)
  );

  // CONTROL
  logic                   pair_free;
  logic [SLOT_W-2:0]      alloc_pair;
  logic                   alloc;
  logic                   t0_valid;
  logic [SLOT_W-2:0]      t0_pair;
  logic [7:0]             t0;
  logic                   pass_end;
  logic [SLOT_W-1:0]      pass_end_slot;
  logic                   window;
  logic                   hold_join;
  logic                   readout_valid;
  logic [SLOT_W-1:0]      readout_slot;
  logic [CHUNK_IDX_W-1:0] readout_chunk;
  logic                   readout_taken;
  logic                   ctrl_busy;

  logic                   k_valid;
  logic [CHUNK_IDX_W-1:0] k_chunk;
  logic [CHUNK_W-1:0]     k_data;
  logic [CHUNK_W-1:0]     q_data;
  logic                   k_first;
  logic                   k_last;
  logic                   v_valid;
  logic [CHUNK_IDX_W-1:0] v_chunk;
  logic [CHUNK_W-1:0]     v_data;
  logic [SLOT_W-1:0]      v_slot;
  logic                   rd_valid;
  logic [SLOT_W-1:0]      rd_slot;
  logic [CHUNK_IDX_W-1:0] rd_chunk;

  bank_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .bc_valid      (bc_valid_q),
    .bc_token      (bc_token_q),
    .bc_chunk      (bc_chunk_q),
    .bc_k_data     (bc_k_data_q),
    .bc_v_data     (bc_v_data_q),
    .query_waiting (query_waiting),
    .query_load    (query_load),
    .query_loaded  (query_loaded),
    .query_len     (loaded_len),
    .q_select      (q_select),
    .q_chunk       (q_chunk),
    .pair_free     (pair_free),
    .alloc_pair    (alloc_pair),
    .alloc         (alloc),
    .t0_valid      (t0_valid),
    .t0_pair       (t0_pair),
    .t0            (t0),
    .pass_end      (pass_end),
    .pass_end_slot (pass_end_slot),
    .window        (window),
    .hold_join     (hold_join),
    .readout_valid (readout_valid),
    .readout_slot  (readout_slot),
    .readout_chunk (readout_chunk),
    .readout_taken (readout_taken),
    .k_ready       (k_ready),
    .v_ready       (v_ready),
    .k_read        (k_read),
    .k_read_addr   (k_read_addr),
    .k_read_last   (k_read_last),
    .k_rdata       (k_rdata),
    .v_read        (v_read),
    .v_read_addr   (v_read_addr),
    .v_read_last   (v_read_last),
    .v_rdata       (v_rdata),
    .k_valid       (k_valid),
    .k_chunk       (k_chunk),
    .k_data        (k_data),
    .q_data        (q_data),
    .k_first       (k_first),
    .k_last        (k_last),
    .v_valid       (v_valid),
    .v_chunk       (v_chunk),
    .v_data        (v_data),
    .v_slot        (v_slot),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_chunk      (rd_chunk),
    .prefix_done   (sts_prefix_done),
    .busy          (ctrl_busy)
  );

  // SCORE PATH
  logic        p_valid;
  logic [31:0] p_value;
  logic [31:0] p_shift;
  logic        p_first;
  logic        p_last;
  logic        ml_valid;
  logic [31:0] ml_m;
  logic [31:0] ml_l;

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

  // PV PATH
  logic              rd_data_valid;
  logic [PART_W-1:0] rd_data;
  logic              pass_done;
  logic [SLOT_W-1:0] pass_done_slot;

  bank_pv u_pv (
    .clk            (clk),
    .rst_n          (rst_n),
    .p_valid        (p_valid),
    .p_value        (p_value),
    .p_shift        (p_shift),
    .p_first        (p_first),
    .p_last         (p_last),
    .v_valid        (v_valid),
    .v_chunk        (v_chunk),
    .v_data         (v_data),
    .v_slot         (v_slot),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_chunk       (rd_chunk),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .pass_done      (pass_done),
    .pass_done_slot (pass_done_slot),
    .mbist_en       (mbist_en),
    .mbist_we       (mbist_we),
    .mbist_re       (mbist_re),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_checker  (mbist_checker),
    .mbist_err      (pv_mbist_err)
  );

  // PARTIALS
  logic partial_busy;

  bank_partial u_partial (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .test_mode      (test_mode),
    .pair_free      (pair_free),
    .alloc_pair     (alloc_pair),
    .alloc          (alloc),
    .alloc_tag      (loaded_tag),
    .alloc_empty    (loaded_len == '0),
    .t0_valid       (t0_valid),
    .t0_pair        (t0_pair),
    .t0             (t0),
    .pass_end       (pass_end),
    .pass_end_slot  (pass_end_slot),
    .ml_valid       (ml_valid),
    .ml_m           (ml_m),
    .ml_l           (ml_l),
    .pass_done      (pass_done),
    .pass_done_slot (pass_done_slot),
    .window         (window),
    .hold_join      (hold_join),
    .readout_valid  (readout_valid),
    .readout_slot   (readout_slot),
    .readout_chunk  (readout_chunk),
    .readout_taken  (readout_taken),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .part_req       (part_req_q),
    .part_release   (part_release_q),
    .part_ready     (part_ready),
    .part_tag       (part_tag),
    .part_t0        (part_t0),
    .part_empty     (part_empty),
    .part_m_p       (part_m_p),
    .part_l_p       (part_l_p),
    .part_m_s       (part_m_s),
    .part_l_s       (part_l_s),
    .part_valid     (part_valid),
    .part_data      (part_data),
    .busy           (partial_busy)
  );

  // OUTPUT REGISTERS
  // The other outputs leave flops inside the submodules without logic after them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy   <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      sts_busy   <= query_waiting | ctrl_busy | partial_busy | suffix_busy;
      mbist_done <= march_done;
      mbist_fail <= march_fail;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
