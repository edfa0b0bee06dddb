#!/usr/bin/env python3
import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\(\s*\)\s*\{", re.MULTILINE)
    output = []
    position = 0
    count = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        output.append(text[position:match.start()])
        position = end + 1
        if position < len(text) and text[position] == "\n":
            position += 1
        count += 1
    output.append(text[position:])
    return "".join(output), count


# Sign-off adds each SRAM's power as a fixed figure, so the view that it
# reads states none: internal power groups are dropped and leakage is zero.
def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    text, groups = strip_groups(text, "internal_power")
    text, leaks = re.subn(r"\bcell_leakage_power\s*:\s*[0-9.eE+-]+", "cell_leakage_power : 0.0", text)
    if groups == 0 or leaks != 1:
        sys.exit(f"{source}: {groups} internal_power groups, {leaks} leakage figures; expected some and one")
    if "internal_power" in text or text.count("{") != text.count("}"):
        sys.exit(f"{source}: power groups left or braces unbalanced")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {groups} internal_power groups removed, leakage 0")


if __name__ == "__main__":
    main()
