# =============================================================================
# kept_wires.tcl    Routed wires that an incremental detailed route cannot keep
# =============================================================================

# Sourced by eco.tcl and eco_route.tcl (the ECO stage) and by metal_eco.tcl
# (metal-only ECOs). The detailed router reads every kept wire back from the database,
# and two kinds of wire then stop it or leave markers that it does not
# mend, so the nets that carry them lose their wires and are routed again.
#
# - A wire that the flow's route split at a worker's edge keeps a truncated
#   end there. Where that end lies on a pin of its own net and the pin's
#   access points lie across the edge, the first iteration, which reads
#   every kept wire in every worker, stops on DRT-1231 (run 19's database:
#   the SE pin of u_payload.younger_packet_q[6], at x = 47.880 um; the 1.1
#   database: the SE pin of u_aligner.cell_rotation[5]).
# - A wire read back from the database has lost the taper of its pin stubs,
#   so a kept wire of a net with the trunk's non-default rule is checked at
#   double spacing beside the rails. On run 19's database that gave 594 of
#   the 595 markers left after five iterations, and 742 M2 spacing markers
#   after two iterations on the 1.1 database. The ECO stage removes those
#   wires (drop_rule_wires), so that the trunks are routed again under
#   their rule. The metal-only ECO, which routes a few nets, keeps them and
#   lifts the rule for its route (lift_rules). Lifting it in the ECO stage,
#   which routes some 6,000 nets, let new wires come to the default spacing
#   from the trunks, and fast-corner hold after the route fell from -9.80
#   to -15.76 ps on run 22's edited database (run 24).

# Whether a point lies on a pin shape of the net on the given layer
proc point_on_pin {net layer x y} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getOrigin] origin_x origin_y
    switch [$inst getOrient] {
      R0   { set sx 1;  set sy 1 }
      MX   { set sx 1;  set sy -1 }
      MY   { set sx -1; set sy 1 }
      R180 { set sx -1; set sy -1 }
      default { utl::error FLW 948 "[$inst getName] has orientation [$inst getOrient]" }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] != $layer} {
          continue
        }
        set x1 [expr {$origin_x + $sx * [$shape xMin]}]
        set x2 [expr {$origin_x + $sx * [$shape xMax]}]
        set y1 [expr {$origin_y + $sy * [$shape yMin]}]
        set y2 [expr {$origin_y + $sy * [$shape yMax]}]
        if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
          return 1
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] == $layer && $x >= [$shape xMin] && $x <= [$shape xMax]
            && $y >= [$shape yMin] && $y <= [$shape yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Whether the net's wire has an end without extension on a gcell line that
# lies on one of the net's own pins
proc split_end_on_pin {decoder net lines_x lines_y} {
  $decoder begin [$net getWire]
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VIA
        || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint_ext] x y extension
    if {$extension != 0 || ([lsearch -sorted -integer $lines_x $x] < 0
                             && [lsearch -sorted -integer $lines_y $y] < 0)} {
      continue
    }
    if {[point_on_pin $net $layer $x $y]} {
      return 1
    }
  }
}

# Removes the wires of the nets that have a split end on one of their pins,
# and returns those nets' names
proc drop_split_wires {block} {
  set grid [$block getGCellGrid]
  set lines_x [lsort -integer [$grid getGridX]]
  set lines_y [lsort -integer [$grid getGridY]]
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"
        && [split_end_on_pin $decoder $net $lines_x $lines_y]} {
      lappend nets $net
    }
  }
  set names {}
  foreach net $nets {
    lappend names [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  return $names
}

# Removes the wires of the nets that have a non-default rule, and returns
# those nets' names
proc drop_rule_wires {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL"} {
      lappend names [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $names
}

# Lifts the non-default rule from the nets that keep their wires, and
# returns, for restore_rules, each net with its rule and a copy of its wire.
# The detailed route then checks those wires at the default spacing that
# they already keep, and the trunks keep their wires, but new wires may come
# to the default spacing from them. The router writes a lifted net's wire
# back without its rule records, so that its DEF gives every segment as
# TAPER; the copy keeps them.
proc lift_rules {block} {
  set lifted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL"} {
      set held [odb::dbWire_create $block]
      $held append [$net getWire]
      lappend lifted [list $net [$net getNonDefaultRule] $held]
      $net setNonDefaultRule NULL
    }
  }
  return $lifted
}

# Puts the rules that lift_rules took back on their nets, and each net's
# copied wire back in place of the routed one where the two have the same
# geometry. Returns how many wires were put back.
proc restore_rules {lifted} {
  set decoder [odb::dbWireDecoder]
  set restored 0
  foreach triple $lifted {
    lassign $triple net rule held
    $net setNonDefaultRule $rule
    if {[$net getWire] != "NULL"
        && [wire_geometry $decoder [$net getWire]] eq [wire_geometry $decoder $held]} {
      odb::dbWire_destroy [$net getWire]
      $held attach $net
      incr restored
    } else {
      odb::dbWire_destroy $held
    }
  }
  return $restored
}

# The geometry of a wire as a sorted list of its points and vias, without
# the rule records, which a route that lifted the rule drops without moving
# any shape
proc wire_geometry {decoder wire} {
  $decoder begin $wire
  set items {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items [list $layer {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list $layer {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [list via [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list via [[$decoder getTechVia] getName]]
    }
  }
  return [lsort $items]
}

# The wire geometry of every routed signal net, by net name
proc block_geometry {block} {
  set decoder [odb::dbWireDecoder]
  set geometry [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      dict set geometry [$net getName] [wire_geometry $decoder [$net getWire]]
    }
  }
  return $geometry
}

# Nets whose kept wires cross a changed cell low enough to block its pins:
# a segment on M1 or M2, or a via whose bottom layer is M1 or M2, that
# overlaps the cell's outline. The ECO stage routes those nets again with
# the changed cells' own nets. Neither the cells beside a changed cell nor
# the nets on them cover such a wire, whose pins may lie far away: in run
# 35 an M2 wire of net14686, whose nearest pin was 4 um off, ran over the
# output pin of scan_end_buffer23747, and the incremental route, which
# cannot move a net that keeps its wire, left a short there from its
# seventh iteration until it was stopped at the 45-minute bound. Returns
# the nets, each once.
proc wires_over_cells {block insts} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[dict size $bins] == 0} {
    return {}
  }
  set low {}
  foreach name {M1 M2} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer == "NULL"} {
      utl::error FLW 954 "the technology has no layer $name"
    }
    lappend low $layer
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] == "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    set over 0
    while {!$over && [$paths getNextPath $path]} {
      while {!$over && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via == "NULL"} {
            set via [$shape getVia]
          }
          if {$via == "NULL" || [lsearch -exact $low [$via getBottomLayer]] < 0} {
            continue
          }
        } elseif {[lsearch -exact $low [$shape getTechLayer]] < 0} {
          continue
        }
        set x_min [$shape xMin]
        set y_min [$shape yMin]
        set x_max [$shape xMax]
        set y_max [$shape yMax]
        for {set x [expr {$x_min / $bin}]} {!$over && $x <= $x_max / $bin} {incr x} {
          for {set y [expr {$y_min / $bin}]} {!$over && $y <= $y_max / $bin} {incr y} {
            if {![dict exists $bins "$x $y"]} {
              continue
            }
            foreach box [dict get $bins "$x $y"] {
              lassign $box cx_min cy_min cx_max cy_max
              if {$x_min < $cx_max && $x_max > $cx_min && $y_min < $cy_max && $y_max > $cy_min} {
                set over 1
                break
              }
            }
          }
        }
      }
    }
    if {$over} {
      lappend nets $net
    }
  }
  return $nets
}
