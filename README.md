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

![Routed layout of run 16](runs/routed_r16.png)

The picture shows run 16's ECO database (M2 to M7 of its GDS): the macro
band along the north edge (root and register files, node group, payload
banks, templates from west to east), the logic in the south band under
the bus pins, and the M6 and M7 straps of the power grid across the die.

## Targets and results

The latest judged layout is run 16 (runs/16_closure.rst): `make signoff`
in a fresh clone of commit 293eafa, with later commits to the ECO stage
pulled in before that stage ran (the record lists them). The full
`signoff run --record` on its ECO database, with the views, pending list
and checks of commit 2946f2f, ended in **SIGNOFF FAIL** on two checks,
ir and clocks; the other 27 checks passed, so the block is not signed
off. Only SIGNOFF PASS would be. Bench, coverage and mutant figures come
from the same run on the frozen RTL (commit 279b9d7).

| Target | Limit | Result (run 16 unless named) | Source |
|---|---|---|---|
| Peak-load egress throughput | at least 400 Gb/s | 436.2 Gb/s | signoff bench |
| First-copy latency | at most 14 cycles | 13 cycles | signoff bench |
| Standard cells | about 100,000 planned; at most 1.5 times that synthesized | 98,912 synthesized; 105,840 routed (97,167 logic, 4,771 hold, 3,902 clock) | signoff size; final checks |
| Outline at RTL freeze | 2:1, 52% | die 349.92 x 177.12 um (61,978 um2), core aspect 2.0, 55.9% with the macros | signoff goals; final checks |
| Setup, all modes and corners | not negative | +1.8 ps (func, capture and mbist at SS) | signoff slack |
| Hold, all modes and corners | not negative | +2.2 ps at FF, +12.8 ps at SS | signoff slack |
| Slew, capacitance | Liberty and SDC limits | pass (run 15: 8 slew pins) | signoff electrical |
| Clock slew at TT | at most 60 ps | **146.5 ps on 52 of 19,466 register clock pins** (run 12: 73.4 ps on 9) | signoff clocks |
| SLVT share | at most 35% of cells | 6.1% | final checks |
| Detailed route | no marker | none, after the ECO's full route | signoff routing |
| Final netlist against the RTL | no difference | pass (24 of 61,338 points by 20,000 random cycles) | signoff rtl |
| Equivalence, LVS, DRC, grid, placement, macros, gate simulation, crossings, power | pass | pass; power 122.4 mW | signoff |
| Static IR at the workload | at most 2.4% | **VDD 2.68%** (18.8 mV), VSS passes | signoff ir |
| Static IR at 1.25x the workload | at most 3% | **VDD 3.29%**, VSS 2.48% at 99.7 mW | make ir-report |
| Timing model against the routed block | within 2% of the period | **20.8 ps (2.08%)** at ing_data[34] setup; every port budget met | make check-views |
| RTL coverage | 90% lines and branches | pass (run 12 figures: 99.2% lines, 98.5% branches) | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | pass, one survivor listed | signoff mutants |

## Status

The RTL is frozen at commit 279b9d7, declared with commit 38a36b7, and
the outline with it: 640 rows, a core of 345.6 x 172.8 um and a die of
349.92 x 177.12 um (die_area_um2 = 61,977.8). Later RTL changes need a
reason from a report, a review or a failing test. The planned size is
100,000 cells, with scan chains of about 1,213 flops.

Closed:

* Specification, interface specification, integration notes and the
  review table (doc/), with the causes of run 12's and run 15's misses
  and their fixes (doc/design_review.rst, sections 4 and 5).
* RTL of every unit, frozen, with CURSORS set to 8 from the trial
  synthesis (runs/cursor_count.rst).
* Reference model and self-checking testbench: every run passes on the
  RTL and on the synthesized and final netlists (signoff bench, gatesim).
* Constraints for the modes func, shift, capture and mbist, and the
  sign-off configuration signoff/mre.toml; signoff sdc, constrained and
  exceptions pass on run 16.
* Synthesis that keeps the RTL register name on every flop
  (runs/13_register_names.rst); signoff rtl passes on run 16.
* The layout flow from RTL to GDS: outline, macros, pins, grid, scan
  stitching by clock group, egress enable trees, clock tree with the
  macro clock pins on buffers of their own and double spacing on the
  long trunk, routing on M2 to M7, and an ECO stage that repairs slew,
  setup and hold on sign-off's extraction, routes the block again and
  ends with Vt swaps. On run 16 it took setup from -27.1 ps to +1.8 ps
  and hold from -26.2 ps to +2.2 ps, and signoff slack, electrical and
  routing pass.
* The project's own checks on run 16's routed netlist: scan flush of all
  16 chains, reset, TAP and memory BIST, and the final checks (SLVT 6.1%,
  utilization, skew); their failing cases fail as they should.
* Hand-off views of run 16 in views/ with a manifest that names the run:
  abstract, Liberty at SS, TT and FF, the SDC of each mode, pin order and
  bumps, with the GDS, netlist and SPEF as checksums. signoff rebuilt
  passes on them.

Open (each with its figure in signoff/pending):

* Static IR on VDD: 2.68% against 2.4% at the workload, at the west
  end of the rows of the east payload channel, which begin 0.35 um past
  an M5 strap pair and are fed from the next one 10.45 um in. Another
  strap offset alone does not serve every channel edge (run 18); a strap
  pair inside each row end beside a macro is not yet made.
* Clock slew at TT: 146.5 ps on 52 register clock pins, on 18 nets of
  the template clock branches whose BUFx12 drove 4 to 6 flops over 98 to
  137 um. The tree stage now splits such nets onto leaf buffers; tried
  to the tree in run 17 (estimated worst 102 to 69 ps at the slow
  corner), not yet routed or judged.
* The ECO stage's incremental route stops on DRT-1231, so the stage
  routes the whole block again (46 min on 14 threads).
* The IR report at 1.25 times the workload reads VDD 3.29% against 3%
  in the same column (runs/ir_report_r16.txt), and the SS timing model
  differs from the routed block by 20.8 ps at one port against 20 ps
  (make check-views); the abstract check passes.
* Release 1.0 is not made: it needs SIGNOFF PASS.
* Clock arrival spread: the gated branch of ingress slot 0 is built
  unbalanced over two channels; cloning its gate is not done.
* Mutant survivors that no port check can reach are listed with their
  reasons in doc/verification.rst.

`make signoff` time on run 16's machine (15 cores): synthesis to the
routed, reported database 1 h 41 min (detailed route 48 min on 14
threads); the ECO stage as built 66 min (sign-off extraction 8 min, ECO
session with its full route 49 min, Vt swaps, final report and GDS
9 min); views 8 min; the full signoff run 30 min on 12 jobs. That is
about 3 h 25 min in all, without the failed first ECO attempt (59 min),
and without the project checks, which ran beside the signoff run.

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
`.ci/run` with an empty HOME, in a fresh clone of commit 7e53efb, passed
all five steps in 24 minutes on this machine, beside the placement of
run 19. `.ci/run` installs pytest if needed and calls it.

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
| views/ | Kept hand-off views and their manifest, from run 16 |
