#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import subprocess
import sys
import time

from power_report import (CLOCK_UNITS, UNITS, Layout, ReportError, list_table, milliwatts, name_key, plain, read_table,
                          summarize, total, unit_of)

NET_HEADER = ["net", "toggles_per_s", "duty", "pin_cap_f", "wire_cap_f"]
PLACEMENT_HEADER = ["instance", "cell", "x_um", "y_um"]
SLACK_HEADER = ["instance", "pin", "direction", "slack_ns"]
ACTIVITY_KEYS = ["step", "layout", "parasitics", "liberty", "period_ns", "workload", "activity", "window_ns",
                 "nets_read", "nets"]
LAYOUT_KEYS = ["step", "layout", "parasitics", "liberty", "period_ns", "placed", "slacks"]

DATAPATH_UNITS = {"channelizer", "fft", "power", "spectral", "detector", "framer"}
DETECTION_UNITS = {"labeler", "events"}
UNIT_GATE = re.compile(r"u_core\.u_gate_\w+\.u_cell$")
GATE_FAMILY = re.compile(r"(g_word|g_entry|g_group|g_half|entry)\[\d+\]")

# a rarely loaded bank is one whose busiest bit changes at under this share of the unit's sample rate
RARE_SHARE = 0.1
CONTROL_RARE = 0.05

# a gate of its own pays only for a bank of at least this many bits
MIN_BANK_BITS = 4

FANOUT_LIMIT = 8
DIAMETERS_UM = (60, 100, 150)
CHOSEN_DIAMETER_UM = 100
WORD_GROUP = 4

# label, product registers, valid of one cycle a sample, identity flag, operands swapped by the slot phase
PRODUCT_GROUPS = (
    [(f"twiddle {s}", rf"u_core\.u_fft\.g_twiddle\[{s}\]\.g_general\.u_twiddle\.product_[ab]\[",
      f"u_core.u_fft.g_twiddle[{s}].g_general.u_twiddle.second",
      f"u_core.u_fft.g_twiddle[{s}].g_general.u_twiddle.identity", True) for s in range(1, 7)]
    + [(f"twiddle {s} (constants)", rf"u_core\.u_fft\.g_twiddle\[{s}\]\.g_fixed\.u_twiddle\.product\[",
        f"u_core.u_fft.g_twiddle[{s}].g_fixed.u_twiddle.second", None, True) for s in (7, 8)]
    + [("channelizer taps", r"u_core\.u_channelizer\.product\[\d\]\[", "u_core.u_channelizer.valid2", None, True),
       ("power squarer", r"u_core\.u_power\.square\[", "u_core.u_power.valid1", None, False)])

# registers that take the products onward every cycle, gated with the products
PRODUCT_FOLLOWERS = r"u_core\.u_channelizer\.pair_(low|high)\["


def log(message):
    print(f"power baseline: {message}", file=sys.stderr)


def read_facts(path, keys):
    if not path.is_file():
        raise ReportError(f"no file {path}")
    facts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1]:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        facts[fields[0]] = fields[1]
    missing = [key for key in keys if key not in facts]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}, so the dump is incomplete")
    return facts


def same_inputs(first, second, keys, where):
    for key in keys:
        if first[key] != second[key]:
            raise ReportError(f"{where}: {key} is {second[key]}, the power report's dump has {first[key]}")


class Activity:
    def __init__(self, dump_dir, workload, power_facts):
        self.facts = read_facts(dump_dir / f"{workload}.facts.tsv", ACTIVITY_KEYS)
        same_inputs(power_facts, self.facts, ("layout", "parasitics", "activity", "liberty"), workload)
        if abs(float(self.facts["window_ns"]) - float(power_facts["window_ns"])) > 1.0:
            raise ReportError(f"{workload}: window {self.facts['window_ns']} ns against {power_facts['window_ns']} ns")
        rows = read_table(dump_dir / f"{workload}.nets.tsv", NET_HEADER, numeric=(1, 2, 3, 4))
        if len(rows) != int(self.facts["nets"]):
            raise ReportError(f"{workload}.nets.tsv holds {len(rows)} nets, {self.facts['nets']} written")
        self.period = float(self.facts["period_ns"]) * 1e-9
        self.window = float(self.facts["window_ns"]) * 1e-9
        self.cycles = self.window / self.period
        self.voltage = float(power_facts["voltage_v"])
        self.nets = {plain(net): (density, duty, pin_cap, wire_cap) for net, density, duty, pin_cap, wire_cap in rows}

    def figures(self, net):
        key = plain(net)
        if key not in self.nets:
            raise ReportError(f"no activity for net {key}")
        return self.nets[key]

    def toggles(self, net):
        return self.figures(net)[0] * self.period

    def duty(self, net):
        return self.figures(net)[1]


class Register:
    __slots__ = ("name", "unit", "bank", "enable", "gate", "edges", "changes", "pin_w", "power", "leaf_w",
                 "read_macro")


def bank_of(name):
    bank = re.sub(r"\$_.*$", "", name)
    bank = re.sub(r"\[\d+\]$", "", bank)
    return GATE_FAMILY.sub(r"\1[*]", bank)


def family_of(bank):
    family = re.sub(r"(g_twiddle|g_flops|g_tap|product)\[\d\]", r"\1[*]", bank)
    family = re.sub(r"u_stage\d", "u_stage*", family)
    return family.removeprefix("u_core.")


def gate_family(gate):
    return GATE_FAMILY.sub(r"\1[*]", gate).removeprefix("u_core.").removesuffix(".u_cell")


def unit_label(unit):
    return UNITS.get(unit, (unit,))[0]


class Workload:
    def __init__(self, layout, activity):
        self.layout = layout
        self.activity = activity
        self.name = layout.facts["workload"]
        self.groups, _, self.attributed = summarize(layout)
        self.cells_w = self.attributed - float(layout.facts["macro_total_w"]) - float(layout.facts["pad_total_w"])
        self.registers = {}
        for name, kind in layout.kind.items():
            if kind == "register":
                register = self.register(name)
                if register is not None:
                    self.registers[name] = register

    def net_of(self, instance, pin):
        for name, net in self.layout.inputs.get(instance, []) + self.layout.outputs.get(instance, []):
            if name == pin:
                return net
        return None

    def clock_net(self, instance):
        cell = self.layout.cell[instance]
        for pin, net in self.layout.inputs.get(instance, []):
            if self.layout.pins[cell].get(pin, ("", False, False))[1]:
                return net
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout.loads.get(net, [])
                if instance == "-" or self.layout.kind[instance] != "physical"]

    def register(self, name):
        layout = self.layout
        clock_net = self.clock_net(name)
        if clock_net is None:
            return None
        register = Register()
        register.name = name
        key = name_key(name) or "top"
        register.unit = unit_of(key)
        register.bank = bank_of(name)
        register.enable = bool(re.search(r"\$_DFFE_", name))
        register.gate = layout.upper_gate.get(name)
        register.edges = self.activity.toggles(clock_net) / 2.0
        register.changes = max([self.activity.toggles(net) for pin, net in layout.outputs.get(name, [])
                                if pin in ("Q", "Q_N")] or [0.0])
        register.power = layout.power[name]
        register.pin_w = register.power[3]
        register.leaf_w = 0.0
        drivers = layout.drivers.get(clock_net, [])
        if len(drivers) == 1 and drivers[0][0] in layout.clock_cells and layout.kind[drivers[0][0]] == "logic":
            register.leaf_w = total(layout.power[drivers[0][0]]) / max(1, len(self.loads(clock_net)))
        register.read_macro = self.read_source(name)
        return register

    def read_source(self, name):
        net = self.net_of(name, "D")
        for _ in range(8):
            drivers = self.layout.drivers.get(net, []) if net else []
            if len(drivers) != 1 or drivers[0][0] == "-":
                return None
            instance, pin = drivers[0]
            kind = self.layout.kind[instance]
            if kind == "macro":
                return instance if pin.startswith("A_DOUT") else None
            if kind != "logic" or not re.match(r"sg13g2_(buf|dlygate)", self.layout.cell[instance]):
                return None
            net = self.net_of(instance, "A")
        return None

    @staticmethod
    def sample_net(register):
        unit = register.unit
        if unit == "fft":
            parts = (name_key(register.name) or "").split("/")
            stage = parts[1] if len(parts) > 1 else "io"
            if stage == "io":
                return "u_core.u_channelizer.ch_valid"
            if int(stage) <= 3:
                return f"u_core.u_fft.u_stage{stage}.advance"
            return f"u_core.u_fft.g_flops[{stage}].u_stage.advance"
        return {"channelizer": "u_core.u_channelizer.valid1", "power": "u_core.u_power.valid1",
                "spectral": "u_core.u_power.pwr_valid", "detector": "u_core.u_power.pwr_valid",
                "framer": "u_core.u_power.pwr_valid"}.get(unit)

    def sample_duty(self, register):
        net = self.sample_net(register)
        return self.activity.duty(net) if net else None

    # exclusive cones

    def exclusive_cone(self, targets):
        layout = self.layout
        cone = set()
        stack = [self.net_of(instance, pin) for instance, pin in targets]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for driver, _ in layout.drivers.get(net, []):
                if driver != "-" and layout.kind[driver] == "logic" and driver not in layout.clock_cells:
                    if driver not in cone:
                        cone.add(driver)
                        stack.extend(net for _, net in layout.inputs.get(driver, []))
        changed = True
        while changed:
            changed = False
            for cell in list(cone):
                for _, net in layout.outputs.get(cell, []):
                    if any(load not in cone and (load, pin) not in targets for load, pin in self.loads(net)):
                        cone.discard(cell)
                        changed = True
                        break
        return cone

    def cell_power(self, cells):
        return sum(total(self.layout.power[cell]) for cell in cells)

    def net_toggles(self, cells):
        values = [self.activity.toggles(net) for cell in cells for _, net in self.layout.outputs.get(cell, [])]
        return sum(values) / len(values) if values else 0.0


def read_layout_dump(dump_dir, power_facts):
    facts = read_facts(dump_dir / "layout.facts.tsv", LAYOUT_KEYS)
    same_inputs(power_facts, facts, ("layout", "parasitics"), "layout step")
    placement = read_table(dump_dir / "placement.tsv", PLACEMENT_HEADER, numeric=(2, 3))
    if len(placement) != int(facts["placed"]):
        raise ReportError(f"placement.tsv holds {len(placement)} instances, {facts['placed']} written")
    slacks = read_table(dump_dir / "slack.tsv", SLACK_HEADER, numeric=(3,))
    if len(slacks) != int(facts["slacks"]):
        raise ReportError(f"slack.tsv holds {len(slacks)} pins, {facts['slacks']} written")
    positions = {plain(name): (x, y) for name, _, x, y in placement}
    slack = {(plain(name), pin): value for name, pin, _, value in slacks}
    return facts, positions, slack


def ratio(value, base):
    return value / base if base else 0.0


def percent(value):
    return f"{100.0 * value:.1f}"


def per_cycle(value):
    return f"{value:.3f}"


# register clock pins and clock network

def clock_parts(workload):
    layout = workload.layout
    parts = collections.Counter()
    for cell in layout.clock_cells:
        power = total(layout.power[cell])
        if layout.kind[cell] == "clock_gate":
            parts["unit gates and their trees" if UNIT_GATE.match(cell) else "fine gates and their trees"] += power
            continue
        gate = layout.upper_gate.get(cell)
        if gate is None:
            parts["trunks and ungated trees"] += power
        elif UNIT_GATE.match(gate):
            parts["unit gates and their trees"] += power
        else:
            parts["fine gates and their trees"] += power
    return parts


def clock_unit(workload, cell):
    group = workload.layout.shares[cell][0][0]
    kind, _, key = group.partition(":")
    if kind == "trunk":
        return "trunk"
    unit = unit_of(key.split("/")[0])
    return CLOCK_UNITS.get(unit, unit)


def unit_table(workload):
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for register in workload.registers.values():
        row = rows[CLOCK_UNITS.get(register.unit, register.unit)]
        row[0] += 1
        row[1] += register.edges
        row[2] += register.changes
        row[3] += register.pin_w
        row[4] += register.pin_w * (1.0 - min(1.0, ratio(register.changes, register.edges)))
    for cell in workload.layout.clock_cells:
        rows[clock_unit(workload, cell)][5] += total(workload.layout.power[cell])
    table = []
    for unit, row in sorted(rows.items(), key=lambda item: -(item[1][3] + item[1][5])):
        count, edges, changes, pins, idle, clock = row
        label = "clock trunks" if unit == "trunk" else unit_label(unit)
        table.append([label, f"{count}", per_cycle(ratio(edges, count)) if count else "",
                      percent(1.0 - ratio(changes, edges)) if edges else "", milliwatts(pins), milliwatts(idle),
                      milliwatts(clock), milliwatts(pins + clock)])
    sums = [sum(row[index] for row in rows.values()) for index in range(6)]
    table.append(["all", f"{sums[0]}", per_cycle(ratio(sums[1], sums[0])), percent(1.0 - ratio(sums[2], sums[1])),
                  milliwatts(sums[3]), milliwatts(sums[4]), milliwatts(sums[5]), milliwatts(sums[3] + sums[5])])
    return table, sums


def gate_table(workload):
    layout = workload.layout
    activity = workload.activity
    families = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0, 0.0, 0.0])
    for cell in layout.clock_cells:
        if layout.kind[cell] != "clock_gate":
            continue
        clock_in = workload.clock_net(cell)
        clock_out = [net for _, net in layout.outputs.get(cell, [])]
        if clock_in is None or len(clock_out) != 1:
            raise ReportError(f"clock gate {cell} has no clock input or more than one output")
        row = families[gate_family(cell)]
        row[0] += 1
        row[1] += activity.toggles(clock_in) / 2.0
        row[2] += activity.toggles(clock_out[0]) / 2.0
        row[7] += total(layout.power[cell])
    for cell in layout.clock_cells:
        gate = layout.upper_gate.get(cell)
        if layout.kind[cell] != "clock_gate" and gate is not None:
            families[gate_family(gate)][7] += total(layout.power[cell])
    for register in workload.registers.values():
        family = gate_family(register.gate) if register.gate else "ungated"
        row = families[family]
        row[3] += 1
        row[4] += register.changes
        row[5] += register.pin_w
        row[6] += register.pin_w * (1.0 - min(1.0, ratio(register.changes, register.edges)))
    table = []
    for family, row in sorted(families.items(), key=lambda item: -(item[1][5] + item[1][7])):
        gates, edges_in, edges_out, count, changes, pins, idle, clock = row
        if pins + clock < 0.5e-6:
            continue
        per_gate_in = ratio(edges_in, gates)
        change_rate = ratio(changes, count * per_gate_in) if family != "ungated" and count else None
        table.append([family, f"{gates}" if gates else "", f"{count}",
                      percent(ratio(edges_out, edges_in)) if gates else "",
                      percent(change_rate) if change_rate is not None else "",
                      milliwatts(pins), milliwatts(idle), milliwatts(clock)])
    return table


def bank_rows(workload):
    banks = collections.defaultdict(list)
    for register in workload.registers.values():
        banks[register.bank].append(register)
    return banks


def classify_banks(workload, banks):
    classes = {}
    for bank, registers in banks.items():
        first = registers[0]
        if any(register.gate is None or not UNIT_GATE.match(register.gate) for register in registers):
            continue
        if sum(register.edges for register in registers) == 0.0:
            continue
        busiest = max(register.changes for register in registers)
        if any(register.read_macro for register in registers) or bank.endswith("u_channelizer.coef_hold"):
            classes[bank] = "read"
        elif any(re.match(pattern, first.name) for _, pattern, _, _, _ in PRODUCT_GROUPS) \
                or re.match(PRODUCT_FOLLOWERS, first.name):
            classes[bank] = "product"
        elif first.enable and len(registers) >= MIN_BANK_BITS:
            sample = workload.sample_duty(first)
            if first.unit in DATAPATH_UNITS and sample is not None:
                if busiest < RARE_SHARE * sample:
                    classes[bank] = "rare"
                elif busiest <= 1.05 * sample:
                    classes[bank] = "enable"
            elif busiest < CONTROL_RARE:
                classes[bank] = "detection rare" if first.unit in DETECTION_UNITS else "rare"
    return classes


CLASS_LABELS = {"enable": "A", "read": "B", "product": "C", "rare": "R", "detection rare": "L"}


def bank_table(workload, banks, classes, limit):
    rows = []
    for bank, registers in banks.items():
        edges = sum(register.edges for register in registers)
        changes = sum(register.changes for register in registers)
        pins = sum(register.pin_w for register in registers)
        idle = sum(register.pin_w * (1.0 - min(1.0, ratio(register.changes, register.edges)))
                   for register in registers)
        rows.append((idle, bank, registers, edges, changes, pins))
    families = collections.defaultdict(lambda: [0.0, 0, 0.0, 0.0, 0.0, 0.0, set(), set()])
    for idle, bank, registers, edges, changes, pins in rows:
        row = families[family_of(bank)]
        row[0] += idle
        row[1] += len(registers)
        row[2] += edges
        row[3] += changes
        row[4] += pins
        row[5] = max(row[5], max(register.changes for register in registers))
        row[6].add("yes" if registers[0].enable else "no")
        row[7].add(CLASS_LABELS.get(classes.get(bank), "-"))
    table = []
    for family, row in sorted(families.items(), key=lambda item: -item[1][0])[:limit]:
        idle, count, edges, changes, pins, busiest, enable, label = row
        table.append([family, f"{count}", "/".join(sorted(enable)), per_cycle(ratio(edges, count)),
                      percent(1.0 - ratio(changes, edges)), per_cycle(busiest), milliwatts(pins), milliwatts(idle),
                      ",".join(sorted(label))])
    return table


# products

def product_analysis(workload):
    results = []
    registers = workload.registers
    for label, pattern, valid, identity, swapped in PRODUCT_GROUPS:
        members = [register for name, register in registers.items() if re.match(pattern, name)]
        if not members:
            raise ReportError(f"no product registers match {pattern}")
        targets = {(register.name, "D") for register in members}
        cone = workload.exclusive_cone(targets)
        sources = collections.defaultdict(list)
        for cell in cone:
            for _, net in workload.layout.inputs.get(cell, []):
                for driver, _ in workload.layout.drivers.get(net, []):
                    if driver in registers:
                        sources[registers[driver].bank].append(driver)
        data = []
        coefficients = []
        for bank, drivers in sources.items():
            for driver in set(drivers):
                if re.search(r"factor_|coef_", bank):
                    coefficients.append(registers[driver].changes)
                elif not re.search(r"phase|identity|quadrant|valid|second", bank):
                    data.append(registers[driver].changes)
        sample = workload.activity.duty(valid)
        held = workload.activity.duty(identity) if identity else 0.0
        clocked = sum(register.edges for register in members) / len(members)
        used = min(clocked, 2.0 * sample)
        results.append({
            "label": label, "members": members, "cone": cone, "sample": sample, "identity": held,
            "clocked": clocked, "unused": 1.0 - ratio(used, clocked), "swapped": swapped,
            "pins_w": sum(register.pin_w for register in members),
            "idle_w": sum(register.pin_w * (1.0 - min(1.0, ratio(register.changes, register.edges)))
                          for register in members),
            "cone_w": workload.cell_power(cone), "cone_toggles": workload.net_toggles(cone),
            "data": sum(data) / len(data) if data else 0.0,
            "coefficients": sum(coefficients) / len(coefficients) if coefficients else None,
            "valid": valid, "pattern": pattern,
        })
    return results


def product_table(products):
    rows = []
    for item in products:
        rows.append([item["label"], f"{len(item['members'])}", milliwatts(item["pins_w"]),
                     percent(ratio(item["idle_w"], item["pins_w"])), per_cycle(item["sample"]),
                     percent(item["identity"]) if "general" in item["pattern"] else "",
                     percent(item["unused"]) if item["swapped"] else "0.0",
                     per_cycle(item["data"]),
                     per_cycle(item["coefficients"]) if item["coefficients"] is not None else "",
                     f"{len(item['cone'])}", milliwatts(item["cone_w"]), per_cycle(item["cone_toggles"])])
    return rows


# clock tree

def tree_levels(workload):
    layout = workload.layout
    level = {}
    stack = [(cell, 1) for cell in layout.children.get(None, ())]
    while stack:
        cell, depth = stack.pop()
        if cell in level and level[cell] <= depth:
            continue
        level[cell] = depth
        stack.extend((child, depth + 1) for child in layout.children.get(cell, ()))
    rows = collections.defaultdict(lambda: [collections.Counter(), 0.0, 0])
    for cell, depth in level.items():
        if layout.core_clock not in layout.roots.get(cell, ()):
            continue
        row = rows[depth]
        kind = "gate" if layout.kind[cell] == "clock_gate" else re.sub(r"sg13g2_", "", layout.cell[cell])
        row[0][kind] += 1
        row[1] += total(layout.power[cell])
        row[2] += len(layout.sinks.get(cell, ()))
    table = []
    for depth in sorted(rows):
        kinds, power, sinks = rows[depth]
        gates = kinds.pop("gate", 0)
        table.append([f"{depth}", ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "-",
                      f"{gates}" if gates else "", f"{sinks}" if sinks else "", milliwatts(power)])
    return table


def leaves(workload):
    layout = workload.layout
    result = []
    for cell in layout.clock_cells:
        if layout.kind[cell] != "logic":
            continue
        sinks = [sink for kind, sink in layout.sinks.get(cell, ()) if kind == "cell"]
        gates = [child for child in layout.children.get(cell, ()) if layout.kind[child] == "clock_gate"]
        buffers = [child for child in layout.children.get(cell, ()) if layout.kind[child] != "clock_gate"]
        if (sinks or gates) and not buffers:
            result.append((cell, sinks + gates))
    return result


def cluster(points, diameter):
    cell_size = float(diameter)
    grid = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        grid[(int(x // cell_size), int(y // cell_size))].append(index)
    free = set(range(len(points)))
    clusters = []
    for seed in sorted(range(len(points)), key=lambda index: (points[index][0], points[index][1])):
        if seed not in free:
            continue
        free.discard(seed)
        members = [seed]
        sx, sy = points[seed]
        gx, gy = int(sx // cell_size), int(sy // cell_size)
        near = [index for dx in (-1, 0, 1) for dy in (-1, 0, 1) for index in grid[(gx + dx, gy + dy)]
                if index in free]
        near.sort(key=lambda index: abs(points[index][0] - sx) + abs(points[index][1] - sy))
        xs = [sx, sx]
        ys = [sy, sy]
        for index in near:
            if len(members) == FANOUT_LIMIT:
                break
            x, y = points[index]
            low_x, high_x = min(xs[0], x), max(xs[1], x)
            low_y, high_y = min(ys[0], y), max(ys[1], y)
            if (high_x - low_x) + (high_y - low_y) <= diameter:
                members.append(index)
                free.discard(index)
                xs = [low_x, high_x]
                ys = [low_y, high_y]
        clusters.append((xs[1] - xs[0]) + (ys[1] - ys[0]))
    return clusters


def clustering(workload, positions):
    layout = workload.layout
    activity = workload.activity
    trees = collections.defaultdict(list)
    for cell, sinks in leaves(workload):
        trees[layout.upper_gate.get(cell)].append((cell, sinks))
    fits = {"cap": 0.0, "length": 0.0}
    summary = {"leaves": 0, "sinks": 0, "internal_w": 0.0, "switching_w": 0.0, "wire_f": 0.0, "pin_f": 0.0}
    per_tree = []
    for gate, items in trees.items():
        tree = {"gate": gate, "leaves": len(items), "points": [], "internal_w": 0.0, "switching_w": 0.0,
                "wire_f": 0.0, "pin_f": 0.0, "parent_f": 0.0, "parent_density": 0.0}
        for cell, sinks in items:
            net = [net for _, net in layout.outputs.get(cell, [])][0]
            density, _, pin_cap, wire_cap = activity.figures(net)
            points = [positions[sink] for sink in sinks if sink in positions]
            if len(points) != len(sinks) or cell not in positions:
                raise ReportError(f"no placement for the clock leaf {cell} or one of its sinks")
            driver = positions[cell]
            xs = [x for x, _ in points] + [driver[0]]
            ys = [y for _, y in points] + [driver[1]]
            fits["cap"] += wire_cap
            fits["length"] += (max(xs) - min(xs)) + (max(ys) - min(ys))
            tree["points"].extend(points)
            tree["internal_w"] += layout.power[cell][0] + layout.power[cell][2]
            tree["switching_w"] += layout.power[cell][1]
            tree["wire_f"] += wire_cap
            tree["pin_f"] += pin_cap
            input_net = workload.net_of(cell, "A")
            parent_density, _, parent_pin, _ = activity.figures(input_net)
            tree["parent_f"] += parent_pin / max(1, len(workload.loads(input_net)))
            tree["parent_density"] += parent_density
        per_tree.append(tree)
        summary["leaves"] += tree["leaves"]
        summary["sinks"] += len(tree["points"])
        summary["internal_w"] += tree["internal_w"]
        summary["switching_w"] += tree["switching_w"]
        summary["wire_f"] += tree["wire_f"]
        summary["pin_f"] += tree["pin_f"]
    cap_per_um = ratio(fits["cap"], fits["length"])
    summary["cap_per_um"] = cap_per_um
    options = []
    for diameter in DIAMETERS_UM:
        option = {"diameter": diameter, "leaves": 0, "saving_w": 0.0, "wire_f": 0.0}
        for tree in per_tree:
            lengths = cluster(tree["points"], diameter)
            count = len(lengths)
            wire = cap_per_um * sum(lengths)
            removed = tree["leaves"] - count
            internal = tree["internal_w"] * (1.0 - ratio(count, tree["leaves"]))
            switching = tree["switching_w"] * (1.0 - ratio(tree["pin_f"] + wire, tree["pin_f"] + tree["wire_f"]))
            parent = 0.5 * activity.voltage ** 2 * removed * ratio(tree["parent_f"], tree["leaves"]) \
                * ratio(tree["parent_density"], tree["leaves"])
            option["leaves"] += count
            option["wire_f"] += wire
            option["saving_w"] += internal + switching + parent
        options.append(option)
    return summary, options


# SRAM side

def sram_side(workload):
    layout = workload.layout
    macros = sorted(name for name, kind in layout.kind.items() if kind == "macro")
    targets = set()
    for macro in macros:
        cell = layout.cell[macro]
        for pin, _ in layout.inputs.get(macro, []):
            _, is_clock, _ = layout.pins[cell].get(pin, ("input", False, False))
            if not is_clock:
                targets.add((macro, pin))
    cone = workload.exclusive_cone(targets)
    reach = collections.defaultdict(set)
    stack = []
    for macro, pin in targets:
        net = workload.net_of(macro, pin)
        for driver, _ in layout.drivers.get(net, []):
            if driver in cone:
                reach[driver].add(macro)
                stack.append(driver)
    while stack:
        cell = stack.pop()
        for _, net in layout.inputs.get(cell, []):
            for driver, _ in layout.drivers.get(net, []):
                if driver in cone and not reach[cell] <= reach[driver]:
                    reach[driver] |= reach[cell]
                    stack.append(driver)
    rows = {macro: collections.Counter() for macro in macros}
    for cell in cone:
        share = 1.0 / max(1, len(reach[cell]))
        kind = "hold" if layout.cell[cell].startswith("sg13g2_dlygate") else "logic"
        for macro in reach[cell]:
            rows[macro][kind + "_w"] += total(layout.power[cell]) * share
            rows[macro][kind] += share
    for name, register in workload.registers.items():
        reached = set()
        own = None
        dedicated = True
        for pin, net in layout.outputs.get(name, []):
            for load, load_pin in workload.loads(net):
                if load == "-":
                    dedicated = False
                elif (load, load_pin) in targets:
                    reached.add(load)
                elif load in cone:
                    reached |= reach[load]
                elif load_pin == "SCD" and layout.kind[load] == "register":
                    continue
                else:
                    if own is None:
                        own = workload.exclusive_cone({(name, "D")})
                    if load not in own:
                        dedicated = False
        if dedicated and reached:
            for macro in reached:
                rows[macro]["registers"] += 1.0 / len(reached)
                rows[macro]["registers_w"] += total(register.power) / len(reached)
        if register.read_macro:
            rows[register.read_macro]["read"] += 1
            rows[register.read_macro]["read_w"] += total(register.power)
    for macro in macros:
        row = rows[macro]
        for pin, net in layout.inputs.get(macro, []):
            if pin == "A_MEN":
                row["access"] = workload.activity.duty(net)
            elif re.fullmatch(r"A_ADDR\[\d+\]", pin):
                row["address_toggles"] += workload.activity.toggles(net)
                row["address_bits"] += 1
            elif re.fullmatch(r"A_DIN\[\d+\]", pin):
                row["data_toggles"] += workload.activity.toggles(net)
                row["data_bits"] += 1
        row["macro_w"] = total(layout.power[macro])
    return rows, cone


def sram_table(rows):
    table = []
    sums = collections.Counter()
    for macro, row in rows.items():
        side = row["logic_w"] + row["hold_w"] + row["registers_w"] + row["read_w"]
        table.append([macro.removeprefix("u_core.").removesuffix(".u_macro"), per_cycle(row["access"]),
                      per_cycle(ratio(row["address_toggles"], row["address_bits"])),
                      per_cycle(ratio(row["data_toggles"], row["data_bits"])),
                      f"{row['hold']:.0f}", milliwatts(row["hold_w"]), milliwatts(row["logic_w"]),
                      f"{row['registers']:.0f}", milliwatts(row["registers_w"]), f"{row['read']:.0f}",
                      milliwatts(row["read_w"]), milliwatts(side), milliwatts(row["macro_w"])])
        for key in ("hold", "hold_w", "logic_w", "registers", "registers_w", "read", "read_w", "macro_w"):
            sums[key] += row[key]
    side = sums["logic_w"] + sums["hold_w"] + sums["registers_w"] + sums["read_w"]
    table.append(["all", "", "", "", f"{sums['hold']:.0f}", milliwatts(sums["hold_w"]), milliwatts(sums["logic_w"]),
                  f"{sums['registers']:.0f}", milliwatts(sums["registers_w"]), f"{sums['read']:.0f}",
                  milliwatts(sums["read_w"]), milliwatts(side), milliwatts(sums["macro_w"])])
    return table, sums, side


# causes

def causes(workload, products, sram_cone):
    layout = workload.layout
    rows = collections.OrderedDict()
    changing = sum(register.pin_w * min(1.0, ratio(register.changes, register.edges))
                   for register in workload.registers.values())
    pins = sum(register.pin_w for register in workload.registers.values())
    fine = sum(total(register.power) - register.pin_w for register in workload.registers.values()
               if register.gate is not None and not UNIT_GATE.match(register.gate))
    data_side = sum(total(register.power) - register.pin_w for register in workload.registers.values())
    rows["register clock pins, edges at which the output changes"] = changing
    rows["register clock pins, edges at which the output holds"] = pins - changing
    rows["registers below fine gates, data inputs, outputs and leakage"] = fine
    rows["other registers, data inputs, outputs and leakage"] = data_side - fine
    for part, power in sorted(clock_parts(workload).items()):
        rows[f"clock network, {part}"] = power
    taken = set(workload.registers) | set(layout.clock_cells)
    multipliers = collections.Counter()
    for item in products:
        label = item["label"]
        group = "twiddle multipliers, stages 1 to 6" if label.startswith("twiddle") and "constants" not in label \
            else "twiddle constant products, stages 7 and 8" if "constants" in label else f"{label} multipliers"
        multipliers[group] += workload.cell_power(item["cone"] - taken)
        taken |= item["cone"]
    rows.update(multipliers)
    rows["SRAM input logic and hold cells"] = workload.cell_power(sram_cone - taken)
    taken |= sram_cone
    other = collections.Counter()
    for instance, shares in layout.shares.items():
        if instance in taken or layout.kind[instance] in ("macro", "pad", "physical"):
            continue
        for group, share in shares:
            kind, _, key = group.partition(":")
            unit = unit_of(key) if kind == "logic" else "unassigned"
            other[CLOCK_UNITS.get(unit, unit)] += total(layout.power[instance]) * share
    for unit, power in sorted(other.items(), key=lambda item: -item[1]):
        rows[f"other logic, {unit_label(unit)}"] = power
    counted = sum(rows.values())
    if abs(counted - workload.cells_w) > 0.005 * workload.cells_w:
        raise ReportError(f"{workload.name}: causes sum to {counted * 1e3:.3f} mW, standard cells "
                          f"{workload.cells_w * 1e3:.3f} mW")
    return rows


# candidates

def gate_energy(workload):
    layout = workload.layout
    power = 0.0
    edges = 0.0
    for cell in layout.clock_cells:
        if layout.kind[cell] == "clock_gate" and "u_word_gate" in cell:
            power += total(layout.power[cell])
            edges += workload.activity.toggles(workload.clock_net(cell)) / 2.0
    if edges == 0.0:
        raise ReportError("no clocked delay line word gate to take the power of a new gate from")
    return power / edges


def gating_saving(energy, registers, duties, gate_key):
    # a new gate costs what a delay line word gate costs at the same input clock
    saving = 0.0
    gates = {}
    for register in registers:
        new = min(register.edges, duties[register.name])
        saving += (register.pin_w + register.leaf_w) * (1.0 - ratio(new, register.edges))
        key = gate_key(register)
        if key is not None:
            gates[key] = max(gates.get(key, 0.0), register.edges)
    return saving, energy * sum(gates.values()), len(gates)


def candidate_sets(workload, banks, classes, products):
    sets = collections.defaultdict(dict)
    activity = workload.activity
    for bank, kind in classes.items():
        for register in banks[bank]:
            if kind == "enable":
                sets["A"][register.name] = workload.sample_duty(register)
            elif kind == "read":
                macro = register.read_macro or "u_core.u_channelizer.u_coef.u_macro"
                net = workload.net_of(macro, "A_REN")
                sets["B"][register.name] = activity.duty(net)
            elif kind in ("rare", "detection rare"):
                busiest = max(member.changes for member in banks[bank])
                sets["R" if kind == "rare" else "L"][register.name] = busiest
    for item in products:
        for register in item["members"]:
            sets["C"][register.name] = 2.0 * item["sample"]
            if "general" in item["pattern"] and ".product_b[" in register.name:
                sets["C2"][register.name] = register.edges * (1.0 - item["identity"])
    followers = [register for name, register in workload.registers.items() if re.match(PRODUCT_FOLLOWERS, name)]
    sample = activity.duty("u_core.u_channelizer.valid2")
    for register in followers:
        sets["C"][register.name] = 2.0 * sample
    return sets


def word_bus_saving(workload):
    layout = workload.layout
    energies = []
    for name, cell in layout.cell.items():
        if cell == "sg13g2_and2_1":
            toggles = sum(workload.activity.figures(net)[0] for _, net in layout.inputs.get(name, []))
            if toggles > 0:
                energies.append((layout.power[name][0], toggles))
    energy = ratio(sum(power for power, _ in energies), sum(toggles for _, toggles in energies))
    saving = 0.0
    cells = 0
    stages = collections.defaultdict(list)
    for register in workload.registers.values():
        match = re.match(r"u_core\.u_fft\.g_flops\[(\d)\]\.u_stage\.g_addressed\.g_word", register.name)
        if match:
            stages[int(match[1])].append(register)
    for stage, registers in stages.items():
        length = 1 << (9 - stage)
        groups = length // WORD_GROUP
        if groups < 2:
            continue
        data_w = sum(register.power[0] - register.pin_w for register in registers)
        bus = workload.activity.figures(workload.net_of(registers[0].name, "D"))[0]
        saving += data_w * (1.0 - 1.0 / groups) - groups * 32 * energy * bus
        cells += groups * 32
    return saving, cells, sorted(stages), energy


def timing_figure(slack, names, pin):
    values = [slack[(name, pin)] for name in names if (name, pin) in slack]
    return min(values) if values else None


CANDIDATES = {
    "A": ("enable gates on the datapath's enable banks, one gate a bank or fewer where banks share an enable",
          "yes", "the enables are valid pulses of the slot, so each gate stands a tree of its own below the unit "
          "gate and must meet the gate's setup earlier by that tree's insertion"),
    "B": ("read data registers clocked only in the cycle after a read of their macro",
          "yes", "relies on the macro holding its output between reads, which a simulation with the kit's model "
          "must show, because equivalence cannot"),
    "C": ("product and sum registers clocked only in the two cycles of a slot that carries a sample",
          "yes", "low, the enable is the registered valid of the multiplier stage"),
    "C2": ("twiddle product_b held over identity samples, with the combine adding zero",
           "yes", "a mask on the combine path, which leads into the rounding, whose result is unchanged"),
    "D": ("multiplier operand select held in empty slots",
          "yes", "the select drives the nearly critical multiplier paths, so the new select must stay a register "
          "output of the same fan-out"),
    "E": (f"delay line write bus of stages 4 to 6 held at zero outside the {WORD_GROUP}-word group being written",
          "yes", "an AND gate on the write bus adds one level before the word registers"),
    "R": ("gates on rarely loaded banks outside detection (SPI coefficient staging, spectral log and frame bytes)",
          "yes", "low, saving is an upper bound because the enable is taken from the busiest bit"),
    "L": ("gates on rarely loaded labeler and event queue banks",
          "yes", "low, saving is an upper bound, and it lowers full load only"),
    "F": (f"clock leaves clustered to the fan-out limit of {FANOUT_LIMIT} within {CHOSEN_DIAMETER_UM} um",
          "yes", "layout only, skew and insertion delay must be held by the tree builder"),
}


def evaluate(workloads, positions, banks_by, classes_by, products_by):
    results = {}
    energy = gate_energy(workloads["busy_band"])
    for name in ("busy_band", "spectrum_only"):
        workload = workloads[name]
        sets = candidate_sets(workload, banks_by[name], classes_by[name], products_by[name])
        registers = workload.registers
        product_of = {register.name: item["label"] for item in products_by[name] for register in item["members"]}
        keys = {"A": lambda register: register.bank, "R": lambda register: register.bank,
                "L": lambda register: register.bank, "B": lambda register: register.read_macro or register.bank,
                "C": lambda register: product_of.get(register.name, "channelizer taps"),
                "C2": lambda register: None}
        figures = {}
        for key, gate_key in keys.items():
            members = [registers[member] for member in sets[key]]
            saving, cost, gates = gating_saving(energy, members, sets[key], gate_key)
            figures[key] = {"saving": saving - cost, "cost": cost, "gates": gates, "bits": len(members),
                            "members": members}
        swapped = [item for item in products_by[name] if item["swapped"]]
        figures["D"] = {"saving": sum(item["cone_w"] * item["unused"] for item in swapped),
                        "members": [register for item in swapped for register in item["members"]]}
        saving, cells, stages, and_energy = word_bus_saving(workload)
        figures["E"] = {"saving": saving, "cells": cells, "stages": stages, "and_energy": and_energy}
        summary, options = clustering(workload, positions)
        built = [option for option in options if option["diameter"] == DIAMETERS_UM[0]][0]
        chosen = [option for option in options if option["diameter"] == CHOSEN_DIAMETER_UM][0]
        figures["F"] = {"saving": chosen["saving_w"] - built["saving_w"], "summary": summary, "options": options,
                        "leaves": chosen["leaves"] - built["leaves"]}

        combined = {}
        for key in ("A", "B", "R", "L", "C"):
            for member, duty in sets[key].items():
                combined[member] = min(combined.get(member, registers[member].edges), duty)
        for member, duty in sets["C2"].items():
            combined[member] = combined.get(member, registers[member].edges) * ratio(duty, registers[member].edges)
        members = [registers[member] for member in combined]
        gated = gating_saving(energy, members, combined, lambda register: None)[0] \
            - sum(figures[key]["cost"] for key in ("A", "B", "R", "L", "C"))
        leaf_before = summary["internal_w"] + summary["switching_w"]
        leaf_saved = sum(register.leaf_w * (1.0 - ratio(min(register.edges, combined[register.name]),
                                                         register.edges)) for register in members)
        figures["all"] = {"saving": gated + figures["D"]["saving"] + figures["E"]["saving"]
                          + figures["F"]["saving"] * (1.0 - ratio(leaf_saved, leaf_before))}
        figures["gate_energy"] = energy
        results[name] = figures
    return results


def out_of_revision(products):
    general = [item for item in products if "general" in item["pattern"]]
    fixed = [item for item in products if "constants" in item["label"]]
    radix = 0.5 * sum(item["cone_w"] + item["pins_w"] for item in general)
    swap = 0.25 * sum(item["cone_w"] for item in fixed)
    return radix, swap


def candidate_table(workloads, results, slack, products_by):
    busy = workloads["busy_band"]
    spectrum = workloads["spectrum_only"]
    base_busy = busy.cells_w
    base_spectrum = spectrum.cells_w
    rows = []

    by_bank = collections.defaultdict(list)
    for name in busy.registers:
        by_bank[busy.registers[name].bank].append(name)

    def enables(nets):
        value = timing_figure(slack, [name for net in nets for name in by_bank.get(net, [])], "Q")
        return f"{value:+.3f} ns from the enables" if value is not None else ""

    def timing(key):
        figures = results["busy_band"][key]
        if key == "A":
            return enables({busy.sample_net(register) for register in figures["members"]})
        if key == "C":
            return enables({item[2] for item in PRODUCT_GROUPS} | {"u_core.u_channelizer.valid1"})
        if key in ("R", "L"):
            return "enables not traced"
        if key == "B":
            value = timing_figure(slack, [register.name for register in figures["members"]], "D")
            return f"read paths unchanged, {value:+.3f} ns" if value is not None else ""
        if key == "D":
            value = timing_figure(slack, [register.name for register in figures["members"]], "D")
            return f"{value:+.3f} ns into the product registers" if value is not None else ""
        if key == "C2":
            value = timing_figure(slack, [register.name for register in figures["members"]], "Q")
            return f"{value:+.3f} ns through product_b" if value is not None else ""
        if key == "E":
            names = [name for name in busy.registers if ".g_addressed.g_word[" in name]
            value = timing_figure(slack, names, "D")
            return f"{value:+.3f} ns into the word registers" if value is not None else ""
        return "skew and insertion delay"

    def cells(key):
        figures = results["busy_band"][key]
        if key in ("A", "R", "L"):
            extra = ", about one logic cell fewer a bit" if key == "A" else ""
            return f"+{figures['gates']} gates for {figures['bits']} bits{extra}"
        if key in ("B", "C"):
            return f"+{figures['gates']} gates for {figures['bits']} bits"
        if key == "C2":
            return f"about +{figures['bits'] + 6} cells"
        if key == "D":
            return "about +2 cells a multiplier"
        if key == "E":
            return f"+{figures['cells']} AND gates"
        return f"{figures['leaves']:+d} leaf buffers against the model at {DIAMETERS_UM[0]} um"

    ranked = sorted(CANDIDATES, key=lambda key: -results["busy_band"][key]["saving"])
    for key in ranked:
        title, exact, risk = CANDIDATES[key]
        saved_busy = results["busy_band"][key]["saving"]
        saved_spectrum = results["spectrum_only"][key]["saving"]
        new_busy = base_busy - saved_busy
        new_spectrum = base_spectrum - saved_spectrum
        rows.append([key, title, milliwatts(saved_busy), milliwatts(saved_spectrum), milliwatts(new_busy),
                     percent(ratio(new_spectrum, new_busy)), cells(key), timing(key), risk, exact])
    saved_busy = results["busy_band"]["all"]["saving"]
    saved_spectrum = results["spectrum_only"]["all"]["saving"]
    rows.append(["all", "every candidate above together", milliwatts(saved_busy), milliwatts(saved_spectrum),
                 milliwatts(base_busy - saved_busy),
                 percent(ratio(base_spectrum - saved_spectrum, base_busy - saved_busy)), "", "", "", "yes"])
    radix_busy, swap_busy = out_of_revision(products_by["busy_band"])
    radix_spectrum, swap_spectrum = out_of_revision(products_by["spectrum_only"])
    rows.append(["X1", "radix-2^2 stage order, half of the general twiddle products become -j",
                 milliwatts(radix_busy), milliwatts(radix_spectrum), milliwatts(base_busy - radix_busy),
                 percent(ratio(base_spectrum - radix_spectrum, base_busy - radix_busy)), "fewer", "", "",
                 "no, rounding points move"])
    rows.append(["X2", "multiply by -j done as a swap in stages 7 and 8", milliwatts(swap_busy),
                 milliwatts(swap_spectrum), milliwatts(base_busy - swap_busy),
                 percent(ratio(base_spectrum - swap_spectrum, base_busy - swap_busy)), "fewer", "", "",
                 "no, rounding points move"])
    return rows


def write_report(path, generator, workloads, layout_facts, slack, positions):
    busy = workloads["busy_band"]
    facts = busy.layout.facts
    lines = ["Power baseline tables", "=====================", ""]
    lines += [f"Generated by {generator} from the dumps of scripts/power_report.tcl and scripts/power_baseline.tcl. "
              f"Do not edit. Layout {facts['layout']} with {facts['parasitics']}, typical libraries "
              f"({facts['liberty']}), activity of the workloads "
              + ", ".join(f"{name} ({float(item.activity.facts['window_ns']) / 1e3:.1f} us, "
                          f"{item.activity.cycles:.0f} cycles)" for name, item in workloads.items())
              + f". Slacks are setup slacks at the slow corner ({layout_facts['liberty']}). Figures are of "
              "busy_band unless a column names another workload.", ""]

    started = time.time()
    products_by = {name: product_analysis(item) for name, item in workloads.items()}
    banks_by = {name: bank_rows(item) for name, item in workloads.items()}
    classes_by = {name: classify_banks(item, banks_by[name]) for name, item in workloads.items()}
    sram_by = {name: sram_side(item) for name, item in workloads.items()}
    log(f"cones and banks in {time.time() - started:.1f} s")

    lines += ["Causes", "------", ""]
    tables = {name: causes(item, products_by[name], sram_by[name][1]) for name, item in workloads.items()}
    rows = []
    for cause in tables["busy_band"]:
        rows.append([cause, *[milliwatts(tables[name].get(cause, 0.0)) for name in workloads],
                     percent(ratio(tables["busy_band"][cause], busy.cells_w))])
    rows.append(["standard cells", *[milliwatts(item.cells_w) for item in workloads.values()], "100.0"])
    lines += list_table("Standard-cell power by cause (mW)", ["cause", *workloads, "share of busy_band %"], rows)

    lines += ["Register clock pins and clock network", "--------------------------------------", ""]
    table, _ = unit_table(busy)
    lines += list_table("Register clock pins and clock network by unit (mW)",
                        ["unit", "registers", "edges per cycle", "edges without change %", "clock pins",
                         "of which without change", "clock network", "together"], table)
    lines += list_table("Clock gates, their registers and trees (mW)",
                        ["gate", "gates", "registers", "enable duty %", "register changes per gate input edge %",
                         "clock pins", "of which without change", "gate and tree"], gate_table(busy))
    lines += list_table("Register banks by clock pin power at edges without change (mW)",
                        ["bank", "bits", "RTL enable", "edges per cycle", "edges without change %",
                         "busiest bit changes per cycle", "clock pins", "of which without change", "candidate"],
                        bank_table(busy, banks_by["busy_band"], classes_by["busy_band"], 30))

    lines += ["Products", "--------", ""]
    lines += list_table("Twiddle, channelizer and squarer products",
                        ["product", "register bits", "clock pins mW", "edges without change %", "samples per cycle",
                         "identity samples %", "clocked cycles computed but unused %", "operand toggles per bit",
                         "coefficient toggles per bit", "multiplier cells", "multiplier mW",
                         "multiplier net toggles per cycle"], product_table(products_by["busy_band"]))

    lines += ["Clock tree", "----------", ""]
    lines += list_table(f"{busy.layout.core_clock} tree by level from the pad",
                        ["level", "buffers and inverters", "gates", "sinks", "mW"], tree_levels(busy))
    summary, options = clustering(busy, positions)
    rows = [["as built", f"{summary['leaves']}", f"{summary['sinks'] / summary['leaves']:.2f}",
             f"{summary['wire_f'] * 1e12:.2f}", f"{summary['pin_f'] * 1e12:.2f}",
             milliwatts(summary["internal_w"] + summary["switching_w"]), "", ""]]
    for option in options:
        rows.append([f"model, {option['diameter']} um", f"{option['leaves']}",
                     f"{summary['sinks'] / option['leaves']:.2f}", f"{option['wire_f'] * 1e12:.2f}",
                     f"{summary['pin_f'] * 1e12:.2f}",
                     milliwatts(summary["internal_w"] + summary["switching_w"] - option["saving_w"]),
                     milliwatts(option["saving_w"]), milliwatts(option["saving_w"] - options[0]["saving_w"])])
    lines += list_table("Clock leaves as built and reclustered",
                        ["leaves", "count", "sinks per leaf", "wire pF", "pin pF", "leaf mW", "saving mW",
                         f"saving against the model at {DIAMETERS_UM[0]} um"], rows)
    lines += [f"The model clusters the sinks of each tree by position, at most {FANOUT_LIMIT} a leaf within the "
              f"given half perimeter, and prices the wire at {summary['cap_per_um'] * 1e15:.3f} fF/um, the "
              "extracted wire capacitance of the built leaves over their half perimeters. Leaf mW is the power of the "
              "leaf buffers with their output nets, and a saving also counts the input pins that the removed leaves "
              "load on the level above.", ""]

    lines += ["SRAM side and pads", "------------------", ""]
    table, _, side = sram_table(sram_by["busy_band"][0])
    lines += list_table("SRAM standard-cell side (mW)",
                        ["macro", "accesses per cycle", "address toggles per bit", "data-in toggles per bit",
                         "hold cells", "hold mW", "input logic mW", "registers", "registers mW", "read registers",
                         "read registers mW", "side mW", "macro mW"], table)
    rows = []
    for name, item in workloads.items():
        totals = item.layout.facts
        everything = float(totals["total_total_w"])
        pads = float(totals["pad_total_w"])
        macros = float(totals["macro_total_w"])
        rows.append([name, milliwatts(item.cells_w), milliwatts(macros), milliwatts(pads), milliwatts(everything),
                     percent(ratio(pads, everything)), milliwatts(side) if name == "busy_band" else ""])
    lines += list_table("Totals with the macros and pads (mW)",
                        ["workload", "standard cells", "macros", "pads", "total", "pads %", "SRAM side"], rows)

    lines += ["Candidates", "----------", ""]
    results = evaluate(workloads, positions, banks_by, classes_by, products_by)
    rows = candidate_table(workloads, results, slack, products_by)
    lines += list_table("Candidates for revision 2.0 (mW, ratio is spectrum_only over busy_band)",
                        ["key", "change", "saving busy_band", "saving spectrum_only", "busy_band after",
                         "ratio after %", "cells", "worst setup slack now", "risk", "bit-exact"], rows)
    figures = results["busy_band"]
    period = busy.activity.period
    clocked = [register for register in busy.registers.values() if register.edges > 0.0]
    edges = sum(register.edges for register in clocked)
    rows = [
        ["register clock pin, per edge (fJ)",
         f"{1e15 * period * ratio(sum(register.pin_w for register in clocked), edges):.1f}"],
        ["clock leaf share of a register, per edge (fJ)",
         f"{1e15 * period * ratio(sum(register.leaf_w for register in clocked), edges):.1f}"],
        ["delay line word gate, per input edge (fJ)", f"{1e15 * period * figures['gate_energy']:.1f}"],
        ["AND gate, per input toggle (fJ)", f"{1e15 * figures['E']['and_energy']:.1f}"],
        ["leaf wire capacitance (fF/um)", f"{1e15 * figures['F']['summary']['cap_per_um']:.3f}"],
    ]
    for label, net in (("channelizer samples per cycle", "u_core.u_channelizer.valid1"),
                       ("FFT stage 1 samples per cycle", "u_core.u_fft.u_stage1.advance"),
                       ("FFT stage 9 samples per cycle", "u_core.u_fft.g_flops[9].u_stage.advance"),
                       ("power unit samples per cycle", "u_core.u_power.valid1")):
        rows.append([label, per_cycle(busy.activity.duty(net))])
    fft_clock = [net for _, net in busy.layout.outputs.get("u_core.u_gate_fft.u_cell", [])]
    if len(fft_clock) != 1:
        raise ReportError("the FFT unit gate u_core.u_gate_fft.u_cell has no single output")
    rows.append(["FFT unit clock, edges per cycle", per_cycle(busy.activity.toggles(fft_clock[0]) / 2.0)])
    lines += list_table("Figures taken into the estimates (busy_band)", ["figure", "value"], rows)
    base_ratio = ratio(workloads["spectrum_only"].cells_w, busy.cells_w)
    lines += [f"Before any change the standard cells take {milliwatts(busy.cells_w)} mW at busy_band and "
              f"{milliwatts(workloads['spectrum_only'].cells_w)} mW at spectrum_only, a ratio of "
              f"{percent(base_ratio)}%.", ""]
    path.write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dump", required=True, type=pathlib.Path)
    parser.add_argument("--dump", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--run", default="make power-baseline")
    parser.add_argument("workloads", nargs="+")
    arguments = parser.parse_args()
    for needed in ("busy_band", "spectrum_only"):
        if needed not in arguments.workloads:
            print(f"power baseline: FAIL the workloads must include {needed}")
            return 1
    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        print("power baseline: FAIL the commit of the sources cannot be read (git describe)")
        return 1
    generator = f"scripts/power_baseline.py at commit {commit} for {arguments.run}"
    try:
        workloads = {}
        layout_facts = positions = slack = None
        for name in arguments.workloads:
            started = time.time()
            layout = Layout(arguments.power_dump, name)
            layout.attribute()
            activity = Activity(arguments.dump, name, layout.facts)
            if layout_facts is None:
                layout_facts, positions, slack = read_layout_dump(arguments.dump, layout.facts)
            workloads[name] = Workload(layout, activity)
            log(f"{name}: read in {time.time() - started:.1f} s")
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.unlink(missing_ok=True)
        write_report(arguments.out, generator, workloads, layout_facts, slack, positions)
    except ReportError as error:
        print(f"power baseline: FAIL {error}")
        return 1
    print(f"power baseline: PASS, tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
