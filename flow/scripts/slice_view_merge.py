#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the block opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def pins(text):
    """Name, start and end of every pin group."""
    found = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        found[match.group(1)] = (match.start(), block_end(text, match.start()))
    return found


def timing_groups(pin_text):
    """Text of every timing group in a pin group, with its timing type."""
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", pin_text):
        body = pin_text[match.start():block_end(pin_text, match.start())]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if kind is None:
            raise ValueError("timing group without timing_type")
        groups.append((kind.group(1), body))
    return groups


def read_figures(path):
    """{(pin, kind, rf): (value, load)} from a session's derated figures."""
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            load = float(row["load_ff"]) if row["load_ff"] else None
            figures[(row["pin"], row["kind"], row["rf"])] = (float(row["value_ps"]), load)
    if not figures:
        raise ValueError(f"{path} has no figures")
    return figures


def set_scalar(group, table, value):
    """The group with the scalar values of one constraint table replaced."""
    pattern = rf'({table}\(scalar\)\s*\{{\s*values\(")[^"]*("\))'
    if re.search(pattern, group) is None:
        raise ValueError(f"no scalar {table}")
    return re.sub(pattern, rf"\g<1>{value:.5f}\g<2>", group, count=1)


def interpolate(indices, values, point):
    """Linear in the load, and extended past either end."""
    if point <= indices[0]:
        low = 0
    elif point >= indices[-1]:
        low = len(indices) - 2
    else:
        low = max(index for index in range(len(indices) - 1) if indices[index] <= point)
    share = (point - indices[low]) / (indices[low + 1] - indices[low])
    return values[low] + share * (values[low + 1] - values[low])


def shift_table(group, table, load, target):
    """The group with one delay table moved so that it reads target at load."""
    match = re.search(rf'{table}\(\w+\)\s*\{{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', group)
    if match is None:
        raise ValueError(f"no one-dimensional {table}")
    indices = [float(item) for item in match.group(1).split(",")]
    values = [float(item) for item in match.group(2).split(",")]
    offset = target - interpolate(indices, values, load)
    shifted = ",".join(f"{value + offset:.5f}" for value in values)
    return group[:match.start(2)] + shifted + group[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup-lib", required=True, help="view written with the setup pass's input transition")
    parser.add_argument("--hold-lib", required=True, help="view written with the hold pass's driving cell")
    parser.add_argument("--setup-figures", required=True, help="derated figures of the setup pass's session")
    parser.add_argument("--hold-figures", required=True, help="derated figures of the hold pass's session")
    parser.add_argument("--max-transition", required=True, type=float, help="limit of each data input, ps")
    parser.add_argument("--max-load", type=float,
                        help="external load of each output in the block's SDC, fF, which becomes the output's limit")
    parser.add_argument("--top-early", required=True, type=float, help="the top's early derate of cell delays")
    parser.add_argument("--top-late", required=True, type=float, help="the top's late derate of cell delays")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    setup_text = open(arguments.setup_lib).read()
    hold_text = open(arguments.hold_lib).read()
    setup_pins = pins(setup_text)
    hold_pins = pins(hold_text)
    if set(setup_pins) != set(hold_pins):
        sys.exit("slice_view_merge: the two views have different pins")
    figures = read_figures(arguments.setup_figures)
    figures.update(read_figures(arguments.hold_figures))

    # CONSTRAINTS AND DELAYS
    # The timer writes scalar constraints at one input transition, and
    # without the derates. Setup groups come from the view written at the
    # largest transition that the top may deliver, the rest from the view
    # written at the kit's smallest, and that largest transition becomes
    # each data input's limit. Every constraint then takes the derated
    # figure of its pass's session, because the top derates no check arc. The top does
    # derate the clock-to-output arcs, so each output gets two: a late arc
    # that the top's late derate takes to the derated late arrival, and an
    # early arc that its early derate takes to the early one. The timer
    # takes the larger arc on late paths and the smaller on early ones.
    # OpenSTA keeps only one of two unconditioned arcs between the same
    # pins, so the two carry opposite conditions on the clock pin, which no
    # case analysis holds.
    merged = hold_text
    counts = {"setup": 0, "hold": 0, "output": 0, "limited": 0}
    if arguments.max_load is not None:
        counts["loaded"] = 0
    for name, (start, end) in sorted(hold_pins.items(), key=lambda item: -item[1][0]):
        hold_pin = merged[start:end]
        setup_pin = setup_text[slice(*setup_pins[name])]
        setup_groups = [body for kind, body in timing_groups(setup_pin) if kind.startswith("setup")]
        hold_groups = [body for kind, body in timing_groups(hold_pin) if kind.startswith("setup")]
        if len(setup_groups) != len(hold_groups):
            sys.exit(f"slice_view_merge: pin {name} has different setup groups in the two views")
        new_pin = hold_pin
        for old, new in zip(hold_groups, setup_groups):
            new_pin = new_pin.replace(old, new, 1)
        try:
            for kind, body in timing_groups(new_pin):
                check = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
                if check is not None:
                    changed = body
                    for rf in ("rise", "fall"):
                        figure = figures.get((name, check, rf))
                        if figure is None:
                            raise ValueError(f"no derated {check} figure for {rf}")
                        changed = set_scalar(changed, f"{rf}_constraint", figure[0])
                    new_pin = new_pin.replace(body, changed, 1)
                    counts[check] += 1
                elif kind == "rising_edge":
                    capacitance = float(re.search(r"^\s*capacitance\s*:\s*([\d.]+)", new_pin, re.M).group(1))
                    clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body).group(1)
                    arcs = []
                    for side, derate, condition in (("max", arguments.top_late, clock),
                                                    ("min", arguments.top_early, f"!{clock}")):
                        arc = re.sub(r"(timing_type\s*:\s*rising_edge;)", rf'\1\n        when : "{condition}";', body, count=1)
                        for rf in ("rise", "fall"):
                            figure = figures.get((name, side, rf))
                            if figure is None:
                                raise ValueError(f"no derated {side} arrival for {rf}")
                            arrival, load = figure
                            arc = shift_table(arc, f"cell_{rf}", load + capacitance, arrival / derate)
                        arcs.append(arc)
                    for rf in ("rise", "fall"):
                        late = figures[(name, "max", rf)][0] / arguments.top_late
                        early = figures[(name, "min", rf)][0] / arguments.top_early
                        if early > late:
                            raise ValueError(f"early {rf} arc {early:.1f} ps above the late one {late:.1f} ps")
                    new_pin = new_pin.replace(body, "\n      ".join(arcs), 1)
                    counts["output"] += 1
                elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    raise ValueError(f"timing type {kind} has no derated figure")
        except (ValueError, AttributeError) as error:
            sys.exit(f"slice_view_merge: pin {name}: {error}")
        is_input = re.search(r"direction\s*:\s*input", new_pin) is not None
        is_clock = re.search(r"clock\s*:\s*true", new_pin) is not None
        if is_input and not is_clock:
            new_pin = re.sub(r"(direction\s*:\s*input;)", rf"\1\n      max_transition : {arguments.max_transition:.1f};",
                             new_pin, count=1)
            counts["limited"] += 1
        if not is_input and arguments.max_load is not None:
            # The block is repaired for this load beyond its pin, so the next
            # level's repair must keep its own wire and pins within it.
            capacitance = float(re.search(r"^\s*capacitance\s*:\s*([\d.]+)", new_pin, re.M).group(1))
            new_pin = re.sub(r"(direction\s*:\s*output;)",
                             rf"\1\n      max_capacitance : {capacitance + arguments.max_load:.4f};", new_pin, count=1)
            counts["loaded"] += 1
        merged = merged[:start] + new_pin + merged[end:]

    if 0 in counts.values():
        sys.exit(f"slice_view_merge: a kind of pin or group is missing ({counts})")
    note = (f"Generated by flow/scripts/slice_view_merge.py from write_timing_model views and derated figures, "
            f"for a top with derates {arguments.top_early} and {arguments.top_late}")
    merged, found = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{note}";', merged, count=1)
    if not found:
        sys.exit("slice_view_merge: the view has no comment attribute")
    with open(arguments.out, "w") as out:
        out.write(f"/* {note} */\n" + merged)
    print(f"slice_view_merge: {counts['setup']} setup and {counts['hold']} hold groups and {counts['output']} outputs "
          f"from derated figures, {counts['limited']} inputs limited to {arguments.max_transition:.1f} ps"
          + (f", {counts['loaded']} outputs to {arguments.max_load:.1f} fF beyond the pin" if arguments.max_load is not None else ""))


if __name__ == "__main__":
    main()
