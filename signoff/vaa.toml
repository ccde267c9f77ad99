# Sign-off configuration of the vaa block
include = "signoff/vaa.limits.toml"
design = "design.json"
patience = 3

# The specification's supply targets stand at the slow corner. 'make supply-corners' runs
# power and drop again at the typical and fast corners with -D power_corner.
[vars]
power_corner = "slow_1p08V_125C"

[files]
synth = "build/synth/vaa_top.v"
def = "build/flow/final.def"
gds = "build/flow/final_filled.gds"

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

# Faults of the block, each caught by the testbench or by one of our own checks
[[fault]]
patch = "tests/faults/coef_write_while_running.patch"
fails = "bench:run/test=coef,seed=1"

[[fault]]
patch = "tests/faults/overrun_stamp_at_acceptance.patch"
fails = "bench:run/test=overrun,seed=1"

[[fault]]
patch = "tests/faults/single_stage_reset_sync.patch"
fails = "bench:run/test=core_reset,seed=1"

[[fault]]
patch = "tests/faults/ready_without_port_reset.patch"
fails = "bench:run/test=core_reset,seed=1"

[[fault]]
patch = "tests/faults/presented_slot_without_taken.patch"
fails = "bench:run/test=backpressure,seed=1"

[[fault]]
name = "tlast_without_reset"
patch = "tests/faults/tlast_without_reset.patch"
command = "make check-xprop"
says = "XPROP FAIL snap_tlast is unknown"

[[fault]]
name = "bank_port_reset"
patch = "tests/faults/bank_port_reset.patch"
build = "make synth"
command = "make check-reset-fanin CHECK_NETLISTS=build/synth/vaa_top.v"
says = "RESET_B from rst_core_n"

# The architecture fixes the stall one cycle after the registered TREADY. A stall taken
# from the raw port keeps every beat and its order, so no run of the testbench sees it,
# and the fan-out check of the synthesized netlist catches it.
[[fault]]
name = "stall_from_raw_ready"
patch = "tests/faults/stall_from_raw_ready.patch"
build = "make synth"
command = "make check-ready-fanout CHECK_NETLISTS=build/synth/vaa_top.v"
says = "ready fan-out check FAILED"

# The layout is placed again from the changed pin file, so that the layout and the pin
# file agree and only the port order can show the swap.
[[fault]]
name = "swapped_south_pins"
patch = "tests/faults/swapped_south_pins.patch"
build = "make place"
needs = ["build/flow/placed.def"]
command = "make check-floorplan"
says = "the south pins leave the port list's order"

[[fault]]
name = "signal_routing_on_top_metal"
patch = "tests/faults/signal_routing_on_top_metal.patch"
needs = ["build/flow/placed.def"]
command = "make check-floorplan"
says = "the flow routes signals on Metal2-TopMetal1"

# TopMetal2 belongs to the top level. Only the fill is drawn again, from the routed GDS, so
# that no earlier stage runs in the fault's copy.
[[fault]]
name = "top_metal_fill_shape"
patch = "tests/faults/top_metal_fill_shape.patch"
build = "python3 flow/fill.py build/flow/final.gds build/flow/final_filled.gds"
needs = ["build/flow/final.gds", "build/flow/final.def", "build/views/vaa_top.lef"]
command = "make check-top-metal"
says = "1 TopMetal2 shape in cell vaa_top"
release = true

# A flop with its scan input left open already stops placement, so the dropped flop
# keeps its scan input and the chain goes on from the flop before it.
[[fault]]
name = "scan_flop_dropped"
patch = "tests/faults/scan_flop_dropped.patch"
build = "make place"
needs = ["build/flow/placed.v", "build/flow/placed.def"]
command = "make check-scan"
says = "forks or stops"

# Hand-off views as committed, against those that 'make views' builds
[[rebuilt]]
committed = "views/vaa_top.lef"
built = "build/views/vaa_top.lef"

[[rebuilt]]
committed = "views/vaa_top_slow.lib"
built = "build/views/vaa_top_slow.lib"

[[rebuilt]]
committed = "views/vaa_top_fast.lib"
built = "build/views/vaa_top_fast.lib"

[[rebuilt]]
committed = "views/vaa_func_slow.sdc"
built = "build/views/vaa_func_slow.sdc"

[[rebuilt]]
committed = "views/vaa_func_fast.sdc"
built = "build/views/vaa_func_fast.sdc"

[[rebuilt]]
committed = "views/vaa_shift_slow.sdc"
built = "build/views/vaa_shift_slow.sdc"

[[rebuilt]]
committed = "views/vaa_shift_fast.sdc"
built = "build/views/vaa_shift_fast.sdc"

[[rebuilt]]
committed = "views/vaa.pins"
built = "build/views/vaa.pins"
