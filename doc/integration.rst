Architrave-ATTN integration notes
=================================

Architrave-ATTN (``attn_top``) is a hard macro of 344.034 by 435.24 um in ASAP7, placed 32 times in the accelerator, once in each compute cluster. It holds four hardened query banks (``attn_bank``, instances u_bank0 to u_bank3) in two rows, four 256x256 prefix SRAMs in a spine between the rows, and the top's logic around them. It has one supply and three clocks, and it is timed at 1.0 GHz at SS (0.63 V, 100 C).

The ports, stream formats, registers and ordering rules are given in ``doc/interface.rst``, and the floorplan and grid are derived in ``doc/plan.rst``. Each figure below names the run or file it comes from. Every timing figure rests on the SRAMs' typical-only views (derated by 10%) and, at the top, on the bank's views, so it is an estimate. Neither level is signed off yet, and the values of the final run go into the table at the end.

Outline
-------

Coordinates are in um in the unit's frame (R0), with the origin at the south-west corner of the die. The outline is set in ``flow/attn_top/config.mk`` and the banks are placed by ``flow/attn_top/macros.tcl``. The positions below come from the placed database of the last top run of ``runs/closure.rst``.

=================== ============================================================
Item                Value
=================== ============================================================
Die                 (0, 0) to (344.034, 435.24), 0.150 mm2, aspect 1.27
Core                (1.08, 1.08) to (342.954, 434.16)
Signal layers       M1 to M7 (the banks use M1 to M6)
Supply-only layers  M8 and M9
Row channel         7.788 um between the two banks of a row, no cells in the lower one
Spine               y 168.21 to 267.03 (98.82 um), full width
Prefix SRAMs        four macros in the middle of the spine, y 175.536 to 259.536
=================== ============================================================

========= =========== ======================= =========================
Instance  Orientation x                       y
========= =========== ======================= =========================
u_bank0   R0          1.104 to 168.126        267.03 to 433.89
u_bank1   MY          175.914 to 342.936      267.03 to 433.89
u_bank2   MX          1.104 to 168.126        1.35 to 168.21
u_bank3   R180        175.914 to 342.936      1.35 to 168.21
========= =========== ======================= =========================

Each bank has all its pins on its south edge in R0, so the mirrored placement turns each pin edge toward the spine. The banks sit 0.27 um nearer the spine than the core edges, because ``flow/macro_align.tcl`` moves each macro toward its pin edge until its pins have routing cells outside the macro.

Pins
----

The flow places the pins anew in each run. ``flow/attn_top/pins.tcl`` fixes each group's edge and, on the west and east edges, keeps it within the spine (y 169.94 to 265.30). ``flow/attn_top/south_pins.tcl`` spreads the south pins over the whole edge, on slots at least 1.14 um apart and 0.7 um clear of every M7 strap, because the south nets climb over the lower banks on M7 and overflowed global route when the pins were packed. The AHB, TAP and test pins that reach a cell take the slots whose columns end in the spine's rows beside the prefix SRAMs or in the channels between them; the scan pins (scan_en among them) and the unread AHB inputs take the slots left, some of them under the SRAMs. Each group keeps its placed order. After global placement each south port's first cell is placed in its pin's column on the spine's first row (``flow/attn_top/post_global_place.tcl``), so that every south net runs straight up its column. Positions inside an edge can therefore move between runs, and the cluster should take them from the final run's database.

The tables below were printed by ``flow/pin_spans.tcl`` from the placed top of commit 0e1c3b8. West and east pins are on M4 (0.084 by 0.024 um) and M6 (0.069 by 0.032 um), and the pin placer chose the layer of each bit. South pins are on M7 (0.032 by 0.07 um). The north edge has no pins.

West edge, y in um:

============================================ ====== ======== ====================
Bus                                          Width  Layer    Span
============================================ ====== ======== ====================
fill_tdata                                   256    M4, M6   170.172 to 260.700
query_tdata                                  256    M4, M6   170.364 to 249.680
query_tid                                    8      M6       202.960 to 207.568
query_tdest                                  2      M4, M6   207.440 to 215.964
query_tuser                                  9      M4, M6   208.976 to 216.444
query_tready                                 1      M4       211.644
query_tvalid                                 1      M4       213.084
fill_tdest                                   5      M6       222.544 to 228.176
rst_n                                        1      M4       226.812
fill_tready                                  1      M6       227.536
fill_tlast                                   1      M6       230.224
fill_tvalid                                  1      M6       231.376
query_tlast                                  1      M4       265.116
clk                                          1      M4       265.212
============================================ ====== ======== ====================

East edge, y in um:

============================================ ====== ======== ====================
Bus                                          Width  Layer    Span
============================================ ====== ======== ====================
res_tid                                      8      M6       184.784 to 188.752
res_tuser                                    16     M4, M6   187.856 to 247.068
res_tdata                                    256    M4, M6   191.196 to 263.760
res_tready                                   1      M4       219.516
res_tlast                                    1      M4       222.300
res_tvalid                                   1      M4       223.452
============================================ ====== ======== ====================

South edge, x in um, all on M7:

============================================ ====== ======== ====================
Bus                                          Width  Layer    Span
============================================ ====== ======== ====================
hclk                                         1      M7       2.000
haddr                                        12     M7       5.008 to 313.936
hrdata                                       32     M7       6.160 to 270.736
htrans                                       2      M7       18.128 to 180.112
hwdata                                       32     M7       23.504 to 323.600
hreadyout                                    1      M7       72.080
scan_en                                      1      M7       124.944
scan_out                                     32     M7       129.168 to 339.792
hready                                       1      M7       168.144
hresp                                        1      M7       172.368
scan_in                                      32     M7       173.520 to 254.544
hsize                                        3      M7       174.672 to 266.512
hsel                                         1      M7       223.312
hwrite                                       1      M7       275.024
hresetn                                      1      M7       282.704
irq                                          1      M7       288.080
tck                                          1      M7       325.904
tdi                                          1      M7       330.128
tms                                          1      M7       331.280
trst_n                                       1      M7       335.568
tdo                                          1      M7       336.720
test_mode                                    1      M7       340.944
============================================ ====== ======== ====================

The edges hold 544 pins on the west, 283 on the east and 160 on the south.

Routing over the unit
---------------------

M1 to M7 belong to the unit and M8 and M9 carry its supply straps over the whole die. The only room left to the cluster is a set of horizontal M6 bands over the banks, kept for the cluster buses that cross the unit. They hold a third of the bank's M6 tracks, as the specification's Targets ask.

In the bank's own frame there are five bands, each 11.2 um tall (175 tracks at the 64 nm M6 pitch). They are spread at one fifth of the bank's height and centred on its middle (``flow/attn_bank/pdn.tcl``), so a mirrored bank keeps them in the same place. The abstract's M6 blockage covers everything else, and the gaps between its rectangles are the bands: y 11.086 to 22.286, 44.458 to 55.658, 77.830 to 89.030, 111.202 to 122.402 and 144.574 to 155.774. Each band spans the bank's full width.

In the unit's frame, with the bank origins above:

====== ======================= ======================= ================================
Band   Lower row, y            Upper row, y            Top straps in the lower row, y
====== ======================= ======================= ================================
1      12.436 to 23.636        278.116 to 289.316      12.633 to 23.337
2      45.808 to 57.008        311.488 to 322.688      50.049 to 56.121
3      79.180 to 90.380        344.860 to 356.060      82.449 to 88.521
4      112.552 to 123.752      378.232 to 389.432      114.849 to 120.921
5      145.924 to 157.124      411.604 to 422.804      147.249 to 153.321
====== ======================= ======================= ================================

The lower row's bands run over u_bank2 and u_bank3 (x 1.104 to 342.936, channel included), and the upper row's over u_bank0 and u_bank1.

The top's own grid (``flow/attn_top/pdn.tcl``) lays its M6 straps wherever the bank abstract leaves M6 open. Each band therefore carries two VDD and VSS pairs of the top (0.288 um straps, 0.096 um apart, on the 5.4 um pitch) across both banks of its row and the channel between them. The last column gives their extent, and the upper row has the same pattern. With the 72 nm spacing that the deck asks next to a strap that wide, they take 26 to 28 of the 173 or 174 tracks in each band of the top's M6 track grid. That leaves 146 to 148 tracks a band for the cluster, about 735 of the 2,607 tracks of a bank's height (28%). The top's router is not kept out of the bands either, and the south nets may jog in them over the lower banks. Both points are open (see Open items).

Power
-----

The unit has one supply, VDD with its ground VSS. The specification times it at SS (0.63 V, 100 C) with hold also at FF, and the bank's views are written at SS 0.63 V and 100 C, TT 0.70 V and 25 C, and FF 0.77 V and 0 C. Sign-off reads static drop as a share of 0.70 V (5.97 mV is 0.85%).

Supply enters from bumps over the whole unit, as the specification's Targets ask. ``flow/attn_top/pdn.tcl`` and ``flow/attn_top/bumps.tcl`` centre a grid of 6 columns and 8 rows on the die at a 50 um pitch, at x = 47.017 + 50i (i = 0 to 5) and y = 42.62 + 50j (j = 0 to 7). The bumps form a VDD and VSS checkerboard with VDD where i + j is even, so the south-west bump at (47.017, 42.62) is VDD and each rail has 24 bumps. Each bump is a pad of about 20 um, and sign-off takes it as the points where the pad meets the M9 straps of its net (the pad's two edges and its centre along each strap). The last top run wrote 216 VDD and 276 VSS points into its ``power_sources.toml``.

Note that the pattern survives R180 but not MX or MY. A mirrored unit swaps the VDD and VSS positions against the cluster's checkerboard, because the grid has an even number of columns and rows. The unit's bumps stay on one 50 um grid across the cluster when units are stepped by a multiple of 50 um (for example 350 um across and 450 um up).

Straps of the top:

====== ========== ======== ========= ============= =========================================
Layer  Direction  Width    Spacing   Pair pitch    Where
====== ========== ======== ========= ============= =========================================
M1, M2 rows       0.018    n/a       0.54          standard-cell rows, as followpins
M5     vertical   0.12     0.072     5.4           spine and channels
M6     horizontal 0.288    0.096     5.4           spine, channels and the banks' M6 bands
M7     vertical   0.544    0.352     5.4           whole die, joined to the banks' M6 pins
M8     horizontal 2.0      1.0       6.25          whole die, eight pairs a bump pitch
M9     vertical   2.0      1.0       6.25          whole die, the bump landing layer
====== ========== ======== ========= ============= =========================================

Each bank brings its supply out as 21 VDD and 20 VSS M6 straps (0.288 um on a 5.4 um pitch, outside the bands), which the top's M7 straps cross. In the hand-off abstract each strap is cut into 5.4 um pieces (``flow/split_supply_pins.py``): the same metal in more and shorter shapes, so that a drop analysis that joins a block to each supply shape at one point draws the bank's current along its straps, as the bank draws it, and not at their middles. A cluster's drop analysis of the unit should use that abstract, or one of its own with the same property. The prefix SRAMs connect through M4 and M5.

The specification's static drop limit of 3% at 1.25 times the peak workload's power is split as 1.9% at the top and 0.5% in the bank (``doc/plan.rst``, Budgets). Power and drop are taken at the specified peak, over the run ``+test=peak`` in which all four banks are on a prefix pass while the suffix fill streams (``runs/power_window.rst``). There the bank reads 1.17% on VDD and 1.19% on VSS at 86.7 mW (its sign-off on the tree of bd4680f), so its share is not met; the top of the present netlist has not been judged. The top of the earlier netlist (77ace64), judged over the earlier workload window, read 1.18% and 1.00% at 393.1 mW for the whole unit with the bank's cut abstract, an estimate where a bank's current is not spread along its straps (``doc/design_review.rst``, row 25). All power figures are estimates, because the SRAMs have typical views only.

Clocks and port timing
----------------------

========= ========= ================== ========= ======================
Clock     Port      func and mbist     shift     Uncertainty setup/hold
========= ========= ================== ========= ======================
clk       clk       1.0 ns             10 ns     30 / 8 ps
hclk      hclk      2.0 ns             10 ns     60 / 8 ps
tck       tck       20 ns              20 ns     600 / 8 ps
========= ========= ================== ========= ======================

The three clocks are asynchronous in func and mbist. In shift, clk and hclk come from one tester clock and are timed together, while tck keeps its 20 ns. The crossings are four-phase handshakes on two-flop synchronizers, bounded in the constraints by one core period.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are from ``flow/clock_report.tcl`` on the final database of the top that make builds (its sixth ECO round, ``make clock-check`` on the tree of a9ac792, ``runs/closure.rst``), with the flow's extraction and ``constraints/attn_top_func.sdc``. They rest on the SRAMs' typical-only views and the banks' views, so they are estimates. The banks' registers are inside their views, so the first row counts the top's registers only. The TT and FF columns give the mean, or the range for the pins.

========================= ======= ========================= ========== ==========
Sinks                     Count   SS min / mean / max, ps   TT, ps     FF, ps
========================= ======= ========================= ========== ==========
clk, top registers        5,836   545.2 / 605.7 / 660.2     469.5      392.3
clk, bank clock pins      4       237.3 to 313.9            180 to 249 147 to 210
hclk, registers           64      483.1 / 496.0 / 523.6     358.7      278.6
tck, registers            97      190.3 / 207.9 / 235.4     168.3      147.7
========================= ======= ========================= ========== ==========

The clk skew of the top's registers is 114.9 ps at SS: the clock-gated registers (mean 601.9 ps) and the ungated ones (606.9 ps) agree within 5 ps on average after the ECO's pads on the gated branch, and the lockup latches behind scan_in are hung on taps near the registers' mean, which sign-off's port-skew check holds to 50 ps (met at every corner). hclk's registers sit about 110 ps before clk's at SS: the tree stage aligned them on estimated wires, and the routed register tree came later. The banks' clock pins were placed for a register mean that the routed tree overran as well: with the view's clock tree paths added, three banks' registers sit about 88 to 100 ps before the top registers' mean at SS and bank 1's about 23 ps before it (taking the mean of the slow view's two clock tree paths, 268.7 ps). Clock-pin slew is at most 52.4 ps at TT, where sign-off holds it to 60 ps, and 60.0 ps at SS at one pin (u_prefix/ring_v_token[4]), over the project's 60 ps at the slow corner after the sixth round's reroute (49.0 ps on the fifth).

The bank's clock tree appears in its Liberty views as a minimum and maximum clock tree path on clk (rise values, from ``attn_bank_<corner>.lib`` of the routed bank after its ECO):

========= ============================ ============================
Corner    min_clock_tree_path, ps      max_clock_tree_path, ps
========= ============================ ============================
slow      233.0                        304.3
typical   180.2                        235.1
fast      149.4                        197.4
========= ============================ ============================

Bank clocks at the top
~~~~~~~~~~~~~~~~~~~~~~

The top hangs each bank so that the bank's registers land on the top registers' mean (``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``):

* The banks' and the prefix SRAMs' clock pins are taken off the clock net before the tree is built, and the builder balances the top's registers alone (BUFx12 buffers, a BUFx24 root, LVT).
* BUFx12 buffers in series after the clk port delay the whole tree until the registers' mean reaches the view's insertion plus 250 ps. The view's insertion is the mean of its two clock tree paths at slow. The margin is needed because bank 3's clock pin, about 280 um from the port, could not be clocked earlier than 243 ps.
* Each bank's clock pin then gets a BUFx12 beside it, fed by a chain of one to five BUFx12 relays whose first stands at the driver of a trunk net, so the trunk sees one load. The chain and net whose arrival lands nearest the registers' mean less the view's insertion are kept, with lateness weighted four times earliness, and further buffers pad a bank that is still early.
* Each prefix SRAM gets its own BUFx12, fed from one level above the nearest ungated leaf, which puts it 36 to 41 ps ahead of the registers' mean in the last run.
* Trunk nets are routed at twice the spacing (CLK_2S), and the SDC is read again after the tree so that the port budgets count from the registers' mean.

In the last top run this took seven delay buffers and put the bank pins at 243.4 to 251.5 ps against a target of 248.7 ps. With the view's clock tree paths added, each bank's registers fall between about 480 and 560 ps at SS, within the top registers' spread.

Port budgets
~~~~~~~~~~~~

Each budget is an input or output delay against the mean clock arrival at the unit's registers of the named clock, not against the clock pin. A cluster register that exchanges data with the unit should therefore be clocked near that mean (523.1 ps at SS in the last run for clk), and its clock-to-output and wire must fit within the input budget. The minimum of 0 ps means that data at an input changes no earlier than the mean edge. Inputs are driven by a BUFx4 and outputs carry 5 fF in every mode.

========================================= ====== ======================= ===================
Ports                                     Clock  func and mbist, max/min shift, max/min
========================================= ====== ======================= ===================
fill_t* (in), fill_tready (out)           clk    500 / 0 ps              4,000 / 0 ps
query_t* (in), query_tready (out)         clk    400 / 0 ps              4,000 / 0 ps
res_t* (out), res_tready (in)             clk    450 / 0 ps              4,000 / 0 ps
AHB-Lite inputs and outputs, irq          hclk   800 / 0 ps              4,000 / 0 ps
tms, tdi (in), tdo (out)                  tck    8,000 / 0 ps            8,000 / 0 ps
scan_in (in), scan_out (out)              clk    1 ns, no clock          4,000 / 0 ps
scan_en, test_mode                        clk    held at 0               held at 1, 4,000 / 0 ps
rst_n, hresetn                            own    1 ns, no hold           4,000 / 0 ps
trst_n                                    tck    1 ns, no hold           8,000 / 0 ps
========================================= ====== ======================= ===================

The constraints are ``constraints/attn_top_func.sdc``, ``attn_top_shift.sdc`` and ``attn_top_mbist.sdc``, with the common part in ``attn_top_common.sdc``. In func and mbist, scan_en holds the scan inputs unselected, so the scan ports are bounded as asynchronous ports by one core period and have no hold relation. The resets there are referred to the ideal edge of the clock whose synchronizer releases them and bounded by one core period with no hold relation, because they assert asynchronously. The TAP budget is 40% of tck in every mode, and the shift budgets are 40% of the 10 ns shift period.

Resets
------

Each reset asserts asynchronously at its pin and is released in its own domain through a two-stage synchronizer (``doc/interface.rst``, Resets). Flops clear synchronously while the synchronized reset is low, so clk and hclk must run during any reset. The TAP and the hclk slave take their resets from synchronizers with an asynchronous clear, so they stop at the pin's assertion, and a trst_n shorter than a tck period still clears the TAP. The copy of trst_n into the core needs clk.

========= =========== ================== =================================================
Reset     Domain      Minimum length     After release
========= =========== ================== =================================================
rst_n     clk         16 clk cycles      Every store is empty, so the prefix must be
                                         filled again before queries run.
hresetn   hclk        4 hclk cycles      The AHB-Lite slave takes transfers from the
                                         third hclk edge after release.
trst_n    tck         8 clk cycles       The TAP follows TMS from the third tck edge
                                         after release, and TMS must be high on the
                                         first two.
========= =========== ================== =================================================

No order is required between the three, and each may be asserted alone at any time. At power-up we assert all three together with clk and hclk running. While rst_n is low, fill_tready, query_tready and res_tvalid are low, so no stream transfer takes place, and an AHB access to a core register gets an ERROR response. A core reset alone leaves no MBIST request behind, even with tck stopped. The effect of each reset alone is listed in ``doc/interface.rst``.

Test
----

Scan
~~~~

The unit has 32 scan chains at scan_in[31:0] and scan_out[31:0] on the south edge. Chain i runs from scan_in[i] through a lockup latch into chain i mod 8 of bank i/8, through a second lockup latch into a top segment, and out at scan_out[i]. The TAP is not scanned. The scan flops (SDFH) have only a QN output, so a chain with an odd number of flops inverts, and ``doc/test_pin_map.csv`` marks those scan_out pins.

Shift follows ``tb/scan/README.rst``:

* scan_en and test_mode are 1, so the clock gates are held open.
* clk and hclk take one tester clock at 100 MHz. tck runs at 50 MHz with trst_n low.
* rst_n and hresetn are high and the functional inputs are 0.
* scan_in changes and scan_out is sampled at the falling edge of the shift clock. The shift constraints give the tester 4 ns (40% of the shift period) at the scan pins.

Capture pulses one clock domain at a time, so that no path between clk and hclk launches and captures on the same edge. scan_en goes to 0 while test_mode stays 1, and the tester gives one pulse on clk with hclk held low, unloads, and then gives one pulse on hclk with clk held low. The clock enables change while the tester clock is low. The chains that hold hclk flops are listed in the hclk row of ``doc/test_pin_map.csv``.

``doc/test_pin_map.csv`` gives each test pin with its mode, chains and chain length, and ``doc/scan_order.csv`` gives each chain's flops in shift order with their clock branch. ``make scan-map`` writes both from the final databases of the two levels. The maps in the repository come from the top that make builds (its final database at def47a1, the second ECO round) and the bank of 353f4ff (32 chains of 1,028 to 1,031 flops; chains 1 and 2, and 25 and 26, differ by one flop from the recorded top's).

MBIST
~~~~~

Five March C- controllers (four banks and the top) test all 40 SRAMs in parallel at 1.0 GHz on clk, and the TAP starts them and reads the result (``doc/interface.rst``, TAP). The TAP has a 4-bit instruction register with capture value 0101 and IDCODE 0x1a770001. A run goes as follows:

#. Reset the TAP with trst_n, or with five tck cycles of TMS high.
#. Bring the unit to idle, with all banks idle, no query queued and no fill packet open. A request made earlier waits for that.
#. Load MBIST_START (1000) into the instruction register and shift a 1 through its 1-bit data register. Update-DR requests the run.
#. Keep tck running until the run is done, because the request falls only after the acknowledge has crossed back into tck. All TREADY outputs are low while MBIST runs.
#. Load MBIST_STAT (1001) and read its 32 bits until bit 16 (done) is 1. Bit 17 is pass, bits 22 to 18 are the fail bits of {bank3, bank2, bank1, bank0, top}, and bits 15 to 0 count core cycles. A clean run reads 5,126 cycles, against the specification's limit of 20,000.
#. Refill the prefix before traffic, because MBIST leaves the stores empty.

The same result shows in STATUS bits 7 to 9 and in IRQ_STATUS.MBIST_DONE over AHB-Lite. rst_n clears STATUS[9:8]. MBIST_STAT keeps the last run through rst_n alone and through trst_n alone until the next request.

Hand-off views
--------------

``make views`` collects the views of both levels into ``build/views/attn_bank`` and ``build/views/attn_top``: the GDS, the netlist and the SPEF of each level, the bank's LEF and its three Liberty views, and the SDC of each mode. It builds the top to GDS first.

The bank's abstract serves the top's flow and any hierarchical analysis of the unit:

* ``attn_bank.lef`` is a CLASS BLOCK macro of 167.022 by 166.86 um. Its 938 signal pins are on M5 along the south edge (x 19.44 to 134.83 um in R0). VDD and VSS are its M6 straps; the hand-off copy (and sign-off's) has each strap cut into 5.4 um pieces, and the top's flow reads the whole straps, whose metal is the same (see Power). M1 to M5 are blocked whole, M6 is blocked except in the five bands, and every full-width blockage runs to the bank's edge, because a strip left open along the far edge let the top's router short to the bank's wires in the first pass.
* ``attn_bank_slow.lib``, ``attn_bank_typical.lib`` and ``attn_bank_fast.lib`` are timing models at the SS, TT and FF corners given under Power. ``flow/write_abstract.tcl`` writes them from the routed bank after its ECO with its SPEF, one corner a session, because with several corners loaded every view takes the slow clock-to-output. They are written with ``constraints/attn_bank_views.sdc`` (func, 1 ns, 330 ps port budgets, scan_en and test_mode at 0, no port drivers). The clk pin carries the clock tree paths given above, which a top tree reads as the bank's insertion delay. The hand-off copies (and sign-off's) give every input pin a max_transition of 300 ps (``flow/limit_view_inputs.py``): each input drives the bank's first cell over a few fF, and those cells' Liberty limit is 320 ps, so a net that reaches a bank pin must bring an edge of at most 300 ps at every corner, which the top's sign-off now judges. Two limits of these models: their setup and hold constraints are taken at an ideal input edge, and without the SDC's 5% derates, since write_timing_model leaves derates out, so each input's constraints are short of sign-off's OCV by about 5% of the path into the bank and of the bank's clock insertion (36.7 ps of setup and 35.5 ps of hold at the median input at SS, up to 43.2 ps; ``runs/closure.rst``, The make-built top, seventh pass). A cluster that times the unit with them should keep that margin on the bank's inputs or time it flat.
* ``build/flow/attn_bank/abstract_edge`` holds the slow model written with a 150 ps edge on every data input and the fast model at an ideal edge, both with max_transition 150 ps on every input (``flow/write_edge_views.tcl``). The top's ECO rounds 6 and 7 time with them, so that their repairs hold the nets into bank pins to 150 ps; they are not part of the hand-off.
* The bank's GDS is the ECO variant's ``6_final.gds``, which the top's flow merges as ``ADDITIONAL_GDS``. The SRAM cells in both levels' GDS are empty, because the kit's SRAM macros have no layout.

The top reads the routed bank's views from placement on and the placed bank's views only for synthesis and CI's early checks (``flow/flow.mk``).

Open items and estimates
------------------------

* The SRAM macros have typical Liberty only, so sign-off derates them by 10% and all timing figures are estimates.
* The top that make builds (final database: its sixth ECO round) is not signed off: slack misses by 6.3 ps of setup at SS (u_dispatch/query_data[66] into bank 3) and 2.7 ps of hold at FF in shift (0.8 ps in func), and electrical by 9 slews at SS up to 0.467 ns on the round's own repeaters; the bank's input pins pass the views' 300 ps limit (285 ps at worst). Its fifth round passed both with views that had no input limit, while its nets reached bank pins with edges of up to 1.225 ns. A seventh round with the repairs was listed and not routed in this pass. An earlier top, built stage by stage from an older placement with four ECO rounds, ended SIGNOFF OPEN at 88c08bf, but make cannot rebuild it, so the views are not of it.
* Flat timing across the banks' boundary misses on the sixth round (setup -48.3 ps at slow on the query_data broadcasts into bank 3, hold -7.6 ps at fast on paths out of the banks), though no pin inside the banks is over its slew limit now. Most of the setup gap is the views' missing derates (see Hand-off views); a cluster that times the unit with these views should keep about 5% of the bank's insertion and input paths as margin on the bank's inputs, or time it flat.
* The top's M6 straps run through the bank bands and its router may use them, which leaves 28% of the M6 tracks over a bank to the cluster against the specification's third. Dropping the top's M6 straps over the banks and blocking the bands in the top's route would restore the third, at some cost to the top's IR drop (1.18% against 1.9%).
* Pin positions are chosen by the flow in each run and are not fixed by script.
* No abstract or timing model of ``attn_top`` itself is written. A cluster that places the unit as a block needs one, written from the final top as ``flow/write_abstract.tcl`` writes the bank's.

The rows in ``signoff/pending``:

===================== =====================================================================================
Row                   Figure and state
===================== =====================================================================================
attn_bank:ir          1.17% on VDD and 1.19% on VSS against 0.5%, at 86.7 mW, the specified peak
attn_bank:slack       hold -2.5 ps at FF at four register-file inputs
attn_top:levels       the bank's own run is open
===================== =====================================================================================

Figures of the final run
------------------------

The values below come from the earlier netlist: the bank of 353f4ff (its third ECO), the top that make built then (its sixth ECO round), and their sign-off runs (the top's on the tree of a9ac792). The present netlist's top has not been judged, and its bank's figures are in the README. Neither level is signed off, so they are the latest figures of a whole top rather than release figures.

=========================================================== ================================ ===============================
Figure                                                      Value                            Source
=========================================================== ================================ ===============================
clk insertion of the top registers, min / mean / max, SS    545.2 / 605.7 / 660.2 ps          clock_report, slow
clk insertion of the top registers, mean, TT and FF         469.5 ps and 392.3 ps             clock_report, typical and fast
clk skew of the top registers, SS                           114.9 ps                          clock_report, slow
Bank clock-pin arrivals, SS                                 237.3 to 313.9 ps                 clock_report, slow
hclk insertion, mean, SS                                    496.0 ps (skew 40.5 ps)           clock_report, slow
tck insertion, mean, SS                                     207.9 ps (skew 45.1 ps)           clock_report, slow
Worst setup and hold, top                                   -6.3 ps (SS), -2.7 ps (FF)        top sign-off
Static IR drop, top and bank, VDD and VSS                   top 1.18% and 1.00% (estimate),   sign-off of each level
                                                            bank 0.90% and 0.83%
Unit power in the peak window                               393.1 mW (estimate)               top sign-off
Chain lengths                                               1,028 to 1,031 flops, 32 chains   scan-map
MBIST cycles on the routed netlist                          5,149 from request to ready       make mbist-gate
Sign-off verdict, attn_bank and attn_top                    OPEN (IR) and FAIL (slack,        sign-off of each level
                                                            electrical; levels open)
=========================================================== ================================ ===============================

Pin positions are in ``doc/test_pin_map.csv`` for the test pins and in the top's final database for the rest. The M6 tracks left free of the top's wires and straps in each band were not counted on the routed top.
