# ============================================================================
# swc_top_eco1.toml
# Sign-off configuration of functional ECO 1 on the top
# ============================================================================

# The limits are the top's own. The design is the patched copy of the RTL
# and testbench that make writes (flow/eco.mk), and the layout is the ECO on
# the released routed top.
include = "signoff/swc_top.limits.toml"
design  = "build/eco1/design.json"
patience = 3

[vars]
port_views = "build/flow_top/port_final_views"

[files]
synth = "build/eco1/synth/swc_top.v"
def   = "build/eco1/final/swc_top.def"
gds   = "build/eco1/final/swc_top.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The ECO starts from the released routed top. Its ports, pins and outline,
# its clock tree and the place of every cell that the change does not touch
# stay as they were.
[frozen]
start  = "build/swc_top/final/swc_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO 1 changes the scoreboard's column reset and refill grant and the ID value, on the routed top of release 1.2"

# The gates of the old next-state logic that the patched netlist no longer
# uses, removed by the ECO (its table of changes, run eco1_01). No cell of
# the release moved.
except = ["_34621_", "_34623_", "_34624_", "_34625_", "_34626_", "_36189_",
           "_36190_", "_36191_", "_36192_", "_36193_", "_36194_", "_36195_",
           "_36196_", "_38865_", "_38866_", "_38867_", "_38884_", "_38885_",
           "_38928_", "_38970_", "_38971_", "_39009_", "_39012_", "_39018_",
           "_39019_", "_39020_", "_39021_", "_39046_", "_39049_", "_39067_",
           "_39069_", "_39112_", "_39113_", "_39155_", "_39228_", "_39253_",
           "_39256_", "_39333_", "_39424_", "_39425_", "_39468_", "_39504_",
           "_39507_", "_39622_", "_39623_", "_39624_", "_39663_", "_39664_",
           "_39746_", "_39747_", "_39789_", "_39790_", "_39898_", "_39905_",
           "_39906_", "_39951_", "_39997_", "_40084_", "_40085_", "_40123_",
           "_40439_", "_40440_", "_40442_", "_40443_", "_40609_", "_40615_",
           "_40618_", "_40684_", "_40687_", "_40689_", "_40730_", "_40771_",
           "_40772_", "_40817_", "_40855_", "_40893_", "load_slew99091", "remap94059",
           "remap94060", "remap94791", "remap94844", "remap94845", "remap94846", "remap94848",
           "remap94916"]

# The size of the change, read from the layout tool's edit of the patched
# netlist before the layout run: 286 cells in, 85 out, 636 nets with other
# pins. Repair may add half as many cells again, each new cell may displace
# a filler or decap, and the router may move a net beside each changed one.
[[goal]]
figure = "cells_added"
max    = 430

[[goal]]
figure = "cells_removed"
max    = 520

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1300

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
# Each puts back one part of release 1.2 in the patched copy. The faults of
# the release's own fixes are planted by the top's configuration, whose RTL
# they patch.
[[fault]]
name  = "reset_keeps_columns"
patch = "eco/eco1/faults/reset_keeps_columns.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "held_reset_stalls_refill"
patch = "eco/eco1/faults/held_reset_stalls_refill.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "release_id"
patch = "eco/eco1/faults/release_id.patch"
fails = "bench:run/test=ahb,seed=1"
