# =============================================================================
# mre_capture.sdc    At-speed capture mode
# =============================================================================

set mre_mode   capture
set clk_period 1000

source [file join [file dirname [file normalize [info script]]] mre.sdc]
