Release 1.0 record
==================

Neither level passed its release bars, so this is the record of the release run, not a signed-off release. The README says the same at its top.

What was run
------------

All runs were in one build folder outside the repository. The top's were made on the design inputs of commit 16c3ded, the bank's at def47a1 on the same bank:

* ``make signoff`` from a clean checkout of 30134da into an empty build folder (8 threads for the flow), taken on by ``make flow-top-eco`` and ``make signoff-top`` at 16c3ded under the content stamps. flow/eco.tcl gained edits after 30134da that no list of the bank's ECO or of the top's first two rounds uses, so those three stages' stamps were taken on without running (STAMP_ADOPT=1). The top's third and fourth rounds' databases were each made by a direct run of flow/eco.tcl with its committed list at 8 threads and taken on the same way; the ECO variant's final report and GDS were made again by make, without adoption.
* ``signoff run signoff/attn_top.toml --record`` (``make signoff-top``, 8 cores, 37 minutes, DRC the longest) and ``make -k own-checks`` beside it.
* ``make scan-map``, which left doc/scan_order.csv and doc/test_pin_map.csv unchanged on these databases, and the scan simulations and capture of ``make own-checks`` on them.
* ``make release-top`` with 8 cores (about 45 minutes, beside a CI run), and ``make views`` (it copies). The bank's release run is the one at def47a1 (``make release``, 7 cores), on the same bank.

Verdicts
--------

========== ================================== ======================================================================
Level      Release run (--release)            Failing rows
========== ================================== ======================================================================
attn_bank  FAIL, 28 checks passed             ir (0.90% on VDD and 0.83% on VSS against 0.5%), which signoff/pending
                                              lists; without the release bars the bank is SIGNOFF OPEN
attn_top   FAIL, 27 checks passed             ir (3.22% and 3.17% against 1.9%), electrical (one slew miss at SS,
                                              0.335 ns at hwdata[0]'s first buffer), levels (the bank's run), each
                                              listed in signoff/pending; slack and clocks pass; without the release
                                              bars the top is SIGNOFF OPEN
========== ================================== ======================================================================

The verdict lines are in runs/release_attn_bank.txt (def47a1) and runs/release_attn_top.txt (16c3ded), both written by flow/release_summary.py.

Figures
-------

From the top's release run and the own checks at 16c3ded (the SRAMs have typical views only, so timing and power are estimates):

=================================== =====================================================================
Figure                              Value
=================================== =====================================================================
Top setup slack, SS                 +8.3 ps
Top hold slack                      +0.3 ps at FF, met in every mode and corner
Top cells                           32,646 synthesized, 49,498 placed
Top die                             149,737 um2 (344.0 x 435.2 um), goal 151,600 um2
Top power, peak window              392.7 mW
Top static IR drop                  3.22% VDD, 3.17% VSS
Bank static IR drop                 0.90% VDD, 0.83% VSS
Scan                                32 chains of 1,028 to 1,031 flops; shift and capture pass on the
                                    routed netlists
MBIST through the TAP               5,149 clk cycles from request to ready, pass
Flat timing                         setup -61.2 ps at slow, hold -31.1 ps at fast (input ports), 590 pins
                                    over their slew limit at slow (miss)
Four-state reset, netlists          scan_out unknown after reset (listed miss); every other output known
=================================== =====================================================================

Views
-----

``make views`` wrote build/views: for each level the GDS (the top's with the four banks merged: the attn_bank cell holds 500,793 shapes and is placed four times), the Verilog netlist, sign-off's SPEF at SS, TT and FF, and the SDC of func, shift and mbist; for attn_bank also the abstract LEF and the Liberty views at slow, typical and fast of the routed bank, which the top was built with. They are not committed.

Not run or not made
-------------------

* A fix for the top's last slew miss: hwdata[0]'s net runs up the rowless lower channel on M3, and no ECO edit reroutes it (runs/closure.rst, The make-built top, fifth pass).
* The recorded top of 88c08bf (SIGNOFF OPEN) is not the released top: make cannot rebuild it.
* ``make signoff`` was not repeated in one piece from an empty folder at 16c3ded (about eight hours), and the bank's release run was not repeated at 16c3ded (its inputs are unchanged since def47a1).
