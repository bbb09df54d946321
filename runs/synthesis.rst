Synthesis and the choice of LANES
=================================

The first synthesis of both levels ran at LANES = 8 with the flow in ``flow/`` (hierarchical synthesis, no ABC adder map, LVT, RVT and SLVT, DFFHQx4 excluded). The counts are the flow's own ``synth_stat.txt`` and include the macros and clock gates.

============================= ========= ============ ===================================
Run                           Cells     Area (um2)   Note
============================= ========= ============ ===================================
attn_bank, LANES = 8          59,322    15,330       with its nine macros (8,110 um2)
attn_top, LANES = 8           34,807    79,159       banks as black boxes, four macros
attn_bank, LANES = 4          45,059    13,682       with its nine macros
============================= ========= ============ ===================================

The plan expected about 26,000 cells per bank. The PV path alone was about 25,700 cells at eight lanes (eight FP32 adders, scalers and p*v products) and the score unit about 12,900, so LANES = 4 is the value nearer the plan, and the unit is built at LANES = 4. The eight-lane bank also placed at 72.9% utilization in the planned 150 x 151 um outline (see placement.rst), far from the specification's 53%.

The top's own logic is about 25,000 cells against the plan's 17,000. The merge with its FP32 FMA (about 14,000 mapped cells) and the result egress (about 4,400) are most of it. Both are within the locked size bar (1.5 times 34,000).

What was not run: a top synthesis at LANES = 4 with the same report is part of the placed run in placement.rst.
