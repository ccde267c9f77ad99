# Sign-off configuration of vaa140_eco3: ECO 3 on the routed database of vaa140_eco2, the
# core-ready synchronizer cleared by the core's reset, in metal alone
include = "signoff/vaa140.limits.toml"
design = "design_vaa140_eco3.json"
patience = 3

# The specification's supply targets stand at the slow corner. 'make supply-corners' runs
# power and drop again at the typical and fast corners with -D power_corner.
[vars]
power_corner = "slow_1p08V_125C"

[files]
synth = "build/vaa140_eco3/synth/vaa_top.v"
def = "build/vaa140_eco3/flow/final.def"
gds = "build/vaa140_eco3/flow/final_filled.gds"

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
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_core_ready_sync.stage1", "u_core_ready_sync.stage2"]
modes = ["func"]
reason = "the core's synchronized reset clears both flops of the core-ready synchronizer in pclk at once, so that APB refuses an access from the moment the core is in reset; they leave reset only through the synchronizer, whose first flop's data is tied high, so its release reaches the APB slave two pclk edges later"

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

# ECO 3 changes only connections of cells that stand where they stood, so the base layers,
# placement, clock tree, ports and pins are those of vaa140_eco2. The connections that change are
# the reset and data pins of the synchronizer, the input and output of the spare inverter
# and the two gates that read the synchronizer; the edit lists them in its record. The
# synthesized netlist is that of the ECO 2 level with the same change, made by
# eco/eco3_core_ready/synth_edit.tcl, since a new synthesis of the patched RTL rebuilds
# parts of the multipliers and their equivalence with the routed netlist stays undecided.
# rtl compares the routed netlist with the patched RTL itself.
[frozen]
start = "build/vaa140_eco2/flow/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["u_core_ready_sync.stage1*", "u_core_ready_sync.stage2*", "spare_c10_inv_2", "u_apb._084_", "u_cdc._0314_"]
reason = "the pins that ECO 3 moves to other nets, and the nets that they leave and join"

# Targets, set from the first trial route of the edit on the vaa140_eco2 database before the
# first sign-off of this level: 9 nets with new wiring (the six that the edit joined, two
# whose wiring lay over a moved pin, and the old data net of the first flop, which lost its
# wiring with its only sink), with a tenth over that. No cell is added, moved, removed or
# resized.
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
max = 10

# Faults special to ECO 3
# The ECO 2 database in place of this level's
[[fault]]
name = "eco_left_out"
build = "cp build/vaa140_eco2/flow/final.def build/vaa140_eco3/flow/final.def"
needs = ["build/vaa140_eco2/flow/final.def"]
fails = "equiv"

# The synchronizer cleared by the APB reset again, in the patched RTL
[[fault]]
name = "core_ready_from_apb_reset"
build = "python3 tests/faults/core_ready_from_apb_reset.py build/vaa140_eco3/source/rtl/vaa_top.sv"
fails = "bench"

# A cell of the start one site to the east
[[fault]]
name = "cell_moved"
build = "python3 tests/faults/move_one_cell.py build/vaa140_eco3/flow/final.def"
fails = "frozen"

# Hand-off views as committed, against those that 'make views' builds
[[rebuilt]]
committed = "views/vaa140_eco3/vaa_top.lef"
built = "build/vaa140_eco3/views/vaa_top.lef"

[[rebuilt]]
committed = "views/vaa140_eco3/vaa_top_slow.lib"
built = "build/vaa140_eco3/views/vaa_top_slow.lib"

[[rebuilt]]
committed = "views/vaa140_eco3/vaa_top_fast.lib"
built = "build/vaa140_eco3/views/vaa_top_fast.lib"

[[rebuilt]]
committed = "views/vaa140_eco3/vaa_func_slow.sdc"
built = "build/vaa140_eco3/views/vaa_func_slow.sdc"

[[rebuilt]]
committed = "views/vaa140_eco3/vaa_func_fast.sdc"
built = "build/vaa140_eco3/views/vaa_func_fast.sdc"

[[rebuilt]]
committed = "views/vaa140_eco3/vaa_shift_slow.sdc"
built = "build/vaa140_eco3/views/vaa_shift_slow.sdc"

[[rebuilt]]
committed = "views/vaa140_eco3/vaa_shift_fast.sdc"
built = "build/vaa140_eco3/views/vaa_shift_fast.sdc"

[[rebuilt]]
committed = "views/vaa140_eco3/vaa.pins"
built = "build/vaa140_eco3/views/vaa.pins"

[[rebuilt]]
committed = "views/vaa140_eco3/spares.txt"
built = "build/vaa140_eco3/views/spares.txt"
