#!/usr/bin/env python3
# Flat slack of the unit in every mode and corner, against the slack that
# each level's sign-off run reports. A flat miss fails, and so does a level
# report that is missing or lacks the figure.

import argparse
import csv
import json
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
LEVELS = ("tcu_slice", "tcu")


def level_figures(path, name):
    with open(path) as stream:
        report = json.load(stream)
    if report.get("name") != name:
        raise RuntimeError(f"{path} is a report of {report.get('name')!r}, not {name}")
    if report.get("early"):
        raise RuntimeError(f"{path} is an early run, which times no layout")
    return report.get("figures", {})


def number(text):
    return None if text in ("", "NA") else float(text)


# The slice's view must give the top the timing that the flat netlist has
# at the slice pins, on the worst ten pins of each direction and check.
VIEW_TOLERANCE_PS = 5.0
VIEW_PINS = 10


def read_ports(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise RuntimeError(f"{path} has no rows")
    return {(row["slice"], row["pin"], row["check"]): row for row in rows}


def compare_views(top_path, flat_path):
    """Print the view against flat on the worst pins, return the misses."""
    try:
        top = read_ports(top_path)
        flat = read_ports(flat_path)
    except (OSError, KeyError, RuntimeError) as error:
        print(f"slice views: cannot compare, {error}")
        return 1
    misses = 0
    print(f"slice pins, view (top session) against flat, worst {VIEW_PINS} by flat slack, ps, at the top's")
    print("driver of each slice input and the top's first load of each slice output")
    print(f"{'check':<6} {'dir':<6} {'pin':<34} {'view arr':>9} {'flat arr':>9} {'view req':>9} {'flat req':>9} "
          f"{'flat slack':>10}  verdict")
    for check in ("setup", "hold"):
        for direction in ("input", "output"):
            rows = [row for key, row in flat.items()
                    if key[2] == check and row["direction"] == direction and row["slack_ps"] != "NA"]
            if not rows:
                print(f"{check:<6} {direction:<6} no flat path through any pin  FAIL")
                misses += 1
                continue
            rows.sort(key=lambda row: float(row["slack_ps"]))
            for row in rows[:VIEW_PINS]:
                key = (row["slice"], row["pin"], check)
                view = top.get(key)
                name = f"{row['slice']}/{row['pin']}"
                if view is None or view["arrival_ps"] == "NA":
                    print(f"{check:<6} {direction:<6} {name:<34} no path through the view's pin  FAIL")
                    misses += 1
                    continue
                gaps = [abs(float(view[field]) - float(row[field])) for field in ("arrival_ps", "required_ps")]
                ok = max(gaps) <= VIEW_TOLERANCE_PS
                misses += not ok
                note = "" if view["top_pin"] == row["top_pin"] else f" (view at {view['top_pin']}, flat at {row['top_pin']})"
                print(f"{check:<6} {direction:<6} {name:<34} {float(view['arrival_ps']):9.1f} {float(row['arrival_ps']):9.1f} "
                      f"{float(view['required_ps']):9.1f} {float(row['required_ps']):9.1f} {float(row['slack_ps']):10.1f}  "
                      f"{'pass' if ok else 'FAIL'}{note}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="timing.tsv of the flat session")
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--top-ports", required=True, help="ports.tsv of the top session")
    parser.add_argument("--flat-ports", required=True, help="ports.tsv of the flat session")
    arguments = parser.parse_args()

    try:
        with open(arguments.flat) as stream:
            flat = {(row["mode"], row["corner"]): row for row in csv.DictReader(stream, delimiter="\t")}
    except (OSError, KeyError) as error:
        print(f"check_flat_timing: cannot run, no flat results ({error})")
        return 1

    # A level without its report is listed and fails the check, and the
    # flat figures are still shown.
    failures = 0
    figures = {}
    for name, path in zip(LEVELS, (arguments.slice, arguments.top)):
        try:
            figures[name] = level_figures(path, name)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"{name}: no level figures, {error}")
            figures[name] = {}
            failures += 1

    print("slack in ns; level columns are sign-off's figures of each level alone")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'flat WNS':>9} {'flat TNS':>10} {'failing':>8} "
          f"{'slice':>8} {'top':>8} {'flat-lvl':>9}  verdict")
    worst_paths = []
    for mode in MODES:
        for corner in CORNERS:
            row = flat.get((mode, corner))
            for check, prefix in (("setup", "setup"), ("hold", "hold")):
                levels = [figures[name].get(f"{check}_slack_{mode}_{corner}_ns") for name in LEVELS]
                if row is None:
                    print(f"{mode:<6} {corner:<6} {check:<6} {'no flat result':>29}  FAIL")
                    failures += 1
                    continue
                wns = number(row[f"{prefix}_wns_ps"])
                tns = number(row[f"{prefix}_tns_ps"])
                wns = None if wns is None else wns / 1000
                ok = wns is not None and wns >= 0 and None not in levels
                failures += not ok
                shown = [f"{value:8.3f}" if value is not None else f"{'none':>8}" for value in levels]
                delta = f"{wns - min(levels):9.3f}" if wns is not None and None not in levels else f"{'':>9}"
                flat_wns = f"{wns:9.3f}" if wns is not None else f"{'no path':>9}"
                print(f"{mode:<6} {corner:<6} {check:<6} {flat_wns} {tns / 1000:10.3f} {row[f'{prefix}_failing']:>8} "
                      f"{shown[0]} {shown[1]} {delta}  {'pass' if ok else 'FAIL'}")
                if wns is not None and wns < 0:
                    worst_paths.append(f"{mode} {corner} {check}: {row[f'{prefix}_path']}")
    for line in worst_paths:
        print(f"worst {line}")

    failures += compare_views(arguments.top_ports, arguments.flat_ports)

    missing = sorted({name for name in LEVELS for mode in MODES for corner in CORNERS for check in ("setup", "hold")
                      if f"{check}_slack_{mode}_{corner}_ns" not in figures[name]})
    if missing:
        print(f"no level figure in the report of {', '.join(missing)}")
    if failures:
        print(f"check_flat_timing: FAIL, {failures} misses, or reports and figures missing")
        return 1
    print("check_flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
