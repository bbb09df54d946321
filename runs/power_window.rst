Power window of the peak run
============================

The specification judges static IR drop at 1.25 times the power of the peak workload, in which all four banks are on a prefix pass while a block fill runs. Sign-off's power and IR checks average the activity of one bench run over a window. They used to take it from the workload run (``+test=workload``, 1,141.870 ns to 46,693.870 ns), where the peak held in only 0.316 of the cycles, because every round of that run also has suffix passes, during which the fill is paced by the pass's read pointer. The IR figures at that window's average power (1.18% at the top, 0.90% in the bank) therefore do not show the target.

We added a run for power, ``+test=peak``, and set ``workload = "test=peak"`` in the ``[power]`` tables of ``signoff/attn_top.toml`` and ``signoff/attn_bank.toml``. Both still read ``from_ns = "peak_from_ns"`` and ``to_ns = "peak_to_ns"``. The workload run is unchanged and still measures throughput.

Run
---

The peak run loads prefix A, sends one query to every bank and holds the fill until 4 tokens (4 * CHUNKS cycles) after the last query is accepted. It then streams the suffix packets, K then V of each query in query order, with fill TVALID high. Every result is checked against the model as in the other runs.

A bank's suffix store holds 128 tokens of K and of V, 512 beats, and no store is read during a prefix pass. The fill takes a beat every cycle into a bank whose store has room, so the beats take about as many cycles. The run sizes its suffix traffic from the package to half a prefix pass (128 * CHUNKS beats), which leaves the other half for the query loads, the hold and the packet openings:

===== ============ ================== ============ =======
LANES Prefix pass  Banks with S = 128 Suffix beats Packets
===== ============ ================== ============ =======
4     4,096 cycles 0 to 3             2,048        8
8     2,048 cycles 0 and 1            1,024        4
===== ============ ================== ============ =======

At LANES = 4 this is every beat that the four stores can take during the prefix passes. The queries with S = 128 are cases ``work0`` to ``work3`` in bank order. At LANES = 8 banks 2 and 3 get ``mix0`` and ``mix6`` (S = 0), so they run their prefix passes without a fill.

Rule
----

The window comes from port events alone, so the netlist run that the power check simulates gives the same one.

* It opens at the first suffix beat taken at the fill port. A pass start is not seen at the ports, but an idle bank joins the ring at the next token boundary after its query is loaded, and the fill is held for 4 tokens after the last query is accepted. In the RTL runs bank 3 began its pass 27 cycles (LANES = 4) and 19 cycles (LANES = 8) after its query was accepted.
* It closes at the last suffix beat taken, which must come less than one prefix pass after the first query was accepted.
* The fill ingress spends two cycles opening each suffix packet (one to check the query and latch the bank, one to load the token limit), and the port skid passes those cycles on, so the port takes no beat in two cycles of every packet. The run counts them at the port and prints ``peak_gap_cycles``.
* The run fails if the window is shorter than 1,000 cycles, opens early, closes late, or has more than two cycles without a beat for each packet.

Window of the run
-----------------

At LANES = 4 and a 1.0 ns clock, ``+test=peak`` prints::

    FIGURE peak_from_ns 1225.870
    FIGURE peak_to_ns 3288.870
    FIGURE peak_cycles 2064
    FIGURE peak_gap_cycles 16

The bench runs of both configurations (``--only lock,design,bench``) pass and report bench_peak_from_ns = 1225.87, bench_peak_to_ns = 3288.87 and bench_peak_gap_cycles = 16. The peak run takes 0.5 to 0.8 s. The eleven runs took 35.5 s together in the top's bench run and 31.0 s in the bank's, against the 40 s allowed, on a machine shared with other jobs.

LANES = 8
---------

Sign-off builds the package as it stands (LANES = 4). We build LANES = 8 outside it, from a copy of rtl/attn_pkg.sv with LANES set to 8 that takes the place of the original on the verilator command line. There the run first streamed all eight packets, as at LANES = 4, and failed::

    ERROR at cycle 5019: peak: last suffix beat at 3256.870 ns, after a bank may have left its prefix pass
    FIGURE peak_cycles 2064

A prefix pass is only 2,048 cycles at LANES = 8, so 2,048 beats cannot fit inside one. Bank 0 left its pass at 3,208.870 ns, and 48 cycles of the window had a bank off its prefix pass. The run now sizes its suffix traffic from the package as described under Run, and at LANES = 8 it prints::

    FIGURE peak_from_ns 1193.870
    FIGURE peak_to_ns 2224.870
    FIGURE peak_cycles 1032
    FIGURE peak_gap_cycles 8

===== ======= ========================== ====== ==== ===================== ======
LANES Bench   Window (ns)                Cycles Gaps Margin to the end of  Result
                                                     the first pass
===== ======= ========================== ====== ==== ===================== ======
4     before  1,225.870 to 3,288.870     2,064  16   1,955 cycles          pass
4     after   1,225.870 to 3,288.870     2,064  16   1,955 cycles          pass
8     before  1,193.870 to 3,256.870     2,064  16   -61 cycles            fail
8     after   1,193.870 to 2,224.870     1,032  8    971 cycles            pass
===== ======= ========================== ====== ==== ===================== ======

The margin is the bench's own rule, from the last suffix beat to one prefix pass after the first query was accepted (1,147.870 ns at both LANES). After the change the bench runs of both configurations pass again with the LANES = 4 figures above, and the eleven runs took 29.5 s together in the top's bench run and 26.4 s in the bank's.

Activity
--------

We traced the RTL run with a probe module bound into the bench, which is not kept in the repository. At every rising edge of clk it sampled the pass state of each bank (``dut.u_bankN.u_ctrl.state`` equal to PREFIX, for N = 0 to 3) and the fill handshake at the top's ports (``fill_tvalid && fill_tready``), and counted the edges from ``peak_from_ns`` to ``peak_to_ns``. A cycle counts as peak when all four banks are on a prefix pass and a fill beat is taken.

============================ ============== ======== ===== ============== ========= ===============
Window                       Run            Cycles   Peak  All four banks Fill beat Banks on prefix
                                                           on prefix pass           pass, mean
============================ ============== ======== ===== ============== ========= ===============
1,141.870 to 46,693.870 ns   test=workload  45,553   0.316 0.675          0.360     2.71
1,225.870 to 3,288.870 ns    test=peak      2,064    0.992 1.000          0.992     4.00
1,193.870 to 2,224.870 ns    test=peak,     1,032    0.992 1.000          0.992     4.00
                             LANES = 8
============================ ============== ======== ===== ============== ========= ===============

In the peak run's window all four banks are on their prefix passes in every cycle, and 2,048 of the 2,064 cycles are peak. The 16 that miss are the packet openings, in pairs 258 cycles apart from 1,228.870 ns to 3,035.870 ns. The four banks stay on their prefix passes from 1,186.870 ns to 5,264.870 ns, so the window closes 1,976 cycles before the first of them leaves. No peak cycle of the run (8,811 cycles) lies outside the window. At LANES = 8 the 8 cycles that miss are again the packet openings, the four banks are on their prefix passes from 1,178.870 ns to 3,208.870 ns, and the window closes 984 cycles before the first of them leaves.

The bank's configuration takes its power from bank 0 (``dut.u_bank0``) in the same run and window, and the top counts every bank copy at that power. Bank 0 is on its prefix pass in every cycle of the window but takes fill beats (``fill_valid``) in only 512 of them, so the bank's figure counts its fill path at a quarter of the rate of a bank that is being filled. At LANES = 8 bank 0 takes its 512 beats in a window of 1,032 cycles, which is half the rate. Macro power counts at the every-cycle figures in any case.

The probe was built and run with these commands::

    verilator --binary --timing -j 4 -Wno-fatal --top-module attn_tb rtl/attn_pkg.sv rtl/*.sv \
        rtl/models/*.sv tb/cells/*.sv tb/axis_check.sv tb/attn_tb.sv build/peak_power/probe/peak_probe.sv \
        --Mdir build/peak_power/obj_probe -o attn_tb
    build/peak_power/obj_probe/attn_tb +test=peak +period_ns=1

For LANES = 8 the copy of the package took the place of ``rtl/attn_pkg.sv``, and ``rtl/*.sv`` was listed without it.

Not run
-------

The figures are from the RTL in Verilator. The LANES = 8 figures come from our own build of the bench, since sign-off runs only the package as it stands. We have not run ``+test=peak`` on a netlist, nor the power and IR checks, which need the final layout. The IR figures in the README and in the bank's row of signoff/pending still come from the workload window and must be judged again at the peak run's power. Coverage and mutants were not run after this change.
