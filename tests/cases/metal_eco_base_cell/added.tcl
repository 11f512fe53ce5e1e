# =============================================================================
# added.tcl    Bad edit: a new buffer named like a spare
# =============================================================================

set block [ord::get_db_block]
set spare [$block findInst spare_m00_buf_1]
set master [[[$spare getMaster] getLib] findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master spare_m00_added]
$buffer setLocation {*}[$spare getLocation]
$buffer setPlacementStatus PLACED
puts "metal eco case: spare_m00_added created"
