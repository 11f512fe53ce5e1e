# =============================================================================
# metal_eco.tcl    Metal-only ECO on the spare cells
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {step} {
  puts [format "metal eco: %-34s %6.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

if {![info exists ::env(METAL_ECO_EDITS)] || ![file readable $::env(METAL_ECO_EDITS)]} {
  utl::error FLW 970 "metal eco: no readable edit file in METAL_ECO_EDITS"
}
puts "metal eco: edits from $::env(METAL_ECO_EDITS)"

# Layers M2 to M7 for signals and M4 to M7 for the clock, as in the flow
source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# Cells and connections before the edit
# ----------------------------------------------------------------------------

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc fill_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      lappend places [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $places]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc spare_pins {} {
  set pins [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

# Every cell, spare or base, must keep its master, place and orientation.
# A metal-only change adds, moves, resizes and removes nothing.
proc check_cells {when} {
  set after [cell_places]
  set added {}
  set changed {}
  dict for {name place} $after {
    if {![dict exists $::cells_before $name]} {
      lappend added $name
    } elseif {[dict get $::cells_before $name] ne $place} {
      lappend changed "$name ([dict get $::cells_before $name] -> $place)"
    }
  }
  set removed {}
  dict for {name place} $::cells_before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  set ::cells_added [llength $added]
  puts "metal eco: $when: cells_added [llength $added], cells_removed [llength $removed], cells_changed [llength $changed]"
  set faults {}
  foreach {kind cells} [list added $added removed $removed changed $changed] {
    if {[llength $cells] > 0} {
      lappend faults "$kind [join [lrange $cells 0 9] {, }]"
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 971 "metal eco: $when, [join $faults {; }]"
  }
}

set cells_before [cell_places]
set fill_before [fill_places]
set pins_before [net_pins]
set spares_before [spare_pins]
puts "metal eco: [dict size $cells_before] cells, [llength $fill_before] fill cells,\
  [dict size $spares_before] spare pins, [dict size $pins_before] signal nets"
elapsed "database read"

# ----------------------------------------------------------------------------
# Wires that the router cannot keep
# ----------------------------------------------------------------------------

# Nets with a split end on one of their pins stop the route on DRT-1231
# (kept_wires.tcl), so they lose their wires and are routed with the edit.
source $::env(FLOW_DIR)/scripts/kept_wires.tcl
set geometry_before [block_geometry $block]
set split_nets [drop_split_wires $block]
puts "metal eco: [llength $split_nets] nets with a split end on a pin lose their wires"
elapsed "wires checked"

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# The spare gates, and a few base cells, are marked do-not-touch, and odb
# refuses to connect their pins (ODB-0370). The marks are lifted for the
# edit and put back after it.
set marked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked $inst
    $inst setDoNotTouch 0
  }
}

# The incremental global route takes only nets whose pins change inside
# its window. A net that arrives without wires (the spare ties of a
# database that was given spares after its route) is therefore taken off
# one pin before the window and joined again inside it, so that it is
# routed too.
set unrouted_nets {}
set detached {}
dict for {name pins} $pins_before {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength $pins] > 1 && [llength [$net getITerms]] > 0} {
    lappend unrouted_nets $name
    set iterm [lindex [$net getITerms] 0]
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
}

# The fill cells are taken out for the route and put back after it as they
# were, name, master, place and orientation. A new filler_placement would
# not give the base's fill again: it picks each filler's Vt from its
# neighbours, and the ECO stage swapped the Vt of cells after its fill
# (126 lines of difference on the 1.1 database).
set fill_saved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill_saved [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                          [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
global_route -start_incremental

foreach pair $detached {
  lassign $pair iterm net
  $iterm connect $net
}

source $::env(METAL_ECO_EDITS)

check_cells "after the edit"

set pins_after [net_pins]
set changed_nets {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed_nets $name
  }
}

foreach inst $marked {
  $inst setDoNotTouch 1
}

set spares_used {}
dict for {pin net} [spare_pins] {
  if {[dict get $spares_before $pin] ne $net} {
    lappend spares_used [file dirname $pin]
  }
}
set spares_used [lsort -unique $spares_used]
puts "metal eco: [llength $changed_nets] nets with changed pins, [llength $unrouted_nets] nets without wires"
puts "metal eco: [llength $spares_used] spares used: $spares_used"
if {[llength $changed_nets] == 0} {
  utl::error FLW 972 "metal eco: the edit changed no connection"
}
elapsed "edit"

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

set routed_nets [lsort -unique [concat $changed_nets $unrouted_nets]]
set destroyed 0
foreach name $routed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "metal eco: [llength $routed_nets] nets to route, $destroyed wires removed"

global_route -end_incremental
elapsed "incremental global route"

foreach name $routed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    utl::error FLW 973 "metal eco: $name has no global route"
  }
}

# The edited database is kept before the detailed route, so that a failed
# route can be taken up again in a session of its own.
write_db $::env(RESULTS_DIR)/6_0_metal_eco_edit.odb

# The detailed router would lay new tracks over the wires of every net that
# still has guides, so the guides of nets that keep their wires are put
# aside during the route and restored after it
set saved [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  if {[llength $guides] > 0} {
    dict set saved [$net getName] $guides
    $net clearGuides
  }
}
puts "metal eco: guides put aside on [dict size $saved] routed nets"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The clock trunks keep their wires, with their rule lifted for the route
# and a copy of each wire held aside (kept_wires.tcl)
set lifted_rules [lift_rules $block]
puts "metal eco: rule lifted from [llength $lifted_rules] trunk nets that keep their wires"

set route_iters    [expr {[info exists ::env(METAL_ECO_ROUTE_ITERS)] ? $::env(METAL_ECO_ROUTE_ITERS) : 8}]
set route_attempts [expr {[info exists ::env(METAL_ECO_ROUTE_ATTEMPTS)] ? $::env(METAL_ECO_ROUTE_ATTEMPTS) : 3}]
if {$route_attempts < 1} {
  utl::error FLW 982 "metal eco: no route attempt allowed (METAL_ECO_ROUTE_ATTEMPTS $route_attempts)"
}
set drc_report $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt
set log_file $::env(LOG_DIR)/6_0_metal_eco.log

proc log_size {} {
  return [expr {[file exists $::log_file] ? [file size $::log_file] : 0}]
}

# A pin that the edit did not touch can lose its access points when the
# router rips up its net to clear a marker, and the route then stops with
# DRT-1231 (runs 14 and 16). The wires of every net on that pin's cell are
# removed, their guides put back, and the route is run again. The pins are
# read from the error and from the log since the attempt began.
proc route_again {message offset} {
  set pins {}
  set text $message
  if {[file exists $::log_file]} {
    set log [open $::log_file]
    seek $log $offset
    append text "\n" [read $log]
    close $log
  }
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 978 "metal eco: DRT-1231 stopped the route, but no pin was found"
  }
  foreach pin [lsort -unique $pins] {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$::block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW 979 "metal eco: no pin found for DRT-1231 ($pin)"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $::saved [$net getName]]} {
        foreach guide [dict get $::saved [$net getName]] {
          odb::dbGuide_create $net {*}$guide
        }
        dict unset ::saved [$net getName]
      }
      lappend ::routed_nets [$net getName]
      puts "metal eco: [$net getName] routed again for $pin"
    }
  }
}

set routed 0
for {set attempt 1} {$attempt <= $route_attempts && !$routed} {incr attempt} {
  file delete -force $drc_report
  set offset [log_size]
  set failed [catch {
    detailed_route -output_drc $drc_report \
      -output_maze $::env(RESULTS_DIR)/metal_eco_maze.log \
      -droute_end_iter $route_iters -drc_report_iter_step 5 -verbose 1
  } message]
  if {!$failed} {
    set routed 1
  } elseif {[string match *DRT-1231* $message]} {
    puts "metal eco: route attempt $attempt stopped: $message"
    route_again $message $offset
    elapsed "route attempt $attempt"
  } else {
    utl::error FLW 980 "metal eco: detailed route failed: $message"
  }
}
if {!$routed} {
  utl::error FLW 981 "metal eco: DRT-1231 stopped all $route_attempts route attempts"
}

if {![file exists $drc_report]} {
  utl::error FLW 974 "metal eco: the detailed route wrote no marker report"
}
set markers 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "metal eco: detailed route ended with $markers markers, at most $route_iters iterations"
if {$markers > 0} {
  utl::error FLW 975 "metal eco: the detailed route left $markers markers ($drc_report)"
}
elapsed "detailed route"

set restored_wires [restore_rules $lifted_rules]
puts "metal eco: rule put back on [llength $lifted_rules] trunk nets, and [expr {[llength $lifted_rules] - $restored_wires}] of them keep\
  the router's wire; the others have their released wire again, with its rule records"

dict for {name guides} $saved {
  set net [$block findNet $name]
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
}

# Nets whose wire geometry differs from the start: those that the router
# was given, and others that it moved. wire_geometry leaves out the rule
# records, which the router drops from the trunks' wires.
set geometry_after [block_geometry $block]
set changed_wires {}
foreach name [lsort -unique [concat [dict keys $geometry_before] [dict keys $geometry_after]]] {
  set before [expr {[dict exists $geometry_before $name] ? [dict get $geometry_before $name] : {}}]
  set after  [expr {[dict exists $geometry_after $name] ? [dict get $geometry_after $name] : {}}]
  if {$before ne $after} {
    lappend changed_wires $name
  }
}
set moved_nets {}
foreach name $changed_wires {
  if {$name ni $routed_nets} {
    lappend moved_nets $name
  }
}

# ----------------------------------------------------------------------------
# Fill, supplies and checks
# ----------------------------------------------------------------------------

set db [ord::get_db]
foreach fill $fill_saved {
  lassign $fill name master x y orient status
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 984 "metal eco: fill cell $name could not be put back"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
check_placement

check_cells "after the route"
set fill_after [fill_places]
if {$fill_after ne $fill_before} {
  utl::error FLW 976 "metal eco: fill differs from the start\
    ([llength $fill_before] cells before, [llength $fill_after] after)"
}
if {![design_is_routed]} {
  utl::error FLW 977 "metal eco: nets left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
elapsed "fill and write"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set routed_nets [lsort -unique $routed_nets]
set rerouted [lsort -unique [concat $routed_nets $moved_nets]]
puts "metal eco: cells_added     $cells_added"
puts "metal eco: spares_used     [llength $spares_used] ([join $spares_used {, }])"
puts "metal eco: nets_rerouted   [llength $rerouted] ([llength $changed_nets] with changed pins,\
  [llength $split_nets] with a split end on a pin,\
  [expr {[llength $unrouted_nets] - [llength $split_nets]}] others without wires,\
  [llength $moved_nets] others moved by the router)"
set trunks_changed 0
foreach pair $lifted_rules {
  if {[[lindex $pair 0] getName] in $changed_wires} {
    incr trunks_changed
  }
}
puts "metal eco: wires_changed   [llength $changed_wires] nets with other geometry than at the start;\
  rule lifted from [llength $lifted_rules] trunk nets, $trunks_changed of them with other geometry,\
  [expr {[llength $lifted_rules] - $restored_wires}] without their released wire"
puts "metal eco: nets            [lrange $rerouted 0 19]"
puts "metal eco: changed wires   [lrange $changed_wires 0 39]"
puts [format "metal eco: time            %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
