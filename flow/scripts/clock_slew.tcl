# =============================================================================
# clock_slew.tcl    Slew at the register clock pins after the clock tree
# =============================================================================

# Worst slew at every flip-flop clock pin of the tree stage's database, at
# the slow corner with the built tree's constraints and placement
# parasitics, and the count over 60, 80 and 100 ps (make clock-slew). It
# reads the tree stage only, before routing, so it ranks trees; it is not
# sign-off's clocks check, which judges the routed block at TT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(MRE_FLOW_SDC)
estimate_parasitics -placement
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {![string match *DFF* $ref] && ![string match SDF* $ref]} continue
  set slew [get_property $pin slew_max]
  lappend rows [list $slew [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clock slew: [llength $rows] register clock pins, worst [lrange $rows 0 4]"
foreach limit {60 80 100} {
  set over 0
  foreach r $rows { if {[lindex $r 0] > $limit} { incr over } }
  puts "clock slew: $over pins over $limit ps at the slow corner"
}
