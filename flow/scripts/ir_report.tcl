# =============================================================================
# ir_report.tcl    Static IR drop at 1.25 times the workload, two countings
# =============================================================================

set scale      [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.25}]
set bar_pct    3.0
set supply     0.70
set table      $::env(POWER_TABLE)
set odb_file   [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set out_dir    $::env(IR_OUT)

foreach file [list $table $odb_file $::env(LIMITS)] {
  if {![file exists $file]} {
    error "ir report: $file missing"
  }
}
file mkdir $out_dir

read_db $odb_file

# No Liberty is read. With a Liberty cell behind an instance, the solver adds
# the timer's own power estimate (4.3 W at default activity) to the power set
# here. The command units are set instead, and only the layer and via lines of
# the platform's setRC.tcl are run, because set_wire_rc needs Liberty units.
set_cmd_units -time ps -capacitance fF -resistance kohm -distance um
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[string match "set_layer_rc *" $line]} {
    eval $line
  }
}
close $stream
source $::env(FLOW_DIR)/scripts/final_rc.tcl

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/macro_power.tcl
read_macro_power

# The table names instances without the escapes that the database keeps
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}

# Each row keeps the database name, the table power and, for a macro, its
# specified figure, so that both countings can be set from it
set stream [open $table]
gets $stream header
if {$header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "ir report: unexpected header in $table: $header"
}
set rows {}
set macro_rows 0
set table_total 0.0
set macro_table_total 0.0
set macro_specified_total 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![info exists by_name($name)]} {
    error "ir report: $name of the power table is not in the database"
  }
  if {![string is double -strict $watts]} {
    error "ir report: unreadable power in $table: $line"
  }
  set specified ""
  if {[info exists macro_mw($cell)]} {
    set specified [expr {$macro_mw($cell) * 1e-3}]
    set macro_table_total [expr {$macro_table_total + $watts}]
    set macro_specified_total [expr {$macro_specified_total + $specified}]
    incr macro_rows
  }
  lappend rows [list [$by_name($name) getName] $watts $specified]
  set table_total [expr {$table_total + $watts}]
}
close $stream
set count [llength $rows]
if {$count == 0} {
  error "ir report: $table holds no instance"
}

# A macro without its row would drop out of both countings
set macro_count 0
foreach inst [$block getInsts] {
  if {[info exists macro_mw([[$inst getMaster] getName])]} {
    incr macro_count
  }
}
if {$macro_count == 0 || $macro_rows != $macro_count} {
  error "ir report: $table holds $macro_rows of the $macro_count macros with a \[power.macro_mw\] figure"
}
puts [format "ir report: %d instances, %.1f mW in the table (macros %.1f mW), specified macro figures %.1f mW" \
  $count [expr {$table_total * 1e3}] [expr {$macro_table_total * 1e3}] [expr {$macro_specified_total * 1e3}]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Three M9 straps of the net cross three M8 straps under each 16 um pad, and
# each crossing is fed. IR_FEEDS can name another list of the same form.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
if {[info exists ::env(IR_FEEDS)]} {
  set feed_file $::env(IR_FEEDS)
} else {
  set feed_file $out_dir/feeds.csv
  exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/scripts/bumps.py --width $die_width --height $die_height \
    --output $out_dir/bumps.csv --feeds $feed_file
}

set strap_width 1.6
foreach net {VDD VSS} {
  set feeds($net) 0
  set bumps($net) {}
}
set in [open $feed_file]
while {[gets $in line] >= 0} {
  lassign [split $line ,] net bump_x bump_y x y
  if {![info exists feeds($net)]} {
    continue
  }
  if {![info exists source($net)]} {
    set source($net) [open $out_dir/$net.vsrc w]
  }
  set volts [expr {$net == "VDD" ? $supply : 0.0}]
  puts $source($net) "$x,$y,$strap_width,$volts"
  incr feeds($net)
  if {"$bump_x $bump_y" ni $bumps($net)} {
    lappend bumps($net) "$bump_x $bump_y"
  }
}
close $in
foreach net {VDD VSS} {
  if {$feeds($net) == 0} {
    error "ir report: $feed_file has no feed point of $net"
  }
  close $source($net)
}

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Nearest macro to a point, as a phrase for the report
proc macro_near {x y} {
  global macros
  set best ""
  set best_distance 1e9
  foreach macro $macros {
    lassign $macro name x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0.0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0.0, $y - $y2)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set best [string map {\\ {}} $best]
  if {$best_distance == 0.0} {
    return "over $best"
  }
  return [format "%.1f um from %s" $best_distance $best]
}

# The specified counting puts each macro at its [power.macro_mw] figure in
# place of its Liberty power, as the specification counts the workload. The
# added counting takes the Liberty power plus that figure, as the signoff
# power check does. Every rail of both must meet the bar.
set countings {specified added}
set failed 0
foreach counting $countings {
  file mkdir $out_dir/$counting
  set total 0.0
  set macro_total 0.0
  array unset loaded
  foreach row $rows {
    lassign $row name watts specified
    if {$specified != ""} {
      set watts [expr {$counting == "added" ? $watts + $specified : $specified}]
      set macro_total [expr {$macro_total + $scale * $watts}]
    }
    set watts [expr {$scale * $watts}]
    set_pdnsim_inst_power -inst $name -power $watts
    if {$watts > 0.0} {
      set loaded($name) $watts
    }
    set total [expr {$total + $watts}]
  }
  set power($counting) [list $total $macro_total]
  puts [format "ir report: %s counting, %.1f mW at %.2f times the window's power (macros %.1f mW)" \
    $counting [expr {$total * 1e3}] $scale [expr {$macro_total * 1e3}]]

  foreach {net volts} [list VDD $supply VSS 0.0] {
    set voltage_file $out_dir/$counting/$net.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $voltage_file \
      -error_file $out_dir/$counting/$net.rpt
    if {![file exists $voltage_file]} {
      error "ir report: analyze_power_grid wrote no $voltage_file"
    }

    # Worst drop over every instance pin of the net, then the worst loads
    set in [open $voltage_file]
    gets $in
    set worst -1.0
    set pins 0
    set sum 0.0
    array unset inst_drop
    while {[gets $in line] >= 0} {
      lassign [split $line ,] inst terminal layer x y voltage
      set drop [expr {abs($volts - $voltage)}]
      set sum [expr {$sum + $drop}]
      incr pins
      if {$drop > $worst} {
        set worst $drop
        set worst_x $x
        set worst_y $y
      }
      if {[info exists loaded($inst)] && (![info exists inst_drop($inst)] || $drop > [lindex $inst_drop($inst) 0])} {
        set inst_drop($inst) [list $drop $x $y $loaded($inst)]
      }
    }
    close $in
    if {$pins == 0} {
      error "ir report: $voltage_file holds no pin voltage"
    }
    set ranked {}
    foreach inst [array names inst_drop] {
      lappend ranked [concat [list $inst] $inst_drop($inst)]
    }
    set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 9]

    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct > $bar_pct ? "FAIL" : "pass"}]
    if {$pct > $bar_pct} {
      incr failed
    }
    puts [format "ir report: %s %s worst drop %.1f mV, %.2f%% of %.2f V, %s (bar %.1f%%), at (%.2f, %.2f) %s" \
      $counting $net [expr {$worst * 1e3}] $pct $supply $verdict $bar_pct $worst_x $worst_y [macro_near $worst_x $worst_y]]
    set result($counting,$net) [list $worst $pct [expr {$sum / $pins}] $worst_x $worst_y $verdict $ranked]
  }
}

# Hand-off counting of each rail, whose voltages the picture shows
foreach net {VDD VSS} {
  set handoff($net) [lindex $countings 0]
  foreach counting $countings {
    if {[lindex $result($counting,$net) 0] > [lindex $result($handoff($net),$net) 0]} {
      set handoff($net) $counting
    }
  }
  file copy -force $out_dir/$handoff($net)/$net.voltage.csv $out_dir/$net.voltage.csv
  lassign $result($handoff($net),$net) worst pct
  puts [format "ir report: hand-off %s %.1f mV, %.2f%% (%s counting)" $net [expr {$worst * 1e3}] $pct $handoff($net)]
}

# ----------------------------------------------------------------------------
# Report and picture
# ----------------------------------------------------------------------------

# Paths inside the project are given from its root
set root [file dirname $::env(FLOW_DIR)]
proc project_path {path} {
  global root
  if {[string first $root/ $path] == 0} {
    return [string range $path [string length $root/] end]
  }
  return $path
}

set meaning(specified) "specified figure in place of its Liberty power"
set meaning(added)     "Liberty power plus its specified figure"

set out [open $out_dir/ir_report.txt w]
puts $out "Static IR drop of mre at [format %.2f $scale] times the workload power"
puts $out "Written by flow/scripts/ir_report.tcl (make ir-report)."
puts $out ""
puts $out [format "%-14s %s" "Database" [project_path $odb_file]]
puts $out [format "%-14s %s (%d instances, %.1f mW, macros %.1f mW)" "Power table" [project_path $table] $count \
  [expr {$table_total * 1e3}] [expr {$macro_table_total * 1e3}]]
puts $out [format "%-14s %.2f times each cell's table power, with each macro counted two ways" "Power" $scale]
puts $out [format "%-14s %d VDD and %d VSS points on the M9 straps under %d VDD and %d VSS bumps" \
  "Feed points" $feeds(VDD) $feeds(VSS) [llength $bumps(VDD)] [llength $bumps(VSS)]]
puts $out [format "%-14s %s" "Solve" \
  "analyze_power_grid on the routed grid, platform resistances, M8 and M9 from final_rc.tcl"]
puts $out [format "%-14s %.1f%% of %.2f V on each rail in each counting" "Bar" $bar_pct $supply]
puts $out ""
puts $out [format "%-10s %10s %12s  %s" Counting "Power (mW)" "Macros (mW)" "Each macro at"]
foreach counting $countings {
  lassign $power($counting) total macro_total
  puts $out [format "%-10s %10.1f %12.1f  %s" $counting [expr {$total * 1e3}] [expr {$macro_total * 1e3}] \
    $meaning($counting)]
}
puts $out ""
puts $out [format "%-10s %-5s %10s %8s %10s %-18s %-7s %s" Counting Rail "Worst (mV)" "Percent" "Mean (mV)" \
  "At (um)" Result "Nearest macro"]
foreach counting $countings {
  foreach net {VDD VSS} {
    lassign $result($counting,$net) worst pct mean x y verdict
    puts $out [format "%-10s %-5s %10.1f %7.2f%% %10.2f %-18s %-7s %s" $counting $net [expr {$worst * 1e3}] $pct \
      [expr {$mean * 1e3}] [format "(%.1f, %.1f)" $x $y] $verdict [macro_near $x $y]]
  }
}
puts $out ""
puts $out "Hand-off figure: the larger drop of each rail over both countings"
puts $out [format "%-5s %10s %8s %-10s %10s" Rail "Worst (mV)" "Percent" Counting "Power (mW)"]
foreach net {VDD VSS} {
  lassign $result($handoff($net),$net) worst pct
  puts $out [format "%-5s %10.1f %7.2f%% %-10s %10.1f" $net [expr {$worst * 1e3}] $pct $handoff($net) \
    [expr {[lindex $power($handoff($net)) 0] * 1e3}]]
}
foreach net {VDD VSS} {
  puts $out ""
  puts $out "Worst loads on $net, $handoff($net) counting"
  puts $out [format "  %9s %-18s %10s  %s" "Drop (mV)" "At (um)" "Power (uW)" "Instance"]
  foreach row [lindex $result($handoff($net),$net) 6] {
    lassign $row inst drop px py watts
    puts $out [format "  %9.2f %-18s %10.3f  %s" [expr {$drop * 1e3}] [format "(%.1f, %.1f)" $px $py] \
      [expr {$watts * 1e6}] [string map {\\ {}} $inst]]
  }
}
puts $out ""
puts $out "Result: [expr {$failed ? "FAIL" : "PASS"}]"
close $out

set boxes [open $out_dir/macros.txt w]
puts $boxes [format "die 0 0 %.3f %.3f" $die_width $die_height]
foreach macro $macros {
  puts $boxes [format "macro %.3f %.3f %.3f %.3f" {*}[lrange $macro 1 end]]
}
close $boxes
if {[catch {exec -ignorestderr klayout -zz -r $::env(FLOW_DIR)/scripts/ir_picture.py -rd folder=$out_dir \
      -rd feeds=$feed_file -rd supply=$supply -rd bar=$bar_pct \
      -rd counting_VDD=$handoff(VDD) -rd counting_VSS=$handoff(VSS)} message]} {
  puts "ir report: picture not drawn: $message"
  incr failed
}

if {$failed} {
  puts "ir report: FAIL"
  exit 1
}
puts "ir report: PASS"
