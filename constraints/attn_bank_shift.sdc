set clk_period 10000
set test_level 1
set port_budget 330
source constraints/attn_bank_common.sdc
