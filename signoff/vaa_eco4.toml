# Sign-off configuration of vaa_eco4: ECO 4 on the routed database of vaa_eco3, the
# core-ready synchronizer as a plain two-flop synchronizer of the core's reset, in metal alone
include = "signoff/vaa.limits.toml"
design = "design_vaa_eco4.json"
patience = 3

# The specification's supply targets stand at the slow corner. 'make supply-corners' runs
# power and drop again at the typical and fast corners with -D power_corner.
[vars]
power_corner = "slow_1p08V_125C"

[files]
synth = "build/vaa_eco4/synth/vaa_top.v"
def = "build/vaa_eco4/flow/final.def"
gds = "build/vaa_eco4/flow/final_filled.gds"

# The kit's density rules are global rules of the chip, and TopMetal2's minimum can only be
# met by the chip's own TopMetal2, so the block's DRC runs without them. 'make density' runs
# them on the filled block alone, and the chip's DRC runs them with the block merged.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vaa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaa_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# Scan ports in functional mode, and every port in shift, a quarter period from the clock edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.13]
output_ns = [0.0, 2.13]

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
reason = "the core's reset state, sampled in pclk by a two-flop synchronizer with no reset of its own, so that APB answers an access in core reset with an error"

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

# ECO 4 changes only connections of cells that stand where they stood, so the base layers,
# placement, clock tree, ports and pins are those of vaa_eco3. The core's reset net moves from
# the synchronizer's reset pins to the first flop's data pin, and the tie-high net of ECO 3
# from that data pin to both reset pins. The synthesized netlist is that of the ECO 3 level
# with the same change, made by eco/eco4_core_ready_sync/synth_edit.tcl. rtl compares the
# routed netlist with the patched RTL itself.
[frozen]
start = "build/vaa_eco3/flow/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["u_core_ready_sync.stage1*", "u_core_ready_sync.stage2*"]
reason = "the pins that ECO 4 moves to other nets, and the nets that they leave and join"

# Targets, set from the first trial route of the edit on the vaa_eco3 database before the
# first sign-off of this level: 2 nets with new wiring (the core's reset net and the tie-high
# net), with a third over that. No cell is added, moved, removed or resized.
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
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# Faults special to ECO 4
# The ECO 3 database in place of this level's, once for the equivalence and once for the
# crossings, where the core's reset reaches the synchronizer's reset pins
[[fault]]
name = "eco_left_out"
build = "cp build/vaa_eco3/flow/final.def build/vaa_eco4/flow/final.def"
needs = ["build/vaa_eco3/flow/final.def"]
fails = "equiv"

[[fault]]
name = "core_ready_cleared_by_core_reset"
build = "cp build/vaa_eco3/flow/final.def build/vaa_eco4/flow/final.def"
needs = ["build/vaa_eco3/flow/final.def"]
fails = "crossings"

# The synchronizer cleared by the APB reset again, in the patched RTL
[[fault]]
name = "core_ready_from_apb_reset"
build = "python3 tests/faults/core_ready_from_apb_reset.py build/vaa_eco4/source/rtl/vaa_top.sv"
fails = "bench"

# A cell of the start one site to the east
[[fault]]
name = "cell_moved"
build = "python3 tests/faults/move_one_cell.py build/vaa_eco4/flow/final.def"
fails = "frozen"

# Hand-off views as committed, against those that 'make views' builds
[[rebuilt]]
committed = "views/vaa_eco4/vaa_top.lef"
built = "build/vaa_eco4/views/vaa_top.lef"

[[rebuilt]]
committed = "views/vaa_eco4/vaa_top_slow.lib"
built = "build/vaa_eco4/views/vaa_top_slow.lib"

[[rebuilt]]
committed = "views/vaa_eco4/vaa_top_fast.lib"
built = "build/vaa_eco4/views/vaa_top_fast.lib"

[[rebuilt]]
committed = "views/vaa_eco4/vaa_func_slow.sdc"
built = "build/vaa_eco4/views/vaa_func_slow.sdc"

[[rebuilt]]
committed = "views/vaa_eco4/vaa_func_fast.sdc"
built = "build/vaa_eco4/views/vaa_func_fast.sdc"

[[rebuilt]]
committed = "views/vaa_eco4/vaa_shift_slow.sdc"
built = "build/vaa_eco4/views/vaa_shift_slow.sdc"

[[rebuilt]]
committed = "views/vaa_eco4/vaa_shift_fast.sdc"
built = "build/vaa_eco4/views/vaa_shift_fast.sdc"

[[rebuilt]]
committed = "views/vaa_eco4/vaa.pins"
built = "build/vaa_eco4/views/vaa.pins"

[[rebuilt]]
committed = "views/vaa_eco4/spares.txt"
built = "build/vaa_eco4/views/spares.txt"
