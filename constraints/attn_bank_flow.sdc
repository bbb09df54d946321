source constraints/attn_bank_func.sdc

# The flow leaves scan_en and test_mode free, so that repair buffers their nets and fixes hold on the shift
# paths as well. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# PORT HOLD MARGIN
# Sign-off read the routed bank's input-port hold up to 17 ps worse than the flow's estimate (scan_in and
# fill_data port registers), while hold inside the bank passed with the flow's 8 ps margin. A 20 ps margin on
# every path added about 6,600 hold buffers and stalled detailed routing, so the flow takes the inputs' earliest
# arrival 12 ps earlier instead: 20 ps in all at the input ports only. Sign-off keeps the budget's 0.
set_input_delay {*}$outside -min -12 $data_inputs
