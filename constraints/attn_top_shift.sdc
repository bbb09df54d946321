set clk_period 10000
set hclk_period 10000
set test_level 1
set fill_budget 4000
set query_budget 4000
set result_budget 4000
set ahb_budget 4000
source constraints/attn_top_common.sdc

# RESETS
# The tester holds the resets steady and strobes them like every other pin.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 4000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set test_access [at_mean_arrival tck]
set_input_delay {*}$test_access -max 8000 [get_ports trst_n]
set_input_delay {*}$test_access -min 0 [get_ports trst_n]

# TEST CONTROLS
set_input_delay {*}$outside -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# CLOCK CROSSINGS
# clk and hclk come from one tester clock in shift and are timed together. tck stays asynchronous to both, and one
# shift period bounds its crossings.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold relation exists between asynchronous clocks. The synchronizers take care of metastability.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
