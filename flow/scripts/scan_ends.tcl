# =============================================================================
# scan_ends.tcl    Scan chain ends moved onto registers near the port mean
# =============================================================================

# The flop at a chain's end drives scan_out through its test_mode gate, so
# in capture mode it is a port register and its clock must arrive within
# the port skew limit of the port registers' mean. The stitch orders flops
# before the tree is built and cannot see their arrivals: in run 31 chain
# 12 ended on a template entry's register whose split leaf came 74 ps after
# the mean at SS. Here, on the routed tree, a chain whose end flop lies more
# than ECO_SCAN_END_SKEW ps from the mean at the slow corner takes, from its
# last scan_end_window flops, the one nearest that mean and nearest the end,
# and moves it to the end. Its two neighbours are joined to each other. The
# chain keeps its flops and the number of inverting links, so that the
# flush traces it as before. A new link that reaches far from its driver
# gets a non-inverting buffer beside that driver. Every net whose pins
# change is returned for routing again.

set ::scan_end_skew   [expr {[info exists ::env(ECO_SCAN_END_SKEW)] ? $::env(ECO_SCAN_END_SKEW) : 25}]
set ::scan_end_window 256
set ::scan_end_chains 16
set ::scan_end_first_stage {*first_stage*}
set ::scan_end_buffer       BUFx4f_ASAP7_75t_R
set ::scan_end_reach_um     20.0

# The flop whose scan output reaches a net, through buffers, inverters and
# delay cells, or "" where the trace meets a port or a cell of more inputs
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc clock_arrival_ps {inst} {
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1} {
    return ""
  }
  set pin [$cell find_pin CLK]
  if {$pin == "" || $pin == "NULL"} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival == "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Mean clock arrival of the functional port registers: the flops that
# capture from the given inputs (the ingress inputs and egr_ready), and
# those that launch to every output but scan_out
proc port_register_mean {inputs} {
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict set registers [get_full_name $pin] $pin
    }
  }
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin != "" && $clock_pin != "NULL"} {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  set sum 0.0
  set count 0
  dict for {name pin} $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival != "" && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 950 "scan ends: no port register has a clock arrival"
  }
  return [list [expr {$sum / $count}] $count]
}

# The output that drives a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A new scan link that reaches farther than scan_end_reach_um from its
# driver gets a buffer beside the driver. The stage reads its parasitics
# from sign-off's extraction, and a pin joined to an extracted net has no
# wire there (EST-0027), so its slew repair does not see the link: in run
# 34 the two links of chain 12, 111 um each on flop outputs, reached
# 371 ps of slew at SS against 320. Returns the new net, or "".
proc buffer_far_load {load} {
  set net [$load getNet]
  set driver [net_driver $net]
  if {$driver == ""} {
    return ""
  }
  set source [$driver getInst]
  set far [distance_um $source [$load getInst]]
  if {$far <= $::scan_end_reach_um} {
    return ""
  }
  lassign [$source getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [get_cells -quiet [[$load getInst] getName]]
  set pin [$cell find_pin [[$load getMTerm] getName]]
  insert_buffer -load_pins $pin -buffer_cell $::scan_end_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_end_buffer -net_name scan_end_link
  set link [$load getNet]
  puts [format "scan ends: %s/%s buffered beside %s, %.1f um away" \
    [[$load getInst] getName] [[$load getMTerm] getName] [$source getName] $far]
  return $link
}

proc distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

proc move_scan_ends {inputs} {
  set block [ord::get_db_block]
  lassign [port_register_mean $inputs] mean count
  puts [format "scan ends: port registers' mean clock arrival %.1f ps over %d registers, bound %.1f ps" \
    $mean $count $::scan_end_skew]

  set nets {}
  for {set chain 0} {$chain < $::scan_end_chains} {incr chain} {
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate == "NULL"} {
      utl::error FLW 951 "scan ends: scan_out_gate_$chain is missing"
    }
    set gate_pin [$gate findITerm A]

    # The chain's last flops, the end first
    set tail {}
    set source [scan_source [$gate_pin getNet]]
    while {$source != "" && [llength $tail] <= $::scan_end_window} {
      lappend tail $source
      set source [scan_source [[$source findITerm SI] getNet]]
    }
    if {[llength $tail] < 2} {
      utl::error FLW 952 "scan ends: chain $chain does not trace back from scan_out_gate_$chain"
    }

    set end [lindex $tail 0]
    set end_arrival [clock_arrival_ps $end]
    if {$end_arrival == ""} {
      utl::error FLW 953 "scan ends: [$end getName] has no clock arrival"
    }
    set offset [expr {$end_arrival - $mean}]
    if {abs($offset) <= $::scan_end_skew} {
      puts [format "scan ends: chain %2d ends on %s at %+.1f ps, kept" $chain [$end getName] $offset]
      continue
    }

    # Within half the bound, the candidate nearest the end flop; failing
    # that, the one nearest the mean
    set best ""
    set best_key ""
    for {set index 1} {$index < [llength $tail]} {incr index} {
      set candidate [lindex $tail $index]
      if {[string match $::scan_end_first_stage [$candidate getName]]} {
        continue
      }
      set arrival [clock_arrival_ps $candidate]
      if {$arrival == ""} {
        continue
      }
      set deviation [expr {abs($arrival - $mean)}]
      set near [expr {$deviation <= $::scan_end_skew / 2.0 ? 0 : 1}]
      set key [list $near [expr {$near ? $deviation : [distance_um $candidate $end]}]]
      if {$best == "" || [lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $index
        set best_key $key
      }
    }
    if {$best == ""} {
      puts [format "scan ends: chain %2d ends on %s at %+.1f ps, no flop to take its place" \
        $chain [$end getName] $offset]
      continue
    }

    # The chosen flop leaves its place: the flop after it takes the net
    # that fed it, it takes the end flop's output, and the gate takes its
    # output
    set moved [lindex $tail $best]
    set after [lindex $tail [expr {$best - 1}]]
    set moved_pin [$moved findITerm SI]
    set after_pin [$after findITerm SI]
    set into_moved [$moved_pin getNet]
    set into_after [$after_pin getNet]
    set into_gate  [$gate_pin getNet]
    $after_pin disconnect
    $moved_pin disconnect
    $gate_pin disconnect
    $after_pin connect $into_moved
    $moved_pin connect $into_gate
    $gate_pin connect $into_after
    lappend nets $into_moved $into_after $into_gate
    foreach load [list $moved_pin $gate_pin] {
      set link [buffer_far_load $load]
      if {$link != ""} {
        lappend nets $link
      }
    }

    puts [format "scan ends: chain %2d ends on %s at %+.1f ps in place of %s at %+.1f ps (%d from the end, %.1f um away)" \
      $chain [$moved getName] [expr {[clock_arrival_ps $moved] - $mean}] [$end getName] $offset \
      $best [distance_um $moved $end]]
  }
  return [lsort -unique $nets]
}
