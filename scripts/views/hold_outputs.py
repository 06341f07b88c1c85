#!/usr/bin/env python3
"""Output arcs of a hold model in place of a timing model's"""

import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')


def pin_blocks(lines):
    """{pin: (first line, last line, direction)} for every pin group of the cell"""
    blocks = {}
    start = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            start, name, direction = number, match.group(1), None
        elif start is not None:
            found = re.match(r"^\s*direction : (\w+);", line)
            if found and direction is None:
                direction = found.group(1)
            if line == "    }":
                blocks[name] = (start, number, direction)
                start = None
    return blocks


def main():
    model, hold, target = sys.argv[1:4]
    model_lines = open(model).read().split("\n")
    hold_lines = open(hold).read().split("\n")
    model_pins = pin_blocks(model_lines)
    hold_pins = pin_blocks(hold_lines)
    outputs = sorted(name for name, block in model_pins.items() if block[2] == "output")
    if not outputs or set(outputs) != {name for name, block in hold_pins.items() if block[2] == "output"}:
        sys.exit(f"hold_outputs: {model} and {hold} have different outputs")
    replaced = list(model_lines)
    for name in sorted(outputs, key=lambda name: -model_pins[name][0]):
        start, end, _ = model_pins[name]
        hold_start, hold_end, _ = hold_pins[name]
        replaced[start:end + 1] = hold_lines[hold_start:hold_end + 1]
    with open(target, "w") as file:
        file.write("\n".join(replaced))
    print(f"hold_outputs: {target}: {len(outputs)} outputs from {hold}")


if __name__ == "__main__":
    main()
