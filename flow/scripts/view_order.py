#!/usr/bin/env python3
# =============================================================================
# view_order.py    Fixed order of every list in the hand-off views
# =============================================================================

# The model and abstract writers hand arcs, pins and shapes over in the
# database's order, which two databases of one layout need not share (runs
# 26 and 27), so make views sorts every list into the orders given in the
# Rennes-MRE integration notes, section 10. Group headers, closing braces
# and LEF shape lines that fit no known form stop the script. Liberty
# attribute lines and the lines of a LEF pin outside its ports are kept in
# place without being read.

# Usage: view_order.py order FILE...   puts each file in the fixed order
#        view_order.py check FILE...   fails on a file not in that order

import argparse
import pathlib
import re
import sys


class OrderError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class Group:
    def __init__(self, head, number):
        self.head = head
        self.number = number
        match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', head)
        if not match:
            raise OrderError(f"line {number}: unread group header: {head.strip()}")
        self.kind, self.name = match.group(1), match.group(2)
        self.attributes = []
        self.groups = []
        self.tail = None

    def attribute(self, name):
        for line in self.attributes:
            match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$', line)
            if match and match.group(1) == name:
                return match.group(2).strip()
        return ""

    def lines(self):
        out = [self.head] + self.attributes
        for group in self.groups:
            out += group.lines()
        return out + [self.tail]


def parse_liberty(text):
    top = []
    stack = []
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line, number)
            (stack[-1].groups if stack else top).append(group)
            stack.append(group)
        elif stripped == "}":
            if not stack:
                raise OrderError(f"line {number}: '}}' closes no group")
            stack.pop().tail = line
        elif "{" in stripped or "}" in stripped:
            raise OrderError(f"line {number}: unread line: {stripped}")
        elif stack:
            stack[-1].attributes.append(line)
        elif stripped:
            raise OrderError(f"line {number}: text outside the library group: {stripped}")
        else:
            top.append(line)
    if stack:
        raise OrderError(f"group '{stack[-1].head.strip()}' of line {stack[-1].number} is not closed")
    groups = [item for item in top if isinstance(item, Group)]
    if len(groups) != 1 or groups[0].kind != "library":
        raise OrderError("the file holds no single library group")
    return top


TABLES = ["cell_rise", "rise_transition", "cell_fall", "fall_transition",
          "rise_constraint", "fall_constraint", "rise_power", "fall_power", "power"]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    if not match:
        raise OrderError(f"bus member '{name}' has no bit index")
    return int(match.group(1))


def group_key(parent, group):
    """Sort key of a group among its parent's groups."""
    text = "\n".join(group.lines())
    if parent.kind == "library":
        rank = {"lu_table_template": 0, "type": 1, "cell": 2}.get(group.kind, 3)
        return (rank, group.kind, group.name, text)
    if parent.kind == "cell":
        rank = {"pin": 0, "pg_pin": 1, "bus": 2}.get(group.kind, 3)
        return (rank, group.kind, group.name, text)
    if parent.kind == "bus" and group.kind == "pin":
        return (0, "", -bit_index(group.name), text)
    if parent.kind == "pin":
        rank = {"timing": 0, "internal_power": 1}.get(group.kind, 2)
        return (rank, group.kind, group.attribute("related_pin"), group.attribute("timing_type"),
                group.attribute("timing_sense"), group.attribute("when"), text)
    if group.kind in TABLES:
        return (TABLES.index(group.kind), group.kind, text)
    return (len(TABLES), group.kind, group.name, text)


def sort_groups(group):
    for child in group.groups:
        sort_groups(child)
    group.groups.sort(key=lambda child: group_key(group, child))


def order_liberty(text):
    top = parse_liberty(text)
    out = []
    for item in top:
        if isinstance(item, Group):
            sort_groups(item)
            out += item.lines()
        else:
            out.append(item)
    return "\n".join(out)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

RECT = re.compile(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def order_shapes(lines, where):
    """Layer sections of a port or of the obstructions: layers by name,
    rectangles by coordinates. Every line must be a LAYER or a RECT."""
    sections = {}
    layer = None
    for line in lines:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;\s*$", line)
        if match:
            layer = match.group(1)
            sections.setdefault(layer, [line, []])
            continue
        rect = RECT.match(line)
        if not rect or layer is None:
            raise OrderError(f"{where}: unread line: {line.strip()}")
        sections[layer][1].append((tuple(float(value) for value in rect.groups()), line))
    out = []
    for name in sorted(sections):
        head, rects = sections[name]
        out.append(head)
        out += [line for _, line in sorted(rects)]
    return out


def order_block(lines, where):
    """The body of a pin or of OBS: PORT ... END sections get their shapes
    ordered, other lines keep their place."""
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.strip() == "PORT":
            end = index + 1
            while end < len(lines) and lines[end].strip() != "END":
                end += 1
            if end == len(lines):
                raise OrderError(f"{where}: PORT without END")
            out.append(line)
            out += order_shapes(lines[index + 1:end], where)
            out.append(lines[end])
            index = end + 1
        else:
            out.append(line)
            index += 1
    return out


def order_lef(text):
    lines = text.split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"\s*PIN\s+\S+\s*$", line)), None)
    if start is None:
        raise OrderError("the abstract holds no PIN")
    pins = []
    index = start
    while index < len(lines):
        match = re.match(r"\s*PIN\s+(\S+)\s*$", lines[index])
        if not match:
            break
        name = match.group(1)
        end = index + 1
        while end < len(lines) and not re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            raise OrderError(f"PIN {name} has no END {name}")
        body = order_block(lines[index + 1:end], f"PIN {name}")
        pins.append((name, [lines[index]] + body + [lines[end]]))
        index = end + 1
    names = [name for name, _ in pins]
    if len(set(names)) != len(names):
        raise OrderError("a PIN appears twice in the abstract")

    rest = lines[index:]
    obstruction = next((i for i, line in enumerate(rest) if line.strip() == "OBS"), None)
    if obstruction is None:
        raise OrderError(f"line {index + 1}: no OBS after the pins")
    if any(line.strip() for line in rest[:obstruction]):
        raise OrderError(f"line {index + 1}: unread line between the pins and OBS")
    end = next((i for i in range(obstruction + 1, len(rest)) if rest[i].strip() == "END"), None)
    if end is None:
        raise OrderError("OBS without END")
    shapes = order_shapes(rest[obstruction + 1:end], "OBS")

    out = lines[:start]
    for _, block in sorted(pins):
        out += block
    out += rest[:obstruction + 1] + shapes + rest[end:]
    return "\n".join(out)


# ---------------------------------------------------------------------------
# CSV
# ---------------------------------------------------------------------------

CSV_KEYS = {
    ("edge", "order", "pin", "layer", "position_um"): lambda row: (row[0], int(row[1])),
    ("net", "x_um", "y_um"): lambda row: (float(row[2]), float(row[1]), row[0]),
}


def order_csv(text):
    lines = text.split("\n")
    trailing = lines[-1] == ""
    if trailing:
        lines = lines[:-1]
    head = 0
    while head < len(lines) and lines[head].startswith("#"):
        head += 1
    if head == len(lines):
        raise OrderError("no header line")
    columns = tuple(lines[head].split(","))
    if columns not in CSV_KEYS:
        raise OrderError(f"unknown columns: {lines[head]}")
    rows = []
    for number, line in enumerate(lines[head + 1:], head + 2):
        fields = line.split(",")
        if len(fields) != len(columns):
            raise OrderError(f"line {number}: {len(fields)} fields, not {len(columns)}")
        try:
            rows.append((CSV_KEYS[columns](fields), line))
        except ValueError as error:
            raise OrderError(f"line {number}: {error}")
    out = lines[:head + 1] + [line for _, line in sorted(rows)]
    return "\n".join(out) + ("\n" if trailing else "")


# ---------------------------------------------------------------------------

ORDERS = {".lib": order_liberty, ".lef": order_lef, ".csv": order_csv}


def ordered(path):
    if path.suffix not in ORDERS:
        raise OrderError(f"no fixed order for {path.suffix} files")
    text = path.read_text()
    try:
        return text, ORDERS[path.suffix](text)
    except OrderError as error:
        raise OrderError(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="fixed order of every list in the hand-off views")
    parser.add_argument("command", choices=["order", "check"])
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        try:
            text, result = ordered(path)
        except (OrderError, OSError) as error:
            print(f"view order: FAIL {error}")
            failed += 1
            continue
        if args.command == "order":
            if result != text:
                path.write_text(result)
            print(f"view order: {path} {'put in' if result != text else 'already in'} the fixed order")
        elif result != text:
            print(f"view order: FAIL {path} is not in the fixed order")
            failed += 1
        else:
            print(f"view order: {path} is in the fixed order")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
