# =============================================================================
# apply_edits.tcl    Edit file on a copy of the base, without a route
# =============================================================================

read_db $::env(BASE_ODB)

# odb refuses to connect the pins of do-not-touch cells (ODB-0370), so the
# marks are lifted for the edit and put back, as make metal-eco does
set marked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked $inst
    $inst setDoNotTouch 0
  }
}

source $::env(EDITS)

foreach inst $marked {
  $inst setDoNotTouch 1
}

file mkdir [file dirname $::env(EDITED_ODB)]
write_db $::env(EDITED_ODB)
