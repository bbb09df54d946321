Throughput of the sustained workload
======================= ============== ============= ============== =============
Figure                  LANES 8 before LANES 8 after LANES 4 before LANES 4 after
======================= ============== ============= ============== =============
cycles_per_pair         8.297          8.063         time-out       16.125
latency_cycles_per_pair 8.942          8.315         time-out       16.586
mixed_cycles_per_pair   10.859         8.831         26.418         17.611
======================= ============== ============= ============== =============

At LANES = 4 the sustained figure is 16.125 / 16 = 1.008 of the ideal, within the specification's 1.05. ``signoff run signoff/attn_top.toml --only lock,design,bench`` gave these figures on commit 2fe2752 (bench_cycles_per_pair = 16.125, bench_mbist_cycles = 5,126).
