Release 1.0 record
==================

Neither level passed its release bars, so this is the record of the release run, not a signed-off release. The README says the same at its top.

What was run
------------

All runs were in one build folder outside the repository. The top's were made on the design inputs of commit 05433a9, the bank's at def47a1 on the same bank:

* ``make signoff`` from a clean checkout of 30134da into an empty build folder (8 threads for the flow), taken on by ``make flow-top-eco`` and ``make signoff-top`` at 05433a9 under the content stamps. flow/eco.tcl gained edits after 30134da that no list of the bank's ECO or of the top's first two rounds uses, so those three stages' stamps were taken on without running (STAMP_ADOPT=1). The top's third round was made by a direct run of flow/eco.tcl with the list of eco_3.txt at 05433a9 (8 threads) and taken on the same way; the fourth list holds no edit, so the third round is the final database, and the top's finishing stage (report and GDS) ran at 05433a9 (runs/closure.rst, The make-built top, fourth pass). The bank's own sign-off run is the one of that build (``make signoff`` at fdb2bdd on the same bank). This is not one uninterrupted run of one commit from an empty folder.
* ``signoff run signoff/attn_top.toml --record`` (``make signoff-top``, 8 cores, about 50 minutes, DRC the longest) and ``make -k own-checks`` beside it.
* ``make scan-map``, which regenerated doc/scan_order.csv from these databases (one lockup latch resized), and the scan simulations and capture of ``make own-checks`` on them.
* ``make release-top`` with 6 cores (about 70 minutes, beside an ECO run), and ``make views`` (it copies). The bank's release run is the one at def47a1 (``make release``, 7 cores), on the same bank.

Verdicts
--------

========== ================================== ======================================================================
Level      Release run (--release)            Failing rows
========== ================================== ======================================================================
attn_bank  FAIL, 28 checks passed             ir (0.90% on VDD and 0.83% on VSS against 0.5%), which signoff/pending
                                              lists; without the release bars the bank is SIGNOFF OPEN
attn_top   FAIL, 26 checks passed             ir (3.22% and 3.17% against 1.9%), slack (setup -4.7 ps at SS at one
                                              endpoint, hold -4.3 ps at FF at 7), electrical (13 slew misses at SS,
                                              5 at TT), levels (the bank's run); clocks pass
========== ================================== ======================================================================

The verdict lines are in runs/release_attn_bank.txt (def47a1) and runs/release_attn_top.txt (05433a9), both written by flow/release_summary.py.

Figures
-------

From the top's release run and the own checks at 05433a9 (the SRAMs have typical views only, so timing and power are estimates):

=================================== =====================================================================
Figure                              Value
=================================== =====================================================================
Top setup slack, SS                 -4.7 ps (1 endpoint)
Top hold slack                      -4.3 ps at FF (7 endpoints; 8 in shift), met at SS and TT
Top cells                           32,646 synthesized, 49,481 placed
Top die                             149,737 um2 (344.0 x 435.2 um), goal 151,600 um2
Top power, peak window              392.7 mW
Top static IR drop                  3.22% VDD, 3.17% VSS
Bank static IR drop                 0.90% VDD, 0.83% VSS
Scan                                32 chains of 1,028 to 1,031 flops; shift and capture pass on the
                                    routed netlists
MBIST through the TAP               5,149 clk cycles from request to ready, pass
Flat timing                         setup -116.9 ps at slow, hold -33.7 ps at fast, 605 pins over their slew
                                    limit at slow (miss)
Four-state reset, netlists          scan_out unknown after reset (listed miss); every other output known
=================================== =====================================================================

Views
-----

``make views`` wrote build/views: for each level the GDS (the top's with the four banks merged: the attn_bank cell holds 500,793 shapes), the Verilog netlist, sign-off's SPEF at SS, TT and FF, and the SDC of func, shift and mbist; for attn_bank also the abstract LEF and the Liberty views at slow, typical and fast of the routed bank, which the top was built with. They are not committed.

Not run or not made
-------------------

* The top's fourth ECO round, which holds the repairs for its remaining slack and electrical misses: its reroute stalled in the strip under the prefix SRAMs and was stopped (runs/closure.rst).
* The recorded top of 88c08bf (SIGNOFF OPEN) is not the released top: make cannot rebuild it.
* ``make signoff`` was not repeated in one piece from an empty folder at 05433a9 (about eight hours), and the bank's release run was not repeated at 05433a9 (its inputs are unchanged since def47a1).
