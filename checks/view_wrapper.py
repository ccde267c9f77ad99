#!/usr/bin/env python3
# An empty top that holds the block once, with a top port for each of the block's ports

import re
import sys
from pathlib import Path


def block_ports(path, module):
    text = Path(path).read_text()
    found = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"{path} has no module {module}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", found.group(1), re.M)
    if not ports:
        raise ValueError(f"{path}: module {module} declares no ports")
    return ports


def main():
    if len(sys.argv) != 5:
        print("usage: view_wrapper.py NETLIST BLOCK TOP OUTPUT")
        return 1
    netlist, block, top, output = sys.argv[1:]
    try:
        ports = block_ports(netlist, block)
    except (OSError, ValueError) as error:
        print(f"view wrapper: {error}")
        return 1
    lines = [f"module {top} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {block} u_block (\n    {connections});", "endmodule", ""]
    Path(output).write_text("\n".join(lines))
    print(f"{output}: {top} with {len(ports)} ports around {block}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
