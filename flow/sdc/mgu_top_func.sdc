# Unit top, functional mode

# core clock
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fabric -period 2500.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 75.0 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8.0 [get_clocks clk_fabric]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# test inputs
# In sign-off, scan is held off, because this mode times only the functional
# paths, and the reset test bypass (test_mode) is held off for the same
# reason. In the flow from the placement on (MGU_SCAN_FREE = 1), scan_en
# stays free, so that the shift paths get hold repair and scan_en gets a
# buffer tree; its budgets follow below.
# test_mode is held at 0 in the flow too. It only selects the reset
# synchronizers' bypass (mgu_reset_sync), so left free it opened a path from
# rst_core_n through the bypass to the gated outputs that exists only in
# test, where the shift mode times it at 10 ns. Against the functional
# budget that path read -550.7 ps after the tree, and setup repair spent its
# moves on it without gain (trial fp6, RSZ log of the tree step).
set test_inputs [get_ports {scan_en}]
set scan_free [expr {[info exists ::env(MGU_SCAN_FREE)] && $::env(MGU_SCAN_FREE)}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]
if {!$scan_free} {
  # The slices' scan outputs feed only scan inputs (SI) and the scan_out
  # ports, and with scan_en held at 0 no scan flop captures SI: the next
  # state of SDFHx* is a function of D alone when SE is 0. The cells' Liberty
  # views keep an unconditional setup arc on SI, so without this exception
  # the functional mode timed the chain link from u_slice_7/scan_out[0] to a
  # response-crossbar spine flop (640 ps of repeated wire after the slice's
  # 520 ps clock-to-output) against the core period, -47.6 ps at SS on
  # fp9r2 (run mgu_top_repair_03). The shift mode times these paths in full
  # at its own clock. Proof: flow/checks/scan_si_func.py (make
  # check-scan-si) on the final database, the cells' Liberty views and this
  # file. With scan_en free (the flow), the setup exceptions below cover
  # every SI pin instead.
  set_false_path -setup -through [get_pins u_slice_*/scan_out*]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# reference edges
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
set core_period 888.9

# list input, north edge
set list_inputs [get_ports {list_tdata* list_tkeep* list_tdest* list_tlast list_tvalid}]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $list_inputs
set_input_delay {*}$outside -min 0.0 $list_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports list_tready]
set_output_delay {*}$outside -min 0.0 [get_ports list_tready]

# page fill, south edge
set fill_inputs [get_ports {fill_tdata* fill_tuser* fill_tlast fill_tvalid}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $fill_inputs
set_input_delay {*}$outside -min 0.0 $fill_inputs
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports fill_tready]
set_output_delay {*}$outside -min 0.0 [get_ports fill_tready]

# result, south edge
set result_outputs [get_ports {res_tdata* res_tkeep* res_tlast res_tvalid}]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports res_tready]
set_input_delay {*}$outside -min 0.0 [get_ports res_tready]

# register file, west end
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# The test inputs change only at the shift rate, so in the flow they are
# timed for hold alone, against both clocks.
if {$scan_free} {
  set_false_path -setup -from $test_inputs
  # With scan_en free, the chains' shift paths show up at the core clock,
  # and a chain link that crosses the strip (the slices' scan_out to the
  # west end, up to 1,490 ps over after the tree of run mgu_top_route_04)
  # took repair's effort. Shift runs at the 10 ns clock of the shift mode,
  # whose sign-off times these paths in full; here they keep hold repair.
  set_false_path -setup -to [get_ports scan_out*]
  set_false_path -setup -to [get_pins -hierarchical */SI]
  set_false_path -setup -to [get_pins u_slice_*/scan_in*]
  set_input_delay {*}$outside -min 0.0 $test_inputs
  set_input_delay {*}$outside -max 0.0 $test_inputs
  set_input_delay {*}$fabric_outside -min 0.0 -add_delay $test_inputs
  set_input_delay {*}$fabric_outside -max 0.0 -add_delay $test_inputs
}

# scan chains, idle in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1000.0 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_outside -max 1000.0 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[9]}]

# resets
# Bound rst_core_n to one core period instead of timing it, because it only clears reset synchronizers, which release on their own clock, and enters the register file through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# Drop hold on rst_core_n, because the synchronizers take its edges at any phase.
set_false_path -hold -from [get_ports rst_core_n]
# Bound rst_fabric_n to one fabric period, because it only clears reset synchronizers as well.
set_max_delay -ignore_clock_latency 2500.0 -from [get_ports rst_fabric_n]
# Drop hold on rst_fabric_n, because its synchronizers take its edges at any phase.
set_false_path -hold -from [get_ports rst_fabric_n]

# clock crossings
# Bound fabric-to-core paths to one core period, because they end in a toggle synchronizer, in registers loaded only after it, or in a reset synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Drop hold on fabric-to-core paths, because the held data are stable for two core cycles before they are loaded.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Bound core-to-fabric paths to one core period, because status returns through the same kind of handshake.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Drop hold on core-to-fabric paths, because the held status is stable for two fabric cycles before it is loaded.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
