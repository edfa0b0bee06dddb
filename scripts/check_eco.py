#!/usr/bin/env python3

import argparse
import re
import sys

COUNTS = ("added", "removed", "resized", "moved", "nets_rerouted", "nets_wires_destroyed", "violations")
# The router moves some neighbours' wires to clear violations (223 of 48,746
# nets in the slice trial), so up to 1% of the other nets may differ. A full
# reroute changes nearly all of them.
CHANGED_SHARE = 1.0


def read_counts(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2:
                counts[fields[0]] = float(fields[1])
    missing = [name for name in COUNTS if name not in counts]
    if missing:
        raise RuntimeError(f"{path} lacks {', '.join(missing)}")
    return counts


def read_routes(path, pinless=None):
    """Each net's routed segments, as sorted text, from a DEF's NETS section.
    Nets without a pin are added to pinless when it is given."""
    routes = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            if name is None:
                continue
            lines.append(text)
            if text.endswith(";"):
                joined = " ".join(lines)
                start = joined.find("+ ROUTED")
                routed = joined[start:] if start >= 0 else ""
                routes[name] = sorted(part.strip() for part in re.split(r"\+ ROUTED|\bNEW\b", routed) if part.strip())
                connections = joined[:start] if start >= 0 else joined
                if pinless is not None and "(" not in connections:
                    pinless.add(name)
                name = None
    if not inside:
        raise RuntimeError(f"{path} has no NETS section")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="report folder of the ECO stage")
    arguments = parser.parse_args()
    folder = arguments.reports

    try:
        counts = read_counts(f"{folder}/eco_counts.txt")
        with open(f"{folder}/eco_nets.txt") as stream:
            rerouted = set(stream.read().split())
        before = read_routes(f"{folder}/eco_before.def")
        # The revision's edits leave the output nets of removed repeaters
        # without pins, and such a net needs no route.
        pinless = set()
        after = read_routes(f"{folder}/eco_after.def", pinless)
    except (OSError, RuntimeError) as error:
        print(f"check_eco: cannot run, {error}")
        return 1

    open_nets = [name for name in rerouted if name in after and not after[name] and before.get(name, ["new"])
                 and name not in pinless]
    missing = [name for name in rerouted if name not in after]
    untouched = [name for name in before if name not in rerouted]
    gone = [name for name in untouched if name not in after]
    changed = [name for name in untouched if name in after and after[name] != before[name]]
    limit = len(untouched) * CHANGED_SHARE / 100

    rows = [
        ("cells added", f"{counts['added']:.0f}", "", True),
        ("cells removed", f"{counts['removed']:.0f}", "", True),
        ("cells resized", f"{counts['resized']:.0f}", "", True),
        ("cells moved", f"{counts['moved']:.0f}", "", True),
        ("nets routed again", f"{len(rerouted)}", f"{counts['nets_rerouted']:.0f} counted", len(rerouted) == counts["nets_rerouted"]),
        ("their old wires destroyed", f"{counts['nets_wires_destroyed']:.0f}", "", True),
        ("routing violations", f"{counts['violations']:.0f}", "0", counts["violations"] == 0),
        ("ECO nets left open", f"{len(open_nets) + len(missing)}", "0", not open_nets and not missing),
        ("other nets lost", f"{len(gone)}", "0", not gone),
        ("other nets changed", f"{len(changed)} of {len(untouched)}", f"{limit:.0f}", len(changed) <= limit),
    ]
    print(f"{'item':<28} {'value':>16} {'limit':>14}  verdict")
    for item, value, bound, ok in rows:
        print(f"{item:<28} {value:>16} {bound:>14}  {'pass' if ok else 'FAIL'}")
    for name in sorted(changed)[:10]:
        print(f"  changed: {name}")
    failed = [item for item, _, _, ok in rows if not ok]
    if failed:
        print(f"check_eco: FAIL, {'; '.join(failed)}")
        return 1
    print("check_eco: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
