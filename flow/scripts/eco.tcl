# =============================================================================
# eco.tcl    Timing ECO on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

source $::env(FLOW_DIR)/scripts/join_marked.tcl
source $::env(FLOW_DIR)/scripts/kept_wires.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

proc elapsed {step} {
  puts [format "eco: %-28s %6.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Constraints and sign-off parasitics
# ----------------------------------------------------------------------------

# The built tree's constraints, as after the clock tree stage, and the
# sign-off tool's own extraction of the same database for each corner
set ::clock_tree_built 1
source $::env(MRE_FLOW_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Layers M2 to M7 for signals and M4 to M7 for the clock, as in the flow's
# global route
source $::env(FASTROUTE_TCL)

source $::env(FLOW_DIR)/scripts/eco_report.tcl
eco_report "before"
elapsed "constraints and parasitics"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Scan chain ends near the port registers' mean clock arrival, ahead of the
# repairs, so that the new scan links get their slew and hold repair
source $::env(FLOW_DIR)/scripts/scan_ends.tcl
set scan_end_nets [move_scan_ends [concat $ingress_inputs [get_ports egr_ready]]]
elapsed "scan chain ends"

# Rebuffering the egr_ready input buffer fails (RSZ-0075) and the repair
# then crashes, so that net is kept as it is.
set ready_net [[$block findBTerm egr_ready] getNet]
set kept [list $ready_net]
foreach iterm [$ready_net getITerms] {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
      lappend kept [$pin getNet]
    }
  }
}
foreach net $kept {
  $net setDoNotTouch 1
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]
set slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]

# Slew and capacitance on sign-off's parasitics first: run 15 ended with 8
# pins over the slew limit at SS that the placement estimate had under it.
# New nets are estimated from placement until they are routed (EST-0027).
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
report_check_types -max_slew -max_capacitance -violators
eco_report "after design repair"
elapsed "design repair"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
eco_report "after setup repair"
elapsed "setup repair"

# The platform's *xp* pattern bars the HB delay cells. They are freed for
# hold repair alone, as in the clock tree stage.
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells

# Paths from the input ports are repaired with ECO_PORT_HOLD_MARGIN ps more
# hold margin, by a lower minimum input delay for this repair alone. The Vt
# step after the route mends a flop path by swapping its launching flop,
# and a port path has none: in run 30 the route took 4.9 ps from the path
# of scan_in[2] into the SI of its chain's first flop, and the Vt step left
# it at -1.8 ps at FF. Earlier routes took up to 12.8 ps from flop paths.
set port_margin [expr {[info exists ::env(ECO_PORT_HOLD_MARGIN)] ? $::env(ECO_PORT_HOLD_MARGIN) : 10}]
set clk_inputs  [concat $ingress_inputs [get_ports egr_ready] $test_inputs [get_ports rst_n]]
set tck_inputs  [get_ports {trst_n tms tdi}]
set_input_delay {*}$clk_outside -min [expr {-$port_margin}] $clk_inputs
set_input_delay {*}$tck_outside -min [expr {-$port_margin}] $tck_inputs

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_input_delay {*}$tck_outside -min 0 $tck_inputs
set_dont_use $delay_cells
foreach net $kept {
  $net setDoNotTouch 0
}
eco_report "after hold repair"
elapsed "hold repair"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells may move. A cell swapped to another Vt of the
# same size keeps its place.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement -max_displacement 100
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] != [$inst getLocation]} {
    incr moved
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]
puts "eco: [llength $changed] new, resized or moved cells ($moved moved)"
elapsed "legalization"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Every net on a changed cell is routed again, and so is every net on the
# cells beside it, whose old wires may end on access points that the new
# cell now covers. The reach spans one row above and below and 1 um to
# each side: in run 14, with the cells of the same row within 0.5 um only,
# an untouched scan-enable pin lost its access points (DRT-1231).
set reach_x [expr {int(1.0 * $dbu)}]
set reach_y [expr {int(0.27 * $dbu)}]
set bin [expr {2 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins "$x $y" $inst
    }
  }
}

set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $reach_x}]
  set x_max [expr {[$box xMax] + $reach_x}]
  set y_min [expr {[$box yMin] - $reach_y}]
  set y_max [expr {[$box yMax] + $reach_y}]
  for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
    for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
      if {![dict exists $bins "$x $y"]} {
        continue
      }
      foreach other [dict get $bins "$x $y"] {
        set other_box [$other getBBox]
        if {[$other_box xMin] <= $x_max && [$other_box xMax] >= $x_min
            && [$other_box yMin] <= $y_max && [$other_box yMax] >= $y_min
            && [[$other getMaster] isCore]} {
          lappend neighbours $other
        }
      }
    }
  }
}
set neighbours [lsort -unique $neighbours]

set touched [dict create]
foreach net $scan_end_nets {
  dict set touched [$net getName] $net
}
foreach inst [concat $changed $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# So is every net whose kept wire runs over a changed cell on M1 or M2
# (kept_wires.tcl), which would block that cell's pins
set crossing 0
foreach net [wires_over_cells $block $changed] {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr crossing
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $neighbours] cells beside them, $crossing more nets whose wires cross a changed cell, [dict size $touched] nets to route again, $destroyed wires removed"

global_route -end_incremental
elapsed "incremental global route"

# The edited database keeps every net's guides. The route session decides
# which of them the detailed router reads.
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] != "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
puts "eco: $unrouted nets to route, [llength $unguided] without guides"
if {[llength $unguided] > 0} {
  utl::error FLW 940 "nets to route without guides: [lrange $unguided 0 9]"
}

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------

# Cells on failing setup paths go to a faster Vt of the same size (RVT to
# LVT, LVT to SLVT), and the launching flops and last drivers of failing
# hold paths to a slower one. A swap keeps the footprint and pins, so it
# needs no routing, and it is taken back where the other check loses its
# margin on the cell's output: hold_keep ps at the fast corner for a setup
# swap, setup_keep ps at the slow corner for a hold swap.
set setup_keep [expr {[info exists ::env(ECO_SETUP_KEEP)] ? $::env(ECO_SETUP_KEEP) : 20}]
set hold_keep  [expr {[info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : 5}]

source $::env(FLOW_DIR)/scripts/vt_procs.tcl

proc swap_round {inst direction check keep} {
  set master [get_property [get_cells $inst] ref_name]
  set target [other_vt $master $direction]
  if {$target == ""} {
    return 0
  }
  replace_cell $inst $target
  set slack [output_slack $inst $check]
  if {$slack != "" && $slack < $keep} {
    replace_cell $inst $master
    return 0
  }
  return 1
}

set faster 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0]
  set candidates {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] == "output"} {
        lappend candidates [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set swaps 0
  foreach inst [lsort -unique $candidates] {
    incr swaps [swap_round $inst faster min $hold_keep]
  }
  incr faster $swaps
  if {$swaps == 0} {
    break
  }
}

set slower 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0]
  set candidates {}
  foreach end $ends {
    lappend candidates [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    set net [get_nets -of_objects [get_property $end endpoint]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend candidates [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set swaps 0
  foreach inst [lsort -unique $candidates] {
    incr swaps [swap_round $inst slower max $setup_keep]
  }
  incr slower $swaps
  if {$swaps == 0} {
    break
  }
}
puts "eco: $faster cells to a faster Vt, $slower to a slower Vt"
eco_report "after Vt swaps"
elapsed "Vt swaps"

# ----------------------------------------------------------------------------
# Edited database
# ----------------------------------------------------------------------------

# The detailed route runs in sessions of its own from this database
# (eco_route.tcl), so that a failed route leaves the edits intact.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_edited.odb
elapsed "edited database written"
