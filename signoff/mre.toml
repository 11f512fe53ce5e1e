# =============================================================================
# mre.toml    Sign-off configuration of the mre block
# =============================================================================

include  = "signoff/mre.limits.toml"
design   = "design.json"

# About 120,000 instances with the tree, hold and fill cells: every tool's
# time-out is taken four times
patience = 4

# The flow variant to judge: eco is the routed database after the timing
# ECO stage, which make signoff judges, and base the flow's own result
# before it (signoff run ... -D variant=base). views is the folder of the
# committed views that rebuilt compares, and built_views that of the views
# just built.
[vars]
variant     = "eco"
views       = "views"
built_views = "build/views"

[files]
synth = "build/flow/results/asap7/mre/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/mre/$variant/6_final.odb"
gds   = "build/flow/results/asap7/mre/$variant/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mre_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mre_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mre_mbist.sdc"]

# =============================================================================
# Macros
# =============================================================================

# The netlist runs use the same macro models as the bench.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The kit's model of the register file has the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# =============================================================================
# Port budgets, drivers and loads
# =============================================================================

# Bound of the crossings and asynchronous inputs, one clk period
[timing]
max_delay_ns = 1.0

# The functional buses keep their budgets in scan shift
[[timing.port]]
name     = ["egr_ready"]
modes    = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = ["egr_*"]
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["ing_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Egress ready comes over the neighbour's repeated wire from its far side
[[timing.port]]
name   = ["egr_ready"]
driver = "BUFx2_ASAP7_75t_R"

# Abutting traffic manager and egress pipeline
[[timing.port]]
name    = ["ing_*", "egr_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Clocks
[[timing.port]]
name   = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name   = ["tck"]
driver = "BUFx4_ASAP7_75t_R"

# Test access port at 50 MHz
[[timing.port]]
name   = ["trst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["tms", "tdi"]
input_ns = [0.0, 12.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["tdo"]
output_ns = [0.0, 8.0]
load_ff   = 10

# Scan and test control, 40% of the clk period outside
[[timing.port]]
name      = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]
load_ff    = 10

# Core reset, timed only where test_mode bypasses its synchronizer
[[timing.port]]
name      = ["rst_n"]
modes     = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name   = ["rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, sampled by the two flops of mre_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses mre_reset_sync, so the tester drives the core reset from rst_n as an input timed against clk"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset, asynchronous as IEEE 1149.1 allows; it is released with tms high, so Test-Logic-Reset holds whichever tck edge the release meets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_request"]
reason = "BIST request of the four-phase handshake, into the mre_sync of mre_mbist"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_acknowledge"]
reason = "BIST acknowledge of the four-phase handshake, into the mre_sync of mre_tap"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail", "u_mbist.done", "u_mbist.refused"]
reason = "BIST result, held by the core while its acknowledge is high; the TAP loads it only once its synchronizer shows the acknowledge"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every core flop for SDFHx1 and stitches 16 chains by location after synthesis"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["ing_empty"]
reason = "the declared length is authoritative and ing_empty is not used (Rennes-MRE interface specification, section 3.5)"

# =============================================================================
# Hand-off views
# =============================================================================

# The views kept in $views against those that make views has just built
# from the judged database (the manifest in $views names their run). The layout,
# netlist and parasitics are kept as checksums in the manifest alone.
[[rebuilt]]
committed = "$views/mre.lef"
built     = "$built_views/mre.lef"

[[rebuilt]]
committed = "$views/mre_*.lib"
built     = "$built_views/mre_*.lib"

[[rebuilt]]
committed = "$views/*.sdc"
built     = "$built_views/*.sdc"

[[rebuilt]]
committed = "$views/mre_*.csv"
built     = "$built_views/mre_*.csv"

# =============================================================================
# Power
# =============================================================================

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "power_window_start_ns"
to_ns    = "power_window_end_ns"

# Feed points on the M9 straps under each bump, as flow/scripts/bumps.py
# writes them for the die of 349.920 x 177.120 um ('make bumps'). They
# follow the outline, so they are written again when it changes.
sources.VDD = [
    ["M9",   5.317,   6.417], ["M9",   5.317,  13.560], ["M9",   5.317,  20.703], ["M9",  12.460,   6.417], ["M9",  12.460,  13.560], ["M9",  12.460,  20.703], ["M9",  19.603,   6.417], ["M9",  19.603,  13.560], ["M9",  19.603,  20.703],
    ["M9",  55.317,   6.417], ["M9",  55.317,  13.560], ["M9",  55.317,  20.703], ["M9",  62.460,   6.417], ["M9",  62.460,  13.560], ["M9",  62.460,  20.703], ["M9",  69.603,   6.417], ["M9",  69.603,  13.560], ["M9",  69.603,  20.703],
    ["M9", 105.317,   6.417], ["M9", 105.317,  13.560], ["M9", 105.317,  20.703], ["M9", 112.460,   6.417], ["M9", 112.460,  13.560], ["M9", 112.460,  20.703], ["M9", 119.603,   6.417], ["M9", 119.603,  13.560], ["M9", 119.603,  20.703],
    ["M9", 155.317,   6.417], ["M9", 155.317,  13.560], ["M9", 155.317,  20.703], ["M9", 162.460,   6.417], ["M9", 162.460,  13.560], ["M9", 162.460,  20.703], ["M9", 169.603,   6.417], ["M9", 169.603,  13.560], ["M9", 169.603,  20.703],
    ["M9", 205.317,   6.417], ["M9", 205.317,  13.560], ["M9", 205.317,  20.703], ["M9", 212.460,   6.417], ["M9", 212.460,  13.560], ["M9", 212.460,  20.703], ["M9", 219.603,   6.417], ["M9", 219.603,  13.560], ["M9", 219.603,  20.703],
    ["M9", 255.317,   6.417], ["M9", 255.317,  13.560], ["M9", 255.317,  20.703], ["M9", 262.460,   6.417], ["M9", 262.460,  13.560], ["M9", 262.460,  20.703], ["M9", 269.603,   6.417], ["M9", 269.603,  13.560], ["M9", 269.603,  20.703],
    ["M9", 305.317,   6.417], ["M9", 305.317,  13.560], ["M9", 305.317,  20.703], ["M9", 312.460,   6.417], ["M9", 312.460,  13.560], ["M9", 312.460,  20.703], ["M9", 319.603,   6.417], ["M9", 319.603,  13.560], ["M9", 319.603,  20.703],
    ["M9",   5.317,  56.417], ["M9",   5.317,  63.560], ["M9",   5.317,  70.703], ["M9",  12.460,  56.417], ["M9",  12.460,  63.560], ["M9",  12.460,  70.703], ["M9",  19.603,  56.417], ["M9",  19.603,  63.560], ["M9",  19.603,  70.703],
    ["M9",  55.317,  56.417], ["M9",  55.317,  63.560], ["M9",  55.317,  70.703], ["M9",  62.460,  56.417], ["M9",  62.460,  63.560], ["M9",  62.460,  70.703], ["M9",  69.603,  56.417], ["M9",  69.603,  63.560], ["M9",  69.603,  70.703],
    ["M9", 105.317,  56.417], ["M9", 105.317,  63.560], ["M9", 105.317,  70.703], ["M9", 112.460,  56.417], ["M9", 112.460,  63.560], ["M9", 112.460,  70.703], ["M9", 119.603,  56.417], ["M9", 119.603,  63.560], ["M9", 119.603,  70.703],
    ["M9", 155.317,  56.417], ["M9", 155.317,  63.560], ["M9", 155.317,  70.703], ["M9", 162.460,  56.417], ["M9", 162.460,  63.560], ["M9", 162.460,  70.703], ["M9", 169.603,  56.417], ["M9", 169.603,  63.560], ["M9", 169.603,  70.703],
    ["M9", 205.317,  56.417], ["M9", 205.317,  63.560], ["M9", 205.317,  70.703], ["M9", 212.460,  56.417], ["M9", 212.460,  63.560], ["M9", 212.460,  70.703], ["M9", 219.603,  56.417], ["M9", 219.603,  63.560], ["M9", 219.603,  70.703],
    ["M9", 255.317,  56.417], ["M9", 255.317,  63.560], ["M9", 255.317,  70.703], ["M9", 262.460,  56.417], ["M9", 262.460,  63.560], ["M9", 262.460,  70.703], ["M9", 269.603,  56.417], ["M9", 269.603,  63.560], ["M9", 269.603,  70.703],
    ["M9", 305.317,  56.417], ["M9", 305.317,  63.560], ["M9", 305.317,  70.703], ["M9", 312.460,  56.417], ["M9", 312.460,  63.560], ["M9", 312.460,  70.703], ["M9", 319.603,  56.417], ["M9", 319.603,  63.560], ["M9", 319.603,  70.703],
    ["M9",   5.317, 106.417], ["M9",   5.317, 113.560], ["M9",   5.317, 120.703], ["M9",  12.460, 106.417], ["M9",  12.460, 113.560], ["M9",  12.460, 120.703], ["M9",  19.603, 106.417], ["M9",  19.603, 113.560], ["M9",  19.603, 120.703],
    ["M9",  55.317, 106.417], ["M9",  55.317, 113.560], ["M9",  55.317, 120.703], ["M9",  62.460, 106.417], ["M9",  62.460, 113.560], ["M9",  62.460, 120.703], ["M9",  69.603, 106.417], ["M9",  69.603, 113.560], ["M9",  69.603, 120.703],
    ["M9", 105.317, 106.417], ["M9", 105.317, 113.560], ["M9", 105.317, 120.703], ["M9", 112.460, 106.417], ["M9", 112.460, 113.560], ["M9", 112.460, 120.703], ["M9", 119.603, 106.417], ["M9", 119.603, 113.560], ["M9", 119.603, 120.703],
    ["M9", 155.317, 106.417], ["M9", 155.317, 113.560], ["M9", 155.317, 120.703], ["M9", 162.460, 106.417], ["M9", 162.460, 113.560], ["M9", 162.460, 120.703], ["M9", 169.603, 106.417], ["M9", 169.603, 113.560], ["M9", 169.603, 120.703],
    ["M9", 205.317, 106.417], ["M9", 205.317, 113.560], ["M9", 205.317, 120.703], ["M9", 212.460, 106.417], ["M9", 212.460, 113.560], ["M9", 212.460, 120.703], ["M9", 219.603, 106.417], ["M9", 219.603, 113.560], ["M9", 219.603, 120.703],
    ["M9", 255.317, 106.417], ["M9", 255.317, 113.560], ["M9", 255.317, 120.703], ["M9", 262.460, 106.417], ["M9", 262.460, 113.560], ["M9", 262.460, 120.703], ["M9", 269.603, 106.417], ["M9", 269.603, 113.560], ["M9", 269.603, 120.703],
    ["M9", 305.317, 106.417], ["M9", 305.317, 113.560], ["M9", 305.317, 120.703], ["M9", 312.460, 106.417], ["M9", 312.460, 113.560], ["M9", 312.460, 120.703], ["M9", 319.603, 106.417], ["M9", 319.603, 113.560], ["M9", 319.603, 120.703],
    ["M9",   5.317, 156.417], ["M9",   5.317, 163.560], ["M9",   5.317, 170.703], ["M9",  12.460, 156.417], ["M9",  12.460, 163.560], ["M9",  12.460, 170.703], ["M9",  19.603, 156.417], ["M9",  19.603, 163.560], ["M9",  19.603, 170.703],
    ["M9",  55.317, 156.417], ["M9",  55.317, 163.560], ["M9",  55.317, 170.703], ["M9",  62.460, 156.417], ["M9",  62.460, 163.560], ["M9",  62.460, 170.703], ["M9",  69.603, 156.417], ["M9",  69.603, 163.560], ["M9",  69.603, 170.703],
    ["M9", 105.317, 156.417], ["M9", 105.317, 163.560], ["M9", 105.317, 170.703], ["M9", 112.460, 156.417], ["M9", 112.460, 163.560], ["M9", 112.460, 170.703], ["M9", 119.603, 156.417], ["M9", 119.603, 163.560], ["M9", 119.603, 170.703],
    ["M9", 155.317, 156.417], ["M9", 155.317, 163.560], ["M9", 155.317, 170.703], ["M9", 162.460, 156.417], ["M9", 162.460, 163.560], ["M9", 162.460, 170.703], ["M9", 169.603, 156.417], ["M9", 169.603, 163.560], ["M9", 169.603, 170.703],
    ["M9", 205.317, 156.417], ["M9", 205.317, 163.560], ["M9", 205.317, 170.703], ["M9", 212.460, 156.417], ["M9", 212.460, 163.560], ["M9", 212.460, 170.703], ["M9", 219.603, 156.417], ["M9", 219.603, 163.560], ["M9", 219.603, 170.703],
    ["M9", 255.317, 156.417], ["M9", 255.317, 163.560], ["M9", 255.317, 170.703], ["M9", 262.460, 156.417], ["M9", 262.460, 163.560], ["M9", 262.460, 170.703], ["M9", 269.603, 156.417], ["M9", 269.603, 163.560], ["M9", 269.603, 170.703],
    ["M9", 305.317, 156.417], ["M9", 305.317, 163.560], ["M9", 305.317, 170.703], ["M9", 312.460, 156.417], ["M9", 312.460, 163.560], ["M9", 312.460, 170.703], ["M9", 319.603, 156.417], ["M9", 319.603, 163.560], ["M9", 319.603, 170.703],
]

sources.VSS = [
    ["M9",  30.317,  31.417], ["M9",  30.317,  38.560], ["M9",  30.317,  45.703], ["M9",  37.460,  31.417], ["M9",  37.460,  38.560], ["M9",  37.460,  45.703], ["M9",  44.603,  31.417], ["M9",  44.603,  38.560], ["M9",  44.603,  45.703],
    ["M9",  80.317,  31.417], ["M9",  80.317,  38.560], ["M9",  80.317,  45.703], ["M9",  87.460,  31.417], ["M9",  87.460,  38.560], ["M9",  87.460,  45.703], ["M9",  94.603,  31.417], ["M9",  94.603,  38.560], ["M9",  94.603,  45.703],
    ["M9", 130.317,  31.417], ["M9", 130.317,  38.560], ["M9", 130.317,  45.703], ["M9", 137.460,  31.417], ["M9", 137.460,  38.560], ["M9", 137.460,  45.703], ["M9", 144.603,  31.417], ["M9", 144.603,  38.560], ["M9", 144.603,  45.703],
    ["M9", 180.317,  31.417], ["M9", 180.317,  38.560], ["M9", 180.317,  45.703], ["M9", 187.460,  31.417], ["M9", 187.460,  38.560], ["M9", 187.460,  45.703], ["M9", 194.603,  31.417], ["M9", 194.603,  38.560], ["M9", 194.603,  45.703],
    ["M9", 230.317,  31.417], ["M9", 230.317,  38.560], ["M9", 230.317,  45.703], ["M9", 237.460,  31.417], ["M9", 237.460,  38.560], ["M9", 237.460,  45.703], ["M9", 244.603,  31.417], ["M9", 244.603,  38.560], ["M9", 244.603,  45.703],
    ["M9", 280.317,  31.417], ["M9", 280.317,  38.560], ["M9", 280.317,  45.703], ["M9", 287.460,  31.417], ["M9", 287.460,  38.560], ["M9", 287.460,  45.703], ["M9", 294.603,  31.417], ["M9", 294.603,  38.560], ["M9", 294.603,  45.703],
    ["M9", 330.317,  31.417], ["M9", 330.317,  38.560], ["M9", 330.317,  45.703], ["M9", 337.460,  31.417], ["M9", 337.460,  38.560], ["M9", 337.460,  45.703], ["M9", 344.603,  31.417], ["M9", 344.603,  38.560], ["M9", 344.603,  45.703],
    ["M9",  30.317,  81.417], ["M9",  30.317,  88.560], ["M9",  30.317,  95.703], ["M9",  37.460,  81.417], ["M9",  37.460,  88.560], ["M9",  37.460,  95.703], ["M9",  44.603,  81.417], ["M9",  44.603,  88.560], ["M9",  44.603,  95.703],
    ["M9",  80.317,  81.417], ["M9",  80.317,  88.560], ["M9",  80.317,  95.703], ["M9",  87.460,  81.417], ["M9",  87.460,  88.560], ["M9",  87.460,  95.703], ["M9",  94.603,  81.417], ["M9",  94.603,  88.560], ["M9",  94.603,  95.703],
    ["M9", 130.317,  81.417], ["M9", 130.317,  88.560], ["M9", 130.317,  95.703], ["M9", 137.460,  81.417], ["M9", 137.460,  88.560], ["M9", 137.460,  95.703], ["M9", 144.603,  81.417], ["M9", 144.603,  88.560], ["M9", 144.603,  95.703],
    ["M9", 180.317,  81.417], ["M9", 180.317,  88.560], ["M9", 180.317,  95.703], ["M9", 187.460,  81.417], ["M9", 187.460,  88.560], ["M9", 187.460,  95.703], ["M9", 194.603,  81.417], ["M9", 194.603,  88.560], ["M9", 194.603,  95.703],
    ["M9", 230.317,  81.417], ["M9", 230.317,  88.560], ["M9", 230.317,  95.703], ["M9", 237.460,  81.417], ["M9", 237.460,  88.560], ["M9", 237.460,  95.703], ["M9", 244.603,  81.417], ["M9", 244.603,  88.560], ["M9", 244.603,  95.703],
    ["M9", 280.317,  81.417], ["M9", 280.317,  88.560], ["M9", 280.317,  95.703], ["M9", 287.460,  81.417], ["M9", 287.460,  88.560], ["M9", 287.460,  95.703], ["M9", 294.603,  81.417], ["M9", 294.603,  88.560], ["M9", 294.603,  95.703],
    ["M9", 330.317,  81.417], ["M9", 330.317,  88.560], ["M9", 330.317,  95.703], ["M9", 337.460,  81.417], ["M9", 337.460,  88.560], ["M9", 337.460,  95.703], ["M9", 344.603,  81.417], ["M9", 344.603,  88.560], ["M9", 344.603,  95.703],
    ["M9",  30.317, 131.417], ["M9",  30.317, 138.560], ["M9",  30.317, 145.703], ["M9",  37.460, 131.417], ["M9",  37.460, 138.560], ["M9",  37.460, 145.703], ["M9",  44.603, 131.417], ["M9",  44.603, 138.560], ["M9",  44.603, 145.703],
    ["M9",  80.317, 131.417], ["M9",  80.317, 138.560], ["M9",  80.317, 145.703], ["M9",  87.460, 131.417], ["M9",  87.460, 138.560], ["M9",  87.460, 145.703], ["M9",  94.603, 131.417], ["M9",  94.603, 138.560], ["M9",  94.603, 145.703],
    ["M9", 130.317, 131.417], ["M9", 130.317, 138.560], ["M9", 130.317, 145.703], ["M9", 137.460, 131.417], ["M9", 137.460, 138.560], ["M9", 137.460, 145.703], ["M9", 144.603, 131.417], ["M9", 144.603, 138.560], ["M9", 144.603, 145.703],
    ["M9", 180.317, 131.417], ["M9", 180.317, 138.560], ["M9", 180.317, 145.703], ["M9", 187.460, 131.417], ["M9", 187.460, 138.560], ["M9", 187.460, 145.703], ["M9", 194.603, 131.417], ["M9", 194.603, 138.560], ["M9", 194.603, 145.703],
    ["M9", 230.317, 131.417], ["M9", 230.317, 138.560], ["M9", 230.317, 145.703], ["M9", 237.460, 131.417], ["M9", 237.460, 138.560], ["M9", 237.460, 145.703], ["M9", 244.603, 131.417], ["M9", 244.603, 138.560], ["M9", 244.603, 145.703],
    ["M9", 280.317, 131.417], ["M9", 280.317, 138.560], ["M9", 280.317, 145.703], ["M9", 287.460, 131.417], ["M9", 287.460, 138.560], ["M9", 287.460, 145.703], ["M9", 294.603, 131.417], ["M9", 294.603, 138.560], ["M9", 294.603, 145.703],
    ["M9", 330.317, 131.417], ["M9", 330.317, 138.560], ["M9", 330.317, 145.703], ["M9", 337.460, 131.417], ["M9", 337.460, 138.560], ["M9", 337.460, 145.703], ["M9", 344.603, 131.417], ["M9", 344.603, 138.560], ["M9", 344.603, 145.703],
]
