#!/usr/bin/env python3
# Scan chains of the layout as the testbench include that the shift simulation checks against

import argparse
import re
import sys

import design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the flow wrote")
    parser.add_argument("--log", help="the placement log with its chain counts")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--list", required=True, help="text list of each chain's flops to write")
    parser.add_argument("--instance", default="dut")
    arguments = parser.parse_args()

    cells = design.read_liberty(arguments.liberty)
    cells.update(design.macro_cells(design.read_lef(arguments.lef)[1]))
    layout = design.def_design(design.read_def(arguments.layout), cells)
    chains, faults = design.scan_chains(layout)
    if faults or not chains or not all(chains):
        raise design.CheckError(f"cannot trace the chains of {arguments.layout}: {faults or 'no chain'}")

    # The flow's own count of each chain
    if arguments.log:
        counts = {int(index): int(count) for index, count in
                  re.findall(r"Scan: chain (\d+) holds (\d+) flops", design.read_text(arguments.log))}
        traced = {index: len(chain) for index, chain in enumerate(chains)}
        if counts != traced:
            raise design.CheckError(f"the log counts {counts}, the layout holds {traced}")

    longest = max(len(chain) for chain in chains)
    lines = [f"localparam int CHAIN_COUNT = {len(chains)};",
             f"localparam int LONGEST = {longest};",
             "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(c)) for c in chains) + "};",
             "wire [LONGEST - 1:0] chain_state [CHAIN_COUNT];"]
    for index, chain in enumerate(chains):
        # Position 0, next to scan_in, is bit 0.
        bits = [f"{arguments.instance}.\\{flop} .Q" for flop in reversed(chain)]
        if len(chain) < longest:
            bits.insert(0, f"{longest - len(chain)}'b0")
        lines.append(f"assign chain_state[{index}] = {{\n    " + ",\n    ".join(bits) + "};")
    with open(arguments.include, "w") as include:
        include.write("\n".join(lines) + "\n")
    with open(arguments.list, "w") as listing:
        for index, chain in enumerate(chains):
            listing.writelines(f"{index} {position} {flop}\n" for position, flop in enumerate(chain))
    for index, chain in enumerate(chains):
        print(f"chain {index}: {len(chain)} flops, {chain[0]} to {chain[-1]}")


if __name__ == "__main__":
    try:
        main()
    except design.CheckError as error:
        print(f"scan chain list: {error}")
        sys.exit(1)
