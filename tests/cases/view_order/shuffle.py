#!/usr/bin/env python3
# =============================================================================
# shuffle.py    A copy of a view with its lists in another order
# =============================================================================

# Usage: shuffle.py VIEW OUT [--change]
# Liberty: every group's child groups reversed (arcs, pins, bus bits,
# tables). LEF: the pins reversed, and each layer's rectangles reversed.
# With --change, the first number of a values line or of a RECT is raised
# by one, so that the copy no longer holds the same figures.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
change = "--change" in sys.argv[3:]
lines = open(source).read().split("\n")


def reverse_liberty(lines):
    # Each group is its header, its attribute lines, its child groups and
    # its closing line; the child groups come back reversed.
    def group(index):
        head = [lines[index]]
        children = []
        index += 1
        while lines[index].strip() != "}":
            if lines[index].strip().endswith("{"):
                child, index = group(index)
                children.append(child)
            else:
                head.append(lines[index])
                index += 1
        out = head
        for child in reversed(children):
            out += child
        return out + [lines[index]], index + 1
    start = next(i for i, line in enumerate(lines) if line.strip().endswith("{"))
    body, end = group(start)
    return lines[:start] + body + lines[end:]


def reverse_lef(lines):
    pins, start, index = [], None, 0
    while index < len(lines):
        match = re.match(r"\s*PIN\s+(\S+)\s*$", lines[index])
        if match:
            start = index if start is None else start
            end = next(j for j in range(index, len(lines)) if re.match(rf"\s*END\s+{re.escape(match.group(1))}\s*$", lines[j]))
            pins.append(lines[index:end + 1])
            index = end + 1
        elif start is not None:
            break
        else:
            index += 1
    out = lines[:start]
    for pin in reversed(pins):
        out += pin
    out += lines[index:]
    # rectangles of each layer section reversed
    result, run = [], []
    for line in out + [""]:
        if line.strip().startswith("RECT"):
            run.append(line)
            continue
        result += list(reversed(run))
        run = []
        result.append(line)
    return result[:-1]


lines = reverse_liberty(lines) if source.endswith(".lib") else reverse_lef(lines)
if change:
    for number, line in enumerate(lines):
        match = re.match(r'(\s*(?:values\("|RECT\s+))(-?[\d.]+)(.*)$', line)
        if match:
            lines[number] = f"{match.group(1)}{float(match.group(2)) + 1:.5f}{match.group(3)}"
            break
open(target, "w").write("\n".join(lines))
