// KV fill ingress: prefix store writes and suffix fills to the banks.
module top_fill
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_sync_n,      // one cycle ahead of rst_n
  input  logic                   test_mode,
  input  logic                   mbist_active,
  input  logic                   mbist_clear,

  // KV FILL STREAM
  input  logic                   fill_tvalid,
  output logic                   fill_tready,
  input  logic [BEAT_W-1:0]      fill_tdata,
  input  logic                   fill_tlast,
  input  logic [FILL_DEST_W-1:0] fill_tdest,

  // DISPATCH STATE
  input  logic                   prefix_drained,
  input  logic                   dispatch_pending,
  input  logic                   order_push,
  input  logic [1:0]             order_bank,
  output logic                   prefix_start,     // a prefix K packet opens at the port
  output logic                   open_refill,      // the prefix store opens for that prefix

  // PREFIX STATE AND WRITES
  output logic                   prefix_loaded,
  output logic                   prefix_batch,
  output logic                   prefix_fill_open,
  output logic [3:0]             prefix_we,        // K0, K1, V0, V1
  output logic [7:0]             prefix_addr,

  // BANK FILL PORTS
  output logic [BANKS-1:0]       fill_valid,
  output logic                   fill_kv,
  output logic [7:0]             fill_addr,
  output logic                   fill_last,
  output logic [BEAT_W-1:0]      fill_data,        // also the prefix write data
  input  logic [BANKS-1:0]       fill_credit,
  input  logic [BANKS-1:0][7:0]  fill_k_limit,
  input  logic [BANKS-1:0][7:0]  fill_v_limit,

  // EVENTS
  output logic                   ev_fill_order,
  output logic                   ev_prefix_loaded,
  output logic                   idle
);

  localparam int CTRL_W       = 1 + FILL_DEST_W;
  localparam int FILL_CREDITS = 5;      // one for each entry of the bank's fill buffer
  localparam int ORDER_DEPTH  = BANKS * QUEUE_DEPTH;

  logic                  port_hold;
  logic [CTRL_W-1:0]     head_ctrl;
  logic [BEAT_W-1:0]     head_beat;
  logic                  head_valid;
  logic                  skid_idle;
  logic                  pop;
  logic                  head_last;
  logic                  head_prefix;
  logic                  head_batch;
  logic                  head_kv;
  logic [1:0]            head_bank;
  logic [8:0]            beat_index;
  logic [8:0]            next_index;
  logic                  packet_open;      // suffix packet set up
  logic                  packet_kv;
  logic [1:0]            packet_bank;
  logic                  open_packet;
  logic                  prefix_write;
  logic                  suffix_send;
  logic [7:0]            packet_limit;
  logic                  token_allowed;    // for the beat index of this cycle
  logic                  order_empty;
  logic [1:0]            order_head;
  logic                  order_pop;
  logic [BANKS-1:0][7:0] k_limit_q;
  logic [BANKS-1:0][7:0] v_limit_q;
  logic [2:0]            credit [BANKS];
  logic [BANKS-1:0]      credit_available;
  logic [BANKS-1:0]      credit_full;
  logic [BANKS-1:0]      k_drain;          // K packet sent, credits not yet all back
  logic [BANKS-1:0]      v_drain;
  logic                  port_valid_q;
  logic                  port_ready_q;
  logic                  port_last_q;
  logic                  port_prefix_q;
  logic                  port_kv_q;
  logic                  port_taken;
  logic                  port_first;       // the next beat taken opens a packet

  // PORT AND SKID
  // The hold takes the synchronizer output, one cycle ahead of rst_n, so that
  // TREADY is already low in the first cycle of a core reset.
  assign port_hold = mbist_active || !core_sync_n;

  top_skid #(
    .DATA_W (BEAT_W),
    .CTRL_W (CTRL_W),
    .DEPTH  (3)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .hold       (port_hold),
    .port_valid (fill_tvalid),
    .port_ctrl  ({fill_tlast, fill_tdest}),
    .port_data  (fill_tdata),
    .port_ready (fill_tready),
    .head_valid (head_valid),
    .head_ctrl  (head_ctrl),
    .head_data  (head_beat),
    .count      (),
    .pop        (pop),
    .idle       (skid_idle)
  );

  assign {head_last, head_prefix, head_batch, head_kv, head_bank} = head_ctrl;

  // PREFIX START AT THE PORT
  // A new prefix is marked when its K packet is taken at the port and not when
  // it reaches the skid head, so a query offered later cannot overtake it. The
  // pins are registered first, as in the skid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      port_valid_q <= fill_tvalid;
      port_ready_q <= fill_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_last_q   <= fill_tlast;
    port_prefix_q <= fill_tdest[4];
    port_kv_q     <= fill_tdest[2];
  end

  assign port_taken = port_valid_q && port_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_first <= 1'b1;
    end else if (port_taken) begin
      port_first <= port_last_q;
    end
  end

  assign prefix_start = port_taken && port_first && port_prefix_q && !port_kv_q;

  // BANK LIMITS
  // A limit only grows while its packet is sent, so a copy two cycles old is
  // safe. The compare is made a cycle ahead for both possible beat indices.
  always_ff @(posedge clk) begin
    k_limit_q <= fill_k_limit;
    v_limit_q <= fill_v_limit;
  end

  assign packet_limit = packet_kv ? v_limit_q[packet_bank] : k_limit_q[packet_bank];
  assign next_index   = beat_index + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || open_packet) begin
      token_allowed <= 1'b0;
    end else if (pop) begin
      token_allowed <= !head_last && ({1'b0, next_index[7:1]} < packet_limit);
    end else begin
      token_allowed <= ({1'b0, beat_index[7:1]} < packet_limit);
    end
  end

  // BEAT DECISION
  // A prefix packet first waits until no dispatched query still needs the old
  // prefix. Opening the refill takes a cycle of its own, so the ring has
  // stopped reading before the first write reaches a macro. A suffix packet
  // takes one cycle to check its query and its store and to latch its bank,
  // so that every beat decision works from flops.
  assign open_refill  = head_valid && head_prefix && !prefix_fill_open && !mbist_active
                        && prefix_drained && !dispatch_pending;
  assign prefix_write = head_valid && head_prefix && prefix_fill_open && !mbist_active;
  assign open_packet  = head_valid && !head_prefix && !packet_open && !mbist_active && !order_empty
                        && !(head_kv ? v_drain[head_bank] : k_drain[head_bank]);
  assign suffix_send  = head_valid && packet_open && !mbist_active
                        && credit_available[packet_bank] && token_allowed;
  assign pop          = prefix_write || suffix_send;
  assign order_pop    = suffix_send && packet_kv && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      beat_index       <= 9'd0;
      packet_open      <= 1'b0;
      prefix_fill_open <= 1'b0;
      prefix_loaded    <= 1'b0;
      ev_prefix_loaded <= 1'b0;
      ev_fill_order    <= 1'b0;
    end else begin
      if (pop) begin
        beat_index <= head_last ? 9'd0 : next_index;
      end
      if (open_packet) begin
        packet_open <= 1'b1;
      end else if (suffix_send && head_last) begin
        packet_open <= 1'b0;
      end
      if (open_refill) begin
        prefix_fill_open <= 1'b1;
        prefix_loaded    <= 1'b0;
      end else if (prefix_write && head_kv && head_last) begin
        prefix_fill_open <= 1'b0;
        prefix_loaded    <= 1'b1;
      end
      ev_prefix_loaded <= prefix_write && head_kv && head_last;
      ev_fill_order    <= open_packet && (head_bank != order_head);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_batch <= 1'b0;
      packet_kv    <= 1'b0;
      packet_bank  <= 2'd0;
    end else begin
      if (prefix_write && head_kv && head_last) begin
        prefix_batch <= head_batch;
      end
      if (open_packet) begin
        packet_kv   <= head_kv;
        packet_bank <= head_bank;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      prefix_we  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fill_valid[b] <= suffix_send && (packet_bank == 2'(b));
      end
      for (int m = 0; m < 4; m++) begin
        prefix_we[m] <= prefix_write && ({head_kv, beat_index[0]} == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_kv     <= packet_kv;
    fill_addr   <= beat_index[7:0];
    fill_last   <= head_last;
    fill_data   <= head_beat;
    prefix_addr <= beat_index[8:1];
  end

  // CREDITS AND STORE DRAINS
  // A returned credit counts in the cycle it arrives from the bank register.
  // The round trip is then five cycles, and five credits carry a beat in every
  // cycle into a bank whose store has room. After the last beat
  // of a packet the next packet to that store waits for every credit of the
  // bank, because only then does the bank's limit refer to the new packet.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       sent;
    logic       last_k;
    logic       last_v;
    logic [2:0] credit_kept;
    logic [2:0] credit_next;

    assign sent        = suffix_send && (packet_bank == 2'(b));
    assign last_k      = sent && head_last && !packet_kv;
    assign last_v      = sent && head_last && packet_kv;
    assign credit_kept = credit[b] + 3'(fill_credit[b]);
    assign credit_next = sent ? credit_kept - 3'd1 : credit_kept;

    always_ff @(posedge clk) begin
      if (!rst_n || mbist_clear) begin
        credit[b]           <= 3'(FILL_CREDITS);
        credit_available[b] <= 1'b1;
        k_drain[b]          <= 1'b0;
        v_drain[b]          <= 1'b0;
      end else begin
        credit[b]           <= credit_next;
        credit_available[b] <= (credit_next != 3'd0);
        if (last_k) begin
          k_drain[b] <= 1'b1;
        end else if (credit_full[b]) begin
          k_drain[b] <= 1'b0;
        end
        if (last_v) begin
          v_drain[b] <= 1'b1;
        end else if (credit_full[b]) begin
          v_drain[b] <= 1'b0;
        end
      end
    end

    assign credit_full[b] = (credit[b] == 3'(FILL_CREDITS));

    a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
      credit[b] <= 3'(FILL_CREDITS));
  end

  // SUFFIX ORDER FIFO
  top_order_fifo #(
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk   (clk),
    .rst_n (rst_n && !mbist_clear),
    .push  (order_push),
    .bank  (order_bank),
    .pop   (order_pop),
    .empty (order_empty),
    .head  (order_head)
  );

  assign idle = skid_idle && (beat_index == 9'd0) && !packet_open && !prefix_fill_open
                && (&credit_full) && order_empty;

endmodule
