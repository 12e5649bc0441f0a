# ============================================================================
# swc_port.toml
# Sign-off configuration of the port partition
# ============================================================================

include = "signoff/swc_port.limits.toml"
design  = "designs/swc_port.json"

# clk_core is the divide-by-two of the clk_swc source, edge aligned with it
# (Specification, section 2.1; Interface, section 1.3), and the constraints
# time the two together.
related_clocks = [["clk_core", "clk_swc"]]

[files]
synth = "build/swc_port/synth/swc_port.v"
def   = "build/swc_port/final/swc_port.def"
gds   = "build/swc_port/final/swc_port.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The bench is the top's, whose memories need their models here.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# The partition's own bench drives the crossbar side, so that denies fill
# the reorder buffer, which the top's bench cannot arrange.
[[extra_bench]]
top      = "swc_port_tb"
files    = ["tests/bench/swc_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/swc_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swc_port/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every input is driven by a BUFx4 and every output loads 5 fF.
[[timing.port]]
name      = "*"
input_ns  = [0.050, 0.800]
output_ns = [-0.050, 0.800]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["core_desc[22]", "core_desc[23]", "core_desc[24]", "core_desc[25]", "core_desc[26]", "core_desc[27]", "core_desc[28]", "core_desc[29]", "core_desc[30]", "core_desc[31]", "core_desc[32]", "core_desc[33]", "core_desc[34]", "core_desc[35]", "core_desc[36]", "core_desc[37]", "core_desc[38]", "core_desc[39]", "core_desc[40]", "core_desc[41]", "core_desc[42]", "core_desc[43]", "core_desc[44]", "core_desc[45]"]
reason = "descriptor bits 45 to 22 are reserved and ignored in both kinds (Interface, section 2, Descriptors)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_swc_n"]
to     = ["u_ctl.u_front_reset.stage_q", "u_ctl.u_back_reset.stage_q"]
reason = "both resets assert asynchronously and release through a two-stage synchronizer in each domain (Specification, section 2.2, Resets)"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each undoes the fix of a serious row of the design review. Sign-off's own
# timing checks pass without the inter-clock uncertainty, so an own check
# reads it from the timer. The model fault must print its run's row with the
# result fail, because the summary line alone also follows a crash or a
# time-out.
[[fault]]
name  = "desc_ready_in_reset"
patch = "tests/faults/desc_ready_in_reset.patch"
fails = "bench"

[[fault]]
name  = "data_valid_in_reset"
patch = "tests/faults/data_valid_in_reset.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "reorder_split_reset"
patch = "tests/faults/reorder_split_reset.patch"
fails = "bench"

[[fault]]
name  = "position_no_echo_wait"
patch = "tests/faults/position_no_echo_wait.patch"
fails = "bench"

[[fault]]
name    = "position_no_echo_wait_model"
patch   = "tests/faults/position_no_echo_wait_model.patch"
command = "python3 model/murphi/run_models.py --build build/model/faults --threads 2 --time-limit 120 --only position_ack"
says    = "position_ack         pass     fail"

[[fault]]
name    = "interclock_removed"
patch   = "tests/faults/interclock_removed.patch"
command = "make --no-print-directory interclock-uncertainty"
says    = "setup clk_core to clk_swc: no inter-clock uncertainty"
needs   = ["build/swc_port/results/asap7/swc_port/base/6_final.v"]
