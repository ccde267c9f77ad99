#!/usr/bin/env python3
# No flop that feeds an SRAM input may be cleared asynchronously from a reset port

import argparse
import itertools
import sys

import design

SRAM_INPUTS = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN")
RESET_PORTS = ("rst_core_n", "presetn")

# Functional mode. In test mode the reset synchronizers pass the port on purpose.
MODE = {"test_mode": 0, "scan_en": 0}


def evaluate(cell, pin, values):
    """The output's value when it does not depend on the unknown inputs, else None"""
    function = cell.functions[pin]
    unknown = [index for index, value in enumerate(values) if value is None]
    results = set()
    for guess in itertools.product((0, 1), repeat=len(unknown)):
        trial = list(values)
        for index, value in zip(unknown, guess):
            trial[index] = value
        results.add(function(*trial))
    return results.pop() if len(results) == 1 else None


def constants(gates):
    """Nets held at 0 or 1 in functional mode, by propagation from ports and tie cells"""
    known, queue = {}, []
    for port, value in MODE.items():
        if port in gates.port_nets:
            known[gates.port_nets[port]] = value
            queue.append(gates.port_nets[port])
    for instance in gates.masters:
        cell = gates.cell(instance)
        if cell.functions and not cell.inputs:
            for pin in cell.functions:
                net = gates.net(instance, pin)
                if net is not None:
                    known[net] = cell.functions[pin]()
                    queue.append(net)
    while queue:
        net = queue.pop()
        for instance, _ in gates.loads.get(net, []):
            if instance == "port" or not gates.cell(instance).functions:
                continue
            cell = gates.cell(instance)
            values = [value_of(gates, known, instance, pin) for pin in cell.inputs]
            for pin in cell.functions:
                output = gates.net(instance, pin)
                if output is not None and output not in known:
                    value = evaluate(cell, pin, values)
                    if value is not None:
                        known[output] = value
                        queue.append(output)
    return known


def value_of(gates, known, instance, pin):
    net = gates.net(instance, pin)
    if net is not None and net.startswith("const"):
        return int(net[-1])
    return known.get(net)


def sensitive_inputs(gates, known, instance):
    """Inputs of a gate that can change its output in functional mode"""
    cell = gates.cell(instance)
    values = [value_of(gates, known, instance, pin) for pin in cell.inputs]
    found = []
    for index, pin in enumerate(cell.inputs):
        if values[index] is not None:
            continue
        others = [other for other, value in enumerate(values) if value is None and other != index]
        for function in cell.functions.values():
            for guess in itertools.product((0, 1), repeat=len(others)):
                trial = list(values)
                for other, value in zip(others, guess):
                    trial[other] = value
                trial[index] = 0
                low = function(*trial)
                trial[index] = 1
                if function(*trial) != low:
                    found.append(pin)
                    break
            if pin in found:
                break
    return found


def fanin_flops(gates, nets):
    """Flops whose outputs reach the nets through combinational cells"""
    flops, stack, seen = set(), list(nets), set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("const"):
            continue
        seen.add(net)
        instance, _ = gates.drivers.get(net, ("port", None))
        if instance == "port":
            continue
        cell = gates.cell(instance)
        if cell.sequential or cell.memory:
            if not cell.clock_gate and not cell.memory:
                flops.add(instance)
            continue
        stack += [gates.net(instance, pin) for pin in cell.inputs if gates.net(instance, pin)]
    return flops


def reset_path(gates, known, net):
    """The cells from a reset port to the net in functional mode, or None"""
    previous, stack = {net: None}, [net]
    while stack:
        net = stack.pop()
        instance, port = gates.drivers.get(net, (None, None))
        if instance == "port":
            if port in RESET_PORTS:
                path = []
                while net is not None:
                    path.append(net)
                    net = previous[net]
                return [port] + [gates.drivers[step][0] for step in path[1:]]
            continue
        if instance is None or gates.cell(instance).sequential or gates.cell(instance).memory:
            continue
        for pin in sensitive_inputs(gates, known, instance):
            source = gates.net(instance, pin)
            if source and source not in previous and not source.startswith("const"):
                previous[source] = net
                stack.append(source)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    cells = design.read_liberty(arguments.liberty)
    cells.update(design.macro_cells(design.read_lef(arguments.lef)[1]))
    gates = design.read_verilog(arguments.netlist, cells)
    for port in RESET_PORTS + tuple(MODE):
        if port not in gates.ports:
            raise design.CheckError(f"{arguments.netlist} has no port {port}")
    srams = sorted(instance for instance in gates.masters if gates.cell(instance).memory)
    if not srams:
        raise design.CheckError(f"{arguments.netlist} holds no SRAM")
    known = constants(gates)

    failed, flops_seen = 0, set()
    for sram in srams:
        missing = [pin for pin in SRAM_INPUTS if pin not in gates.pins[sram]]
        if missing:
            raise design.CheckError(f"{sram} has no {', '.join(missing)}")
        nets = [net for pin in SRAM_INPUTS for net in gates.pins[sram][pin]]
        flops = fanin_flops(gates, nets)
        flops_seen |= flops
        faults = []
        for flop in sorted(flops):
            for pin in gates.cell(flop).asynchronous:
                net = gates.net(flop, pin)
                path = reset_path(gates, known, net) if net else None
                if path:
                    faults.append(f"{flop}/{pin} from {' -> '.join(path)}")
        if not flops:
            print(f"FAIL  {sram}: no flop found in the fan-in of its inputs")
            failed += 1
        elif faults:
            print(f"FAIL  {sram}: {len(faults)} of {len(flops)} flops in the fan-in are reset from a port")
            for fault in faults[:10]:
                print(f"        {fault}")
            failed += 1
        else:
            print(f"pass  {sram}: {len(nets)} input pins, {len(flops)} flops in the fan-in, "
                  "none reset from a port")

    if failed:
        print(f"reset fan-in check FAILED: {failed} of {len(srams)} SRAMs ({arguments.netlist})")
        return 1
    print(f"reset fan-in check passed: {len(srams)} SRAMs, {len(flops_seen)} flops ({arguments.netlist})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except design.CheckError as error:
        print(f"reset fan-in check FAILED: {error}")
        sys.exit(1)
