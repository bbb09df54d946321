Architrave-ATTN
===============

Architrave-ATTN is the shared-prefix cascade attention unit of an LLM serving cluster. A batch of decode queries (E4M3, 64 dimensions) attends to a 256-token prompt KV block held at the top and broadcast round a ring to four query banks, and then to each request's own suffix of 0 to 128 tokens held in its bank. Each bank keeps two online-softmax partials per query in base 2, and the top merges them by log-sum-exp into 64 BF16 outputs. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: `attn_bank`, hardened once and placed four times, and `attn_top`, with 40 SRAM macros, scan, MBIST and an IEEE 1149.1 TAP.

![routed top](runs/attn_top_route.png)

The specification with floorplan, clocking and grids is [doc/plan.rst](doc/plan.rst), the ports, registers and ordering rules are [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and the test pins with every chain's order are [doc/test_pin_map.csv](doc/test_pin_map.csv) and [doc/scan_order.csv](doc/scan_order.csv).

Status
------

Neither level is signed off. The bank's figures come from one `make signoff SIGNOFF_CORES=7` (FLOW_CORES = 8) from an empty build folder on the tree of commit 863a90b. The top has no sign-off at 863a90b: that run's top is described below as far as it went. The top's last sign-off is of an earlier layout, on the tree of 75628e8 (the third layout pass with its first ECO round, flow/attn_top/eco_8.txt, which no longer takes part in the build), and its figures are given as that layout's, not as the current flow's.

* **attn_bank: SIGNOFF OPEN** (`signoff run --record` from `make signoff` on the tree of 863a90b, [runs/signoff_attn_bank.txt](runs/signoff_attn_bank.txt)). 27 checks pass: slack (setup +5.8 ps at SS, hold +3.7 ps at FF, every mode), clocks, electrical, routing, DRC, LVS, both proofs, crossings, gate simulation, power, coverage and mutants among them. IR stays open in [signoff/pending](signoff/pending): 1.19% on VDD and 1.22% on VSS against 0.5% at the peak's 86.7 mW. The ECO's reroute leaves one M4 spacing marker in the router's own report (u_pv/u_acc/net6980, after three tries of its own); sign-off's routing check passes.
* **attn_top at 863a90b: not judged; the run stopped in global route.** The run built the top from synthesis through placement and the tree stage (setup +5.3 ps and hold +7.8 ps on placement parasitics after the stage's repair; the 32 lockup latches within 61.7 ps of the clock's mean, timed with placement parasitics) and routed 706 clock nets and 3,034 of the 4,838 broadcast nets into bank pins first, with no marker left. Global route then held those 3,034 nets and the 5,062 cells on them through its repairs, and repair_design stopped the stage with RSZ-3006: it could not put a buffer before place14210/A, an input of a held (dont_touch) cell. Commit 6b8fc75 holds only the cells whose every signal pin is on a held net (1,954 on that tree database). A rerun of the stage alone with it, on the same tree database, took repair_design past place14210 with no error (39,000 of about 46,000 nets) and was stopped there when the session ran out, so `make signoff` is not shown to reach the top's sign-off at 6b8fc75. The bank's stages read none of the files that 6b8fc75 changed, so its figures hold at 6b8fc75.
* **attn_top at 75628e8 (earlier layout): SIGNOFF FAIL** ([runs/signoff_attn_top_make.txt](runs/signoff_attn_top_make.txt)). 25 checks pass, routing, DRC, LVS, IR (1.34% on VDD and 1.47% on VSS against 1.9% at 405.2 mW), equivalence, crossings, gate simulation, power, coverage and mutants among them. Three fail: slack (setup -174.5 ps at SS on 49 endpoints, the broadcasts from u_dispatch's query_data into banks 1 and 3 first; hold -11.8 ps at FF in func and -27.8 ps at FF in shift), clocks (port skew 57.3 ps at TT and 61.8 ps at FF against 50 ps) and electrical (69 pins over the 320 ps slew limit). Levels reads open on the bank's rows.

Open:

* The top's sign-off on the current flow, with its slack, clocks and electrical rows, flat timing (failing at 75628e8: setup -172.0 ps at SS, hold -16.5 ps at FF in func and -17.4 ps in shift) and the own checks on a routed top of the current flow.
* The IR target at the specified peak is missed by the bank (1.19% and 1.22% against 0.5%; the grid faults of design review row 27 are not fixed); the top met its share at 75628e8 (1.34% and 1.47% against 1.9%), but the two levels together exceed the 2.4% that the specification leaves them.
* Release 1.0 and the hand-off views of the current layout.
* `make signoff` from an empty folder has not been run to its end on the current flow: at 863a90b it stopped in the top's global route (above), and the change of 6b8fc75 has been run in that stage only partway, through most of repair_design.
* Known weaknesses: global route's repairs leave the nets routed first, and the repeaters wholly inside them, as the tree stage left them (flow/attn_top/global_route.tcl), so any buffering those nets need falls to hold in shift at global route and to the ECO rounds; the bank's power in the peak run is that of bank 0, which takes fill beats in 512 of the 2,064 cycles; the top-level short-trst_n case and the legal batch case pass on the old RTL too (two-state simulation); wrong-length prefix packets can fire the dispatch assertion that at most one prefix waits (a protocol error, whose content the interface leaves undefined); a fill beat taken at the port in the cycle MBIST starts was not examined; the gate-level reset run finds scan_out unknown after reset on some chains, which end on a data flop that the reset does not clear.

Closed: the bank's slack, clocks, electrical and routing at sign-off on the tree of 863a90b; on the top's earlier layout (75628e8), detailed route converged, and port skew at SS and the clock-pin slew passed. CI passed on clean clones of 13169e8 (845 s), 2265af1 (1,361 s) and 8798f15 (1,592 s).

RTL freeze was declared at commit 7147050; the repairs of commit 848be79 changed the RTL after it, by the faults found against the specification (runs/repair_pass.rst).

Timing figures rest on the SRAMs' typical-only views and, at the top, on the bank's views, and power and IR on the SRAMs' typical power, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.0 GHz at SS with OCV | setup +5.8 ps at SS, hold +3.7 ps at FF, met in every mode | bank sign-off on the tree of 863a90b |
| Clock, top | 1.0 GHz at SS with OCV | setup -174.5 ps at SS (49 endpoints, broadcasts into banks 1 and 3 first), hold -11.8 ps at FF in func (128) and -27.8 ps at FF in shift (135); missed | top sign-off on the tree of 75628e8 (first ECO round) |
| Flat timing | no miss across the hierarchy | setup -172.0 ps at SS in func (48 endpoints), hold -16.5 ps at FF in func (166) and -17.4 ps at FF in shift (142); missed | own check (flow/flat_timing.tcl), tree of 75628e8 |
| Lanes | 4 to 8 | 4 (the bench also passes at LANES = 8, outside sign-off) | bench, `FIGURE lanes`; runs/power_window.rst |
| Throughput at S = 128 | within 5% of 64/LANES cycles per pair | 16.125 cycles per pair (1.008 of ideal) | bench `+test=workload`, bank sign-off on the tree of 863a90b |
| KV fill rate | one 256-bit beat a cycle (one HBM3E pseudo-channel) | 512 suffix beats in 516 cycles into an idle bank, every bank, at LANES = 4 and 8; prefix fills at one beat a cycle | bench `+test=batch` |
| Mixed suffixes | recorded | 17.609 cycles per pair | bench `+test=mixed` |
| MBIST | under 20,000 cycles | 5,126 cycles, pass (RTL bench and gate simulation) | bench, gatesim, bank sign-off on the tree of 863a90b |
| Bank cells | limit 52,000 | 45,841 synthesized | bank sign-off on the tree of 863a90b |
| Top cells | limit 34,000 | 32,467 synthesized; 29,897 without buffers and ties (sign-off's size check); 50,308 after route and the first ECO round with the repairs' buffers | top sign-off and final report, tree of 13169e8 and, after route, 75628e8 |
| SLVT share | at most 28% per level | top 12.8%, bank 22.7% | own layout check, tree of 75628e8 |
| IR drop | 1.9% top, 0.5% bank, at 1.25 times the peak | top 1.34% VDD and 1.47% VSS at 405.2 mW (met); bank 1.19% VDD and 1.22% VSS at 86.7 mW (missed; open in signoff/pending) | top sign-off on the tree of 75628e8, bank sign-off on the tree of 863a90b |
| Power at the peak | recorded | top 405.2 mW with the banks, bank 86.7 mW | `+test=peak`, sign-off's power, trees of 75628e8 (top) and 863a90b (bank) |
| Scan | 32 chains within 5% of the mean | 32 chains of 1,061 to 1,065 flops each, a bank chain of 881 to 882 among them; shift simulated through every chain at both levels | scan map on the tree of 13169e8; scan runs on the final databases of 75628e8 |
| Mutants | 26 of 30 and 14 of 20 caught | top 28 and 16, bank 26 and 16 | top sign-off on the tree of 75628e8, bank sign-off on the tree of 863a90b |
| Coverage | 90% of lines and branches | top 98.5% and 96.3%, bank 98.4% and 97.8% | the same runs |


Running it
----------

`make -j4 test` is what CI runs: the model's self-test, `signoff run --only lock,design,bench`, the mutants and the coverage at both levels, the bank through placement with the constraint, macro and supply checks and the floorplan check, and `signoff run --early` on the bank's placed database and the top's synthesized netlist.

`make signoff` builds both levels from the sources to GDS (the bank through its ECO, the top through route with the bank's edge views and through the ECO rounds listed in TOP_ECO_ROUNDS (none at this commit, so the ECO variant is a copy of the routed top), then the top's sign-off database, its final DEF read with the bank's abstract whose supply pins are cut into 5.4 um pieces), runs signoff at each level with `--record`, the bank's beside the top's flow, and the project's own checks beside the top's sign-off (`make own-checks`: four-state reset on RTL and netlists, scan shift and capture simulations, MBIST through the TAP on the netlists, flat timing, clock tree, floorplan and layout). `make release` applies the release bars at both levels (`signoff run --release`, into build/signoff/*_release) on the databases that `make signoff` built, and `make release-records` writes their verdict lines into runs/. `make views` collects the hand-off views after a sign-off run (GDS, netlist, sign-off's SPEF at SS, TT and FF and the SDC of each mode for both levels, and the bank's LEF, with its supply pins cut into pieces, and Liberty at each corner), and doc/integration.rst tells the cluster how to use them; neither rebuilds anything. The stages after placement (the bank's ECO, the top's tree, route, finish, each ECO round and the ECO's report) run under content stamps (flow/stamp.sh, stamps in build/flow/stamps): a stage is made again when its input database, a file it reads, its settings or the tools changed in content, and kept otherwise; the stages before them are ORFS's own targets and are redone when out of date by date. `make flow-images` draws the pictures in runs/, `make ir-early` runs the early IR check on the placed levels, and `make scan-map` writes the test pin map. The flow runs at 8 threads (`FLOW_CORES`).

Set `build/` as a link to a scratch folder before a long run; every result is rebuilt from the committed files.

Tools
-----

* `signoff` 1.6, the project's sign-off command (only SIGNOFF PASS is signed off)
* OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`)
* Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog 13, KLayout, OpenSTA
* Python 3 with NumPy for the model and the vector generator
* GNU make
