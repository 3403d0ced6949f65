# Slice sign-off, ECO revision
include = "signoff/mgu_slice.limits.toml"
design = "designs/mgu_slice.json"

[vars]
base_results = "build/mgu_slice/results/asap7/mgu_slice/base"
results = "build/mgu_slice/results/asap7/mgu_slice/eco"

[files]
synth = "$base_results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO starts from the routed base slice, and every pin stays. The start
# is the base's DEF, written from the same database by the final report,
# since sign-off will not compare a database with an equal copy of itself,
# which is what the slice's ECO keeps while no budget changes.
[frozen]
start = "$base_results/6_final.def"
keep = ["logic", "clock_tree", "outline", "pins"]

# modes, each the base constraints followed by the ECO's own
[[mode]]
name = "func"
sdc = ["flow/sdc/mgu_slice_func.sdc", "eco/mgu_slice_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mgu_slice_shift.sdc"]

# Standard cells added, resized or moved, over the base's count
[[goal]]
figure = "eco_cells_changed_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03
# memories
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH after the floorplan, the clock gates' test enables are moved from a tie to scan_en there, and eight chains are stitched by location after global placement"

# The slice has a synchronous reset and no clock mux, so none of its logic
# depends on test mode. The port stays so that the slice keeps the test port
# list of the interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "nothing in the slice depends on test mode (synchronous reset, no clock mux); the port is part of the interface's test port list"

# partition budgets
# Every slice port is registered inside the slice, and on the top's side a
# port's path holds only wire and buffers up to the nearest spine register.
# That register may be up to 500 um away along the strip, which is 275 ps of
# buffered M6 at SS (55 ps per 100 um), plus about 60 ps of clock-to-output
# or setup and 30 ps of skew between the two trees: about 365 ps. The top
# keeps 45% of the period (400 ps) on each side and the slice the rest, from
# which it needs only a port buffer and its own wire of up to 200 um. A hold
# check sees the spine register directly at the pin, so the minimum is 0.
#
# slice_id is tied at the top, and cfg_op, cfg_half_valid and cfg_half_seg
# change only between queries or at a half's release, but they come from
# clk_core registers in the top like the spine ports. They are timed with the
# same budget rather than excepted, which costs nothing because each is
# registered at the slice's pin. cfg_restart is a one-cycle pulse and is a
# true single-cycle path. rst_core_n is synchronous in the slice and comes
# from the top's synchronizer on clk_core, so it is timed as data.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
