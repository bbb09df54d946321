Design review
=============

The plan was reviewed against the specification before design work started. Each row below is a fault shown by a concrete case, with the fix now in the plan and the test or run that covers it. Rows 13 to 16 come from a second review of the revised plan. Every finding was accepted.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A request with S = 0. The two query beats are full, and the suffix length came only from fill TLAST, so with no fill packet the bank waited for a suffix that never came.
     - high
     - S is carried in query_tuser (0 to 128). S = 0 takes no fill and no suffix pass, and the merge sees l_s = +0.
     - +test=mixed, with S = 0, 1 and 128 in one bank while the other banks run
   * - 2
     - Suffixes of 128, 0, 0 and 0 tokens each round. A lock-step round took 3,072 cycles for 1,152 pairs (10.7 cycles a pair against 8).
     - high
     - The broadcast is a ring. A bank joins at the next token boundary t0, takes 256 tokens and leaves. The result carries t0 and the model takes it as an input.
     - +test=mixed (mixed_cycles_per_pair), and every run checks each result bit for bit at its reported t0
   * - 3
     - A read-out stall early in a suffix pass froze the PV path while broadcast V still arrived, and the chunk was lost. At LANES = 8 a prefix pass leaves no free read cycle.
     - high
     - A read-out stall is taken only while the bank is off the ring, and its bubble follows every ring chunk through the V delay line, so it never meets broadcast V. The merge paces the read-out, and the idle cost of short suffixes is recorded.
     - Bank assertion that no stall meets a broadcast V chunk, +test=mixed with S = 0 and 1, +test=workload
   * - 4
     - Four suffixes of 128 tokens had to be filled within one 2,048-cycle prefix pass, and every missing DMA beat delayed every bank.
     - medium
     - K and V suffix stores are owned separately and a fill writes token t once the pass has read it for the last time. The fill gets 3,072 cycles for 2,048 beats.
     - +test=stress with gaps in fill TVALID, assertion that the write pointer never passes the read pointer, +test=workload
   * - 5
     - Fill TREADY depended on the beat's own TDEST. With 500 ps of input delay, 500 ps of output delay and 30 ps of uncertainty the path had -30 ps before any gate.
     - high
     - Every top port is registered, and TREADY comes from a register behind a skid buffer.
     - Signoff timing of fill_tready and query_tready in func and mbist, placed timing at SS in CI
   * - 6
     - A core reset alone after one AHB write left the request toggle set, so the write replayed. An hclk reset alone made a phantom access, and the tck side powered up random.
     - high
     - Four-phase level handshakes. Either reset clears both sides and an access outstanding at a core reset ends with ERROR. MBIST starts only when the unit is idle.
     - +test=reset_core, +test=reset_other, +test=ahb, four-state simulation after reset
   * - 7
     - test_mode and scan_en behind scanned port registers load chain data on the first shift clock, so the clock-gate test enable falls and all 32 chains fail.
     - high
     - scan_en and test_mode reach the scan enables and clock-gate test enables unregistered.
     - Scan shift simulation through every chain on the final netlists
   * - 8
     - A NaN accumulator rescaled by D = 1 became finite, and D = 256 wrapped an 8-bit exponent subtraction to no scaling at all.
     - medium
     - The scaler compares D with the exponent on all bits of D. e = 255 passes, D >= e flushes to signed zero, else the exponent becomes e - D. The merge weights use the same rule.
     - Model self-test and unit vectors with D = 0, 1, 254, 255, 256 and the largest D, +test=numeric
   * - 9
     - TDO and the TAP update stages work on the falling edge of tck. As rising-edge scan flops TDO shifts a bit late, and kept in a rising-edge chain they lose a bit.
     - medium
     - The TAP and the tck side of its crossings are not scanned. tck keeps its own 20 ns period in every mode.
     - +test=tap_mbist (IDCODE and MBIST status read through TDO), scan shift simulation
   * - 10
     - About 1.4 W/mm2 on bumps modelled as points gave about 4.7% static drop against 1.8% for the top.
     - high
     - Each bump is a pad of about 20 um, given as the points where it meets the M9 straps. M8 and M9 are wide straps under every bump row. The split is 1.9% top and 0.5% bank.
     - Signoff IR at both levels, early IR run on the placed top recorded in runs/
   * - 11
     - Stages cut for 850 ps of logic missed, because SDFH clock to QN with setup and the clock derate between levels leave about 790 ps.
     - medium
     - Pipeline stages are cut for 790 ps.
     - Placed timing at SS with scan flops, OCV and uncertainty
   * - 12
     - 64/LANES is not an integer for LANES = 5 to 7, and at LANES = 4 the accumulator map used two macros and fitted only four slots.
     - medium
     - LANES is 8 or 4. At 4 each slot lies in one macro pair, slots 0 to 3 in macros 0 and 1 and slots 4 to 7 in macros 2 and 3.
     - Bank syntheses at LANES = 8 and 4 recorded in runs/ with their cell counts. The unit is built at LANES = 4.
   * - 13
     - A query sent for the next prefix was served with the old one, because nothing tied a query to a prefix.
     - high
     - A batch bit travels in query TUSER and in the prefix fill TDEST. Queries of the new batch are held at dispatch until their prefix is loaded, and suffix fills of the old batch precede the new prefix.
     - +test=batch
   * - 14
     - With suffix fills ordered per bank, a fill for a bank whose queue is full blocks the fill stream while the query stream waits for another bank's fill, and both streams stop.
     - high
     - Suffix fills follow the order of the whole query stream. Fill ingress checks the order and reports a break in IRQ_STATUS.FILL_ORDER.
     - +test=batch (suffix fills lagging in query-stream order over all banks, and a wrong order that sets FILL_ORDER), +test=stress
   * - 15
     - A core reset while TCK is stopped left the tck-side MBIST request set. MBIST then ran once the unit was idle again and erased the newly loaded prefix.
     - high
     - The tck-side request flop is cleared asynchronously by rst_n as well as by trst_n.
     - +test=batch (core reset with TCK stopped and the request high, then a prefix load that survives), MBIST handshake unit test
   * - 16
     - A capture cycle with one tester clock on clk and hclk launches and captures every path between the two domains on the same edge. Func and mbist treat the clocks as asynchronous and shift holds scan_en at 1, so no mode checks hold on these paths.
     - medium
     - Capture pulses one domain at a time. Each capture cycle pulses exactly one of clk and hclk while the other stays low, so a path between the domains is launched by the last shift edge and captured a shift period later. The shift mode's constraints cover shift only.
     - Scan capture simulation of the top (clk alone, then hclk alone, every flop of the other domain holds), make scan-capture-top
   * - 17
     - The top's trunk from the clk pin on the west edge to the register tree's root at the spine's centre was one 125 um net behind a BUFx6f. Global route's overflow rounds took it round congested cells, from 51 to 201 ps, and every top register then trailed the banks by 150 ps (hold -178 ps at global route). hclk and tck leaves 80 to 90 um across reached 98 ps of clock-pin slew.
     - high
     - Every clock net from a port to the first branching buffer is cut by repeaters at 30 um or less where rows allow, with the other branches padded to their old balance, and leaf nets are split at 40 um of span at the level above the leaf buffer (flow/cts_post.tcl).
     - Hold and setup at global route against the tree's estimate, clock report at typical (make clock-check), sign-off clocks and slack rows (runs/closure.rst)
   * - 18
     - The top's south pins (AHB, TAP, scan and test) must cross a lower bank to reach the spine, and M7 is the only layer free over a bank. With M7 as the top routing layer, the global router read M7 at 1,597,836 resources against 2,210,927 with M8 above it, and no guide crossed a bank on M7: the south nets went along the die's bottom edge and up the channel and the die's sides on M3, up to 746 um, and sign-off read 166 slew misses up to 2.0 ns on them. The same cause had made the denser M7 power straps overflow global route.
     - high
     - The top's global routes get M8 at zero capacity, so that M7 keeps all its tracks and no guide is on M8; the detailed router keeps to M2-M7 (flow/attn_top/route_layers.tcl, global_route_post.tcl, used by the flow and the ECO).
     - Global route with the south nets alone (77 nets: 18 overflow rounds and 7 units of M7 demand before, one round and 9,859 units after), the top's global route (6 minutes and 16 rounds in place of 42 minutes and 30), sign-off's electrical check (runs/closure.rst)
   * - 19
     - Shift times clk and hclk from one tester clock, and hclk's tree (64 registers behind a south pin) reached its registers about 310 ps before clk's. Every path from hclk to clk then needed that much hold delay in shift (sign-off -108 ps at 16 endpoints), and the flow, which timed func only, had repaired none of it.
     - medium
     - hclk's registers are brought to clk's mean by delay buffers ahead of hclk's tree (CTS_ALIGN_CLOCKS, flow/cts_post.tcl); the flow's SDC keeps the hold relation between the two clocks so that repair fixes what remains. In func the clocks stay asynchronous and the AHB budgets count from hclk's own mean.
     - hclk registers' mean 519 ps against clk's 525 ps after the tree (slow, placement parasitics), sign-off's shift-mode hold (runs/closure.rst)
   * - 20
     - The bank's timing views give each input one scalar setup and hold constraint, written with no driver on the ports, that is at an ideal edge, and they carry no slew limit on their inputs. A top net that reaches a bank pin with a slow edge costs more inside the bank than the view shows, and nothing that times the top with the views sees that edge: on the make-built top's fifth round 509 of 2,540 bank input pins saw more than 320 ps at SS (bc_v_data[25] into bank 0: 1,225 ps, one INVx6 driving all four banks on 95 fF), flat timing counted 589 pins inside the banks over their Liberty limit, and setup across the boundary missed by 61 ps. Besides, write_timing_model leaves the SDC's derates out: the slow view's setup constraint at query_data[66] (-44.66 ps) is the bank's own path at nominal delay; the inputs' setup slack is 36.7 ps better at the median (up to 43.2 ps) with the derates unset, which is what the views leave out.
     - medium
     - The hand-off and sign-off views give every bank input max_transition 300 ps (flow/limit_view_inputs.py; the first cells' Liberty limit is 320 ps), so sign-off's electrical check judges the edges. The top's placement, tree and route time with edge views (flow/write_edge_views.tcl: the slow view at a 150 ps input edge, both with max_transition 150 ps) and repair the nets into bank pins to that edge. Every routed view takes each input's derated share into its setup and hold constraints, measured in the view's own session with the derates and without them (flow/view_derates.tcl, flow/fold_view_derates.py).
     - Sign-off's electrical check with the limited views: 601 pins over 300 ps at SS on the fifth round (up to 1.225 ns), none on the sixth (285 ps at worst, our session); flat timing of rounds 5 and 6 (runs/closure.rst, The make-built top, seventh pass); the probe of the view's constraint against the bank's own path
   * - 21
     - An ECO round ran its named edits (taps, splits, buffers by name) ahead of its repairs, in one session on one extraction. A named edit leaves its new and changed nets without parasitics, and the repairs after it timed them with no wire: round 2's split of the 200 um clock net to bank 3 made that bank's clock read about 100 ps early, hold repair started from -84.5 ps where the extraction read -14.1 ps, and it added 1,509 hold buffers on the make-built top.
     - high
     - A round runs its repairs first, on the extraction, and its named edits after them; the next round's repairs see the named edits on a fresh extraction. flow/eco.tcl stops on a repair listed after a named edit.
     - Round 2 of the make-built top: 36 hold buffers from -16.9 ps, in place of 1,509 (runs/closure.rst, The make-built top)
   * - 22
     - The top's ECO lists were written from the sign-off of one routed top (the flow14 build of 99941a7), but make applies them to whatever top the flow builds. Edits by name land on nets and cells of the same name and a different place: the six port-skew taps would have put the make-built top's lockup latches about 55 ps early, where the recorded top's had been 124 ps late.
     - medium
     - The lists are checked against the top that make builds from this commit, which is deterministic at a fixed thread count, and an edit whose cause is not on that top is left out (round 1's taps were redone). Named edits are a last resort; their causes are for the flow's own stages.
     - Lockup latches at 600 to 667 ps against a 617 ps mean on the make-built top before its ECO (runs/closure.rst, The make-built top); sign-off's port skew on the result
   * - 23
     - The top's tree stage estimates clock wires as straight M5 and balanced the five clock-gated skid trees (1,341 registers) against the register tree (4,472) within 13 ps. Routed, the register tree's long nets go round the prefix SRAMs in the spine, where M4 is blocked (clknet_trunk_4: 50 um between its pins, 173 um routed), and it arrived 91 ps after the gated trees at SS (89 ps at TT, 86 ps at FF). The gated registers pulled the mean of all clk registers 21 ps below the port registers, which are all ungated, and 199 port registers were more than 50 ps from it; the lockup latches, which open on the falling edge (about 60 ps behind the rising edge at SS), were the latest. The same blindness left an hclk leaf buffer 75 um from its loads and a tck leaf split across an SRAM (176 ps and 142 ps of clock-pin slew at TT).
     - high
     - On the top that make builds, ECO round 1 puts four BUFx12 ahead of the gated branch's root and taps the late lockup latches and one late port register from earlier nets, and moves the hclk leaf buffer to its loads; round 3 taps the last group of latches and the tck register. Open at the tree stage: balance the branches on global-route parasitics, which see the detours, and split or move a leaf by its driver's distance as well as its loads' span. The lists are tied to this tree (row 22). The tree stage now feeds each ungated leaf that trails its clock's mean by more than 25 ps from the net above its driver (flow/cts_post.tcl, LATE LEAVES); it runs before the banks are hung and judges with the platform's clock wire estimate, and on the global-route parasitics of the second layout pass 437 registers of u_dispatch and u_fill were still over 50 ps after the mean (runs/repair_pass.rst, The second layout pass). With clock wires estimated on M5, the tree stage's database gives each register's lateness within 6.9 ps rms of global route's (33.1 ps with the platform's estimate), but the same step run last in the stage on that estimate (a probe) left 483 registers late at global route: moving a leaf up the builder's tree gains about 30 ps and loads the net above. The step now runs after the blocks are hung and gives each group of late leaves a branch of its own (a BUFx24 at the group's centre, a BUFx12 per 10 leaves, a relay chain from a trunk net, its length measured against the mean with clock wires on M5): on the tree database of the third layout pass no register was more than 30 ps after the mean, but global route of that tree spread them from -60 to +110 ps, 33.2 ps rms from the estimate, because its overflow rounds sent the level-5 nets in the spine's middle round the SRAMs (331 um of guides for 84 um). Open: route the clock nets before the signal nets and keep their guides, or keep spine capacity for them, so that global route keeps the balanced tree. A first ECO round on that routed top (flow/attn_top/eco_8.txt) fed the west branches from one or two levels higher ('feed'), hung the 32 lockup latches, whose falling edge arrives 67 to 78 ps after the rising edge at SS, on seven taps, and moved hclk's leaf buffer to its loads: port skew at SS fell from 187.6 to 43.6 ps and the clock-pin slew to 45.9 ps, but g_chain[7]'s latch reads 57.3 ps early at TT and 61.8 ps at FF, and the round left hold misses for the next round's repair (runs/repair_pass.rst, The first ECO round of the third pass).
     - Our clock probe on each round's extraction (port registers against the mean at SS, TT and FF; clock-pin slew at TT) and sign-off's clocks row (runs/closure.rst, The make-built top, second pass)
   * - 24
     - The top's spine holds clusters of u_ahb, u_regs and u_merge cells that placement packs into every site of their rows (60 cells in 3 x 4.2 um at (183.5 to 186.5, 169.8 to 174.0) um), and each ECO round's hold buffers and resized cells are legalized into the gaps round them. The make-built top's third ECO round then stalls in detailed route at that spot: six markers for over 35 router rounds on its first run, and with one site of padding round each of its cells one M2 short (u_merge/net13238 against net11160) that single-threaded router rounds of over 17 minutes did not clear.
     - high
     - Open at placement: a density limit or padding for the spine's control logic, so that every row there keeps free sites for later buffers, and the AHB and register logic kept off the path of the banks' partial-result buses into u_merge (part_data and part_l_p nets carry most of the stalled markers); the spot lies in the 7.3 um strip between bank 3 and prefix SRAM 2, which a placement blockage or halo would keep clear. It reruns the top from placement. Meanwhile the ECO keeps a round's cells out of the strip ('keepout') and moves the earlier rounds' hold buffers out of it, with padding ('pad SITES', flow/eco.tcl), and a round after the third names each of its few edits and places it by hand outside the strip in place of running the repairs; each round writes the router's markers every eight rounds, so that a stall shows where it is.
     - The third round's marker files (17 markers in one 0.6 x 2.8 um spot after 16 rounds, one after 35) and the placement of round 2's database there (runs/closure.rst, The make-built top, third pass); with the keepout and the moves, the round's reroute ended clean after 17 router rounds, while a fourth round of about 500 cells stalled in the same strip with or without its cells kept out of it (runs/closure.rst, The make-built top, fourth pass); a fourth round of 17 hand-placed buffers with the whole strip kept out routed clean in 22 router rounds, and one with hold repair at 4 ps (63 buffers) stalled at one or two markers in the third round's spot (runs/closure.rst, The make-built top, fifth pass)
   * - 25
     - The top's drop analysis joins a hardened block to each of its supply pin shapes at one point, which for the bank's straps lay at the bank's middle (its current file). The bank's supply pins are its 21 VDD and 20 VSS M6 straps, each one rectangle 165 um long, so each bank's whole current (85 mW) entered the top's grid at the straps' middles and climbed the M7 strap pair above them: the top read 3.22% and 3.17% against 1.9% with its worst node at a bank's middle, and denser M7 and the widest M8 and M9 straps did not close it. The bank draws its current all along its straps, and its own sign-off feeds it over the whole straps, so the top counted the spreading inside the bank a second time.
     - high
     - The bank's abstract for sign-off and hand-off has its supply pins cut into 5.4 um pieces, the pitch of the top's M7 straps (flow/split_supply_pins.py): the same metal, with more and shorter shapes. Sign-off judges the top on its final DEF read again with that abstract (flow/signoff_db.tcl, a stage of make signoff); the top was placed and routed with the whole straps, whose metal is the same. The figure then rests on the analysis tying the pieces together through the bank's own grid as if it were ideal, so current enters where the top's grid is strongest: the bank's share (its own run, 0.5% allowed) covers the rest, as the specification splits the budget. Where the bank's current is not spread evenly along its straps the top's share is an estimate.
     - A probe with sign-off's ir check on the fourth round's DEF: 3.2217% and 3.1661% with the abstract as written (sign-off's figures exactly), 1.3703% and 1.0187% with the pins cut (runs/closure.rst, The bank's supply pins in the top's drop analysis); sign-off of the fifth round's sign-off database at fd74748: 1.3701% and 1.0187%, ir passes
   * - 26
     - The global router took the south port hwdata[0] from its pin east along the die's bottom edge, up the rowless channel between banks 2 and 3 on 171 um of M3 and back west to its load, which stands straight above the pin: 6.1 kOhm and 0.335 ns of slew behind the port's BUFx4 at SS, where its neighbours climb bank 2 on M7 (2.3 to 2.8 kOhm). The channel has no rows for a repeater, and moving its load only took it to M5 in the same channel (0.331 ns).
     - medium
     - ECO round 5 replaces the net's global route by one run of M7 in its pin's column of routing cells and a via stack at its load (flow/attn_top/eco_5.txt, the 'guide' edit of flow/eco.tcl), and routes that net alone ('reroute guided'), with no extraction in the round, since extracting the kept wires spoils them for the router. Open at global route: a layer range for the south nets, so that none of them takes the channel. Global route now keeps the worst 3% of nets by slack short in its overflow rounds (-critical_nets_percentage 3): the broadcasts into bank 1 read -104.5 ps at global route of the second layout pass against -267.6 ps before; a layer range for the broadcast and south nets stays open. In the third layout pass the routed top's sign-off read -210.6 ps at SS on 26 broadcasts into banks 1 and 3 and 63 slew misses on the repeaters of those nets (net23342: 146 um between its pins, 697 um of guides; 1.133 ns of slew). The first ECO round's slew and setup repair on the routed parasitics left that net unsplit (its guides kept, 696.5 um) and some of its own new buffers were routed round the spine as well: -174.5 ps at SS on 49 endpoints and 69 slew misses. Open: guides or a layer range for the broadcast nets through the spine.
     - Our timing probe of the routed round (0 markers after 10.5 minutes at 8 threads, 171.5 um of M7): no slew miss at SS; the round's sign-off at fd74748: electrical passes, worst slew 0.315 ns elsewhere (runs/closure.rst, The make-built top, sixth pass)
   * - 27
     - The bank's drop (0.90% on VDD, 0.83% on VSS against 0.5% at the earlier window's power; 1.17% and 1.19% at the specified peak on the bank of runs/repair_pass.rst) has two faults of its grid at its core. pdngen drops an M6 strap that a bus band's edge cuts: the VSS strap at y 55.449 to 55.737 um lies 0.21 um inside band 2, so the bank has 20 VSS pins against 21 VDD and band 2's cells reach VSS on M6 from one side only (about 4,000 of them over 0.5%). And the 2.16 um halos of the regfile macros g_macro[0] and [1], 12 um apart under bands 4 and 5, removed the core grid's M5 pairs beside them, leaving one pair for the cells between them, where the worst cells of both nets sit.
     - high
     - Open. In the bank's grid: put a strap pair that a band edge cuts back clear of the band (the VSS strap above its VDD partner, as a pin), and keep M5 straps at the edges of a halo between close macros; then the regfiles' own nodes in bands 4 and 5 are the worst (0.71%), so their place relative to the bands is the next cause. Each needs the bank built again and the top built on its new views.
     - Probes with sign-off's ir check on copies of the bank's final database with the straps added by script: 0.904% and 0.834% as built; 0.706% and 0.651% with one more M5 pair in the gap and the VSS strap put back as a pin, VSS nodes over 0.5% from about 4,400 to 32 (runs/closure.rst, Where the bank's drop lies)
   * - 28
     - Flat timing read the SDC's port budgets against the register nearest the mean clock arrival of all registers, the banks' included, while sign-off's top run and the top alone leave hardened blocks out of that mean. Flat, the reference moved to a bank register 99 ps ahead of the top's port registers at FF, and the top's input-port registers read 599 hold misses (-31.1 ps) that the top's own budgets do not have.
     - medium
     - The top-alone session records the register that each at_mean_arrival call chose, and the flat session of the same mode and corner replays them call by call (flow/flat_timing.tcl), so that flat timing holds the ports to the top's own budgets and adds only what the banks' insides change. flow/checks.mk runs the flat session after the top-alone one; the flat session fails without the record or on a call that the record does not match.
     - Flat timing of the fifth round: hold at FF from -31.1 ps at 599 endpoints to -4.9 ps at 43, all across a bank's boundary (runs/closure.rst, The make-built top, seventh pass); both failure cases seen
   * - 29
     - The top's south ports' first cells stood where the placer put them, between the pin and their other nets: on the top of 3b20401 the AHB port buffers stood in the 7 um strip of rows under the prefix SRAMs, up to 90 um along the spine from their pins' columns, and sign-off read up to 0.554 ns of slew at SS on those port nets (input402/A on hsize[2]), which no repair mends, since the resizer does not buffer a port's own net. The pin spread put half the south pins in columns that end under an SRAM.
     - high
     - The AHB, TAP and test pins that reach a cell take the south slots whose columns end beside the SRAMs or in the channels between them; the scan pins and unread inputs take the rest (flow/attn_top/south_pins.tcl). After global placement each south port's first cell is placed in its pin's column on the spine's first row, and scan_en and test_mode, which buffer_ports skips under case analysis, get a BUFx12 there (flow/attn_top/post_global_place.tcl).
     - The placed top of 0e1c3b8: all 128 first cells in their columns, none more than 15 um off (35 of 126 on a placement of the earlier spread); the routed result is not judged yet (runs/repair_pass.rst, The layout pass at f13d699)
   * - 30
     - The broadcasts routed first, and the repeaters wholly inside them, are held through global route's repairs, so their sizing and buffering were last judged at the tree stage on placement parasitics: the broadcast into u_bank1/query_data[22] read -41.3 ps of setup at SS on the routed top of 3b20401, and its sign-off -66.3 ps at 14 endpoints. Global route's hold repair also stopped at -17.4 ps (RSZ-0064), and sign-off read -10.7 ps of hold at FF.
     - high
     - After the global-route stage the broadcasts are released and repaired with every other net on the global routes: setup by Vt swaps and upsizing, then hold, on the flow's SDC, then hold on the shift constraints (flow/attn_top/grt_repair.tcl). Buffering them there is open: with their wires kept, a buffer tree built from a route that the wires give can miss a moved pin (RSZ-0074), and with their wires removed and the nets routed again globally they went round the spine.
     - On the global routes of f13d699's top: setup from -36.4 ps (u_bank1/query_data[53]) to the 5 ps margin at all 267 endpoints under it, 32 cells swapped or upsized; hold to the 8 ps margin with 302 buffers. The routed result is not judged yet (runs/repair_pass.rst, The layout pass at f13d699)
   * - 31
     - The flow's SDC (func with scan_en and test_mode free) gives the scan pins and the resets no hold relation, which shift checks from each clock's mean, so only the shift pass at global route repaired them; the routed top of 3b20401 missed hold in shift at rst_n into u_reset/u_core_sync (-4.7 ps at TT) and at scan_in[25] into its latch (-0.2 ps at SS). The lockup latches, hung at the tree stage on placement parasitics, missed port skew on leaf nets (+60 to +68 ps at SS) and clock-pin slew at the far end of level-4 nets there.
     - medium
     - The flow's SDC times the scan pins' hold from the mean. Timed so, the resets' delay took the reference register's latency into func's -ignore_clock_latency bound (rst_n to res_tvalid -314 ps after the tree), so the resets stay with the shift pass (open). After the clock route, the latches are timed on the routed clock nets and moved where a nearer attach point exists (flow/attn_top/latch_routed.tcl); the tree stage still hangs eight latches on one leaf net (open).
     - Tree stage of d003d5f with the scan pins' hold in the flow: setup +6.9 ps and hold +8.0 ps on placement parasitics. Latch step: worst 37.5 ps from the mean before and 43.9 ps after at SS on the clock route's extraction; six latches left on one leaf at 74.0 to 75.0 ps of slew at SS (runs/repair_pass.rst, The layout pass at f13d699)
