# =============================================================================
# check_spares.py    Free spare cells of a placed or routed block
# =============================================================================

import argparse
import os
import re
import sys

import numpy
import odb

COVER_UM     = 30.0
CORE_CLOCK   = "clk"
CLOCK_PORTS  = ("clk", "tck")
SCAN_ENABLE  = "scan_en"
SCAN_PORTS   = re.compile(r"^(scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
SHOWN        = 8

SPARE_PREFIX = "spare_"
MODULE_NAME  = re.compile(r"^spare_m(\d+)_")
SCAN_MASTER  = re.compile(r"^SDF")

# Cells that a clock or the scan enable passes on its way to the sinks
CLOCK_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
SCAN_THROUGH  = re.compile(r"^(BUF|HB|INV)")

# Kinds by master family, at any drive strength and Vt
KINDS = (
    ("inverter", r"INVx"),
    ("buffer",   r"BUFx"),
    ("nand2",    r"NAND2x"),
    ("nor2",     r"NOR2x"),
    ("and2",     r"AND2x"),
    ("or2",      r"OR2x"),
    ("aoi22",    r"AOI22x"),
    ("oai22",    r"OAI22x"),
    ("xor",      r"X(N)?OR2x"),
    ("mux",      r"AO22x"),
    ("flop",     r"DFFHQNx"),
    ("tie",      r"TIE(HI|LO)x"),
)
KIND_MASTERS = [(kind, re.compile(rf"^{family}\w*_ASAP7_75t_(L|R|SL)$")) for kind, family in KINDS]
COVER_KINDS  = [kind for kind, family in KINDS if kind != "tie"]

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_block(path):
    if not os.path.isfile(path):
        raise Unreadable(f"database {path} missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise Unreadable(f"cannot read {path}")
    block = database.getChip().getBlock()
    if block is None:
        raise Unreadable(f"{path} holds no block")
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def signal_pins(inst):
    inputs = []
    outputs = []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT":
            inputs.append(iterm)
        elif mterm.getIoType() == "OUTPUT":
            outputs.append(iterm)
        else:
            raise Unreadable(f"{inst.getName()}/{mterm.getName()} is {mterm.getIoType()}, neither input nor output")
    return inputs, outputs


def drivers(net):
    pins = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return pins + ports


def loads(net, skip=None):
    count = 0
    for iterm in net.getITerms():
        if iterm.isInputSignal() and not (skip and skip(iterm.getInst())):
            count += 1
    count += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return count


def trace(block, ports, through):
    """Ids of the nets that the ports reach through the given cells."""
    seen = set()
    pending = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None:
            raise Unreadable(f"port {name} missing")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or not through.match(iterm.getInst().getMaster().getName()):
                continue
            if iterm.getMTerm().getName() not in ("A", "CLK"):
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal():
                    pending.append(output.getNet())
    return seen


# -----------------------------------------------------------------------------
# Survey of the block
# -----------------------------------------------------------------------------

class Spare:
    def __init__(self, inst, kind, module):
        self.inst = inst
        self.name = inst.getName()
        self.kind = kind
        self.module = module
        self.master = inst.getMaster().getName()
        self.inputs, self.outputs = signal_pins(inst)
        self.used = []
        self.open = []


class Survey:
    def __init__(self, block):
        self.block = block
        self.spares = []
        self.unparsed = []
        self.scan_masters = []
        self.logic_count = 0
        self.logic_area = 0.0
        self.unplaced = 0
        self.spare_count = 0
        self.spare_area = 0.0
        self.cell_names = []
        centres = []
        masters = {}

        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if name not in masters:
                masters[name] = (is_logic(master),
                                 microns(block, master.getWidth()) * microns(block, master.getHeight()))
            logic, area = masters[name]
            if inst.getName().startswith(SPARE_PREFIX):
                self.spare_count += 1
                self.spare_area += area
                self.add_spare(inst)
            elif logic:
                self.logic_count += 1
                self.logic_area += area
                if inst.isPlaced():
                    centres.append(centre(inst))
                    self.cell_names.append(inst.getName())
                else:
                    self.unplaced += 1
        self.cells = numpy.array(centres, dtype=float).reshape(-1, 2) / block.getDbUnitsPerMicron()

        self.clock_nets = trace(block, CLOCK_PORTS, CLOCK_THROUGH)
        self.clock_nets |= {net.getId() for net in block.getNets() if net.getSigType() == "CLOCK"}
        self.core_clock_nets = trace(block, (CORE_CLOCK,), CLOCK_THROUGH)
        self.scan_nets = self.find_scan_nets()

        self.spare_ids = {spare.inst.getId() for spare in self.spares}
        self.tie_nets = set()
        for spare in self.spares:
            if spare.kind == "tie":
                self.tie_nets |= {iterm.getNet().getId() for iterm in spare.outputs if iterm.getNet()}
        for spare in self.spares:
            self.judge_use(spare)
        self.free = [spare for spare in self.spares if not spare.used]
        self.used = [spare for spare in self.spares if spare.used]

    def add_spare(self, inst):
        master = inst.getMaster().getName()
        module = MODULE_NAME.match(inst.getName())
        kind = next((kind for kind, pattern in KIND_MASTERS if pattern.match(master)), None)
        if SCAN_MASTER.match(master):
            self.scan_masters.append(f"{inst.getName()} ({master})")
        elif module is None:
            self.unparsed.append(f"{inst.getName()} has no module index")
        elif kind is None:
            self.unparsed.append(f"{inst.getName()} has the master {master}, of no spare kind")
        else:
            self.spares.append(Spare(inst, kind, int(module.group(1))))

    def find_scan_nets(self):
        nets = trace(self.block, (SCAN_ENABLE,), SCAN_THROUGH)
        for bterm in self.block.getBTerms():
            if SCAN_PORTS.match(bterm.getName()) and bterm.getNet():
                nets.add(bterm.getNet().getId())
        for inst in self.block.getInsts():
            if SCAN_MASTER.match(inst.getMaster().getName()):
                for pin in ("SI", "SE"):
                    iterm = inst.findITerm(pin)
                    if iterm is not None and iterm.getNet() is not None:
                        nets.add(iterm.getNet().getId())
        return nets

    def state(self, iterm):
        net = iterm.getNet()
        if net is None or not drivers(net):
            return "open"
        if net.getId() in self.tie_nets:
            return "tied"
        return "signal"

    def is_spare(self, inst):
        return inst.getId() in self.spare_ids

    def judge_use(self, spare):
        """A spare is used once an input leaves its tie or its output drives a pin."""
        if spare.kind == "tie":
            for iterm in spare.outputs:
                if iterm.getNet() and loads(iterm.getNet(), skip=self.is_spare):
                    spare.used.append(f"{iterm.getMTerm().getName()} drives a cell outside the spares")
            return
        for iterm in spare.inputs:
            pin = iterm.getMTerm().getName()
            if spare.kind == "flop" and iterm.getMTerm().getSigType() == "CLOCK":
                continue
            state = self.state(iterm)
            if state == "signal":
                spare.used.append(f"{pin} on {iterm.getNet().getName()}")
            elif state == "open":
                spare.open.append(pin)
        for iterm in spare.outputs:
            count = loads(iterm.getNet()) if iterm.getNet() else 0
            if count:
                spare.used.append(f"{iterm.getMTerm().getName()} loaded ({count})")


def is_logic(master):
    if not master.isCore() or master.getType() in PHYSICAL_TYPES:
        return False
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# -----------------------------------------------------------------------------
# Nearest spare by bins
# -----------------------------------------------------------------------------

class Bins:
    """Points sorted into square bins of one size."""

    def __init__(self, points, size):
        self.members = {}
        keys = numpy.floor(points / size).astype(int) if len(points) else []
        for index, key in enumerate(map(tuple, keys)):
            self.members.setdefault(key, []).append(index)
        self.keys = numpy.array(list(self.members), dtype=int).reshape(-1, 2)

    def around(self, key, ring):
        found = []
        for column in range(key[0] - ring, key[0] + ring + 1):
            for row in range(key[1] - ring, key[1] + ring + 1):
                found += self.members.get((column, row), [])
        return numpy.array(found, dtype=int)


def nearest(cells, cell_bins, spares, size):
    """Manhattan distance from each cell to its nearest spare."""
    distance = numpy.full(len(cells), numpy.inf)
    if not len(spares):
        return distance
    spare_bins = Bins(spares, size)
    keys = numpy.vstack([cell_bins.keys, spare_bins.keys])
    widest = int((keys.max(axis=0) - keys.min(axis=0)).max()) + 1

    # A spare outside ring k of a bin lies at least k bin widths from every
    # cell in it, so the search widens only where a cell has none that close.
    for key, members in cell_bins.members.items():
        members = numpy.array(members)
        for ring in range(1, widest + 1):
            near = spare_bins.around(key, ring)
            if not len(near):
                continue
            spans = numpy.abs(cells[members, None, :] - spares[None, near, :]).sum(axis=2)
            distance[members] = spans.min(axis=1)
            if distance[members].max() <= ring * size:
                break
    return distance


# -----------------------------------------------------------------------------
# Checks of the free spares
# -----------------------------------------------------------------------------

def check_masters(survey):
    problems = [f"{name} has a scan master" for name in survey.scan_masters] + survey.unparsed
    if problems:
        return False, f"spares out of pattern: {len(problems)} ({shown(problems)})", problems
    flops = sum(1 for spare in survey.spares if spare.kind == "flop")
    return True, f"{len(survey.spares):,} spares of known kinds, {flops} flops, none with a scan master", []


def check_count(survey, table):
    empty = [kind for kind, row in table.items() if row["free"] == 0]
    counts = ", ".join(f"{kind} {row['free']}/{row['built']}" for kind, row in table.items())
    if empty:
        return False, "no free spare of kind " + ", ".join(empty) + f" (free/built: {counts})", empty
    return True, f"every kind has a free spare (free/built: {counts})", []


def check_coverage(survey, table):
    block = survey.block
    problems = []
    if survey.unplaced:
        problems.append(f"logic cells not placed: {survey.unplaced:,}")
    unplaced = [spare.name for spare in survey.free if not spare.inst.isPlaced()]
    if unplaced:
        problems.append(f"free spares not placed: {len(unplaced)} ({shown(unplaced)})")
    if not len(survey.cells):
        problems.append("no placed logic cell")
        return False, "; ".join(problems), problems

    cell_bins = Bins(survey.cells, COVER_UM)
    uncovered_cells = []
    for kind in COVER_KINDS:
        points = [centre(spare.inst) for spare in survey.free if spare.kind == kind and spare.inst.isPlaced()]
        spares = numpy.array(points, dtype=float).reshape(-1, 2) / block.getDbUnitsPerMicron()
        distance = nearest(survey.cells, cell_bins, spares, COVER_UM)
        outside = numpy.nonzero(distance > COVER_UM)[0]
        table[kind]["worst"] = float(distance.max())
        table[kind]["uncovered"] = len(outside)
        for index in outside[numpy.argsort(-distance[outside])]:
            x, y = survey.cells[index]
            uncovered_cells.append(f"{survey.cell_names[index]} at ({x:.2f}, {y:.2f}) is "
                                   f"{distance[index]:.1f} um from a free {kind}")
        if len(outside):
            problems.append(f"cells beyond {COVER_UM:g} um of a free {kind}: {len(outside):,}")

    worst_kind = max(COVER_KINDS, key=lambda kind: table[kind]["worst"])
    worst = table[worst_kind]["worst"]
    if problems:
        return False, "; ".join(problems), problems + uncovered_cells
    return True, (f"every one of {len(survey.cells):,} placed logic cells within {COVER_UM:g} um of a free spare "
                  f"of each kind, worst {worst:.1f} um ({worst_kind})"), []


def check_inputs(survey):
    problems = []
    tied = 0
    clocked = 0
    for spare in survey.free:
        for iterm in spare.inputs:
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if spare.kind == "flop" and iterm.getMTerm().getSigType() == "CLOCK":
                if net is not None and net.getId() in survey.core_clock_nets:
                    clocked += 1
                else:
                    where = net.getName() if net else "no net"
                    problems.append(f"{spare.name} {pin} on {where}, not on the {CORE_CLOCK} tree")
            elif survey.state(iterm) == "tied":
                tied += 1
            else:
                problems.append(f"{spare.name} {pin} {survey.state(iterm)}")
    if problems:
        return False, f"free spare inputs not tied: {len(problems)} ({shown(problems)})", problems
    return True, f"{tied:,} inputs of free spares on spare tie nets, {clocked} flop clocks on the {CORE_CLOCK} tree", []


def check_outputs(survey):
    """A spare whose output is loaded while no input has left its tie drives a constant into the logic."""
    problems = []
    for spare in survey.spares:
        if spare.kind == "tie":
            continue
        moved = [iterm for iterm in spare.inputs
                 if survey.state(iterm) == "signal" and iterm.getMTerm().getSigType() != "CLOCK"]
        if moved:
            continue
        for iterm in spare.outputs:
            if iterm.getNet() is not None and loads(iterm.getNet()):
                problems.append(f"{spare.name} {iterm.getMTerm().getName()} drives {iterm.getNet().getName()} "
                                f"with every input still tied")
    if problems:
        return False, f"spare outputs loaded from tied inputs: {len(problems)} ({shown(problems)})", problems
    outputs = sum(len(spare.outputs) for spare in survey.free if spare.kind != "tie")
    return True, (f"{outputs:,} outputs of free gates and flops drive no pin, and no loaded spare "
                  f"has all its inputs tied"), []


def check_clock_scan(survey):
    """Used spares are judged too, since an ECO must not put a spare gate on a clock or scan net."""
    problems = []
    pins = 0
    for spare in survey.spares:
        if spare.kind == "flop":
            continue
        for iterm in spare.inputs + spare.outputs:
            net = iterm.getNet()
            if net is None:
                continue
            pins += 1
            if net.getId() in survey.clock_nets:
                problems.append(f"{spare.name} {iterm.getMTerm().getName()} on the clock net {net.getName()}")
            elif net.getId() in survey.scan_nets:
                problems.append(f"{spare.name} {iterm.getMTerm().getName()} on the scan net {net.getName()}")
    if problems:
        return False, f"spare gate pins on clock or scan nets: {len(problems)} ({shown(problems)})", problems
    return True, (f"{pins:,} connected pins of spare gates, none on the {len(survey.clock_nets):,} clock "
                  f"or {len(survey.scan_nets):,} scan nets"), []


def shown(items):
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def kind_table(survey):
    table = {kind: {"built": 0, "free": 0, "masters": set(), "worst": None, "uncovered": None}
             for kind, family in KINDS}
    for spare in survey.spares:
        row = table[spare.kind]
        row["built"] += 1
        row["free"] += not spare.used
        row["masters"].add(spare.master.split("_ASAP7")[0])
    return table


def table_lines(table):
    lines = [f"{'kind':10} {'masters':24} {'built':>6} {'free':>6} {'worst um':>9} {'uncovered':>10}"]
    for kind, row in table.items():
        worst = "-" if row["worst"] is None else ("none" if row["worst"] == numpy.inf else f"{row['worst']:.1f}")
        uncovered = "-" if row["uncovered"] is None else str(row["uncovered"])
        masters = ", ".join(sorted(row["masters"])) or "-"
        lines.append(f"{kind:10} {masters:24} {row['built']:6} {row['free']:6} {worst:>9} {uncovered:>10}")
    return lines


def run(path):
    """Lines for the screen and the report, and the failing items."""
    database, block = read_block(path)
    survey = Survey(block)
    screen = [f"check_spares: {path}"]

    if not survey.spare_count:
        screen.append(f"{'FAIL':5} {'spares_present':20} no cell whose name starts with {SPARE_PREFIX} in this database")
        screen.append(f"check_spares: no spares among {survey.logic_count:,} logic cells")
        return screen, screen, ["spares_present"]

    table = kind_table(survey)
    results = [
        ("spares_masters", *check_masters(survey)),
        ("spares_count", *check_count(survey, table)),
        ("spares_coverage", *check_coverage(survey, table)),
        ("spares_inputs", *check_inputs(survey)),
        ("spares_outputs", *check_outputs(survey)),
        ("spares_clock_scan", *check_clock_scan(survey)),
    ]

    screen += table_lines(table)
    used = sorted(survey.used, key=lambda spare: spare.name)
    used_lines = [f"used  {spare.name:28} " + ", ".join(spare.used + [f"{pin} open" for pin in spare.open])
                  for spare in used]
    screen.append(f"used spares: {len(used)}")
    screen += used_lines

    report = list(screen)
    failed = []
    for key, passed, detail, problems in results:
        line = f"{'PASS' if passed else 'FAIL':5} {key:20} {detail}"
        screen.append(line)
        report.append(line)
        report += [f"      {problem}" for problem in problems]
        if not passed:
            failed.append(key)

    modules = len({spare.module for spare in survey.spares})
    count_share = 100.0 * survey.spare_count / survey.logic_count if survey.logic_count else 0.0
    area_share = 100.0 * survey.spare_area / survey.logic_area if survey.logic_area else 0.0
    summary = (f"check_spares: {survey.spare_count:,} spares in {modules} modules ({len(survey.free):,} free, "
               f"{len(used)} used), {survey.spare_area:.1f} um2, {count_share:.2f}% of the "
               f"{survey.logic_count:,} logic cells by count and {area_share:.2f}% of their "
               f"{survey.logic_area:,.1f} um2")
    screen.append(summary)
    report.append(summary)
    return screen, report, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--report", help="full report with every listed cell")
    args = parser.parse_args()

    try:
        screen, report, failed = run(args.odb)
    except Unreadable as problem:
        screen = [f"check_spares: {problem}"]
        report = screen
        failed = ["spares_database"]

    verdict = "check_spares: FAIL (" + ", ".join(failed) + ")" if failed else "check_spares: PASS"
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(report + [verdict]) + "\n")
    print("\n".join(screen + [verdict]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
