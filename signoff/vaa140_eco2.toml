# Sign-off configuration of vaa140_eco2, spare cells added to the routed database of vaa140_eco1
include = "signoff/vaa140.limits.toml"
design = "design_vaa140_eco2.json"
patience = 3

# The specification's supply targets stand at the slow corner. 'make supply-corners' runs
# power and drop again at the typical and fast corners with -D power_corner.
[vars]
power_corner = "slow_1p08V_125C"

[files]
synth = "build/vaa140_eco2/synth/vaa_top.v"
def = "build/vaa140_eco2/flow/final.def"
gds = "build/vaa140_eco2/flow/final_filled.gds"

# The kit's density rules are global rules of the chip, and TopMetal2's minimum can only be
# met by the chip's own TopMetal2, so the block's DRC runs without them. 'make density' runs
# them on the filled block alone, and the chip's DRC runs them with the block merged.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vaa140_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaa140_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# Scan ports in functional mode, and every port in shift, a quarter period from the clock edge
# (7.14 / 4 in func)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.785]
output_ns = [0.0, 1.785]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Power and drop with the workload's activity, fed at the TopMetal1 supply pins
[power]
mode = "func"
corner = "$power_corner"

# Driver and load at every port, as the constraints set them
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_gather.det_ready", "u_pipe.u_out_stage.snap_tvalid"]
modes = ["func"]
reason = "the port reset clears the stream handshake flops at once so that no transfer is accepted in reset; they leave reset only through the synchronized core reset, which holds their inputs low"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb.prdata", "u_apb.pready", "u_apb.pslverr"]
modes = ["func"]
reason = "the port reset clears the APB response flops at once; they leave reset only through the synchronized APB reset, which holds their inputs low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each sampled by its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "four-phase handshake levels between pclk and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_core_ready_sync.stage1"]
reason = "the core's reset state, sampled in pclk so that APB answers an access in core reset with an error"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.access_addr", "u_cdc.access_write", "u_cdc.access_wdata"]
reason = "APB address, direction and data, held while the request is up and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.done_rdata", "u_cdc.done_error"]
reason = "read data and error held by the core while the acknowledge is up and taken by APB only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so APB's byte offset within a word is ignored"

# The spares go into the routed database of vaa140_eco1 that make rebuilds. No cell of it moves.
# The tie nets and spare clock leaves are routed, with the nets whose wiring lay over a new
# pin, and each clock tree net that a spare clock buffer joins keeps its wiring and gains a
# branch from its driver. Every other net's wiring is held. The check files the new pins of
# those tree nets under the spare cells, so no tree net needs an exception of its own. The
# synthesized netlist is that of ECO 1's patched RTL, since the function does not change.
# Fill and decap cells carry no signal pin, so the check does not count them, and the run
# record lists those taken out.
[frozen]
start = "build/vaa140_eco1/flow/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "every spare cell, tie net and spare clock leaf is named spare_"

# Targets, set from the first trial route of the spares on the vaa140_eco1 database before the
# first sign-off of this level: 1,276 nets routed (the branches of the tree nets included),
# and no cell moved, removed or resized. As in ECO 1, a tenth is left over the trial for
# nets that the router opens next to the routed ones. Cells added are the plan's count,
# 1,961 (53 clusters of 37), of which the check counts 1,908, since the 53 antenna diodes
# are physical cells like fill.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
min = 1908
max = 1908

[[goal]]
figure = "nets_rerouted"
max = 1400

# Faults special to the spares
# A spare's output joined to a functional net
[[fault]]
name = "spare_output_joined"
build = "python3 tests/faults/spare_output_joined.py build/vaa140_eco2/flow/final.def"
fails = "frozen"

# A cell of release 1.3 taken out to make room for a cluster
[[fault]]
name = "cell_removed_for_spares"
build = "python3 tests/faults/cell_removed_for_spares.py build/vaa140_eco2/flow/final.def"
fails = "frozen"

# ECO 1's change left out: the grade's database without it
[[fault]]
name = "eco_left_out"
build = "cp build/vaa140/flow/final.def build/vaa140_eco2/flow/final.def"
needs = ["build/vaa140/flow/final.def"]
fails = "equiv"

# Hand-off views as committed, against those that 'make views' builds
[[rebuilt]]
committed = "views/vaa140_eco2/vaa_top.lef"
built = "build/vaa140_eco2/views/vaa_top.lef"

[[rebuilt]]
committed = "views/vaa140_eco2/vaa_top_slow.lib"
built = "build/vaa140_eco2/views/vaa_top_slow.lib"

[[rebuilt]]
committed = "views/vaa140_eco2/vaa_top_fast.lib"
built = "build/vaa140_eco2/views/vaa_top_fast.lib"

[[rebuilt]]
committed = "views/vaa140_eco2/vaa_func_slow.sdc"
built = "build/vaa140_eco2/views/vaa_func_slow.sdc"

[[rebuilt]]
committed = "views/vaa140_eco2/vaa_func_fast.sdc"
built = "build/vaa140_eco2/views/vaa_func_fast.sdc"

[[rebuilt]]
committed = "views/vaa140_eco2/vaa_shift_slow.sdc"
built = "build/vaa140_eco2/views/vaa_shift_slow.sdc"

[[rebuilt]]
committed = "views/vaa140_eco2/vaa_shift_fast.sdc"
built = "build/vaa140_eco2/views/vaa_shift_fast.sdc"

[[rebuilt]]
committed = "views/vaa140_eco2/vaa.pins"
built = "build/vaa140_eco2/views/vaa.pins"

[[rebuilt]]
committed = "views/vaa140_eco2/spares.txt"
built = "build/vaa140_eco2/views/spares.txt"
