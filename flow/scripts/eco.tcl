# =============================================================================
# eco.tcl    Timing ECO on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

source $::env(FLOW_DIR)/scripts/join_marked.tcl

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
# global route. The detailed router takes them from here too.
source $::env(FASTROUTE_TCL)

proc worst_slack {path_delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold is read at both corners: at the slow one the clock's insertion
# delay is larger, and run 15's worst hold misses were there (scan_in to
# the first flop of a chain on a late branch).
proc eco_report {when} {
  set setup [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set line [format "eco: %-20s setup %7.2f ps on %3d endpoints" \
    $when [worst_slack max slow] [llength $setup]]
  foreach scene {slow fast} {
    set hold [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    append line [format ", hold %s %7.2f ps on %3d" $scene [worst_slack min $scene] [llength $hold]]
  }
  puts $line
}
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
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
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
foreach inst [concat $changed $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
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
puts "eco: [llength $neighbours] cells beside them, [dict size $touched] nets to route again, $destroyed wires removed"

global_route -end_incremental
elapsed "incremental global route"

# The global router keeps the guides of the nets that it did not route
# again. The detailed router would assign tracks to those nets as well and
# lay the new tracks over their old wires, so only nets without wires keep
# their guides.
set saved [dict create]
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if {[llength $guides] > 0} {
      dict set saved [$net getName] $guides
      $net clearGuides
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
puts "eco: guides cleared on [dict size $saved] routed nets, $unrouted nets to route, [llength $unguided] without guides"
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
# Detailed routing, fill and supplies
# ----------------------------------------------------------------------------

# A pin of a net that was not touched can still lose its access points
# (DRT-1231), when the router rips up that net to clear a marker. The wires of every net on that pin's cell are then removed,
# their guides put back, and the route is run again. The log is read from
# where the failed attempt began, and from the error itself.
set ::log_offset 0
proc log_size {} {
  if {![file exists $::env(LOG_DIR)/6_0_eco.log]} {
    return 0
  }
  return [file size $::env(LOG_DIR)/6_0_eco.log]
}
proc route_again_nets {message} {
  set pins {}
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin]} {
    lappend pins $pin
  }
  if {[file exists $::env(LOG_DIR)/6_0_eco.log]} {
    set log [open $::env(LOG_DIR)/6_0_eco.log]
    seek $log $::log_offset
    while {[gets $log line] >= 0} {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $log
  }
  if {[llength $pins] == 0} {
    utl::error FLW 942 "DRT-1231 stopped the route, but no pin was found in the log"
  }
  foreach pin [lsort -unique $pins] {
    set iterm [$::block findITerm [string map {\\ ""} $pin]]
    if {$iterm == "NULL"} {
      set iterm [$::block findITerm $pin]
    }
    if {$iterm == "NULL"} {
      utl::error FLW 943 "no pin found for DRT-1231 ($pin)"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $::saved [$net getName]]} {
        foreach guide [dict get $::saved [$net getName]] {
          odb::dbGuide_create $net {*}$guide
        }
        dict unset ::saved [$net getName]
      }
      puts "eco: [$net getName] routed again for $pin"
    }
  }
}

# Markers that the last detailed route left, from its report
proc route_markers {} {
  set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 944 "the detailed route wrote no marker report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

proc eco_detailed_route {iterations} {
  file delete -force $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1
}

# The incremental route may stop on DRT-1231 or end with markers, since
# the nets that keep their wires have no guides and cannot be moved out of
# a new wire's way (seen on a small block). In run 16 it stopped on
# DRT-1231 in all three attempts, each at another untouched flop pin, and
# the full route that followed in the same session stalled at 6,654
# markers, while a full route in a session of its own ended clean on the
# small block. So by default every wire is removed, every guide put back,
# and the whole block is routed again on the updated global route, which
# costs one full detailed route but leaves no stale wire. With
# ECO_ROUTE_ATTEMPTS above zero, the incremental route is tried first.
set max_attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 0}]
set route_iters  [expr {[info exists ::env(ECO_ROUTE_ITERS)] ? $::env(ECO_ROUTE_ITERS) : 16}]
set clean 0
for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
  set ::log_offset [log_size]
  set failed [catch {eco_detailed_route $route_iters} message]
  if {!$failed} {
    set markers [route_markers]
    puts "eco: incremental route attempt $attempt ended with $markers markers"
    set clean [expr {$markers == 0}]
    break
  }
  puts "eco: incremental route attempt $attempt stopped: $message"
  if {![string match *DRT-1231* $message]} {
    break
  }
  route_again_nets $message
  elapsed "incremental route attempt $attempt"
}

if {!$clean} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {[dict exists $saved [$net getName]]} {
      foreach guide [dict get $saved [$net getName]] {
        odb::dbGuide_create $net {*}$guide
      }
    }
  }
  set saved [dict create]
  puts "eco: full detailed route on the global route, $destroyed wires removed"
  elapsed "wires removed"
  eco_detailed_route 64
  set markers [route_markers]
  puts "eco: full detailed route ended with $markers markers"
  if {$markers > 0} {
    utl::error FLW 945 "the ECO's detailed route left $markers markers"
  }
}
elapsed "detailed route"

# The platform has no antenna diode, so a violation can only be reported
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 941 "the ECO left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
elapsed "fill and write"

# ----------------------------------------------------------------------------
# Slack after the ECO
# ----------------------------------------------------------------------------

# Extracted with the sign-off tool's via resistances, after the database is
# written, so that the flow's own final report keeps the platform's values
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
eco_report "after"
report_checks -path_delay max -scenes slow -fields {fanout}
report_checks -path_delay min -scenes fast -fields {fanout}
elapsed "extraction"
