#!/usr/bin/env python3
# =============================================================================
# manifest.py    Checksums of the hand-off views and their kept copies
# =============================================================================

import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys
import tomllib

# The repository keeps no layout, netlist or parasitics
CHECKSUM_ONLY = {".gds", ".v", ".spef"}

CONTENT = {
    "mre.gds": "Layout of the routed block",
    "mre.v": "Final netlist with scan, without physical-only cells",
    "mre.lef": "Abstract: size, signal pins, M8 and M9 supply straps as pins, obstructions on M1 to M7",
    "mre.sdc": "Constraints shared by every mode, read by the mode files",
    "mre_func.sdc": "Constraints of the functional mode",
    "mre_shift.sdc": "Constraints of scan shift at 100 MHz",
    "mre_capture.sdc": "Constraints of at-speed capture",
    "mre_mbist.sdc": "Constraints of memory BIST at speed",
    "mre_pins.csv": "Pin order with edge, layer and position of every signal pin",
    "mre_bumps.csv": "Positions of the VDD and VSS bumps over the block",
    "mre_ir_report.txt": "Static IR drop at 1.25 times the workload power (make ir-report)",
    "mre_ir_drop.png": "Drop map of the die with the bump feed points (make ir-report)",
}
CORNERS = {"SS": "SS, 0.63 V, 100 C", "TT": "TT, 0.70 V, 25 C", "FF": "FF, 0.77 V, 0 C"}
for corner, condition in CORNERS.items():
    CONTENT[f"mre_{corner}.lib"] = f"Timing model at {condition}, functional mode"
    CONTENT[f"mre_{corner}.spef"] = f"Parasitics of the routed block for {corner}; the kit has one set of extraction rules, so every corner has the same"

REQUIRED = ["mre.gds", "mre.v", "mre.lef", "mre.sdc", "mre_func.sdc", "mre_shift.sdc",
            "mre_capture.sdc", "mre_mbist.sdc", "mre_pins.csv", "mre_bumps.csv"] \
    + [f"mre_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The files that the views are made from, besides the database
SOURCES = ["Makefile", "constraints", "flow/config.mk", "flow/mre_pins.csv", "flow/mre_bumps.csv",
           "flow/scripts/views.tcl", "flow/scripts/view_order.py", "flow/scripts/manifest.py"]


def commit():
    root = pathlib.Path(__file__).resolve().parents[2]
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no", "--"] + SOURCES,
                             capture_output=True, text=True, check=True).stdout.strip()
    return head, "modified" if changes else "clean"


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# ---------------------------------------------------------------------------
# Manifest of a build
# ---------------------------------------------------------------------------

def write(args):
    views = pathlib.Path(args.views)
    missing = [name for name in REQUIRED if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        sys.exit(f"manifest: FAIL, missing or empty views in {views}: {', '.join(missing)}")

    database = pathlib.Path(args.source) / "6_final.odb"
    head, sources = commit()
    lines = [
        "# Written by flow/scripts/manifest.py (make views). Do not edit.",
        "",
        f"run             = {quoted(args.run)}",
        f"commit          = {quoted(head)}",
        f"sources         = {quoted(sources)}",
        f"database_sha256 = {quoted(sha256(database))}",
        f"variant         = {quoted(pathlib.Path(args.source).resolve().name)}",
    ]

    files = sorted(path for path in views.rglob("*") if path.is_file() and path.name != "manifest.toml")
    for path in files:
        name = path.relative_to(views).as_posix()
        size = path.stat().st_size
        kept = path.suffix not in CHECKSUM_ONLY
        lines += ["", "[[file]]",
                  f"name    = {quoted(name)}",
                  f"content = {quoted(CONTENT.get(name, 'Report'))}",
                  f"bytes   = {size}",
                  f"sha256  = {quoted(sha256(path))}",
                  f"kept    = {'true' if kept else 'false'}"]
        if not kept:
            lines.append(f"reason  = {quoted(f'{size / 1e6:.1f} MB. The repository keeps no layout, netlist or parasitics, so only the checksum is kept; make views rebuilds the file from the database')}")

    (views / "manifest.toml").write_text("\n".join(lines) + "\n")
    print(f"manifest: wrote {views / 'manifest.toml'} ({len(files)} files, run {args.run or 'not named'}, sources {sources})")


# ---------------------------------------------------------------------------
# Copies of the small views for a commit
# ---------------------------------------------------------------------------

def keep(args):
    views = pathlib.Path(args.views)
    target = pathlib.Path(args.to)
    try:
        manifest = tomllib.loads((views / "manifest.toml").read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"manifest: FAIL, no readable manifest in {views}: {error}")
    if not manifest.get("run"):
        sys.exit("manifest: FAIL, the views name no run; build them with make views RUN=...")
    if manifest.get("sources") != "clean":
        sys.exit("manifest: FAIL, the views were built from a modified checkout, so no commit can rebuild them")
    # In run 33 views made without VARIANT=eco came from the base database
    # and were kept; only the release run's rebuilt check found it.
    if manifest.get("variant") != args.variant:
        sys.exit(f"manifest: FAIL, the views come from variant {manifest.get('variant', 'not named')}, "
                 f"not from {args.variant}, the variant that sign-off judges")

    kept = [entry for entry in manifest["file"] if entry["kept"]]
    for entry in kept:
        if sha256(views / entry["name"]) != entry["sha256"]:
            sys.exit(f"manifest: FAIL, {entry['name']} changed after the manifest was written")

    if target.exists():
        shutil.rmtree(target)
    for entry in kept:
        (target / entry["name"]).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(views / entry["name"], target / entry["name"])
    shutil.copyfile(views / "manifest.toml", target / "manifest.toml")
    print(f"manifest: copied {len(kept)} views of run {manifest['run']} and the manifest to {target}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--views", required=True)
    writing.add_argument("--source", required=True, help="results folder of the routed database")
    writing.add_argument("--run", default="")
    keeping = commands.add_parser("keep")
    keeping.add_argument("--views", required=True)
    keeping.add_argument("--to", required=True)
    keeping.add_argument("--variant", required=True, help="the variant that sign-off judges")
    args = parser.parse_args()
    {"write": write, "keep": keep}[args.command](args)


if __name__ == "__main__":
    main()
