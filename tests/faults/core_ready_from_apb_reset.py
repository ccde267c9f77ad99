"""Deliberate test bug: the core-ready synchronizer cleared by the APB reset to 'ready' again,
with the core's reset as its input, in a patched copy of vaa_top.sv, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
instance = re.compile(r"  vaa_sync( #\([^;]*?\))? u_core_ready_sync \(.*?\n  \);\n", re.S)
released = """  vaa_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (rst_n),
    .sync_out (core_ready)
  );
"""
found = instance.findall(text)
if len(found) != 1:
    sys.exit(f"{path}: no single core-ready synchronizer")
changed = instance.sub(lambda match: released, text)
if changed == text:
    sys.exit(f"{path}: the core-ready synchronizer is already in its released form")
open(path, "w").write(changed)
