# Unit top, ECO revision, functional mode

# reference edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set core_period 888.9

# list input, north edge
# This file is read after flow/sdc/mgu_top_func.sdc, and a delay set again
# on the same clock replaces the base value.
set list_inputs [get_ports {list_tdata* list_tkeep* list_tdest* list_tlast list_tvalid}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $list_inputs
# list_tready crosses the same wire back to the scan engines' handshake
# register, so it takes the same half period as the data.
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports list_tready]
