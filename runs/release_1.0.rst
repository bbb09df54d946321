Release 1.0 record
==================

Neither level passed its release bars, so this is the record of the release run, not a signed-off release. The README says the same at its top.

What was run
------------

All runs were in one build folder outside the repository, on the design inputs of commit def47a1:

* ``make signoff`` from a clean checkout of 30134da into an empty build folder (8 threads for the flow), taken on by ``make signoff-top`` at def47a1 under the content stamps. flow/eco.tcl changed after 30134da in ways that touch no edit of the bank's ECO list or of the top's first two ECO lists, so those three stages' stamps were taken on without running (STAMP_ADOPT=1; runs/closure.rst, The make-built top, third pass). The top's third and fourth ECO lists hold no edit in this commit, so its second round is its final database, and the top's finishing stage (report and GDS) ran at def47a1. The bank's own sign-off run is the one of that build (``make signoff`` at fdb2bdd on the same bank). This is not one uninterrupted run of one commit from an empty folder.
* ``signoff run signoff/attn_top.toml --record`` (``make signoff-top``, 6 cores, 56 minutes, DRC the longest at 56 minutes from the start) and ``make -k own-checks`` (about 40 minutes).
* ``make scan-map``, which regenerated doc/test_pin_map.csv and doc/scan_order.csv from these databases, then ``make scan-sim-top scan-capture-top`` on them (about 30 minutes).
* ``make views`` (under a second: it copies) and ``make release`` with 7 cores for each level, side by side (53 minutes).

Verdicts
--------

========== ================================== ======================================================================
Level      Release run (--release)            Failing rows
========== ================================== ======================================================================
attn_bank  FAIL, 28 checks passed             ir (0.90% on VDD and 0.83% on VSS against 0.5%), which signoff/pending
                                              lists; without the release bars the bank is SIGNOFF OPEN
attn_top   FAIL, 25 checks passed             ir (3.22% and 3.17% against 1.9%), slack (hold -11.6 ps at SS, -5.0 ps
                                              at TT, -18.5 ps at FF), clocks (port skew 54.2 ps at SS; clock-pin
                                              slew 143.3 ps at u_tap/ir_shift[0]), electrical (51 slew misses at
                                              SS, 1 at TT), levels (the bank's run)
========== ================================== ======================================================================

The verdict lines are in runs/release_attn_bank.txt and runs/release_attn_top.txt (``make release-records``).

Figures
-------

From the top's release run and the own checks at def47a1 (the SRAMs have typical views only, so timing and power are estimates):

=================================== =====================================================================
Figure                              Value
=================================== =====================================================================
Top setup slack, SS                 +8.2 ps
Top hold slack                      -11.6 ps at SS (235 endpoints), -18.5 ps at FF (25)
Top cells                           32,646 synthesized, 49,126 placed
Top die                             149,737 um2 (344.0 x 435.2 um), goal 151,600 um2
Top power, peak window              392.6 mW
Top static IR drop                  3.22% VDD, 3.17% VSS
Bank static IR drop                 0.90% VDD, 0.83% VSS
Scan                                32 chains of 1,028 to 1,031 flops; shift and capture pass on the
                                    routed netlists
MBIST through the TAP               5,149 clk cycles from request to ready, pass
Flat timing                         setup -91.1 ps at slow, hold -28.3 ps at fast (miss)
Four-state reset, netlists          scan_out unknown after reset (listed miss); every other output known
=================================== =====================================================================

Views
-----

``make views`` wrote build/views: for each level the GDS (the top's with the four banks merged: the attn_bank cell holds 500,793 shapes), the Verilog netlist, sign-off's SPEF at SS, TT and FF, and the SDC of func, shift and mbist; for attn_bank also the abstract LEF and the Liberty views at slow, typical and fast of the routed bank, which the top was built with. They are not committed.

Not run or not made
-------------------

* The top's third ECO round, which holds the repairs and taps for its slack, clocks and electrical misses: its detailed route stalled (runs/closure.rst).
* The recorded top of 88c08bf (SIGNOFF OPEN) is not the released top: make cannot rebuild it.
* ``make signoff`` was not repeated in one piece from an empty folder at def47a1 (about eight hours).
