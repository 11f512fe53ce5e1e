# =============================================================================
# layout_boxes.tcl    Outline, macros, cells, spares and blockages as boxes
# =============================================================================

set odb [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set out [open [file rootname $odb].boxes w]

proc put_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $out die [$block getDieArea]
put_box $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out macro [$inst getBBox]
  } elseif {[string match spare_* [$inst getName]]} {
    put_box $out spare [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]]} {
    put_box $out tap [$inst getBBox]
  } elseif {[string match SDF* [$master getName]]} {
    put_box $out flop [$inst getBBox]
  } else {
    put_box $out cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  put_box $out [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}
close $out
