Architrave-ATTN implementation plan
===================================

Architrave-ATTN computes decode attention for a batch of requests that share one 256-token prompt block. The block's K and V sit in the top's prefix store and are broadcast to four query banks. Each request has one E4M3 query of 64 elements and its own suffix of 0 to 128 tokens in the bank that serves it. A bank computes two online-softmax partials per query, one over the prefix and one over the suffix, and the top merges them by log-sum-exp into 64 BF16 outputs. The unit runs at 1.0 GHz at SS (0.63 V, 100 C) in ASAP7 and is built as two levels: ``attn_bank``, hardened once and placed four times, and ``attn_top``.

Operation
---------

A batch starts with a prefix fill of 1,024 beats on the fill stream (a K packet, then a V packet). Once its last beat is written the top reads the prefix round and round, one token every CHUNKS = 64/LANES cycles (16 at LANES = 4, the built value), and sends one K chunk and one V chunk (LANES bytes each) to all four banks every cycle. V trails K by V_LAG = 4 tokens.

Queries arrive on the query stream, two beats each. Each bank queues up to 32 in arrival order. A bank with a query waiting and a free slot pair joins the ring at the next token boundary (token t0), takes 256 tokens of K and leaves. It then runs the suffix pass of the same query over its own store at the same rate, and joins the ring again for its next query. The V side of the bank follows its K side exactly CHUNKS * V_LAG cycles later, so the prefix V tail arrives from the broadcast while the K side already reads the suffix. No bank waits for another.

Each pass leaves (m, l, acc[0..63]) in an accumulator slot. The merge reads a finished query's two partials through the bank's partial port, two words every 16 cycles, and writes four result beats with the tag, t0 and status.

Flow control is by ownership and every decision is taken from registers:

* The prefix store takes a new prefix only when every accepted query has finished its prefix pass. The batch bit in the prefix TDEST and in the query TUSER ties each query to its prefix, and a query of a new batch waits at dispatch until its prefix is loaded.
* Each bank's K and V suffix stores are owned separately. A fill may write token t once the running pass has read token t for the last time, so the write pointer trails the read pointer. A pass read has priority over a fill write on a macro. A suffix pass starts once its S tokens of K and V are written.
* Suffix packets follow the order of the whole query stream. With per-bank order alone, a full queue in one bank can hold a fill that another bank needs, and both streams stop.
* A full query queue holds query TREADY low. A bank with no free slot pair waits before joining the ring. A stalled result stream holds the merge, and a bank whose partials wait unread withdraws its offer and goes on while it has a free slot pair.

Sizing
------

LANES sits in the package and may be 8 or 4, the values in the specification's range that divide 64. The first synthesis of the bank at LANES = 8 gave 59,300 cells (41,400 without the flow's buffers) and 73% utilization in the 150 x 151 um outline, against the plan's 26,000 cells and 53%. At LANES = 4 the PV path and the dot-product array halve, so the unit is built at LANES = 4, the value nearer the plan. A bank then completes a query-key pair every 16 cycles, and a prefix pass takes 4,096 cycles. The counts of both syntheses are kept in runs/.

Units
-----

============ ===================== ================================================================================
Level        Unit                  Content
============ ===================== ================================================================================
bank         control               port registers, ring join, pass sequencing, V-side delay line, slots, read-out
bank         query store           one 64x256 macro, 32 queries of two words, tag and S in flops, Q register
bank         suffix stores         K and V, each two 256x128 macros (128 tokens), four-beat fill buffer
bank         score                 LANES E4M3 products, exact 44-bit sum, FP32 conversion, base-2 softmax
bank         PV path               LANES lanes of p*v, 2^-D scaler and FP32 add
bank         accumulators          four 64x64 1R1W macros, 8 slots of 8 words
bank         MBIST                 March C- controller over the bank's nine macros
top          fill ingress          skid buffer, TDEST decode, prefix writes, suffix credits and limits, order check
top          dispatch              skid buffer, batch hold, query credits per bank
top          prefix store          four 256x256 macros (K0, K1, V0, V1), ring address generator, R1 select
top          broadcast             R2 stage in the spine
top          merge                 four-bank arbiter, one FP32 FMA pipeline, reciprocal seed ROM
top          egress                BF16 result buffer, result stream
top          control               AHB-Lite slave on hclk, registers on clk, four-phase handshake, irq
top          test                  1149.1 TAP on tck, top MBIST controller, MBIST handshake
============ ===================== ================================================================================

Memory maps
-----------

* Prefix store. K0 word t holds bytes 0 to 31 of K token t and K1 word t bytes 32 to 63. V0 and V1 hold V alike. Prefix beat b of a packet goes to word b >> 1 of K0 (b even) or K1 (b odd).
* Suffix stores. A fill beat writes one 128-bit word into each macro of its pair at the beat's index in the packet: macro A takes beat bytes 0 to 15 and macro B bytes 16 to 31. Token t is words 2t and 2t+1, and reading both macros at one address gives four chunks.
* Query store. Entry e, beat h is word 2e + h. Tag and S are kept in flops beside it.
* Accumulators. At LANES = 8, slot s and chunk c are word 8s + c of all four macros, and macro j holds lanes 2j (bits 31:0) and 2j + 1 (bits 63:32). At LANES = 4 each slot lies in one macro pair, slots 0 to 3 in macros 0 and 1 and slots 4 to 7 in macros 2 and 3.

Broadcast and V_LAG
-------------------

The broadcast takes four cycles from the prefix address to every bank's operand register: the address register (edge 0), the macro's capture (edge 1), R1 with the 256-to-64 select beside the macros (edge 2), R2 in the spine facing the banks (edge 3) and the bank's operand register (edge 4). K0 is read at the first chunk and K1 at the middle chunk of each token (chunks 0 and 8 at LANES = 4), and a macro's output holds until its next read, so each prefix macro is read once a token.

V_LAG is set by the score pipeline. The p and D of a token leave the score unit SCORE_LAT cycles after the token's last K chunk, and its first V chunk reaches the PV path CHUNKS * V_LAG cycles after its first K chunk. With up to two read-out bubbles inside a token, V_LAG = 4 (32 cycles at LANES = 8, 64 at LANES = 4) leaves room for the score unit's SCORE_LAT of 15 cycles plus the FIFO write.

Read-out
--------

The accumulator read port is busy in every cycle of a pass: at LANES = 8 on all four macros, and at LANES = 4 on the pair that holds the pass's slot. A read-out operation therefore replaces a chunk in the pipeline: the K side inserts a bubble, and the bubble reaches the PV path CHUNKS * V_LAG cycles later, where the read-out takes the read port. A bubble is inserted only while the bank is off the ring (a suffix pass, a wait for a suffix fill, or idle). The bubble follows every ring chunk already issued through the delay line, so the PV path never sees it in a cycle that carries broadcast V. Broadcast V is never stalled, because the ring never stops.

The merge sends the CHUNKS requests of a read-out 16 cycles apart without waiting for the words, and each request returns the prefix word and the suffix word of one chunk CHUNKS * V_LAG + 8 cycles later. A query's read-out normally falls in the next query's suffix pass (32 stall cycles at LANES = 4, 0.5% at S = 128). When the bank wants to join the ring while its partials wait unread, it withdraws part_ready and waits 6 cycles for a request already in flight; once a read-out has begun it finishes before the bank joins. A bank with short suffixes waits idle for its read-out, about CHUNKS * V_LAG + 8 + 16 * CHUNKS cycles a query at S = 0 and longer while the merge serves other banks. We record that cost (mixed_cycles_per_pair) and do not budget it.

Numerics
--------

Every rounding below is defined exactly. The model in ``model/`` follows this section bit for bit, and the RTL matches the model.

Formats
~~~~~~~

* E4M3: sign s, exponent E (4 bits, bias 7), mantissa M (3 bits). For E > 0 the value is (-1)^s (8 + M) 2^(E-10). For E = 0 it is (-1)^s M 2^-9. The codes with E = 15 and M = 7 are NaN. There is no infinity. The largest magnitude is 448.
* FP32 is IEEE 754 binary32. Subnormal inputs are read as zero of the same sign. A result is first rounded to 24 bits as if the exponent range were unbounded, and if its magnitude is then below 2^-126 it is flushed to zero of the result's sign. Every rounding is to nearest, ties to even. Every NaN that an operation produces is the quiet NaN 0x7fc00000. No operation in the unit can overflow, so infinity never arises, but the adders round an overflow to infinity by the usual rule.
* BF16 is the upper half of an FP32 word, rounded to nearest even from the FP32 value. A NaN becomes 0x7fc0.

Score
~~~~~

For a query q and a key k (64 E4M3 elements each) the score is the exact sum of the 64 products, rounded once to FP32. Each product is an integer multiple of 2^-18 and its magnitude is below 2^18, so the sum is held exactly as a signed integer in units of 2^-18 (44 bits with sign). If any element of q or k is NaN the score is NaN.

Softmax in base 2
~~~~~~~~~~~~~~~~~

Per token, in token order within a pass:

1. x = fp32_mul(s, C) with C = 0x3e38aa3b (log2(e)/8 rounded to FP32).
2. X = trunc(x * 2^16), the signed fixed-point value of x with 16 fraction bits, truncated toward zero.
3. The running max m is an integer. For the first token of the pass whose x is not NaN, m = ceil(X / 2^16) and D = 0. For a later token, m' = max(m, ceil(X / 2^16)) and D = m' - m.
4. F = m' * 2^16 - X (an integer, F >= 0). n = F >> 16 and u = F & 0xffff. With i = u >> 10 and r = u & 0x3ff:
   ``P = T[i] - ((S[i] * r) >> 16)``, where ``T[i] = round(2^23 * 2^(-i/64))`` and ``S[i] = round(2^23 * ln(2) * 2^(-i/64))`` for i = 0 to 63, rounded half up.
   p = P * 2^-(23 + n). This is exact in FP32, except that p is zero when it is below 2^-126.
5. l' = fp32_add(scale(l, D), p), with l = +0 before the first token.

A token whose score is NaN gives p = NaN and D = 0 and leaves m unchanged. A pass in which every score is NaN ends with m = 0.

Scaler
~~~~~~

scale(a, D) multiplies the FP32 value a by 2^-D for an integer D >= 0. With e the biased exponent of a: if e = 255 the value passes unchanged; if D >= e the result is zero with the sign of a; otherwise the exponent becomes e - D. D is compared on all its bits.

PV path
~~~~~~~

For each token and each element d, with v the token's V element:

* prod = fp32(p * v), the exact product rounded once to FP32 (flush to zero below 2^-126). A NaN p or v gives NaN.
* acc'[d] = fp32_add(scale(acc[d], D), prod), with acc[d] = +0 before the first token of the pass.

Both partials of a query (prefix pass over 256 tokens from t0, suffix pass over its S tokens from token 0) end with (m, l, acc[0..63]). A suffix with S = 0 has l = +0, acc = +0 and m = m_p.

Merge
~~~~~

With (m_p, l_p, acc_p) and (m_s, l_s, acc_s):

1. m = max(m_p, m_s), D_p = m - m_p, D_s = m - m_s.
2. L = fp32_add(scale(l_p, D_p), scale(l_s, D_s)).
3. Reciprocal seed. With L = 1.f * 2^(e-127) and j the top 7 bits of f, r0 has exponent field 253 - e and mantissa bits (R[j] - 256) << 15, where ``R[j] = round(2^9 / (1 + (2j + 1) / 256))`` rounded half up (257 to 510). A NaN L gives a NaN r0.
4. Two Newton-Raphson steps, each operation a fused multiply-add with one rounding:
   ``e1 = fma(-L, r0, 1.0)``, ``r1 = fma(r0, e1, r0)``, ``e2 = fma(-L, r1, 1.0)``, ``r2 = fma(r1, e2, r1)``.
5. For each d: t = fp32_add(scale(acc_p[d], D_p), scale(acc_s[d], D_s)), y = fp32(t * r2) (a single rounding; a zero product takes the sign of the exact product), out[d] = bf16(y).

An FMA computes a * b + c exactly and rounds once. An exact zero sum of nonzero terms is +0. The model's fp32_add is the FMA with a = 1.0.

Special cases follow IEEE 754 where the rules above are silent: a zero score is +0, the sign of a zero sum of zero terms follows the usual rules, and inf * 0 and inf - inf give the canonical NaN. Before the first token whose x is not NaN, m is held at 0 with a flag that says no m is set yet, and a NaN token reports D = 0. The reciprocal seed of a NaN L is NaN. A zero L uses R[0] with exponent field 253, and an L with exponent field 253 or more gives a zero r0 with L's sign. None of these arise in normal operation, because L is at least 0.5. For S = 0 the merge adds real +0 words, so an accumulator of -0 in the prefix partial comes out as +0. The NaN status bit is set when any output is 0x7fc0.

Clocks and resets
-----------------

========= ======== =================== ========= ====================
Clock     Port     func and mbist      shift     Uncertainty setup
========= ======== =================== ========= ====================
clk       clk      1.0 ns              10 ns     30 ps
hclk      hclk     2.0 ns              10 ns     60 ps
tck       tck      20 ns               20 ns     600 ps
========= ======== =================== ========= ====================

Hold uncertainty is 8 ps on every clock. The three clocks are asynchronous in func and mbist. In shift, clk and hclk come from one tester clock and are timed together, while the TAP keeps tck.

Every crossing is a four-phase level handshake on two-flop synchronizers (``cdc_sync``), with the data held stable while the request is high. The constraints bound each first stage with a maximum delay of one core period. The AHB-Lite registers live on clk, so every register access crosses both ways. The MBIST request crosses from tck to clk and its status back.

Each reset asserts asynchronously at its pin, is synchronized in its own domain, and then acts as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The exceptions are the resets that can be shorter than a period of the clock they clear, and the hclk slave, which must stop at the assertion of hresetn. trst_n (8 ns against a 20 ns tck) and rst_n in the tck domain (16 ns) pass through reset synchronizers with an asynchronous clear (``reset_sync``), which assert with the pin and release on the second tck edge. The TAP and the tck side of the MBIST handshake take them as asynchronous clears and are not scanned. The MBIST request flop is cleared by the tck copy of rst_n as well, so that a core reset with tck stopped cannot leave a request that would start MBIST later and erase a prefix. hresetn passes a ``reset_sync`` on hclk too, so the slave's synchronous reset falls with the pin; its two flops are the only hclk flops left off the scan chains. Each reset is also brought into the other domains, so that a reset of either side clears both sides of a handshake.

The minimum lengths in the interface document follow from what each reset must clear. rst_n passes two synchronizer stages, one top register and the bank's input register before the last core flop sees it, and its synchronized copy must reach hclk (two hclk edges) to end an outstanding access with ERROR. Sixteen core cycles cover that with margin. hresetn must span two hclk edges for its synchronizer and one more for the slave, so four hclk cycles. trst_n clears the TAP at once, and its copy in clk needs three core edges, so eight core cycles.

Modes
-----

* ``func``: scan_en = 0, test_mode = 0.
* ``shift``: scan_en = 1, test_mode = 1, clk and hclk at 100 MHz from one tester clock. The clock gates are held open by their test enable.
* ``mbist``: selected by the TAP's MBIST_START instruction, at 1.0 GHz. MBIST starts only while the unit is idle, every TREADY is low while it runs, and afterwards every store is empty.

Scan and MBIST
--------------

There are 32 chains at scan_in[31:0] and scan_out[31:0], eight in each bank. Top chain i enters bank i/8 as its chain i mod 8 through the DLLx1 lockup latch of the RTL, and leaves it through a second DLLx1 latch into a top segment that ends at scan_out[i]. The segment follows the bank, so the RTL's latch keeps scan_in as its input and the proofs against the RTL find it unchanged. All scan pins sit on the south edge with the other test pins. Every flop on clk and hclk is scanned, except the two flops of the hresetn synchronizer, which clear asynchronously. scan_en and test_mode reach the scan enables and clock-gate test enables without a register, because a scanned port register would shift them away on the first shift clock. Our own odb script swaps flops to SDFH and stitches chains by location, since scan_replace fails on ASAP7. SDFH has only QN, so chains invert.

In func and mbist nothing that enters at scan_in is captured and nothing outside strobes scan_out, so the scan ports are bounded there as asynchronous ports, by one core period with no clock; the tester's 40% budget applies in shift. In func and mbist the constraints also cut setup to the banks' scan_in pins. The cut is safe because scan_en is held at 0 in those modes and reaches the SE pin of every scan flop without a register (the floorplan check fails any SE pin that buffers, or inverters in pairs, do not lead back to scan_en), so SI is never selected and no path that ends at SI can change a captured value. The bank's timing model keeps its setup check on scan_in without that condition, which is why the cut is needed.

The chain links inside the top are not cut. The Liberty setup check at SI does not depend on SE, so they are timed at 1 ns in func, and the flow repairs their hold for shift against that setup. A link between clk and hclk falls under the one-period bound of the crossing. A lockup latch clocked by hclk would launch at hclk's falling edge, 1 ns after the rising edge, and miss that bound by design, so each segment puts its hclk flops last and enters them from clk through a latch that launches at clk's falling edge.

Capture pulses one clock domain at a time. clk and hclk have separate pins, so each capture cycle pulses exactly one of them while the other stays low. A path between the domains is then launched by the last shift edge and captured by the single pulse of the other domain a full shift period later, so it needs no hold check between the clocks. With one tester clock on both pins such a path would launch and capture on the same edge, and no sign-off mode would check its hold. Func and mbist treat clk and hclk as asynchronous, and the shift constraints hold scan_en at 1, so they cover the shift paths only. The scan simulation loads every chain, pulses clk alone and then hclk alone, and checks after each unload that every flop of the other domain kept its bit.

Five March C- controllers (four banks and the top) run {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)} with a solid and then a checkerboard background, on all 40 macros in parallel. A 256-word macro takes 20 x 256 = 5,120 operations, about 5,200 cycles with the compare pipeline, against the limit of 20,000. Each SRAM wrapper holds its MBIST mux and its own compare, so no read data crosses to a controller.

Floorplan
---------

Bank. The bank's macros take 8,110 um2 (four 256x128 at 1,404 um2, one 64x256 at 1,556 um2 and four 64x64 register files at 234 um2). The plan expected about 3,900 um2 of cells after scan and repair, which gave a 150 x 151 um outline at 53%. The placed bank at LANES = 4 has 6,290 um2 of cells (6,832 scan flops, each with an inverter on QN, make up most of the difference), so at the specification's 53% the core needs (8,110 + 6,290) / 0.53 = 27,170 um2. The bank is 167.0 x 166.9 um with a core of 164.9 x 164.7 um. Every pin lies on one edge (south in R0). The macros lie along the far edge and the sides with their pin edges toward the logic and about 12 um of access channel in front: the K stores and the query store beside the dot-product lanes, the V stores and the accumulators beside the PV lanes. The logic band runs along the pin edge. Signals and supply stay on M1 to M6, and a third of the M6 tracks stays free as routing-blockage bands for the cluster buses.

Top. Two rows of two banks with a spine of about 100 um between them give 2 x 167.0 + 7.8 + 2.2 = 344.0 um by 2 x 166.9 + 99.4 + 2.2 = 435.2 um (aspect 1.27). The banks are mirrored (R0 and MY above, MX and R180 below) so that every bank pin edge faces the spine, and the channel between the two banks of a row is 7.8 um, within the 12 um allowed. The four prefix macros (84 um tall) sit in the middle of the spine in facing pairs, with R1 in their shared pin channels and R2 near the centre. Ingress, dispatch, control, TAP and MBIST sit west of them, merge and egress east. Fill and query pins sit on the west edge and result pins on the east edge beside the spine, while the AHB-Lite, TAP, scan and test pins sit on the south edge on M7 and run north over the lower banks. Over a bank M7 is the only free vertical layer and only the M6 bands run across, so each south net climbs the column of its pin. The south pins are therefore spread in order over the whole edge, one per two global-route cells and clear of the M7 straps, and the lower channel has no rows, so that their buffers land in the spine straight above them. Top signals use up to M7, and M8 and M9 carry supply only.

Clock trees
-----------

Each level builds its own tree with the stock builder, steered by our hooks (``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``):

* BUFx12 buffers throughout and a BUFx24 root, all LVT. The builder estimates clock wires as M5 (19 ohm/um) rather than the platform's 51 ohm/um, and the clock routes on M4 to M6.
* The trunk, every clock net whose loads are all tree buffers, takes a rule of twice the spacing (CLK_2S) to halve its coupling. Every routing layer of the kit allows rectangles only, so the width stays default: a first route with double width left 601 rect-only violations on the clock nets. The leaves keep the default rule.
* The builder would put macros on a tree of their own and balance it coarsely against the registers. Their clock pins are taken off the net before the tree and each then gets a BUFx12 beside it, driven from the net one level above the nearest ungated leaf of its own clock, so that it is clocked with the registers around it. In the bank the macros come out 10 to 30 ps after the registers' mean.
* At the top the banks stay on the tree as macros, so the builder balances the top's registers against the insertion delay in the banks' views, which come from the routed bank.
* The SDC is read again after the tree, so that every port budget counts from the registers' mean arrival, and setup and hold are then repaired.

The flow's own SDC (``constraints/<level>_flow.sdc``) is the func one with scan_en and test_mode left free, so that repair buffers their nets and fixes hold on the shift paths too. Sign-off holds them in each mode. Clock-pin slew must stay within 60 ps at typical at every register, which ``flow/clock_report.tcl`` checks together with skew and insertion delay.

The global router works on 0.57 um cells. A macro pin whose cell lies almost wholly inside its macro finds no capacity there, so every macro is moved toward its pin edge, by whole sites or rows, until that edge has at least half a cell outside the macro (``flow/macro_align.tcl``). One register file moved 54 nm and the banks 270 nm toward the spine.

Budgets
-------

Logic per stage. Of the 1,000 ps period, 30 ps go to uncertainty, about 45 ps to the 5% data derate, about 25 ps to the clock derate on paths between levels and about 110 ps to the scan flop (SDFH clock to QN of 73 to 94 ps at SS plus 22 to 30 ps of setup). That leaves about 790 ps, and every pipeline cut is sized for it.

Power and IR drop. The specification's 3% limit applies at 1.25 times the peak workload's power, and static drop scales with current, so 2.4% holds at the workload's own power. It is shared as 1.9% at the top and 0.5% in the bank, because the drops of the two levels add. Macro power counts at the every-cycle figures: 24 mW at the top and 27 mW in each bank, 132 mW in all, with about 50 mW of logic on 0.150 mm2. Bumps on a 50 um pitch in a VDD and VSS checkerboard give each rail one bump every 5,000 um2. Each bump is a pad of about 20 um, given to sign-off as the points where it meets the M9 straps beneath it. The early IR run on the placed levels (runs/ir_early.rst) showed that one pair of 1.6 um M8 and M9 straps under every bump row left the top at 5.9% and the bank at 0.55%, so the grid was made denser:

* At the top, M8 and M9 carry VDD and VSS pairs of 2 um straps 1 um apart, eight pairs to a bump pitch (6.25 um), so every pad meets three or four straps of its own net. These are the widest straps and the narrowest gaps that the deck allows on M8 and M9. M7 straps stand on a 1.8 um pitch, because each bank takes most of its current through the M7 straps nearest its middle.
* In the bank, M5 straps stand on a 2.7 um pitch, because cells under a bus band reach an M6 strap only along M5, up to 11 um away. Wider M5 straps (0.312 um) on a 1.35 um pitch cross every macro, because the accumulators sit under the bus bands too.

Bank ports. Every bank port except scan_en and test_mode is registered on both sides of the bank edge, so each net that crosses it runs from one register to the next within a cycle. We split the cycle at the bank pin and give the outside part to the top as the bank's input and output delay (330 ps maximum, 0 minimum, against the mean clock arrival, in every mode):

========================================================================== =====
Part                                                                       ps
========================================================================== =====
top register clock to QN (SDFHx1 at SS, 5% late derate)                    95
wire from a spine register to the farthest bank pin (about 200 um, M5/M6)  150
clock derate between the levels                                            25
margin from placement to routed parasitics                                 60
budget                                                                     330
========================================================================== =====

The bank keeps 1,000 - 30 - 330 = 640 ps for its own side of each crossing net, which leaves room to place port registers away from the pins.

Throughput. A bank completes one query-key pair every 64/LANES cycles in the ideal (16 at LANES = 4). At S = 128, the wait for a token boundary (up to 15 cycles), the 32 read-out cycles and any fill gap must cost under 5% of the 6,144 cycles of a query. The workload measures the sustained rate per bank between results, leaving out the first result (its read-out waits for the next query's suffix pass) and the last (read out at once, with no next query), and records the end-to-end figure beside it.
