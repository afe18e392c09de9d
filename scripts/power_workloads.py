#!/usr/bin/env python3
import argparse
import pathlib
import sys

LIMITS = {"idle": 15.0, "spectrum_only": 70.0}
MIN_ANNOTATED_PCT = 95.0


def read_result(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of each workload against the busy-band run")
    parser.add_argument("result_dir", type=pathlib.Path)
    parser.add_argument("--workloads", nargs="+", choices=list(LIMITS), default=list(LIMITS),
                        help="workloads judged against their limits; the busy-band result is read in every case")
    arguments = parser.parse_args()
    result_dir = arguments.result_dir

    results = {}
    for workload in ["busy_band", *arguments.workloads]:
        path = result_dir / f"power_{workload}.txt"
        if not path.is_file():
            print(f"power: FAIL no result for {workload} ({path})")
            return 1
        results[workload] = read_result(path)

    busy = float(results["busy_band"]["cells_mw"])
    print(f"power: layout {results['busy_band']['layout']}, parasitics {results['busy_band']['parasitics']}")
    print(f"{'workload':<15}{'cells mW':>10}{'total mW':>10}{'macros mW':>11}{'pads mW':>9}"
          f"{'of busy':>9}{'limit':>7}{'pins':>8}")
    failures = []
    for workload, figures in results.items():
        cells = float(figures["cells_mw"])
        share = 100.0 * cells / busy
        limit = LIMITS.get(workload)
        annotated = float(figures["annotated_pct"])
        print(f"{workload:<15}{cells:>10.3f}{float(figures['total_mw']):>10.3f}{float(figures['macro_mw']):>11.3f}"
              f"{float(figures['pad_mw']):>9.3f}{share:>8.1f}%{'' if limit is None else f'{limit:.0f}%':>7}"
              f"{annotated:>7.1f}%")
        if limit is not None and share > limit:
            failures.append(f"{workload} takes {share:.1f}% of the busy-band power, limit {limit:.0f}%")
        if annotated < MIN_ANNOTATED_PCT:
            failures.append(f"{workload} activity reaches {annotated:.1f}% of the pins, {MIN_ANNOTATED_PCT:.0f}% needed")
    for failure in failures:
        print(f"power: FAIL {failure}")
    if failures:
        return 1
    print("power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
