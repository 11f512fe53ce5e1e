#!/usr/bin/env python3
# =============================================================================
# shuffle.py    A copy of a view with its lists in another order
# =============================================================================

# Usage: shuffle.py VIEW OUT [--change]
# Liberty: every group's child groups reversed (arcs, pins, bus bits,
# tables). LEF: the pins reversed, and in each port and in OBS the layer
# sections and each section's rectangles reversed. CSV: the rows reversed.
# With --change, the first number of a values line or a RECT, or the last
# field of a CSV row, is raised by one, so that the copy no longer holds the same figures.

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

    # layer sections of each port and of OBS reversed, and the rectangles
    # of each section reversed
    result, sections = [], None
    for line in out:
        if line.strip() in ("PORT", "OBS"):
            result.append(line)
            sections = []
        elif sections is not None and line.strip() == "END":
            for layer, rects in reversed(sections):
                result += [layer] + list(reversed(rects))
            result.append(line)
            sections = None
        elif sections is not None and line.strip().startswith("LAYER"):
            sections.append((line, []))
        elif sections is not None:
            sections[-1][1].append(line)
        else:
            result.append(line)
    return result


def reverse_csv(lines):
    head = 0
    while lines[head].startswith("#"):
        head += 1
    rows = [line for line in lines[head + 1:] if line]
    return lines[:head + 1] + list(reversed(rows)) + [""]


if source.endswith(".lib"):
    lines = reverse_liberty(lines)
elif source.endswith(".lef"):
    lines = reverse_lef(lines)
else:
    lines = reverse_csv(lines)
if change:
    figure = re.compile(r'(\s*(?:values\("|RECT\s+))(-?[\d.]+)(.*)$')
    last_field = re.compile(r'([^#].*,)(-?[\d.]+)()$')
    for number, line in enumerate(lines):
        match = figure.match(line) or (source.endswith(".csv") and last_field.match(line))
        if match:
            lines[number] = f"{match.group(1)}{float(match.group(2)) + 1:.3f}{match.group(3)}"
            break
open(target, "w").write("\n".join(lines))
