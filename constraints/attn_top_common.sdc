# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk tck}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The prefix macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# TEST CONTROLS
# scan_en and test_mode reach the scan enables and clock-gate test enables unregistered, and each mode holds them
# at one value.
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# STREAMS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $fill_budget [get_ports {fill_tvalid fill_tdata* fill_tlast fill_tdest*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_tvalid fill_tdata* fill_tlast fill_tdest*}]
set_output_delay {*}$outside -max $fill_budget [get_ports fill_tready]
set_output_delay {*}$outside -min 0 [get_ports fill_tready]
set_input_delay {*}$outside -max $query_budget [get_ports {query_tvalid query_tdata* query_tlast query_tdest* query_tid* query_tuser*}]
set_input_delay {*}$outside -min 0 [get_ports {query_tvalid query_tdata* query_tlast query_tdest* query_tid* query_tuser*}]
set_output_delay {*}$outside -max $query_budget [get_ports query_tready]
set_output_delay {*}$outside -min 0 [get_ports query_tready]
set_input_delay {*}$outside -max $result_budget [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set_output_delay {*}$outside -max $result_budget [get_ports {res_tvalid res_tdata* res_tlast res_tid* res_tuser*}]
set_output_delay {*}$outside -min 0 [get_ports {res_tvalid res_tdata* res_tlast res_tid* res_tuser*}]

# SCAN
# In shift the tester drives and strobes the scan pins at 40% of the shift period. In func and mbist scan_en holds
# every SI unselected: scan_in reaches only the RTL's lockup latch and, through it, a bank's scan_in, and scan_out
# shows the last flop of a segment, which nothing outside strobes. There the scan pins are asynchronous, bounded
# by one core period with no clock and so no hold relation.
if {$test_level} {
  set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  set_max_delay $clk_period -from [get_ports scan_in*]
  set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out*]
}

# AHB-LITE
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max $ahb_budget [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$fabric -max $ahb_budget [get_ports {hreadyout hrdata* hresp irq}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hrdata* hresp irq}]

# TAP
set test_access [at_mean_arrival tck]
set_input_delay {*}$test_access -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$test_access -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_access -max 8000 [get_ports tdo]
set_output_delay {*}$test_access -min 0 [get_ports tdo]
