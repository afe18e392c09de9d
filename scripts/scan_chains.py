#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist_reader import (Graph, NetlistError, find_instance, is_buffer, is_clock_gate, is_flop, is_inverter,
                            is_latch, is_mux2, is_scan_flop, kit_model_files, read_netlist, read_pin_directions)


class ScanError(Exception):
    pass


def pad_output(graph, pad):
    instance = find_instance(graph.netlist, pad)
    return graph.pin_net(instance, "p2c")


def pad_port(graph, instance):
    return graph.netlist.connections(instance).get("pad")


# output pad that a scan multiplexer drives, through buffers and delay cells only
def driven_pad(graph, instance):
    net = graph.pin_net(instance, "X")
    for _ in range(100):
        loads = graph.loads.get(net, [])
        pads = [load for load, _ in loads if graph.netlist.cell(load).startswith("sg13g2_IOPad")]
        if len(pads) == 1 and len(loads) == 1:
            return pads[0]
        if len(loads) != 1 or not is_buffer(graph.netlist.cell(loads[0][0])):
            raise ScanError(f"scan output {instance} does not reach exactly one pad")
        net = graph.pin_net(loads[0][0], "X")
    raise ScanError(f"scan output {instance} passes too many buffers")


# clock edge of every flop in test mode, where the test clock multiplexers select clk_core
class TestClock:
    def __init__(self, graph):
        self.graph = graph
        self.root = pad_output(graph, r"u_pad_clk_core")
        self.test_mode = pad_output(graph, r"u_pad_test_mode")
        self.cache = {}

    def falling(self, flop):
        return self.inversions(self.graph.pin_net(flop, "CLK"), flop) % 2 == 1

    # a latch opens on the falling edge when its gate is low while clk_core is low
    def opens_on_falling(self, latch):
        active_low = "GATE_N" in self.graph.netlist.connections(latch)
        gate = self.graph.pin_net(latch, "GATE_N" if active_low else "GATE")
        return (self.inversions(gate, latch) % 2 == 0) == active_low

    def inversions(self, net, flop):
        if net in self.cache:
            return self.cache[net]
        graph = self.graph
        path = []
        count = 0
        while net != self.root:
            if net in self.cache:
                count += self.cache[net]
                break
            path.append((net, count))
            driver = graph.driver(net)
            if driver is None:
                raise ScanError(f"clock of {flop} is undriven at net {net}")
            instance, pin = driver
            cell = graph.netlist.cell(instance)
            if is_buffer(cell) or is_inverter(cell):
                count += is_inverter(cell)
                net = graph.pin_net(instance, "A")
            elif is_clock_gate(cell):
                net = graph.pin_net(instance, "CLK")
            elif is_mux2(cell):
                select, _, parity = graph.source(graph.pin_net(instance, "S"))
                if select != self.test_mode:
                    raise ScanError(f"clock of {flop} passes multiplexer {instance}, which test_mode does not select")
                net = graph.pin_net(instance, "A0" if parity % 2 else "A1")
            else:
                raise ScanError(f"clock of {flop} comes from {cell} {instance}, not from clk_core in test mode")
            if len(path) > 10000:
                raise ScanError(f"clock loop at {net}")
        for visited, before in path:
            self.cache[visited] = count - before
        return count


def trace_chain(graph, index):
    netlist = graph.netlist
    scan_out = find_instance(netlist, rf"u_scan_mux_{index}([./]u_cell)?")
    scan_in = pad_output(graph, rf"u_pad_adc_data_{index}")
    net = graph.pin_net(scan_out, "A1")
    elements = []
    inversions = 0
    seen = set()
    while net != scan_in:
        driver = graph.driver(net)
        if driver is None:
            raise ScanError(f"chain {index} is broken at net {net} after {len(elements)} cells from the output")
        instance, pin = driver
        cell = netlist.cell(instance)
        if is_buffer(cell) or is_inverter(cell):
            inversions += is_inverter(cell)
            net = graph.pin_net(instance, "A")
        elif (is_scan_flop(cell) or is_latch(cell)) and pin in ("Q", "Q_N"):
            if instance in seen:
                raise ScanError(f"chain {index} passes {instance} twice")
            seen.add(instance)
            inversions += pin == "Q_N"
            elements.append(instance)
            net = graph.pin_net(instance, "D" if is_latch(cell) else "SCD")
        else:
            raise ScanError(f"chain {index} reaches {cell} {instance} pin {pin} "
                            f"after {len(elements)} cells from the output")
    elements.reverse()
    return elements, inversions % 2


# instances that a revision's patch connects, from its rows of instance, role, pin and net
def read_patch(path):
    instances = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields):
                raise ScanError(f"{path} line {number} is not instance, role, pin and net")
            instances.add(fields[0])
    if not instances:
        raise ScanError(f"{path} connects nothing")
    return instances


# chain order for the tester, from the scan input to the scan output
def write_order(path, netlist_path, graph, chains, cycles):
    netlist = graph.netlist
    lines = [
        f"# scan chains of {netlist.name}, written by scripts/scan_chains.py from {os.path.basename(netlist_path)}",
        "# chain position edge instance cell. Positions count flip-flops from 0 at the scan input, and edge is the",
        "# clk_core edge that shifts a flip-flop. A lock-up latch takes no position, and its edge is the clk_core",
        "# level at which it is open.",
    ]
    for index, (elements, inverted, stages) in enumerate(chains):
        scan_in = find_instance(netlist, rf"u_pad_adc_data_{index}")
        scan_out = driven_pad(graph, find_instance(netlist, rf"u_scan_mux_{index}([./]u_cell)?"))
        flops = sum(not latch for latch, _ in stages)
        lines.append(f"chain {index} in {pad_port(graph, scan_in)} {scan_in} out {pad_port(graph, scan_out)} "
                     f"{scan_out} flops {flops} latches {len(stages) - flops} cycles {cycles[index]} "
                     f"inverted {inverted}")
        position = 0
        for element, (latch, odd) in zip(elements, stages):
            if latch:
                edge, place = ("low" if odd else "high"), "-"
            else:
                edge, place = ("fall" if odd else "rise"), str(position)
                position += 1
            lines.append(f"{index} {place} {edge} {element} {netlist.cell(element)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# shift cycles
# time counts half periods, with rising edges at even times and falling edges at odd times. a bit applied after
# rising edge -1 is sampled at the scan output just before rising edge `cycles`. a flop takes it at its first edge
# after it arrives, and a lock-up latch passes it at once when open or else when it next opens.
def shift_cycles(stages):
    time = -2
    for latch, odd in stages:
        if not latch:
            time += 1
        if (time % 2 == 1) != odd:
            time += 1
    return time // 2 + 1


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched netlist",
                                     epilog="failing case: scan_chains.py on tests/cases/scan_small.v patched with "
                                            "tests/cases/scan_small_unbalanced.patch")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the chains' shift cycles and polarity for the testbench")
    parser.add_argument("--order", help="write every chain's pads, length and order for the tester")
    parser.add_argument("--patch", help="patch of a metal-only revision, whose spare flops join the chains")
    arguments = parser.parse_args()

    try:
        graph = Graph(read_netlist(arguments.netlist), read_pin_directions(kit_model_files()))
        patched = read_patch(arguments.patch) if arguments.patch else set()
        missing = sorted(patched - graph.netlist.instances.keys())
        if missing:
            raise ScanError(f"{len(missing)} instances of the patch are not in the netlist, first "
                            f"{', '.join(missing[:5])}")
        clock = TestClock(graph)
        traced = [trace_chain(graph, index) for index in range(arguments.chains)]
        chains = []
        for elements, inverted in traced:
            stages = []
            for element in elements:
                if is_latch(graph.netlist.cell(element)):
                    stages.append((True, clock.opens_on_falling(element)))
                else:
                    stages.append((False, clock.falling(element)))
            chains.append(([element for element in elements if not is_latch(graph.netlist.cell(element))],
                           inverted, stages))

        # A gate that scan_en does not open can stop a chain's clock in shift. The bank gates take scan_en
        # through an OR with the memory test, which opens them in shift all the same.
        scan_enable = pad_output(graph, r"u_pad_scan_en")

        def opened_by_scan_enable(net):
            source, driver, inversions = graph.source(net)
            if source == scan_enable:
                return inversions % 2 == 0
            if driver is None:
                return False
            cell = graph.netlist.cell(driver[0])
            if not (re.match(r"sg13g2_or\d_", cell) and inversions % 2 == 0
                    or re.match(r"sg13g2_nor\d_", cell) and inversions % 2 == 1):
                return False
            for pin in ("A", "B", "C", "D"):
                term = graph.pin_net(driver[0], pin)
                if term is None:
                    continue
                term_source, _, term_inversions = graph.source(term)
                if term_source == scan_enable and term_inversions % 2 == 0:
                    return True
            return False

        closed = []
        for name, (cell, _) in graph.netlist.instances.items():
            if is_clock_gate(cell) and not opened_by_scan_enable(graph.pin_net(name, "SCE")):
                closed.append(name)
        closed.sort()
    except (NetlistError, ScanError, OSError) as error:
        print(f"scan chains: FAIL, {error}")
        return 1

    faults = []
    print(f"{'chain':>5} {'flops':>6} {'falling':>8} {'latches':>8} {'inverted':>9} {'cycles':>7}  "
          f"first and last flop")
    cycles = []
    for index, (flops, inverted, stages) in enumerate(chains):
        cycles.append(shift_cycles(stages) if flops else 0)
        falling = [odd for latch, odd in stages if not latch]
        latches = sum(latch for latch, _ in stages)
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        print(f"{index:>5} {len(flops):>6} {sum(falling):>8} {latches:>8} {inverted:>9} {cycles[-1]:>7}  "
              f"{first}  {last}")
        if not flops:
            faults.append(f"chain {index} holds no flop")
        if any(falling[k + 1] and not falling[k] for k in range(len(falling) - 1)):
            faults.append(f"chain {index} has a falling-edge flop behind a rising-edge one")

    lengths = [len(flops) for flops, _, _ in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    if closed:
        faults.append(f"{len(closed)} clock gates without scan_en on SCE, first {', '.join(closed[:5])}")

    # An unused spare flop is held in reset with its clock low, and no chain may take one. A spare flop that the
    # patch uses is an ordinary flop.
    used = {name for name in patched if name.startswith("spare_") and is_flop(graph.netlist.cell(name))}
    chained = {flop for flops, _, _ in chains for flop in flops}
    outside = sorted(name for name, (cell, _) in graph.netlist.instances.items()
                     if is_flop(cell) and name not in chained and (name in used or not name.startswith("spare_")))
    if outside:
        faults.append(f"{len(outside)} flops in no chain, first {', '.join(outside[:5])}")
    spares_chained = sorted(name for name in chained if name.startswith("spare_") and name not in used)
    if spares_chained:
        faults.append(f"{len(spares_chained)} spare flops on a chain, first {', '.join(spares_chained[:5])}")
    print(f"scan chains: {len(chained)} flops in {arguments.chains} chains, lengths {min(lengths)} to {max(lengths)}")
    if arguments.patch:
        print(f"scan chains: {len(used & chained)} of the patch's {len(used)} spare flops on a chain")

    if arguments.order:
        try:
            order = [(elements, inverted, stages) for (elements, inverted), (_, _, stages) in zip(traced, chains)]
            write_order(arguments.order, arguments.netlist, graph, order, cycles)
        except (NetlistError, ScanError, OSError) as error:
            faults.append(f"no chain order written, {error}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={arguments.chains}\n")
            for index, (_, inverted, _) in enumerate(chains):
                handle.write(f"+cycles{index}={cycles[index]} +inverted{index}={inverted}\n")

    for fault in faults:
        print(f"scan chains: {fault}")
    if faults:
        print("scan chains: FAIL")
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
