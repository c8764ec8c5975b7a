# =============================================================================
# csu_slice_reserve8.toml : sign-off configuration of the slice, revision 3
# =============================================================================

include = "signoff/csu_slice.limits.toml"
design  = "designs/csu_slice_reserve8.json"

# =============================================================================
# Files
# =============================================================================

# The netlist is the patched RTL's synthesis, which the ECO's layout is
# compared with, register by register.
[files]
synth = "build/reserve8/synth/csu_slice/csu_slice.v"
def   = "build/layout/csu_slice_reserve8/final.def"
gds   = "build/layout/csu_slice_reserve8/final.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The slice is tested where it stands, in the top's bench, so the top's
# record banks need their model here too.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "registers are word aligned, so byte address bits 1:0 are ignored, and the widest writable slice register (ERR_STATUS, DEBUG_WARP) is 5 bits"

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

# A scheduler channel takes the top's budget, the port strip's delay at SS
# (42 ps in, 50 ps out) and a clock allowance (26 ps in, 37 ps out), as in
# the slice's constraints, and each input the lateness of the top's worst
# path into it, from the flat check on the layouts of run signoff_clean_23
# (call 75 ps, issue 32, frame 20) and, for ret, from the channel table on
# the layouts of run csu_top_route_31 (32 ps, 15 before). The call inputs'
# minimum is -8 ps. Ports that
# meet top flops leave 60% of the period outside the slice, and the reset,
# which comes from the top's reset register, 400 ps.

# call_ready is combinational from call_valid and call_data[4:0] and meets no
# slice register on that path, so the inputs' clock allowance and lateness are
# given back on this output, less 16 ps for the feedthrough (derived in the
# slice's constraints), and the decode keeps 154 ps. Its minimum gives back the
# inputs' -8 ps and adds both strips at FF.
[[timing.port]]
name      = ["call_ready"]
modes     = ["func"]
input_ns  = [-0.008, 0.618]
output_ns = [0.030, 0.440]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["call_*"]
modes     = ["func"]
input_ns  = [-0.008, 0.618]
output_ns = [0.0, 0.562]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["ret_*"]
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.527]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["issue_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.587]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["frame_*"]
modes     = ["func"]
input_ns  = [0.0, 0.648]
output_ns = [0.0, 0.647]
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
input_ns  = [0.0, 0.400]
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

# =============================================================================
# Frozen layout
# =============================================================================

# Revision 3 is made on revision 2's routed slice in metal only: the same
# cells in the same places, fill included, the clock tree, pins, their order
# and the outline kept, and every wire and via on V3 and above unchanged.
# Only M1, V1, M2, V2 and M3 may change (CSU Specification, section 11.5).
[frozen]
start  = "build/layout/csu_slice_reserve/final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]

# =============================================================================
# Goals
# =============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
