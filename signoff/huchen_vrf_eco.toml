# ======================================================================
# huchen_vrf_eco.toml   Sign-off configuration of the ECO revision
# ======================================================================

include = "signoff/huchen_vrf.limits.toml"
design  = "design.json"

# The base build folder, from which the ECO starts and into whose eco/
# folder it writes
[vars]
build = "build/huchen_vrf"

# Equivalence is proved against the base synthesized netlist, since the
# ECO leaves the function as it is.
[files]
synth = "$build/synth/huchen_vrf.v"
def   = "$build/eco/huchen_vrf.def"
gds   = "$build/eco/huchen_vrf.gds"

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

# The ECO adds and resizes buffers and moves few cells, so placement and
# the netlist can differ from the base routed layout, and all else is
# held.
[frozen]
start  = "$build/final/huchen_vrf.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO keeps function, clock tree, macros and pins of the base revision"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eco/huchen_vrf_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/huchen_vrf_eco_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and ordered again by clock-tree leaf after the tree is built"

# ----------------------------------------------------------------------
# Ports the specification gives no budget
# ----------------------------------------------------------------------

# Clocks and resets are driven like every other port.
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "presetn"
driver = "BUFx4_ASAP7_75t_L"

# Scan ports take the budget of the core-side ports in both modes.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# In the shift mode the functional ports keep their functional budgets.
[[timing.port]]
name      = "seq_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ex_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ld_*"
modes     = ["shift"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "bus_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted at once and released through the two-flop synchronizers u_core_reset (clk) and u_core_flag (pclk)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted at once and released through the two-flop synchronizer u_apb_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_cfg.ack"]
reason = "request and acknowledge of the four-phase configuration handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.held"]
reason = "the core's flag for a posted write that it holds, read into STATUS.PENDING through u_held_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
reason = "the core's synchronized reset, taken into the APB domain by u_core_flag as the core-in-reset flag"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.write_hold", "u_apb.word_hold", "u_apb.wdata_hold"]
reason = "held by the APB side from before the request rises until the acknowledge falls, and copied by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.read_data"]
reason = "held by the core while the acknowledge is high, and taken by the APB side on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register holds bits above 10, and unused register bits read as zero"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte address bits 1:0 are ignored, and no register holds write data bits above 10"

# ----------------------------------------------------------------------
# Static drop share
# ----------------------------------------------------------------------

# The block's share of the 3% static drop, the rest being left to the
# parent's grid (integration notes, section 7).
[[goal]]
figure = "ir_drop_pct"
max    = 2

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
