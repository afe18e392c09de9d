import json
import re
import sys
from pathlib import Path

# full: the reference RTL against the tree's netlist, base: the reference RTL against the synthesized reference,
# pairs: the synthesized reference against the tree's netlist, register by register, with unpaired registers cut
jobs = ("full", "base", "pairs")

# The repairs of revision 2.1 change the function of exactly these registers. reference_cut.py cuts them in both
# netlists, so that the pairs job still compares all that they feed, and they come ahead of the wider candidates.
repairs = [
    ("M1", "the labeler's resumed row",
     r"^u_core\.u_labeler\.(receiving|fill_half|row_marked\[\d\]|row_pending\[\d\]|row_number\[\d\]\[\d+\]"
     r"|g_half\[\d\]\.g_group\[\d+\]\.bits\[\d+\])$"),
    ("M2", "the capture flush of the idle request",
     r"^u_core\.u_regs\.(adc_reset_request|u_restart\.(smp_valid|restart_pending|flush_slots\[\d\]|quiet_slots\[\d+\]"
     r"|smp_i\[\d+\]|smp_q\[\d+\]))$"),
    ("M3", "the core reset at a rising edge of clk_half", r"^u_core\.u_regs\.(ctrl_core_reset|core_reset_due)$"),
    ("M4", "the labeler's clock after a change of detect_en and while work waits",
     r"^u_core\.(u_regs\.detect_en_last|u_gate_labeler\.u_cell\.GATE)$"),
]

# A repair that changes a clock gate's enable would make every register below it differ. reference_cut.py feeds
# the enable of each gate named here from one top input in both netlists instead, so that all below it is still
# compared register by register.
repaired_gates = ["u_core.u_gate_labeler.u_cell"]

# groups by register or pin name, first match wins
candidates = repairs + [
    ("new", "registers of 2.0 without a base counterpart",
     r"\.(product_load|product_b_load|pair_load|coef_read_done|read_done|high_load|low_load|s2_load|det_load"
     r"|item_due)$"),
    ("D", "operand selects held in empty slots", r"\.(operand_select|operand_phase)$"),
    ("C2", "product_b held over identity samples", r"u_twiddle\.product_b(_zero$|\[)"),
    ("C", "products and pair sums clocked when used",
     r"u_twiddle\.(product_a|product)\[|u_channelizer\.(product\[\d+\]|pair_low|pair_high)\["),
    ("B", "read registers clocked after reads", r"u_stage[123]\.delayed_word\[|u_channelizer\.(tap[123]|coef_word)\["),
    ("E", "delay line write bus gated by group", r"u_fft\.g_flops\[[456]\]\.u_stage\.g_addressed\.g_word\["),
    ("R", "other rare banks",
     r"u_channelizer\.(request_write|request_addr|request_data|staged_low)"
     r"|u_output\.(frame_left|read_pointer|port_data|write_pointer|fill|record_left)"
     r"|u_spectral\.u_framer\.(lane_value|lane_byte|delay_byte)"),
    ("L", "rare labeler and event queue banks", r"u_core\.(u_labeler|u_events)\."),
    ("A", "enable-bank clock gates", r"u_core\.(u_fft|u_channelizer|u_power|u_spectral)\."),
]
outside = ("none", "outside every group")


class NotRun(Exception):
    pass


def point_name(text):
    return re.sub(r"\$_[A-Za-z0-9_]*_(?=:|$)", "", text)


def by_index(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def candidate_of(name):
    register = name.split(":")[0].split(" ")[0]
    for key, title, pattern in candidates:
        if re.search(pattern, register):
            return key
    return outside[0]


def read_job(job):
    exit_file = folder / job / "exit"
    report_file = folder / job / "report.json"
    if not exit_file.is_file() or not report_file.is_file():
        raise NotRun(f"{job}: no exit status or report in {folder / job}")
    code = int(exit_file.read_text().strip())
    report = json.loads(report_file.read_text())
    if report.get("exit_code") != code:
        raise NotRun(f"{job}: exit {code}, but the report gives {report.get('exit_code')}")
    if code not in (0, 1, 2):
        raise NotRun(f"{job}: exit {code}, {report.get('verdict')}: {report.get('why')}")
    return code, report


def named(entry, key):
    if isinstance(entry, str):
        return point_name(entry)
    if isinstance(entry, dict) and isinstance(entry.get(key), str):
        return point_name(entry[key])
    raise NotRun(f"a point that the report does not name: {json.dumps(entry)[:200]}")


def differences(job, report):
    comparison = report["comparison"]
    found = []
    for entry in comparison["differences"]:
        frames = f" (frame {entry['frames']})" if entry.get("frames") else ""
        found.append(named(entry, "golden") + frames)
    if not found:
        raise NotRun(f"{job}: not equivalent, and the report names no point")
    return found


def pairs_points(code, report):
    # the compared points that differ or stay open under the pairs, by the name of the golden register or pin
    compared = report["comparison"]["compare_points_compared"]
    collected = report["designs"][0]["compare_points"]["collected"]
    if code == 0:
        return collected, [], []
    diagnosis = report.get("diagnosis")
    if compared != collected or not diagnosis:
        raise NotRun(f"pairs: {compared} of {collected} points compared: {report.get('why')}")
    failing = [named(entry, "golden") for entry in diagnosis["failing"]]
    open_points = [named(entry, "golden") for entry in diagnosis["open"]]
    if len(failing) != diagnosis["failing_found"] or len(open_points) != diagnosis["undecided"]:
        raise NotRun(f"pairs: {diagnosis['failing_found']} points differ and {diagnosis['undecided']} are open, "
                     f"but the report names {len(failing)} and {len(open_points)}")
    if not failing and not open_points:
        raise NotRun(f"pairs: exit {code}, and the report names no point: {report.get('why')}")
    return collected, sorted(set(failing), key=by_index), sorted(set(open_points), key=by_index)


def read_cut():
    cut_file = folder / "pairs" / "cut.tsv"
    if not cut_file.is_file():
        raise NotRun(f"pairs: no list of cut registers in {cut_file}")
    rows = [line.split("\t") for line in cut_file.read_text().splitlines()]
    if any(len(row) != 3 for row in rows):
        raise NotRun(f"pairs: a line of {cut_file} without register, side and gate")
    return rows


def main():
    try:
        results = {job: read_job(job) for job in jobs}
    except (NotRun, ValueError, KeyError) as error:
        print(f"reference equivalence: NOT RUN: {error}")
        return 1

    lines = []
    for job in jobs:
        code, report = results[job]
        lines.append(f"  {job}: {report['verdict']} (exit {code}), {report['resources']['wall_s']:.0f} s")
    full_code, full = results["full"]
    base_code, base = results["base"]
    pairs_code, pairs = results["pairs"]

    # Only the full job starts from the reset, so only it can show a real difference, and one at a register of a
    # repair is expected. The pairs job stands for the reference RTL only where the base job passes.
    listed = []
    groups = {}
    repaired = {key for key, _, _ in repairs}
    try:
        found = differences("full", full) if full_code == 1 else []
        if any(candidate_of(name) not in repaired for name in found):
            listed = [f"differs\t{name}" for name in found]
            verdict = "NOT EQUIVALENT"
            counts = f"{len(listed)} {'point differs' if len(listed) == 1 else 'points differ'} from the reset on"
        elif base_code != 0:
            raise NotRun(f"base: the synthesized reference is not proved equal to the reference RTL: {base['why']}")
        else:
            total = base["designs"][1]["compare_points"]["collected"]
            compared, failing, open_points = pairs_points(pairs_code, pairs)
            cut = read_cut()
            state = "proved by the full job alone" if full_code == 0 else "unproved"
            entries = [("differs from the reset on", name) for name in found]
            entries += [(f"{state}, differs under the pairs", name) for name in failing]
            entries += [(f"{state}, open under the pairs", name) for name in open_points]
            entries += [(f"{state}, cut" + (f" below {gate}" if gate != "-" else ""), name)
                        for name, side, gate in cut if side != "candidate"]
            entries += [("not compared, tree alone" + (f" below {gate}" if gate != "-" else ""), name)
                        for name, side, gate in cut if side == "candidate"]
            for status, name in entries:
                groups.setdefault(candidate_of(name), []).append(f"{status}\t{name}")
            points_cut = total - compared
            unproved = 0 if full_code == 0 else len(failing) + len(open_points) + points_cut
            proved = total - unproved
            cut_both = sum(1 for row in cut if row[1] != "candidate")
            counts = (f"{total} compare points, {proved} proved, {unproved} unproved "
                      f"({len(failing)} differ and {len(open_points)} open under the pairs, {points_cut} on "
                      f"{cut_both} cut registers)")
            if found:
                counts += f", {len(found)} differing from the reset on at registers of the repairs"
            if outside[0] in groups:
                verdict = "UNEXPLAINED"
            elif (full_code == 0 or unproved == 0) and not found:
                verdict = "EQUIVALENT"
            else:
                verdict = "UNPROVED"
    except (NotRun, KeyError) as error:
        print(f"reference equivalence: NOT RUN: {error}")
        print("\n".join(lines))
        return 1

    order = [key for key, _, _ in candidates] + [outside[0]]
    titles = {key: title for key, title, _ in candidates + [outside + ("",)]}
    text = [f"{line}\n" for line in listed]
    summary = [f"reference equivalence: {verdict}: {counts} (listed in {folder / 'points.txt'})"] + lines
    summary += [f"  {line}" for line in listed]
    for key in sorted(groups, key=order.index):
        entries = sorted(groups[key], key=lambda entry: by_index(entry.split("\t")[1]))
        text.append(f"{key}: {titles[key]}\n")
        text += [f"  {entry}\n" for entry in entries]
        kinds = {}
        for entry in entries:
            kind = entry.split("\t")[0].split(" below ")[0]
            kinds[kind] = kinds.get(kind, 0) + 1
        summary.append(f"  {key} ({titles[key]}): " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
    if groups:
        clear = [key for key, _, _ in candidates if key != "new" and key not in groups]
        summary.append(f"  every point proved under the pairs: {', '.join(clear) if clear else 'no group'}")
    (folder / "points.txt").write_text("".join(text))
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if verdict in ("NOT EQUIVALENT", "UNEXPLAINED") else 0


if __name__ == "__main__":
    folder = Path(sys.argv[1])
    sys.exit(main())
