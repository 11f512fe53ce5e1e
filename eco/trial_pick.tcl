# =============================================================================
# trial_pick.tcl    Load pins for the trial spare buffer
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Built tree, flow constraints and the final report's extraction at both corners
set ::clock_tree_built 1
source $::env(MRE_FLOW_SDC)
read_spef -corner slow $::env(PICK_SPEF)
read_spef -corner fast $::env(PICK_SPEF)

# ----------------------------------------------------------------------------
# Free inverter pairs
# ----------------------------------------------------------------------------

# A module offers its two INVx2 spares while both still have their input
# on the module's tie-low net and an open output
proc free_pair {module} {
  set pair {}
  foreach index {1 2} {
    set inst [$::block findInst ${module}_inv_$index]
    if {$inst eq "NULL"} {
      return {}
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getName] ne "${module}_zero" || [[$inst findITerm Y] getNet] ne "NULL"} {
      return {}
    }
    lappend pair $inst
  }
  return $pair
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set modules {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_m\d+)_inv_1$} [$inst getName] -> module] && [llength [free_pair $module]] == 2} {
    lappend modules [list $module {*}[centre $inst]]
  }
}
puts "trial pick: [llength $modules] modules with a free inverter pair"

# ----------------------------------------------------------------------------
# Candidate load pins
# ----------------------------------------------------------------------------

# Flop data pins on signal nets of two or more loads, driven by a cell,
# whose setup slack is over 200 ps and hold slack over 50 ps. Slack is the
# worst of both corners, which is SS for setup. Clock nets are excluded by
# their type, and scan, reset and test nets by the words below in the
# net's or the flop's name (the BIST and TAP registers).
set setup_floor 200
set hold_floor 50
set excluded {*scan* *rst* *reset* *test* *bist* *tck* *tms* *tdi* *tdo* *trst* *clk* *clock*}

proc excluded_name {name} {
  foreach pattern $::excluded {
    if {[string match -nocase $pattern $name]} {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[excluded_name [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [excluded_name [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || [llength [$net getBTerms]] > 0 || $loads < 2} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || $setup < $setup_floor || $hold < $hold_floor} {
    continue
  }
  lassign [centre $inst] flop_x flop_y
  set best ""
  set best_distance 0
  foreach module $modules {
    lassign $module name x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lappend candidates [list [expr {double($best_distance) / $dbu}] [$inst getName] [$net getName] $loads $setup $hold $best]
}

# Nearest to a free pair first
set candidates [lsort -real -index 0 $candidates]
puts "trial pick: [llength $candidates] candidate data pins"
puts [format "%-9s %-60s %-50s %5s %9s %9s %s" distance flop net loads setup hold module]
foreach candidate [lrange $candidates 0 19] {
  lassign $candidate distance flop net loads setup hold module
  puts [format "%7.2f um %-60s %-50s %5d %9.1f %9.1f %s" $distance $flop $net $loads $setup $hold $module]
}
