# ============================================================================
# swc_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/swc_top.limits.toml"
design  = "design.json"
patience = 3

# The routed partition's views; CI, which stops at placement, passes
# -D port_views=build/flow_top/port_views.
[vars]
port_views = "build/flow_top/port_final_views"

[files]
synth = "build/swc_top/synth/swc_top.v"
def   = "build/swc_top/final/swc_top.def"
gds   = "build/swc_top/final/swc_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/swc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swc_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "swc_port"
lef  = "$port_views/swc_port.lef"
gds  = "build/swc_port/final/swc_port.gds"
lib  = { slow = "$port_views/swc_port_slow.lib", typical = "$port_views/swc_port_typical.lib", fast = "$port_views/swc_port_fast.lib" }

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
# Stops one fetch in each slot of each port with rst_noc_n and expects the
# same column fetched next, in area order. The main bench stops fetches of
# ports 1 to 3 only, with later columns queued, so a state gate that misses
# one slot's stopped fetch passes it.
[[extra_bench]]
top      = "swc_top_refetch_tb"
files    = ["tb/swc_tb_pkg.sv", "tb/swc_core_agent.sv", "tb/swc_axi_slave.sv",
            "tb/swc_ahb_master.sv", "tests/bench/swc_top_refetch_tb.sv"]
plusargs = ["+seed=1"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# The exclusion matches the line, so it leaves out the covered then arm
# with the else arm.
[[coverage.exclude]]
module = "swc_scoreboard"
text   = ["refilled = position_held[p] ? QUEUED : EMPTY;"]
reason = "the arm that empties a dropped FILLING column cannot be taken: every column that is not EMPTY belongs to a port holding a position, proved by k-induction with the refill side free (make unreached-proof)"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Workload power at TT with the SRAMs' clock gates. Release 1.3 drew
# 192.6 mW, 72.4 mW of it in the macros' clock pins in cycles that do not
# access them (run power_01).
[[goal]]
figure = "power_mw"
max    = 135

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Scan chain ends pass through the top from the partitions' registers, so
# they get 500 ps of the cycle outside; the specification budgets only the
# core, AXI and AHB ports.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.050, 0.500]
output_ns = [-0.050, 0.500]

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
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every burst is 16 beats of 16 bytes, INCR, normal non-cacheable bufferable, unprivileged secure data (Interface, section 8)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is decoded (Interface, section 9)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.access_request", "u_reg_bank.access_ack", "u_refill.column_request", "u_axi_rd.column_ack", "u_cdc_fifo.write_gray", "u_cdc_fifo.read_gray"]
reason = "four-phase request and acknowledge of the register access and of the column fetch, and the FIFO's Gray pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.access_write", "u_ahb_regs.access_index", "u_ahb_regs.access_wdata"]
to     = ["u_reg_bank.write", "u_reg_bank.index", "u_reg_bank.wdata"]
reason = "the access is held on hclk while the request is high and captured on clk_swc under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bank.access_rdata"]
to     = ["u_ahb_regs.hrdata"]
reason = "read data is held on clk_swc while the acknowledge is high and taken on hclk under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_refill.column_address"]
to     = ["u_axi_rd.burst_address"]
reason = "the column address is held on clk_swc while the column request is high and taken on clk_noc under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_rd.column_ack_error"]
to     = ["u_refill.ack_error"]
reason = "the error flag is held on clk_noc while the column acknowledge is high and taken on clk_swc under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_swc_n"]
to     = ["u_reset_swc.stage_q", "u_reset_noc_swc.stage_q", "u_reset_hclk_swc.stage_q"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain that it resets (Specification, section 2.2)"

[[crossing]]
scheme = "reset"
from   = ["rst_noc_n"]
to     = ["u_reset_noc.stage_q", "u_reset_swc_noc.stage_q"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain that it resets (Specification, section 2.2)"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_reset_hclk.stage_q", "u_reset_swc_hresetn.stage_q"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain that it resets (Specification, section 2.2)"

[[crossing]]
scheme = "other"
from   = ["rst_swc_n", "rst_core*_n"]
to     = ["u_port*.rst_swc_n", "u_port*.rst_core_n"]
reason = "the resets go straight to the partitions, whose own synchronizers release them; the partition's sign-off checks that scheme"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each undoes the fix of a serious row of the design review. The models run
# on two threads, one run each, so that a failing line names the fault. A
# model fault must print its run's row with the result fail, because the
# summary line alone also follows a crash or a time-out.
[[fault]]
name  = "epoch_one_bit"
patch = "tests/faults/epoch_one_bit.patch"
fails = "bench"

[[fault]]
name    = "epoch_one_bit_model"
patch   = "tests/faults/epoch_one_bit_model.patch"
command = "python3 model/murphi/run_models.py --build build/model/faults --threads 2 --time-limit 120 --only swc_reset_counted"
says    = "swc_reset_counted    pass     fail"

[[fault]]
name  = "epoch_counts_kept"
patch = "tests/faults/epoch_counts_kept.patch"
fails = "bench:run/test=reset_noc,seed=1"

[[fault]]
name    = "epoch_counts_kept_model"
patch   = "tests/faults/epoch_counts_kept_model.patch"
command = "python3 model/murphi/run_models.py --build build/model/faults --threads 2 --time-limit 120 --only noc_reset_cleared"
says    = "noc_reset_cleared    pass     fail"

[[fault]]
name  = "rready_refill_reset"
patch = "tests/faults/rready_refill_reset.patch"
fails = "bench:run/test=reset_swc,seed=1"

[[fault]]
name  = "bank1_sixth_stage"
patch = "tests/faults/bank1_sixth_stage.patch"
fails = "bench:run/test=conflicts,seed=1"

[[fault]]
name    = "bank1_sixth_stage_model"
patch   = "tests/faults/bank1_sixth_stage_model.patch"
command = "python3 model/murphi/run_models.py --build build/model/faults --threads 2 --time-limit 120 --only pipeline"
says    = "pipeline             pass     fail"

[[fault]]
name  = "refill_cross_reset_removed"
patch = "tests/faults/refill_cross_reset_removed.patch"
fails = "bench"

# The retirement fix of release 1.3 (Design Review, section 3, rows U1, U3
# and U5): a port reset keeps its columns, a held reset stalls every refill,
# and the ID of release 1.2.
[[fault]]
name  = "reset_keeps_columns"
patch = "tests/faults/reset_keeps_columns.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "held_reset_stalls_refill"
patch = "tests/faults/held_reset_stalls_refill.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "release_id"
patch = "tests/faults/release_id.patch"
fails = "bench:run/test=ahb,seed=1"

# The SRAM clock gates: a bank macro's gate stays closed in its write
# cycles, or open in every cycle.
[[fault]]
name  = "macro_write_unclocked"
patch = "tests/faults/macro_write_unclocked.patch"
fails = "bench:run/test=refill,seed=1"

[[fault]]
name  = "macro_clock_open"
patch = "tests/faults/macro_clock_open.patch"
fails = "bench:run/test=workload,seed=1"

# The register clock gates: a missed grant leaves the slot states behind,
# a port's response register misses its read, and the register bank stops
# counting fetched columns.
[[fault]]
name  = "state_gate_misses_grant"
patch = "tests/faults/state_gate_misses_grant.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
name  = "response_gate_misses_select"
patch = "tests/faults/response_gate_misses_select.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
name  = "settings_gate_misses_column_end"
patch = "tests/faults/settings_gate_misses_column_end.patch"
fails = "bench:run/test=ahb,seed=1"

# Every clock gate counts its edges against its open cycles in simulation:
# a cell whose enable pin is tied high passes edges that no output shows.
[[fault]]
name  = "clock_gate_pin_open"
patch = "tests/faults/clock_gate_pin_open.patch"
fails = "bench:run/test=workload,seed=1"

# The scoreboard's state gate counts its events apart from its enable: a
# term that opens the gate in idle cycles changes no output.
[[fault]]
name  = "state_gate_opens_idle"
patch = "tests/faults/state_gate_opens_idle.patch"
fails = "bench:run/test=workload,seed=1"
