# =============================================================================
# port_buffers.tcl    Input port buffers beside their pins
# =============================================================================

# The flow buffers every input port before global placement, and the placer
# then draws each buffer towards its loads. In run 16, 269 of the 567 input
# ports kept more than 5 fF of wire on the port, up to 36 fF (ing_data[310],
# whose buffer stood 133 um from its pin). The chip's driver sees that
# load, and the Liberty model lumps it into the pin's capacitance, so the
# model read those ports up to 20.8 ps slower than the block did. Each
# input port's buffer is moved here to its pin, so that the port carries a
# short stub, and the resizer that follows repairs the long net from the
# buffer to the loads. Detailed placement legalizes the buffers in the rows
# nearest to the pins.
#
# Clock ports are left to the clock tree, and a buffer that another script
# fixed (do-not-touch, such as the egr_ready tree) keeps its place.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set farthest 0.0
set farthest_port ""

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]] || [$buffer isDoNotTouch] || [$buffer isFixed]} {
    continue
  }

  # the buffer's lower left corner beside the pin, inside the core
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]

  set box [$buffer getBBox]
  set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port [$bterm getName]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}

utl::info FLW 951 [format "port buffers: %d input buffers moved to their pins, the farthest %.1f um (%s)" \
  $moved $farthest $farthest_port]
if {$moved == 0} {
  utl::error FLW 952 "port buffers: no input port buffer found; buffer_ports did not run"
}
