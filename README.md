Architrave-ATTN
===============

Architrave-ATTN is the shared-prefix cascade attention unit of an LLM serving cluster. A batch of decode queries (E4M3, 64 dimensions) attends to a 256-token prompt KV block held at the top and broadcast round a ring to four query banks, and then to each request's own suffix of 0 to 128 tokens held in its bank. Each bank keeps two online-softmax partials per query in base 2, and the top merges them by log-sum-exp into 64 BF16 outputs. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: `attn_bank`, hardened once and placed four times, and `attn_top`, with 40 SRAM macros, scan, MBIST and an IEEE 1149.1 TAP.

![routed top level](runs/attn_top_route.png)

The specification with floorplan, clocking and grids is [doc/plan.rst](doc/plan.rst), the ports, registers and ordering rules are [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and the test pins with every chain's order are [doc/test_pin_map.csv](doc/test_pin_map.csv) and [doc/scan_order.csv](doc/scan_order.csv).

Status
------

This is the second pass, which takes the misses of the first whole sign-off runs (commit 1b3367d) by cause; runs/closure.rst records it. The last whole sign-off runs are still those of 1b3367d: the bank SIGNOFF OPEN with 24 checks passing, the top SIGNOFF FAIL with 18 passing. Their misses are in [signoff/pending](signoff/pending), each row now with the fix made in this pass where there is one. The layouts of this pass were being built and signed off when this README was written, so no figure below comes from them yet.

The fixes in this pass:

* The proof against the RTL failed at both levels because synthesis widened register arrays into words and named the flops by word. Register arrays are now mapped to flops first; on the resynthesized netlists the proof passes at both levels (runs/closure.rst).
* Each scan chain now runs scan_in, the RTL's lockup latch, the bank chain, a new lockup latch and the top segment, with the segment's hclk flops last. The RTL latch keeps its input, scan_out has one driver, and the flow no longer cuts setup into SI. The scan pins are back on the south edge, where the specification puts them.
* The top's LVS shorts and DRC markers came from a strip along each bank's far edge that the placed bank's abstract left open. The abstract now blocks to the edge and the top is floorplanned against the routed bank's views.
* The top repairs after global route again, and its tree takes a delay chain after the port so that the banks can be hung at the registers' mean (bank 3 stays about 100 ps late).
* IR drop: denser straps (bank M5 on 1.8 and 2.7 um, wider macro straps; top M7 on 1.8 um) lowered sign-off's own figure on rebuilt grids to 0.47% and 2.16%, but none of them routed, so both levels keep the first pass's grids and the IR rows stay open.

RTL freeze is declared at commit 7147050, the last functional RTL change (the bank's p-queue entry written as a concatenation, for Icarus); a later commit changed one comment of the top. Coverage then stood at 98.4% of lines and 96.1% of branches at the top and 98.4% and 97.8% in the bank, and it runs in CI. Later RTL changes need a reason from a report, a review or a failing test.

Figures come from the first pass (commit 1b3367d and its runs) unless a row names closure.rst, and from the runs named in the last column; the run records are in [runs/](runs/README.rst). Timing figures rest on the SRAMs' typical-only views and, at the top, on the bank's views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.0 GHz at SS with OCV | setup +20.7 ps, hold -9.0 ps at one scan port (open) | bank sign-off, a7e2ef0 |
| Clock, top | 1.0 GHz at SS with OCV | setup -682 ps into SI links and -830 ps on scan_out of the upper banks, hold -89 ps in func and -169 ps in shift (open) | top sign-off, 1b3367d |
| Flat timing | both levels with their parasitics | func slow -815 ps setup, -89 ps hold; shift hold -169 ps; bank-boundary hold -19.7 ps at fast | flat_timing.rst |
| Lanes | 4 to 8 | 4 | bench, `FIGURE lanes` |
| Throughput at S = 128 | within 5% of 64/LANES cycles per pair | 16.125 cycles per pair (1.008 of ideal) | bench `+test=workload` |
| Mixed suffixes | recorded | 17.611 cycles per pair | bench `+test=mixed` |
| MBIST | under 20,000 cycles | 5,126 cycles, pass; passes in gate simulation of both levels' final netlists | bench, gatesim at both levels |
| Bank cells | limit 52,000 | 45,050 synthesized, 51,193 routed | bank sign-off |
| Top cells | limit 34,000 | 32,568 synthesized (the size check's figure), 43,543 routed with 7,969 hold buffers (banks as macros) | top sign-off, check_layout |
| Bank utilization | 53% | 53.1% placed, 55.4% routed (tree and hold buffers) | placement.rst, check_layout |
| SLVT share | at most 28% per level | 23.8% bank, 14.1% top, routed | check_layout |
| Free M6 in the bank | a third of the tracks | 873 of 2,607 tracks (33.5%), no bank wire in the bands | check_layout |
| Clock-pin slew | 60 ps at typical | bank 34.2 ps; top 98.3 ps, 31 pins over (open) | clock_report |
| Bank clock tree | | 279 to 346 ps at slow, skew 67 ps, macros within 5 ps of the mean (routed) | clock_report |
| IR drop | 1.9% top, 0.5% bank | bank 0.71% VDD and 0.83% VSS at 84.7 mW, top 3.21% and 3.15% at the banks' pins (open); rebuilt grids reached 0.47% and 2.16% but did not route | sign-off, closure.rst |
| Scan | 32 chains within 5% of the mean | 32 chains of 1,034 to 1,037 (8 of 854 in each bank), shift simulation passes on the routed netlists of both levels | scan-sim-top, scan-sim-bank |
| Four-state reset | no control output unknown | 13 outputs known for 600 cycles (Icarus, RTL) | reset-sim |
| Mutants | 26 of 30 and 14 of 20 caught | top 28 and 16, bank 26 and 16 | mutants.rst |
| Coverage | 90% of lines and branches | top 98.4% and 96.1%, bank 98.4% and 97.8% | `signoff --only coverage` |

Closed:

* The bank from the first pass: clock tree, routing with no global-route overflow and no DRC or antenna violation, GDS, and views (LEF and Liberty per corner, each written alone from an SDC without drivers). Its sign-off passed placement, grid, structure, equivalence with the synthesized netlist, crossings, electrical, clocks, SDC, exceptions, routing, DRC, LVS, power, gate simulation of every bench run from four starts, mutants and coverage.
* The four-state reset simulation and the scan shift simulation of both levels on the first pass's routed netlists.
* The test pin map generator, the flat timing script, the layout checks and the early IR check, each seen to fail on a bad input.
* The causes of the first pass's RTL-proof, scan-structure, LVS and DRC misses (runs/closure.rst), each with its fix in the flow.

Open:

* Everything in [signoff/pending](signoff/pending). Most rows carry a fix of this pass that no whole run has judged yet.
* IR drop at both levels. Denser straps lowered sign-off's figure on rebuilt grids but did not route; three grids were tried at each level (runs/closure.rst).
* The bank's layout of this pass, with the first pass's grid, a 20 ps hold margin and the arrays mapped to flops, converged slowly in detailed route and was stopped at 613 violations after twelve rounds (runs/closure.rst).
* The top's layout of this pass does not route: about 40 test and scan nets from the south pins read no vertical room over the lower banks in global route, and the incremental route after repair stops at GRT-0232 (runs/closure.rst). The top's last routed layout is the first pass's.
* The top's clock tree: bank 3 is clocked about 100 ps after its target, and the hclk leaves and port registers missed the clock-pin slew and port-skew bars in the first pass.
* The flat timing and clock-check misses of the first pass (runs/own_checks.rst).
* `make signoff` has not been run from a clean checkout. The second pass's layouts were built stage by stage from the committed files, in separate build folders, at 7 to 8 threads against the flow's 8.

Running it
----------

`make -j4 test` is what CI runs: the model's self-test, `signoff run --only lock,design,bench`, the mutants and the coverage at both levels, the bank through placement with the constraint, macro and supply checks and the floorplan check, and `signoff run --early` on the bank's placed database and the top's synthesized netlist.

`make signoff` builds both levels from the sources to GDS, runs signoff at each level and then the project's own checks (`make own-checks`: four-state reset and scan shift simulations, flat timing, clock tree, floorplan and layout). `make views` collects the hand-off views. `make ir-early` runs the early IR check on the placed levels, and `make scan-map` writes the test pin map. The flow runs at 8 threads (`FLOW_CORES`).

Set `build/` as a link to a scratch folder before a long run; every result is rebuilt from the committed files.

Tools
-----

* `signoff` 1.6, the project's sign-off command (only SIGNOFF PASS is signed off)
* OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`)
* Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog 13, KLayout, OpenSTA
* Python 3 with NumPy for the model and the vector generator
* GNU make
