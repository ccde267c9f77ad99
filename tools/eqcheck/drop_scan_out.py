"""Copy a netlist with scan_out turned from an output port into a plain wire.

The reference has no scan_out, so the checker must not see it in the netlist either.
The chains' last flops still drive the wire, which other cells may read.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"module\s+vaa_top\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: vaa_top has no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[7:0\]\s+scan_out\s*;)", r"wire \1", text)
if count != 1:
    sys.exit(f"{source}: expected one declaration of scan_out, found {count}")
open(target, "w").write(text)
