# Unit top, ECO revision, scan shift

# reference edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set shift_period 10000.0

# list input and its ready, north edge
# Read after flow/sdc/mgu_top_shift.sdc, as in the functional mode.
set list_inputs [get_ports {list_tdata* list_tkeep* list_tdest* list_tlast list_tvalid}]
set_input_delay {*}$outside -max [expr {0.50 * $shift_period}] $list_inputs
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] [get_ports list_tready]
