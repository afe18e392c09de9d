#!/usr/bin/env python3
import argparse
import collections
import sys

from netlist_reader import (Graph, NetlistError, find_instance, is_buffer, is_clock_gate, is_flop, is_inverter,
                            is_mux2, kit_model_files, module_prefix, read_netlist, read_pin_directions)


# a flop is gated when its clock passes a clock gate cell in functional mode, through buffers, inverters and the
# test clock multiplexers; a multiplexer on any other select counts as gated only if both inputs are
class FunctionalClock:
    def __init__(self, graph):
        self.graph = graph
        self.test_mode = graph.pin_net(find_instance(graph.netlist, r"u_pad_test_mode"), "p2c")
        self.cache = {}

    def gated(self, net):
        graph = self.graph
        path = []
        result = None
        while result is None:
            if net in self.cache:
                result = self.cache[net]
                break
            path.append(net)
            if len(path) > 10000:
                raise NetlistError(f"clock loop at {net}")
            driver = graph.driver(net)
            if driver is None:
                result = False
                break
            instance, _ = driver
            cell = graph.netlist.cell(instance)
            if is_clock_gate(cell):
                result = True
            elif is_buffer(cell) or is_inverter(cell):
                net = graph.pin_net(instance, "A")
            elif is_mux2(cell):
                select, _, parity = graph.source(graph.pin_net(instance, "S"))
                if select == self.test_mode:
                    net = graph.pin_net(instance, "A1" if parity % 2 else "A0")
                else:
                    result = self.gated(graph.pin_net(instance, "A0")) and self.gated(graph.pin_net(instance, "A1"))
            else:
                result = False
        for visited in path:
            self.cache[visited] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="share of flip-flops behind clock gates",
                                     epilog="failing case: scripts/clock_gate_share.py tests/cases/scan_small.v")
    parser.add_argument("netlist")
    parser.add_argument("--target", type=float, default=92.0, help="least share in percent")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance name that group the flops")
    arguments = parser.parse_args()

    try:
        graph = Graph(read_netlist(arguments.netlist), read_pin_directions(kit_model_files()))
        clock = FunctionalClock(graph)
        flops = [name for name, (cell, _) in graph.netlist.instances.items() if is_flop(cell)]
        ungated = [flop for flop in flops if not clock.gated(graph.pin_net(flop, "CLK"))]
        gates = [name for name, (cell, _) in graph.netlist.instances.items() if is_clock_gate(cell)]
    except (NetlistError, OSError) as error:
        print(f"clock gating: FAIL, {error}")
        return 1
    if not flops:
        print("clock gating: FAIL, no flip-flops in the netlist")
        return 1

    share = 100.0 * (len(flops) - len(ungated)) / len(flops)
    by_module = collections.Counter(module_prefix(flop, arguments.depth) for flop in ungated)
    totals = collections.Counter(module_prefix(flop, arguments.depth) for flop in flops)
    print(f"{'module':<28} {'ungated':>8} {'flops':>7}")
    for module, count in sorted(by_module.items(), key=lambda item: (-item[1], item[0])):
        print(f"{module:<28} {count:>8} {totals[module]:>7}")

    # gate count by unit, as the specification's clock gating table lists them
    gates_by_module = collections.Counter(module_prefix(gate, arguments.depth) for gate in gates)
    print(f"{'module':<28} {'gates':>8} {'flops':>7}")
    for module, count in sorted(gates_by_module.items()):
        print(f"{module:<28} {count:>8} {totals[module]:>7}")
    print(f"clock gates: {len(gates)}")
    print(f"clock gating: {len(flops) - len(ungated)} of {len(flops)} flops gated, {share:.2f}% "
          f"(target {arguments.target:.0f}%)")
    if share < arguments.target:
        print("clock gating: FAIL")
        return 1
    print("clock gating: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
