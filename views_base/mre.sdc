# =============================================================================
# mre.sdc    Constraints of the mre block, shared by every mode
# =============================================================================

# The mode files set mre_mode (func, shift, capture, mbist or flow) and
# clk_period, then source this file. Times are in ps and loads in fF.

if {$mre_mode ni {func shift capture mbist flow}} {
    error "mre.sdc: unknown mode '$mre_mode'"
}

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000       [get_ports tck]

set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk tck}]
}

# =============================================================================
# Test control
# =============================================================================

if {$mre_mode in {func mbist}} {
    # Functional and BIST operation: the chip's test controller ties test_mode low.
    set_case_analysis 0 [get_ports test_mode]
    # Functional and BIST operation: scan_en is tied low, so every flop loads D.
    set_case_analysis 0 [get_ports scan_en]
}

if {$mre_mode eq "shift"} {
    # Scan shift: test_mode is high for the whole test session.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: scan_en is high, so every flop loads SI.
    set_case_analysis 1 [get_ports scan_en]
}

if {$mre_mode eq "capture"} {
    # Capture: test_mode is high for the whole test session.
    set_case_analysis 1 [get_ports test_mode]
    # Capture: scan_en is low for the launch and capture pulses.
    set_case_analysis 0 [get_ports scan_en]
    # Capture: the tester holds rst_n inactive during the launch and capture pulses, so the reset bypass is timed in shift mode only.
    set_case_analysis 1 [get_ports rst_n]
}

# =============================================================================
# Drivers and loads
# =============================================================================

set neighbour_driver BUFx4_ASAP7_75t_R
set ready_driver     BUFx2_ASAP7_75t_R
set clock_driver     BUFx8_ASAP7_75t_R
set neighbour_load   3
set test_load        10

# A hand-off timing view is written without driving cells, because the
# model would count the driver into every arc and the top level adds its
# own (flow/scripts/views.tcl sets mre_views).
if {!([info exists ::mre_views] && $::mre_views)} {
    set_driving_cell -lib_cell $neighbour_driver -pin Y [all_inputs]
    set_driving_cell -lib_cell $ready_driver     -pin Y [get_ports egr_ready]
    set_driving_cell -lib_cell $clock_driver     -pin Y [get_ports clk]
}

set_load $neighbour_load [all_outputs]
set_load $test_load      [get_ports {tdo scan_out*}]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

# -----------------------------------------------------------------------------
# Ingress bus and credits
# -----------------------------------------------------------------------------

set ingress_inputs  [get_ports {ing_valid ing_sop ing_eop ing_empty* ing_len* ing_group* ing_cfg ing_data*}]
set ingress_outputs [get_ports {ing_credit ing_credit_init}]

set_input_delay  {*}$clk_outside -max 400 $ingress_inputs
set_input_delay  {*}$clk_outside -min 0   $ingress_inputs
set_output_delay {*}$clk_outside -max 400 $ingress_outputs
set_output_delay {*}$clk_outside -min 0   $ingress_outputs

# -----------------------------------------------------------------------------
# Egress bus
# -----------------------------------------------------------------------------

set egress_outputs [get_ports {egr_valid egr_sop egr_eop egr_empty* egr_port* egr_cfg egr_data*}]

set_output_delay {*}$clk_outside -max 450 $egress_outputs
set_output_delay {*}$clk_outside -min 0   $egress_outputs
set_input_delay  {*}$clk_outside -max 550 [get_ports egr_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports egr_ready]

# -----------------------------------------------------------------------------
# Scan and test control
# -----------------------------------------------------------------------------

# The tester and the chip's test routing take 40% of the clk period on each
# side, 4,000 ps at the 100 MHz shift rate.
set test_budget [expr {0.4 * $clk_period}]
set test_inputs [get_ports {scan_in* scan_en test_mode}]

set_input_delay  {*}$clk_outside -max $test_budget $test_inputs
set_input_delay  {*}$clk_outside -min 0            $test_inputs
set_output_delay {*}$clk_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0            [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

# rst_n is a timed input where test_mode bypasses the synchronizer, and
# carries the same budget in the other modes under a bound.
set_input_delay {*}$clk_outside -max $test_budget [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0            [get_ports rst_n]

# -----------------------------------------------------------------------------
# Test access port
# -----------------------------------------------------------------------------

# trst_n has no budget of its own, since it is bounded below as an
# asynchronous input.
set_input_delay  {*}$tck_outside -max 0     [get_ports trst_n]
set_input_delay  {*}$tck_outside -min 0     [get_ports trst_n]

# The JTAG controller changes tms and tdi on the falling edge of TCK.
set_input_delay  {*}$tck_outside -max 12000 [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0     [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 8000  [get_ports tdo]
set_output_delay {*}$tck_outside -min 0     [get_ports tdo]

# =============================================================================
# Asynchronous inputs and crossings
# =============================================================================

set crossing_bound 1000

if {$mre_mode in {func mbist}} {
    # rst_n is sampled by the two flops of mre_reset_sync, so its release may fall anywhere in the clk cycle.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
    # rst_n has no hold relation to clk ahead of mre_reset_sync.
    set_false_path -hold -from [get_ports rst_n]
}

# trst_n clears the TAP asynchronously and is released with tms high, so Test-Logic-Reset holds whichever edge it meets.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports trst_n]
# trst_n has no hold or removal relation to tck.
set_false_path -hold -from [get_ports trst_n]

# First stages of the mre_sync instances on each side
set core_sync_inputs {}
set tap_sync_inputs  {}
set tap_result_inputs {}
foreach pin [all_registers -clock clk -data_pins] {
    if {[string match *.first_stage*/D [get_full_name $pin]]} {
        lappend core_sync_inputs $pin
    }
}
foreach pin [all_registers -clock tck -data_pins] {
    set name [get_full_name $pin]
    if {[string match *.first_stage*/D $name]} {
        lappend tap_sync_inputs $pin
    } elseif {[string match *.result*/D $name]} {
        lappend tap_result_inputs $pin
    }
}

# An empty list would turn the exceptions below into blanket ones, so stop.
foreach {name pins} [list core_sync_inputs $core_sync_inputs tap_sync_inputs $tap_sync_inputs tap_result_inputs $tap_result_inputs] {
    if {[llength $pins] == 0} {
        error "mre.sdc: no registers found for $name"
    }
}

# The BIST request crosses from tck to clk through an mre_sync, so only its wire is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to $core_sync_inputs
# The BIST request has no hold relation to clk.
set_false_path -hold -from [get_clocks tck] -to $core_sync_inputs

# The BIST acknowledge crosses from clk to tck through an mre_sync, so only its wire is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $tap_sync_inputs
# The BIST acknowledge has no hold relation to tck.
set_false_path -hold -from [get_clocks clk] -to $tap_sync_inputs

# The BIST result is held by the core from before its acknowledge rises until the TAP has taken it.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $tap_result_inputs
# The BIST result has no hold relation to tck while it is taken.
set_false_path -hold -from [get_clocks clk] -to $tap_result_inputs

# =============================================================================
# Flow only
# =============================================================================

if {$mre_mode eq "flow"} {
    # test_mode stays free so that repair buffers its net, but it is static for a whole test session, so it is bounded at the 10 ns shift period.
    set_max_delay 10000 -from [get_ports test_mode]
    # With test_mode free, rst_n also reaches the reset of every register through the synchronizer bypass, which sign-off times in shift mode at 10 ns.
    set_max_delay 10000 -from [get_ports rst_n]
    # The functional bound stays on the synchronizer's own input.
    set reset_sync_input [lsearch -all -inline -glob [lmap pin $core_sync_inputs {get_full_name $pin}] u_reset_sync.*]
    if {[llength $reset_sync_input] != 1} {
        error "mre.sdc: no single reset synchronizer input among the first stages"
    }
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n] -to [get_pins $reset_sync_input]
    # scan_out only carries data while test_mode is high, when the tester reads it in the 10 ns shift cycle.
    set_max_delay 10000 -to [get_ports scan_out*]
    # scan_en stays free so that shift paths get hold repair, but it only changes in the tester's 10 ns shift cycles, so its tree is built for that period and not for 1 ns.
    set_max_delay 10000 -from [get_ports scan_en]

    if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
        # The built tree clocks each clock gate ahead of its registers by the gate's delay and the subtree below it, so until the tree exists the gates' clock pins are given that lead, and every register pin its own zero so that the lead stays off the gated registers. cts_repair.tcl removes both before timing the built tree.
        set gate_lead 100
        set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
        set_clock_latency 0 [all_registers -clock_pins]
        set_clock_latency -$gate_lead [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]
    }
}
