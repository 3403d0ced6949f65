# Hold buffers for repair

# Free the HB delay cells
# The platform bars every *xp* cell, the HB delay buffers too. Hold repair
# needs thousands of buffers on scan links and SRAM inputs, and one HB cell
# does the work of several BUFx2.
unset_dont_use [get_lib_cells *HB*xp67_ASAP7_75t_L]
