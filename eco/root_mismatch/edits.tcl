# =============================================================================
# edits.tcl    root_mismatch gates on spares of spare_m27 and spare_m35
# =============================================================================

# Layout patch of the root_mismatch change, by hand from the patched RTL's
# synthesized cone. In the walker the new logic is
#   uncorrectable_seen_q <= walk_start ? 0 : uncorrectable_seen_q | uncorrectable_set
#   root_mismatch next   =  root_mismatch next of 1.2 & ~uncorrectable_seen_q & ~walk_error_set
# and on the spares, with the flop's QN holding ~uncorrectable_seen_q,
#   seen next            = AOI22(QN, INV(uncorrectable_set), walk_start, 1)
#   root_mismatch next   = NOR2(NAND2(root_mismatch next of 1.2, QN), walk_error_set)
# uncorrectable_set, walk_error_set and the old root_mismatch next state are
# the nets on the D pins of the three event registers. walk_start is taken
# where it loads root_legs_q. No input is a register output, which is a
# scan net, and none lies on the tree-walk loop.

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "root_mismatch edit: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 991 "root_mismatch edit: no net $name"
  }
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set root_flop   [find_inst {u_walker.event_root_mismatch$_SDFF_PP0_}]
set error_flop  [find_inst {u_walker.event_walk_error$_SDFF_PP0_}]
set uncorr_flop [find_inst {u_walker.event_ecc_uncorrectable$_SDFF_PP0_}]

set root_next   [[$root_flop findITerm D] getNet]
set error_next  [[$error_flop findITerm D] getNet]
set uncorr_next [[$uncorr_flop findITerm D] getNet]

# walk_start enables the load of root_legs_q: it is the input of the AND
# gate that brings the root entry's leg count to bit 0 of the register
set walk_start [[[find_inst _139051_] findITerm B] getNet]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The per-walk bit takes spare_m27, beside the ecc_uncorrectable event
# register, and the gates at the root_mismatch event register take
# spare_m35 beside it. The bit's flop is also clocked about 7 ps later than
# those of spare_m35, nearer the event register's arrival, which keeps hold
# at FF on the path between the two flops.
set seen_flop [find_inst spare_m27_dff_1]
set inverter  [find_inst spare_m27_inv_1]
set seen_gate [find_inst spare_m27_aoi22_1]
set keep_gate [find_inst spare_m35_nand2_1]
set root_gate [find_inst spare_m35_nor2_1]

set seen_n     [odb::dbNet_create $block u_walker.uncorrectable_seen_n]
set uncorr_n   [odb::dbNet_create $block u_walker.uncorrectable_set_n]
set seen_next  [odb::dbNet_create $block u_walker.uncorrectable_seen_next]
set root_keep  [odb::dbNet_create $block u_walker.root_mismatch_keep_n]
set root_new   [odb::dbNet_create $block u_walker.root_mismatch_next]

# Per-walk bit
[$seen_flop findITerm QN] connect $seen_n
move_pin $seen_flop D $seen_next

move_pin $inverter A $uncorr_next
[$inverter findITerm Y] connect $uncorr_n

# B2 goes to the module's tie-high net, so that B1 alone forms the clear
move_pin $seen_gate A1 $seen_n
move_pin $seen_gate A2 $uncorr_n
move_pin $seen_gate B1 $walk_start
move_pin $seen_gate B2 [find_net spare_m27_one]
[$seen_gate findITerm Y] connect $seen_next

# Event register input
move_pin $keep_gate A $root_next
move_pin $keep_gate B $seen_n
[$keep_gate findITerm Y] connect $root_keep

move_pin $root_gate A $root_keep
move_pin $root_gate B $error_next
[$root_gate findITerm Y] connect $root_new

move_pin $root_flop D $root_new
