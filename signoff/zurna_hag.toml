include = "signoff/zurna_hag.limits.toml"
design = "design.json"
patience = 4

# the build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/synth/zurna_hag.v"
def = "$build/final/zurna_hag.def"
gds = "$build/final/zurna_hag.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-flop reset_sync on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode each reset reaches its registers straight from the port, which the tester holds high while it shifts"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.acknowledge_level"]
reason = "the request and acknowledge levels each pass a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_hold", "u_reg_bridge.address_hold", "u_reg_bridge.wdata_hold", "u_reg_bridge.rdata_hold"]
reason = "held from the request edge until the level falls, and read only after the synchronized level"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores byte address bits 1:0 (Zurna-HAG interface, Ports)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The exit check of the cell list, which must fail on a routed design that holds a removed cell
[[fault]]
name = "removed_cell"
build = "python3 tests/faults/plant_removed_cell.py build/final/zurna_hag.def"
command = "make -s check-cells"
says = "outside the approved list"
needs = ["build/final/zurna_hag.def"]

# hand-off views, committed under views/ and built by make handoff
[[rebuilt]]
committed = "views/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$build/handoff/*.sdc"

[[rebuilt]]
committed = "views/*.csv"
built = "$build/handoff/*.csv"

[decks]
extra_rules = false

# The layout uses the kit's technology LEF, whose via rules the flow's platform LEF names differently.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$build/lib/approved.lef"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
