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

![Routed layout of run 37](runs/routed_r37.png)

The picture shows run 37's ECO database, the layout of release 1.4
(M2 to M7 of its GDS). The macro band lies along the north edge (root
and register files, node group, payload banks, templates from west to
east), the logic in the south band under the bus pins, and the M6 and
M7 straps of the power grid across the die. The floorplan, pins and
grid are those of releases 1.0 to 1.3.1, and the 83 spare modules
stand where they stood in run 22's layout (runs/spares_r22.png).

## Targets and results

Main holds release 1.4, signed off by run 37 (runs/37_release.rst):
`make signoff` of commit 6092d1a in one go in a fresh clone, beside the
locked limits, with HOME unset, ended in SIGNOFF PASS with every project
step passing, in 3 h 02 min. Its RTL carries the root_mismatch change
of release 1.3 and a mend of the BIST request across a core reset, and
`make signoff` builds one layout from it and judges it with
signoff/mre.toml (Rennes-MRE release notes, section 1). Release 1.4 is
commit f0803d9 (tag v1.4), which holds run 37's views and record, and
its design files equal those of 6092d1a; `signoff run --release` there
passed too (runs/37_release_check.txt). Since release 1.3.1 the ECO stage moves
scan chain ends near the port registers' mean clock arrival and buffers
the long scan links that this makes, routes again the nets whose kept
wires cross a changed cell, and its Vt step acts on setup paths under
5 ps (runs/31_eco_port_hold.rst to runs/37_release.rst). The table
gives run 37's figures, judged at commit 6092d1a.

Each release stays buildable from its commit, which a clone of main
holds (tags do not travel with it): release 1.0 is commit 10d8f68, 1.1
is 3a8874a, 1.2 is 4644352, 1.3 is f0cca44, 1.3.1 is b791cfd, and 1.4
is f0803d9. `git checkout f0803d9`, then `make signoff`, rebuilds
release 1.4; `git checkout b791cfd`, then `make signoff`, rebuilds
release 1.2's base and release 1.3.1's metal-only change on it.

| Target | Limit | Result (run 37) | Source |
|---|---|---|---|
| Peak-load egress throughput | at least 400 Gb/s | 436.2 Gb/s | signoff bench |
| First-copy latency | at most 14 cycles | 13 cycles | signoff bench |
| Standard cells | about 100,000 planned; at most 1.5 times that synthesized | 98,618 synthesized; 108,375 routed (96,758 logic, 5,610 hold, 3,932 clock, 2,075 spare) | signoff size; final checks |
| Outline at RTL freeze | 2:1, 52% | die 349.92 x 177.12 um (61,978 um2), core aspect 2.0, 56.5% with the macros | signoff goals; final checks |
| Setup, all modes and corners | not negative | +9.3 ps at SS (1.3.1: +5.0), +113.0 ps at TT, +157.2 ps at FF | signoff slack |
| Hold, all modes and corners | not negative | +2.1 ps at FF (1.3.1: +1.7), +6.8 ps at TT, +7.7 ps at SS | signoff slack |
| Slew, capacitance | Liberty and SDC limits | pass; worst slew 298.8 ps at SS against 320 (run 34: 371 ps on chain 12's unbuffered scan links, missed) | signoff electrical |
| Clock slew at TT | at most 60 ps | 43.1 ps | signoff clocks |
| Port register skew | at most 50 ps | 29.7 ps at SS in every mode but shift, 39.6 ps in shift against 500 (run 31: 74.0 ps in capture, missed; 1.3.1: 40.9 ps) | signoff clocks |
| SLVT share | at most 35% of cells | 4.8% | final checks |
| Detailed route | no marker | none | signoff routing |
| Equivalence, RTL, LVS, DRC, grid, placement, macros, gate simulation, crossings, power | pass | pass; equivalence against the flow's synthesis of the whole RTL; power 123.1 mW | signoff |
| Static IR at the workload | at most 2.4% | 1.82% (worst rail) | signoff ir |
| Static IR at 1.25x the workload | at most 3% in both countings of the macros | hand-off VDD 1.51%, VSS 1.99% at 153.8 mW (Liberty plus specified macro power); specified alone 1.48% (VSS) at 100.6 mW | make ir-report |
| Spare cells | every logic cell within 30 um of a free spare of each kind | 2,075 free in 83 modules, worst 27.8 um | make spare-check |
| Timing model against the routed block | within 2% of the period | 4.7 ps (0.47%), on run 37's own views; every port budget met | make check-views |
| RTL coverage | 90% lines and branches | 99.2% of lines, 98.5% of branches | signoff coverage |
| Mutants | at least 85% caught, 70% in control logic | 29 of 30 caught (96.7%), 20 of 20 in control | signoff mutants |

## Status

The RTL was frozen at commit 279b9d7, and the outline with it: 640
rows, a core of 345.6 x 172.8 um and a die of 349.92 x 177.12 um. Later
RTL changes need a reason from a report, a review or a failing test.
The two changes of release 1.4 have theirs in the release notes,
section 1.1.

Closed:

* Specification, interface specification, integration notes, release
  notes and the review table (doc/), with the thirteen outcomes at the
  ports that release 1.4 states in place, and review row R20 for the
  BIST request across a core reset.
* RTL of every unit; reference model and self-checking testbench,
  passing on the RTL and on the synthesized and final netlists. The
  root_mismatch change of release 1.3 is in the RTL, with its per-walk
  bit on a scan chain (specification, section 8.7).
* The BIST request across a core reset (interface specification,
  sections 8.1 and 8.3): BIST_CTRL takes effect in Update-DR, and the
  core waits for four low cycles after its reset. The bist run sweeps a
  core reset from 19 cycles before to 40 after the Update-DR, with tck
  running and stopped, and the TAP bench runs nine such points on the
  final netlist. Both fail on the TAP and BIST controller of release
  1.3.1 and pass on 1.4's (verification plan, sections 5 and 9.3).
* Constraints for the modes func, shift, capture and mbist, and the
  sign-off configuration signoff/mre.toml.
* The layout flow from RTL to GDS, with spare modules after global
  placement (specification, section 8.5), and an ECO stage that moves
  scan chain ends that lie far from the port registers' mean clock
  arrival (specification, section 8.3), repairs on sign-off's
  extraction with 10 ps more hold margin on port paths, routes only the
  touched nets and the nets whose kept wires cross a changed cell in a
  session of its own (a full route in a fresh session as the fallback)
  and ends with Vt swaps read for each corner, on
  setup paths under 5 ps. The GDS is written with zero dates.
* Metal-only ECOs on the spares (`make metal-eco`, integration notes,
  section 11), with the trial of run 23 and the root_mismatch change of
  releases 1.3 and 1.3.1 (runs 26, 27 and 29).
* Releases 1.0 to 1.4, each with its release run (release notes,
  sections 1 to 6). 1.4's `make signoff` (run 37) passed in one go, in
  3 h 02 min.
* The view script writes every list of the views in a fixed order
  (integration notes, section 10), with a case in `make check-views`
  and CI.

Open:

* Margins stay thin: setup +9.3 ps at SS, hold +2.1 ps at FF (run 37).
  Why the base's hold repair put 454 ps of delay cells at SS on
  scan_in[4]'s path, which keeps 163 ps of hold at FF, was not read
  (runs/32_scan_ends.rst). Every
  ECO route strips and routes again the 169 clock trunk nets with a
  non-default rule, which moves clock arrivals; the Vt step and the port
  margin buy the hold back, and the cause is not fixed.
* Clock arrival spread: the gated branch of ingress slot 0 is built
  over two channels, and cloning its gate is not done.
* One wording asked for the interface specification was not written
  as asked, because simulation showed the block doing otherwise (a
  zero-leg packet in the BIST drain; release notes, section 1.1).
* The walker's root_mismatch assertion fires in the first nanosecond of
  an RTL run of the TAP bench from random register values, before any
  reset; the TAP bench of `make signoff` runs on the netlist, which has
  no assertions.
* The view order script keeps Liberty attribute lines and the lines of
  a LEF pin outside its ports without reading them, does not sort
  several ports of one pin, orders only the first macro of a LEF, and
  keeps the writer's table template numbers. None of these changes this
  layout's views.
* The duplicates tool reports the TAP scan written in both benches
  (tb/mre_tap_tb.sv and tb/mre_tb.sv, each bench with its own TAP
  tasks) and repeated case code in model/make_cases.py.
* Mutant survivors that no port check can reach are listed with their
  reasons in the verification plan.
* The drc check runs its deck on 126 of the die's 630 windows, which
  it draws itself.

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
d1baf8f (the scripts of release 1.4), passed all five steps in 19
minutes on this machine, beside run 37. `.ci/run` installs
pytest if needed and calls it.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place` | Layout stages into build/flow (8 threads) |
| `make do-STEP` | One ORFS step again from its saved input |
| `make early-ir`, `congestion`, `picture` | Estimates and the layout picture of the placed design |
| `make cts`, `route`, `final` | Clock tree, routing, fill and GDS |
| `make eco VARIANT=eco` | Timing ECO on a copy of the routed database, on sign-off's extraction: scan chain ends moved near the port registers' mean clock arrival (new links over 20 um buffered), slew, setup and hold repair written as an edited database, then a route of only the touched nets and those whose kept wires cross a changed cell, in a session of its own (45 min bound), a full route in a fresh session if that fails, and Vt swaps on the stage's extraction read for each corner (setup paths under `ECO_SETUP_TARGET`, 5 ps); `ECO_SCRIPT=eco_vt` for Vt swaps alone |
| `make metal-eco` | Metal-only change on the spares of a released final database: edit file, check that no base cell changed, incremental route, GDS (`METAL_ECO_FROM`, `METAL_ECO_EDITS`, `VARIANT`) |
| `make spare-check`, `spare-picture` | The spare check and its failing cases on the final database, and the picture of the spare modules |
| `make clock-slew` | Register clock pin slew after the tree, slow corner, placement parasitics |
| `make views` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order and bumps into build/views, with a manifest of checksums; `VIEWS_FROM=` another run's results folder, `RUN=` its name |
| `make views-keep` | Copies the small views and the manifest into views/ for a commit, only views of the judged variant (`KEEP_VARIANT`, `eco`) |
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
