# Unit top sign-off, ECO revision
include = "signoff/mgu_top.limits.toml"
design = "design.json"
patience = 3

[vars]
base_results = "build/mgu_top/results/asap7/mgu_top/base"
results = "build/mgu_top/results/asap7/mgu_top/base_eco"
slice_views = "build/mgu_top/slice_views"
slice_results = "build/mgu_slice/results/asap7/mgu_slice/eco"

[files]
synth = "$base_results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO starts from the routed base top. The result pins move, so the pins
# and their order are not kept.
[frozen]
start = "$base_results/6_final.odb"
keep = ["logic", "clock_tree", "outline"]

# modes, each the base constraints followed by the ECO's own
[[mode]]
name = "func"
sdc = ["flow/sdc/mgu_top_func.sdc", "eco/mgu_top_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mgu_top_shift.sdc", "eco/mgu_top_eco_shift.sdc"]

# List input and list_tready at half the core period
[[timing.port]]
name = "list_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Standard cells added, resized or moved, over the base's count
[[goal]]
figure = "eco_cells_changed_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.15

# hardened slice, placed eight times
[[macro]]
name = "mgu_slice"
lef = "$slice_views/mgu_slice.lef"
gds = "$slice_results/6_final.gds"
lib = { slow = "$slice_views/mgu_slice_slow.lib", typical = "$slice_views/mgu_slice_typical.lib", fast = "$slice_views/mgu_slice_fast.lib" }

# memories inside the slice
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after placement, chains 8 and 9 through the top's own core and fabric registers"

# register file ports that the design does not use
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word transfers are taken, so the byte address bits are ignored; htrans[1] alone tells an active transfer from IDLE and BUSY; QUERY_OP[2:0] is the only writable field"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read data bits 31:16 come only from the ID register (0x4D47_5501), and these bits are 0 in it"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
to = ["u_core_reset.u_sync.stages", "u_fabric_reset.stages", "u_core_seen.stages", "u_fabric_link_reset.stages", "u_core_link_reset.stages", "u_list_gate.u_sync.stages", "u_fill_gate.u_sync.stages", "u_result_gate.u_sync.stages", "u_ahb_gate.u_sync.stages"]
modes = ["func"]
reason = "outside pins, asserted asynchronously, that clear only the stages of these reset synchronizers; each is released after two edges of its own clock, and its output serves only as a reset: the core tree and both link ends sample it once more before it resets a register, the register file takes it as its synchronous reset and reads the core reset from one register on clk_fabric that samples u_core_seen, and the port gates close their handshakes with it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in test mode each reset synchronizer passes its pin straight through, so the pins reach the registers and the link resets combinationally, and the tester holds both resets released while it shifts"

[[crossing]]
scheme = "reset"
from = ["u_fabric_link_reset.stages"]
to = ["u_core_link_reset.stages"]
modes = ["func"]
reason = "the fabric end of the configuration link also holds the core end in reset, through the core end's own synchronizer"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_link.request", "u_config_link.acknowledge", "u_status_link.request", "u_status_link.acknowledge"]
reason = "toggle request and acknowledge of the two handshakes, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_link.held", "u_status_link.held"]
reason = "held data, loaded in the receiving domain only when the synchronized request differs from the acknowledge, two cycles after the data settled"
