"""Deliberate test bug: the core-ready synchronizer cleared by the APB reset to 'ready' again,
with the core's reset as its input, in a patched copy of vaa_top.sv, in place."""
import sys

path = sys.argv[1]
text = open(path).read()
fixed = """    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (1'b1),"""
released = """    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (rst_n),"""
if text.count(fixed) != 1:
    sys.exit(f"{path}: the core-ready synchronizer of ECO 3 is not there")
open(path, "w").write(text.replace(fixed, released))
