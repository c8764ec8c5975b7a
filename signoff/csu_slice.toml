# =============================================================================
# csu_slice.toml : sign-off configuration of the call slice
# =============================================================================

include = "signoff/csu_slice.limits.toml"
design  = "designs/csu_slice.json"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/synth/csu_slice/csu_slice.v"
def   = "build/pnr/csu_slice/results/asap7/csu_slice/base/6_final.def"
gds   = "build/pnr/csu_slice/results/asap7/csu_slice/base/6_final.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/csu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_slice.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Scheduler channels take the top's budget plus 40 ps. Ports that meet top
# flops leave 60% of the period outside the slice.

[[timing.port]]
name      = ["call_*"]
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["ret_*"]
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["issue_*"]
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["frame_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["csr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"
