# Rennes-MRE

Rennes-MRE is the multicast replication and IPv4 fragmentation engine of
one 400G egress pipeline in a router ASIC. Packets arrive as 64-byte beats
on a 512-bit credit-based ingress bus and are stored once in a 512-cell
payload buffer. A tree walker reads each packet's replication tree, one
node per cycle with SEC-DED on the node memory, and every leg leaves on
the 512-bit valid/ready egress bus with its own L2 header. IPv4 legs over
their MTU are cut into fragments with the header rewritten per fragment.
Configuration and readback travel in band. The block is one flat level,
`mre`, in ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout of run 22](runs/routed_r22.png)

The picture shows run 22's ECO database, released as 1.1 (M2 to M7 of
its GDS). Runs 25, 27 and 29 built the same base again with the same GDS
SHA-256, so it is the base of releases 1.2 and 1.3 too. It shows the
macro band along the north edge (root and register files, node group,
payload banks, templates from west to east), the logic in the south
band under the bus pins, and the M6 and M7 straps of the power grid
across the die. The 83 spare modules of the base are drawn over the
cells and macros of the same database in runs/spares_r22.png (`make
spare-picture`).

![Area of the release 1.3 change](runs/metal_eco_root_mismatch.png)

The second picture is the window of the GDS that release 1.3's
metal-only change altered (`make eco-picture VARIANT=root_mismatch
WINDOW=40,66,80,98`, drawn from run 26's GDS, which has the SHA-256 of
runs 27 and 29): the five spares of spare_m27 and spare_m35 that carry the
change and the wires routed to them, on M1 to M5.

## Targets and results

Main holds the design of release 1.4, which is not yet released. Its
RTL carries the root_mismatch change of release 1.3 and a mend of the
BIST request across a core reset, and `make signoff` builds one layout
from it and judges it with signoff/mre.toml (Rennes-MRE release notes,
section 1). Its first build is run 30 (runs/runs.rst). The figures
below are those of release 1.3.1's layout.

Release 1.3.1 is run 29 (runs/29_release.rst): `make signoff` in a
fresh clone of commit b20ff3a, beside the locked limits, in one go, with
HOME unset, alone on the machine, in 4 h 47 min. It built release 1.2's
base again (netlist and GDS checksums equal to 1.2's), made the
root_mismatch change on five of its spares in metal only (netlist and
GDS checksums equal to release 1.3's), and judged both databases side
by side. The base with signoff/mre.toml against its views in
views_base/ and the change with signoff/mre_root_mismatch.toml against
its views in views/ both ended in **SIGNOFF PASS**, with rebuilt,
frozen (for the change) and record passing, and all 14 project steps
passed, the IR cases after the signoff runs. Run 29's own views equal
the kept ones in every file. With those views, manifests, record and
pending list committed (b2930ef), `signoff run --release` on run 29's
databases ended in **SIGNOFF PASS** for both configurations
(runs/29_release_check.txt).

Release 1.3.1 changes no design file and no layout: the view script
now writes every list of the views in a fixed order, the base has kept
views of its own, and `make signoff` judges the base as well as the
change (Rennes-MRE release notes, section 1). The block is signed off
as release 1.3.1. The figures below are run 29's, on the patched RTL
and its bench, and equal release 1.3's. Each release stays buildable
from its commit, which a clone of main holds (tags do not travel with
it): release 1.0 is commit 10d8f68, 1.1 is 3a8874a, 1.2 is 4644352, 1.3
is f0cca44, and 1.3.1 is b791cfd (tagged v1.3.1), which adds its
release notes and release checks to run 29's views (b2930ef). `git checkout 4644352`, then
`make signoff`, rebuilds release 1.2; `make signoff` at a later
release's commit rebuilds 1.2's base, makes the change on it and
judges what that commit judges.

| Target | Limit | Result (run 29) | Source |
|---|---|---|---|
| Release run | `make signoff` in one go, base and change judged, under 5.5 h | 4 h 47 min; both SIGNOFF PASS, 14 of 14 project steps | make signoff |
| Peak-load egress throughput | at least 400 Gb/s | 436.2 Gb/s | signoff bench |
| First-copy latency | at most 14 cycles | 13 cycles | signoff bench |
| Standard cells | about 100,000 planned; at most 1.5 times that synthesized | 98,969 in the patched reference (90,189 buffers and ties aside); 109,228 routed (97,549 logic, 5,696 hold, 3,908 clock, 2,075 spare of which 5 used) | signoff size; final checks |
| Outline at RTL freeze | 2:1, 52% | die 349.92 x 177.12 um (61,978 um2), core aspect 2.0, 56.6% with the macros | signoff goals; final checks |
| Frozen base (release 1.3) | no cell added, removed, resized or moved; placement, base layers, clock tree, pins, outline kept | all 0, all kept; 41 nets rerouted (goal at most 80) | signoff frozen, goals |
| Setup, all modes and corners | not negative | +5.0 ps at SS (1.2: +5.0), +121.5 ps at TT, +161.8 ps at FF | signoff slack |
| Hold, all modes and corners | not negative | +1.7 ps at FF (1.2: +1.6), +8.3 ps at TT, +11.1 ps at SS | signoff slack |
| Slew, capacitance | Liberty and SDC limits | pass; worst slew 303 ps at FF on a clock leaf buffer's input, against 320 ps | signoff electrical |
| Clock slew at TT | at most 60 ps | 43.2 ps | signoff clocks |
| Port register skew | at most 50 ps | 40.9 ps (capture at SS); 30.8 ps in func | signoff clocks |
| SLVT share | at most 35% of cells | 5.8% | final checks |
| Detailed route | no marker | none; the metal-only change routed 67 nets with no marker | signoff routing |
| Equivalence, RTL, LVS, DRC, grid, placement, macros, gate simulation, crossings, power | pass | pass; power 123.9 mW | signoff |
| Static IR at the workload | at most 2.4% | VDD 1.26%, VSS 1.83% | signoff ir |
| Static IR at 1.25x the workload | at most 3% in both countings of the macros | hand-off VDD 1.55%, VSS 2.00% at 154.9 mW (Liberty plus specified macro power); specified alone VDD 1.50%, VSS 1.48% at 101.6 mW | make ir-report |
| Spare cells | every logic cell within 30 um of a free spare of each kind | 2,070 free in 83 modules after the change, worst 27.5 um | make spare-check |
| Timing model against the routed block | within 2% of the period | 4.5 ps (0.45%); every port budget met | make check-views |
| RTL coverage | 90% lines and branches | 99.2% of lines, 98.5% of branches (patched RTL) | signoff coverage |
| Mutants | at least 85% caught, 70% in control logic | 29 of 30 caught (96.7%), 20 of 20 in control (patched RTL) | signoff mutants |

## Status

The RTL is frozen at commit 279b9d7, and the outline with it: 640 rows,
a core of 345.6 x 172.8 um and a die of 349.92 x 177.12 um. Later RTL
changes need a reason from a report, a review or a failing test.

Closed:

* Specification, interface specification, integration notes, release
  notes and the review table (doc/), with the review of the release 1.1
  plan (rows R21 to R25) and the causes of the incremental routes'
  stops (Rennes-MRE design review, sections 6 to 8).
* RTL of every unit, frozen; reference model and self-checking
  testbench, passing on the RTL and on the synthesized and final
  netlists.
* Constraints for the modes func, shift, capture and mbist, and the
  sign-off configuration signoff/mre.toml.
* The layout flow from RTL to GDS, with spare modules after global
  placement (specification, section 8.5), and an ECO stage that writes
  its edited database, routes only the touched nets in a session of its
  own (a full route in a fresh session as the fallback) and ends with
  Vt swaps read for each corner. The GDS is written with zero dates:
  run 25 repeated run 22's GDS checksum.
* Metal-only ECOs on the spares (`make metal-eco`, integration notes,
  section 11). The trial change on release 1.1 (run 23: an inverter
  pair of spares on one load) added, moved or resized no cell, routed
  58 nets in 19.3 min, and passed frozen, routing, drc, lvs, equiv and
  slack with signoff/mre_trial.toml (setup +5.00 ps, hold +1.58 ps,
  nets_rerouted 32).
* Release 1.2: `make signoff` of run 25 in one go, with its signoff
  run and every project check passing on the same database (final
  checks, IR report counted both ways, scan flush, reset, TAP and BIST
  with their cases, the SLVT case, view checks, spare check), and the
  record (runs/signoff.csv) renewed from it.
* Release 1.3, the root_mismatch change (specification, section 8.7):
  root_mismatch counts only walks that ended with no walk error and no
  uncorrectable read. Releases 1.3 and 1.3.1 keep it as patches in
  eco/root_mismatch that make applies to a copy under build/ (at their
  commits; main has it in the RTL), with model tests and testbench
  cases that fail on the released RTL (`make change-bench-released`),
  an edit file on five spares of spare_m27 and spare_m35, and its own
  configuration signoff/mre_root_mismatch.toml. Run 26 tried it on a
  rebuilt base; run 27 is its release run (`make signoff` in one go, 3 h
  51 min) with cells_added 0, 67 nets routed with no marker, frozen
  passing, and `signoff run --release` ending in SIGNOFF PASS.
  runs/signoff.csv holds its figures, which equal run 26's.
* Release 1.3.1, the release run of 1.3 in one go (run 29). The view
  script writes every list of the models, the abstract and the CSV
  views in a fixed order (integration notes, section 10), with a case
  in `make check-views` and CI that caught all 22 mutants of the order
  script tried once. Two databases of one layout whose models from the
  old script differ in arc order (runs 26 and 27) give equal views with
  the new one, and rebuilt passes between them
  (runs/29_order_proof.txt). The base's views are kept in views_base/
  and the change's in views/, both equal to run 29's own.

Open:

* Release 1.4 is built by run 30 and not yet released. The items below
  about the metal-only change (its equivalence reference, its spare
  flop off scan, the trunk rule in its route) concern releases 1.3 and
  1.3.1, whose layout carries the change on spares.
* The view order script keeps Liberty attribute lines and the lines of
  a LEF pin outside its ports without reading them, does not sort
  several ports of one pin, orders only the first macro of a LEF, and
  keeps the writer's table template numbers. None of these changes this
  layout's views (one port for each pin, one template).
* Margins stay thin: setup +5.0 ps, hold +1.7 ps at FF. The ECO stage's
  incremental route costs fast-corner hold on rerouted clock nets
  (run 27: -9.8 ps before the Vt step, +1.6 ps after it on the base).
  Keeping the trunks' wires with their rule lifted made it worse (run
  24: -15.8 ps), so the cause is not fixed.
* Clock arrival spread: the gated branch of ingress slot 0 is built
  unbalanced over two channels (81 ps between launch and capture on run
  24's worst hold path); cloning its gate is not done.
* A metal-only ECO lifts the trunk rule for its route, so the nets that
  it routes may run at the default spacing beside a trunk. Release
  1.3's slack equals the base's within 1.2 ps at every corner, and no
  rerouted net lies on a reported path, but a larger change may move
  clock arrivals.
* The equivalence reference of the change is the base's synthesized
  netlist with the two changed registers' cones from the flow's
  synthesis of the patched RTL. Against that whole synthesis, equiv
  left three unchanged XOR-tree registers undecided at its fixed
  conflict limit (run 26); a yosys-abc run with 20 to 40 times the
  limit proved them once, and that proof is not part of the flow.
* The spare flop of the change is on no scan chain, so scan does not
  cover the per-walk bit and its four gates.
* The timing edges of the change's bench cases (back-to-back walks, a
  walk ending two cycles after an uncorrectable read, a reset in the
  middle of a walk) were confirmed once with a probe; the bench checks
  the counters only.
* The tally of steps in `make signoff` and `make signoff-judged` is
  written twice (the duplicates tool's D1, same shape, boilerplate).
* Mutant survivors that no port check can reach are listed with their
  reasons in the verification plan.

`make signoff` took 4 h 47 min for run 29 on this machine (15 cores),
alone: 3 h 02 min to the base's ECO database (global route 39 min,
detailed route 48 min on 14 threads, ECO stage 67 min with a 39.8 min
incremental route), 4 min for the base check and the change's
synthesis, 21 min for the metal-only change with its GDS, then 80 min
for the two judgements side by side (views, signoff runs on 6 jobs each
of about 52 min, and the project steps). Run 27's base took 2 h 41 min
with the same results.

## Tools

The project needs these installed tools: `signoff` (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD
and Yosys (read_slang built in), Verilator, KLayout, GNU make and
Python 3 with pytest, and numpy in OpenROAD's Python for the spare check. The ASAP7 platform of OpenROAD-flow-scripts provides
the cells and the SRAM macros; none of its files are copied here.

## Use

The test command is

    make ci

It runs the model's own tests, the testbench with coverage and
mutants through `signoff`, the flow through global placement with the
macro, supply and floorplan checks, `signoff run --early` on the placed
database and the check cases, and ends with a line counting passed and
failed steps. `.ci/run` with an empty HOME, in a fresh clone of commit
dcdc775 (release 1.4's RTL, testbench and documents), passed all five
steps in 24 minutes on this machine, beside run 30. `.ci/run` installs
pytest if needed and calls it.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place` | Layout stages into build/flow (8 threads) |
| `make do-STEP` | One ORFS step again from its saved input |
| `make early-ir`, `congestion`, `picture` | Estimates and the layout picture of the placed design |
| `make cts`, `route`, `final` | Clock tree, routing, fill and GDS |
| `make eco VARIANT=eco` | Timing ECO on a copy of the routed database, on sign-off's extraction: slew, setup and hold repair written as an edited database, then a route of only the touched nets in a session of its own (45 min bound), a full route in a fresh session if that fails, and Vt swaps on the stage's extraction read for each corner; `ECO_SCRIPT=eco_vt` for Vt swaps alone |
| `make metal-eco` | Metal-only change on the spares of a released final database: edit file, check that no base cell changed, incremental route, GDS (`METAL_ECO_FROM`, `METAL_ECO_EDITS`, `VARIANT`) |
| `make spare-check`, `spare-picture` | The spare check and its failing cases on the final database, and the picture of the spare modules |
| `make clock-slew` | Register clock pin slew after the tree, slow corner, placement parasitics |
| `make views` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order and bumps into build/views, with a manifest of checksums; `VIEWS_FROM=` another run's results folder, `RUN=` its name |
| `make views-keep` | Copies the small views and the manifest into views/ for a commit |
| `make check-views` | The abstract against the pin order and bumps, the SS model against the routed block's port timing, the fixed order of every view, and their failing cases |
| `make routed-picture` | Picture of the routed GDS |
| `make signoff` | Builds the block (variant `eco`) where it is missing, then judges it: its views, `signoff run` on 8 jobs (`SIGNOFF_JOBS`) beside the final checks, project checks and spare check, then the IR report at 1.25 times the workload power with its cases (`make ir-cases`) and the view checks |
| `make project-checks` | Scan flush, reset X check on RTL and netlist, TAP and BIST on the netlist, and their failing cases |
| `make ir-cases` | The IR report's failing cases, on the power table of the signoff run (`SIGNOFF_CONFIG`) |
| `python3 model/make_cases.py` | Regenerates the bench cases in tests/cases |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `mre` |
| tb/ | Top-level testbench and behavioural SRAM models |
| model/ | Python reference model, its tests and the case generator |
| tests/cases/ | Generated bench cases and the cases of the project's own checks |
| constraints/ | SDC of the four modes and the flow |
| flow/ | ORFS configuration, hook scripts, pin order and bump array |
| signoff/ | Locked limits, sign-off configuration and open items |
| doc/ | Specification, interface, integration, constraints, verification, review |
| runs/ | Table of runs, run records and layout pictures |
| views/ | Kept hand-off views and their manifest, which names the run and commit they come from |
| eco/ | The trial edit files of release 1.2, and the root_mismatch change of releases 1.3 and 1.3.1 with the scripts that applied it (see below) |

eco/root_mismatch, eco/patch_netlist.py, eco/apply_edits.tcl and
signoff/mre_root_mismatch.toml made the metal-only change of releases
1.3 and 1.3.1 on release 1.2's layout. The layout of release 1.4 is
built from RTL that already holds the change, so they are not part of
the build or CI. They run with `make signoff` at release 1.3.1's commit
b791cfd (tag v1.3.1), whose Makefile has their targets.
