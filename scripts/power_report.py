#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import subprocess
import sys
import time

TOLERANCE = 0.005

UNITS = {
    "capture": ("ADC capture", "u_capture"),
    "fifo": ("sample FIFO", "u_fifo"),
    "channelizer": ("channelizer", "u_channelizer"),
    "fft": ("FFT", "u_fft"),
    "power": ("power calculation", "u_power"),
    "spectral": ("spectral update", "u_spectral"),
    "detector": ("detector", "u_spectral (floor, threshold)"),
    "framer": ("spectral framer", "u_spectral.u_framer"),
    "labeler": ("labeler", "u_labeler"),
    "events": ("event queue", "u_events"),
    "output": ("output port", "u_output"),
    "regs": ("control registers", "u_regs, u_gate_* enables"),
    "restart": ("restart control", "u_regs.u_restart"),
    "spi": ("SPI target", "u_spi, u_cs_sync"),
    "mbist": ("memory BIST", "u_mbist"),
    "top": ("core top level", "reset synchronizers, phase"),
    "test": ("test muxes and scan", "u_scan_mux_*, scan_lockup_*"),
    "pads": ("pad core-side logic", "u_pad_*"),
    "physical": ("antenna and fill cells", "ANTENNA_*, FILLER_*"),
}

CORE_INSTANCES = {
    "u_capture": "capture",
    "u_fifo": "fifo",
    "u_channelizer": "channelizer",
    "u_fft": "fft",
    "u_power": "power",
    "u_spectral": "spectral",
    "u_labeler": "labeler",
    "u_events": "events",
    "u_output": "output",
    "u_regs": "regs",
    "u_spi": "spi",
    "u_cs_sync": "spi",
    "cs_seen_high": "spi",
    "u_mbist": "mbist",
    "u_spi_reset_mux": "test",
    "u_adc_mux": "test",
    "u_spi_mux": "test",
    "u_half_mux": "test",
}

DETECTOR_PARTS = {"read_floor_data", "read_floor_pending", "s2_floor", "s2_detected", "det_bit", "det_index",
                  "det_last", "det_valid", "u_floor"}

STAGE_PARTS = {"line": "delay", "write_data": "delay", "delayed_word": "delay", "u_line_gate": "delay",
               "out_re": "butterfly", "out_im": "butterfly", "u_butterfly": "butterfly"}

TWIDDLE_PARTS = {"product": "product", "product_a": "product", "product_b": "product", "out_re": "product",
                 "out_im": "product", "factor_re": "rom", "factor_im": "rom", "identity": "rom", "quadrant": "rom",
                 "u_rom": "rom"}

FFT_PARTS = {"delay": "delay line", "butterfly": "butterfly", "product": "twiddle product", "rom": "twiddle ROM",
             "control": "control"}

PAD_STARTS = {"u_pad_scan_en": "test", "u_pad_test_mode": "test", "u_pad_rst_n": "top"}

CLOCK_UNITS = {"detector": "spectral", "framer": "spectral", "restart": "regs"}

PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna)|sg13g2_Filler|sg13g2_Corner|bondpad")

FACT_KEYS = ["workload", "layout", "parasitics", "activity", "liberty", "voltage_v", "temperature_c", "window_ns",
             "nets_read", "nets_other_scope", "pins", "pins_annotated", "instances", "connections",
             "total_total_w", "macro_total_w", "pad_total_w", "clock_total_w", "instance_sum_w"]


class ReportError(Exception):
    pass


def log(message):
    print(f"power report: {message}", file=sys.stderr)


def read_table(path, header, numeric=()):
    if not path.is_file():
        raise ReportError(f"no file {path}")
    rows = []
    with path.open() as stream:
        first = stream.readline().rstrip("\n")
        if first.split("\t") != header:
            raise ReportError(f"{path}:1: unparsed header {first!r}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or "" in fields or not line.endswith("\n"):
                raise ReportError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                for index in numeric:
                    fields[index] = float(fields[index])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed number in {line.rstrip()!r}") from None
            rows.append(fields)
    return rows


def read_facts(path):
    if not path.is_file():
        raise ReportError(f"no file {path}")
    facts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1]:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        facts[fields[0]] = fields[1]
    missing = [key for key in FACT_KEYS if key not in facts]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}, so the dump is incomplete")
    return facts


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def base(part):
    return re.sub(r"[\[$].*", "", part)


def fft_key(parts):
    first = parts[0] if parts else ""
    match = re.fullmatch(r"u_stage(\d)", first)
    if match and len(parts) > 1:
        return f"fft/{match[1]}/{STAGE_PARTS.get(base(parts[1]), 'control')}"
    match = re.fullmatch(r"g_flops\[(\d)\]", first)
    if match and len(parts) > 2:
        return f"fft/{match[1]}/{STAGE_PARTS.get(base(parts[2]), 'control')}"
    match = re.fullmatch(r"g_twiddle\[(\d)\]", first)
    if match and len(parts) > 3:
        return f"fft/{match[1]}/{TWIDDLE_PARTS.get(base(parts[3]), 'control')}"
    match = re.fullmatch(r"u_delay(\d)", first)
    if match:
        return f"fft/{match[1]}/delay"
    return "fft/io/control"


def name_key(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 1:
        child = base(parts[1])
        below = base(parts[2]) if len(parts) > 2 else ""
        if child == "u_fft":
            return fft_key(parts[2:])
        if child == "u_spectral":
            if below == "u_framer":
                return "framer"
            return "detector" if below in DETECTOR_PARTS else "spectral"
        if child == "u_regs" and below == "u_restart":
            return "restart"
        if child.endswith("_reset_sync") and below == "u_test_bypass":
            return "test"
        if child.startswith("u_gate_"):
            return "regs"
        return CORE_INSTANCES.get(child, "top")
    if re.match(r"u_scan_(mux|tie)_\d+", name) or name.startswith("scan_lockup_"):
        return "test"
    if name.startswith("u_pad_"):
        return "pads"
    return None


def unit_of(key):
    return key.split("/")[0]


class Layout:
    def __init__(self, dump_dir, workload):
        prefix = dump_dir / workload
        self.facts = read_facts(pathlib.Path(f"{prefix}.facts.tsv"))
        rows = read_table(pathlib.Path(f"{prefix}.instances.tsv"),
                          ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_internal_w"],
                          numeric=(2, 3, 4, 5))
        if len(rows) != int(self.facts["instances"]):
            raise ReportError(f"{prefix}.instances.tsv holds {len(rows)} instances, {self.facts['instances']} written")
        self.cell = {}
        self.power = {}
        for name, cell, internal, switching, leakage, clock_pin in rows:
            self.cell[name] = cell
            self.power[name] = (internal, switching, leakage, clock_pin)

        self.pins = collections.defaultdict(dict)
        for cell, pin, direction, is_clock, is_register_clock in read_table(
                pathlib.Path(f"{prefix}.cells.tsv"), ["cell", "pin", "direction", "is_clock", "is_register_clock"]):
            if is_clock not in ("0", "1") or is_register_clock not in ("0", "1"):
                raise ReportError(f"{prefix}.cells.tsv: unparsed flags for {cell}/{pin}")
            self.pins[cell][pin] = (direction, is_clock == "1", is_register_clock == "1")

        self.clocks = read_table(pathlib.Path(f"{prefix}.clocks.tsv"), ["clock", "generated", "source"])
        connections = read_table(pathlib.Path(f"{prefix}.connections.tsv"), ["instance", "pin", "direction", "net"])
        if len(connections) != int(self.facts["connections"]):
            raise ReportError(f"{prefix}.connections.tsv holds {len(connections)} pins, "
                              f"{self.facts['connections']} written")
        self.unannotated = self.read_unannotated(pathlib.Path(f"{prefix}.unannotated.tsv"))
        connected = [pin for pin, net in self.unannotated if net != "-"]
        if connected:
            raise ReportError(f"{len(connected)} connected pins have no activity, first {connected[0]}")

        self.kind = {}
        for name, cell in self.cell.items():
            self.kind[name] = self.classify(name, cell)

        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for instance, pin, direction, net in connections:
            instance = plain(instance)
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                raise ReportError(f"{prefix}.connections.tsv: unparsed direction {direction} on {instance}/{pin}")
            if instance != "-" and instance not in self.cell:
                raise ReportError(f"{prefix}.connections.tsv: {instance} has no power figure")
            if instance == "-":
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
            if direction in ("INPUT", "INOUT"):
                self.loads[net].append((instance, pin))
                self.inputs[instance].append((pin, net))
            if direction in ("OUTPUT", "INOUT"):
                self.drivers[net].append((instance, pin))
                self.outputs[instance].append((pin, net))

    @staticmethod
    def read_unannotated(path):
        if not path.is_file():
            raise ReportError(f"no file {path}")
        rows = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 2 or not all(fields):
                raise ReportError(f"{path}:{number}: unparsed line {line!r}")
            rows.append(fields)
        return rows

    def classify(self, name, cell):
        if cell.startswith("RM_IHPSG13"):
            return "macro"
        if "IOPad" in cell:
            return "pad"
        if PHYSICAL_CELLS.match(cell):
            return "physical"
        if cell not in self.pins:
            raise ReportError(f"no pin data for cell {cell} of {name}")
        if "lgcp" in cell:
            return "clock_gate"
        if any(flags[2] for flags in self.pins[cell].values()):
            return "register"
        return "logic"

    def flags(self, instance, pin):
        if instance == "-":
            return ("port", False, False)
        pins = self.pins.get(self.cell[instance])
        if pins is None and self.kind[instance] == "physical":
            return ("none", False, False)
        if pins is None or pin not in pins:
            raise ReportError(f"no pin {pin} on cell {self.cell[instance]} of {instance}")
        return pins[pin]

    def is_clock_buffer(self, instance, pin):
        cell = self.cell[instance]
        if re.match(r"sg13g2_(buf|inv|dlygate)_", cell):
            return True
        return bool(re.match(r"sg13g2_mux2_", cell)) and pin in ("A0", "A1")

    # clock network

    def trace_clocks(self):
        self.clock_cells = {}
        self.upper_gate = {}
        self.children = collections.defaultdict(set)
        self.sinks = collections.defaultdict(set)
        self.roots = collections.defaultdict(set)
        self.clock_pads = set()
        self.clock_data_uses = set()
        sources = {}
        for clock, generated, source in self.clocks:
            sources.setdefault(clock, []).append((generated == "1", plain(source)))

        reached = collections.Counter()
        for clock, entries in sources.items():
            for generated, source in entries:
                if generated:
                    continue
                if "/" in source:
                    raise ReportError(f"clock {clock} starts at the pin {source}, not at a port")
                nets = [net for port, net in self.outputs.get("-", []) if port == source]
                if not nets:
                    raise ReportError(f"clock {clock} starts at the port {source}, which has no net")
                for net in nets:
                    reached[clock] += self.trace(net, clock, None, None)
        self.core_clock = reached.most_common(1)[0][0] if reached else None

        for clock, entries in sources.items():
            for generated, source in entries:
                if not generated or "/" not in source:
                    continue
                instance, pin = source.rsplit("/", 1)
                if instance in self.clock_cells:
                    self.roots[instance].add(clock)
                for out_pin, net in self.outputs.get(instance, []):
                    if out_pin == pin:
                        self.mark_domain(net, clock)

    def trace(self, start_net, clock, gate, parent):
        count = 0
        stack = [(start_net, gate, parent)]
        seen = set()
        while stack:
            net, gate, parent = stack.pop()
            if (net, gate) in seen:
                continue
            seen.add((net, gate))
            for instance, pin in self.loads.get(net, []):
                if instance == "-":
                    self.sinks[parent].add(("port", pin))
                    continue
                kind = self.kind[instance]
                if kind == "physical":
                    continue
                direction, is_clock, _ = self.flags(instance, pin)
                through = False
                if kind in ("register", "macro"):
                    if is_clock:
                        self.sinks[parent].add(("cell", instance))
                        self.upper_gate.setdefault(instance, gate)
                        count += 1
                    else:
                        self.clock_data_uses.add((instance, pin))
                elif kind == "pad":
                    if pin == "pad":
                        self.clock_pads.add(instance)
                        for _, out_net in self.outputs.get(instance, []):
                            stack.append((out_net, gate, parent))
                    else:
                        self.sinks[parent].add(("cell", instance))
                elif kind == "clock_gate" and is_clock:
                    through = True
                elif kind == "logic" and self.is_clock_buffer(instance, pin):
                    through = True
                else:
                    self.clock_data_uses.add((instance, pin))
                if through:
                    self.clock_cells[instance] = True
                    self.roots[instance].add(clock)
                    self.upper_gate.setdefault(instance, gate)
                    self.children[parent].add(instance)
                    below = instance if kind == "clock_gate" else gate
                    for _, out_net in self.outputs.get(instance, []):
                        stack.append((out_net, below, instance))
        return count

    def mark_domain(self, start_net, clock):
        stack = [start_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance in self.clock_cells:
                    self.roots[instance].add(clock)
                    stack.extend(out_net for _, out_net in self.outputs.get(instance, []))

    def gate_unit(self, gate):
        match = re.fullmatch(r"u_core\.u_gate_(\w+)\.u_cell", gate)
        if match:
            return CORE_INSTANCES.get("u_" + match[1], "top"), True
        key = name_key(gate) or "top"
        unit = CLOCK_UNITS.get(unit_of(key), unit_of(key))
        if unit == "fft":
            stage = key.split("/")[1]
            if stage != "io":
                return f"fft/{stage}", False
        return unit, False

    def top_gate(self, instance):
        gate = instance if self.kind[instance] == "clock_gate" else self.upper_gate.get(instance)
        chain = []
        while gate is not None:
            chain.append(gate)
            gate = self.upper_gate.get(gate)
        return chain

    def clock_groups(self):
        downstream = {}

        def collect(instance):
            if instance in downstream:
                return downstream[instance]
            units = set()
            unit_gate = False
            for kind, sink in self.sinks.get(instance, ()):
                if kind == "port" or self.kind.get(sink) == "pad":
                    units.add("pads")
                else:
                    key = name_key(sink) or "top"
                    units.add(CLOCK_UNITS.get(unit_of(key), unit_of(key)))
            for child in self.children.get(instance, ()):
                if self.kind[child] == "clock_gate":
                    unit, is_unit_gate = self.gate_unit(child)
                    units.add(unit_of(unit))
                    unit_gate |= is_unit_gate
                child_units, child_gate = collect(child)
                units |= child_units
                unit_gate |= child_gate
            downstream[instance] = (units, unit_gate)
            return downstream[instance]

        groups = {}
        for instance in self.clock_cells:
            chain = self.top_gate(instance)
            if chain:
                unit, _ = self.gate_unit(chain[-1])
                if unit == "fft":
                    for gate in chain:
                        inner, _ = self.gate_unit(gate)
                        if inner.startswith("fft/"):
                            unit = inner
                            break
                groups[instance] = f"gated:{unit}"
                continue
            units, unit_gate = collect(instance)
            if len(units) == 1 and not unit_gate:
                groups[instance] = f"ungated:{next(iter(units))}"
            else:
                groups[instance] = f"trunk:{self.domain(instance)}"
        return groups

    def domain(self, instance):
        roots = self.roots.get(instance, set())
        generated = {clock for clock, flag, _ in self.clocks if flag == "1"}
        for clock in sorted(roots):
            if clock in generated:
                return clock
        for clock in sorted(roots):
            if clock != self.core_clock:
                return clock
        return self.core_clock

    # logic

    def endpoint_key(self, instance, pin):
        if instance == "-":
            return "pads"
        kind = self.kind[instance]
        if kind == "pad":
            return "pads"
        key = name_key(instance)
        if key is None:
            return "top"
        if pin == "D" and re.search(r"\.line\[0\]\[|\.write_data\[", instance) and key.endswith("/delay"):
            return key[:-len("delay")] + "butterfly"
        return key

    def startpoint_key(self, instance):
        if instance == "-":
            return "pads"
        if self.kind[instance] == "pad":
            return PAD_STARTS.get(instance, "pads")
        return name_key(instance) or "top"

    def attribute(self):
        started = time.time()
        self.trace_clocks()
        groups = self.clock_groups()
        self.method = {}
        self.shares = {}
        for instance, kind in self.kind.items():
            if instance in groups:
                self.shares[instance] = [(groups[instance], 1.0)]
                self.method[instance] = "clock tracing"
            elif kind == "macro":
                self.shares[instance] = [(f"macro:{instance}", 1.0)]
                self.method[instance] = "macro"
            elif kind == "pad":
                self.shares[instance] = [(f"pad:{instance}", 1.0)]
                self.method[instance] = "pad"
            elif kind == "physical":
                self.shares[instance] = [("logic:physical", 1.0)]
                self.method[instance] = "physical cell"

        for name, kind in self.kind.items():
            if name not in self.shares and kind != "logic":
                key = name_key(name)
                if key is None:
                    self.shares[name] = [(f"unassigned:{kind} without a hierarchical name", 1.0)]
                    self.method[name] = "unassigned"
                else:
                    self.shares[name] = [(f"logic:{key}", 1.0)]
                    self.method[name] = "name"
        logic = [name for name in self.kind if name not in self.shares]
        logic_set = set(logic)
        successors = {name: set() for name in logic}
        predecessors = {name: set() for name in logic}
        end_keys = {name: set() for name in logic}
        start_keys = {name: set() for name in logic}
        endpoints = {name: set() for name in logic}
        for name in logic:
            for _, net in self.outputs.get(name, []):
                for load, pin in self.loads.get(net, []):
                    if load in logic_set:
                        successors[name].add(load)
                    elif load == "-" or self.kind[load] != "physical":
                        endpoints[name].add((load, pin))
                        end_keys[name].add(self.endpoint_key(load, pin))
            for _, net in self.inputs.get(name, []):
                for driver, _ in self.drivers.get(net, []):
                    if driver in logic_set:
                        predecessors[name].add(driver)
                    else:
                        start_keys[name].add(self.startpoint_key(driver))

        order = self.topological(logic, successors, predecessors)
        for name in reversed(order):
            for successor in successors[name]:
                end_keys[name] |= end_keys[successor]
        for name in order:
            for predecessor in predecessors[name]:
                start_keys[name] |= start_keys[predecessor]

        self.cross_unit = set()
        for name in logic:
            if len({unit_of(key) for key in end_keys[name]}) > 1:
                self.cross_unit.add(name)
            key = name_key(name)
            if key is not None:
                self.shares[name] = [(f"logic:{key}", 1.0)]
                self.method[name] = "name"
            elif len(end_keys[name]) == 1:
                self.shares[name] = [(f"logic:{next(iter(end_keys[name]))}", 1.0)]
                self.method[name] = "fan-out"
            elif len(start_keys[name]) == 1:
                self.shares[name] = [(f"logic:{next(iter(start_keys[name]))}", 1.0)]
                self.method[name] = "fan-in"
            elif end_keys[name]:
                counts = self.cone_counts(name, successors, endpoints)
                total = sum(counts.values())
                self.shares[name] = [(f"logic:{key}", count / total) for key, count in counts.items()]
                self.method[name] = "split by fan-out"
            elif start_keys[name]:
                share = 1.0 / len(start_keys[name])
                self.shares[name] = [(f"logic:{key}", share) for key in start_keys[name]]
                self.method[name] = "split by fan-in"
            else:
                self.shares[name] = [("unassigned:no hierarchical name and no connection", 1.0)]
                self.method[name] = "unassigned"
        log(f"{self.facts['workload']}: {len(self.clock_cells)} clock cells, {len(logic)} logic cells attributed "
            f"in {time.time() - started:.1f} s")

    @staticmethod
    def topological(nodes, successors, predecessors):
        pending = {name: len(predecessors[name]) for name in nodes}
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for successor in successors[name]:
                pending[successor] -= 1
                if pending[successor] == 0:
                    ready.append(successor)
        if len(order) != len(nodes):
            looped = [name for name, count in pending.items() if count > 0]
            raise ReportError(f"{len(looped)} cells lie on combinational loops, first {looped[0]}")
        return order

    def cone_counts(self, start, successors, endpoints):
        seen = {start}
        stack = [start]
        pins = set()
        while stack:
            name = stack.pop()
            pins |= endpoints[name]
            for successor in successors[name]:
                if successor not in seen:
                    seen.add(successor)
                    stack.append(successor)
        counts = collections.Counter(self.endpoint_key(instance, pin) for instance, pin in pins)
        return counts


def add(table, key, figures, share=1.0):
    row = table.setdefault(key, [0.0, 0.0, 0.0, 0.0, 0])
    for index in range(4):
        row[index] += figures[index] * share
    row[4] += share


def merge(table, key, row):
    target = table.setdefault(key, [0.0, 0.0, 0.0, 0.0, 0])
    for index in range(5):
        target[index] += row[index]


def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def list_table(title, header, rows):
    table = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    numeric = [all(re.fullmatch(r"-?[0-9.]*", row[index]) for row in table[1:])
               for index in range(len(header))]

    def line(row):
        cells = [cell.rjust(width) if numeric[index] and index else cell.ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return ("   " + "  ".join(cells)).rstrip()

    lines = [f".. table:: {title}", "", rule, line(table[0]), rule]
    lines += [line(row) for row in table[1:]]
    lines += [rule, ""]
    return lines


def power_row(label, figures, extra=()):
    internal, switching, leakage = figures[:3]
    return [label, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
            milliwatts(internal + switching + leakage), *extra]


def total(figures):
    return sum(figures[:3])


def summarize(layout):
    groups = {}
    methods = {}
    for instance, shares in layout.shares.items():
        figures = layout.power[instance]
        for group, share in shares:
            add(groups, group, figures, share)
        add(methods, layout.method[instance], figures)

    attributed = sum(total(row) for group, row in groups.items() if not group.startswith("unassigned:"))
    reported = float(layout.facts["total_total_w"])
    if abs(attributed - reported) > TOLERANCE * reported:
        unassigned = "; ".join(f"{total(row) * 1e3:.6g} mW in {row[4]:.0f} cells, {group[11:]}"
                               for group, row in groups.items() if group.startswith("unassigned:"))
        raise ReportError(f"{layout.facts['workload']}: attributed {attributed * 1e3:.6g} mW, report_power gives "
                          f"{reported * 1e3:.6g} mW, more than {TOLERANCE * 100:.1f}% apart"
                          + (f" (unassigned: {unassigned})" if unassigned else ""))
    return groups, methods, attributed


def unit_rows(groups):
    units = {}
    clock = [0.0, 0.0, 0.0, 0.0, 0]
    for group, row in groups.items():
        kind, _, key = group.partition(":")
        if kind == "logic":
            merge(units, unit_of(key), row)
        elif kind in ("trunk", "gated", "ungated"):
            merge({"clock": clock}, "clock", row)
    return units, clock


def write_workload(layout, groups, methods, attributed, out_dir, generator):
    facts = layout.facts
    workload = facts["workload"]
    units, clock = unit_rows(groups)
    macros = {group[6:]: row for group, row in groups.items() if group.startswith("macro:")}
    pads = {group[4:]: row for group, row in groups.items() if group.startswith("pad:")}
    cells = sum(total(row) for row in units.values()) + total(clock)
    macro_total = sum(total(row) for row in macros.values())
    pad_total = sum(total(row) for row in pads.values())
    pin_total = sum(row[3] for row in units.values())
    unconnected = sorted({pin.rsplit("/", 1)[-1] for pin, _ in layout.unannotated})

    lines = [f"Power of the {workload} workload", "=" * (len(f"Power of the {workload} workload")), ""]
    lines += [
        f"Generated by {generator} from the figures that scripts/power_report.tcl writes. Do not edit.", "",
        f"The layout is {facts['layout']}, with the parasitics {facts['parasitics']} (extracted at the slow "
        f"corner) and the typical libraries ({facts['liberty']}, {float(facts['voltage_v']):.2f} V, "
        f"{float(facts['temperature_c']):.0f} C), so the figures are those of the typical corner on slow-corner "
        f"wires. The supply is {float(facts['voltage_v']):.2f} V. The activity is {facts['activity']}, a "
        f"gate-level simulation window of {float(facts['window_ns']) / 1e3:.1f} us, read net by net: "
        f"{facts['nets_read']} nets and {facts['pins_annotated']} of {facts['pins']} pins. "
        f"The {len(layout.unannotated)} pins left are unconnected outputs ({', '.join(unconnected)}).", "",
    ]

    lines += ["Totals", "------", ""]
    rows = [
        power_row("standard cells", sum_rows(list(units.values()) + [clock]), [f"{100.0 * cells / attributed:.1f}"]),
        power_row("of which clock network", clock, [f"{100.0 * total(clock) / attributed:.1f}"]),
        power_row("SRAM macros", sum_rows(macros.values()), [f"{100.0 * macro_total / attributed:.1f}"]),
        power_row("pads", sum_rows(pads.values()), [f"{100.0 * pad_total / attributed:.1f}"]),
        power_row("total", sum_rows(list(units.values()) + [clock] + list(macros.values()) + list(pads.values())),
                  ["100.0"]),
    ]
    lines += list_table("Power by group (mW)", ["group", "internal", "switching", "leakage", "total", "share %"],
                        rows)
    lines += [f"report_power gives {float(facts['total_total_w']) * 1e3:.3f} mW in all, with "
              f"{float(facts['clock_total_w']) * 1e3:.3f} mW in its clock group, "
              f"{float(facts['macro_total_w']) * 1e3:.3f} mW in macros and "
              f"{float(facts['pad_total_w']) * 1e3:.3f} mW in pads.", ""]

    lines += ["Standard cells by unit", "----------------------", ""]
    rows = []
    for unit, (label, rtl) in UNITS.items():
        if unit in units:
            row = units[unit]
            rows.append(power_row(label, row, [f"{100.0 * total(row) / cells:.1f}", milliwatts(row[3]), rtl]))
    rows.append(power_row("clock network", clock, [f"{100.0 * total(clock) / cells:.1f}", "", "see below"]))
    rows.append(power_row("standard cells", sum_rows(list(units.values()) + [clock]),
                          ["100.0", milliwatts(pin_total), ""]))
    lines += list_table("Standard-cell power by unit (mW)",
                        ["unit", "internal", "switching", "leakage", "total", "share %", "register clock pins",
                         "RTL instances"], rows)
    lines += ["The power engine books the energy of a register's clock pin inside the register's internal power and "
              "gives no figure of its own for it. The register clock pins column was measured by a second pass in "
              "which every other pin of the registers is held still. It is part of the unit's internal power, not "
              "of the clock network.", ""]

    lines += fft_tables(groups)
    lines += clock_table(groups, pin_total)
    if layout.clock_data_uses:
        lines += [f"{len(layout.clock_data_uses)} data pins sit on clock nets, and the tracing stops there.", ""]

    lines += ["SRAM macros", "-----------", ""]
    rows = [power_row(name.removesuffix(".u_macro"), row, [layout.cell[name]]) for name, row in sorted(macros.items())]
    rows.append(power_row("macros", sum_rows(macros.values()), [""]))
    lines += list_table("SRAM macro power (mW)", ["instance", "internal", "switching", "leakage", "total", "cell"],
                        rows)

    lines += ["Pads", "----", ""]
    pad_groups = {}
    for name, row in pads.items():
        merge(pad_groups, re.sub(r"_\d+$", "_*", name), row)
    rows = [power_row(name, row, [f"{row[4]:.0f}"]) for name, row in sorted(pad_groups.items())
            if total(row) >= 0.5e-6]
    rows.append(power_row("pads", sum_rows(pads.values()), [f"{len(pads)}"]))
    lines += list_table("Pad power (mW)", ["pads", "internal", "switching", "leakage", "total", "count"], rows)
    lines += ["Pads below 0.5 uW (supplies and idle inputs) are left out of the rows but counted in the sum.", ""]

    lines += ["Attribution", "-----------", ""]
    lines += [
        "Registers, clock gates and the cells of the RTL wrappers keep their hierarchical names, which give their "
        "unit. Clock network cells are found by tracing each clock from its port through buffers, inverters, clock "
        "muxes and clock gates to the register clock pins. A trunk cell feeds a unit clock gate or more than one "
        "unit, a gated leaf lies below a clock gate, and an ungated leaf feeds the registers of one unit alone. "
        "Every other cell without a hierarchical name (synthesis, buffering, hold and repair cells) takes the unit "
        "of the registers, macros, clock gate enables or pads in its combinational fan-out. Where the fan-out "
        "reaches more than one unit, the cell takes the unit of its combinational fan-in, if that is one unit. "
        "Otherwise its power is split over the units of its fan-out in proportion to the endpoint pins of each. A "
        "cell with no endpoint in its fan-out is split evenly over the units of its fan-in.", "",
        "Inside the FFT a register named in the delay line is counted there, but the logic in front of the first "
        "delay line register (or of the memory write register) is the butterfly's feedback path and is counted in "
        "the butterfly. The factor registers go with the twiddle ROMs, and the product and rounded output "
        "registers with the twiddle products.", "",
    ]
    rows = []
    for method in ["name", "clock tracing", "fan-out", "fan-in", "split by fan-out", "split by fan-in",
                   "macro", "pad", "physical cell", "unassigned"]:
        if method in methods:
            row = methods[method]
            rows.append(power_row(method, row, [f"{row[4]:.0f}", f"{100.0 * total(row) / attributed:.2f}"]))
    lines += list_table("Power by attribution rule (mW)",
                        ["rule", "internal", "switching", "leakage", "total", "instances", "share %"], rows)
    crossing = sum(total(layout.power[name]) for name in layout.cross_unit
                   if layout.method[name] not in ("name", "fan-out"))
    ambiguous = sum(total(methods[method]) for method in ("fan-in", "split by fan-out", "split by fan-in")
                    if method in methods)
    lines += [f"The fan-out of {milliwatts(ambiguous)} mW ({100.0 * ambiguous / attributed:.2f}%) of cells without a "
              f"hierarchical name reaches more than one group, and {milliwatts(crossing)} mW of that more than one "
              "unit. Groups are the rows of the tables above, so a cell between two parts of one FFT stage counts "
              "here too.", ""]
    unassigned = {group: row for group, row in groups.items() if group.startswith("unassigned:")}
    if unassigned:
        for group, row in unassigned.items():
            lines.append(f"Unassigned: {milliwatts(total(row))} mW in {row[4]:.0f} cells, {group[11:]}.")
    else:
        lines.append("Every instance is attributed.")
    lines.append("")

    path = out_dir / f"{workload}.rst"
    path.write_text("\n".join(lines).rstrip("\n") + "\n")
    return units, clock


def sum_rows(rows):
    result = [0.0, 0.0, 0.0, 0.0, 0]
    for row in rows:
        for index in range(5):
            result[index] += row[index]
    return result


def fft_tables(groups):
    stages = {}
    parts = {}
    matrix = {}
    clocks = {}
    for group, row in groups.items():
        kind, _, key = group.partition(":")
        if kind == "logic" and key.startswith("fft/"):
            _, stage, part = key.split("/")
            merge(stages, stage, row)
            merge(parts, part, row)
            merge(matrix, (stage, part), row)
        elif kind == "gated" and key.startswith("fft/"):
            merge(clocks, key.split("/")[1], row)
    order = [str(stage) for stage in range(1, 10)] + ["io"]
    label = {"io": "input and output registers"}

    lines = ["FFT by stage and part", "---------------------", ""]
    rows = [power_row(label.get(stage, f"stage {stage}"), stages[stage],
                      [milliwatts(total(clocks[stage])) if stage in clocks else ""])
            for stage in order if stage in stages]
    rows.append(power_row("FFT", sum_rows(stages.values()), [milliwatts(total(sum_rows(clocks.values())))]))
    lines += list_table("FFT standard-cell power by stage (mW)",
                        ["stage", "internal", "switching", "leakage", "total", "delay line clock"], rows)
    lines += ["A stage holds its butterfly, delay line and control, and the twiddle product that follows it "
              "(u_twiddle of g_twiddle[s] for stages 1 to 8). The delay line clock is the clock gate of a "
              "flip-flop delay line with the buffers below it, which the clock network counts.", ""]
    rows = [power_row(FFT_PARTS[part], parts[part]) for part in FFT_PARTS if part in parts]
    rows.append(power_row("FFT", sum_rows(parts.values())))
    lines += list_table("FFT standard-cell power by part (mW)",
                        ["part", "internal", "switching", "leakage", "total"], rows)
    rows = []
    for stage in order:
        if stage in stages:
            rows.append([label.get(stage, f"stage {stage}")]
                        + [milliwatts(total(matrix[(stage, part)])) if (stage, part) in matrix else ""
                           for part in FFT_PARTS])
    lines += list_table("FFT total power by stage and part (mW)", ["stage", *FFT_PARTS.values()], rows)
    return lines


def clock_table(groups, pin_total):
    rows = []
    clock_rows = {}
    for group, row in groups.items():
        kind, _, key = group.partition(":")
        if kind in ("trunk", "gated", "ungated"):
            target = key if kind == "trunk" else unit_of(key.split("/")[0])
            merge(clock_rows, (kind, target), row)
    lines = ["Clock network", "-------------", ""]
    for (kind, target), row in sorted(clock_rows.items(), key=lambda item: ({"trunk": 0, "gated": 1,
                                                                            "ungated": 2}[item[0][0]],
                                                                           -total(item[1]))):
        if kind == "trunk":
            label = f"{target} trunk"
        elif target == "pads":
            label = "clock feed to output pads"
        else:
            label = f"{UNITS.get(target, (target,))[0]} {kind} leaves"
        rows.append(power_row(label, row, [f"{row[4]:.0f}"]))
    everything = sum_rows(clock_rows.values())
    rows.append(power_row("clock network", everything, [f"{everything[4]:.0f}"]))
    lines += list_table("Clock network power (mW)",
                        ["part", "internal", "switching", "leakage", "total", "cells"], rows)
    lines += [f"The clock network and the register clock pins take {milliwatts(total(everything) + pin_total)} mW "
              "together. The clock pads are counted with the pads. A trunk runs from the clock pad to the unit "
              "clock gates, with the clock muxes. Leaves below a clock gate count the gate itself.", ""]
    return lines


def write_summary(results, out_dir, generator):
    workloads = list(results)
    lines = ["Power of the three workloads", "============================", ""]
    first = results[workloads[0]]["facts"]
    lines += [f"Generated by {generator}. Do not edit. Standard-cell power in mW of the layout {first['layout']} "
              f"with {first['parasitics']} at the typical corner ({float(first['voltage_v']):.2f} V, "
              f"{float(first['temperature_c']):.0f} C), as in the report of each workload.", ""]
    header = ["unit", *[f"{workload} ({float(results[workload]['facts']['window_ns']) / 1e3:.0f} us)"
                        for workload in workloads]]
    difference = "busy_band" in results and "spectrum_only" in results
    if difference:
        header.append("busy_band less spectrum_only")
    table = {}
    for unit, (label, _) in UNITS.items():
        table[label] = [total(results[workload]["units"].get(unit, [0.0] * 5)) for workload in workloads]
    table["clock network"] = [total(results[workload]["clock"]) for workload in workloads]
    table["standard cells"] = [sum(total(row) for row in results[workload]["units"].values())
                               + total(results[workload]["clock"]) for workload in workloads]
    rows = []
    for label, values in table.items():
        if not any(values):
            continue
        row = [label, *[milliwatts(value) for value in values]]
        if difference:
            row.append(milliwatts(values[workloads.index("busy_band")] - values[workloads.index("spectrum_only")]))
        rows.append(row)
    cells = dict(zip(workloads, table["standard cells"]))
    if "busy_band" in cells:
        rows.append(["share of busy_band %", *[f"{100.0 * cells[workload] / cells['busy_band']:.1f}"
                                                for workload in workloads], *([""] if difference else [])])
    lines += list_table("Standard-cell power by unit and workload (mW)", header, rows)

    if "busy_band" in cells and "spectrum_only" in cells:
        busy = cells["busy_band"]
        spectrum = cells["spectrum_only"]
        detection = busy - spectrum
        ceiling = detection * 0.7 / 0.3
        lines += [
            "Detection and labeling", "----------------------", "",
            f"The difference between the two workloads, {milliwatts(detection)} mW, is taken as the power of "
            f"detection and labeling, which the spectrum-only workload turns off. The spectrum-only workload takes "
            f"{100.0 * spectrum / busy:.1f}% of the busy-band power. With detection and labeling unchanged, "
            f"spectrum-only power S reaches 70% of the busy-band power S + {milliwatts(detection)} mW when "
            f"S <= 0.7 / 0.3 x {milliwatts(detection)} mW = {milliwatts(ceiling)} mW, so the spectrum path would "
            f"have to fall by {milliwatts(spectrum - ceiling)} mW ({100.0 * (spectrum - ceiling) / spectrum:.1f}% "
            f"of {milliwatts(spectrum)} mW).", "",
        ]

        def own(workload):
            figures = results[workload]
            return sum(total(figures["units"].get(unit, [0.0] * 5)) + figures["leaves"].get(unit, 0.0)
                       for unit in ("labeler", "events"))

        by_unit = own("busy_band") - own("spectrum_only")
        ceiling = by_unit * 0.7 / 0.3
        lines += [
            f"Counted by unit instead, the labeler and the event queue with their clock leaves differ by "
            f"{milliwatts(by_unit)} mW between the two workloads, while the other units differ by "
            f"{milliwatts(detection - by_unit)} mW because the two stimuli differ. With that figure the ceiling is "
            f"{milliwatts(ceiling)} mW, a fall of {milliwatts(spectrum - ceiling)} mW "
            f"({100.0 * (spectrum - ceiling) / spectrum:.1f}%).", "",
        ]
    (out_dir / "workloads.rst").write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("workloads", nargs="+")
    parser.add_argument("--run", default="make power-report", help="the run that the report comes from")
    arguments = parser.parse_args()
    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        print("power report: FAIL the commit of the sources cannot be read (git describe)")
        return 1
    generator = f"scripts/power_report.py at commit {commit} for {arguments.run}"
    try:
        arguments.out.mkdir(parents=True, exist_ok=True)
        results = {}
        for workload in arguments.workloads:
            started = time.time()
            layout = Layout(arguments.dump, workload)
            log(f"{workload}: dump read in {time.time() - started:.1f} s")
            layout.attribute()
            groups, methods, attributed = summarize(layout)
            units, clock = write_workload(layout, groups, methods, attributed, arguments.out, generator)
            leaves = collections.Counter()
            for group, row in groups.items():
                kind, _, key = group.partition(":")
                if kind in ("gated", "ungated"):
                    leaves[unit_of(key)] += total(row)
            results[workload] = {"facts": layout.facts, "units": units, "clock": clock, "leaves": leaves}
            unassigned = sum(total(row) for group, row in groups.items() if group.startswith("unassigned:"))
            log(f"{workload}: {attributed * 1e3:.3f} mW attributed of {float(layout.facts['total_total_w']) * 1e3:.3f}"
                f" mW, {unassigned * 1e3:.3f} mW unassigned, report in {arguments.out / (workload + '.rst')}")
        if len(results) > 1:
            write_summary(results, arguments.out, generator)
    except ReportError as error:
        print(f"power report: FAIL {error}")
        return 1
    print("power report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
