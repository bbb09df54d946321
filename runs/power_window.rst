Power window of the sustained workload
======================================

Sign-off takes the activity for power and static IR drop from the bench's workload run (``+test=workload``). Averaged over the whole run, that activity also covers the prefix load before the first query and the tail after the fill has ended, which both lower the figure. The bench now prints the interval in which every bank works through its queries while the suffix fill runs, and both sign-off configurations average power over it with ``from_ns = "peak_from_ns"`` and ``to_ns = "peak_to_ns"`` in their ``[power]`` tables.

Rule
----

The window is taken from port events alone, so the same rule holds on the gate-level netlist that the power check simulates. Pass starts are not visible at the ports.

* It opens at the later of two events: the acceptance of the last bank's first query (its second beat at the query port) and the first suffix beat accepted on the fill port. An idle bank joins the ring at the next token boundary after its query is loaded, so its first prefix pass starts one token (16 cycles) plus the query load after the acceptance at most. In the RTL run the last bank to start (bank 3) began its pass 27 cycles after its query was accepted.
* It closes at the earlier of the last suffix beat accepted on the fill port and the first result of any bank's last query but one. In this workload the fill ends first. Closing at the result would add the last round of prefix passes, which runs without the fill.
* The run fails when no suffix beat was seen or the window is empty.

Window of the run
-----------------

At LANES = 4 and a 1.0 ns clock the workload run prints::

    FIGURE peak_from_ns 1141.870
    FIGURE peak_to_ns 46693.870

The window is 45,552 ns of a run of 52,133 cycles. The bench runs of ``signoff/attn_top.toml`` and ``signoff/attn_bank.toml`` (``--only lock,design,bench``) both pass with these lines and report bench_peak_from_ns = 1141.87 and bench_peak_to_ns = 46693.87.

Activity
--------

We traced the RTL run cycle by cycle with a probe module bound into the bench, which is not kept in the repository. At every rising edge of clk it sampled the pass state of each bank (``dut.u_bankN.u_ctrl.state`` equal to PREFIX, for N = 0 to 3) and the fill handshake at the top's ports (``fill_tvalid && fill_tready``). A cycle counts as peak when all four banks are on a prefix pass and a fill beat is accepted.

================================ ======== ===== ============== ========= ===============
Part of the run                  Cycles   Peak  All four banks Fill beat Banks on prefix
                                                on prefix pass           pass, mean
================================ ======== ===== ============== ========= ===============
inside the window                45,553   0.316 0.675          0.360     2.71
outside the window               6,580    0.000 0.283          0.157     1.14
whole run                        52,133   0.276 0.626          0.334     2.51
window closed at the result      47,762   0.301 0.683          0.343     2.74
================================ ======== ===== ============== ========= ===============

The last row closes the window at the first result of a bank's last query but one (48,902.870 ns) instead of the last suffix beat.

All 14,389 peak cycles of the run lie inside the window. Outside it are the reset and the prefix load (1,141 cycles, with the 1,024 prefix beats) and the tail (5,439 cycles), which holds the last prefix passes without fill (1,865 cycles), the last suffix passes and the result read-out. Inside the window the peak holds in about a third of the cycles, because every round also has a suffix pass, during which the fill is paced by the pass's read pointer at about two beats every 16 cycles. The window's average is therefore below the power of a cycle in which the peak holds, and that average is what the IR check scales by 1.25.

The trace came from these commands, with the probe in ``build/power/activity_probe.sv`` and a short script that splits the trace at the printed window::

    verilator --binary --timing -j 2 -Wno-fatal --top-module attn_tb rtl/attn_pkg.sv rtl/*.sv \
        rtl/models/*.sv tb/cells/*.sv tb/axis_check.sv tb/attn_tb.sv build/power/activity_probe.sv \
        --Mdir build/power/obj_act -o attn_tb
    build/power/obj_act/attn_tb +test=workload +period_ns=1 > build/power/workload.log
    python3 build/power/activity.py build/power/workload.log build/power/activity.trace 48902.870

Not run
-------

The figures are from the RTL in Verilator. The netlist is simulated without delays and sees the same port events, but we have not run the workload on a netlist, nor the power and IR checks, which need the final layout. Coverage and mutants were not run after this change.
