#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIGNOFF_SDC = "/opt/signoff/sdc.tcl"


def inline(path, seen=()):
    """The SDC's lines, with every project SDC that it sources put in place."""
    if path in seen:
        raise ValueError(f"{path} sources itself")
    lines = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*source\s+(\S+)\s*$", line)
            if match and match.group(1) != SIGNOFF_SDC:
                lines.extend(inline(match.group(1), seen + (path,)))
            else:
                lines.append(line)
    return lines


def commands(lines):
    """Whole Tcl commands, with their continuation lines and braced bodies."""
    command = []
    depth = 0
    for line in lines:
        command.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0 and not line.rstrip("\n").endswith("\\"):
            yield "".join(command)
            command = []
    if command:
        raise ValueError("unbalanced braces at the end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--kind", required=True, choices=("setup", "hold", "handoff"))
    parser.add_argument("--pin-slew", type=float, help="data inputs' transition of the setup pass, ps")
    parser.add_argument("--hold-slew", type=float, help="data inputs' transition of the hold pass, ps")
    parser.add_argument("--clock-slew", type=float, help="clock ports' transition, ps")
    parser.add_argument("--reference", help="clock and reference pin of each clock, from the view session")
    parser.add_argument("--ports-only", action="store_true",
                        help="leave out every constraint on cells or pins inside the block, for a session with its view")
    parser.add_argument("--flat", action="store_true",
                        help="a -to on the pins of hardened blocks becomes -through, for a flat session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lines = inline(arguments.sdc)
        text = "".join(lines)
    except (OSError, ValueError) as error:
        sys.exit(f"view_sdc: {error}")
    clocks = re.findall(r"^create_clock\s.*\[get_ports\s+(\w+)\]", text, re.M)
    driver = r"^set_driving_cell\s.*\[all_inputs\]\s*$"
    budgets = r"^(set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$"
    if not clocks or len(re.findall(driver, text, re.M)) != 1 or not re.search(budgets, text, re.M):
        sys.exit(f"view_sdc: {arguments.sdc} needs a clock on a port, one driving cell on all inputs "
                 f"and port budgets from at_mean_arrival")

    # VIEW SESSIONS
    # The port budgets are taken from the ideal clock edge at the clock
    # port, and the data inputs get the pass's transition in place of the
    # driving cell, whose delay would go into the block's own port nets.
    if arguments.kind in ("setup", "hold"):
        slew = arguments.pin_slew if arguments.kind == "setup" else arguments.hold_slew
        if slew is None or arguments.clock_slew is None:
            sys.exit("view_sdc: a view session needs the pass's and the clock's transition")
        text = re.sub(driver, f"set_input_transition {slew:g} [all_inputs -no_clocks]", text, flags=re.M)
        text = re.sub(budgets, r"\1{-clock \2}", text, flags=re.M)
        text += f"\nset_input_transition {arguments.clock_slew:g} [get_ports {{{' '.join(clocks)}}}]\n"

    # HAND-OFF
    # The budgets keep their reference register, named as the view session
    # found it, so that the SDC reads without the project's procedures. The
    # chip's clock tree drives the clock ports.
    else:
        if arguments.reference is None:
            sys.exit("view_sdc: the hand-off SDC needs the reference pins")
        # A flattened netlist keeps the hierarchy's divider in its instance
        # names, where the timer reads it escaped.
        references = {}
        with open(arguments.reference) as stream:
            for line in stream:
                clock, pin = line.split()
                instance, port = pin.rsplit("/", 1)
                references[clock] = instance.replace("/", "\\/") + "/" + port
        missing = [clock for clock in re.findall(budgets, text, re.M) if clock[1] not in references]
        if missing:
            sys.exit(f"view_sdc: no reference pin for clock {missing[0][1]}")
        text = re.sub(budgets, lambda match: f"{match.group(1)}[list -clock {match.group(2)} "
                      f"-reference_pin [get_pins {{{references[match.group(2)]}}}]]", text, flags=re.M)
        text = re.sub(r"^source\s+" + re.escape(SIGNOFF_SDC) + r"\s*\n", "", text, flags=re.M)
        text = re.sub(r"^(set_driving_cell\s.*)\[all_inputs\]\s*$", r"\1[all_inputs -no_clocks]", text, flags=re.M)

    # VIEW OF THE BLOCK
    # The view already holds the block's own exceptions, which name cells
    # and pins that a session with the view does not have.
    if arguments.ports_only:
        kept = []
        for command in commands(text.splitlines(keepends=True)):
            if re.search(r"\[registers\s|get_cells|get_pins", command):
                continue
            kept.append(command)
        text = "".join(kept)

    # FLAT SESSION
    # A hardened block's pins are endpoints where the level is timed with
    # the block's view, and hierarchical pins in a flat netlist, which the
    # timer does not take as endpoints.
    if arguments.flat:
        text = re.sub(r"-to(\s+\[get_pins\s+-of_objects\s+\[get_cells\s+-filter\s+\"ref_name\s*==)", r"-through\1", text)

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by flow/scripts/view_sdc.py from {arguments.sdc}\n")
        out.write(text)


if __name__ == "__main__":
    main()
