#!/usr/bin/env python3
# Clock insertion and skew of the slice, the top and the flat unit, in
# function mode at every corner, from the clock tables of the sta sessions.

import argparse
import csv
import sys

CORNERS = ("SS", "TT", "FF")

# LIMITS
# The requirements give no skew figure, so a tenth of the period is taken
# for the registers of a level. The partition budgets assume that the
# slices' registers see the clock when the top's do, so their mean must lie
# within sign-off's bar for port registers (5% of the period, at least
# 30 ps) of the top's mean. The SRAMs lead the registers by about 60 ps at
# SS, and the lead shrinks at the faster corners.
SKEW_SHARE = 0.10
ALIGN_SHARE = 0.05
ALIGN_LEAST_PS = 30.0
SRAM_ADVANCE_PS = (60.0, 120.0)


def read_table(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    table = {}
    for row in rows:
        for key in ("period_ps", "min_ps", "max_ps", "mean_ps"):
            row[key] = float(row[key])
        row["pins"] = int(row["pins"])
        table[(row["part"], row["kind"], row["corner"], row["clock"])] = row
    return table


class Report:
    def __init__(self):
        self.failures = 0
        print(f"{'level':<6} {'corner':<6} {'clock':<9} {'pins':>6} {'min':>8} {'max':>8} {'mean':>8} {'skew':>7}  "
              f"{'judged':<50} verdict")

    def row(self, level, corner, clock, group, judged, ok):
        self.failures += not ok
        if group:
            figures = (f"{group['pins']:>6} {group['min_ps']:8.1f} {group['max_ps']:8.1f} {group['mean_ps']:8.1f} "
                       f"{group['max_ps'] - group['min_ps']:7.1f}")
        else:
            figures = f"{'':>6} {'':>8} {'':>8} {'':>8} {'':>7}"
        print(f"{level:<6} {corner:<6} {clock:<9} {figures}  {judged:<50} {'pass' if ok else 'FAIL'}")


def skew_row(report, level, corner, group):
    skew = group["max_ps"] - group["min_ps"]
    limit = SKEW_SHARE * group["period_ps"]
    report.row(level, corner, group["clock"], group, f"skew {skew:.1f} <= {limit:.1f}", skew <= limit)


def align_limit(period):
    return max(ALIGN_SHARE * period, ALIGN_LEAST_PS)


def sram_row(report, level, corner, registers, memories):
    advance = registers["mean_ps"] - memories["mean_ps"]
    if corner == "SS":
        low, high = SRAM_ADVANCE_PS
        ok, wanted = low <= advance <= high, f"{low:.0f} to {high:.0f}"
    else:
        ok, wanted = advance > 0, "> 0"
    report.row(level, corner, "clk SRAM", memories, f"advance {advance:.1f}, {wanted}", ok)


def main():
    parser = argparse.ArgumentParser()
    for level in ("slice", "top", "flat"):
        parser.add_argument(f"--{level}", required=True, help=f"clocks.tsv of the {level} session")
    arguments = parser.parse_args()

    tables = {}
    for level in ("slice", "top", "flat"):
        try:
            tables[level] = read_table(getattr(arguments, level))
        except (OSError, KeyError, ValueError) as error:
            print(f"{level}: no clock table ({error})")
    report = Report()

    # SLICE
    slice_table = tables.get("slice", {})
    internal = {}
    for corner in CORNERS:
        registers = slice_table.get(("slice", "register", corner, "clk"))
        memories = slice_table.get(("slice", "sram", corner, "clk"))
        if not (registers and memories):
            report.row("slice", corner, "clk", None, "no registers or SRAMs timed", False)
            continue
        internal[corner] = registers["mean_ps"]
        skew_row(report, "slice", corner, registers)
        sram_row(report, "slice", corner, registers, memories)

    # TOP
    # The slice's registers, seen from the top, arrive at the slice's clock
    # pin plus the slice's own insertion from its clock port.
    top_table = tables.get("top", {})
    for corner in CORNERS:
        clocks = sorted({key[3] for key in top_table if key[0] == "top" and key[1] == "register" and key[2] == corner})
        if not clocks:
            report.row("top", corner, "clk", None, "no registers timed", False)
            continue
        for clock in clocks:
            skew_row(report, "top", corner, top_table[("top", "register", corner, clock)])
        registers = top_table.get(("top", "register", corner, "clk"))
        pins = top_table.get(("top", "slice_pin", corner, "clk"))
        if not (registers and pins and corner in internal):
            report.row("top", corner, "clk slice", pins, "no slice clock pins or slice insertion", False)
            continue
        offsets = [pins[key] + internal[corner] - registers["mean_ps"] for key in ("min_ps", "max_ps")]
        worst = max(offsets, key=abs)
        limit = align_limit(registers["period_ps"])
        report.row("top", corner, "clk slice", pins,
                   f"slice regs {worst:+.1f} off top mean, <= {limit:.1f}", abs(worst) <= limit)

    # FLAT
    flat_table = tables.get("flat", {})
    for corner in CORNERS:
        top = flat_table.get(("top", "register", corner, "clk"))
        parts = {key[0]: row for key, row in flat_table.items() if key[1] == "register" and key[2] == corner
                 and key[3] == "clk" and key[0] != "top"}
        if not top or len(parts) != 8:
            report.row("flat", corner, "clk", None, f"top registers or 8 slices not timed ({len(parts)})", False)
            continue
        whole = {"clock": "clk", "period_ps": top["period_ps"], "pins": top["pins"] + sum(row["pins"] for row in parts.values()),
                 "min_ps": min(row["min_ps"] for row in (top, *parts.values())),
                 "max_ps": max(row["max_ps"] for row in (top, *parts.values())),
                 "mean_ps": (top["mean_ps"] * top["pins"] + sum(row["mean_ps"] * row["pins"] for row in parts.values()))
                 / (top["pins"] + sum(row["pins"] for row in parts.values()))}
        skew_row(report, "flat", corner, whole)
        offset, part = max((row["mean_ps"] - top["mean_ps"], name) for name, row in parts.items())
        low, low_part = min((row["mean_ps"] - top["mean_ps"], name) for name, row in parts.items())
        worst, worst_part = (offset, part) if abs(offset) >= abs(low) else (low, low_part)
        limit = align_limit(top["period_ps"])
        report.row("flat", corner, "clk slices", None,
                   f"{worst_part} {worst:+.1f} off top mean, <= {limit:.1f}", abs(worst) <= limit)
        advances = {name: parts[name]["mean_ps"] - flat_table[(name, "sram", corner, "clk")]["mean_ps"]
                    for name in parts if (name, "sram", corner, "clk") in flat_table}
        if len(advances) != len(parts):
            report.row("flat", corner, "clk SRAM", None, f"SRAM clock pins timed in {len(advances)} slices", False)
        else:
            low, high = min(advances.values()), max(advances.values())
            ok = SRAM_ADVANCE_PS[0] <= low and high <= SRAM_ADVANCE_PS[1] if corner == "SS" else low > 0
            wanted = "{:.0f} to {:.0f}".format(*SRAM_ADVANCE_PS) if corner == "SS" else "> 0"
            report.row("flat", corner, "clk SRAM", None, f"advance {low:.1f} to {high:.1f} in 8 slices, {wanted}", ok)
        ring = flat_table.get(("top", "register", corner, "ring_clk"))
        if ring:
            skew_row(report, "flat", corner, ring)

    print("arrivals in ps, midway between early and late, from the clock port's edge")
    if report.failures:
        print(f"check_clocks: FAIL, {report.failures} misses or parts not measured")
        return 1
    print("check_clocks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
