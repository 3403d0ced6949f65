# Unit top repair limits

# Hold every pin to the kit's 320 ps transition. The slice timing views set no
# limit on their inputs, so repair_design would leave the broadcasts to the
# eight slices unbuffered.
set_max_transition 320 [current_design]

# Free the test inputs for this step. Case analysis makes scan_en a constant,
# and repair_design would then leave its 25,000 loads on one driver.
unset_case_analysis [get_ports {scan_en test_mode}]
