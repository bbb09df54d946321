source constraints/attn_top_func.sdc

# The flow leaves scan_en and test_mode free, so that repair buffers their nets and fixes hold on the shift
# paths as well. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Shift times clk and hclk together from one tester clock (attn_top_shift.sdc), and func keeps no hold relation
# between them. The flow repairs hold between them as well, so that shift needs no repair of its own; in func the
# added delay counts only against the one-period bound of those crossings.
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]

# SCAN PINS IN SHIFT
# Shift strobes the scan pins from the clock's mean arrival and checks their hold there (attn_top_shift.sdc), where
# func bounds them with no hold relation. The flow times that hold too, so that every hold repair of the flow sees
# it, not only the one in shift at global route: the routed top of 3b20401 missed hold in shift at scan_in[25] into
# its lockup latch. The max side keeps func's bounds, which set_max_delay gives. The resets stay as func has them:
# a reset's delay from the mean would bring the reference register's latency into its -ignore_clock_latency bound
# (rst_n to res_tvalid read -314 ps of setup after the tree), so their hold in shift is repaired by the shift pass
# at global route alone (flow/attn_top/grt_repair.tcl).
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
