Architrave-ATTN
===============

Architrave-ATTN is the shared-prefix cascade attention unit of an LLM serving cluster. A batch of decode queries (E4M3, 64 dimensions) attends to a 256-token prompt KV block held at the top and broadcast round a ring to four query banks, and then to each request's own suffix of 0 to 128 tokens held in its bank. Each bank keeps two online-softmax partials per query in base 2, and the top merges them by log-sum-exp into 64 BF16 outputs. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: `attn_bank`, hardened once and placed four times, and `attn_top`, with 40 SRAM macros, scan, MBIST and an IEEE 1149.1 TAP.

![routed bank](runs/attn_bank_route.png)

The specification with floorplan, clocking and grids is [doc/plan.rst](doc/plan.rst), the ports, registers and ordering rules are [doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and the test pins with every chain's order are [doc/test_pin_map.csv](doc/test_pin_map.csv) and [doc/scan_order.csv](doc/scan_order.csv).

Status
------

Neither level is signed off. The bank is open on its static IR drop (0.90% against 0.5%). The top that `make signoff` builds from this commit ends in its sixth ECO round and fails sign-off by small margins on slack (setup -6.3 ps, hold -2.7 ps) and electrical (9 slews on that round's own repeaters), besides levels. Its fifth round passed both, but with bank views that carried no limit on their inputs, while its nets reached bank pins with edges of up to 1.225 ns; the views now hold every bank input to 300 ps, which the fifth round fails on 601 pins and the sixth meets. This is the closure pass, which takes the misses of the first whole sign-off runs (commit 1b3367d) by cause; [runs/closure.rst](runs/closure.rst) records it. Bank figures come from commit 353f4ff (the bank built by the flow and the edits of flow/attn_bank/eco.txt), reproduced by `make signoff` in a clean checkout. Top figures come from the tree of commit a9ac792 (the make-built top through its sixth ECO round, on its sign-off database), and the fifth round's from fd74748. The recorded top, built by the flow of 99941a7 from an earlier placement with the four ECO rounds of 30134da (sign-off at 88c08bf), cannot be rebuilt by `make`.

* **attn_bank: SIGNOFF OPEN** (`signoff run --record` at 353f4ff, [runs/signoff_attn_bank.txt](runs/signoff_attn_bank.txt), and again from a clean checkout of 30134da with every figure unchanged). 27 checks pass, slack, electrical, LVS, DRC, both proofs and the clocks among them. One row stays open in [signoff/pending](signoff/pending): static IR drop of 0.90% on VDD and 0.83% on VSS against 0.5%.
* **attn_top as make builds it: SIGNOFF FAIL** (`make signoff-top`, `signoff run --record` on the tree of a9ac792, [runs/signoff_attn_top_make.txt](runs/signoff_attn_top_make.txt)). 26 checks pass: clocks, IR (1.18% on VDD and 1.00% on VSS against 1.9%), DRC, LVS, routing, structure, equivalence, the proof against the RTL, crossings, gate simulation and mutants among them. Slack fails (setup -6.3 ps at SS at u_bank3/query_data[66], hold -0.8 ps at FF in func and -2.7 ps in shift), electrical fails (9 slews at SS up to 0.467 ns, on the sixth round's repeaters; no bank pin over 300 ps), and levels is open, since the bank's run is open. The slack and electrical rows were added to [signoff/pending](signoff/pending) after the run, with these figures; `signoff run --only slack,electrical` at 0941f55 reads both as open. Sign-off reads the final DEF with the bank's abstract whose supply pins are cut into 5.4 um pieces.
* **attn_top's fifth round** (fd74748): SIGNOFF OPEN on levels alone with the views of that commit (setup +8.3 ps, hold +0.3 ps, worst slew 0.315 ns); with the bank's input limit, its electrical row fails on 601 bank pins at SS.
* **attn_top as recorded: SIGNOFF OPEN** (`signoff run --record` at 88c08bf, [runs/signoff_attn_top.txt](runs/signoff_attn_top.txt)), with 9 slew misses, IR 3.22% and levels open.

This pass took flat timing to its causes (runs/closure.rst, The make-built top, seventh pass; design review rows 20 and 28):

* Flat timing read the top's port budgets against the mean clock arrival of all registers, the banks' included, while sign-off and the top alone leave the banks out; its 599 hold misses at the top's input ports (-31.1 ps) were that. The flat session now replays the reference registers that the top-alone session chose, and fails without that record. On the fifth round flat hold became -4.9 ps at 43 endpoints, all across a bank's boundary.
* The banks' views had no limit on their inputs, so the top's repairs and sign-off left the nets into bank pins alone: 509 bank pins saw more than 320 ps at SS, up to 1.225 ns, and flat 589 pins inside the banks were over their Liberty limit. The hand-off and sign-off views now hold every bank input to 300 ps (flow/limit_view_inputs.py), and a sixth ECO round, timed with edge views (flow/write_edge_views.tcl: the slow view at a 150 ps input edge, both held to 150 ps), buffered 990 nets with 2,022 cells and put one hold buffer at each of the 43 flat hold misses. After it no bank pin is over 300 ps (285 ps at worst) and no pin inside the banks over its limit, but its whole reroute left the slack and slew misses above; a seventh round with their repairs (flow/attn_top/eco_7.txt) did not finish routing in this pass and is not in the chain.
* Why flat setup still misses into bank 3 (-48.3 ps): write_timing_model leaves the SDC's derates out, so every input constraint of the bank's views is at nominal delay, short of sign-off's 5% OCV by 36.7 ps at the median input and 39.5 ps at query_data[66], which is the gap between the top alone (-6.3 ps) and flat (-48.3 ps) there (the slow view's -44.66 ps at query_data[66] is the bank's own path at nominal, to 0.06 ps). Views with the derates in are the fix; not made in this pass.

The fixes of this pass:

* Bank views: every input of the hand-off and sign-off views carries max_transition 300 ps (`make flow-bank-signoff-views`, flow/limit_view_inputs.py), so sign-off's electrical row judges the edges into bank pins.
* ECO rounds marked `:edge` in TOP_ECO_ROUNDS time with the bank's edge views (`make flow-bank-edge-views`), so that their repairs hold the nets into bank pins to 150 ps; round 6 is one.
* Flat timing counts port budgets from the top's own reference registers and runs after the top-alone session of its mode and corner (flow/flat_timing.tcl, flow/checks.mk).

The fixes of the passes before:

* The top's sign-off database (`make flow-top-signoff-db`, a stage of `make signoff`): the final DEF read again with the bank's abstract whose supply pins are cut into 5.4 um pieces, and the flow's core area set again. It takes the top's IR row from 3.22% to 1.37% on the same metal (design review row 25). The hand-off views carry the cut abstract.
* The top's fifth ECO round (flow/attn_top/eco_5.txt): hwdata[0] on one run of M7 over bank 2, which closes the electrical row. ECO rounds can replace a net's global route by listed boxes (`guide`) and route only those nets (`reroute guided`); such a round is not timed, since the round's extraction reorders the kept wires and drops the router's patches, which made the first run under make read two million markers and crash (design review row 26).
* The top's fourth ECO round (flow/attn_top/eco_4.txt): named edits only, placed outside the strip under the prefix SRAMs, with that strip kept out of the round's legalization; it closes the make-built top's slack row and 12 of its 13 slew misses.
* ECO rounds: a list may keep its cells out of a box during legalization (`keepout`, with a check that stops the round if one stands in it afterwards), leave a region's cells and nets alone in its repairs (`freeze`), and hold every pin of the design, the banks' inputs among them, to a slew limit in its repairs (`slew`). The top's third and fourth rounds use the keepout.
* Flat timing counts the pins over their slew limit in every session, and a flat session with any fails.
* ECO rounds: a list may legalize its cells with padding (`pad SITES`), and each round writes the router's markers beside its database every eight router rounds and at the end, so that a stalled route shows where it stalls.
* The make-built top's clock spread: its routed register tree arrived 91 ps after the gated skid trees, because the tree stage does not see the detours round the prefix SRAMs. ECO pads on the gated branch and taps on the late lockup latches took sign-off's port-skew misses from 199, 146 and 74 port registers at SS, TT and FF to 5, 0 and 0 after two rounds, and the clock-pin slew misses from 10 pins to one (design review row 23). Balancing the branches on global-route parasitics at the tree stage is the fix at the cause, still to be made.
* Content stamps: the stages after placement (the bank's ECO, the top's tree, route, finish and each ECO round) are made again only when an input changes in content (flow/stamp.sh, tested by `make stamp-test`), so `make signoff` resumes from the stage that changed instead of rerunning about five hours of the top.
* ECO rounds run their repairs before their named edits: a named edit leaves its nets without parasitics, and a repair after it had timed bank 3's split clock net with no wire and added 1,509 hold buffers; with the order fixed, that round added 36 (design review row 21). flow/eco.tcl stops on a list in the wrong order.
* The ECO lists are checked against the top that make builds: the six port-skew taps of the recorded top would have put the make-built top's lockup latches about 55 ps early, so round 1 has one tap for its five late latches in their place; that tap was set against the mean of all clk registers (617 ps), not the port registers' (582 ps), and left them where they were (design review row 22).
* Top global route: with M7 as the top routing layer the router read M7, the only layer free over the banks, at 1,597,836 resources against 2,210,927 with M8 above it, and sent the south nets round the banks on M3 (test_mode 746 um, 2.0 ns of slew). It now gets M8 at zero capacity (flow/attn_top/route_layers.tcl): global route takes 7 minutes and 16 rounds in place of 42 and 30, and the south nets cross the banks on M7 (design review row 18).
* hclk is aligned to clk at the tree (12 delay buffers, registers' mean 519 ps against clk's 525 ps), since shift times the two together; the flow's SDC keeps their hold relation (design review row 19).
* The top's ECO is a scripted stage of `make signoff` in four rounds (flow/attn_top/eco.txt, eco_2.txt, eco_3.txt, eco_4.txt), each timed on the routed database's own extraction as sign-off times it: on the recorded top, clock taps put the 32 lockup latches at the port registers' mean, then repairs of slew, setup and hold under func, shift, the flow's constraints and shift again, each followed by a full reroute to 0 violations. Sign-off went from 140 slew misses and hold -35 ps to 9 slew misses and hold met.
* The proof against the RTL failed at both levels because synthesis widened register arrays into words and named the flops by word. Register arrays are now mapped to flops first; the bank's routed netlist proves, and the top's synthesized one does.
* Bank hold: 8 ps of margin everywhere and 20 ps at the input ports in place of 20 ps everywhere, which had added 6,600 hold buffers and stalled detailed route in the port corner. The bank routed clean in seven rounds.
* Bank ECO as a scripted stage of `make signoff` (flow/eco.tcl with flow/attn_bank/eco.txt): every net with more than 64 loads split behind a BUFx10, two hold buffers at each of the 28 endpoints within 5 ps of hold at FF, and one BUFx24 clock buffer moved off a dead-end row onto a strap. It took the bank's electrical and slack rows to a pass and its drop from 1.73% to 0.90%.
* Top south pins: spread in order over the whole south edge, one per two routing cells clear of the M7 straps, and the lower channel has no rows, so that the south nets' buffers sit in the spine above their pins. Global route went from 254 overflowed cells to none.
* Top tree: each bank's clock hangs on a relay chain whose first buffer stands at the trunk net's driver, and all four banks land within 4 ps of their targets at the tree. Every clock net from a port to its first branch is cut by repeaters at 30 um, so that global route's overflow rounds can no longer stretch it (the register tree's 125 um feed went from 51 to 201 ps and every top register trailed the banks by 150 ps), and leaf nets are split at 40 um of span (hclk and tck leaves had reached 98 ps of slew). Hold at global route before repair went from -178 ps to -90 ps (design review row 17).
* Scan: each chain runs scan_in, the RTL's lockup latch, the bank chain, a second latch and the top segment, and scan_out has one driver. The scan pins are on the south edge. In func and mbist the scan ports are bounded as asynchronous ports, and the 40% budget applies in shift. Capture pulses one clock domain at a time (design review row 16), and the scan simulation shows it.
* The top's abstract of the bank blocks every full-width layer to the bank's edge (the first pass's LVS shorts and DRC markers), and the top is floorplanned against the routed bank's views.
* Power is averaged over the workload's peak window, in which every bank has work and the suffix fill streams (runs/power_window.rst).
* MBIST is started and read out through the TAP on the netlists (make mbist-gate), and the four-state reset run is repeated on the netlists (make reset-sim-gate).

RTL freeze is declared at commit 7147050, the last functional RTL change. Coverage stands at 98.4% of lines and 96.1% of branches at the top and 98.4% and 97.8% in the bank, and it runs in CI.

Timing figures rest on the SRAMs' typical-only views and, at the top, on the bank's views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.0 GHz at SS with OCV | setup +13.7 ps, hold +4.4 ps at FF | bank sign-off, 353f4ff |
| Flat timing | no miss across the hierarchy | make-built top, sixth round: setup -48.3 ps at slow at 16 endpoints (the query_data broadcasts into bank 3; the banks' views leave out the 5% derates), hold -7.6 ps at fast at 26 endpoints out of the banks, and 9 pins over their slew limit (the round's repeaters), none inside the banks (fail). Fifth round, port budgets now counted from the top's own reference registers: setup -61.2 ps (33), hold -4.9 ps (43), 589 pins over inside the banks | flat_timing.tcl (make own-checks) on the tree of a9ac792; the fifth round by the same script on the fd74748 databases |
| Clock, top | 1.0 GHz at SS with OCV | make-built top, sixth round: setup -6.3 ps at SS and hold -2.7 ps at FF (fail); fifth round: setup +8.3 ps and hold +0.3 ps, met in every mode and corner; recorded top: met (hold +1.0 ps at FF) | top sign-off on the tree of a9ac792; fd74748; 88c08bf |
| Lanes | 4 to 8 | 4 | bench, `FIGURE lanes` |
| Throughput at S = 128 | within 5% of 64/LANES cycles per pair | 16.125 cycles per pair (1.008 of ideal) | bench `+test=workload` |
| Mixed suffixes | recorded | 17.611 cycles per pair | bench `+test=mixed` |
| MBIST | under 20,000 cycles | 5,126 cycles, pass (RTL bench); 5,149 clk cycles from the TAP request to ready on the routed netlists of the make-built top, pass | bench, gatesim; make mbist-gate on the tree of a9ac792 |
| Bank cells | limit 52,000 | 45,434 synthesized, 51,662 placed | bank sign-off, 353f4ff |
| Top cells | limit 34,000 | 32,646 synthesized (sign-off's count); routed 51,605 in the make-built top after its sixth round (49,498 after the fifth, 48,231 in the recorded top), of which about 13,000 are hold buffers | top sign-offs; check_layout on the tree of a9ac792 |
| Bank utilization | 53% | 55.5% routed (cells and macros over the core) | check_layout, e76435d |
| SLVT share | at most 28% per level | bank 24.3%, top 11.5% (make-built; 11.9% recorded) | check_layout on the tree of a9ac792 |
| Free M6 in the bank | a third of the tracks | 873 of 2,607 tracks (33.5%), no bank wire in the bands | check_layout, e76435d |
| Clock-pin slew | 60 ps at typical | bank within 60 ps; make-built top at most 52.4 ps at typical and 60.0 ps at slow after its sixth round (one pin, u_prefix/ring_v_token[4], over the project's 60 ps at slow; 41.7 and 49.0 ps after the fifth); recorded top at most 38.9 ps at typical | top sign-off and clock_report on the tree of a9ac792; fd74748; 88c08bf |
| Bank clock tree | | 267 to 323 ps at slow, skew 56 ps | clock_report, e76435d |
| Top clock tree | | make-built top, sixth round: clk registers 545.2 to 660.2 ps at slow (mean 605.7 ps, skew 114.9 ps; gated 601.9 ps and ungated 606.9 ps on average), hclk registers 483.1 to 523.6 ps; sign-off's port skew within 50 ps at every corner (44.3 ps at SS). Recorded top: clk registers 494.1 to 624.5 ps, port skew within 50 ps | clock_report and top sign-off on the tree of a9ac792; the recorded top's fourth ECO round and 88c08bf |
| IR drop | 1.9% top, 0.5% bank | bank 0.90% VDD and 0.83% VSS at 85.1 mW in the peak window (open); make-built top 1.18% VDD and 1.00% VSS at 393.1 mW (met; an estimate, each bank's grid taken as ideal between its supply pin pieces; 1.37% and 1.02% on the fifth round), 3.22% and 3.17% when each bank's current entered at its straps' middles (both tops before). The two levels' shares add to 2.08% against the 2.4% that the specification's 3% at 1.25 times the peak leaves | bank sign-off, 353f4ff; top sign-off on the tree of a9ac792; top sign-offs, 16c3ded and 88c08bf |
| Scan | 32 chains within 5% of the mean | 32 chains of 1,028 to 1,031 flops (32,917 scan flops); shift and capture (clk alone, then hclk alone) pass on the routed netlists of the make-built top | scan-map, scan-sim-top, scan-capture-top on the tree of a9ac792 |
| Four-state reset | no control output unknown | 13 outputs known for 600 cycles (Icarus, RTL); on the netlists every output but scan_out is known, and scan_out stays unknown on the 20 chains that end on a data flop without reset (listed miss) | reset-sim, reset-sim-gate |
| Mutants | 26 of 30 and 14 of 20 caught | top 28 and 16, bank 26 and 16 | mutants.rst |
| Coverage | 90% of lines and branches | top 98.4% and 96.1%, bank 98.4% and 97.8% | `signoff --only coverage` |

Closed:

* The bank's layout of this pass to GDS through its ECO, with views (LEF and Liberty per corner, each written alone). Its sign-off passes every check but IR: placement, size, grid, structure, design, crossings, equivalence, proof against the RTL, parasitics, electrical, slack, corners, LVS, DRC, routing, macros, exceptions, clocks, constrained, SDC, gate simulation, power, bench, coverage and mutants.
* The recorded top's clocks and slack rows: port skew and clock-pin slew pass at every corner, and setup and hold in every mode and corner after its fourth ECO round (88c08bf). The make-built top passes both rows after its fourth round (16c3ded) and its fifth (fd74748): setup +8.3 ps at SS and hold +0.3 ps at FF.
* The bank rebuilt from a clean checkout of 30134da (`make signoff` in an empty build folder) reproduced its sign-off figures exactly.
* The causes of the first pass's RTL-proof, scan-structure, LVS and DRC misses, the top's global-route overflow and 42-minute route, the south nets' slew, the shift-mode hold across hclk and clk, the bank's stalled route and the top's timing gap at global route, each with its fix in the flow (runs/closure.rst, design review rows 16 to 19).
* The top that make builds, to GDS through its sixth ECO round, with a whole sign-off run and the own checks (tree of a9ac792): clocks, IR, DRC, LVS, routing, structure, equivalence, the proof against the RTL, crossings, gate simulation, mutants and coverage pass, and so do both scan simulations, capture, MBIST through the TAP, the floorplan and layout checks. The banks are merged into its GDS. Its IR figure is an estimate (design review row 25). No bank input pin sees more than 300 ps (285 ps at worst), against 1,225 ps on the fifth round.
* The capture procedure across clk and hclk (one domain per pulse), with its simulation.
* CI runs its jobs side by side and took about 17 to 18 minutes on clean clones of f0d2233, 9faab71 and ff5336d (1,104 s), 21 minutes on a6d7dd8 (1,263 s) beside an 8-thread flow run, 21 minutes on 093cb7d (1,272 s) beside a release run, 17 minutes on 6c2433a (about 1,000 s) beside another, 11 minutes on ca05446 (634 s) alone, 12 minutes on d1b0062 (702 s) beside a release run, and 11 minutes on c9365d4 (660 s) alone, 13 minutes on 4493c9b (808 s) beside a release run, and 12 minutes on 85b92cb (734 s) alone.
* Own checks on the top's sixth ECO round (tree of a9ac792) and the bank of 353f4ff: layout and floorplan checks of both levels, the bank's clock report, scan shift through all 40 chains, capture one domain at a time, the RTL reset run and MBIST through the TAP pass (runs/own_checks.rst).

Open:

* The make-built top fails slack (setup -6.3 ps at SS into bank 3's query_data[66], hold -0.8 ps at FF in func and -2.7 ps in shift) and electrical (9 slews up to 0.467 ns on the sixth round's own repeaters), and the project's clock report reads one clock pin at 60.0 ps at slow; all three came with the sixth round's whole reroute. The seventh round's list repairs them (flow/attn_top/eco_7.txt: slew at 20% of margin, setup at 10 ps with the edge views, hold at 5 ps and 26 named hold buffers) but its reroute, at 851 markers after twelve router rounds, was stopped so that round 6 could be judged; it is not in the chain. hwdata[0] is on M7 by an ECO round that names its route; the cause, a global route that may still send a south net up the lower channel, wants a layer range for the south nets (design review row 26). The strip between the banks' north edges and the prefix SRAMs, and the gap between the prefix SRAM pairs, are the top's narrowest routing passages, where the sixth and seventh rounds' markers gathered (design review row 24). The tree stage still balances on estimated wires (design review row 23), and each ECO round reroutes the whole top (an hour or more at 8 threads).
* The recorded top's open sign-off rows: 9 slew misses at SS (electrical), IR, and the bank's IR (levels). Three of the slew misses are the south AHB data nets hwdata[0], [3] and [4], which the router took up the rowless lower channel on M5 (168 um, 41 to 45 fF) to their first buffer in the spine; no ECO edit reaches them, and the fix is a layer range for the south nets or rows in that channel. The other six sit on broadcast nets driven by the repairs' own BUFx2 and BUFx3 repeaters (runs/closure.rst, Fourth ECO round).
* The top's IR figure (1.18% and 1.00%) is an estimate: it rests on the analysis tying each bank's cut supply pins through the bank as if its grid were ideal, and the top's placement and routing read the whole straps, whose metal is the same. The recorded top was not judged that way and reads 3.22%. The bank's 0.90% and the top's 1.18% add to 2.08%, inside the 2.4% that the specification's 3% at 1.25 times the peak leaves to both levels; the bank alone misses its locked share of 0.5%.
* The bank's IR drop at 0.90%, which keeps the bank open and, through levels, the top. Two faults of its grid make most of it: pdngen dropped the VSS M6 strap that band 2's edge cuts, and the regfile macros' halos removed the M5 pairs between two of them under the bands. Probes with sign-off's ir check on copies of the bank's database with both put back read 0.71% and 0.65%, the regfiles' own nodes in the bands then worst; each fix needs the bank and the top built again (runs/closure.rst, Where the bank's drop lies; design review row 27). Denser M5 and wider macro straps lowered the drop on rebuilt grids but did not route, and row-end blockages broke the wells. An earlier note here said that the bank's global route trims its top layer (M6) as the top's did M7. A scratch build through global route refuted it: with M7 above at zero capacity, M6 kept the same 440,770 resources (the bus bands' blockages account for the rest), and with M5 on 1.8 um global route ended without overflow either way, so the dense grid's failure lies in detailed route's via stacks (runs/closure.rst).
* Flat timing across the banks' boundary, which neither level's own timing sees: on the make-built top's sixth round setup -48.3 ps at 16 endpoints at slow (the query_data broadcasts into bank 3) and hold -7.6 ps at 26 endpoints at fast (paths out of the banks), with no pin inside the banks over its slew limit. The setup gap is mostly the bank views' missing derates: write_timing_model leaves the SDC's 5% derates out, so each input constraint is at nominal delay, 36.7 ps short at the median input (up to 43.2 ps; a probe of the bank's input slacks with and without the derates) (design review row 20); views with the derates in, and the top repaired against them, are the fix. The hold gap (a bank's output reaches the top 4 to 8 ps sooner flat than its fast view says) was met by named hold buffers on the fifth round's list and reappeared at other endpoints after the sixth round's reroute; its cause in the views was not traced. On the make-built top, banks 0, 2 and 3 clock their registers about 83 to 96 ps before the top registers' mean at SS, read from the clock report.
* The four-state reset run on the netlists fails on scan_out, which shows the last flop of each chain. 20 chains end on a data flop that the reset does not clear. The RTL ties scan_out to 0, so the RTL run cannot see it (tb/reset/README.rst).
* The tops carry about 13,000 (make-built) and 11,400 (recorded) hold buffers, a quarter of their routed cells: the scan_in paths to the lockup latches, the clock edits' and the ECO rounds' repairs, and hclk against clk in shift.
* The top's M6 straps run through the bands left free over the banks, so the cluster gets about 28% of the M6 tracks over a bank in place of a third (doc/integration.rst).
* The recorded top cannot be rebuilt by `make`: its placement came from an earlier commit (353f4ff). The make-built top was judged in the build of a clean checkout of 30134da taken on under the content stamps to a9ac792; the stamps of the bank's ECO and the top's first four ECO rounds were taken on without running (STAMP_ADOPT=1) after flow/eco.tcl gained edits that their lists do not use (the third and fourth rounds' databases were made by direct runs of eco.tcl with their committed lists at 8 threads), make ran the fifth and sixth rounds and the sign-off database itself, and the sixth round's stamp was taken on again after its vars file changed form (runs/closure.rst). No one-piece `make signoff` from an empty folder has been run at this commit (about nine hours).
* Release 1.0 is not signed off. The release run of the top was made on the tree of a9ac792 beside its sign-off run, and the bank's at def47a1 on the same bank ([runs/release_1.0.rst](runs/release_1.0.rst)): `make views` collected the hand-off views, and the release bars failed at both levels, the bank on IR alone (28 checks pass) and the top on slack, electrical and levels (27 pass); the verdict lines are in [runs/release_attn_bank.txt](runs/release_attn_bank.txt) and [runs/release_attn_top.txt](runs/release_attn_top.txt). The build was taken on under stamps from a clean checkout of 30134da, not made in one piece from an empty folder at a9ac792.

Running it
----------

`make -j4 test` is what CI runs: the model's self-test, `signoff run --only lock,design,bench`, the mutants and the coverage at both levels, the bank through placement with the constraint, macro and supply checks and the floorplan check, and `signoff run --early` on the bank's placed database and the top's synthesized netlist.

`make signoff` builds both levels from the sources to GDS (the bank through its ECO, the top through those of its six ECO rounds whose lists hold edits: all six in this commit, the sixth timed with the bank's edge views, then the top's sign-off database, its final DEF read with the bank's abstract whose supply pins are cut into 5.4 um pieces), runs signoff at each level with `--record`, the bank's beside the top's flow, and the project's own checks beside the top's sign-off (`make own-checks`: four-state reset on RTL and netlists, scan shift and capture simulations, MBIST through the TAP on the netlists, flat timing, clock tree, floorplan and layout). `make release` applies the release bars at both levels (`signoff run --release`, into build/signoff/*_release) on the databases that `make signoff` built, and `make release-records` writes their verdict lines into runs/. `make views` collects the hand-off views after a sign-off run (GDS, netlist, sign-off's SPEF at SS, TT and FF and the SDC of each mode for both levels, and the bank's LEF, with its supply pins cut into pieces, and Liberty at each corner), and doc/integration.rst tells the cluster how to use them; neither rebuilds anything. The stages after placement (the bank's ECO, the top's tree, route, finish, each ECO round and the ECO's report) run under content stamps (flow/stamp.sh, stamps in build/flow/stamps): a stage is made again when its input database, a file it reads, its settings or the tools changed in content, and kept otherwise; the stages before them are ORFS's own targets and are redone when out of date by date. `make flow-images` draws the pictures in runs/, `make ir-early` runs the early IR check on the placed levels, and `make scan-map` writes the test pin map. The flow runs at 8 threads (`FLOW_CORES`).

Set `build/` as a link to a scratch folder before a long run; every result is rebuilt from the committed files.

Tools
-----

* `signoff` 1.6, the project's sign-off command (only SIGNOFF PASS is signed off)
* OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`)
* Yosys 0.69 with read_slang, Verilator 5, Icarus Verilog 13, KLayout, OpenSTA
* Python 3 with NumPy for the model and the vector generator
* GNU make
