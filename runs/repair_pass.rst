RTL repairs and the new layout
==============================

Four RTL faults were mended together and both levels were laid out again from the changed RTL by one ``make signoff`` on the tree of bd4680f (FLOW_CORES = 8, SIGNOFF_CORES = 6): the bank through its ECO and its sign-off, the top through global route and one round of detailed route, with no ECO round listed; the run was then stopped. Power and IR are now taken from a bench run in which all four banks are on a prefix pass while the suffix fill streams.

The mends
---------

================================ ============================================= ==============================================
Fault                            Cause                                         Mend (commit 848be79)
================================ ============================================= ==============================================
Suffix fill at four beats in     four credits against a five-cycle credit      five credits per bank and a five-entry fill
five cycles (512 beats in 642)   loop                                          buffer in the bank; 516 cycles
Query after the next prefix's    dispatch matched only the batch bit, and      a need bit per query, set at its first offer
K packet ran on the old prefix   the refill waited for any such query          while a prefix K packet taken at the fill port
                                                                               has not opened its refill
AHB slave took HWDATA while      hclk_rst_n asserted through the two-flop      reset_sync (asynchronous clear) on hresetn;
hresetn was low                  synchronizer, two hclk edges late             HWDATA taken a cycle before reg_req rises; bus
                                                                               registers without reset
TAP released between tck edges   trst_n shorter than a tck period did not      reset_sync on trst_n and on the tck copy of
after a short trst_n             clear the synchronous synchronizer            rst_n
================================ ============================================= ==============================================

Each has a test in the project's testbench that fails on the RTL of 77ace64 and passes now (tb/README.rst, Fill rate and batch boundary, Short resets): the fill took 642 cycles per bank against a bound of 520; C's queries returned results over prefix A; the hresetn sweep landed 0x0a from 0.2 to 2.0 ns after the address edge; the unit bench of reset_sync read 39 errors against the old top_reset. The legal case of the batch boundary and the top-level short trst_n pass on both, since they guard the mends (two-state simulation does not show a release in a recovery window). Mutants on the new RTL: top 2 of 2 items pass (survivors are the kinds listed in runs/mutants.rst); coverage passes at the top.

Power at the peak
-----------------

The new run ``+test=peak`` (runs/power_window.rst) gives 2,064 cycles in which all four banks are on a prefix pass and a fill beat is taken in 2,048. Both levels' ``[power]`` tables read it (``workload = "test=peak"``). The bank's figure comes from ``dut.u_bank0``, which takes fill beats in 512 of those cycles, so the bank's logic power there is below a bank being filled; its macros count at their every-cycle figures either way.

Views with the derates
----------------------

write_timing_model takes every path at nominal delay. The views now take the derated share of the bank's paths into each input's setup and hold constraints (flow/view_derates.tcl, flow/fold_view_derates.py), measured in the view's own session on the routed bank of this pass:

=============== ============ ============ ============ ============
View            Setup median Setup worst  Hold median  Hold worst
=============== ============ ============ ============ ============
slow            38.3 ps      47.8 ps      37.5 ps      47.1 ps
slow, 150 ps    40.2 ps      49.7 ps      39.4 ps      49.1 ps
fast            23.1 ps      27.6 ps      22.9 ps      27.4 ps
=============== ============ ============ ============ ============

The top's placement, tree and route read the edge views (150 ps limit and edge on every bank input, with these shares), so the flow's own repairs buffer the nets into bank pins and meet the boundary as flat timing sees it.

The runs
--------

* The bank's first run of this pass was rebuilt from synthesis at the stage after its route, because the bank's flow listed every RTL file and the top's were being edited; the bank now synthesizes its own files only (flow/attn_bank/config.mk). About an hour was lost.
* The bank's ECO list named a clock buffer of the earlier netlist (FLW-0984); the move was dropped, and the fanout splits and hold buffers stay.
* Bank sign-off (``signoff run --record``, runs/signoff_attn_bank.txt): SIGNOFF FAIL, 26 checks pass (setup +12.1 ps at SS, electrical, LVS, DRC, both proofs, crossings, gate simulation, power, coverage and mutants). Slack fails on hold at FF at four register-file inputs of the accumulators (-2.5 ps at u_pv/u_acc/g_macro[0].u_rf/u_macro/wdata_in[31], the others within 0.7 ps), which the ECO list's named hold buffers do not cover on this layout. IR is open at 1.1684% on VDD and 1.1943% on VSS against 0.5% at 86.655 mW, the power of the peak run (0.90% and 0.83% at 85.1 mW on the earlier bank and window); the worst nodes are the accumulator register files' cells at (87.0, 147.2) um, where the regfile halos removed the M5 pairs (design review row 27). Both rows were added to signoff/pending after the run, and ``signoff run --only slack,ir`` reads them as open.
* Top, placement: setup +1.9 ps and no hold miss with the derated edge views (35,875 cells, SLVT 16.7%; build/flow/attn_top/place_report.txt). Scan: 32 chains of 180 to 182 top flops, each with its bank chain of 881 to 882 flops, and 4 flops kept off the chains.
* Top, tree: the four bank clock pins at 244.0 to 256.7 ps against a target of 250.2 ps, hclk aligned with 12 delay buffers, 7,520 hold buffers; setup +6.4 ps and hold +8.0 ps after the stage's repair on placement parasitics.
* Top, global route: no overflow after 30 rounds in 18.7 minutes (the earlier netlist's top took 7 minutes and 16 rounds), 788,264 um of wire. Repair then met 114 setup misses, the worst -267.6 ps at u_bank1/query_data[174] (endpoint TNS -671.2 ps), and could not repair them (RSZ-0062); hold repair took 53 minutes and 5,728 buffers from -58.5 ps at 1,585 endpoints, and the incremental route after it ended with congestion (GRT-0115). The stage took 85 minutes.
* Our timing session on the global-route database (slow corner, func SDC, global-route parasitics): setup -970.9 ps at u_bank1/query_data[197] and -917.6 ps at u_bank3/query_data[197], TNS -36,583 ps. On that path one BUFx12f (place15912) takes 1,096.7 ps to drive 22.1 fF, the delay of a long estimated wire, and the launch register's clock arrives at 709.1 ps against the bank clock pin's 258.7 ps (and the bank view's own insertion of about 292 ps), so the top's registers launch late on global-route parasitics. Both causes are known from the earlier layout: a broadcast net routed round the banks (design review row 26) and a tree balanced on estimated wires (row 23).

* Top, detailed route: 22,021 markers after the first router round (13 minutes at 8 threads; the earlier netlist's top read 22,751 after its first and ended clean after 30 rounds, 80 minutes). The run was stopped in the second round so that this pass could land.

Not run in this pass: the top's detailed route to its end, its sign-off, flat timing and the other own checks on the new top, the hand-off views and the release bars. The top's figures above are from the flow's logs and our session, not from sign-off.

Pictures: runs/attn_bank_place.png, runs/attn_bank_route.png and runs/attn_top_place.png are of this pass (make flow-images' commands); runs/attn_top_route.png is still the earlier netlist's top after its sixth ECO round.

The second layout pass (b3cff91)
--------------------------------

The top of the first pass (above) missed setup into banks 1 and 3 at global route by causes read on its database; this pass put a fix for each into the flow and ran ``make signoff`` again on the tree of b3cff91 (FLOW_CORES = 8, SIGNOFF_CORES = 6). It rebuilt the top from synthesis (the bank's views had changed) and signed off the bank; the top's detailed route had not ended when this pass had to land, so the top is again not judged.

Causes on the first pass's top, read with our sessions on its tree and global-route databases (slow corner, attn_top_func.sdc):

* Clock arrivals at global route: the registers' mean 587.9 ps, 90% of them within 540 to 640 ps, but 284 registers from 640 to 680 ps, all of u_dispatch's query_data and skid registers and 18 of u_fill's skid; on the tree's database (placement parasitics) the same leaves hung on level-5 buffers up to 61 um away (clkbuf_5_5__f_clk_regs at x 117 um for registers at x 50 um, 125 ps in that one stage). The query_data registers launch the broadcasts into the banks, whose registers the bank pins' targets put at the mean: 100 ps of setup lost on every such path, and the skid registers' lateness was the -113 ps of hold at the port inputs that took 7,520 hold buffers at the tree.
* Routes: the broadcasts into banks 1 and 3 went round the congested spine. net15213 (place15214 at x 90 um to place15213 at x 207 um) had 380 um of guides over M2 to M7, 63.3 fF and 462 ps in one stage; a second bit had 187 guides with 78 um of M7. Global route's repair started from -347 ps and could not repair it (RSZ-0062).

Fixes in b3cff91:

* The tree stage feeds late ungated leaves from the net above their driver (flow/cts_post.tcl, LATE LEAVES; CTS_LATE_LEAF = 25 ps): a leaf whose registers' mean trails its clock's mean by more than 25 ps moves up one level at a time while that brings it nearer. On the tree stage of this pass it moved 30 leaves (log FLW-0977), before the root delay and the banks were hung.
* Global route keeps the worst 3% of nets by slack short in its overflow rounds (GLOBAL_ROUTE_ARGS -critical_nets_percentage 3).
* The bank's ECO list gives two BUFx2 to each of the 24 inputs that the first pass's bank sign-off read within 5 ps of hold at FF.

What they gave (flow logs and our sessions on this pass's databases):

=============================================== ========================== ==========================
Figure                                          First pass (bd4680f)       This pass (b3cff91)
=============================================== ========================== ==========================
Hold buffers at the tree stage                  7,520 from -113.4 ps       10,588 (placement parasitics)
Global route                                    18.7 min, 30 rounds        20.3 min
Setup at global route before repair             -347.2 ps, 114 endpoints   -569.2 ps, 52 endpoints
Setup at global route after repair              -267.6 ps                  -353.9 ps (one scan input
                                                                           in the flow's SDC), query_data
                                                                           -104.5 ps
Hold repair at global route                     5,728 buffers, 53 min      486 buffers
Whole global-route stage                        85 min                     39 min
Detailed route                                  stopped after round 1      832 markers after round 16,
                                                                           3,339 after round 17 (at
                                                                           02:05, still running)
=============================================== ========================== ==========================

Our session on this pass's global-route database: setup -104.5 ps at u_bank1/query_data[197] and -88.3 ps at [174]; the registers' mean is 572.7 ps, but 437 registers still arrive over 50 ps after it, u_dispatch's query_data (134) and skid (139) and u_fill's skid (83) and fill_data (65) registers, up to 651 ps, and bank 3's clock pin reads 351.9 ps against the tree stage's 248.8 ps. The late-leaf step ran before the root delay buffers and the banks' relays went in, and moved 30 leaves; on the tree stage's own final database the registers more than 50 ps after the mean number 834 on placement parasitics with the platform's clock wire estimate (51 ohm/um, where M5 has 19), 614 with clock wires estimated on M5, and 437 on global-route parasitics, the 437 among both of the others. Taken per register, the lateness with clock wires on M5 matches global route's to 6.9 ps rms, and the platform's estimate to 33.1 ps (our sessions on 4_cts.odb and 5_1_grt.odb of this run), so the step was tried that way as a probe: on this run's tree database, after the banks were hung and with clock wires on M5, it moved 34 of 63 late leaves one level up (636 ps to about 608 ps against a mean of 555.8 ps), and a global route of the result (our session, the flow's layers and -critical_nets_percentage 3, no repair) read 483 registers over 50 ps late against 437, u_dispatch's query_data at 645.9 ps on average (618.1 ps in the flow's run) and -322.6 ps at u_bank1/query_data[71]. Moving leaves up the builder's tree does not take the lateness out: one level gains about 30 ps and loads the net above, and the cause is the builder's clusters at the spine's ends, which the next pass has to build nearer their registers (or split by their driver's distance). The worst path, -353.9 ps, runs from the lockup latch chain27_lockup2 to u_egress/beat_q[3][95]/SI over a wire of 527.6 ps: a shift path that the flow's SDC times at the func clock (scan_en left free), which sign-off's shift mode times at its 10 ns period (our session with attn_top_shift.sdc on the same database: +4,146.6 ps on that path, +585.0 ps at worst); the other misses are u_fill's skid inputs (-86.5 ps) and u_egress's beat registers (-60 ps).

What stays open on the top: balancing the tree as global route sees it (design review row 23: clusters at the spine's ends built nearer their registers), a layer range or guides for the broadcast nets (row 26), the detailed route, and everything after it.

Bank sign-off of this pass (``signoff run --record`` from ``make signoff``, runs/signoff_attn_bank.txt): SIGNOFF FAIL, 25 checks pass. Slack now passes (setup +5.7 ps at SS, hold +3.7 ps at FF), and the run fails it only because signoff/pending still held its row, which is removed. Routing fails on one M4 spacing marker between u_pv/u_acc/net6980 and the obstruction of the register file g_macro[2] at (77.45, 116.32) um, which the ECO's full reroute held from its 8th router round to its 64th; it has a pending row with its cause, since mending it rebuilds the bank's ECO and then the top. IR stays open at 1.1916% on VDD and 1.218% on VSS against 0.5% at 86.67 mW (the grid faults of design review row 27 are not fixed).

With those rows, ``signoff run signoff/attn_bank.toml --only slack,routing,ir -j 3`` on the same bank (into its own folder) read: PASS slack, 54 of 54 items; OPEN routing, 5 of 6; OPEN ir, 0 of 2 (SIGNOFF PARTIAL).

Pictures: runs/attn_bank_route.png (the bank after its ECO) and runs/attn_top_place.png (the top's placement) are of this run; runs/attn_bank_place.png is unchanged from the first (the bank was not placed again), and runs/attn_top_route.png is still the earlier netlist's top after its sixth ECO round.

The third layout pass (13169e8)
-------------------------------

The second pass's top did not converge in detailed route: its markers after 15, 20 and 25 router rounds all lay in one box of 9 x 22 um at the west edge (x 1.4 to 10.0 um, y 169.9 to 192.5 um; 735 after round 24, 4,884 after round 25), beside the fill port's 394 pins in y 150 to 210 um. In 14 x 34 um there its global-route database held 3,628 cells at 67% of the area, 2,890 of them BUFx2 hold buffers: each fill_tdata and query_tdata bit ran through 7 to 12 buffers to its skid register (fill_tdata[120] 11, query_tdata[200] 12). Those registers were the late ones of design review row 23. Our sessions on the second pass's tree and global-route databases (slow corner, clock wires estimated on M5 on the first) gave the tree above each late leaf: the leaf buffers stood at their registers' centre (within 1 um), and the lateness came from the builder's level-4 and level-5 nets at the west end, for example clkbuf_4_0_0_clk_regs (a BUFx12 at x 78 um driving 24 loads up to 108 um away, 65 ps in its stage) and clkbuf_5_1__f_clk_regs (88 ps), so that leaves 20 um apart differed by up to 135 ps. The old late-leaf step had moved 30 leaves onto such nets one by one and judged each move alone, so every move slowed the leaves moved before it.

Fix in 13169e8 (flow/cts_post.tcl, LATE LEAVES, now run after the blocks are hung and hclk aligned, so that the mean is the final one; CTS_LATE_LEAF = 25 ps, CTS_LATE_REACH = 60 um): the ungated leaves more than 25 ps behind their clock's mean are taken off the builder's nets and grouped by distance; each group gets a BUFx24 at its centre, a BUFx12 for every 10 leaves, and a chain of BUFx12 relays from the trunk net that needs the fewest relays by estimate, whose length is measured against the mean with clock wires on M5. Tree buffers left without loads are removed. Tried first on the second pass's tree database (our session, 83 s), it took the registers more than 30 ps after the mean from 696 to 2.

What the flow's run gave (``make signoff`` on the tree of 13169e8, FLOW_CORES = 8, SIGNOFF_CORES = 6; the bank's stages were kept by their content stamps, and the top restarted at its tree stage):

=============================================== ========================== ==========================
Figure                                          Second pass (b3cff91)      This pass (13169e8)
=============================================== ========================== ==========================
Late-leaf step                                  30 leaves moved up         2 groups: 19 leaves at
                                                                           (16.2, 182.4) um, 582.2 to
                                                                           546.9 ps; 4 at (188.3,
                                                                           206.1) um, 585.3 to 554.2 ps
Registers over 30 ps after the mean (tree       696 (max +83.2 ps)         0 (max +29.2 ps)
database, clock wires on M5, our session)
Skid port registers against the mean (same)     +41.1 ps (-44.9 to +83.2)  +8.3 ps (-12.2 to +28.4)
Hold buffers at the tree stage                  10,588                     5,811 (1,642 endpoints)
Buffers per port input bit at the tree stage    not counted                5 to 9
Cells in the 14 x 34 um box at the tree stage   not counted                2,111 (44%)
Global route                                    no overflow, 30 rounds     no overflow, 30 rounds
Setup at global route before repair             -569.2 ps, 52 endpoints    -549.2 ps, 157 endpoints
                                                                           (u_bank1/query_data[205])
Setup at global route after repair              -353.9 ps                  -362.9 ps, 8 endpoints
                                                                           (u_bank1/query_data[205])
Hold at global route before repair              488 endpoints, 486         1,400 endpoints, -100.6 ps
                                                buffers                    (u_merge/m_s_q[12]/SI), TNS
                                                                           -41.8 ns; repair to -0.7 ps
Whole global-route stage                        39 min                     110 min (the hold repair
                                                                           most of it)
Buffers per port input bit after global route   7 to 12                    8 to 12
Cells in the 14 x 34 um box after global route  3,628 (67%)                3,049 (58%)
Registers over 30 ps after the mean (global     735 (mean 572.7 ps)        1,420 (mean 593.5 ps);
route, our session)                                                        1,715 over 30 ps before it
=============================================== ========================== ==========================

On the tree database the step did what it was built for: no register more than 30 ps after the mean with clock wires on M5, and the skid's port registers within -12.2 to +28.4 ps of it. Global route did not keep that tree. Our sessions on this run's tree and global-route databases (slow corner, the same registers) read each register's lateness 33.2 ps rms apart, against 6.9 ps on the second pass's tree, and the registers now spread from -60 to +110 ps about a mean 47 ps later. The stages that grew are the builder's level-5 nets in the spine's middle, where M4 is blocked by the prefix SRAMs: clknet_5_27__leaf_clk_regs (84 um across its pins, 331 um of guides) and clknet_5_6__leaf_clk_regs (87 um, 263 um of guides) each took 70 to 91 ps more to their leaf buffers at global route than on the estimate, and clknet_1_0_0_clk_regs 54 ps more. Global route's overflow rounds send clock nets round the congested spine as they do signal nets, so a tree balanced on any wire estimate comes apart there; the skid's port registers read +26.7 ps on average at global route (up to +70.1 ps), and global route's hold repair put 4 to 5 buffers back on each port input. The next fix is for the clock's routes, not the tree's shape: route the clock nets before the signal nets and keep their guides, or keep capacity for them in the spine (design review row 23).

The setup misses at global route are the broadcasts into banks 1 and 3 again (design review row 26): after repair, -366.6 ps at u_bank1/query_data[205] and -365.1 ps at u_bank3/query_data[205], then -105.5 ps at u_bank1/query_data[24] and 18 more endpoints within -101 ps (our session, func SDC, global-route parasitics, 23 endpoints in all with two SI pins among them, TNS -1,296.4 ps).

The port registers' hold buffers cannot all go, even with a perfect tree: the input delay counts from the register nearest the mean (at_mean_arrival), and the hold check takes that register's clock early and the capture register's late, 5% each way over a tree of about 340 ps at FF with no common path credited (query_tdata[10]'s path on the tree database: reference register at 325.3 ps early, capture register late, 8 ps of uncertainty and 5.6 ps of hold time; our session).


Detailed route of this pass: 19,076 markers after the first router round, 3,948 after the second, 381 after the fifth (all of them in the same box at the fill port, x 0 to 20 um, y 160 to 200 um), 62 after the ninth, and none after the router's last round: 37.5 minutes at 8 threads, where the second pass still had 735 after 24 rounds and 3 h 40 min. The finish stage, the ECO stage (no rounds listed) and the sign-off database followed; the top has 135,849 instances with fill, 50,207 without fill and tap cells (18,984 of them timing-repair buffers, mostly hold), and 709,493 um of wire.

Top sign-off (``signoff run --record`` from ``make signoff`` on the tree of 13169e8, runs/signoff_attn_top_make.txt): SIGNOFF FAIL, 25 checks pass (routing, DRC, LVS, IR, equivalence, crossings, gate simulation, power, coverage and mutants among them); slack, clocks and electrical fail, and levels is open on the bank's own open rows.

* slack: setup -210.6 ps at SS in func and mbist, u_dispatch/query_data[205] to u_bank3/query_data[205], 26 endpoints (-1.032 ns in all), all broadcasts into banks 1 and 3 (design review row 26); -29.5 ps at TT at two. Hold in shift -33.5 ps at SS (scan_in[17] to its lockup latch g_chain[17].u_lockup) and -37.6 ps at FF (rst_n into u_reset/u_core_sync), 11 and 12 endpoints; the cause of these is not read yet.
* clocks: port skew 187.6 ps at SS against 50 ps (g_chain[3].u_lockup at 763.1 ps against the mean 575.5 ps; 263 of 1,373 port registers over 50 ps; 150.8 ps at TT, 132.4 ps at FF), the spread that global route put into the tree (above); clock-pin slew 84.1 ps at TT against 60 ps at u_ahb/state[0] and 13 more hclk pins.
* electrical: 63 pins over the 320 ps slew limit at SS, the worst place15940/A at 1.133 ns and place15892/A at 0.613 ns: repeaters that repair put on the broadcast nets, whose nets global route sent round the spine (net23342 from wire23343 at (119.4, 224.9) um to place15940 at (219.9, 179.0) um: 146 um apart, 697 um of guides; our session on the final database).
* ir (passes): 1.3979% on VDD and 1.4696% on VSS against 1.9% at 405.2 mW, the power of the specified peak. With the bank's 1.19% and 1.22% the two levels together exceed the 2.4% that the specification's 3% at 1.25 times the peak leaves, because the bank misses its share.
* setup_slack_ns -0.210616, hold_slack_ns -0.037568, synthesized cells 32,467 (runs/signoff.csv).

Own checks of this pass (``make signoff``'s own-checks-final, then ``make scan-map`` and the three scan runs again on the regenerated map): floorplan and layout checks pass at both levels, MBIST through the TAP on the netlists passes in 5,149 cycles, the RTL reset run passes, and the power sources match. The first scan runs failed on every chain on length alone (no mismatch): doc/scan_order.csv was still the earlier netlist's (848 or 849 flops a bank chain, 881 or 882 now); regenerated from this pass's final databases, the bank's 8 chains and the top's 32 pass the shift run. Flat timing fails: setup -207.5 ps at SS in func and mbist (26 endpoints, across the bank boundary) and hold -3.9 ps at FF in func (17) and -20.6 ps at SS in shift (11), with 63 slew misses. The clock check fails on hclk's clock-pin slew (88.7 ps at slow, 14 pins). reset-sim-gate misses on scan_out (17 of 32 chains end on a data flop that the reset does not clear; the listed miss).

Bank sign-off of this pass (``signoff run --record`` from ``make signoff`` on the tree of 13169e8, runs/signoff_attn_bank.txt): the bank's stages were kept by their content stamps, so this is the bank of b3cff91 judged with the pending rows added at a2ebd59. SIGNOFF OPEN, 26 checks pass, slack among them (setup +5.7 ps at SS, hold +3.7 ps at FF); routing (the one M4 marker at g_macro[2]'s pin edge) and IR (1.1916% on VDD, 1.218% on VSS at 86.675 mW) are open by their rows.

The first ECO round of the third pass (75628e8)
-----------------------------------------------

flow/attn_top/eco_8.txt edits the routed top of the third pass (the flow's 6_final.odb of 13169e8), timed with attn_top_flow.sdc on the flow's extraction, in the make stage of the ECO rounds (``make signoff-top own-checks-final`` at 75628e8, FLOW_CORES = 8, SIGNOFF_CORES = 8; the bank's ECO stage was adopted by its stamp, since flow/eco.tcl gained the 'feed' edit, which the bank's list does not use).

Causes read first (our sessions on the third pass's final database and the flow's extraction, slow corner; our port-register count, 263 over 50 ps from a mean of 575.4 ps, equals sign-off's):

* Port skew. Every port register over 50 ps was late: the skids' registers at the die's west edge (+50 to +64.5 ps) and the 32 lockup latches (+50 to +187.7 ps). The west half of the clk tree (under clkbuf_1_0_0_clk_regs, 3,390 registers) reached its level-3 buffers at 452 ps against 404 ps in the east, because global route detoured clknet_0_clk_regs (43 ps of wire on a 48 um span) and clknet_1_0_0_clk_regs (47 ps in a BUFx12 with one load). The latches open on the falling edge, which reaches them 67 to 78 ps after the rising edge at SS.
* Clock-pin slew on hclk: the leaf buffer clkbuf_3_4_0_hclk stood 47 um from its 14 loads.
* The shift hold misses: rst_n and scan_in into registers that were late (u_reset/u_core_sync at +76 ps against the reference register at FF, g_chain[17]'s latch likewise); the input budget counts from the mean.
* Setup and slew: the broadcast net23342 (146 um between its pins, 697 um of guides) behind place15940.

The round: repair_design at a 10% margin (128 slew violations at that margin, 102 buffers in 123 nets, 8 cells resized) and setup repair at 5 ps (57 endpoints from -252.2 ps in the round's session; 120 cells resized, the worst path unchanged at -251.9 ps: rebuffering failed on place15940's net); then six 'feed' edits (clkbuf_3_0_0 and clkbuf_3_2_0 fed from clknet_1_0_0, clkbuf_4_2_0 from clknet_1_0_1, the level-5 buffers of clknet_5_1, 5_2 and 5_8 from the level-3 nets), two level-3 buffers sized to BUFx24, two level-5 buffers moved to their leaves, the 32 latches hung on seven BUFx6f taps, and the hclk leaf buffer moved to its loads. 199 cells were legalized with one free site each side and none in the strip under the prefix SRAMs. The whole reroute (52,284 nets) read 21,706 markers after the router's first round, 557 after the fifth, 5 after the 13th, 1 from the 22nd to the 30th and none after the 31st; the round took 62 minutes at 8 threads. The 'feed' edit was seen to fail on a bad input: a feed onto the signal net net23342 stopped the session with FLW-0996.

Our probe of the round's final database (the flow's extraction, SS): the port registers at -43.4 to +29.7 ps from a mean of 571.8 ps, where they were at -35.6 to +187.7 ps; the latches among them at -43.4 to +29.7 ps.

Top sign-off of the round (``signoff run --record`` from ``make signoff-top`` at 75628e8, 8 cores, 43 minutes, runs/signoff_attn_top_make.txt): SIGNOFF FAIL, 25 checks pass; slack, clocks and electrical fail, and levels is open on the bank's rows.

=============================== ================================== ==================================
Figure                          Third pass, no ECO (13169e8)       First ECO round (75628e8)
=============================== ================================== ==================================
Port skew, clk, SS              187.6 ps, 263 of 1,373 over        43.6 ps, none over (passes)
Port skew, clk, TT and FF       150.8 ps (259), 132.4 ps (214)     57.3 ps (2), 61.8 ps (8): g_chain[7]'s
                                                                   latch early
Clock-pin slew at TT            84.1 ps (14 hclk pins)             45.9 ps (passes)
Setup at SS, func               -210.6 ps, 26 endpoints            -174.5 ps, 49 endpoints
Setup at TT, func               -29.5 ps, 2 endpoints              -3.1 ps, 1 endpoint
Hold, func                      met                                -1.9 ps SS (1), -7.5 ps TT (12),
                                                                   -11.8 ps FF (128)
Hold, shift                     -33.5 ps SS (11), -37.6 ps FF (12) -18.3 ps SS (2), -25.0 ps TT (13),
                                                                   -27.8 ps FF (135)
Slew misses at SS               63, worst 1.133 ns                 69, worst 1.127 ns (place15940/A)
IR, VDD and VSS                 1.398%, 1.470% at 405.2 mW         1.337%, 1.467% at 405.2 mW
Placed cells                    50,207                             50,308
=============================== ================================== ==================================

The clock edits did what they were meant to at SS: the port registers moved within the bound there, and the hclk pins' slew fell below 60 ps. Two faults remain from them. g_chain[7]'s latch, tapped from clknet_3_4_0 with g_chain[3]'s, is 61.8 ps early at FF, where the tree is shorter and the fall-to-rise gap smaller than at SS, on which the taps were chosen; and the round had no hold repair, since hold depends on the new clock: about 3,000 registers now receive the clock 25 to 60 ps earlier, which left hold misses at FF in func (128 endpoints, u_merge and u_fill) and shift (135, rst_n into u_reset/u_core_sync first). Setup is still missed on the broadcasts: the round's repairs never split place15940's net, whose route kept its 696.5 um of guides, and some of its own buffers were routed round the spine too (fill_data[109] into bank 3, -124.1 ps in our session: wire30588, a BUFx2, drives 63.3 fF). The next round, flow/attn_top/eco_9.txt, is written but not listed in TOP_ECO_ROUNDS and has not run in the build: hold repair at 5 ps, setup and slew repair on this round's extraction, and g_chain[7] on a later tap; after it, the broadcast nets need a route through the spine ('guide' or a layer range; design review row 26).

The run at 863a90b
------------------

One ``make signoff SIGNOFF_CORES=7`` (FLOW_CORES = 8) from an empty build folder on the tree of 863a90b, on a new machine.

* The bank: ORFS through route in about 1 h 40 min (detailed route 3,842 s, no marker), then its ECO (145 cells added, resized or moved; 53,890 nets routed again); the reroute left one M4 marker on u_pv/u_acc/net6980, which three retries of that net (about 27 min each) did not clear. Its sign-off is OPEN with 27 checks passing, IR alone open (1.19% on VDD, 1.22% on VSS against 0.5% at 86.7 mW); setup +5.8 ps at SS and hold +3.7 ps at FF; every figure in runs/signoff.csv equals that of the 1671d22 build (runs/signoff_attn_bank.txt).
* The top's tree stage: one hclk leaf buffer moved 70.7 um to its 14 loads, 20 leaves split; the 32 lockup latches placed within 61.7 ps of the clock's mean by their own timing (g_chain[25] worst); after the stage's repair (5,969 hold buffers) setup +5.3 ps and hold +7.8 ps on placement parasitics.
* Clock route: 706 clock nets and 3,034 of the 4,838 broadcast nets that reach a bank pin routed first, with no marker left.
* Global route: the 3,034 nets and the 5,062 cells on them held (FLW 862); the first route took 1,771 s; repair_design then stopped the stage with RSZ-3006, since place14210/A, a held cell's input on a net that is not held, could not take a buffer. Commit 6b8fc75 holds only the cells whose every signal pin is on a held net (1,954 cells on this tree database). The stage alone, rerun with it on this run's tree database (ORFS do-5_1_grt, 8 threads), routed in 1,544 s and took repair_design past place14210 with no error, to 39,000 of about 46,000 nets, when it was stopped for the end of the session.

Not run: the top's detailed route, its sign-off and the own checks on this run's top.

The top on the current flow, at 3b20401 and 6bbbec2
---------------------------------------------------

``make signoff SIGNOFF_CORES=7`` (FLOW_CORES = 8) at 3b20401, on the build folder of the run at 863a90b. The bank's stages, the top's placement, tree stage and clock route were kept by their stamps or dates (their inputs are unchanged since 863a90b; 3b20401 stamps the tree stage on the files it reads, so an edit of a route hook no longer redoes it; the tree stage's stamp was written anew for that narrower input list without running the stage, after a check that only the dropped hooks differed). The top's global route, hold in shift, detailed route and finish ran anew, and the run went on to the end: both sign-offs and the own checks.

* The bank's sign-off again: OPEN, 27 checks passing, IR alone open, every figure as at 863a90b.
* Global route (2,936 s): 3,034 nets routed first held with 1,954 cells (FLW 862). repair_design: 96 slew misses, 199 buffers in 96 nets, 603 s. repair_timing on the flow's constraints and global-route parasitics: setup from -151.1 ps at 14 endpoints to -73.2 ps at 2 (RSZ-0062), all on the shift-enable paths that the flow's SDC leaves free; hold at 1,232 endpoints, 1,975 buffers, -17.4 ps left (RSZ-0064). The release: 413 of the held nets lost their wires in the stage's incremental routes (FLW 864), and no held cell stayed FIRM (FLW 863).
* Hold in shift at global route: 210 buffers, 8,879 cells held while they were legalized. The estimate after its incremental route read routes missing to moved pins (EST-0026) and -27.5 ps of hold; sign-off reads the routed result below.
* Detailed route: 21,972 markers after the first round, none after the 15th; 99 minutes at 8 threads; 702,059 um of wire. Finish: 6 minutes.
* The top's sign-off of that routed top, with no ECO round: SIGNOFF FAIL. Slack: setup -66.3 ps at SS in func and mbist (14 endpoints, chain25_lockup_bank/Q to u_fill/u_skid/g_entry[2].data[51]/SI first), hold -10.7 ps at FF in func, mbist and shift (66, 66 and 71 endpoints, u_dispatch/query_data[8] first), and in shift -4.7 ps at TT (rst_n into u_reset/u_core_sync/meta) and -0.2 ps at SS (scan_in[25] into g_chain[25]'s latch). Electrical: 76 pins over 320 ps at SS, 16 at TT and 11 at FF; the worst are the AHB port nets, whose pins lie on the south edge under bank 2 and whose input and output buffers stand at its north edge, about 170 um away (input402/A on hsize[2], 0.554 ns at SS), and the test_mode net's repeaters (wire17222/A, 0.595 ns). Clocks: port skew 67.8 ps at SS in func and mbist (4 of 1,373 port registers, the lockup latches g_chain[2], [5], [25] and [26] on leaf nets), and clock-pin slew 72.5 ps at TT on five latches at the far end of level-4 nets (g_chain[21] first). Routing, DRC, LVS, IR (1.35% on VDD, 1.31% on VSS at 404.2 mW), equivalence, crossings, gate simulation, power, coverage and mutants pass; the record is runs/signoff_attn_top_make.txt.
* Our sessions on the flow's extraction read the same worst setup and hold (-66.3 ps, -10.7 ps) and, one corner a session, the same latch that sign-off names (g_chain[2] +67.8 ps at SS); they chose the round below.
* The own checks on that top: scan shift through all 32 chains at both levels, scan capture, MBIST through the TAP (5,149 cycles) and the RTL reset run pass, as do the floorplan and layout checks (SLVT 13.7% at the top); the clock check fails on the five latch clock pins (64.5 to 80.7 ps at the three corners against 60 ps), flat timing fails (setup -66.3 ps at SS, hold -10.7 ps at FF in func and -8.6 ps in shift, crossing setup -11.2 ps at SS), and the gate-level reset run finds scan_out unknown after reset, as listed in the README.
* The ECO round (flow/attn_top/eco_10.txt, commit 6bbbec2), run by hand on that routed top with the Makefile's settings for round 1: repair_design at a 10% margin found 147 slew misses and put 116 buffers on 144 nets (14 cells resized); setup repair at 5 ps took 36 endpoints from -66.3 ps to +5.0 ps (71 cells resized; rebuffering failed on u_dispatch/query_data[22] and [54], RSZ-0075); hold repair at 5 ps put 358 buffers on 262 endpoints; then the named edits (7 hold buffers, five latches fed from other nets, one tap for five more). 544 cells were legalized with one free site each side, and 47,363 nets were routed again.
* The round's detailed route read 22,521 markers after its first router round, 5,141 after the second, 87 after the 11th and 46 after the 12th, and then stayed at 45 (14 M2 shorts, 9 M4 end-of-line keep-outs, 6 M4 shorts and the rest on M2, M3, V3 and M6) through the 15th; by then each round ran about 9 minutes on one thread, a sign that the markers lay in one region. The round was stopped there, 2 h 13 min after it began, before the router wrote its marker report, so their place is not known. eco_10.txt is no longer listed in TOP_ECO_ROUNDS (the commit after 6bbbec2), and the build's top is the routed top of 3b20401 with no ECO round.
* CI (``.ci/run`` on a clean clone with an empty HOME) passed on 6bbbec2 in 1,301 s.

Not run: an ECO round that routes to the end, the top's sign-off with its repairs, and ``make signoff`` from an empty build folder on the current flow (the bank's build alone took 4 h 15 min here, the top's stages from the tree on about 4 h).

The layout pass at f13d699
--------------------------

On a new machine, with an empty build folder. The bank from the sources (``make signoff-bank flow-bank-edge-views flow-bank-signoff-views flow-top-synth``, FLOW_CORES = 8, SIGNOFF_CORES = 6), the top from the bank's views on (``make flow-top-signoff-db``, run again after each stop below); the flow's files of each stage are those of f13d699, since the stages kept by their stamps read nothing changed since (placement at 0e1c3b8, the tree stage at d003d5f, the clock route and latch step at fe6fe6d).

* The bank: ORFS through route in 42 minutes (detailed route 1,600 s, no marker), then its ECO in 43 minutes: 145 cells added, resized or moved, 53,890 nets routed again, one M4 marker on u_pv/u_acc/net6980, which one try of that net alone did not clear; the ECO now stops there (af5f21f), where the 863a90b build had spent two more tries of about 27 minutes each on it. Views by 08:22, about 1 h 30 min after the start. Sign-off OPEN with 27 checks passing, IR alone open, every figure in runs/signoff.csv as at 863a90b (48 minutes beside the top's flow).
* An exploration first laid the top out against the placed bank's views while the bank routed, in a folder of its own. Its tree stage stopped with RSZ-0060 after 16,583 hold buffers: the placed bank has no clock tree, so its clock pin carries every register's load and its view put the bank's clock arrival at 1.2 ns against 0.45 ns. Only its placement served, for the south pins below.
* Placement (9 minutes). Each south port's first cell now stands in its pin's column on the spine's first row at y 168.21 um (128 cells, two of them the new BUFx12 on scan_en and test_mode), none more than 15 um off its column (on the exploration's placement of the earlier pin spread 35 of 126 were, up to 90 um along the strip under the SRAMs). 65 AHB, TAP and test pins sit on 105 open slots, and 95 scan pins and unread inputs on the other 124. Placement parasitics read up to 254 ps of slew on the south port nets at SS (every scan_in, whose nets run 171 um straight up their columns). Two first runs stopped in the hook: MACRO_ROWS_HALO_Y is not kept in the placement stage, and insert_buffer stopped on the stage's parasitics (EST-0104); 54d0ea3 and 0e1c3b8 mend them.
* Tree stage, first run at 0e1c3b8 (18 minutes): the flow's SDC then timed the resets from the mean as well, and rst_n's delay took the reference register's latency (586.7 ps) into func's -ignore_clock_latency bound, so the stage read -314 ps of setup on rst_n to res_tvalid (RSZ-0062) and its hold repair kept 69 buffers. d003d5f keeps func's reset delays. Second run (18 minutes): the 32 latches hung within 36.0 ps of the mean on placement parasitics, 6,460 hold buffers, setup +6.9 ps and hold +8.0 ps on placement parasitics.
* Clock route: 701 clock nets and 3,038 of the 4,802 broadcast nets that reach a bank pin, routed with no marker.
* Latch step (flow/attn_top/latch_routed.tcl). The first version extracted and rerouted in one session and broke in the router (DRT-0206, checkConnectivity on two broadcasts), since an extraction reorders the wires; fe6fe6d splits it into three sessions. On the clock route's extraction the 32 latches lay +22 to +38 ps from the mean at SS and -12 to +9 ps at FF, and the eight of g_chain[16] to [23] shared clknet_5_1__leaf_clk_regs at 74.3 to 75.8 ps of clock-pin slew at SS. g_chain[16] and [17] moved to clknet_4_0_0_clk_regs and read -9.5, -25.5 and -30.7 ps (SS, TT, FF) at 30.1 ps of slew; no attach point within 40 um was as near the mean for the other six, and the reroute of their net left them at +43.5 to +43.9 ps at SS with 74.0 to 75.0 ps of slew. The step did not mend the latches' slew; the tree stage, which hangs the eight on one net, is where that is decided.
* Global route, first run at fe6fe6d: the stage (11 minutes) held 3,037 broadcasts and 1,980 cells, and its repairs left setup (RSZ-0062) and hold (RSZ-0064, 2,095 buffers) open. Our session on its database (the flow's extraction from the global routes, func, SS and FF): setup -36.4 ps at u_bank1/query_data[53] and -5.2 to -24.6 ps at six more broadcasts into bank 1, the nets the stage holds; hold -7.0 ps at FF (u_fill/k_limit_q[30]); slew on the south port nets at most 324 ps at SS (irq at its port buffer's output), the scan_in nets up to 317 ps (the 3b20401 top's routed ports read 0.554 ns). The latches' falling edges on those routes: +19.0 to +39.5 ps at SS, and the six of g_chain[18] to [23] at 89 ps of clock-pin slew there.
* The repairs after global route (flow/attn_top/grt_repair.tcl). With the broadcasts' wires removed, setup repair crashed in buffer removal's estimate (a segmentation fault in Resizer::stitchTrees); without buffer removal, repair_design stopped at RSZ-0074 (place16057/Y on net16056, a route that misses a pin), also with the broadcasts routed again globally, which took setup to -46.3 ps. These runs were sessions of the flow's script on copies of the stage's database. f13d699 keeps their wires and repairs setup by Vt swaps and upsizing: 267 endpoints under the 5 ps margin, all brought to it by 32 cells (5 upsized, 27 Vt swaps); hold repair, 302 buffers to the 8 ps margin; the shift pass, 3 buffers. After each session's legalization and incremental route the estimate reads routes missing to 1,001 pins (EST-0026, the broadcasts' wires against resized and moved cells), so its figures (-15.6 ps of setup, -24.8 ps of hold) are not the layout's.
* Detailed route began at 11:22 and read 25,425 markers after its first router round, 805 after the 9th, 100 after the 21st and 48 after the 23rd and the 24th (69 minutes at 8 threads, with CI's run beside it for 20 of them); it was stopped at 12:31 in the 25th round so that this pass could land, so the top of this flow has no routed database. The route stage's stamp was not written, and ``make signoff`` in the same folder runs global route, the repairs after it and detailed route again. The 3,008 nets routed first lost their wires before it, as the stage does.
* CI (``.ci/run`` on a clean clone with an empty HOME) passed on 0e1c3b8 in 860 s and on f13d699 in 1,182 s, the second beside the detailed route.

Not run: the finish, the sign-off and the own checks of this top, and ``make signoff`` from an empty build folder in one run.
