# =============================================================================
# global_place_hooks.tcl    Scan chains, the ready tree and the port buffers after placement
# =============================================================================

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/ready_tree.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
