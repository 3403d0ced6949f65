# Merge-and-gather slice: the hardened partition, placed eight times in the unit
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.2 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at 52% utilization: 4,500 um2 of placed cells and taps and 3,979 um2
# of SRAMs give a core of 16,306 um2, and the 2.16 um core margin adds 597 um2.
[[goal]]
figure = "die_area_um2"
max = 16900
