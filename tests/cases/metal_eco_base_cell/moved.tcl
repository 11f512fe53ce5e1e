# =============================================================================
# moved.tcl    Bad edit: a base cell moved by one site
# =============================================================================

set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isFiller] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    puts "metal eco case: [$inst getName] moved by one site"
    break
  }
}
