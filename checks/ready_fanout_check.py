#!/usr/bin/env python3
# snap_tready may reach only the port's own registers, never the pipeline directly

import argparse
import fnmatch
import sys

import design

PORT = "snap_tready"

# The registered TREADY: the output stage's stall and taken flops and each lane's stall
# copy, which drive the pipeline one cycle after the port, and the stream's valid flag.
REGISTERS = ("u_pipe.u_out_stage.stall*", "u_pipe.u_out_stage.taken*",
             "u_pipe.u_out_stage.snap_tvalid*", "u_pipe.g_lane*.u_lane.stall*")


def reached(gates, net):
    """Sequential cells and output ports that the net reaches through logic alone"""
    found, stack, seen = [], [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in gates.loads.get(net, []):
            if instance == "port":
                found.append((f"port {pin}", pin))
                continue
            cell = gates.cell(instance)
            if cell.sequential or cell.memory or cell.clock_gate:
                found.append((instance, pin))
                continue
            stack += [gates.net(instance, output) for output in cell.outputs
                      if gates.net(instance, output)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    cells = design.read_liberty(arguments.liberty)
    cells.update(design.macro_cells(design.read_lef(arguments.lef)[1]))
    gates = design.read_verilog(arguments.netlist, cells)
    if PORT not in gates.port_nets:
        raise design.CheckError(f"{arguments.netlist} has no port {PORT}")

    endpoints = reached(gates, gates.port_nets[PORT])
    allowed = [(instance, pin) for instance, pin in endpoints
               if any(fnmatch.fnmatchcase(instance, pattern) for pattern in REGISTERS)]
    others = [(instance, pin) for instance, pin in endpoints if (instance, pin) not in allowed]
    for instance, pin in sorted(allowed):
        print(f"pass  {PORT} -> {instance}/{pin}")
    if not allowed:
        print(f"FAIL  {PORT} reaches none of the output stage's registers")
    for instance, pin in sorted(others)[:20]:
        print(f"FAIL  {PORT} -> {instance}/{pin} without a register between")
    if others or not allowed:
        print(f"ready fan-out check FAILED: {PORT} reaches {len(others)} other endpoints "
              f"through logic ({arguments.netlist})")
        return 1
    print(f"ready fan-out check passed: {PORT} reaches only its {len(allowed)} registers "
          f"({arguments.netlist})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except design.CheckError as error:
        print(f"ready fan-out check FAILED: {error}")
        sys.exit(1)
