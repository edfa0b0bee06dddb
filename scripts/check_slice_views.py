#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys

CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
TOLERANCE_PS = 5.0
WORST_PORTS = 10


def read_slacks(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise RuntimeError(f"{path} has no rows")
    return {row["port"]: row for row in rows}


def number(text):
    return None if text == "NA" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the sessions, one folder each as KIND_CORNER_CHECK")
    parser.add_argument("--details", help="file for every compared port")
    arguments = parser.parse_args()

    misses = 0
    details = []
    print(f"slack at the wrapper's ports, worst {WORST_PORTS} ports of each bus by flat slack, and view minus flat, ps")
    print(f"{'corner':<6} {'check':<6} {'bus':<14} {'dir':<6} {'ports':>5} {'flat worst':>10} {'median':>7} "
          f"{'largest':>8}  verdict")
    for corner in CORNERS:
        for check in CHECKS:
            try:
                flat = read_slacks(os.path.join(arguments.results, f"flat_{corner}_{check}", "ports.tsv"))
                view = read_slacks(os.path.join(arguments.results, f"view_{corner}_{check}", "ports.tsv"))
            except (OSError, KeyError, RuntimeError) as error:
                print(f"{corner:<6} {check:<6} cannot compare, {error}  FAIL")
                misses += 1
                continue
            if set(flat) != set(view):
                print(f"{corner:<6} {check:<6} the two sessions have different ports  FAIL")
                misses += 1
                continue
            buses = {}
            for port, row in flat.items():
                buses.setdefault(re.sub(r"\[\d+\]$", "", port), []).append(row)
            for bus, rows in sorted(buses.items()):
                direction = rows[0]["direction"]
                timed = [row for row in rows if number(row["slack_ps"]) is not None]
                one_sided = [row["port"] for row in rows
                             if (number(row["slack_ps"]) is None) != (number(view[row["port"]]["slack_ps"]) is None)]
                if one_sided:
                    print(f"{corner:<6} {check:<6} {bus:<14} {direction:<6} {len(one_sided):5d} ports with a path "
                          f"in one session only ({one_sided[0]})  FAIL")
                    misses += 1
                    continue
                if not timed:
                    print(f"{corner:<6} {check:<6} {bus:<14} {direction:<6} {0:5d} no path in either session")
                    continue
                timed.sort(key=lambda row: float(row["slack_ps"]))
                gaps = []
                for row in timed[:WORST_PORTS]:
                    flat_slack = float(row["slack_ps"])
                    view_slack = float(view[row["port"]]["slack_ps"])
                    gaps.append(view_slack - flat_slack)
                    details.append((corner, check, row["port"], direction, flat_slack, view_slack))
                largest = max(gaps, key=abs)
                ok = abs(largest) <= TOLERANCE_PS
                misses += not ok
                print(f"{corner:<6} {check:<6} {bus:<14} {direction:<6} {len(gaps):5d} {float(timed[0]['slack_ps']):10.1f} "
                      f"{statistics.median(gaps):+7.1f} {largest:+8.1f}  {'pass' if ok else 'FAIL'}")

    if arguments.details:
        with open(arguments.details, "w") as out:
            out.write("corner\tcheck\tport\tdirection\tflat_slack_ps\tview_slack_ps\tview_minus_flat_ps\n")
            for corner, check, port, direction, flat_slack, view_slack in details:
                out.write(f"{corner}\t{check}\t{port}\t{direction}\t{flat_slack:.2f}\t{view_slack:.2f}\t"
                          f"{view_slack - flat_slack:+.2f}\n")
    if not details:
        print("check_slice_views: FAIL, no port compared")
        return 1
    if misses:
        print(f"check_slice_views: FAIL, {misses} buses or sessions off by more than {TOLERANCE_PS} ps or not compared")
        return 1
    print(f"check_slice_views: PASS, {len(details)} ports within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
