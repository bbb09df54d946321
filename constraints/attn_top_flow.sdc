source constraints/attn_top_func.sdc

# The flow leaves scan_en and test_mode free, so that repair buffers their nets and fixes hold on the shift
# paths as well. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Shift times clk and hclk together from one tester clock (attn_top_shift.sdc), and func keeps no hold relation
# between them. The flow repairs hold between them as well, so that shift needs no repair of its own; in func the
# added delay counts only against the one-period bound of those crossings.
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]

# RESETS AND SCAN PINS IN SHIFT
# Shift strobes the three resets and the scan pins from each clock's mean arrival and checks their hold there
# (attn_top_shift.sdc), where func bounds them with no hold relation. The flow times that hold too, so that every
# hold repair of the flow sees it, not only the one in shift at global route: the routed top of 3b20401 missed
# hold in shift at rst_n into u_reset/u_core_sync (-4.7 ps at TT) and at scan_in[25] into its lockup latch. Only
# the min side moves to the mean; the max side keeps func's bound.
unset_path_exceptions -hold -from [get_ports {rst_n hresetn trst_n}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival tck] -min 0 [get_ports trst_n]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
