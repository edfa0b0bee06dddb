#!/usr/bin/env python3
import re
import sys


USAGE = "usage: slice_view_merge.py SETUP_LIB HOLD_LIB MAX_TRANSITION_PS OUT_LIB"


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


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    setup_path, hold_path, transition, out_path = sys.argv[1:]
    transition = float(transition)
    setup_text = open(setup_path).read()
    hold_text = open(hold_path).read()
    setup_pins = pins(setup_text)
    hold_pins = pins(hold_text)
    if set(setup_pins) != set(hold_pins):
        sys.exit("slice_view_merge: the two views have different pins")

    # The timer writes scalar constraints at one input transition. Setup
    # groups come from the view written at the largest transition that the
    # top may deliver, the rest from the view written with a strong driver,
    # and that largest transition becomes each data input's limit.
    merged = hold_text
    replaced = 0
    limited = 0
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
            replaced += 1
        is_input = re.search(r"direction\s*:\s*input", new_pin) is not None
        is_clock = re.search(r"clock\s*:\s*true", new_pin) is not None
        if is_input and not is_clock:
            new_pin = re.sub(r"(direction\s*:\s*input;)", rf"\1\n      max_transition : {transition:.1f};", new_pin, count=1)
            limited += 1
        merged = merged[:start] + new_pin + merged[end:]

    if replaced == 0 or limited == 0:
        sys.exit("slice_view_merge: no setup constraint or no data input found")
    with open(out_path, "w") as out:
        out.write(merged)
    print(f"slice_view_merge: {replaced} setup groups from {setup_path}, {limited} inputs limited to {transition:.1f} ps")


if __name__ == "__main__":
    main()
