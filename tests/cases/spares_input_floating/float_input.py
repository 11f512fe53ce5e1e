# =============================================================================
# float_input.py    Copy of a database with one spare input left open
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

    # First free two-input gate by name
    gates = sorted((spare for spare in survey.free if spare.kind not in ("flop", "tie") and len(spare.inputs) > 1),
                   key=lambda spare: spare.name)
    if not gates:
        print("spares case: no free spare gate with two inputs")
        sys.exit(1)
    spare = gates[0]

    # The flow marks the spare gates do-not-touch, which forbids the edit
    spare.inst.setDoNotTouch(False)
    iterm = spare.inputs[-1]
    pin = iterm.getMTerm().getName()
    iterm.disconnect()
    odb.write_db(database, args.out)
    print(f"spares case: {pin} of {spare.name} disconnected")
    print(f"spares case: expect {spare.name} {pin}")


if __name__ == "__main__":
    main()
