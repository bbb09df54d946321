RTL repairs and the new layout
==============================

Four RTL faults were mended together and both levels were laid out again from the changed RTL in one pass: the bank through its ECO, the top through route with no ECO round. Power and IR are now taken from a bench run in which all four banks are on a prefix pass while the suffix fill streams.

The mends
---------

================================ ============================================= ==============================================
Fault                            Cause                                         Mend (commit 848be79)
================================ ============================================= ==============================================
Suffix fill at four beats in     four credits against a five-cycle credit      five credits per bank and a five-entry fill
five cycles (512 beats in 642)   loop                                          buffer in the bank; 516 cycles
Query after the next prefix's    dispatch matched only the batch bit, and      a need bit per query, set at its first offer
K packet ran on the old prefix   the refill waited for any such query          while a prefix K packet taken at the fill port
                                                                               has not opened its refill
AHB slave took HWDATA while      hclk_rst_n asserted through the two-flop      reset_sync (asynchronous clear) on hresetn;
hresetn was low                  synchronizer, two hclk edges late             HWDATA taken a cycle before reg_req rises; bus
                                                                               registers without reset
TAP released between tck edges   trst_n shorter than a tck period did not      reset_sync on trst_n and on the tck copy of
after a short trst_n             clear the synchronous synchronizer            rst_n
================================ ============================================= ==============================================

Each has a test in the project's testbench that fails on the RTL of 77ace64 and passes now (tb/README.rst, Fill rate and batch boundary, Short resets): the fill took 642 cycles per bank against a bound of 520; C's queries returned results over prefix A; the hresetn sweep landed 0x0a from 0.2 to 2.0 ns after the address edge; the unit bench of reset_sync read 39 errors against the old top_reset. The legal case of the batch boundary and the top-level short trst_n pass on both, since they guard the mends (two-state simulation does not show a release in a recovery window). Mutants on the new RTL: top 2 of 2 items pass (survivors are the kinds listed in runs/mutants.rst); coverage passes at the top.

Power at the peak
-----------------

The new run ``+test=peak`` (runs/power_window.rst) gives 2,064 cycles in which all four banks are on a prefix pass and a fill beat is taken in 2,048. Both levels' ``[power]`` tables read it (``workload = "test=peak"``). The bank's figure comes from ``dut.u_bank0``, which takes fill beats in 512 of those cycles, so the bank's logic power there is below a bank being filled; its macros count at their every-cycle figures either way.

Views with the derates
----------------------

write_timing_model takes every path at nominal delay. The views now take the derated share of the bank's paths into each input's setup and hold constraints (flow/view_derates.tcl, flow/fold_view_derates.py), measured in the view's own session on the routed bank of this pass:

=============== ============ ============ ============ ============
View            Setup median Setup worst  Hold median  Hold worst
=============== ============ ============ ============ ============
slow            38.3 ps      47.8 ps      37.5 ps      47.1 ps
slow, 150 ps    40.2 ps      49.7 ps      39.4 ps      49.1 ps
fast            23.1 ps      27.6 ps      22.9 ps      27.4 ps
=============== ============ ============ ============ ============

The top's placement, tree and route read the edge views (150 ps limit and edge on every bank input, with these shares), so the flow's own repairs buffer the nets into bank pins and meet the boundary as flat timing sees it.

The runs
--------

* The bank's first run of this pass was rebuilt from synthesis at the stage after its route, because the bank's flow listed every RTL file and the top's were being edited; the bank now synthesizes its own files only (flow/attn_bank/config.mk). About an hour was lost.
* The bank's ECO list named a clock buffer of the earlier netlist (FLW-0984); the move was dropped, and the fanout splits and hold buffers stay.
