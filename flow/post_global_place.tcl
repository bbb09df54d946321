source $::env(FLOW_DIR)/scan_stitch.tcl

# The port buffers, the placer's repair buffers and the lockup latches came after the power grid, so their
# supply pins are still open.
global_connect
