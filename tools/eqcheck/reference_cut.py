import re
import sys
from pathlib import Path

from reference_points import repaired_gates, repairs

# usage: reference_cut.py GOLDEN.v CANDIDATE.v CUT_GOLDEN.v CUT_CANDIDATE.v LIST
# Registers pair one to one only where both netlists hold them under the same name and clock gate. The cut takes
# out, in both netlists, every register without a partner of its name, every register below a clock gate that
# only the candidate has, together with those gates, and every register whose function a repair changes. It feeds
# each cut register's output from a top input that both netlists share. The rest is then compared with those
# outputs free. A cut only widens what the proof allows, so a point that passes with the cut also passes without
# it, and the data of a cut register is not compared at all. The enable of a gate that a repair changes is fed from
# a shared top input in both netlists in the same way.

instance = re.compile(r"^  (sg13g2_\w+) (\\\S+|\w+)\s+\($")
pin = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
declared = re.compile(r"^  wire (\\\S+ |\w+) ?;$")
token = re.compile(r"\\\S+ |[A-Za-z_][\w$]*")


def plain(name):
    return name.lstrip("\\").strip()


def register_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", plain(name))


def read_cells(lines):
    registers = {}
    gates = {}
    index = 0
    while index < len(lines):
        match = instance.match(lines[index])
        if not match:
            index += 1
            continue
        end = index
        while lines[end].strip() != ");":
            end += 1
        cell, name = match.groups()
        pins = {key: value.strip() for key, value in (pin.match(line).groups() for line in lines[index + 1:end])}
        if cell.startswith("sg13g2_df") or cell.startswith("sg13g2_sdf"):
            registers[register_name(name)] = (index, end, cell, pins)
        elif cell.startswith("sg13g2_slgcp"):
            gates[plain(name)] = (index, end, cell, pins)
        index = end + 1
    return registers, gates


def cut(lines, registers, gates, names, drop_gates, design):
    rename = {}
    drop = set()
    for name in names:
        start, end, cell, pins = registers[name]
        outputs = {key: value for key, value in pins.items() if key in ("Q", "Q_N") and value}
        if set(outputs) != {"Q"}:
            sys.exit(f"reference_cut: {design} {name} ({cell}) drives {sorted(outputs)}, only Q can be cut")
        rename[outputs["Q"]] = f"\\cut.{name} "
        drop.update(range(start, end + 1))
    for name in drop_gates:
        start, end = gates[name][:2]
        drop.update(range(start, end + 1))

    def replace(match):
        text = match.group(0)
        key = text.strip() if text.startswith("\\") else text
        return rename.get(key, text)

    kept = []
    for index, line in enumerate(lines):
        if index in drop:
            continue
        match = declared.match(line.rstrip("\n"))
        if match and match.group(1).strip() in rename:
            continue
        kept.append(token.sub(replace, line) if index > 0 else line)
    return kept


def free_enables(lines, gates, names, design):
    for name in names:
        if name not in gates:
            sys.exit(f"reference_cut: {design} has no clock gate {name}")
        start, end = gates[name][:2]
        enable = [index for index in range(start + 1, end) if pin.match(lines[index]).group(1) == "GATE"]
        if len(enable) != 1:
            sys.exit(f"reference_cut: {design} {name} has {len(enable)} GATE pins")
        line = lines[enable[0]]
        comma = "," if line.rstrip().endswith(",") else ""
        lines[enable[0]] = f"    .GATE(\\cut.{name}.GATE ){comma}\n"
    return lines


def add_inputs(lines, ports):
    header_end = next(i for i, line in enumerate(lines) if line.rstrip().endswith(");"))
    lines[header_end] = lines[header_end].rstrip()[:-2] + "".join(f",\n    {port}" for port in ports) + ");\n"
    return lines[:header_end + 1] + [f"  input {port};\n" for port in ports] + lines[header_end + 1:]


def main():
    golden_file, candidate_file, golden_out, candidate_out, list_out = map(Path, sys.argv[1:6])
    golden = golden_file.read_text().splitlines(keepends=True)
    candidate = candidate_file.read_text().splitlines(keepends=True)
    golden_registers, golden_gates = read_cells(golden)
    candidate_registers, candidate_gates = read_cells(candidate)

    # clock gates that only the candidate has, and the registers below them
    new_gates = sorted(name for name in candidate_gates if name not in golden_gates)
    gated_clocks = {candidate_gates[name][3]["GCLK"]: name for name in new_gates}
    below = {name: gated_clocks[pins["CLK"]] for name, (_, _, _, pins) in candidate_registers.items()
             if pins.get("CLK") in gated_clocks}

    candidate_only = {name for name in candidate_registers if name not in golden_registers}
    golden_only = {name for name in golden_registers if name not in candidate_registers}
    repaired = {name for name in candidate_registers
                if name in golden_registers and any(re.search(pattern, name) for _, _, pattern in repairs)}
    candidate_cut = sorted(candidate_only | set(below) | repaired)
    golden_cut = sorted(golden_only | (set(below) & set(golden_registers)) | repaired)

    golden = free_enables(golden, golden_gates, repaired_gates, "golden")
    candidate = free_enables(candidate, candidate_gates, repaired_gates, "candidate")
    golden = cut(golden, golden_registers, golden_gates, golden_cut, [], "golden")
    candidate = cut(candidate, candidate_registers, candidate_gates, candidate_cut, new_gates, "candidate")
    enables = [f"{name}.GATE" for name in repaired_gates]
    ports = sorted({f"\\cut.{name} " for name in golden_cut + candidate_cut + enables})
    golden_out.write_text("".join(add_inputs(golden, ports)))
    candidate_out.write_text("".join(add_inputs(candidate, ports)))

    with list_out.open("w") as listing:
        for name in sorted(set(golden_cut + candidate_cut)):
            side = "both" if name in golden_registers and name in candidate_registers else (
                "golden" if name in golden_registers else "candidate")
            listing.write(f"{name}\t{side}\t{below.get(name, '-')}\n")
        for name in enables:
            listing.write(f"{name}\tboth\t-\n")
    print(f"reference_cut: {len(new_gates)} clock gates of the candidate alone, {len(candidate_cut)} candidate and "
          f"{len(golden_cut)} golden registers cut, {len(repaired)} of them changed by a repair, "
          f"{len(enables)} gate enables fed from a shared input")


main()
