Architrave-ATTN
===============

Architrave-ATTN is the shared-prefix cascade attention unit of an LLM serving cluster. A batch of decode queries (E4M3, 64 dimensions) attends to a 256-token prompt KV block held at the top and broadcast round a ring to four query banks, and then to each request's own suffix of 0 to 128 tokens held in its bank. Each bank keeps two online-softmax partials per query in base 2, and the top merges them by log-sum-exp into 64 BF16 outputs. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: `attn_bank`, hardened once and placed four times, and `attn_top`, with 40 SRAM macros, scan, MBIST and an IEEE 1149.1 TAP.

![routed bank](runs/attn_bank_route.png)

The specification with floorplan, clocking and grids is [doc/plan.rst](doc/plan.rst), the ports, registers and ordering rules are [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and the test pins with every chain's order are [doc/test_pin_map.csv](doc/test_pin_map.csv) and [doc/scan_order.csv](doc/scan_order.csv).

Status
------

Neither level is signed off. This pass mended four RTL faults (the fill port's rate, the batch boundary at dispatch, the AHB slave and the TAP at their reset pins), moved power and IR to the specified peak, and laid both levels out again from the changed RTL ([runs/repair_pass.rst](runs/repair_pass.rst)). A first `make signoff` on the tree of bd4680f signed off the bank and took the top into detailed route, where it was stopped; its top missed setup into banks 1 and 3 at global route by two causes, read on its databases. A second `make signoff` on the tree of commit b3cff91 (FLOW_CORES = 8, SIGNOFF_CORES = 6) put a fix for each into the flow and buffered the bank's last hold misses; the bank figures below come from it, and its top was still in detailed route when this pass landed (runs/repair_pass.rst, The second layout pass). The layout of the earlier netlist, with its six ECO rounds (flow/attn_top/eco.txt to eco_6.txt, and eco_7.txt, which ran at 77ace64 and take no part in the build now), is described in [runs/closure.rst](runs/closure.rst), The earlier layout's status (77ace64).

* **attn_bank: SIGNOFF OPEN** (`signoff run --record` from `make signoff` on the tree of 13169e8, [runs/signoff_attn_bank.txt](runs/signoff_attn_bank.txt); the bank is the one built on the tree of b3cff91, whose stages the content stamps kept). 26 checks pass, slack (setup +5.7 ps at SS, hold +3.7 ps at FF, every mode), electrical, LVS, DRC, both proofs, crossings, gate simulation, power, coverage and mutants among them. Two rows stay open in [signoff/pending](signoff/pending) with their cause: routing, one M4 spacing marker between a net and a register file's obstruction (u_pv/u_acc/net6980 at (77.45, 116.32) um), left by the ECO's full reroute; and IR, 1.19% on VDD and 1.22% on VSS against 0.5% at the peak's 86.7 mW, which misses the target.
* **attn_top: not signed off, and not judged in this pass.** The second run rebuilt it from synthesis: the tree's new step fed 30 late leaves from higher up, global route kept the worst 3% of nets short, and the global-route stage took 39 minutes with 486 hold buffers (85 minutes and 5,728 before). Setup into the banks at global route went from -267.6 ps to -104.5 ps (u_bank1/query_data[197], our session), but the stage's repair ends at -353.9 ps on a shift path that the flow's SDC times at the func clock, and 437 registers (u_dispatch's query_data and skid, u_fill's skid and fill_data) still arrive over 50 ps after the registers' mean on global-route parasitics, because the new step ran before the banks were hung and judged the tree with the platform's clock wire estimate; with clock wires estimated on M5 the tree stage's database matches global route's register lateness to 6.9 ps rms (33.1 ps with the platform's), but a probe of the step run last on that estimate left 483 registers late at global route, so the builder's clusters at the spine's ends are the cause still to mend (design review row 23). Its detailed route had reached 832 markers after 16 router rounds when this pass landed; its sign-off, flat timing and the other own checks have not run. The earlier netlist's top, its figures and its ECO rounds are in runs/closure.rst (The earlier layout's status).

What changed in this pass:

* RTL (848be79): five fill credits per bank and a five-entry fill buffer, so a suffix fill takes a beat every cycle (516 cycles for 512 beats, against 642); a query first offered after the next prefix's K packet was taken at the fill port is held until a prefix of its batch loads after it, and no longer holds the refill off; the AHB slave and the TAP take their resets from reset synchronizers with an asynchronous clear (`rtl/reset_sync.sv`), so the slave stops at hresetn's assertion and a trst_n shorter than a tck period clears the TAP. Each fault has a test that fails on the RTL of 77ace64 (tb/README.rst).
* Power and IR at the specified peak: both levels take power from `+test=peak`, 2,064 cycles in which all four banks are on a prefix pass and the fill takes a beat in 2,048 (runs/power_window.rst).
* The bank's views carry the derated share of its paths in their input constraints (flow/view_derates.tcl, flow/fold_view_derates.py; 38.3 ps of setup at the median input at slow), since write_timing_model leaves the SDC's derates out; and the top's placement, tree and route read the edge views (a 150 ps limit and edge on every bank input), so the flow's own repairs buffer the nets into bank pins and meet the boundary as flat timing does.
* The bank synthesizes its own files only, so an edit of the top's RTL leaves its layout alone.
* The top's tree stage feeds ungated leaves that trail the registers' mean by more than 25 ps from the net above their driver (flow/cts_post.tcl, LATE LEAVES), and global route keeps the worst 3% of nets by slack short (`-critical_nets_percentage 3`), against the two causes of the first run's setup misses into banks 1 and 3 (runs/repair_pass.rst, The second layout pass).
* The bank's ECO list buffers the 24 inputs that the first run's bank sign-off read within 5 ps of hold, which closes the bank's slack row.

Open:

* The top of this pass: detailed route, sign-off, flat timing and own checks, and the setup misses into the banks above; the tree balanced on global-route parasitics (design review row 23) and a layer range or guides for the broadcast nets (row 26) are the next fixes. The IR target at the specified peak is missed by the bank (1.19% and 1.22% against 0.5%; the grid faults of design review row 27 were not fixed in this rebuild), and the top's share is not judged.
* The bank's one routing marker at a register file's pin edge (signoff/pending), whose mend rebuilds the bank's ECO and then the top.
* Release 1.0, the hand-off views of this pass, and a one-piece `make signoff` from an empty folder to the end (about nine hours).
* Known weaknesses: the bank's power in the peak run is that of bank 0, which takes fill beats in 512 of the 2,064 cycles; the top-level short-trst_n case and the legal batch case pass on the old RTL too (two-state simulation); wrong-length prefix packets can fire the dispatch assertion that at most one prefix waits (a protocol error, whose content the interface leaves undefined); a fill beat taken at the port in the cycle MBIST starts was not examined.

Closed in this pass: the four RTL faults with their tests, power and IR taken at the specified peak, the views' missing derates, the bank's layout and sign-off run from the changed RTL, and the bank's hold. CI passed on clean clones of cdd6e99 (1,012 s), 215d896 (951 s) and a2ebd59 (771 s).

RTL freeze was declared at commit 7147050; the repairs of this pass (848be79) changed the RTL after it, by the faults found against the specification.

Timing figures rest on the SRAMs' typical-only views and, at the top, on the bank's views, and power and IR on the SRAMs' typical power, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.0 GHz at SS with OCV | setup +5.7 ps at SS, hold +3.7 ps at FF, met in every mode | bank sign-off on the tree of 13169e8 |
| Clock, top | 1.0 GHz at SS with OCV | not judged; global route: setup -353.9 ps after repair (a shift path timed at the func clock by the flow's SDC), -104.5 ps into u_bank1/query_data[197] (our session), hold repaired with 486 buffers | flow log and our session, tree of b3cff91 |
| Flat timing | no miss across the hierarchy | not run on this layout | |
| Lanes | 4 to 8 | 4 (the bench also passes at LANES = 8, outside sign-off) | bench, `FIGURE lanes`; runs/power_window.rst |
| Throughput at S = 128 | within 5% of 64/LANES cycles per pair | 16.125 cycles per pair (1.008 of ideal) | bench `+test=workload`, bank sign-off on the tree of 13169e8 |
| KV fill rate | one 256-bit beat a cycle (one HBM3E pseudo-channel) | 512 suffix beats in 516 cycles into an idle bank, every bank, at LANES = 4 and 8; prefix fills at one beat a cycle | bench `+test=batch` |
| Mixed suffixes | recorded | 17.609 cycles per pair | bench `+test=mixed` |
| MBIST | under 20,000 cycles | 5,126 cycles, pass (RTL bench and gate simulation) | bench, gatesim, bank sign-off on the tree of 13169e8 |
| Bank cells | limit 52,000 | 45,841 synthesized | bank sign-off on the tree of 13169e8 |
| Top cells | limit 34,000 | 35,875 placed (with placement's buffers), 50,601 after global route with its hold buffers; the synthesized count not read by sign-off in this pass | place_report, global-route log, tree of bd4680f |
| SLVT share | at most 28% per level | top 16.7% placed; the bank not measured on this layout | place_report, tree of bd4680f |
| IR drop | 1.9% top, 0.5% bank, at 1.25 times the peak | bank 1.19% VDD and 1.22% VSS at 86.7 mW, the specified peak (missed; open in signoff/pending); top not judged | bank sign-off on the tree of 13169e8 |
| Power at the peak | recorded | bank 86.7 mW; top not judged | `+test=peak`, sign-off's power |
| Scan | 32 chains within 5% of the mean | 32 chains, each 180 to 182 top flops and a bank chain of 881 to 882 (within 1% of the mean); shift not simulated on this layout | the flows' scan stitch, tree of bd4680f |
| Mutants | 26 of 30 and 14 of 20 caught | top 28 and 16, bank 26 and 16 | `signoff --only mutants,coverage` on the tree of e361f3c (top); bank sign-off on the tree of bd4680f |
| Coverage | 90% of lines and branches | top 98.5% and 96.3%, bank 98.4% and 97.8% | the same runs |


Running it
----------

`make -j4 test` is what CI runs: the model's self-test, `signoff run --only lock,design,bench`, the mutants and the coverage at both levels, the bank through placement with the constraint, macro and supply checks and the floorplan check, and `signoff run --early` on the bank's placed database and the top's synthesized netlist.

`make signoff` builds both levels from the sources to GDS (the bank through its ECO, the top through route with the bank's edge views and through the ECO rounds listed in TOP_ECO_ROUNDS, none at this commit, then the top's sign-off database, its final DEF read with the bank's abstract whose supply pins are cut into 5.4 um pieces), runs signoff at each level with `--record`, the bank's beside the top's flow, and the project's own checks beside the top's sign-off (`make own-checks`: four-state reset on RTL and netlists, scan shift and capture simulations, MBIST through the TAP on the netlists, flat timing, clock tree, floorplan and layout). `make release` applies the release bars at both levels (`signoff run --release`, into build/signoff/*_release) on the databases that `make signoff` built, and `make release-records` writes their verdict lines into runs/. `make views` collects the hand-off views after a sign-off run (GDS, netlist, sign-off's SPEF at SS, TT and FF and the SDC of each mode for both levels, and the bank's LEF, with its supply pins cut into pieces, and Liberty at each corner), and doc/integration.rst tells the cluster how to use them; neither rebuilds anything. The stages after placement (the bank's ECO, the top's tree, route, finish, each ECO round and the ECO's report) run under content stamps (flow/stamp.sh, stamps in build/flow/stamps): a stage is made again when its input database, a file it reads, its settings or the tools changed in content, and kept otherwise; the stages before them are ORFS's own targets and are redone when out of date by date. `make flow-images` draws the pictures in runs/, `make ir-early` runs the early IR check on the placed levels, and `make scan-map` writes the test pin map. The flow runs at 8 threads (`FLOW_CORES`).

Set `build/` as a link to a scratch folder before a long run; every result is rebuilt from the committed files.

Tools
-----

* `signoff` 1.6, the project's sign-off command (only SIGNOFF PASS is signed off)
* OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`)
* Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog 13, KLayout, OpenSTA
* Python 3 with NumPy for the model and the vector generator
* GNU make
