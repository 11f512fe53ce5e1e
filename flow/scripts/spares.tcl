# =============================================================================
# spares.tcl    Spare cell modules for metal-only ECOs
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Module contents
# ----------------------------------------------------------------------------

# Kind, master and count of one module, all LVT like the logic. Every kind
# has at least two cells, so that a fix which uses one still leaves a free
# spare of that kind in the module.
set module_cells {
  inv   INVx2_ASAP7_75t_L    2
  inv   INVx3_ASAP7_75t_L    1
  buf   BUFx2_ASAP7_75t_L    1
  buf   BUFx4_ASAP7_75t_L    1
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  and2  AND2x2_ASAP7_75t_L   2
  or2   OR2x2_ASAP7_75t_L    2
  aoi22 AOI22x1_ASAP7_75t_L  2
  oai22 OAI22x1_ASAP7_75t_L  2
  xor2  XOR2x1_ASAP7_75t_L   1
  xnor2 XNOR2x1_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L   2
  dff   DFFHQNx1_ASAP7_75t_L 2
}

# Inputs of the OR-type gates go to the module's tie-high net and all others
# to its tie-low net, so each tie cell has loads and an ECO that needs a
# constant 1 (a NAND2 used as an inverter) finds one in the module.
set tied_high {nor2 or2 oai22}

# ----------------------------------------------------------------------------
# Legal area
# ----------------------------------------------------------------------------

# Candidate points are the row sites outside every placement blockage, sampled
# every 3 um along the rows and every tenth row. The coverage samples are the
# same grid, blockages included, since logic can be legalized there.
set step_x [expr {3 * $dbu}]
set row_step 10
set ::blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_blockage {x y} {
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set ::row_ys {}
foreach row [$block getRows] {
  lappend ::row_ys [[$row getBBox] yMin]
}
set ::row_ys [lsort -integer -unique $::row_ys]
set sampled_ys {}
for {set index 0} {$index < [llength $::row_ys]} {incr index $row_step} {
  lappend sampled_ys [lindex $::row_ys $index]
}

set samples {}
set candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {[lsearch -integer -sorted $sampled_ys $y] < 0} {
    continue
  }
  set y_centre [expr {$y + [$box dy] / 2}]
  for {set x [expr {[$box xMin] + $step_x / 2}]} {$x < [$box xMax] - $step_x / 2} {incr x $step_x} {
    lappend samples [list $x $y_centre]
    if {![in_blockage $x $y_centre]} {
      lappend candidates [list $x $y_centre]
    }
  }
}

# ----------------------------------------------------------------------------
# Module sites
# ----------------------------------------------------------------------------

# A lattice with a Manhattan covering radius of 20 um, kept where a candidate
# lies within 6 um of its point, then modules added where a sample is still
# more than 21 um from every module. The spare check allows 30 um from each
# logic cell to a spare of each kind, and the rest is left for the spread of
# a module's cells and their legalization.
set lattice [expr {20 * $dbu}]
set ::reach [expr {21 * $dbu}]
set snap [expr {6 * $dbu}]
set ::bin [expr {8 * $dbu}]

proc bin_key {x y} {
  return "[expr {$x / $::bin}] [expr {$y / $::bin}]"
}

set candidate_bins [dict create]
foreach point $candidates {
  dict lappend candidate_bins [bin_key {*}$point] $point
}

proc nearby {bins x y radius} {
  set found {}
  set reach_bins [expr {$radius / $::bin + 1}]
  set bin_x [expr {$x / $::bin}]
  set bin_y [expr {$y / $::bin}]
  for {set i [expr {$bin_x - $reach_bins}]} {$i <= $bin_x + $reach_bins} {incr i} {
    for {set j [expr {$bin_y - $reach_bins}]} {$j <= $bin_y + $reach_bins} {incr j} {
      if {![dict exists $bins "$i $j"]} {
        continue
      }
      foreach point [dict get $bins "$i $j"] {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $radius} {
          lappend found $point
        }
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
set ::sites {}
set lattice_row 0
for {set y [expr {[$core yMin] + $lattice / 2}]} {$y < [$core yMax]} {incr y $lattice} {
  set x_start [expr {[$core xMin] + ($lattice_row % 2 == 0 ? $lattice / 2 : 3 * $lattice / 2)}]
  for {set x $x_start} {$x < [$core xMax]} {incr x [expr {2 * $lattice}]} {
    set best ""
    set best_distance 0
    foreach point [nearby $candidate_bins $x $y $snap] {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend ::sites $best
    }
  }
  incr lattice_row
}
set lattice_sites [llength $::sites]

proc covered {point} {
  lassign $point x y
  foreach site $::sites {
    lassign $site sx sy
    if {abs($sx - $x) + abs($sy - $y) <= $::reach} {
      return 1
    }
  }
  return 0
}

set uncovered {}
foreach point $samples {
  if {![covered $point]} {
    lappend uncovered $point
  }
}

# Each added module goes to the candidate within reach of the first
# uncovered sample that covers the most of the others.
while {[llength $uncovered] > 0} {
  set uncovered_bins [dict create]
  foreach point $uncovered {
    dict lappend uncovered_bins [bin_key {*}$point] $point
  }
  set target [lindex $uncovered 0]
  set choices [nearby $candidate_bins {*}$target $::reach]
  if {[llength $choices] == 0} {
    utl::error FLW 960 "spares: no legal site within reach of the sample at $target"
  }
  set best ""
  set best_count -1
  foreach choice $choices {
    set count [llength [nearby $uncovered_bins {*}$choice $::reach]]
    if {$count > $best_count} {
      set best $choice
      set best_count $count
    }
  }
  lappend ::sites $best
  set left {}
  foreach point $uncovered {
    lassign $point x y
    if {abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y) > $::reach} {
      lappend left $point
    }
  }
  set uncovered $left
}
puts "spares: [llength $::sites] modules, $lattice_sites on the lattice and [expr {[llength $::sites] - $lattice_sites}] where it left samples uncovered"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The register clock net is the one on most scan flop clock pins. The spare
# flops join it before the tree is built, so that they are its sinks and not
# unclocked registers.
set clock_loads [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net != "NULL"} {
      dict incr clock_loads [$net getName]
    }
  }
}
set clock_net ""
set most 0
dict for {name count} $clock_loads {
  if {$count > $most} {
    set clock_net [$block findNet $name]
    set most $count
  }
}
if {$clock_net eq ""} {
  utl::error FLW 961 "spares: no register clock net found"
}

proc row_at {y} {
  set index [lsearch -integer -sorted -bisect $::row_ys $y]
  return [lindex $::row_ys [expr {max($index, 0)}]]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set module_width [expr {3 * $dbu}]
set created 0
set module 0
foreach site $::sites {
  lassign $site centre_x centre_y
  set prefix [format "spare_m%02d" $module]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  set one  [odb::dbNet_create $block ${prefix}_one]

  # Cells side by side in rows of about 3 um, starting two rows below the
  # site, ties first
  set cells [list tielo TIELOx1_ASAP7_75t_L 1 tiehi TIEHIx1_ASAP7_75t_L 1 {*}$module_cells]
  set row_y [row_at [expr {$centre_y - 2 * $row_height}]]
  set x_left [expr {($centre_x - $module_width / 2) / $site_width * $site_width}]
  set x $x_left
  set serial [dict create]
  foreach {kind master_name count} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 962 "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      dict incr serial $kind
      set index [dict get $serial $kind]
      if {$x + [$master getWidth] > $x_left + $module_width} {
        set x $x_left
        set row_y [expr {$row_y + $row_height}]
      }
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      if {$inst eq "NULL"} {
        utl::error FLW 963 "spares: ${prefix}_${kind}_$index could not be created"
      }
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr created

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {$kind eq "tielo" && $pin eq "L"} {
          $iterm connect $zero
        } elseif {$kind eq "tiehi" && $pin eq "H"} {
          $iterm connect $one
        } elseif {[$mterm getIoType] ne "INPUT"} {
          continue
        } elseif {$kind eq "dff" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[lsearch $tied_high $kind] >= 0} {
          $iterm connect $one
        } else {
          $iterm connect $zero
        }
      }
    }
  }
  incr module
}

# Supplies before the mark, since global_connect leaves marked cells alone.
# The flops stay unmarked, because the tree builder stops on a marked sink
# (ODB-0370).
global_connect
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
puts "spares: $created cells in $module modules, $marked marked do-not-touch, flops on [$clock_net getName]"
