Placement
=========

Both levels run through ORFS with the scripts in ``flow/``: synthesis, our own floorplan, macro placement, pin placement, power grid and bus bands, the odb swap of every clk and hclk flop to SDFH with stitching by location, global and detailed placement, and ``repair_timing``. Timing is read by ``flow/report_place.tcl`` at the slow corner on placement parasitics, with ideal clocks, 5% derates (10% on the macros), 30 ps of setup and 8 ps of hold uncertainty. The macros have a typical view only, so every figure that rests on them is an estimate. Hold at ideal clocks is shown for reference; hold repair follows the clock tree.

Bank
----

============================ ========== ========== ========= ========= ============ ===========
Run                          Outline    WNS (ps)   TNS (ps)  Hold (ps) Utilization  Result
============================ ========== ========== ========= ========= ============ ===========
LANES 8                      150 x 151  +14.0      0         -0.2      72.9%        fails 53%
LANES 4                      150 x 151  -0.5       -0.5      -0.2      65.3%        fails 53%
LANES 4                      167 x 167  +7.3       0         -0.2      53.1%        bands 30.7%
LANES 4, bands scaled        167 x 167  +2.2       0         -0.1      53.1%        passes
============================ ========== ========== ========= ========= ============ ===========

* The eight-lane bank met timing but filled the planned outline to 72.9%. The four-lane bank has 46,179 placed cells and 6,296 um2 of cells, against the plan's 3,900 um2. Scan flops (6,832 SDFH, each followed by an inverter because SDFH has only QN) and their tie cells are most of the difference. The outline was therefore derived again from the placed area at 53% (doc/plan.rst, Floorplan).
* In the larger outline the five M6 bus bands were still 160 tracks each and covered 30.7% of the height, which our floorplan check caught. The bands are now a fifteenth of the height each, rounded up to whole tracks (174), and cover 33.4%.
* The worst path of the final run is in an FP32 adder lane of the PV path, at +2.2 ps. Vt mix: LVT 27.6%, RVT 47.1%, SLVT 25.4% (limit 28%).
* Scan: 6,832 scan flops in 8 chains of 854, with lockup latches where a chain crosses a clock branch. Every chain ends on the ungated clock.

The floorplan check (``flow/check_floorplan.tcl``) passes on the final run: outline 167.02 x 166.86 um, aspect 1.00, utilization 53.1%, macro keep-outs and access channels, pin edge, macro orientation, five bus bands over 33.4% of the height with no M6 strap in them, and 8 chains within 5% of their mean. It was seen to fail on a bad copy of the bank (a K store turned to R0 and a pin moved to the north edge) and on the two runs above.

Top
---

The top reads the bank's abstract and its slow, typical and fast timing models written from the placed bank, one session per corner.

================================ ======= ========= ========= ======================================
Run                              WNS ps  TNS ps    Hold ps   Note
================================ ======= ========= ========= ======================================
LANES 8, 310 x 404 um            +36.7   0         -0.2      fresh session after detailed placement
LANES 4, first                   -2080   -4.3e6    n/a       bank model with a 2.3 ns clock tree path
LANES 4, stitch fixed            -89.0   -231.9    0.0       setup into the banks' scan_in pins
LANES 4, same database, new SDC  +4.3    0         0.0       final
================================ ======= ========= ========= ======================================

* First run: the repair step reported -2,080 ps at ``u_bank2/scan_in[2]`` and stalled. The report showed "macro clock tree delay -2341.0": the bank's timing model carried the wire delay of its unbuffered clk net (2,341 ps minimum, 4,378 ps maximum) as its clock tree path. The top is placed on ideal clocks, so ``flow/write_abstract.tcl`` now sets that path to zero until views are written from the bank after its tree.
* Second run: our floorplan check found 10 of the 32 chains broken and 1,805 scan flops on no chain. Repair had put buffers between the RTL's lockup latch and the bank's scan_in pin, so the stitcher did not find the latch and added a second one, leaving the first on the scan_in net. The stitcher now looks back through buffers. The chains are then 32 of 180 to 181 flops, and the check passes.
* The same run missed by 89 ps on paths from the lockup latches into the banks' scan_in pins in func mode. scan_en is held at 0 there and drives every scan enable without a register, so no SI is captured. The bank's model keeps the setup check on scan_in without its scan-enable condition, so the func and mbist constraints now cut setup to those pins, and shift mode times them. The figures of the last row come from ``flow/report_place.tcl`` with that SDC on the placed database of the second run; the flow's own repair did not run again.
* Final figures: 34,096 placed cells and 4,915 um2 of cells beside the four banks and four prefix macros, Vt LVT 31.5%, RVT 51.2%, SLVT 17.3% (limit 28%). Outline 344.03 x 435.24 um (aspect 1.27), both row channels 7.79 um, spine 99.36 um. The worst setup endpoint is a lockup latch's D pin at +4.3 ps.
* The floorplan check passes on the top: outline and aspect, channels, macro orientation and keep-outs, pin sides and layers, and 32 chains within 5% of their mean.
