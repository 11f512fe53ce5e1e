# =============================================================================
# eco_route.tcl    Detailed route of the edited ECO database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_edited.odb 6_1_fill.sdc

set block [ord::get_db_block]
set mode $::env(ECO_ROUTE_MODE)
set stem $::env(ECO_ROUTE_STEM)
set started [clock seconds]

proc elapsed {step} {
  puts [format "eco: %-28s %6.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

source $::env(FASTROUTE_TCL)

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


# ----------------------------------------------------------------------------
# Wires and guides
# ----------------------------------------------------------------------------

if {$mode eq "incremental"} {
  # A wire that the flow's route split at a worker's edge keeps a truncated
  # end there. Where that end lies on a pin of its own net and the pin's
  # access points lie across the edge, the first iteration, which reads
  # every kept wire in every worker, stops on DRT-1231 (run 19's database:
  # the SE pin of u_payload.younger_packet_q[6], at x = 47.880 um). Such nets
  # lose their wires and are routed again on their guides.
  set grid [$block getGCellGrid]
  set lines_x [lsort -integer [$grid getGridX]]
  set lines_y [lsort -integer [$grid getGridY]]
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] == "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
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
        lappend split_nets $net
        break
      }
    }
  }
  foreach net $split_nets {
    odb::dbWire_destroy [$net getWire]
  }

  # A wire read back from the database has lost the taper of its pin stubs,
  # so a kept wire of a net with the trunk rule is checked at double spacing
  # beside the rails, and the router does not rip clock trunks up to mend
  # it (594 of the 595 markers left after five iterations on run 19's
  # database). Those nets are routed again as well.
  set rule_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rule_nets
    }
  }

  # The detailed router lays track assignment's wires over the old wires of
  # every net that has guides (run 12: 1,579,602 markers), so the nets that
  # keep their wires lose their guides.
  set cleared 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      if {[llength [$net getGuides]] == 0} {
        utl::error FLW 947 "[$net getName] has neither wires nor guides"
      }
    }
  }
  set iterations [expr {[info exists ::env(ECO_ROUTE_ITERS)] ? $::env(ECO_ROUTE_ITERS) : 16}]
  puts "eco: [llength $split_nets] nets with a split end on a pin and $rule_nets nets with a non-default rule lose their wires"
  puts "eco: incremental route of $unrouted nets, guides cleared on $cleared routed nets"
} elseif {$mode eq "full"} {
  if {[info exists ::env(ECO_FALLBACK)] && [file exists $::env(ECO_FALLBACK)]} {
    set file [open $::env(ECO_FALLBACK)]
    puts "eco: full route, because the incremental route [string trim [read $file]]"
    close $file
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set iterations 64
  puts "eco: full route on the edited database's global route, $destroyed wires removed"
} else {
  utl::error FLW 946 "ECO_ROUTE_MODE must be incremental or full, not $mode"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/${stem}_drc.rpt
file delete -force $report
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
  -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1
elapsed "detailed route"

set markers 0
if {[file exists $report]} {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
} else {
  utl::error FLW 944 "the detailed route wrote no marker report"
}
puts "eco: $mode route ended with $markers markers"
if {$markers > 0} {
  utl::error FLW 945 "the $mode route left $markers markers"
}
if {![design_is_routed]} {
  utl::error FLW 941 "the $mode route left nets unrouted"
}

# The platform has no antenna diode, so a violation can only be reported
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
elapsed "fill and write"

# ----------------------------------------------------------------------------
# Slack after the route
# ----------------------------------------------------------------------------

# Extracted with the sign-off tool's via resistances, after the database is
# written, so that the flow's own final report keeps the platform's values
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef

set ::clock_tree_built 1
source $::env(MRE_FLOW_SDC)
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
source $::env(FLOW_DIR)/scripts/eco_report.tcl
eco_report "after $mode route"
report_checks -path_delay max -scenes slow -fields {fanout}
report_checks -path_delay min -scenes fast -fields {fanout}
elapsed "extraction"
