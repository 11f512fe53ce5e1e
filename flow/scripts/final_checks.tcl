# =============================================================================
# final_checks.tcl    Own targets read on the routed database
# =============================================================================

# The targets that the signoff command does not measure: the SLVT share of
# the cells (at most 35%), utilization, cell counts by kind, and clock skew
# and insertion delay at each corner. The run fails if the SLVT share is over
# its bar or a figure cannot be read.

# FINAL_ODB names another database of the same netlist, as the failing case
# of tests/cases/slvt_over does; the SDC and SPEF are the final ones.
set odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
foreach file [list $odb $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.spef] {
  if {![file exists $file]} {
    error "final checks: $file missing"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt_bar 35.0

# ----------------------------------------------------------------------------
# Cells by kind and threshold voltage
# ----------------------------------------------------------------------------

# Fill, tap and decap cells are physical only and are not counted as cells.
set counts [dict create L 0 R 0 SL 0]
set kinds [dict create logic 0 hold 0 clock 0 spare 0 macro 0 physical 0]
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr kinds macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    dict incr kinds physical
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    dict incr kinds spare
  } elseif {[string match hold* [$inst getName]]} {
    dict incr kinds hold
  } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr kinds clock
  } else {
    dict incr kinds logic
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  error "final checks: no standard cells found"
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "final: %d cells: %d logic, %d hold, %d clock, %d spare; %d macros; %d physical only" \
  $cells [dict get $kinds logic] [dict get $kinds hold] [dict get $kinds clock] \
  [dict get $kinds spare] [dict get $kinds macro] [dict get $kinds physical]]
puts [format "final: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (bar %.0f%%)" \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  $slvt $slvt_bar]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core, as the outline is sized, and standard
# cells over the core less the macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set row_utilization [expr {100.0 * $logic_area / ($core_area - $macro_area)}]
puts [format "final: core %.1f um2, macros %.1f um2, standard cells %.1f um2" \
  $core_area $macro_area $logic_area]
puts [format "final: utilization %.1f%% with the macros, %.1f%% of the core less the macros" \
  $utilization $row_utilization]
report_design_area

# ----------------------------------------------------------------------------
# Slack and clocks
# ----------------------------------------------------------------------------

foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_tns -max
report_tns -min
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$slvt > $slvt_bar} {
  puts [format "final checks: FAIL, SLVT share %.1f%% over %.0f%%" $slvt $slvt_bar]
  exit 1
}
puts [format "final checks: PASS, SLVT share %.1f%%" $slvt]
