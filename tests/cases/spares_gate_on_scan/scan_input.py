# =============================================================================
# scan_input.py    Copy of a database with a spare gate on scan_en
# =============================================================================

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow", "scripts"))
import check_spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database, block = check_spares.read_block(args.odb)
    survey = check_spares.Survey(block)

    # First free inverter by name, its input moved onto the scan enable net
    inverters = sorted((spare for spare in survey.free if spare.kind == "inverter"), key=lambda spare: spare.name)
    port = block.findBTerm("scan_en")
    if not inverters or port is None or port.getNet() is None:
        print("spares case: no free inverter or no scan_en net")
        sys.exit(1)
    spare = inverters[0]

    # The flow marks the spare gates do-not-touch, which forbids the edit
    spare.inst.setDoNotTouch(False)
    iterm = spare.inputs[0]
    pin = iterm.getMTerm().getName()
    iterm.disconnect()
    iterm.connect(port.getNet())
    odb.write_db(database, args.out)
    print(f"spares case: {pin} of {spare.name} moved to {port.getNet().getName()}")
    print(f"spares case: expect {spare.name} {pin}")


if __name__ == "__main__":
    main()
