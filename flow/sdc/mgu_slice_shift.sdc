# Slice constraints, scan shift mode (ps, fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one Liberty view for every corner, so they get 10% in
# place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# port groups
set list_inputs [get_ports {lin_*}]
set list_outputs [get_ports {lcr_*}]
set spine_inputs [get_ports {req_credit* bank_* rsp_credit* ret_* fill_* lane_credit}]
set spine_outputs [get_ports {req_valid req_bank* req_addr* req_tag* rsp_valid rsp_dest* rsp_tag* rsp_data* lane_valid lane_pos* lane_data*}]
set config_inputs [get_ports {rst_core_n slice_id* cfg_*}]
set status_outputs [get_ports {sts_*}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set test_inputs [get_ports {scan_en test_mode}]
set data_inputs [concat $list_inputs $spine_inputs $config_inputs $scan_inputs]
set data_outputs [concat $list_outputs $spine_outputs $status_outputs $scan_outputs]

# test inputs
# Hold scan_en and test_mode high, so that every register shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports clk_core] $data_inputs]
set_load 10 $data_outputs

# partition budgets
# The top keeps 45% of the shift period on each side, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
