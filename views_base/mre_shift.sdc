# =============================================================================
# mre_shift.sdc    Scan shift mode
# =============================================================================

set mre_mode   shift
set clk_period 10000

source [file join [file dirname [file normalize [info script]]] mre.sdc]
