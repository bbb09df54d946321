set clk_period 1000
set hclk_period 2000
set test_level 0
set fill_budget 500
set query_budget 400
set result_budget 450
set ahb_budget 800
source constraints/attn_top_common.sdc

# CLOCK CROSSINGS
# clk, hclk and tck are asynchronous. Every crossing goes through a two-flop synchronizer or is held data qualified
# by a synchronized level, so one core period bounds the skew between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold relation exists between asynchronous clocks. The synchronizers take care of metastability.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# RESETS
# Each reset is referenced to the clock of the synchronizer that releases it, so that its bound has a start. The
# reference is the ideal edge, since a reference pin's latency would enter the input delay and survive
# -ignore_clock_latency (rst_n to res_tvalid read 660 ps of it after the tree).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_input_delay -clock tck 0 [get_ports trst_n]
# rst_n, hresetn and trst_n assert asynchronously, so they are bounded like the crossings and have no hold relation.
# hresetn and trst_n reach only the asynchronous clears of their reset synchronizers (u_reset.u_hclk_sync,
# u_reset.u_tck_sync). rst_n feeds u_reset.u_core_sync and the stream handshakes, and clears u_tap.u_core_reset_sync.
# The AHB slave and the TAP take the synchronized resets, which are timed in hclk and tck like any other path there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]

# SCAN ENTRY INTO THE BANKS
# scan_en is held at 0 in this mode and drives every scan enable without a register, so no chain's SI is captured.
# The bank's timing model keeps its setup check on scan_in without the scan-enable condition, so these paths are
# cut here and timed in shift mode.
set_false_path -setup -to [get_pins {u_bank*/scan_in*}]
