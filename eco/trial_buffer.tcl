# =============================================================================
# trial_buffer.tcl    Trial spare buffer on one load of net11963
# =============================================================================

# Net net11963 (u_config readback data, bit 110 of the readback slots) keeps
# three of its four loads. Its load at u_config.readback_slots[2].entry_q[110]
# moves behind two INVx2 spares of spare_m13 in series. The pin was chosen
# by eco/trial_pick.tcl on the released database of 1.1: among flop data
# pins on nets of two or more loads, with over 200 ps of setup slack at SS
# and over 50 ps of hold slack at both corners, and on no clock, scan,
# reset or test net, it lies nearest to a module with both INVx2 spares
# free (0.51 um). The flow's constraints and final extraction gave it
# 420.6 ps of setup and 92.6 ps of hold slack.

set block [ord::get_db_block]

set net    [$block findNet net11963]
set load   [[$block findInst {u_config.readback_slots\[2\].entry_q\[110\]$_DFF_P_}] findITerm D]
set first  [$block findInst spare_m13_inv_1]
set second [$block findInst spare_m13_inv_2]

# Inverter pair between the net and the load
set middle   [odb::dbNet_create $block spare_m13_trial_middle]
set buffered [odb::dbNet_create $block spare_m13_trial_out]

[$first findITerm A] disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle

[$second findITerm A] disconnect
[$second findITerm A] connect $middle
[$second findITerm Y] connect $buffered

$load disconnect
$load connect $buffered
