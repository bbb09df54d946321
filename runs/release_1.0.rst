Release 1.0 record
==================

Neither level passed its release bars, so this is the record of the release run, not a signed-off release. The README says the same at its top.

What was run
------------

All runs were in one build folder outside the repository. The top's were made on the design inputs of commit a9ac792, the bank's at def47a1 on the same bank:

* ``make signoff`` from a clean checkout of 30134da into an empty build folder (8 threads for the flow), taken on by ``make flow-top-eco``, ``make flow-top-signoff-db`` and ``make signoff-top`` at later commits under the content stamps. flow/eco.tcl gained edits after 30134da that no list of the bank's ECO or of the top's first four rounds uses, so those stages' stamps were taken on without running (STAMP_ADOPT=1); the top's third and fourth rounds' databases had each been made by a direct run of flow/eco.tcl with its committed list at 8 threads. make itself ran the fifth round (fd74748) and the sixth (a9ac792), the ECO variant's final report and GDS, and the sign-off database. The sixth round's stamp was taken on again with STAMP_ADOPT=1 after its vars file changed form, its inputs otherwise unchanged (runs/closure.rst, The make-built top, seventh pass).
* ``signoff run signoff/attn_top.toml --record`` (``make signoff-top``, 6 cores, 40 minutes, DRC the longest) and ``make -k own-checks`` beside it.
* ``make scan-map``, which left doc/scan_order.csv and doc/test_pin_map.csv unchanged on these databases, and the scan simulations and capture of ``make own-checks`` on them.
* ``make release-top`` with 4 cores (60 minutes, beside the sign-off run), and ``make views`` (it copies). The bank's release run is the one at def47a1 (``make release``, 7 cores), on the same bank.

Verdicts
--------

========== ================================== ======================================================================
Level      Release run (--release)            Failing rows
========== ================================== ======================================================================
attn_bank  FAIL, 28 checks passed             ir (0.90% on VDD and 0.83% on VSS against 0.5%), which signoff/pending
                                              lists; without the release bars the bank is SIGNOFF OPEN
attn_top   FAIL, 27 checks passed             slack (setup -6.3 ps at SS, hold -2.7 ps at FF), electrical (9 slews
                                              up to 0.467 ns on the sixth ECO round's repeaters) and levels (the
                                              bank's release run fails); clocks, IR, DRC, LVS and the record of
                                              figures pass; without the release bars the top is SIGNOFF FAIL
========== ================================== ======================================================================

The verdict lines are in runs/release_attn_bank.txt (def47a1) and runs/release_attn_top.txt (the tree of a9ac792), both written by flow/release_summary.py. The top's slack and electrical rows were added to signoff/pending after these runs.

Figures
-------

From the top's sign-off and release runs and the own checks on the tree of a9ac792 (the SRAMs have typical views only, so timing and power are estimates):

=================================== =====================================================================
Figure                              Value
=================================== =====================================================================
Top setup slack, SS                 -6.3 ps (u_dispatch/query_data[66] into u_bank3)
Top hold slack                      -0.8 ps at FF in func, -2.7 ps in shift
Top worst slew                      0.467 ns at SS against 0.32 ns (wire29110/A); bank input pins at most
                                    285 ps against the views' 300 ps
Top cells                           32,646 synthesized, 51,605 placed
Top die                             149,737 um2 (344.0 x 435.2 um), goal 151,600 um2
Top power, peak window              393.1 mW
Top static IR drop                  1.18% VDD, 1.00% VSS against 1.9% (an estimate: each bank's grid is
                                    taken as ideal between the pieces of its supply pins)
Bank static IR drop                 0.90% VDD, 0.83% VSS
Scan                                32 chains of 1,028 to 1,031 flops; shift and capture pass on the
                                    routed netlists
MBIST through the TAP               5,149 clk cycles from request to ready, pass
Flat timing                         setup -48.3 ps at slow, hold -7.6 ps at fast, both across a bank's
                                    boundary; 9 pins over their slew limit, none inside the banks (miss)
Clock-pin slew                      52.4 ps at typical (sign-off passes); 60.0 ps at slow at one pin,
                                    over the project's 60 ps (miss)
Four-state reset, netlists          scan_out unknown after reset (listed miss); every other output known
=================================== =====================================================================

Views
-----

``make views`` wrote build/views on the tree of a9ac792: for each level the GDS (the top's with the four banks merged), the Verilog netlist, sign-off's SPEF at SS, TT and FF, and the SDC of func, shift and mbist; for attn_bank also the abstract LEF, with its supply straps cut into 5.4 um pieces as sign-off reads them, and the Liberty views at slow, typical and fast of the routed bank, each input held to 300 ps (645 input pins), which the top was built with but for that limit. They are not committed.

Not run or not made
-------------------

* A fix for the bank's IR row, which keeps the bank open and, through levels, the top: it needs a bank grid that routes and the top rebuilt on the bank's new views.
* The top's seventh ECO round (flow/attn_top/eco_7.txt), which repairs the sixth round's slack, slew and flat hold misses: its reroute was stopped unfinished, and it is not in the chain.
* The recorded top of 88c08bf (SIGNOFF OPEN) is not the released top: make cannot rebuild it.
* ``make signoff`` was not repeated in one piece from an empty folder at a9ac792 (about nine hours), and the bank's release run was not repeated (its inputs are unchanged since def47a1).
