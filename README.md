Architrave-ATTN
===============

Architrave-ATTN is the shared-prefix cascade attention unit of an LLM serving cluster. A batch of decode queries (E4M3, 64 dimensions) attends to a 256-token prompt KV block held at the top and broadcast round a ring to four query banks, and then to each request's own suffix of 0 to 128 tokens held in its bank. Each bank keeps two online-softmax partials per query in base 2, and the top merges them by log-sum-exp into 64 BF16 outputs. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: `attn_bank`, hardened once and placed four times, and `attn_top`, with 40 SRAM macros, scan, MBIST and an IEEE 1149.1 TAP.

![placed top level](runs/attn_top_place.png)

The specification with floorplan and clocking is [doc/plan.rst](doc/plan.rst), the ports, registers and ordering rules are [doc/interface.rst](doc/interface.rst), and the design review is [doc/design_review.rst](doc/design_review.rst).

Status
------

This is the trial netlist: RTL, model, testbench, constraints and both levels placed at 1.0 GHz. Nothing is routed and nothing is signed off. Figures come from commit dbe4ec8 unless a row says otherwise; the runs are described in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS with OCV | placed WNS +2.2 ps (bank), +4.3 ps (top), TNS 0, ideal clocks; an estimate, since the SRAMs have typical views only | placement.rst |
| Lanes | 4 to 8 | 4 | bench, `FIGURE lanes` |
| Throughput at S = 128 | within 5% of 64/LANES cycles per pair | 16.125 cycles per pair (1.008 of ideal) | bench `+test=workload` |
| Mixed suffixes | recorded | 17.611 cycles per pair | bench `+test=mixed` |
| MBIST | under 20,000 cycles | 5,126 cycles, pass | bench `+test=tap_mbist` |
| Bank cells | about 26,000 (limit 52,000) | 45,059 synthesized, 46,179 placed | synthesis.rst |
| Top cells | about 17,000 (limit 34,000) | 32,568 synthesized, 34,096 placed (banks as macros) | synthesis.rst |
| Bank utilization | 53% | 53.1% placed in 167.0 x 166.9 um | placement.rst |
| Top outline | aspect at most 1.5, channels at most 12 um | 344.0 x 435.2 um (1.27), 7.8 um channels | placement.rst |
| SLVT share | at most 28% per level | 25.4% bank, 17.3% top | placement.rst |
| Free M6 in the bank | a third of the tracks | 33.4% of the height in five bands | placement.rst |
| Scan | 32 chains within 5% of the mean | bank 8 chains of 854 flops, top 32 segments of 180 to 181 flops in front of them | placement.rst |
| Mutants | 26 of 30 and 14 of 20 caught | top 28 of 30 and 16 of 20, bank 26 of 30 and 16 of 20 | mutants.rst |
| Coverage | 90% of lines and branches | top 98.4% and 96.1%, bank 98.4% and 97.8% | `signoff --only coverage` |
| IR drop, routing, DRC, LVS, hold after the tree | specification's limits | not run | |

Closed: the RTL of every unit, bit-exact against the model in the ten bench runs at both levels; the throughput and MBIST goals; the mutant bars at both levels; placement of both levels within 5% of the period at SS with scan flops and clock gates in; the floorplan and scan check and `signoff run --early` at both levels; `make test` on a clean clone in about 30 minutes.

Open:

* clock trees, hold repair, routing, GDS, views, the full sign-off in every mode and corner, IR drop (the early run on the placed top as well), and the scan shift, four-state and MBIST simulations of the final netlists;
* RTL freeze (coverage passes at both levels and runs in CI);
* the bank's outline grew from the plan's 150 x 151 um to 167 x 167 um to hold the specification's 53% (runs/placement.rst), and the top from 312 x 404 um to 344 x 435 um;
* the cell counts are above the plan's estimates (45,000 per bank against 26,000, 32,600 at the top against 17,000), within the locked size bar;
* the timing models of the bank are written from placement with a zero clock tree path, so the top's placed timing leaves out the bank's insertion delay until views come from the bank after its tree;
* with an all-ones start the skid buffer's overflow assertion fires before reset has acted (runs/mutants.rst), which the gate simulations will meet.

Running it
----------

`make test` is what CI runs: the model's self-test, `signoff run --only lock,design,bench`, the mutants and the coverage at both levels, the bank through global placement with the constraint, macro and supply checks and the floorplan check, and `signoff run --early` on the bank's placed database and the top's synthesized netlist. Other targets: `make cases` regenerates the testbench vectors from the model, `make flow-bank-place`, `make flow-bank-abstract` and `make flow-top-place` run the physical flow, and `make flow-check` holds both placed levels to the floorplan and scan targets.

Set `build/` as a link to a scratch folder before a long run; every result is rebuilt from the committed files.

Tools
-----

* `signoff` 1.6, the project's sign-off command (only SIGNOFF PASS is signed off)
* OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`)
* Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog 13, KLayout
* Python 3 with NumPy for the model and the vector generator
* GNU make
