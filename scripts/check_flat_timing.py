#!/usr/bin/env python3
# Flat slack of the unit in every mode and corner, against the slack that
# each level's sign-off run reports, and the flat electrical limits. A flat
# miss fails, and so does a level report that is missing or lacks the
# figure.

import argparse
import csv
import json
import re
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
# at the slice pins. Each session searches the worst pins of every bus by
# its own ranking, so the two sets can differ. Pins searched in both are
# held on arrival and required time, and the worst slack of each bus on its
# searched pins is held where the sessions differ on its worst pin, so that
# a pin that is worst in one session only still counts. The ranking slack of the other pins is not held, since
# it can be far off. Both sessions must list the same pins, so a bus or pin
# missing from either, or a row that does not parse, is a miss.
VIEW_TOLERANCE_PS = 5.0
PORT_FIELDS = ("slice", "pin", "direction", "corner", "check", "top_pin", "arrival_ps", "required_ps", "slack_ps")
PORT_CORNERS = {"setup": "SS", "hold": "FF"}


def read_ports(path):
    """Rows of a session's ports.tsv by (slice, pin, check)."""
    ports = {}
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != list(PORT_FIELDS):
            raise RuntimeError(f"{path} has the header {header}")
        for line, fields in enumerate(reader, start=2):
            where = f"{path} line {line}"
            if len(fields) != len(PORT_FIELDS):
                raise RuntimeError(f"{where} has {len(fields)} fields, not {len(PORT_FIELDS)}")
            row = dict(zip(PORT_FIELDS, fields))
            if PORT_CORNERS.get(row["check"]) != row["corner"] or row["direction"] not in ("input", "output"):
                raise RuntimeError(f"{where} has the check {row['check']} at {row['corner']} on an {row['direction']}")
            figures = (row["top_pin"], row["arrival_ps"], row["required_ps"])
            try:
                if figures == ("NA", "NA", "NA") and row["slack_ps"] == "NA":
                    row["slack"], row["searched"] = None, False
                elif figures == ("-", "-", "-"):
                    row["slack"], row["searched"] = float(row["slack_ps"]), False
                elif row["top_pin"] not in ("", "NA", "-"):
                    row["slack"], row["searched"] = float(row["slack_ps"]), True
                    row["arrival"], row["required"] = float(row["arrival_ps"]), float(row["required_ps"])
                else:
                    raise ValueError
            except ValueError:
                raise RuntimeError(f"{where} does not parse: {' '.join(fields)}") from None
            key = (row["slice"], row["pin"], row["check"])
            if key in ports:
                raise RuntimeError(f"{where} repeats {row['slice']}/{row['pin']} {row['check']}")
            row["bus"] = re.sub(r"\[\d+\]$", "", row["pin"])
            ports[key] = row
    if not ports:
        raise RuntimeError(f"{path} has no rows")
    return ports


def group_buses(ports):
    buses = {}
    for row in ports.values():
        buses.setdefault((row["slice"], row["bus"], row["check"]), []).append(row)
    return buses


def compare_views(top_path, flat_path):
    """Print the view against flat on the worst pins of each bus, return the misses."""
    try:
        sessions = {"view": read_ports(top_path), "flat": read_ports(flat_path)}
    except (OSError, RuntimeError) as error:
        print(f"slice views: cannot compare, {error}")
        return 1
    buses = {name: group_buses(ports) for name, ports in sessions.items()}
    misses = 0
    for name, other in (("view", "flat"), ("flat", "view")):
        for key in sorted(set(buses[name]) - set(buses[other])):
            print(f"slice views: {key[0]}/{key[1]} {key[2]} is in the {name} session only  FAIL")
            misses += 1
        for key in sorted(set(sessions[name]) - set(sessions[other])):
            if (key[0], sessions[name][key]["bus"], key[2]) in buses[other]:
                print(f"slice views: pin {key[0]}/{key[1]} {key[2]} is in the {name} session only  FAIL")
                misses += 1
    for name, grouped in buses.items():
        for key, rows in sorted(grouped.items()):
            timed = [row for row in rows if row["slack"] is not None]
            if timed and min(row["slack"] for row in timed) < min(
                    (row["slack"] for row in timed if row["searched"]), default=float("inf")):
                print(f"slice views: the {name} session did not search the worst pin of {key[0]}/{key[1]} {key[2]}  FAIL")
                misses += 1

    # Each bus on its searched pins
    summary = {}
    failed = []
    for key in sorted(set(buses["view"]) & set(buses["flat"])):
        instance, bus, check = key
        entry = summary.setdefault((check, bus), {"direction": buses["flat"][key][0]["direction"], "pins": 0,
                                                  "worst": None, "gap": None, "misses": 0})
        searched = {}
        for flat in buses["flat"][key]:
            view = sessions["view"].get((instance, flat["pin"], check))
            if view is None:
                continue
            name = f"{instance}/{flat['pin']}"
            if (view["slack"] is None) != (flat["slack"] is None):
                side = "view" if view["slack"] is None else "flat netlist"
                failed.append((float("inf"), f"{check:<6} {name:<36} {'no path in the ' + side:>66}  FAIL"))
                entry["misses"] += 1
                continue
            for session, row in (("view", view), ("flat", flat)):
                if row["searched"]:
                    searched.setdefault(session, []).append((row["slack"], flat["pin"]))
            if not (view["searched"] and flat["searched"]):
                continue
            gap = max(abs(view[field] - flat[field]) for field in ("arrival", "required"))
            entry["pins"] += 1
            if entry["gap"] is None or gap > entry["gap"][0]:
                entry["gap"] = (gap, name)
            if gap > VIEW_TOLERANCE_PS:
                failed.append((gap, f"{check:<6} {name:<36} {view['arrival']:9.1f} {flat['arrival']:9.1f} "
                                    f"{view['required']:9.1f} {flat['required']:9.1f} {view['slack']:9.1f} "
                                    f"{flat['slack']:9.1f} {gap:6.1f}  FAIL"))
                entry["misses"] += 1
        if not searched:
            continue
        if len(searched) < 2:
            failed.append((float("inf"), f"{check:<6} {instance + '/' + bus:<36} {'searched in one session only':>66}  FAIL"))
            entry["misses"] += 1
            continue
        view_worst, flat_worst = min(searched["view"]), min(searched["flat"])
        if view_worst[1] == flat_worst[1]:
            worst = entry["worst"]
            if worst is None or flat_worst[0] < worst[0]:
                entry["worst"] = (flat_worst[0], f"{instance}/{flat_worst[1]}")
            continue
        gap = abs(view_worst[0] - flat_worst[0])
        name = f"{instance}/{bus}, worst"
        if entry["worst"] is None or flat_worst[0] < entry["worst"][0]:
            entry["worst"] = (flat_worst[0], f"{instance}/{flat_worst[1]}")
        if entry["gap"] is None or gap > entry["gap"][0]:
            entry["gap"] = (gap, name)
        if gap > VIEW_TOLERANCE_PS:
            pins = f"view at {view_worst[1]}, flat at {flat_worst[1]}"
            failed.append((gap, f"{check:<6} {name:<36} {pins:>39} {view_worst[0]:9.1f} {flat_worst[0]:9.1f} "
                                f"{gap:6.1f}  FAIL"))
            entry["misses"] += 1

    print("slice pins, view (top session) against flat, ps, on the pins that each session ranks among the worst")
    print("of each bus, at the top's driver of each slice input and the top's worst load of each slice output;")
    print("pins are those searched in both sessions, and the gap also takes the worst slack of each bus")
    print(f"{'check':<6} {'bus':<14} {'dir':<6} {'pins':>4}  {'worst flat slack':<43} {'largest gap':<43} verdict")
    for (check, bus), entry in sorted(summary.items()):
        misses += entry["misses"]
        verdict = "FAIL" if entry["misses"] else "pass"
        if entry["worst"] is None:
            print(f"{check:<6} {bus:<14} {entry['direction']:<6} {0:>4}  {'no path in either session':<87} {verdict}")
            continue
        worst = f"{entry['worst'][0]:7.1f} {entry['worst'][1]}"
        gap = f"{entry['gap'][0]:7.1f} {entry['gap'][1]}"
        print(f"{check:<6} {bus:<14} {entry['direction']:<6} {entry['pins']:>4}  {worst:<43} {gap:<43} {verdict}")
    if failed:
        print(f"misses over {VIEW_TOLERANCE_PS:.0f} ps, largest gap first")
        print(f"{'check':<6} {'pin':<36} {'view arr':>9} {'flat arr':>9} {'view req':>9} {'flat req':>9} "
              f"{'view slk':>9} {'flat slk':>9} {'gap':>6}  verdict")
        for gap, line in sorted(failed, key=lambda item: -item[0]):
            print(line)
    return misses


# Slew and capacitance flat, over every mode and corner. The top's
# sign-off run sees a slice's port nets through the slice's view, so a
# slice port wire that slows the top's load is seen flat only.
ELECTRICAL_FIELDS = ("max_slew_violations", "max_slew_worst_slack_ps", "max_slew_limit_ps", "max_capacitance_violations")


def read_electrical(path):
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if len(rows) != 2 or rows[0] != list(ELECTRICAL_FIELDS) or len(rows[1]) != len(ELECTRICAL_FIELDS):
        raise RuntimeError(f"{path} is not one row of {', '.join(ELECTRICAL_FIELDS)}")
    values = dict(zip(ELECTRICAL_FIELDS, rows[1]))
    return {key: (float(text) if key.endswith("_ps") else int(text)) for key, text in values.items()}


def check_electrical(flat_path, top_path):
    """Misses of the flat session's electrical limits, with the top session's figures beside them."""
    sessions = {}
    for name, path in (("flat", flat_path), ("top", top_path)):
        try:
            sessions[name] = read_electrical(path)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"electrical: no {name} figures, {error}  FAIL")
            return 1
    print("electrical limits over every mode and corner, the top session with the slice's view")
    print(f"{'session':<8} {'slew over':>10} {'worst slew slack':>17} {'limit':>7} {'cap over':>9}  verdict")
    for name, figures in sessions.items():
        misses = figures["max_slew_violations"] + figures["max_capacitance_violations"]
        verdict = ("FAIL" if misses else "pass") if name == "flat" else "shown"
        print(f"{name:<8} {figures['max_slew_violations']:>10} {figures['max_slew_worst_slack_ps']:>14.1f} ps "
              f"{figures['max_slew_limit_ps']:>4.0f} ps {figures['max_capacitance_violations']:>9}  {verdict}")
    flat = sessions["flat"]
    return int(flat["max_slew_violations"] + flat["max_capacitance_violations"] > 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="timing.tsv of the flat session")
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--top-ports", required=True, help="ports.tsv of the top session")
    parser.add_argument("--flat-ports", required=True, help="ports.tsv of the flat session")
    parser.add_argument("--flat-electrical", required=True, help="electrical.tsv of the flat session")
    parser.add_argument("--top-electrical", required=True, help="electrical.tsv of the top session")
    parser.add_argument("--top-name", default="tcu", help="name of the top's sign-off run: tcu, or tcu_eco for the ECO revision")
    arguments = parser.parse_args()
    levels_named = ("tcu_slice", arguments.top_name)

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
    for name, path in zip(levels_named, (arguments.slice, arguments.top)):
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
                levels = [figures[name].get(f"{check}_slack_{mode}_{corner}_ns") for name in levels_named]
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
    failures += check_electrical(arguments.flat_electrical, arguments.top_electrical)

    missing = sorted({name for name in levels_named for mode in MODES for corner in CORNERS for check in ("setup", "hold")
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
