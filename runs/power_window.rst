Power window of the peak run
============================

The specification judges static IR drop at 1.25 times the power of the peak workload, in which all four banks are on a prefix pass while a block fill runs. Sign-off's power and IR checks average the activity of one bench run over a window. They used to take it from the workload run (``+test=workload``, 1,141.870 ns to 46,693.870 ns), where the peak held in only 0.316 of the cycles, because every round of that run also has suffix passes, during which the fill is paced by the pass's read pointer. The IR figures at that window's average power (1.18% at the top, 0.90% in the bank) therefore do not show the target.

We added a run for power, ``+test=peak``, and set ``workload = "test=peak"`` in the ``[power]`` tables of ``signoff/attn_top.toml`` and ``signoff/attn_bank.toml``. Both still read ``from_ns = "peak_from_ns"`` and ``to_ns = "peak_to_ns"``. The workload run is unchanged and still measures throughput.

Run
---

The peak run loads prefix A, sends one query with S = 128 to every bank (cases ``work0`` to ``work3``) and holds the fill until 64 cycles after the last query is accepted. It then streams the eight suffix packets, K then V of each query in query order, with fill TVALID high. Every result is checked against the model as in the other runs.

A bank's suffix store holds 128 tokens of K and of V, 512 beats, and no store is read during a prefix pass. At most 2,048 beats can therefore be taken while all four banks are on their prefix passes, and the run takes all of them. The fill takes a beat every cycle into a bank whose store has room, so they need about 2,048 cycles, half of a prefix pass (4,096 cycles at CHUNKS = 16).

Rule
----

The window comes from port events alone, so the netlist run that the power check simulates gives the same one.

* It opens at the first suffix beat taken at the fill port. A pass start is not seen at the ports, but an idle bank joins the ring at the next token boundary after its query is loaded, and the fill is held for 64 cycles (4 tokens) after the last query is accepted. In the RTL run bank 3 began its pass 27 cycles after its query was accepted.
* It closes at the last suffix beat taken, which must come less than one prefix pass after the first query was accepted.
* The fill ingress spends two cycles opening each suffix packet (one to check the query and latch the bank, one to load the token limit), and the port skid passes those cycles on, so the port takes no beat in two cycles of every packet. The run counts them at the port and prints ``peak_gap_cycles``.
* The run fails if the window is shorter than 1,000 cycles, opens early, closes late, or has more than 16 cycles without a beat.

Window of the run
-----------------

At LANES = 4 and a 1.0 ns clock, ``+test=peak`` prints::

    FIGURE peak_from_ns 1225.870
    FIGURE peak_to_ns 3288.870
    FIGURE peak_cycles 2064
    FIGURE peak_gap_cycles 16

The bench runs of both configurations (``--only lock,design,bench``) pass and report bench_peak_from_ns = 1225.87, bench_peak_to_ns = 3288.87 and bench_peak_gap_cycles = 16. The peak run takes 0.5 to 0.8 s. The eleven runs took 35.5 s together in the top's bench run and 31.0 s in the bank's, against the 40 s allowed, on a machine shared with other jobs.

Activity
--------

We traced the RTL run with a probe module bound into the bench, which is not kept in the repository. At every rising edge of clk it sampled the pass state of each bank (``dut.u_bankN.u_ctrl.state`` equal to PREFIX, for N = 0 to 3) and the fill handshake at the top's ports (``fill_tvalid && fill_tready``), and counted the edges from ``peak_from_ns`` to ``peak_to_ns``. A cycle counts as peak when all four banks are on a prefix pass and a fill beat is taken.

============================ ============== ======== ===== ============== ========= ===============
Window                       Run            Cycles   Peak  All four banks Fill beat Banks on prefix
                                                           on prefix pass           pass, mean
============================ ============== ======== ===== ============== ========= ===============
1,141.870 to 46,693.870 ns   test=workload  45,553   0.316 0.675          0.360     2.71
1,225.870 to 3,288.870 ns    test=peak      2,064    0.992 1.000          0.992     4.00
============================ ============== ======== ===== ============== ========= ===============

In the peak run's window all four banks are on their prefix passes in every cycle, and 2,048 of the 2,064 cycles are peak. The 16 that miss are the packet openings, in pairs 258 cycles apart from 1,228.870 ns to 3,035.870 ns. The four banks stay on their prefix passes from 1,186.870 ns to 5,264.870 ns, so the window closes 1,976 cycles before the first of them leaves. No peak cycle of the run (8,811 cycles) lies outside the window.

The bank's configuration takes its power from bank 0 (``dut.u_bank0``) in the same run and window, and the top counts every bank copy at that power. Bank 0 is on its prefix pass in every cycle of the window but takes fill beats (``fill_valid``) in only 512 of them, so the bank's figure counts its fill path at a quarter of the rate of a bank that is being filled. Macro power counts at the every-cycle figures in any case.

The probe was built and run with these commands::

    verilator --binary --timing -j 4 -Wno-fatal --top-module attn_tb rtl/attn_pkg.sv rtl/*.sv \
        rtl/models/*.sv tb/cells/*.sv tb/axis_check.sv tb/attn_tb.sv build/peak_power/probe/peak_probe.sv \
        --Mdir build/peak_power/obj_probe -o attn_tb
    build/peak_power/obj_probe/attn_tb +test=peak +period_ns=1

Not run
-------

The figures are from the RTL in Verilator. We have not run ``+test=peak`` on a netlist, nor the power and IR checks, which need the final layout. The IR figures in the README and in the bank's row of signoff/pending still come from the workload window and must be judged again at the peak run's power. Coverage and mutants were not run after this change.
