#!/usr/bin/env python3
# Every flop's asynchronous reset and set must come from its own clock domain

import argparse
import sys

import design
from reset_fanin_check import MODE, constants, sensitive_inputs

# Domain of each clock port, and of the ports that may reset a domain's flops directly
DOMAINS = {"clk_core": "clk_core", "rst_core_n": "clk_core", "pclk": "pclk", "presetn": "pclk"}
CLOCKS = ("clk_core", "pclk")

# Faults printed in full, with the rest counted
SHOWN = 100


class Netlist:
    """The gate netlist in functional mode, with the clock ports and reset sources of its nets"""

    def __init__(self, gates):
        self.gates = gates
        self.known = constants(gates)
        self.roots = {}
        self.sources = {}
        self.inputs = {}

    def constant(self, net):
        return net.startswith("const") or net in self.known

    def live_inputs(self, instance, pin):
        """The nets on a gate's inputs that can change its output in functional mode"""
        if (instance, pin) not in self.inputs:
            cell = self.gates.cell(instance)
            if pin not in cell.functions:
                raise design.CheckError(f"{instance} is a {cell.name}, whose {pin} has no function "
                                        "in Liberty")
            nets = [self.gates.net(instance, input_pin)
                    for input_pin in sensitive_inputs(self.gates, self.known, instance)]
            if None in nets:
                raise design.CheckError(f"{instance} has an input that is open or wider than one bit")
            self.inputs[instance, pin] = nets
        return self.inputs[instance, pin]

    def clock_roots(self, net, active=()):
        """What clocks a net: clock ports, or other ports and flops that would make it no clock"""
        if net is None:
            return {"an open pin"}
        if self.constant(net):
            return set()
        if net in self.roots:
            return self.roots[net]
        if net in active:
            raise design.CheckError(f"the clock net {net} lies on a combinational loop")
        instance, pin = self.gates.drivers.get(net, (None, None))
        if instance is None:
            roots = {f"undriven net {net}"}
        elif instance == "port":
            roots = {pin}
        else:
            cell = self.gates.cell(instance)
            if cell.clock_gate:
                roots = self.clock_roots(self.gates.net(instance, cell.clock), (*active, net))
            elif cell.sequential or cell.memory:
                roots = {instance}
            else:
                roots = set()
                for source in self.live_inputs(instance, pin):
                    roots |= self.clock_roots(source, (*active, net))
        self.roots[net] = roots
        return roots

    def domain(self, instance):
        """clk_core or pclk, or None for a flop clocked from neither or from both"""
        cell = self.gates.cell(instance)
        if cell.clock is None:
            return None
        roots = self.clock_roots(self.gates.net(instance, cell.clock))
        return next(iter(roots)) if len(roots) == 1 and roots <= set(CLOCKS) else None

    def reset_sources(self, net, active=()):
        """Each flop, SRAM or port that can change a net in functional mode, with the cells
        from it to the net"""
        if self.constant(net):
            return {}
        if net in self.sources:
            return self.sources[net]
        if net in active:
            raise design.CheckError(f"the reset net {net} lies on a combinational loop")
        instance, pin = self.gates.drivers.get(net, (None, None))
        if instance is None:
            found = {f"undriven net {net}": [net]}
        elif instance == "port":
            found = {pin: [pin]}
        else:
            cell = self.gates.cell(instance)
            if cell.sequential or cell.memory:
                found = {instance: [instance]}
            else:
                found = {}
                for source in self.live_inputs(instance, pin):
                    for origin, path in self.reset_sources(source, (*active, net)).items():
                        found.setdefault(origin, path + [instance])
        self.sources[net] = found
        return found


def source_domain(netlist, source, flop_domains):
    gates = netlist.gates
    if source in gates.masters:
        cell = gates.cell(source)
        if cell.memory:
            return None
        if cell.clock_gate:
            return netlist.domain(source)
        return flop_domains[source]
    return DOMAINS.get(source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    cells = design.read_liberty(arguments.liberty)
    cells.update(design.macro_cells(design.read_lef(arguments.lef)[1]))
    gates = design.read_verilog(arguments.netlist, cells)
    if not design.read_text(arguments.netlist).rstrip().endswith("endmodule"):
        raise design.CheckError(f"{arguments.netlist} ends before its endmodule")
    for port in (*DOMAINS, *MODE):
        if port not in gates.ports:
            raise design.CheckError(f"{arguments.netlist} has no port {port}")
    netlist = Netlist(gates)

    # Clock domains
    flops = sorted(instance for instance in gates.flops() if not gates.cell(instance).memory)
    flop_domains = {flop: netlist.domain(flop) for flop in flops}
    faults = []
    for flop in flops:
        if flop_domains[flop] is None:
            cell = gates.cell(flop)
            roots = netlist.clock_roots(gates.net(flop, cell.clock)) if cell.clock else set()
            reached = ", ".join(sorted(roots)) if roots else "nothing (a constant)"
            faults.append(f"{flop}: its clock {cell.clock} comes from {reached}")

    # Sources of each asynchronous pin
    cleared = {clock: 0 for clock in CLOCKS}
    for flop in flops:
        domain = flop_domains[flop]
        cell = gates.cell(flop)
        live = False
        for pin in cell.asynchronous:
            net = gates.net(flop, pin)
            if net is None:
                faults.append(f"{flop} ({domain}) {pin} is open")
                continue
            for source, path in sorted(netlist.reset_sources(net).items()):
                live = True
                origin = source_domain(netlist, source, flop_domains)
                if domain is None or origin == domain:
                    continue
                faults.append(f"{flop} ({domain}) {pin} from {origin or 'no domain'}: "
                              f"{' -> '.join(path)}")
        if live and domain:
            cleared[domain] += 1

    # Summary
    counts = {clock: sum(1 for flop in flops if flop_domains[flop] == clock) for clock in CLOCKS}
    for clock in CLOCKS:
        print(f"{clock:9s} {counts[clock]:6d} flops, {cleared[clock]:6d} with an asynchronous reset or set")
        if counts[clock] == 0:
            faults.append(f"no flop is clocked from {clock}")
    for fault in faults[:SHOWN]:
        print(f"FAIL  {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL  and {len(faults) - SHOWN} more")

    if faults:
        plural = "s" if len(faults) > 1 else ""
        print(f"reset domain check FAILED: {len(faults)} fault{plural} in {len(flops)} flops "
              f"({arguments.netlist})")
        return 1
    print(f"reset domain check passed: {len(flops)} flops, no reset crosses between clk_core and pclk "
          f"({arguments.netlist})")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except design.CheckError as error:
        print(f"reset domain check FAILED: {error}")
        sys.exit(1)
