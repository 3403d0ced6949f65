# Merge-and-gather unit: the top level, which holds eight copies of the slice
kind = "block"
kit = "asap7"
# Planned size taken from the frozen RTL's synthesis at QUEUE_DEPTH 4 (79,891 cells).
# The first estimate of 16,000 left out the crossbars' credit slots and the result lanes' buffers.
cells = 80000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# AHB-Lite register port, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Page fill, from the DMA block on the south edge
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Every other port: list input and result at 40% of their clock
# This entry names no mode, so that a later, tighter entry for one interface is put ahead of it.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained throughput on the evenly banked workload
[[goal]]
figure = "bench_input_positions_per_kcycle"
min = 8000

[[goal]]
figure = "bench_gathered_rows_per_kcycle"
min = 8000
