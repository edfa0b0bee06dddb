#!/usr/bin/env python3
import argparse
import csv
import itertools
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
    parser.add_argument("--results", required=True, help="folder of the sessions, one folder each as KIND_MODE_CORNER_CHECK")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--details", help="file for every compared port")
    arguments = parser.parse_args()

    misses = 0
    details = []
    print(f"slack at the ports, worst {WORST_PORTS} ports of each bus by flat slack, and view minus flat, ps")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'bus':<14} {'dir':<6} {'ports':>5} {'flat worst':>10} {'median':>7} "
          f"{'largest':>8}  verdict")
    for mode, corner, check in itertools.product(arguments.modes, CORNERS, CHECKS):
        label = f"{mode:<6} {corner:<6} {check:<6}"
        try:
            flat = read_slacks(os.path.join(arguments.results, f"flat_{mode}_{corner}_{check}", "ports.tsv"))
            view = read_slacks(os.path.join(arguments.results, f"view_{mode}_{corner}_{check}", "ports.tsv"))
        except (OSError, KeyError, RuntimeError) as error:
            print(f"{label} cannot compare, {error}  FAIL")
            misses += 1
            continue
        if set(flat) != set(view):
            print(f"{label} the two sessions have different ports  FAIL")
            misses += 1
            continue
        buses = {}
        for port, port_row in flat.items():
            buses.setdefault(re.sub(r"\[\d+\]$", "", port), []).append(port_row)
        for bus, rows in sorted(buses.items()):
            direction = rows[0]["direction"]
            timed = [port_row for port_row in rows if number(port_row["slack_ps"]) is not None]
            one_sided = [port_row["port"] for port_row in rows
                         if (number(port_row["slack_ps"]) is None) != (number(view[port_row["port"]]["slack_ps"]) is None)]
            if one_sided:
                print(f"{label} {bus:<14} {direction:<6} {len(one_sided):5d} ports with a path "
                      f"in one session only ({one_sided[0]})  FAIL")
                misses += 1
                continue
            if not timed:
                print(f"{label} {bus:<14} {direction:<6} {0:5d} no path in either session")
                continue
            timed.sort(key=lambda port_row: float(port_row["slack_ps"]))
            gaps = []
            for port_row in timed[:WORST_PORTS]:
                flat_slack = float(port_row["slack_ps"])
                view_slack = float(view[port_row["port"]]["slack_ps"])
                gaps.append(view_slack - flat_slack)
                details.append((mode, corner, check, port_row["port"], direction, flat_slack, view_slack))
            largest = max(gaps, key=abs)
            ok = abs(largest) <= TOLERANCE_PS
            misses += not ok
            print(f"{label} {bus:<14} {direction:<6} {len(gaps):5d} {float(timed[0]['slack_ps']):10.1f} "
                  f"{statistics.median(gaps):+7.1f} {largest:+8.1f}  {'pass' if ok else 'FAIL'}")

    if arguments.details:
        with open(arguments.details, "w") as out:
            out.write("mode\tcorner\tcheck\tport\tdirection\tflat_slack_ps\tview_slack_ps\tview_minus_flat_ps\n")
            for mode, corner, check, port, direction, flat_slack, view_slack in details:
                out.write(f"{mode}\t{corner}\t{check}\t{port}\t{direction}\t{flat_slack:.2f}\t{view_slack:.2f}\t"
                          f"{view_slack - flat_slack:+.2f}\n")
    if not details:
        print("check_views: FAIL, no port compared")
        return 1
    if misses:
        print(f"check_views: FAIL, {misses} buses or sessions off by more than {TOLERANCE_PS} ps or not compared")
        return 1
    print(f"check_views: PASS, {len(details)} ports within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
