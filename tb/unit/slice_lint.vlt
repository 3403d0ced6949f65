`verilator_config

// scan ports are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgu_slice.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgu_slice.sv" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgu_slice.sv" -match "*scan_in*"

// every unit imports the whole package
lint_off -rule UNUSEDPARAM -file "*rtl/mgu_pkg.sv"
