# ======================================================================
# huchen_vrf.toml   Sign-off configuration of the base revision
# ======================================================================

include = "signoff/huchen_vrf.limits.toml"
design  = "design.json"

[files]
synth = "build/huchen_vrf/synth/huchen_vrf.v"
def   = "build/huchen_vrf/final/huchen_vrf.def"
gds   = "build/huchen_vrf/final/huchen_vrf.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/huchen_vrf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/huchen_vrf_shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
