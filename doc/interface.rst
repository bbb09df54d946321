Architrave-ATTN interface
=========================

The unit has three AXI4-Stream ports on the core clock (KV fill in, query in, result out), an AHB-Lite slave on the fabric clock, an IEEE 1149.1 TAP, and the scan pins. Every top port is registered. Every TREADY comes from a register behind a skid buffer, so no TREADY depends on the TDEST, TID or TUSER of the beat it accepts.

Top ports
---------

All stream ports are on ``clk``. Their widths do not change with LANES.

================== ===== ======= =====================================================
Port               Dir   Width   Use
================== ===== ======= =====================================================
clk                in    1       core clock, 1.0 GHz
rst_n              in    1       core reset, asynchronous assertion, active low
fill_tvalid        in    1       KV fill stream
fill_tready        out   1
fill_tdata         in    256     32 E4M3 bytes, byte i in bits [8i+7:8i]
fill_tlast         in    1       last beat of a packet
fill_tdest         in    5       {prefix, batch, kv, bank[1:0]}
query_tvalid       in    1       query stream
query_tready       out   1
query_tdata        in    256     32 E4M3 query elements
query_tlast        in    1       second beat of a query
query_tdest        in    2       bank
query_tid          in    8       request tag
query_tuser        in    9       {batch, S[7:0]}
res_tvalid         out   1       result stream
res_tready         in    1
res_tdata          out   256     16 BF16 results, element i in bits [16i+15:16i]
res_tlast          out   1       fourth beat of a result
res_tid            out   8       request tag
res_tuser          out   16      {status[7:0], t0[7:0]}
hclk               in    1       fabric clock, 500 MHz
hresetn            in    1       fabric reset, asynchronous assertion, active low
hsel               in    1       AHB-Lite slave
haddr              in    12
htrans             in    2
hwrite             in    1
hsize              in    3
hwdata             in    32
hready             in    1
hreadyout          out   1
hrdata             out   32
hresp              out   1
irq                out   1       level, on hclk
tck                in    1       test clock, 50 MHz
tms                in    1
tdi                in    1
tdo                out   1       changes on the falling edge of tck
trst_n             in    1       TAP reset, asynchronous, active low
scan_en            in    1       scan shift enable
test_mode          in    1       clock-gate test enable and test control
scan_in            in    32      scan chain inputs
scan_out           out   32      scan chain outputs
================== ===== ======= =====================================================

KV fill stream
--------------

The fill stream carries packets. A packet's TDEST is constant over its beats and its last beat has TLAST set.

================ ============================================================
fill_tdest bit   Meaning
================ ============================================================
4                1 for the prefix block, 0 for a bank suffix
3                batch bit of a prefix packet (ignored for a suffix)
2                0 for K, 1 for V
1:0              bank of a suffix packet (ignored for a prefix)
================ ============================================================

A token is 64 E4M3 bytes and takes two beats. Beat h (0 or 1) of token t carries bytes 32h to 32h+31 of the token, byte i of the beat in bits [8i+7:8i]. A packet holds its tokens in order from token 0.

* A prefix fill is a K packet of 512 beats (256 tokens) followed by a V packet of 512 beats, both with the same batch bit. The prefix counts as loaded when the V packet's last beat has been written. A prefix packet of another length is a protocol error, and the prefix's content is undefined until the next prefix fill of the right length, which loads normally.
* A suffix fill for a query with suffix length S is a K packet of 2S beats followed by a V packet of 2S beats, to the query's bank. A query with S = 0 has no suffix packets.

Query stream
------------

A query is two beats: beat 0 carries elements 0 to 31 and beat 1 elements 32 to 63, element i of the beat in bits [8i+7:8i]. TLAST is set on beat 1. TDEST, TID and TUSER must be the same on both beats.

================ ============================================================
query_tuser bit  Meaning
================ ============================================================
8                batch bit: the prefix this query attends to
7:0              suffix length S, 0 to 128
================ ============================================================

A value of S above 128 is clamped to 128 and sets IRQ_STATUS.QUERY_LEN. Its suffix packets then hold 128 tokens (256 beats each).

Each bank queues up to 32 queries. A queue entry frees when its query is loaded for the ring, and the port's skid holds one more query, so an idle bank takes 34 queries before query TREADY stays low.

Result stream
-------------

A result is four beats in order. Beat j carries the BF16 outputs 16j to 16j+15, output 16j+i in bits [16i+15:16i]. TLAST is set on beat 3. TID is the query's tag and TUSER is the same on all four beats.

================ ============================================================
res_tuser bit    Meaning
================ ============================================================
7:0              t0, the ring token at which the prefix pass started
8                NaN: at least one of the 64 outputs is NaN
10:9             bank that served the query
11               the query had S = 0
15:12            zero
================ ============================================================

Results leave in the order in which their queries finish, which can differ from the order of the query stream across banks. Within one bank results leave in query order.

Ordering rules
--------------

The host must keep these rules. The unit checks the second one and reports a break in IRQ_STATUS.FILL_ORDER, but a host that breaks either can stop both streams for good.

1. Batches. The batch bit toggles with every new prefix. After rst_n or an MBIST run the first prefix may carry either batch bit. A query of the old batch belongs to the loaded prefix if it was taken at the query port, or was being offered there, when the first beat of the next prefix's K packet was taken at the fill port. Suffix packets of every query that belongs to the loaded prefix precede that K packet on the fill stream. Every later query is held at dispatch, without being accepted by a bank, until a prefix of its batch bit is loaded after that K packet. A query of the new batch is held in the same way until the prefix of its batch is loaded. A held query does not hold off the refill. Queries leave dispatch in the order they were taken, so a query of the old batch offered after one of the new batch waits behind it for a later prefix of its batch. A query's suffix packets follow the V packet of the prefix that it attends to, also for the first prefix after rst_n or MBIST.
2. Suffix order. Suffix packets follow the order of the whole query stream, over all banks, counting only queries with S > 0. A suffix packet waits at fill ingress until its query has been accepted.

Where requests meet
-------------------

=============================================== ===============================================================
Case                                            Outcome
=============================================== ===============================================================
Suffix fill against a running suffix pass       The fill writes token t of a store only after the pass has read
                                                token t for the last time. Fill TREADY falls when the next beat
                                                would pass the read pointer, and rises as the pass moves on.
Pass read against fill write on one macro       The read wins. The fill beat waits in the bank's fill buffer.
Prefix fill against accepted queries            The prefix K packet waits at fill ingress until every accepted
                                                query has finished its prefix pass. The ring then stops.
Query against a prefix fill                     A query of the batch being filled waits at dispatch until the
                                                V packet's last beat is written.
Query ring                                      A bank joins at the next token boundary after it is ready. Any
                                                number of banks may be on the ring, each from its own t0.
Accumulator slots                               A bank holds four slot pairs. A bank with no free pair waits
                                                before joining the ring. The order of slot use is free.
Read-out stall against broadcast V              A read-out stall is taken only while the bank is off the ring.
                                                The bubble follows every ring chunk already issued through the
                                                V delay line, so it never meets broadcast V.
Merge arbitration                               Round robin over the banks with a partial ready, starting after
                                                the bank last served, and only while the result buffer is free.
AHB access during a core reset                  ERROR response, two cycles. An access that is outstanding when
                                                rst_n asserts ends with ERROR, or with OKAY if the core has
                                                already served it. A write is then undone by the reset. An
                                                access that begins after the assertion gets ERROR.
MBIST against traffic                           MBIST starts only while every bank is idle, no query is queued
                                                and no fill packet is open. A query held at dispatch counts as
                                                queued. A fill packet is open from the cycle its first beat is
                                                taken at the port until its last beat is written. MBIST also
                                                waits while a prefix fill is open (STATUS[2]). While it runs
                                                every TREADY is low. It ends with every store empty, including
                                                the prefix.
Two queries to one bank                         Served in arrival order.
=============================================== ===============================================================

AHB-Lite registers
------------------

Only word accesses (hsize = 2) are supported, and any other size gets an ERROR response. Every access goes through a four-phase handshake to the core clock, so it takes several hclk cycles with hreadyout low. Unmapped addresses read as zero and ignore writes.

======== ============ ====== ==================================================================
Offset   Name         Access Fields
======== ============ ====== ==================================================================
0x000    ID           RO     [31:16] part 0xa770, [15:8] version 1, [7:0] LANES
0x004    STATUS       RO     [0] prefix loaded, [1] batch of the loaded prefix, [2] prefix fill
                             open, [6:3] bank busy, [7] MBIST running, [8] MBIST done,
                             [9] MBIST pass
0x008    IRQ_STATUS   W1C    [0] NAN, [1] FILL_ORDER, [2] QUERY_LEN, [3] MBIST_DONE,
                             [4] PREFIX_LOADED
0x00c    IRQ_ENABLE   RW     [4:0] enables for IRQ_STATUS bits, reset 0
0x010    RESULTS      RO     results whose last beat has been sent since reset, wraps at 2^32
0x014    QUERIES      RO     queries sent to a bank since reset, wraps at 2^32. A query held at
                             dispatch is counted when it leaves for its bank.
======== ============ ====== ==================================================================

irq is high while any enabled IRQ_STATUS bit is set. It follows IRQ_STATUS with a few cycles of crossing delay.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register whose capture value is 0101. Test-Logic-Reset selects IDCODE. There is no boundary register, because the unit has no pads. TDO changes on the falling edge of tck.

=========== ============== ====== ============================================================
Instruction Code           Length Data register
=========== ============== ====== ============================================================
IDCODE      0001           32     0x1a770001
MBIST_START 1000           1      Update-DR with 1 requests an MBIST run
MBIST_STAT  1001           32     [15:0] core cycles of the last run, [16] done, [17] pass,
                                  [22:18] fail of the controllers {bank3, bank2, bank1, bank0,
                                  top}, [31:23] zero
BYPASS      1111 and all   1      bypass
            other codes
=========== ============== ====== ============================================================

A clean run reads 5,126 cycles in MBIST_STAT[15:0]: 20 operations on each of 256 words, three cycles to drain the last compare and three register stages between the top and the banks.

The MBIST request is a four-phase handshake. Update-DR of MBIST_START with 1 sets the request. A request clears MBIST_STAT, which shows done again when its run ends. A further request before MBIST_STAT shows done has no effect. The request falls by itself once the acknowledge has crossed back into tck, so tck must run until MBIST_STAT shows done. The request is cleared at once by trst_n or rst_n, so a core reset with tck stopped leaves no request behind. A request made while rst_n is low, or within two tck edges after it rises, is dropped.

Resets
------

Each reset asserts asynchronously and is released in its own domain through a two-stage synchronizer. Logic clears synchronously while the synchronized reset is low.

* fill_tready, query_tready and res_tvalid fall with rst_n at once, so no stream transfer takes place while rst_n is low.
* The AHB-Lite slave takes transfers from the third hclk edge after hresetn rises. A master must not start a transfer before then.
* The TAP follows TMS from the third tck edge after trst_n rises. TMS must be high on the first two.

========= ========================== ==================================================================
Reset     Minimum length             Effect of this reset alone
========= ========================== ==================================================================
rst_n     16 clk cycles              Clears the core: stores empty, queues empty, passes and partials
                                     dropped, fill, query and result streams idle with TREADY and
                                     TVALID low. An AHB access that is outstanding when rst_n asserts
                                     ends with ERROR, or with OKAY if the core has already served it.
                                     A write is then undone by the reset. An access that begins after
                                     the assertion gets ERROR. An access that begins within 2 clk and
                                     3 hclk cycles after rst_n rises may still get ERROR. Clears the
                                     MBIST request in the tck domain.
hresetn   4 hclk cycles              Clears the AHB slave and the hclk side of the register handshake.
                                     The slave stops at the assertion, so no request rises and no bus
                                     register loads while hresetn is low. A write whose data the slave
                                     took before hresetn fell may land. The core drops it if its copy
                                     of hresetn falls before it has made the access. The core keeps
                                     running.
trst_n    8 clk cycles               Clears the TAP and the tck side of the MBIST handshake. trst_n
                                     drops a request unless its run has begun. A request that trst_n
                                     meets before STATUS[7] rises is dropped, one that it meets 8 or
                                     more core cycles after is run, and in between either can happen.
                                     A running MBIST finishes.
========= ========================== ==================================================================

Hardened bank ports
-------------------

``attn_bank`` is placed four times. Every input is registered inside the bank and every output leaves a bank register, except scan_en and test_mode, which go unregistered to the scan enables and clock-gate test enables.

================== ===== ========= ====================================================================
Port               Dir   Width     Use
================== ===== ========= ====================================================================
clk                in    1
ctl_rst_n          in    1         synchronous core reset from the top's synchronizer
bc_valid           in    1         the ring runs: a prefix is loaded
bc_token           in    8         K token of this chunk
bc_chunk           in    4         chunk index within the token (CHUNKS = 16)
bc_k_data          in    32        K chunk (LANES bytes)
bc_v_data          in    32        V chunk of token bc_token - V_LAG, same chunk index
fill_valid         in    1         suffix fill beat
fill_kv            in    1         0 K, 1 V
fill_addr          in    8         beat index in the packet: token addr[7:1], half addr[0]
fill_last          in    1         last beat of the packet
fill_data          in    256
fill_credit        out   1         one pulse for each beat written; five credits per bank
fill_k_limit       out   8         tokens the current or next K packet may write
fill_v_limit       out   8         tokens the current or next V packet may write
query_valid        in    1         query beat
query_half         in    1         0 for elements 0 to 31, 1 for 32 to 63
query_data         in    256
query_tag          in    8
query_len          in    8         S, already clamped to 128
query_credit       out   1         one pulse when a queue entry frees; 32 credits per bank
part_ready         out   1         the oldest unreleased query's partials are complete and the bank is off the ring
part_tag           out   8         stable from the rise of part_ready until part_release
part_t0            out   8
part_empty         out   1         S = 0
part_m_p           out   32        prefix running max, signed
part_l_p           out   32        prefix running sum, FP32
part_m_s           out   32
part_l_s           out   32
part_req           in    1         pulse: read out the next chunk of both partials
part_valid         out   1         one pulse for the prefix word, then one for the suffix word
part_data          out   128       LANES FP32 accumulators, lane i in bits [32i+31:32i]
part_release       in    1         pulse: the merge has taken the last word
sts_prefix_done    out   1         pulse: a prefix pass has taken its last broadcast V chunk
sts_busy           out   1         a query, pass, suffix fill or partial is in the bank
mbist_start        in    1         level: run March C- on the bank's nine macros
mbist_done         out   1         level until mbist_start falls
mbist_fail         out   1         valid with mbist_done
scan_en            in    1
test_mode          in    1
scan_in            in    8
scan_out           out   8
================== ===== ========= ====================================================================

Widths in the table are at LANES = 4, the built value.

Partial read-out follows these rules:

* part_ready rises when the oldest unreleased query's partials are complete and the bank is off the ring. It falls after the last word of a read-out, or before any request has come when the bank loads its next query for the ring (a withdrawal).
* After a withdrawal the bank stays off the ring for 6 cycles, and serves in full a read-out whose first part_req reaches the bank at most 5 cycles after the last cycle of part_ready high. The merge sends its first part_req 3 cycles after the part_ready cycle it acted on.
* A read-out is exactly CHUNKS requests in chunk order, at least 16 cycles apart over all banks. Any number of them may be outstanding. Once the first has arrived, the bank does not join the ring until it has issued all their reads.
* The prefix word's part_valid comes exactly CHUNKS * V_LAG + 8 cycles after part_req at the bank port (72 at LANES = 4), and the suffix word follows in the next cycle. For S = 0 the suffix word is zero.
* part_release follows the last word. The next query can be offered 2 cycles later, and the merge reads part_ready again no sooner than 20 cycles after part_release.
* Any other part_req is a protocol error, and an assertion in the bank fires on it.

The bank's fill, query and partial ports use credits and pulses so that no combinational path crosses the bank edge. After a packet's last beat the top sends no beat of the next packet to the same store until every credit has returned, and the bank's limit then refers to the next packet.
