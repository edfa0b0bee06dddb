#!/usr/bin/env python3
# Static IR drop of the two levels against their shares of the 3% budget.
# The drops of the slice and the top add, so each rail may lose at most 1.0%
# in the slice, 2.0% in the top and 3.0% in all. The figures are sign-off's
# own (ir_drop_pct, the worst rail of a level) from each level's report.json.

import argparse
import json
import re
import sys

SHARES = {"tcu_slice": 1.0, "tcu": 2.0}
BUDGET = 3.0


def read_level(path, name):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise RuntimeError(f"cannot read {path}: {error}")
    if report.get("name") != name:
        raise RuntimeError(f"{path} is a report of {report.get('name')!r}, not {name}")
    if report.get("early"):
        raise RuntimeError(f"{path} is an early run, which measures no IR drop")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise RuntimeError(f"{path} has no ir check")
    if "ir_drop_pct" not in report.get("figures", {}):
        raise RuntimeError(f"{path} has no figure ir_drop_pct (ir check {check.get('status')})")
    rails = {}
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if found and value:
            rails[found[1]] = float(value[1])
    return float(report["figures"]["ir_drop_pct"]), rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--top-name", default="tcu",
                        help="name of the top's sign-off run: tcu, or tcu_eco for the ECO revision, whose share is the top's")
    arguments = parser.parse_args()
    top = arguments.top_name
    shares = {"tcu_slice": SHARES["tcu_slice"], top: SHARES["tcu"]}

    levels = {}
    for name, path in (("tcu_slice", arguments.slice), (top, arguments.top)):
        try:
            levels[name] = read_level(path, name)
        except RuntimeError as error:
            print(f"check_ir_split: cannot run, {error}")
            return 1

    failures = 0
    print(f"{'level':<12} {'rails':<28} {'worst %':>8} {'share %':>8}  verdict")
    for name, (worst, rails) in levels.items():
        ok = worst <= shares[name]
        failures += not ok
        listed = ", ".join(f"{rail} {value:.3f}" for rail, value in sorted(rails.items())) or "none listed"
        print(f"{name:<12} {listed:<28} {worst:>8.3f} {shares[name]:>8.1f}  {'pass' if ok else 'FAIL'}")

    # Rails by name where both levels list them, else the worst rails
    slice_rails, top_rails = levels["tcu_slice"][1], levels[top][1]
    shared = sorted(slice_rails.keys() & top_rails.keys())
    sums = {rail: slice_rails[rail] + top_rails[rail] for rail in shared}
    sums["worst rails"] = levels["tcu_slice"][0] + levels[top][0]
    for rail, total in sums.items():
        ok = total <= BUDGET
        failures += not ok
        print(f"{'sum':<12} {rail:<28} {total:>8.3f} {BUDGET:>8.1f}  {'pass' if ok else 'FAIL'}")

    if failures:
        print(f"check_ir_split: FAIL, {failures} shares exceeded")
        return 1
    print("check_ir_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
