# =============================================================================
# swap.tcl    Every LVT and RVT cell of a database swapped to SLVT
# =============================================================================

read_db $::env(CASE_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  # Marked cells (the spare gates) refuse a new master (ODB-0368)
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base flavor]} {
    set master [$db findMaster ${base}SL]
    if {$master != "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "slvt case: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)
