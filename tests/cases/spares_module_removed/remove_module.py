# =============================================================================
# remove_module.py    Copy of a database without one spare module
# =============================================================================

import argparse
import collections
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow", "scripts"))
import check_spares

CHUNK = 4096


def sole_covers(survey, kind):
    """Cells whose free spares of one kind within reach all lie in one module, by module."""
    block = survey.block
    free = [spare for spare in survey.free if spare.kind == kind and spare.inst.isPlaced()]
    points = numpy.array([check_spares.centre(spare.inst) for spare in free], dtype=float).reshape(-1, 2)
    points /= block.getDbUnitsPerMicron()
    modules = numpy.array([spare.module for spare in free], dtype=int)
    found = collections.Counter()
    if not len(free):
        return found

    # Every pair, apart from the check's own bins
    for start in range(0, len(survey.cells), CHUNK):
        cells = survey.cells[start:start + CHUNK]
        spans = numpy.abs(cells[:, None, :] - points[None, :, :]).sum(axis=2)
        within = spans <= check_spares.COVER_UM
        low = numpy.where(within, modules[None, :], sys.maxsize).min(axis=1)
        high = numpy.where(within, modules[None, :], -1).max(axis=1)
        for module in low[low == high]:
            found[int(module)] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database, block = check_spares.read_block(args.odb)
    survey = check_spares.Survey(block)

    # The module that alone covers the most cells for some kind
    covers = {kind: sole_covers(survey, kind) for kind in check_spares.COVER_KINDS}
    module = None
    most = 0
    for kind, found in covers.items():
        for candidate, count in found.items():
            if count > most:
                module, most = candidate, count

    if module is None:
        print("spares case: every logic cell has free spares of each kind in two modules or more")
        sys.exit(1)

    removed = [inst for inst in block.getInsts()
               if (match := check_spares.MODULE_NAME.match(inst.getName())) and int(match.group(1)) == module]
    nets = {iterm.getNet().getId(): iterm.getNet() for inst in removed for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")}
    # The flow marks the spare gates do-not-touch, which forbids removing them
    for inst in removed:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    for net in nets.values():
        if not len(net.getITerms()) and not len(net.getBTerms()):
            odb.dbNet.destroy(net)
    odb.write_db(database, args.out)
    print(f"spares case: module {module} removed ({len(removed)} cells)")
    for kind, found in covers.items():
        print(f"spares case: expect {kind} {found[module]}")


if __name__ == "__main__":
    main()
