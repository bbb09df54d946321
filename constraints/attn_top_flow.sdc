source constraints/attn_top_func.sdc

# The flow leaves scan_en and test_mode free, so that repair buffers their nets and fixes hold on the shift
# paths as well. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Shift times clk and hclk together from one tester clock (attn_top_shift.sdc), and func keeps no hold relation
# between them. The flow repairs hold between them as well, so that shift needs no repair of its own; in func the
# added delay counts only against the one-period bound of those crossings.
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
