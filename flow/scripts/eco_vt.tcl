# =============================================================================
# eco_vt.tcl    Hold ECO by Vt swaps on the routed database
# =============================================================================

# Cells on setup paths under ECO_SETUP_TARGET ps at the slow corner are
# swapped to a faster Vt of the same size (RVT to LVT, LVT to SLVT), and
# the launching flops and last drivers of
# failing hold paths, at either corner, to a slower one. A swap keeps the
# cell's footprint and pins, so the routing stays as it is and only the
# final report and GDS are made again. A setup swap is taken back where it
# leaves less than ECO_HOLD_KEEP ps of hold slack on the cell's output, and
# a hold swap where it leaves less than ECO_SETUP_KEEP ps of setup slack at
# the slow corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

source $::env(FLOW_DIR)/scripts/join_marked.tcl

set block [ord::get_db_block]
set setup_keep [expr {[info exists ::env(ECO_SETUP_KEEP)] ? $::env(ECO_SETUP_KEEP) : 20}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 2}]

set ::clock_tree_built 1
source $::env(MRE_FLOW_SDC)

# After the ECO stage's route, the route session's extraction (ECO_VT_SPEF),
# and otherwise sign-off's extraction of the database. Each corner reads the
# file for itself, as the ECO sessions do. Read once for both corners, the
# same file gave a fast-corner hold 3.2 ps below the route session's in
# run 19.
if {[info exists ::env(ECO_VT_SPEF)] && $::env(ECO_VT_SPEF) ne ""} {
  set spef_slow $::env(ECO_VT_SPEF)
  set spef_fast $::env(ECO_VT_SPEF)
} else {
  set spef_slow $::env(ECO_SPEF_SLOW)
  set spef_fast $::env(ECO_SPEF_FAST)
}
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

source $::env(FLOW_DIR)/scripts/eco_report.tcl
eco_report "Vt step before"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/vt_procs.tcl

# ----------------------------------------------------------------------------
# Setup: cells of failing paths to a faster Vt
# ----------------------------------------------------------------------------

# The target lies above zero because sign-off's own extraction has read
# the worst setup path below this session's: by 2.0 ps in run 31, and by
# 2.9 ps in run 32, whose step left scan_in[4]'s path into the SI pin of
# its chain's first flop at +2.3 ps here and sign-off read -0.6 ps. That
# path runs through two RVT hold cells and keeps 163 ps of hold at FF.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 5}]
set hold_keep [expr {[info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : 5}]
set faster 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_target]
  if {[llength $ends] == 0} {
    break
  }
  set candidates {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] == "output"} {
        lappend candidates [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set round_swaps 0
  foreach inst [lsort -unique $candidates] {
    set master [get_property [get_cells $inst] ref_name]
    set target [other_vt $master faster]
    if {$target == ""} {
      continue
    }
    replace_cell $inst $target
    set slack [output_slack $inst min]
    if {$slack != "" && $slack < $hold_keep} {
      replace_cell $inst $master
      continue
    }
    incr faster
    incr round_swaps
  }
  puts "eco: setup round $round, [llength $ends] setup endpoints under $setup_target ps, $round_swaps swaps"
  if {$round_swaps == 0} {
    break
  }
}
puts "eco: $faster cells swapped to a faster Vt"
eco_report "Vt step after setup"

# ----------------------------------------------------------------------------
# Hold: launching flops and last drivers of failing paths to a slower Vt
# ----------------------------------------------------------------------------

set swapped 0
set refused 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $hold_target]
  if {[llength $ends] == 0} {
    break
  }
  set candidates {}
  foreach end $ends {
    lappend candidates [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    set net [get_nets -of_objects [get_property $end endpoint]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend candidates [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set round_swaps 0
  foreach inst [lsort -unique $candidates] {
    set master [get_property [get_cells $inst] ref_name]
    set target [other_vt $master slower]
    if {$target == ""} {
      continue
    }
    replace_cell $inst $target
    set slack [output_slack $inst max]
    if {$slack != "" && $slack < $setup_keep} {
      replace_cell $inst $master
      incr refused
      continue
    }
    incr swapped
    incr round_swaps
  }
  puts "eco: hold round $round, [llength $ends] hold endpoints under $hold_target ps, $round_swaps swaps"
  if {$round_swaps == 0} {
    break
  }
}
puts "eco: $swapped cells swapped to a slower Vt, $refused swaps taken back for setup"
eco_report "Vt step after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
