# =============================================================================
# route_prepare.tcl    Cells and margins of the global-route repair
# =============================================================================

# The stage bars DONT_USE_CELLS after this hook, so the larger
# positive-edge scan flops are freed by narrowing the pattern
set ::env(DONT_USE_CELLS) [string map {SDF* SDFL*} $::env(DONT_USE_CELLS)]

# Setup repair here aims 25 ps above zero, because the worst path of run
# 15 went from +10.0 ps at this stage to -18.6 ps after detailed routing,
# on the flow's extraction and on sign-off's alike (run 12 lost 17 ps).
# Hold is repaired to 10 ps here, after the tree's repair to zero, since
# run 15 repaired to 5 ps and ended at -4.7 ps at the fast corner. The ECO
# stage mends what sign-off's parasitics still show.
set ::env(SETUP_SLACK_MARGIN) 25
set ::env(HOLD_SLACK_MARGIN) 10

# Repair at this stage can put a buffer over a payload macro, more than the
# legalizer's default 27 um from any row (run 15, wire18354), so the stage's
# legalization is given the radius that placement uses
rename ::detailed_placement ::dpl_detailed_placement
proc ::detailed_placement {args} {
  ::dpl_detailed_placement -max_displacement 100 {*}$args
}
