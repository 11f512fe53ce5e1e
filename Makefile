# =============================================================================
# Makefile    Build, layout and sign-off of the mre block
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
VARIANT   ?= base
WORK      := $(CURDIR)/build/flow
RESULTS    = $(WORK)/results/asap7/mre/$(VARIANT)
OBJECTS    = $(WORK)/objects/asap7/mre/$(VARIANT)
LOGS       = $(WORK)/logs/asap7/mre/$(VARIANT)
VIEWS     := $(CURDIR)/build/views

# The signoff configuration whose run the later checks read, and its folder
SIGNOFF_CONFIG ?= mre
SIGNOFF_OUT     = $(CURDIR)/build/signoff/$(SIGNOFF_CONFIG)

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 has no scan twin and must not take the flops.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
             FLOW_VARIANT=$(VARIANT) DONT_USE_CELLS='$(DONT_USE)'

OPENROAD   = openroad -no_splash -exit -threads 8

.PHONY: all synth floorplan place cts route final eco ci ci-model ci-signoff ci-flow ci-early ci-cases \
        check-names check-layout pins bumps \
        early-ir clock-slew congestion picture spare-picture routed-picture eco-picture views views-keep signoff signoff-judged signoff-run final-checks ir-report clean

all: final

# =============================================================================
# Layout stages
# =============================================================================

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan
	$(MAKE) $(OBJECTS)/stage_sdc.done

# The stage SDC is read again from the committed constraints once the scan
# flops are in (flow/scripts/stage_sdc.tcl says why)
$(OBJECTS)/stage_sdc.done: $(RESULTS)/2_floorplan.odb $(wildcard constraints/*.sdc)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_sdc.tcl RUN_LOG_NAME_STEM=2_5_stage_sdc
	touch $@

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Detailed routing runs alone, so it takes more threads, pinned so that the
# route repeats exactly
ROUTE_CORES ?= 14

route: cts
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

# The stream writer stamps the GDS with its write time, so the dates are
# set to zero and a rebuild gives the same bytes
final: route
	$(ORFS) finish
	$(PYTHON) flow/scripts/gds_dates.py zero $(RESULTS)/6_final.gds

# Timing ECO on the routed database of ECO_FROM, written as the final
# database of VARIANT, for example
#   make eco VARIANT=eco
# With VARIANT other than ECO_FROM, that variant's stages are first copied,
# so that the flow's own result stays as it is, and the copied final
# database is removed, so that a failed ECO leaves no final database.
# eco.tcl repairs on sign-off's extraction of ECO_FROM (made again unless
# ECO_SPEF names a parasitics folder of that same database) and writes the
# edited database. eco_route.tcl routes it in a session of its own: first
# only the nets that the edits touched, bounded by ECO_ROUTE_ITERS
# iterations and ECO_ROUTE_MINUTES, and, if that fails, the whole block in
# a new session from the same database. eco_vt.tcl then swaps Vt on the
# route's own extraction, to mend the last picoseconds that the new wires
# cost without another route (run 16: hold -0.7 ps on one endpoint); the
# routed database before it is kept as 6_0_eco_routed.odb.
# ECO_SCRIPT=eco_vt swaps Vt alone and keeps every wire. The ECO runs alone
# in make signoff, so it takes the routing's thread count, fixed so that it
# gives the same result on every run.
ECO_FROM          ?= base
ECO_SCRIPT        ?= eco
ECO_SPEF          ?=
ECO_CORES         ?= $(ROUTE_CORES)
ECO_ROUTE_ITERS   ?= 16
ECO_ROUTE_MINUTES ?= 45
ECO_SPEF_DIR       = $(if $(ECO_SPEF),$(ECO_SPEF),$(CURDIR)/build/signoff/eco-$(ECO_FROM)/parasitics)
ECO_RUN            = $(ORFS) NUM_CORES=$(ECO_CORES) run \
                     ECO_SPEF_SLOW=$(ECO_SPEF_DIR)/SS.spef ECO_SPEF_FAST=$(ECO_SPEF_DIR)/FF.spef
ECO_LOGS           = $(WORK)/logs/asap7/mre/$(VARIANT)

eco:
	@test -f $(WORK)/results/asap7/mre/$(ECO_FROM)/6_final.odb || \
	  { echo "eco: $(ECO_FROM) has no routed database"; exit 1; }
	if [ -z "$(ECO_SPEF)" ]; then \
	  signoff run signoff/mre.toml --only parasitics -D variant=$(ECO_FROM) \
	    --out build/signoff/eco-$(ECO_FROM); \
	fi
	if [ "$(ECO_FROM)" != "$(VARIANT)" ]; then \
	  for kind in results objects reports logs; do \
	    rm -rf $(WORK)/$$kind/asap7/mre/$(VARIANT); \
	    cp -a $(WORK)/$$kind/asap7/mre/$(ECO_FROM) $(WORK)/$$kind/asap7/mre/$(VARIANT); \
	  done; \
	fi
	rm -f $(WORK)/results/asap7/mre/$(VARIANT)/6_final.* $(WORK)/results/asap7/mre/$(VARIANT)/6_0_eco* \
	  $(ECO_LOGS)/6_0_eco_fallback.txt
	$(ORFS) NUM_CORES=$(ECO_CORES) do-6_1_fill
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/$(ECO_SCRIPT).tcl RUN_LOG_NAME_STEM=6_0_$(ECO_SCRIPT)
	if [ "$(ECO_SCRIPT)" = eco ]; then \
	  status=0; \
	  timeout -k 60 $(ECO_ROUTE_MINUTES)m $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route ECO_ROUTE_MODE=incremental ECO_ROUTE_STEM=6_0_eco_route \
	    ECO_ROUTE_ITERS=$(ECO_ROUTE_ITERS) || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	      reason="ran past $(ECO_ROUTE_MINUTES) min and was stopped"; \
	    else \
	      reason=$$(grep -m 1 -o '\[ERROR [A-Z]*-[0-9]*\].*' $(ECO_LOGS)/6_0_eco_route.log); \
	      reason=$${reason:+stopped on $$reason}; \
	      reason=$${reason:-ended with exit status $$status and no error line}; \
	    fi; \
	    echo "eco: the incremental route $$reason; the whole block is routed again in a new session"; \
	    echo "$$reason" > $(ECO_LOGS)/6_0_eco_fallback.txt; \
	    $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_full ECO_ROUTE_MODE=full ECO_ROUTE_STEM=6_0_eco_full \
	      ECO_FALLBACK=$(ECO_LOGS)/6_0_eco_fallback.txt || exit 1; \
	  fi; \
	  cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_0_eco_routed.odb || exit 1; \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt \
	    ECO_VT_SPEF=$(WORK)/results/asap7/mre/$(VARIANT)/6_0_eco.spef || exit 1; \
	fi
	$(ORFS) NUM_CORES=$(ECO_CORES) do-6_final.sdc do-6_report do-gds
	$(PYTHON) flow/scripts/gds_dates.py zero $(RESULTS)/6_final.gds

# Metal-only ECO on the spare cells of a released variant, written as the
# final database of a new VARIANT, for example
#   make metal-eco METAL_ECO_FROM=eco VARIANT=trial METAL_ECO_EDITS=eco/trial_buffer.tcl
# It starts from a copy of the released 6_final.odb and its constraints,
# not from 5_route.odb as make eco does, so that the timing ECO's cells and
# Vt swaps stay as released. ROUTE_LOCK names a lock file that the detailed
# route session waits on, where other routes share the machine.
METAL_ECO_FROM  ?= eco
METAL_ECO_EDITS ?=
METAL_ECO_CORES ?= $(ECO_CORES)
METAL_ECO_SOURCE = $(WORK)/results/asap7/mre/$(METAL_ECO_FROM)
ROUTE_LOCK      ?=

.PHONY: metal-eco
metal-eco:
	@test -f $(METAL_ECO_SOURCE)/6_final.odb -a -f $(METAL_ECO_SOURCE)/6_final.sdc || \
	  { echo "metal-eco: $(METAL_ECO_FROM) has no final database"; exit 1; }
	@test -n "$(METAL_ECO_EDITS)" -a -f "$(METAL_ECO_EDITS)" || \
	  { echo "metal-eco: METAL_ECO_EDITS names no edit file"; exit 1; }
	@case "$(VARIANT)" in base|eco|$(METAL_ECO_FROM)) \
	  echo "metal-eco: VARIANT must be a new variant, not $(VARIANT)"; exit 1;; esac
	for kind in results objects reports logs; do \
	  rm -rf $(WORK)/$$kind/asap7/mre/$(VARIANT); \
	done
	mkdir -p $(RESULTS) $(LOGS)
	cp -a $(WORK)/objects/asap7/mre/$(METAL_ECO_FROM) $(OBJECTS)
	cp $(METAL_ECO_SOURCE)/6_final.odb $(RESULTS)/6_1_fill.odb
	cp $(METAL_ECO_SOURCE)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	$(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(ORFS) NUM_CORES=$(METAL_ECO_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
	  METAL_ECO_EDITS=$(abspath $(METAL_ECO_EDITS))
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) NUM_CORES=$(METAL_ECO_CORES) do-6_report do-gds
	$(PYTHON) flow/scripts/gds_dates.py zero $(RESULTS)/6_final.gds

# What a metal-only ECO changed in the GDS against the released one, inside
# WINDOW (X1,Y1,X2,Y2 in um), for example
#   make eco-picture VARIANT=trial WINDOW=182,22,202,40
eco-picture:
	@test -n "$(WINDOW)" || { echo "eco-picture: WINDOW names no part of the die"; exit 1; }
	mkdir -p runs
	klayout -zz -r flow/scripts/eco_picture.py -rd before=$(METAL_ECO_SOURCE)/6_final.gds \
	  -rd after=$(RESULTS)/6_final.gds -rd window=$(WINDOW) -rd image=$(CURDIR)/runs/metal_eco_$(VARIANT).png

# =============================================================================
# Continuous integration
# =============================================================================

CI_STEPS = ci-model ci-signoff ci-flow ci-early ci-cases
CI_ODB   = $(RESULTS)/3_3_place_gp.odb

# Every step runs, and the closing line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	$(PYTHON) -m pytest -q model

ci-signoff:
	signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# Flow through global placement, scan chains stitched, then macro legality,
# supply connections and the floorplan targets
ci-flow: floorplan
	$(MAKE) check-names
	$(ORFS) 3_3_place_gp
	ODB=$(CI_ODB) openroad -no_splash -exit flow/scripts/check_stage.tcl
	$(MAKE) check-layout ODB=$(CI_ODB)

ci-early:
	signoff run signoff/mre.toml --early $(CI_ODB) -j 8 --out build/signoff/ci-early

ci-cases:
	openroad -python -no_splash -exit tests/cases/floorplan_check/run.py \
	  --placed $(CI_ODB) --synth $(RESULTS)/1_synth.odb --config flow/config.mk
	tests/cases/stage_check/run.sh $(CI_ODB)
	tests/cases/register_names/run.sh $(RESULTS)/1_2_yosys.v
	tests/cases/gds_dates_truncated/run.sh $(CURDIR)/build/checks/gds_dates_truncated
	tests/cases/views_variant/run.sh $(CURDIR)/build/checks/views_variant
	tests/cases/view_order/run.sh $(CURDIR)/build/checks/view_order_small \
	  tests/cases/view_order/small.lib tests/cases/view_order/small.lef \
	  tests/cases/view_order/small_pins.csv tests/cases/view_order/small_bumps.csv

ODB ?= $(RESULTS)/3_place.odb

# Every flop of the synthesized netlist must carry an RTL register name
check-names:
	flow/scripts/check_register_names.py $(RESULTS)/1_2_yosys.v

check-layout:
	openroad -python -no_splash -exit flow/scripts/check_floorplan.py --placed $(ODB) \
	  --synth $(RESULTS)/1_synth.odb --config flow/config.mk

# One step again from its saved input, for example make do-3_4_place_resized
do-%:
	$(ORFS) do-$*

# =============================================================================
# Floorplan data
# =============================================================================

# Pin order and bumps follow the outline of the last floorplan
DIE = $(shell awk '/^die_um/ {print "--width", $$2, "--height", $$3}' $(OBJECTS)/outline.txt)

pins: floorplan
	$(PYTHON) flow/scripts/pin_order.py $(DIE) --output flow/mre_pins.csv

bumps: floorplan
	$(PYTHON) flow/scripts/bumps.py $(DIE) --output flow/mre_bumps.csv \
	  --sources $(OBJECTS)/power_sources.toml

# =============================================================================
# Estimates and pictures
# =============================================================================

$(RESULTS)/3_place.odb:
	$(MAKE) place

$(RESULTS)/4_cts.odb:
	$(MAKE) cts

clock-slew: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=4_9_clock_slew

early-ir: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=3_7_ir_estimate \
	  LIMITS=$(CURDIR)/signoff/mre.limits.toml

congestion: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=3_9_congestion

picture: $(RESULTS)/3_place.odb
	mkdir -p runs
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_boxes.tcl RUN_LOG_NAME_STEM=3_8_layout_boxes
	klayout -zz -r flow/scripts/picture.py -rd boxes=$(RESULTS)/3_place.boxes \
	  -rd image=$(CURDIR)/runs/placed_$(VARIANT).png

# Where the spare modules lie in the final database, over its cells and
# macros
spare-picture:
	mkdir -p runs
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_boxes.tcl RUN_LOG_NAME_STEM=7_9_spare_boxes \
	  LAYOUT_ODB=$(RESULTS)/6_final.odb
	klayout -zz -r flow/scripts/picture.py -rd boxes=$(RESULTS)/6_final.boxes \
	  -rd image=$(CURDIR)/runs/spares_$(VARIANT).png

# The routed layout's signal layers, drawn from the final GDS
routed-picture:
	mkdir -p runs
	klayout -zz -r flow/scripts/gds_picture.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(CURDIR)/runs/routed_$(VARIANT).png

# =============================================================================
# Hand-off views
# =============================================================================

# The views come from the variant's routed database, or from the results
# folder of another run, which the manifest names, for example
#   make views VIEWS_FROM=/path/to/results/asap7/mre/base RUN=12
# The views and the sign-off run start from the routed database where it
# exists, so that a change to a later stage's inputs rebuilds no earlier one.
VIEWS_FROM   ?= $(RESULTS)
RUN          ?=
VIEW_CORNERS  = SS TT FF
VIEW_MODES    = func shift capture mbist

# The flow's own result is the variant base, and any other variant is the
# ECO stage's result on the base
$(RESULTS)/6_final.odb:
	if [ "$(VARIANT)" = base ]; then \
	  $(MAKE) final; \
	else \
	  $(MAKE) final VARIANT=base && $(MAKE) eco VARIANT=$(VARIANT) ECO_FROM=base; \
	fi

# One session for each corner, each with its own parasitics and timing
# model. The abstract is written in the SS session. Every list in the
# models, the abstract and the CSV views is then put in the fixed order of
# flow/scripts/view_order.py, since the writers hand arcs and shapes over
# in the database's order, which two databases of one layout need not
# share (runs 26 and 27).
views: $(VIEWS_FROM)/6_final.odb
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_1_views_$$corner \
	    VIEW_CORNER=$$corner VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS) || exit 1; \
	done
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS)/mre.gds
	$(PYTHON) flow/scripts/gds_dates.py zero $(VIEWS)/mre.gds
	cp $(VIEWS_FROM)/6_final.v   $(VIEWS)/mre.v
	cp constraints/mre.sdc $(foreach mode,$(VIEW_MODES),constraints/mre_$(mode).sdc) $(VIEWS)
	cp flow/mre_pins.csv flow/mre_bumps.csv $(VIEWS)
	$(PYTHON) flow/scripts/view_order.py order $(VIEWS)/mre_*.lib $(VIEWS)/mre.lef $(VIEWS)/mre_*.csv
	$(PYTHON) flow/scripts/manifest.py write --views $(VIEWS) --source $(VIEWS_FROM) --run '$(RUN)'

# The small views and the manifest go to views/ for a commit. The layout,
# netlist and parasitics stay in the build, named by their checksums. Only
# views of KEEP_VARIANT, the variant that signoff/mre.toml judges, are kept.
KEEP_TO      ?= views
KEEP_VARIANT ?= eco

views-keep:
	$(PYTHON) flow/scripts/manifest.py keep --views $(VIEWS) --to $(KEEP_TO) --variant $(KEEP_VARIANT)

# =============================================================================
# Checks of the hand-off views
# =============================================================================

# The port timing of the routed block is read with sign-off's parasitics,
# as sign-off times it
PORT_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
PORT_WORK  = $(CURDIR)/build/checks/ports

.PHONY: check-views check-lef check-liberty views-order views-cases

# Every check runs, and the closing line counts them
check-views:
	@passed=0; failed=0; \
	for step in check-lef check-liberty views-order views-cases; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "view checks: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-lef:
	$(PYTHON) flow/scripts/check_lef.py --lef $(VIEWS)/mre.lef --pins flow/mre_pins.csv --bumps flow/mre_bumps.csv

$(PORT_WORK)/block.tsv: $(VIEWS_FROM)/6_final.odb $(PORT_SPEF) constraints/mre.sdc constraints/mre_func.sdc \
                       flow/scripts/port_timing.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_timing.tcl RUN_LOG_NAME_STEM=7_7_port_timing_block \
	  PORT_SESSION=block PORT_DB=$(VIEWS_FROM)/6_final.odb PORT_SPEF=$(PORT_SPEF) PORT_OUT=$(PORT_WORK)

# The SS model in a wrapper, against the block's own slack at each port
MODEL ?= $(VIEWS)/mre_SS.lib
MODEL_WORK ?= $(PORT_WORK)/model

check-liberty: $(PORT_WORK)/block.tsv
	$(PYTHON) flow/scripts/check_liberty.py prepare --liberty $(MODEL) --block $(PORT_WORK) --work $(MODEL_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_timing.tcl RUN_LOG_NAME_STEM=7_8_port_timing_model \
	  PORT_SESSION=model PORT_MODEL=$(MODEL) PORT_ABSTRACT=$(VIEWS)/mre.lef PORT_OUT=$(MODEL_WORK)
	$(PYTHON) flow/scripts/check_liberty.py compare --block $(PORT_WORK) --model $(MODEL_WORK) \
	  --limits signoff/mre.limits.toml

# The built views are in the fixed order, and reordered copies of them come
# back equal
views-order:
	$(PYTHON) flow/scripts/view_order.py check $(VIEWS)/mre_*.lib $(VIEWS)/mre.lef $(VIEWS)/mre_*.csv
	tests/cases/view_order/run.sh $(PORT_WORK)/view_order $(VIEWS)/mre_*.lib $(VIEWS)/mre.lef $(VIEWS)/mre_*.csv

# Each case breaks a copy of a view, and passes when its check fails
views-cases: $(PORT_WORK)/block.tsv
	tests/cases/lef_pin_moved/run.sh $(VIEWS)/mre.lef $(PORT_WORK)/lef_pin_moved
	tests/cases/liberty_arc_slowed/run.sh $(VIEWS)/mre_SS.lib $(PORT_WORK)/liberty_arc_slowed \
	  $(MAKE) --no-print-directory check-liberty

# =============================================================================
# Sign-off
# =============================================================================

# make signoff builds the block from its RTL to the ECO stage's routed
# database and judges it: the signoff command's run and the project's own
# scripts, then the checks that read that run's output.
signoff:
	$(MAKE) $(WORK)/results/asap7/mre/eco/6_final.odb VARIANT=eco
	$(MAKE) signoff-judged JUDGED=eco

# Sign-off judges the ECO stage's result unless JUDGED names another variant
JUDGED ?= eco

# The steps that read nothing from the signoff run go beside it, and the IR
# report, which takes its power, and the view checks, which take its
# parasitics, follow it. Every step runs, its output is printed whole, and
# the closing line counts them.
SIGNOFF_BESIDE = final-checks project-checks spare-check
SIGNOFF_AFTER  = ir-report ir-cases check-views
SIGNOFF_LOGS   = $(CURDIR)/build/signoff/steps

signoff-judged:
	$(MAKE) views VARIANT=$(JUDGED)
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	step_args="VARIANT=$(JUDGED) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG)"; \
	for step in signoff-run $(SIGNOFF_BESIDE); do \
	  ( $(MAKE) --no-print-directory $$step $$step_args > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$step.status ) & \
	done; \
	wait; \
	for step in $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory $$step $$step_args > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/$$step.status; \
	done; \
	passed=0; failed=0; \
	for step in signoff-run $(SIGNOFF_BESIDE) $(SIGNOFF_AFTER); do \
	  echo "signoff: $$step"; \
	  cat $(SIGNOFF_LOGS)/$$step.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

SIGNOFF_JOBS ?= 8

# SIGNOFF_FLAGS adds options, such as --record for the first run of a new
# configuration. Only signoff/mre.toml takes the variant.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS) $(if $(filter mre,$(SIGNOFF_CONFIG)),-D variant=$(VARIANT)) $(SIGNOFF_FLAGS)

# Static IR drop at 1.25 times the power that the signoff run's power check
# found in the workload window, with the macros counted at their specified
# figures and at Liberty plus specified power. The report and its picture
# go to IR_OUT.
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_OUT      ?= $(CURDIR)/build/ir/$(VARIANT)

# The report and its picture join the hand-off views, and the manifest is
# written again to list them.
ir-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_report.tcl RUN_LOG_NAME_STEM=7_5_ir_report \
	  POWER_TABLE=$(POWER_TABLE) IR_OUT=$(IR_OUT) LIMITS=$(CURDIR)/signoff/mre.limits.toml
	if [ -f $(VIEWS)/manifest.toml ]; then \
	  cp $(IR_OUT)/ir_report.txt $(VIEWS)/mre_ir_report.txt && \
	  cp $(IR_OUT)/ir_drop.png $(VIEWS)/mre_ir_drop.png && \
	  $(PYTHON) flow/scripts/manifest.py write --views $(VIEWS) --source $(VIEWS_FROM) --run '$(RUN)'; \
	fi

# SLVT share, utilization, cell counts, skew and insertion delay
final-checks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_checks.tcl RUN_LOG_NAME_STEM=7_3_final_checks

clean:
	rm -rf $(WORK)/results/asap7/mre/$(VARIANT) $(OBJECTS) $(LOGS) \
	  $(WORK)/reports/asap7/mre/$(VARIANT)

# =============================================================================
# Project checks
# =============================================================================

# The netlist is written again from DFT_ODB on every call, for example
#   make project-checks DFT_ODB=build/flow/results/asap7/mre/r06/3_place.odb
DFT_ODB     ?= $(RESULTS)/6_final.odb
DFT_WORK     = $(CURDIR)/build/dft/$(notdir $(patsubst %/,%,$(dir $(DFT_ODB))))_$(basename $(notdir $(DFT_ODB)))
DFT_NETLIST  = $(DFT_WORK)/mre.v

.PHONY: project-checks project-cases ir-cases dft-netlist scan-flush reset-x reset-x-netlist bist-tap

dft-netlist:
	@test -f $(DFT_ODB) || { echo "FAIL project checks: $(DFT_ODB) missing"; exit 1; }
	ODB=$(DFT_ODB) NETLIST=$(DFT_NETLIST) openroad -no_splash -exit -threads 2 flow/scripts/write_netlist.tcl

scan-flush: dft-netlist
	scripts/scan_flush.sh $(DFT_NETLIST) $(DFT_WORK)/scan_flush

reset-x:
	scripts/reset_x.sh --work $(DFT_WORK)/reset_x_rtl

reset-x-netlist: dft-netlist
	scripts/reset_x.sh --netlist $(DFT_NETLIST) --work $(DFT_WORK)/reset_x

bist-tap: dft-netlist
	scripts/bist_tap.sh $(DFT_NETLIST) --work $(DFT_WORK)/bist_tap

# Each case breaks the design on purpose, and passes when its check fails
project-cases: dft-netlist
	tests/cases/scan_broken/run.sh $(DFT_NETLIST) $(DFT_WORK)/scan_broken
	tests/cases/reset_x_removed/run.sh $(DFT_WORK)/reset_x_removed
	tests/cases/bist_fault/run.sh $(DFT_NETLIST) $(DFT_WORK)/bist_fault
	tests/cases/slvt_over/run.sh $(RESULTS) $(DFT_WORK)/slvt_over $(ORFS) run

# The IR report's cases read the signoff run's power table, so make signoff
# runs them after that run, with the report, and not with the project
# checks beside it. Run 27 ran them beside it, and the first case found no
# table yet.
ir-cases:
	tests/cases/ir_overload/run.sh $(POWER_TABLE) $(DFT_WORK)/ir_overload $(ORFS) run
	tests/cases/ir_bump_columns/run.sh $(POWER_TABLE) $(DFT_WORK)/ir_bump_columns "$(DIE)" $(ORFS) run
	tests/cases/ir_macro_missing/run.sh $(POWER_TABLE) $(DFT_WORK)/ir_macro_missing $(ORFS) run

# Every check runs, and the closing line counts them
project-checks:
	@passed=0; failed=0; \
	for step in scan-flush reset-x reset-x-netlist bist-tap project-cases; do \
	  if $(MAKE) --no-print-directory $$step DFT_ODB=$(DFT_ODB); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "project checks: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# =============================================================================
# Spare cells
# =============================================================================

# The spare check and its failing cases read the routed database unless ODB
# names another, for example
#   make spare-check ODB=build/flow/results/asap7/mre/base/3_3_place_gp.odb
SPARE_STEPS = check-spares spares-module-removed spares-input-floating spares-gate-on-scan
SPARE_WORK  = $(CURDIR)/build/checks/spares

.PHONY: spare-check $(SPARE_STEPS)

spare-check $(SPARE_STEPS): ODB = $(RESULTS)/6_final.odb

# Every step runs, and the closing line counts them
spare-check:
	@passed=0; failed=0; \
	for step in $(SPARE_STEPS); do \
	  if $(MAKE) --no-print-directory $$step ODB=$(ODB); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "spare check: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-spares:
	mkdir -p $(SPARE_WORK)
	openroad -python -no_splash -exit -threads 2 flow/scripts/check_spares.py --odb $(ODB) \
	  --report $(SPARE_WORK)/check_spares.txt

# Each case breaks a copy of the database, and passes when the check fails
spares-module-removed:
	tests/cases/spares_module_removed/run.sh $(ODB) $(SPARE_WORK)/module_removed

spares-input-floating:
	tests/cases/spares_input_floating/run.sh $(ODB) $(SPARE_WORK)/input_floating

spares-gate-on-scan:
	tests/cases/spares_gate_on_scan/run.sh $(ODB) $(SPARE_WORK)/gate_on_scan
