Architrave-ATTN
===============

Architrave-ATTN is the shared-prefix cascade attention unit of an LLM serving cluster. A batch of decode queries (E4M3, 64 dimensions) attends to a 256-token prompt KV block held at the top and broadcast round a ring to four query banks, and then to each request's own suffix of 0 to 128 tokens held in its bank. Each bank keeps two online-softmax partials per query in base 2, and the top merges them by log-sum-exp into 64 BF16 outputs. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: `attn_bank`, hardened once and placed four times, and `attn_top`, with 40 SRAM macros, scan, MBIST and an IEEE 1149.1 TAP.

![routed top](runs/attn_top_route.png)

The specification with floorplan, clocking and grids is [doc/plan.rst](doc/plan.rst), the ports, registers and ordering rules are [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and the test pins with every chain's order are [doc/test_pin_map.csv](doc/test_pin_map.csv) and [doc/scan_order.csv](doc/scan_order.csv).

Status
------

Neither level is signed off. The bank's figures come from its build from an empty build folder on this machine, on the tree of af5f21f (`make signoff-bank SIGNOFF_CORES=6`, FLOW_CORES = 8; the bank's stages read nothing changed since): every figure is as at 863a90b. The top's last finished layout is that of 3b20401 with no ECO round, and its figures below come from its `make signoff` there. The layout pass of the current flow (f13d699), which repairs the causes of that top's misses in the stages before detailed route, was run from the bank's views of this machine through placement, the tree, the clock route, the latch step and global route; its detailed route was stopped with 48 markers left so that this pass could land, and its finish, sign-off and own checks have not run (runs/repair_pass.rst, The layout pass at f13d699).

* **attn_bank: SIGNOFF OPEN** (`signoff run --record`, [runs/signoff_attn_bank.txt](runs/signoff_attn_bank.txt)). 27 checks pass: slack (setup +5.8 ps at SS, hold +3.7 ps at FF, every mode), clocks, electrical, routing, DRC, LVS, both proofs, crossings, gate simulation, power, coverage and mutants among them. IR stays open in [signoff/pending](signoff/pending): 1.19% on VDD and 1.22% on VSS against 0.5% at the peak's 86.7 mW. The ECO's reroute leaves one M4 spacing marker in the router's own report (u_pv/u_acc/net6980; one try of its own, which left it); sign-off's routing check passes. From the empty folder the bank took about 1 h 30 min to its views here (ORFS through route 42 minutes, its ECO 43 minutes), and its sign-off 48 minutes.
* **attn_top at 3b20401, no ECO round, the last finished top: SIGNOFF FAIL** ([runs/signoff_attn_top_make.txt](runs/signoff_attn_top_make.txt)). 25 checks pass, routing, DRC, LVS, IR (1.35% on VDD and 1.31% on VSS against 1.9% at 404.2 mW), equivalence, crossings, gate simulation, power, coverage and mutants among them; levels reads open on the bank's rows. Three fail, and each is now listed in signoff/pending with these figures. Slack: setup -66.3 ps at SS in func and mbist (14 endpoints, the skid entries of u_fill first; u_bank1/query_data[22] at -41.3 ps in our session), hold -10.7 ps at FF in func, mbist and shift (66 to 71 endpoints, u_dispatch/query_data first), and in shift -4.7 ps at TT (rst_n into u_reset/u_core_sync) and -0.2 ps at SS (scan_in[25] into its latch). Clocks: port skew 67.8 ps at SS (four lockup latches on leaf nets, 4 of 1,373 port registers) and clock-pin slew 72.5 ps at TT on five latches at the far end of level-4 nets. Electrical: 76 pins over 320 ps at SS (16 at TT, 11 at FF), the worst on the AHB ports, whose first cells stood in the strip under the prefix SRAMs up to 90 um along the spine from their pins' columns (input402/A on hsize[2], 0.554 ns at SS), and on the test_mode repeaters (wire17222/A, 0.595 ns).
* **The layout pass of the current flow (f13d699), not finished.** What the flow now does at each cause, and what its stages read:
  * South pins: the AHB, TAP and test pins that reach a cell take the slots whose columns end beside the prefix SRAMs or in the channels between them, and every south port's first cell is placed in its pin's column on the spine's first row after global placement (scan_en and test_mode get a BUFx12 there). On the placed top all 128 of them stand in their columns (none more than 15 um off; 35 of 126 were on a placement of the earlier spread against the placed bank's views).
  * The flow's SDC times the scan pins' hold from the mean, as shift does. The tree stage then ended at setup +6.9 ps and hold +8.0 ps on placement parasitics, with 6,460 hold buffers.
  * Lockup latches on the routed clock nets (flow/attn_top/latch_routed.tcl): on the clock route's extraction all 32 lay within 37.5 ps of the mean, and eight shared one leaf net at 74.4 to 75.8 ps of clock-pin slew at SS. Two of the eight moved to a level-4 net (-9.5 to -30.7 ps, 30.1 ps of slew). The other six stayed, since no attach point within reach was as near the mean. The reroute of their net left them at +43.5 to +43.9 ps at SS and 74.0 to 75.0 ps of slew, worse than before, so this step has not mended the latches' slew.
  * Global route (11 minutes): 3,037 broadcasts routed first held with 1,980 cells, 2,095 hold buffers, and setup (RSZ-0062) and hold (RSZ-0064) left open as before. Our session on its database (flow's extraction from the global routes, func): setup -36.4 ps at SS on u_bank1/query_data[53], the broadcasts into bank 1 that the stage holds; hold -7.0 ps at FF; the south port nets at most 324 ps of slew at SS (irq, at its port buffer's output), against 0.554 ns at the routed 3b20401 top.
  * After global route (flow/attn_top/grt_repair.tcl), the broadcasts are released and repaired with every other net: setup by Vt swaps and upsizing took the 267 endpoints under the 5 ps margin to it (32 cells), hold repair put 302 buffers to the 8 ps margin, and the shift pass 3 more. The estimate after the session's legalization reads routes missing to 1,001 pins (EST-0026), since the broadcasts keep their wires until detailed route, so it gives no figure.
  * Detailed route began at 11:22 and read 25,425 markers after its first router round, 805 after the 9th, 100 after the 21st and 48 after the 23rd and the 24th (69 minutes at 8 threads, with CI's run beside it for 20 of them); it was stopped at 12:31 in the 25th round so that this pass could land, so the top of this flow has no routed database. The route stage's stamp was not written, and `make signoff` in the same folder runs global route, the repairs after it and detailed route again.
* **The ECO round written for the 3b20401 top** (flow/attn_top/eco_10.txt, out of the build): its session took setup from -66.3 ps to +5.0 ps and put 358 hold buffers on 262 endpoints. Its whole reroute stalled at 45 markers from the 12th to the 15th router round and was stopped, so no routed database holds these repairs. The list names cells of that layout only.

Open:

* The top's sign-off with slack, clocks and electrical passing, and flat timing (at 3b20401: setup -66.3 ps at SS, hold -10.7 ps at FF in func and -8.6 ps in shift, and -11.2 ps of setup on the crossing into the banks).
* The layout pass of the current flow: its detailed route, finish, sign-off and own checks. `make signoff` in the same build folder carries it on from the last stage that finished, since each stage keeps its result by its stamp or date.
* Buffering the broadcasts after global route, and slew repair there (irq's port net at 324 ps on the global routes): with their wires kept, the resizer's buffer trees can miss a moved pin (RSZ-0074); with their wires removed and the nets routed again globally, they went round the spine (setup -46.3 ps).
* The lockup latches' clock-pin slew: the tree stage hangs eight latches on one leaf net (flow/cts_latches.tcl), and the latch step after the clock route did not move six of them. The step's estimate also reads the clock route's extraction, which has no signal wires beside the clock nets yet, so it may read the arrivals early.
* The resets' hold in shift (rst_n into u_reset/u_core_sync, -4.7 ps at TT at 3b20401). Only the shift pass at global route repairs it, at SS and FF. Timing the resets from the mean in the flow's SDC broke func's bound on rst_n (-314 ps of setup on rst_n to res_tvalid after the tree), so that change was taken out again.
* `make signoff` from an empty build folder to its end in one run. On this machine the bank took about 1 h 30 min to its views, and the top's stages took placement 9 minutes, the tree 18, the clock route and the latch step 25, global route 11 and the repairs after it 6; detailed route had 48 markers left after 69 minutes and was stopped. With finish and the earlier top's sign-off (80 minutes on the machine of 3b20401) the whole run would take about 5 to 6 hours, which fits a session here. No such run has been made.
* The IR target at the specified peak is missed by the bank (1.19% and 1.22% against 0.5%; the grid faults of design review row 27 are not fixed); the top meets its share (1.35% and 1.31% against 1.9%), but the two levels together exceed the 2.4% that the specification leaves them.
* Release 1.0 and the hand-off views of the current layout.
* Own checks on the top of 3b20401: the clock check fails (the five latch clock pins, 64.5 to 80.7 ps at the three corners), flat timing fails (above), the gate-level reset run finds scan_out unknown after reset on some chains, which end on a data flop that the reset does not clear; the scan shift and capture runs, MBIST through the TAP, the RTL reset run and the floorplan and layout checks pass.
* Known weaknesses: the bank's power in the peak run is that of bank 0, which takes fill beats in 512 of the 2,064 cycles; the top-level short-trst_n case and the legal batch case pass on the old RTL too (two-state simulation); wrong-length prefix packets can fire the dispatch assertion that at most one prefix waits (a protocol error, whose content the interface leaves undefined); a fill beat taken at the port in the cycle MBIST starts was not examined.

Closed: the bank's slack, clocks, electrical and routing at sign-off, and its build from an empty folder (af5f21f); `make signoff` running from the top's global route to the end of both sign-offs and the own checks with no stage stopping (3b20401); the top's routing, DRC, LVS and IR at sign-off on that layout. CI passed on clean clones of 8798f15 (1,592 s), 6bbbec2 (1,301 s), da29c65 (1,544 s), 0e1c3b8 (860 s) and f13d699 (1,182 s, beside the top's detailed route).

RTL freeze was declared at commit 7147050; the repairs of commit 848be79 changed the RTL after it, by the faults found against the specification (runs/repair_pass.rst).

Timing figures rest on the SRAMs' typical-only views and, at the top, on the bank's views, and power and IR on the SRAMs' typical power, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.0 GHz at SS with OCV | setup +5.8 ps at SS, hold +3.7 ps at FF, met in every mode | bank sign-off on the tree of af5f21f |
| Clock, top | 1.0 GHz at SS with OCV | setup -66.3 ps at SS (14 endpoints), hold -10.7 ps at FF in func (66) and shift (71), -4.7 ps at TT in shift; missed | top sign-off on the tree of 3b20401 (no ECO round) |
| Flat timing | no miss across the hierarchy | setup -66.3 ps at SS in func, hold -10.7 ps at FF in func and -8.6 ps in shift, crossing setup -11.2 ps at SS; missed | own check (flow/flat_timing.tcl), tree of 3b20401 |
| Lanes | 4 to 8 | 4 (the bench also passes at LANES = 8, outside sign-off) | bench, `FIGURE lanes`; runs/power_window.rst |
| Throughput at S = 128 | within 5% of 64/LANES cycles per pair | 16.125 cycles per pair (1.008 of ideal) | bench `+test=workload`, bank sign-off on the tree of af5f21f |
| KV fill rate | one 256-bit beat a cycle (one HBM3E pseudo-channel) | 512 suffix beats in 516 cycles into an idle bank, every bank, at LANES = 4 and 8; prefix fills at one beat a cycle | bench `+test=batch` |
| Mixed suffixes | recorded | 17.609 cycles per pair | bench `+test=mixed` |
| MBIST | under 20,000 cycles | 5,126 cycles, pass (RTL bench and gate simulation) | bench, gatesim, bank sign-off on the tree of af5f21f |
| Bank cells | limit 52,000 | 45,841 synthesized | bank sign-off on the tree of af5f21f |
| Top cells | limit 34,000 | 32,467 synthesized; 29,897 without buffers and ties (sign-off's size check); 45,598 after route with the repairs' buffers, fill and tap cells aside | top sign-off, tree of 3b20401 |
| SLVT share | at most 28% per level | top 13.7%, bank 22.7% | own layout check, tree of 3b20401 |
| IR drop | 1.9% top, 0.5% bank, at 1.25 times the peak | top 1.35% VDD and 1.31% VSS at 404.2 mW (met); bank 1.19% VDD and 1.22% VSS at 86.7 mW (missed; open in signoff/pending) | top sign-off on the tree of 3b20401, bank sign-off on the tree of af5f21f |
| Power at the peak | recorded | top 404.2 mW with the banks, bank 86.7 mW | `+test=peak`, sign-off's power, trees of 3b20401 (top) and af5f21f (bank) |
| Scan | 32 chains within 5% of the mean | 32 chains of 1,061 to 1,065 flops each, a bank chain of 881 to 882 among them; shift simulated through every chain at both levels | scan map on the tree of 13169e8; scan runs on the final databases of 3b20401 |
| Mutants | 26 of 30 and 14 of 20 caught | top 28 and 16, bank 26 and 16 | top sign-off on the tree of 3b20401, bank sign-off on the tree of af5f21f |
| Coverage | 90% of lines and branches | top 98.5% and 96.3%, bank 98.4% and 97.8% | the same runs |


Running it
----------

`make -j4 test` is what CI runs: the model's self-test, `signoff run --only lock,design,bench`, the mutants and the coverage at both levels, the bank through placement with the constraint, macro and supply checks and the floorplan check, and `signoff run --early` on the bank's placed database and the top's synthesized netlist.

`make signoff` builds both levels from the sources to GDS (the bank through its ECO, the top through route with the bank's edge views and through the ECO rounds listed in TOP_ECO_ROUNDS (none at this commit, so the ECO variant is a copy of the routed top), then the top's sign-off database, its final DEF read with the bank's abstract whose supply pins are cut into 5.4 um pieces), runs signoff at each level with `--record`, the bank's beside the top's flow, and the project's own checks beside the top's sign-off (`make own-checks`: four-state reset on RTL and netlists, scan shift and capture simulations, MBIST through the TAP on the netlists, flat timing, clock tree, floorplan and layout). `make release` applies the release bars at both levels (`signoff run --release`, into build/signoff/*_release) on the databases that `make signoff` built, and `make release-records` writes their verdict lines into runs/. `make views` collects the hand-off views after a sign-off run (GDS, netlist, sign-off's SPEF at SS, TT and FF and the SDC of each mode for both levels, and the bank's LEF, with its supply pins cut into pieces, and Liberty at each corner), and doc/integration.rst tells the cluster how to use them; neither rebuilds anything. The stages after placement (the bank's ECO, the top's tree, route, finish, each ECO round and the ECO's report) run under content stamps (flow/stamp.sh, stamps in build/flow/stamps): a stage is made again when its input database, a file it reads, its settings or the tools changed in content, and kept otherwise; the stages before them are ORFS's own targets and are redone when out of date by date. `make flow-images` draws the pictures in runs/, `make ir-early` runs the early IR check on the placed levels, and `make scan-map` writes the test pin map. The flow runs at 8 threads (`FLOW_CORES`). In the top's flow, the stages before detailed route also place the south ports' first cells in their pins' columns (after global placement), route the clock nets alone and move the lockup latches on them (after the tree), and repair the broadcasts routed first and hold once more on the flow's and the shift constraints (after global route). After a stop, `make signoff` in the same build folder carries the run on from the last stage that finished.

Set `build/` as a link to a scratch folder before a long run; every result is rebuilt from the committed files.

Tools
-----

* `signoff` 1.6, the project's sign-off command (only SIGNOFF PASS is signed off)
* OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`)
* Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog 13, KLayout, OpenSTA
* Python 3 with NumPy for the model and the vector generator
* GNU make
