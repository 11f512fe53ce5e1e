# =============================================================================
# pdn.tcl    Power grid from the M1 rails to the M9 bump mesh
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

set bump_file $::env(OBJECTS_DIR)/mre_bumps.csv
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/scripts/bumps.py \
  --width $die_width --height $die_height --output $bump_file
set vdd_columns {}
set vdd_rows {}
set stream [open $bump_file]
while {[gets $stream line] >= 0} {
  lassign [split $line ,] net x y
  if {$net == "VDD"} {
    lappend vdd_columns $x
    lappend vdd_rows $y
  }
}
close $stream
set vdd_columns [lsort -real -unique $vdd_columns]
set vdd_rows [lsort -real -unique $vdd_rows]
set bump_pitch 50.0

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 to M7 straps stand in pairs far apart, so the buses keep their tracks
set m5_offset 0.300
set m5_pitch 10.8
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# The M1 and M2 rails reach M5 only where a strap pair crosses their row.
# A row that ends beside a macro is therefore fed from one side only, from
# the last pair before its end. In run 16 the rows at the west end of the
# east payload channel ran 10.5 um from their end to the first pair, and
# the worst VDD drop of the block lay there (signoff ir 2.68%); the worst
# VSS drop lay at the east end of the node channel, 10.4 um from a pair.
# Each row end whose nearest pair inside the row lies more than a quarter
# pitch away gets a pair of its own, 0.6 um inside the end, so that no
# rail hangs more than 2.7 um beyond a strap. The pair stays clear of the
# macro's pin edge and its halo.
set m5_reach [expr {$m5_pitch / 4}]
set m5_inset 0.6
set m5_pair 0.312
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set edge_straps {}
foreach span [lsort -unique $row_ends] {
  lassign $span left right
  # pair k covers [core_left + offset - 0.06 + pitch*k, ... + m5_pair]
  set first [expr {int(ceil(($left - $core_left - $m5_offset + 0.060) / $m5_pitch - 1e-9))}]
  set last [expr {int(floor(($right - $core_left - $m5_offset + 0.060 - $m5_pair) / $m5_pitch + 1e-9))}]
  set first_x [expr {$core_left + $m5_offset - 0.060 + $m5_pitch * $first}]
  set last_x [expr {$core_left + $m5_offset - 0.060 + $m5_pitch * $last + $m5_pair}]
  if {$first > $last || $first_x - $left > $m5_reach} {
    lappend edge_straps [expr {$left + $m5_inset}]
  }
  if {$first > $last || $right - $last_x > $m5_reach} {
    lappend edge_straps [expr {$right - $m5_inset - $m5_pair}]
  }
}
foreach x [lsort -real -unique $edge_straps] {
  # the offset is the centre of the VDD strap from the core's west edge
  set offset [expr {$x + 0.060 - $core_left}]
  utl::info FLW 950 [format "M5 pair at the row end %.3f um (offset %.3f um)" $x $offset]
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch \
    -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.000

# M8 and M9 carry power only. Each net has a strap every seventh of the bump
# pitch, so three straps of a net lie under each of its 16 um pads and VSS
# falls half a bump pitch after VDD.
set mesh_pitch [expr {$bump_pitch / 7}]
set mesh_spacing [expr {$mesh_pitch / 2 - 1.6}]
set row [expr {[lindex $vdd_rows 0] - $core_bottom}]
set column [expr {[lindex $vdd_columns 0] - $core_left}]
set row [expr {$row - $mesh_pitch * floor($row / $mesh_pitch)}]
set column [expr {$column - $mesh_pitch * floor($column / $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $row -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $column -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Macro supply pins are M4 bars. M5 crosses the payload, node and template
# macros at half the 5.4 um limit.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The root table and register files draw up to 5 W/mm2 in the west corner,
# where no bus crosses, so they get their own dense M5 to M7 grid.
define_pdn_grid -name column -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid column -layer M5 -width 0.120 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid column -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid column -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.5
add_pdn_connect -grid column -layers {M4 M5}
add_pdn_connect -grid column -layers {M5 M6}
add_pdn_connect -grid column -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid column -layers {M7 M8}
