Mutants
=======

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all modules and 20 more in control logic, and every bench run is repeated on each. The bars are 26 of 30 and 14 of 20.

============= ==================== ==================== ==================== ====================
Level         All, first bench     Control, first bench All, queue run added Control, queue run
============= ==================== ==================== ==================== ====================
attn_top      26 of 30             14 of 20             28 of 30             16 of 20
attn_bank     24 of 30 (fail)      14 of 20             26 of 30             16 of 20
============= ==================== ==================== ==================== ====================

The first column is the bench of the read-out rework, the second the bench with the ``queue`` run and the exact MBIST cycle count. The new checks catch top survivors in the score multiplier tree, a query-store entry gate, the t0 of slot pair 2 and the read-out withdrawal, and bank survivors in the FP32 adder's leading-zero count, the withdrawal, the suffix header hit and the MBIST drain count. Each new check was seen to fail on the mutant it targets.

Survivors that no test at the ports can reach
---------------------------------------------

* MBIST pass bit forced to 1 (top): shows only when a memory fails, and the bench cannot inject a memory fault. The checkerboard pattern of an accumulator wrapper stuck (top) is the same case.
* Reset of the running max on the first token (top): acts only on NaN scores, and any NaN score makes all 64 outputs NaN whatever m is.
* Merge SHIFT register (top): the SHIFT state always follows HEADER, so the register is rewritten before it is read.
* Reset value of v_valid (top): one stray update of slot 0, chunk 0 after reset or MBIST, which the next pass overwrites on its first token.
* Read-out request count and issue_done (top and bank): the bank stays off the ring until part_release instead of until its last read is issued. This changes timing only, and the interface allows it.
* Suffix store reading flag (bank): stops a fill from overlapping the running suffix pass, which costs throughput only.
* Sign of an infinite sum and bit 11 of a NaN (bank): the unit never produces infinity, and every NaN is canonical.
* packet_open in the bank's busy flag (bank): a suffix packet only opens once its query is in the bank, so the bank is busy already.
* Inverted clock on a header clock gate (bank): the flops capture the same data half a cycle earlier, which a zero-delay simulation does not show. Gate-level timing covers it.

A weakness found along the way: with an all-ones start (``+verilator+rand+reset+1``) the skid buffer's ``a_no_overflow`` assertion fires at 1 ns in an RTL simulation, before reset has acted. It matters for the gate simulations of the next stage and is not resolved yet.
