# Unit top, scan shift

# shift clocks
create_clock -name clk_core -period 10000.0 [get_ports clk_core]
create_clock -name clk_fabric -period 10000.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 300.0 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_core clk_fabric}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold scan enable high, because this mode times the chains alone.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so that the reset synchronizers and clock gates are bypassed as in shift.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# reference edges
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
set shift_period 10000.0
set port_delay [expr {0.40 * $shift_period}]

# scan chains 0 to 8 on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$outside -max $port_delay $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max $port_delay $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

# scan chain 9 on the fabric clock
set_input_delay {*}$fabric_outside -max $port_delay [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_outside -max $port_delay [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[9]}]

# functional ports on the core clock
set core_inputs [get_ports {list_tdata* list_tkeep* list_tdest* list_tlast list_tvalid fill_tdata* fill_tuser* fill_tlast fill_tvalid res_tready}]
set core_outputs [get_ports {list_tready fill_tready res_tdata* res_tkeep* res_tlast res_tvalid}]
set_input_delay {*}$outside -max $port_delay $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $port_delay $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# functional ports on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max $port_delay $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $port_delay $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# resets
# Bound rst_core_n to one shift period, because the tester holds it steady through a shift and it only reaches the synchronizers.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_core_n]
# Drop hold on rst_core_n, because the synchronizers take its edges at any phase.
set_false_path -hold -from [get_ports rst_core_n]
# Bound rst_fabric_n to one shift period for the same reason.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_fabric_n]
# Drop hold on rst_fabric_n, because its synchronizers take its edges at any phase.
set_false_path -hold -from [get_ports rst_fabric_n]
# Drop the resets' combinational paths to the outputs, because the tester holds both resets steady through a shift and strobes only scan_out; the outputs' ready and valid gates that a reset forces carry no shift data.
set_false_path -from [get_ports {rst_core_n rst_fabric_n}] -to [all_outputs]

# clock crossings
# Bound fabric-to-core paths to one shift period, because every chain stays in one domain and these paths carry no shift data.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Drop hold on fabric-to-core paths, because the two shift clocks are not aligned by the tester.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Bound core-to-fabric paths to one shift period for the same reason.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Drop hold on core-to-fabric paths, because the two shift clocks are not aligned by the tester.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
