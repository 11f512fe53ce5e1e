# =============================================================================
# mre_mbist.sdc    Memory BIST mode at speed
# =============================================================================

set mre_mode   mbist
set clk_period 1000

source [file join [file dirname [file normalize [info script]]] mre.sdc]
