# =============================================================================
# eco_route.tcl    Detailed route of the edited ECO database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_edited.odb 6_1_fill.sdc

set block [ord::get_db_block]
set mode $::env(ECO_ROUTE_MODE)
set stem $::env(ECO_ROUTE_STEM)
set started [clock seconds]

proc elapsed {step} {
  puts [format "eco: %-28s %6.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

source $::env(FASTROUTE_TCL)

source $::env(FLOW_DIR)/scripts/kept_wires.tcl

# ----------------------------------------------------------------------------
# Wires and guides
# ----------------------------------------------------------------------------

if {$mode eq "incremental"} {
  # Nets whose kept wires the router cannot read back (kept_wires.tcl)
  set split_nets [drop_split_wires $block]
  set rule_nets [drop_rule_wires $block]

  # The detailed router lays track assignment's wires over the old wires of
  # every net that has guides (run 12: 1,579,602 markers), so the nets that
  # keep their wires lose their guides.
  set cleared 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      if {[llength [$net getGuides]] == 0} {
        utl::error FLW 947 "[$net getName] has neither wires nor guides"
      }
    }
  }
  set iterations [expr {[info exists ::env(ECO_ROUTE_ITERS)] ? $::env(ECO_ROUTE_ITERS) : 16}]
  puts "eco: [llength $split_nets] nets with a split end on a pin and [llength $rule_nets] nets with a non-default rule lose their wires"
  puts "eco: incremental route of $unrouted nets, guides cleared on $cleared routed nets"
} elseif {$mode eq "full"} {
  if {[info exists ::env(ECO_FALLBACK)] && [file exists $::env(ECO_FALLBACK)]} {
    set file [open $::env(ECO_FALLBACK)]
    puts "eco: full route, because the incremental route [string trim [read $file]]"
    close $file
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set iterations 64
  puts "eco: full route on the edited database's global route, $destroyed wires removed"
} else {
  utl::error FLW 946 "ECO_ROUTE_MODE must be incremental or full, not $mode"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/${stem}_drc.rpt
file delete -force $report
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
  -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1
elapsed "detailed route"

set markers 0
if {[file exists $report]} {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
} else {
  utl::error FLW 944 "the detailed route wrote no marker report"
}
puts "eco: $mode route ended with $markers markers"
if {$markers > 0} {
  utl::error FLW 945 "the $mode route left $markers markers"
}
if {![design_is_routed]} {
  utl::error FLW 941 "the $mode route left nets unrouted"
}

# The platform has no antenna diode, so a violation can only be reported
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
elapsed "fill and write"

# ----------------------------------------------------------------------------
# Slack after the route
# ----------------------------------------------------------------------------

# Extracted with the sign-off tool's via resistances, after the database is
# written, so that the flow's own final report keeps the platform's values
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef

set ::clock_tree_built 1
source $::env(MRE_FLOW_SDC)
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
source $::env(FLOW_DIR)/scripts/eco_report.tcl
eco_report "after $mode route"
report_checks -path_delay max -scenes slow -fields {fanout}
report_checks -path_delay min -scenes fast -fields {fanout}
elapsed "extraction"
