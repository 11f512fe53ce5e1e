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

![Routed layout of run 19](runs/routed_r19.png)

The picture shows run 19's ECO database, released as 1.0 (M2 to M7 of
its GDS): the macro band along the north edge (root and register files,
node group, payload banks, templates from west to east), the logic in
the south band under the bus pins, and the M6 and M7 straps of the
power grid across the die.

## Targets and results

Release 1.0 is run 19 (runs/19_signoff.rst): `make signoff` in a fresh
clone of commit 7e53efb, in one go. `signoff run --release` on its ECO
database, in a checkout of commit 684530c with run 19's views, record
and pending list, ended in **SIGNOFF PASS** (30 checks passed, four
with nothing to judge). The block is signed off. The figures below are that run's
(doc/release_notes.rst). Bench, coverage and mutant figures come from
the same run on the frozen RTL (commit 279b9d7).

| Target | Limit | Result (run 19) | Source |
|---|---|---|---|
| Peak-load egress throughput | at least 400 Gb/s | 436.2 Gb/s | signoff bench |
| First-copy latency | at most 14 cycles | 13 cycles | signoff bench |
| Standard cells | about 100,000 planned; at most 1.5 times that synthesized | 98,912 synthesized; 106,859 routed (97,523 logic, 5,403 hold, 3,933 clock) | signoff size; final checks |
| Outline at RTL freeze | 2:1, 52% | die 349.92 x 177.12 um (61,978 um2), core aspect 2.0, 56.2% with the macros | signoff goals; final checks |
| Setup, all modes and corners | not negative | +2.5 ps (func, capture and mbist at SS) | signoff slack |
| Hold, all modes and corners | not negative | +1.2 ps at FF, +9.5 ps at TT, +12.1 ps at SS | signoff slack |
| Slew, capacitance | Liberty and SDC limits | pass, worst slew 292 ps against 320 ps | signoff electrical |
| Clock slew at TT | at most 60 ps | 45.3 ps (run 16: 146.5 ps) | signoff clocks |
| Port register skew | at most 50 ps | 29.7 ps at SS | signoff clocks |
| SLVT share | at most 35% of cells | 5.9% | final checks |
| Detailed route | no marker | none, after the ECO's full route | signoff routing |
| Final netlist against the RTL | no difference | pass (23 of 61,338 points by 20,000 random cycles) | signoff rtl |
| Equivalence, LVS, DRC, grid, placement, macros, gate simulation, crossings, power | pass | pass; power 123.5 mW | signoff |
| Static IR at the workload | at most 2.4% | VDD 1.28%, VSS 1.83% (run 16: VDD 2.68%) | signoff ir |
| Static IR at 1.25x the workload | at most 3% in both countings of the macros | VDD 1.57%, VSS 2.00% at 154.3 mW, macros at Liberty plus specified power (specified alone: 1.52% and 1.63% at 101.0 mW) | make ir-report |
| Timing model against the routed block | within 2% of the period | 3.9 ps (0.39%); every port budget met | make check-views |
| RTL coverage | 90% lines and branches | pass | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | pass, one survivor listed | signoff mutants |

## Status

The RTL is frozen at commit 279b9d7, declared with commit 38a36b7, and
the outline with it: 640 rows, a core of 345.6 x 172.8 um and a die of
349.92 x 177.12 um (die_area_um2 = 61,977.8). Later RTL changes need a
reason from a report, a review or a failing test. The planned size is
100,000 cells, with scan chains of about 1,213 flops.

Closed:

* Specification, interface specification, integration notes, release
  notes and the review table (doc/), with the causes of the misses of
  runs 12, 15 and 16 and their fixes (doc/design_review.rst, sections 4
  and 5).
* RTL of every unit, frozen, with CURSORS set to 8 from the trial
  synthesis (runs/cursor_count.rst).
* Reference model and self-checking testbench: every run passes on the
  RTL and on the synthesized and final netlists (signoff bench, gatesim).
* Constraints for the modes func, shift, capture and mbist, and the
  sign-off configuration signoff/mre.toml.
* The layout flow from RTL to GDS: outline, macros, pins, a grid with
  strap pairs at the far row ends beside the macros, scan stitching by
  clock group, input port buffers at their pins, egress enable trees, a
  clock tree with the macro clock pins and the long flop nets on leaf
  buffers of their own and double spacing on the long trunk, routing on
  M2 to M7, and an ECO stage that repairs slew, setup and hold on
  sign-off's extraction, routes the block again and ends with Vt swaps.
* Sign-off of run 19 in all four modes at SS, TT and FF
  (runs/signoff.csv recorded from it), the project's own checks on its
  routed netlist (scan flush of all 16 chains, reset, TAP and memory
  BIST, final checks), and its hand-off views in views/ with their
  checks and the IR report at 1.25 times the workload.
* Release 1.0 of run 19's database, with its views and checksums
  (doc/release_notes.rst).

Open:

* The ECO stage's incremental route stops on DRT-1231 (run 16), so the
  stage routes the whole block again (43 min on 14 threads in run 19);
  listed in signoff/pending.
* The ECO stage's Vt step reads its extraction once for both corners
  and read the fast corner's hold 3.2 ps below the ECO session's
  reading of the same extraction in run 19. Reading it for each corner
  agreed with sign-off on run 16's database; that fix is not in the
  released flow.
* Setup (+2.5 ps) and hold (+1.2 ps) margins are thin.
* Clock arrival spread: the gated branch of ingress slot 0 is built
  unbalanced over two channels; cloning its gate is not done.
* Mutant survivors that no port check can reach are listed with their
  reasons in doc/verification.rst.

`make signoff` took 3 h 59 min for run 19 on this machine (15 cores):
1 h 44 min to the routed, reported database (global route 33 min,
detailed route 39 min on 14 threads), 51 min for the ECO stage with
its full route, 12 min for the views, 42 min for the signoff run on 8
jobs (beside a second signoff run), and 30 min for the final checks,
the IR report, the project checks and the view checks.

## Tools

The project needs these installed tools: `signoff` (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD
and Yosys (read_slang built in), Verilator, KLayout, GNU make and
Python 3 with pytest. The ASAP7 platform of OpenROAD-flow-scripts provides
the cells and the SRAM macros; none of its files are copied here.

## Use

The test command is

    make ci

It runs the model's own tests, the testbench with mutants through
`signoff`, the flow through global placement with the macro, supply and
floorplan checks, `signoff run --early` on the placed database and the
check cases, and ends with a line counting passed and failed steps.
`.ci/run` with an empty HOME, in a fresh clone of commit 10d8f68 (release
1.0), passed all five steps in 20 minutes on this machine. `.ci/run` installs pytest if needed and calls it.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place` | Layout stages into build/flow (8 threads) |
| `make do-STEP` | One ORFS step again from its saved input |
| `make early-ir`, `congestion`, `picture` | Estimates and the layout picture of the placed design |
| `make cts`, `route`, `final` | Clock tree, routing, fill and GDS |
| `make eco VARIANT=eco` | Timing ECO on a copy of the routed database, on sign-off's extraction: slew, setup and hold repair, the whole block routed again on the updated global route, then Vt swaps on the stage's own extraction; `ECO_SCRIPT=eco_vt` for Vt swaps alone, `ECO_ROUTE_ATTEMPTS=N` to try the incremental route first |
| `make clock-slew` | Register clock pin slew after the tree, slow corner, placement parasitics |
| `make views` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order and bumps into build/views, with a manifest of checksums; `VIEWS_FROM=` another run's results folder, `RUN=` its name |
| `make views-keep` | Copies the small views and the manifest into views/ for a commit |
| `make check-views` | The abstract against the pin order and bumps, the SS model against the routed block's port timing, and their failing cases |
| `make routed-picture` | Picture of the routed GDS |
| `make signoff` | Builds the ECO stage's variant `eco` from the flow's routed database where it is missing, then its views, `signoff run`, the final checks, the IR report at 1.25 times the workload power, the project checks and the view checks |
| `make project-checks` | Scan flush, reset X check on RTL and netlist, TAP and BIST on the netlist, and their failing cases |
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
| views/ | Kept hand-off views and their manifest, from run 19 |
