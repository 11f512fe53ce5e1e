# =============================================================================
# mre_func.sdc    Functional mode
# =============================================================================

set mre_mode   func
set clk_period 1000

source [file join [file dirname [file normalize [info script]]] mre.sdc]
