# =============================================================================
# cts_repair.tcl    Macro clocks, built-tree constraints and repair
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stock legalization command back
rename ::detailed_placement {}
rename ::dpl_detailed_placement ::detailed_placement

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port at the top of a chain of tree buffers, or nothing where the chain
# passes a clock gate or any other cell
proc buffered_from_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# ----------------------------------------------------------------------------
# Leaf nets of the register tree
# ----------------------------------------------------------------------------

# A leaf net is a tree buffer's output with flip-flop clock pins on it. Leaves
# behind a clock gate carry the gate's delay and are not used for macros.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves [list $net [buffered_from_port $net] {*}[centre_of [$inst getBBox]]]
  }
}
puts "cts: [llength $leaves] leaf nets with flip-flops"

# ----------------------------------------------------------------------------
# Macro clock pins on the nearest leaf
# ----------------------------------------------------------------------------

set farthest 0.0
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_count 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set port [[lindex [[$block findNet $net_name] getBTerms] 0] getName]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre_of [$iterm getBBox]] x y

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root != $port} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 930 "no leaf of the $port tree for $inst_name/$pin_name"
  }

  # Each macro clock pin takes 25 fF, five times a typical leaf's load, so
  # it gets a buffer of its own beside the leaf buffer, fed from the same
  # net. In run 12 two pins on one leaf slowed its flops to 73 ps of slew.
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$macro_count"]
  set macro_net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_count
  set distance_um [expr {double($best_distance) / $dbu}]
  set farthest [expr {max($farthest, $distance_um)}]
  puts [format "cts: %-60s %-5s on %-24s %6.1f um from its buffer" $inst_name $pin_name [$best getName] $distance_um]
}
puts [format "cts: farthest macro clock pin %.1f um from its leaf buffer" $farthest]

# ----------------------------------------------------------------------------
# Long nets from tree buffers to flip-flops
# ----------------------------------------------------------------------------

# The builder leaves some nets of gated branches driving flops across the
# die: in run 16 the u_header.entry[*].template_clock branches had 18 nets
# whose BUFx12 drove 4 to 6 flops spread over 98 to 137 um, and their
# clock pins reached 146.5 ps of slew at TT against 60 ps. Each flop pin
# of a net that spans split_span_um or more goes to a new leaf buffer at
# the centre of its cluster (pins within cluster_um of the cluster's
# first pin), fed from that net.
proc is_flop_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match *DFF* $master] || [string match SDF* $master])}]
}

set split_span_um 60.0
set cluster_um 20.0
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_count 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set flop_pins {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_flop_clock $iterm]} {
      lappend flop_pins [list $iterm $x $y]
    }
  }
  if {$driver == "" || ![string match clkbuf* [$driver getName]] || [llength $flop_pins] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {$span < $split_span_um} {
    continue
  }
  incr split_nets
  set first_split $split_count
  set remaining $flop_pins
  while {[llength $remaining] > 0} {
    lassign [lindex $remaining 0] seed seed_x seed_y
    set cluster {}
    set rest {}
    foreach pin $remaining {
      lassign $pin iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_um * $dbu} {
        lappend cluster $pin
      } else {
        lappend rest $pin
      }
    }
    set remaining $rest
    set sum_x 0
    set sum_y 0
    foreach pin $cluster {
      incr sum_x [lindex $pin 1]
      incr sum_y [lindex $pin 2]
    }
    set buffer [odb::dbInst_create $block $split_master "clkbuf_split_$split_count"]
    set split_net [odb::dbNet_create $block "clknet_split_$split_count"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach pin $cluster {
      [lindex $pin 0] connect $split_net
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
  puts [format "cts: %-60s %6.1f um, %2d flops on %d new leaf buffers" [$net getName] $span [llength $flop_pins] [expr {$split_count - $first_split}]]
}
puts "cts: $split_nets long flop nets split onto $split_count leaf buffers"

# ----------------------------------------------------------------------------
# Constraints of the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, so the
# committed constraints are read again now. SDC_FILE is no longer set here.
# The clock gates' lead before the tree is an ideal latency on pins, which
# OpenSTA would keep on a propagated clock, so it is removed first.
unset_clock_latency [all_registers -clock_pins]
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set ::clock_tree_built 1
source $::env(MRE_FLOW_SDC)
estimate_parasitics -placement

# Slack before repair
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_tns -max
report_tns -min

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
repair_timing_helper -setup

# The platform's *xp* pattern bars the HB delay cells. They are freed for
# hold repair alone, because one HB4xp67 gives about 47 ps at the fast
# corner where a scan link would otherwise take a chain of BUFx2.
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
set cells_before [llength [$block getInsts]]
repair_timing_helper -hold
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
set_dont_use $delay_cells

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Repair buffers can land over the macros, as at placement
detailed_placement -max_displacement 100
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# The builder's own rules are off, because repair on them can stop with
# ODB-0445, so the trunk nets get double spacing only now that repair is
# done. Only the long upper trunk gets the rule: in run 15 all 788
# non-leaf nets carried it, and detailed routing took twice run 12's time
# with 33% more first-pass markers. A net whose pins span 40 um or more
# (half perimeter of the box of their cells' centres) is a trunk net across the channels, where
# coupling to long signal wires is largest.
set trunk_span_um 40.0
set dbu [$block getDbUnitsPerMicron]
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *1}
set trunk_nets 0
set short_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] != "CLOCK" || [string match clknet_leaf_* $name] || [string match clknet_macro_* $name]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} {
    continue
  }
  # A net that drives flops is a leaf, whatever its name
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[is_flop_clock $iterm]} {
      set drives_flops 1
    }
  }
  if {$drives_flops} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {$span < $trunk_span_um} {
    incr short_nets
    continue
  }
  assign_ndr -ndr clock_trunk -net $name
  incr trunk_nets
}
puts "cts: $short_nets non-leaf clock nets under $trunk_span_um um keep the default rule"
puts "cts: double spacing on $trunk_nets trunk nets"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -scenes slow -fields {fanout}
report_checks -path_delay min -scenes fast -fields {fanout}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
