import json
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
# full: the reference RTL against the 2.0 netlist, base: the reference RTL against the synthesized reference,
# pairs: the synthesized reference against the 2.0 netlist, register by register
jobs = ("full", "base", "pairs")


class NotRun(Exception):
    pass


def point_name(text):
    return re.sub(r"\$_[A-Za-z0-9_]*_(?=:|$)", "", text)


def by_index(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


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
    if comparison.get("differences_truncated"):
        raise NotRun(f"{job}: the report leaves out some differences")
    found = []
    for entry in comparison["differences"]:
        frames = f" (frame {entry['frames']})" if entry.get("frames") else ""
        found.append(named(entry, "golden") + frames)
    if len(found) != comparison["differences_found"]:
        raise NotRun(f"{job}: {comparison['differences_found']} differences found, {len(found)} named")
    return found


def unpaired_points(code, report):
    # every point that differs or stays open under the pairs, each by the name of its golden register or pin
    if code == 0:
        return []
    if code == 1:
        return differences("pairs", report)
    diagnosis = report.get("diagnosis")
    if not diagnosis:
        raise NotRun(f"pairs: undecided, and the report names no point: {report.get('why')}")
    failing = [named(entry, "golden") for entry in diagnosis["failing"]]
    open_points = [named(entry, "golden") for entry in diagnosis["open"]]
    if len(failing) != diagnosis["failing_found"] or len(open_points) != diagnosis["undecided"]:
        raise NotRun(f"pairs: {diagnosis['failing_found']} points differ and {diagnosis['undecided']} are open, "
                     f"but the report names {len(failing)} and {len(open_points)}")
    if not failing and not open_points:
        raise NotRun(f"pairs: undecided, and the report names no point: {report.get('why')}")
    return sorted(set(failing + open_points), key=by_index)


def main():
    lines = []
    listed = []
    try:
        results = {job: read_job(job) for job in jobs}
    except (NotRun, ValueError, KeyError) as error:
        print(f"reference equivalence: NOT RUN: {error}")
        return 1

    for job in jobs:
        code, report = results[job]
        lines.append(f"  {job}: {report['verdict']} (exit {code}), {report['resources']['wall_s']:.0f} s")

    full_code, full = results["full"]
    base_code, base = results["base"]
    pairs_code, pairs = results["pairs"]
    points = pairs["designs"][0]["compare_points"]["collected"]

    # Only the full job starts from the reset, so only it can show a real difference. The pairs job names the points
    # at which correspondence by name fails, and it stands for the reference RTL only where the base job passes.
    try:
        if full_code == 1:
            listed = [f"differs {name}" for name in differences("full", full)]
            verdict = "NOT EQUIVALENT"
            unproved = 0
            proved = None
        elif base_code != 0:
            raise NotRun(f"base: the synthesized reference is not proved equal to the reference RTL: {base['why']}")
        else:
            apart = unpaired_points(pairs_code, pairs)
            if full_code == 0:
                # the full proof covers the points that do not pair
                listed = [f"proved by the full job alone {name}" for name in apart]
                verdict = "EQUIVALENT"
                unproved = 0
            else:
                listed = [f"unproved {name}" for name in apart]
                unproved = len(apart)
                verdict = "UNPROVED" if apart else "EQUIVALENT"
            proved = points - unproved
    except (NotRun, KeyError) as error:
        print(f"reference equivalence: NOT RUN: {error}")
        print("\n".join(lines))
        return 1

    (folder / "points.txt").write_text("".join(line + "\n" for line in listed))
    if proved is None:
        counts = f"{len(listed)} {'point differs' if len(listed) == 1 else 'points differ'} from the reset on"
    else:
        counts = f"{points} compare points, {proved} proved, {unproved} unproved"
    summary = [f"reference equivalence: {verdict}: {counts} (listed in {folder / 'points.txt'})"] + lines
    summary += [f"  {line}" for line in listed if not line.startswith("proved")]
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if verdict == "NOT EQUIVALENT" else 0


sys.exit(main())
