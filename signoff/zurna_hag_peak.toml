# Sign-off of the release 1.2 ECO. It runs at commit 98935d4 with that commit's Makefile (make
# signoff-1.2), on the ECO layout that make peak-flow builds there. Later sources already hold the
# ECO's patches, so it no longer runs on them.
include = "signoff/zurna_hag.limits.toml"
name = "zurna_hag-peak"
design = "$build/peak/src/design.json"
patience = 4

# the build folder, which -D build=FOLDER moves
[vars]
build = "build"

# Release 1.2 is release 1.1 with output_peak, made as an ECO on the final layout of release 1.1. The
# netlist is the patched RTL synthesized again, from which the ECO copies the changed registers' cones.
[files]
synth = "$build/peak/synth/zurna_hag.v"
def = "$build/peak/final/zurna_hag.def"
gds = "$build/peak/final/zurna_hag.gds"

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

# The ECO keeps every cell of release 1.1 where it was, and removes only the gates and buffers of the
# old read multiplexer of core_rdata bits 9:0, which drive nothing once those registers read the new
# cone. The stage would also remove an antenna diode left on a dead net; this ECO left none. Fill, which the ECO also removes and places again, is not counted
# by the check. The names are the ones that the ECO stage writes to build/peak/patch/removed.txt, and
# scripts/frozen_except.py copies them in between the two marker lines.
[frozen]
start = "$build/final/zurna_hag.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "gates and buffers of the old read multiplexer of core_rdata bits 9:0, which drive nothing after the ECO and are removed"
# removed cells, written by scripts/frozen_except.py
except = [
  "_165302_",
  "_165314_",
  "_165335_",
  "_166877_",
  "_166878_",
  "_178689_",
  "_178690_",
  "_178691_",
  "_182265_",
  "_182287_",
  "_184046_",
  "_184047_",
  "_184048_",
  "_184105_",
  "_184106_",
  "_184107_",
  "_188875_",
  "_188877_",
  "_188878_",
  "_188879_",
  "_188881_",
  "_188884_",
  "_188983_",
  "_188985_",
  "_188986_",
  "_188987_",
  "_188991_",
  "_188993_",
  "_188994_",
  "_189007_",
  "_189009_",
  "_189070_",
  "_189071_",
  "_189074_",
  "_189143_",
  "_189149_",
  "_189150_",
  "_189151_",
  "_189152_",
  "_189264_",
  "_189271_",
  "_189280_",
  "_189373_",
  "_189379_",
  "_189472_",
  "_189473_",
  "_189475_",
  "_189487_",
  "_189488_",
  "_189564_",
  "_189613_",
  "_192417_",
  "_192418_",
  "_192421_",
  "_192423_",
  "_195941_",
  "_195942_",
  "_195943_",
  "_197020_",
  "_200207_",
  "_200242_",
  "_200243_",
  "_200244_",
  "_200256_",
  "_200257_",
  "_200258_",
  "_200259_",
  "_200262_",
  "_200324_",
  "_200325_",
  "_200364_",
  "_200373_",
  "_200374_",
  "_200422_",
  "_200442_",
  "_200453_",
  "_203014_",
  "_203082_",
  "_203462_",
  "_203795_",
  "_203796_",
  "_208320_",
  "_208321_",
  "_208341_",
  "_208356_",
  "_208666_",
  "_208925_",
  "_208959_",
  "_208964_",
  "_208966_",
  "_209094_",
  "_212644_",
  "_212645_",
  "_212943_",
  "_212944_",
  "_212947_",
  "_212948_",
  "_213073_",
  "_213192_",
  "_214585_",
  "_214677_",
  "_214678_",
  "_214794_",
  "_214811_",
  "_214812_",
  "_214818_",
  "_214819_",
  "_214825_",
  "_214826_",
  "_215028_",
  "_215131_",
  "_215132_",
  "_215133_",
  "_215533_",
  "_216480_",
  "_216481_",
  "_219872_",
  "_219904_",
  "_222065_",
  "_222066_",
  "_224619_",
  "_224620_",
  "_227017_",
  "_227018_",
  "fanout5055",
  "fanout5524",
  "rebuffer42167",
  "remap100366",
  "remap117021",
  "remap125599",
  "remap126853",
  "remap127192",
  "remap127193",
  "remap127194",
  "remap127795",
  "remap129972",
  "remap130646",
  "remap130647",
  "remap130648",
  "remap130649",
  "remap130662",
  "remap130663",
  "remap131170",
  "remap131173",
  "remap131176",
  "remap131177",
  "remap131178",
  "remap131179",
  "remap131291",
  "remap131954",
  "remap132440",
  "remap132891",
  "remap132895",
  "remap133367",
  "remap133368",
  "remap34551",
  "remap34552",
  "remap34562",
  "remap34994",
  "remap89010",
  "remap90329",
  "remap92448",
  "remap93800",
  "remap96772",
  "remap96773",
  "remap96777",
  "remap96782",
  "remap97071",
  "remap97072",
  "remap97423",
  "remap97432",
  "remap97526",
  "remap98005",
  "remap98423",
  "remap98424",
  "remap99244",
  "remap99245",
  "remap99299",
]
# end of removed cells

# Goals of the ECO, derived in runs/013
# No start cell moves. The cells added are at most the 381 cells of the copied cones, the 3,822 spare
# and tie cells, 4 new clock and reset leaves, and one repair buffer for each cone cell. The nets routed
# again are at most twice the 1,725 that the ECO stage routes itself, because the router rips up
# neighbours of new cells to make room.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 4588

[[goal]]
figure = "cells_removed"
max = 178

[[goal]]
figure = "nets_rerouted"
max = 3450

# The exit check of the cell list, which must fail on a routed ECO layout that holds a removed cell
[[fault]]
name = "removed_cell"
build = "python3 tests/faults/plant_removed_cell.py build/peak/final/zurna_hag.def"
command = "make -s check-cells CELLS_INPUT=build/peak/final/zurna_hag.def"
says = "outside the approved list"
needs = ["build/peak/final/zurna_hag.def"]

# hand-off views of release 1.2, committed under views/release-1.2 and built by make peak-handoff
[[rebuilt]]
committed = "views/release-1.2/*.lef"
built = "$build/peak/handoff/*.lef"

[[rebuilt]]
committed = "views/release-1.2/*.lib"
built = "$build/peak/handoff/*.lib"

[[rebuilt]]
committed = "views/release-1.2/*.sdc"
built = "$build/peak/handoff/*.sdc"

[[rebuilt]]
committed = "views/release-1.2/*.csv"
built = "$build/peak/handoff/*.csv"

[decks]
extra_rules = false

# The layout uses the kit's technology LEF, whose via rules the flow's platform LEF names differently.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$build/lib/approved.lef"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
