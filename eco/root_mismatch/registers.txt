# =============================================================================
# registers.txt    Registers whose next state the change alters
# =============================================================================

# As the flow's synthesis names them in 1_2_yosys.v
\u_walker.event_root_mismatch$_SDFF_PP0_
\u_walker.uncorrectable_seen_q$_SDFFE_PP0P_
