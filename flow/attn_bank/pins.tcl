set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set west_end [expr {0.30 * $die_x1}]
set east_start [expr {0.63 * $die_x1}]

# K SIDE AND QUERY
set_io_pin_constraint -region bottom:1-$west_end \
  -pin_names {bc_valid bc_token* bc_chunk* bc_k_data* query_*}

# FILL AND CONTROL
set_io_pin_constraint -region bottom:$west_end-$east_start \
  -pin_names {clk ctl_rst_n fill_* sts_* mbist_* scan_* test_mode}

# V SIDE AND PARTIALS
set_io_pin_constraint -region bottom:$east_start-[expr {$die_x1 - 1}] \
  -pin_names {bc_v_data* part_*}
