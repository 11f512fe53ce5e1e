# =============================================================================
# eco_report.tcl    Slack lines of the ECO sessions
# =============================================================================

proc worst_slack {path_delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc failing_endpoints {path_delay scene} {
  llength [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
}

# One line for each state of the design, with setup and hold at both
# corners. Hold is read at the slow corner too, because the clock's
# insertion delay is larger there, and run 15's worst hold misses were
# there (scan_in to the first flop of a chain on a late branch).
proc eco_report {when} {
  set line [format "eco: %-22s" $when]
  foreach {check path_delay} {setup max hold min} {
    foreach scene {slow fast} {
      append line [format " %s %s %7.2f ps on %3d," $check $scene \
        [worst_slack $path_delay $scene] [failing_endpoints $path_delay $scene]]
    }
  }
  puts [string trimright $line ,]
}
