# =============================================================================
# global_place_hooks.tcl    Scan chains, ready tree, port buffers and spares
# =============================================================================

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/ready_tree.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/spares.tcl
