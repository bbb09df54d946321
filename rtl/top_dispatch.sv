// Query ingress and dispatch to the bank query ports under credits.
module top_dispatch
  import attn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_sync_n,        // one cycle ahead of rst_n
  input  logic                    test_mode,
  input  logic                    mbist_active,

  // QUERY STREAM
  input  logic                    query_tvalid,
  output logic                    query_tready,
  input  logic [BEAT_W-1:0]       query_tdata,
  input  logic [1:0]              query_tdest,
  input  logic [TAG_W-1:0]        query_tid,
  input  logic [QUERY_USER_W-1:0] query_tuser,

  // PREFIX STATE
  input  logic                    prefix_loaded,
  input  logic                    prefix_batch,
  input  logic                    prefix_start,       // a prefix K packet opened at the fill port
  input  logic                    open_refill,        // the prefix store opened for it
  output logic                    dispatch_pending,   // a query for the loaded prefix is at the head
  output logic                    prefix_drained,     // no dispatched query waits for its prefix pass

  // BANK QUERY PORTS
  output logic [BANKS-1:0]        query_valid,
  output logic                    query_half,
  output logic [BEAT_W-1:0]       query_data,
  output logic [TAG_W-1:0]        query_tag,
  output logic [LEN_W-1:0]        query_len,
  input  logic [BANKS-1:0]        query_credit,
  input  logic [BANKS-1:0]        prefix_done,

  // SUFFIX ORDER
  output logic                    order_push,
  output logic [1:0]              order_bank,

  // EVENTS
  output logic                    ev_query,
  output logic                    ev_query_len,
  output logic                    idle
);

  localparam int CTRL_W   = 2 + TAG_W + QUERY_USER_W;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic                    port_hold;
  logic [CTRL_W-1:0]       head_ctrl;
  logic                    head_valid;
  logic [2:0]              head_count;
  logic                    skid_idle;
  logic                    pop;
  logic [BEAT_W-1:0]       head_beat;
  logic [1:0]              head_bank;
  logic [TAG_W-1:0]        head_tag;
  logic                    head_batch;
  logic [LEN_W-1:0]        head_length;
  logic                    length_over;
  logic [LEN_W-1:0]        clamped_length;
  logic                    second_pending;
  logic [1:0]              current_bank;
  logic                    batch_match;
  logic                    send_first;
  logic                    send_second;
  logic [BANKS-1:0]        credit_return;
  logic [BANKS-1:0]        prefix_done_q;
  logic [CREDIT_W-1:0]     credit [BANKS];
  logic [BANKS-1:0]        credit_available;
  logic [CREDIT_W-1:0]     outstanding [BANKS];   // dispatched, prefix pass not done
  logic [BANKS-1:0]        credit_full;
  logic [BANKS-1:0]        drained;
  logic                    port_valid_q;
  logic                    port_ready_q;
  logic                    port_taken;
  logic                    port_first_beat;
  logic                    offer_seen;         // first beat offered, need already queued
  logic                    first_offer;
  logic                    refill_waiting;     // prefix started at the port, refill not open
  logic                    refill_opened;
  logic [1:0]              need;               // per query in port order, entry 0 at the head
  logic [1:0]              need_count;
  logic [1:0]              need_next;
  logic [1:0]              need_count_next;

  // PORT AND SKID
  assign port_hold = mbist_active || !core_sync_n;

  top_skid #(
    .DATA_W (BEAT_W),
    .CTRL_W (CTRL_W),
    .DEPTH  (2)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .hold       (port_hold),
    .port_valid (query_tvalid),
    .port_ctrl  ({query_tdest, query_tid, query_tuser}),
    .port_data  (query_tdata),
    .port_ready (query_tready),
    .head_valid (head_valid),
    .head_ctrl  (head_ctrl),
    .head_data  (head_beat),
    .count      (head_count),
    .pop        (pop),
    .idle       (skid_idle)
  );

  assign {head_bank, head_tag, head_batch, head_length} = head_ctrl;

  assign length_over    = (head_length > LEN_W'(SUFFIX_MAX));
  assign clamped_length = length_over ? LEN_W'(SUFFIX_MAX) : head_length;

  // PREFIX BOUNDARY
  // A query first offered after a prefix K packet was taken at the fill port
  // must not run on the loaded prefix, even with its batch bit, so it carries
  // a need until that refill opens. The pins are registered as in the skid,
  // which keeps the query and fill ports aligned cycle for cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      port_valid_q <= query_tvalid;
      port_ready_q <= query_tready;
    end
  end

  assign port_taken  = port_valid_q && port_ready_q;
  assign first_offer = port_valid_q && port_first_beat && !offer_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_first_beat <= 1'b1;
      offer_seen      <= 1'b0;
      refill_waiting  <= 1'b0;
      refill_opened   <= 1'b0;
    end else begin
      if (port_taken) begin
        port_first_beat <= !port_first_beat;
      end
      if (port_taken && port_first_beat) begin
        offer_seen <= 1'b0;
      end else if (first_offer) begin
        offer_seen <= 1'b1;
      end
      refill_waiting <= prefix_start || (refill_waiting && !open_refill);
      refill_opened  <= open_refill;
    end
  end

  // Needs in query order
  // The clear comes a cycle after the refill opens, to keep open_refill off
  // this path. A query cannot be dispatched in that cycle anyway, because
  // prefix_loaded has fallen.
  always_comb begin
    need_next       = refill_opened ? 2'b00 : need;
    need_count_next = need_count;
    if (send_second) begin
      need_next       = {1'b0, need_next[1]};
      need_count_next = need_count_next - 2'd1;
    end
    if (first_offer) begin
      need_next[need_count_next[0]] = refill_waiting;
      need_count_next               = need_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need       <= 2'b00;
      need_count <= 2'd0;
    end else begin
      need       <= need_next;
      need_count <= need_count_next;
    end
  end

  // DISPATCH DECISION
  // Beat 0 leaves only when beat 1 is already in the skid, so a query is
  // never left half sent when MBIST takes the ports. Two entries are enough
  // for this, and a bank takes a query only every 2,048 cycles.
  assign batch_match = prefix_loaded && (head_batch == prefix_batch) && !need[0];
  assign send_first  = !second_pending && (head_count >= 3'd2) && batch_match
                       && !mbist_active && credit_available[head_bank];
  assign send_second = second_pending;
  assign pop         = send_first || send_second;

  assign dispatch_pending = second_pending || (head_valid && batch_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      current_bank   <= 2'd0;
    end else begin
      if (send_first) begin
        second_pending <= 1'b1;
        current_bank   <= head_bank;
      end else if (send_second) begin
        second_pending <= 1'b0;
      end
    end
  end

  // BANK QUERY PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= '0;
      query_half  <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        query_valid[b] <= (send_first && (head_bank == 2'(b)))
                          || (send_second && (current_bank == 2'(b)));
      end
      query_half <= send_second;
    end
  end

  always_ff @(posedge clk) begin
    query_data <= head_beat;
    query_tag  <= head_tag;
    query_len  <= clamped_length;
  end

  // ORDER AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_push   <= 1'b0;
      order_bank   <= 2'd0;
      ev_query     <= 1'b0;
      ev_query_len <= 1'b0;
    end else begin
      order_push   <= send_second && (clamped_length != '0);
      order_bank   <= current_bank;
      ev_query     <= send_second;
      ev_query_len <= send_first && length_over;
    end
  end

  // CREDITS AND PREFIX COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      prefix_done_q <= '0;
    end else begin
      credit_return <= query_credit;
      prefix_done_q <= prefix_done;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                taken;
    logic [CREDIT_W-1:0] credit_next;

    assign taken       = send_first && (head_bank == 2'(b));
    assign credit_next = credit[b] - CREDIT_W'(taken) + CREDIT_W'(credit_return[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b]           <= CREDIT_W'(QUEUE_DEPTH);
        credit_available[b] <= 1'b1;
        outstanding[b]      <= '0;
      end else begin
        credit[b]           <= credit_next;
        credit_available[b] <= (credit_next != '0);
        outstanding[b]      <= outstanding[b] + CREDIT_W'(taken) - CREDIT_W'(prefix_done_q[b]);
      end
    end

    assign credit_full[b] = (credit[b] == CREDIT_W'(QUEUE_DEPTH));
    assign drained[b]     = (outstanding[b] == '0);

    a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
      credit[b] <= CREDIT_W'(QUEUE_DEPTH));
    a_done_expected : assert property (@(posedge clk) disable iff (!rst_n)
      !(prefix_done_q[b] && (outstanding[b] == '0)));
  end

  assign prefix_drained = &drained;
  assign idle           = skid_idle && !second_pending && (&credit_full) && (&drained);

  // CHECKS
  a_one_prefix_waiting : assert property (@(posedge clk) disable iff (!rst_n)
    !(prefix_start && refill_waiting && !open_refill));
  a_need_depth : assert property (@(posedge clk) disable iff (!rst_n)
    !(first_offer && !send_second && (need_count == 2'd2)));
  a_need_for_head : assert property (@(posedge clk) disable iff (!rst_n)
    !(head_valid && (need_count == 2'd0)));
  a_no_early_dispatch : assert property (@(posedge clk) disable iff (!rst_n)
    !(send_first && need[0]));

endmodule
