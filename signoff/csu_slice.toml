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
def   = "build/layout/csu_slice/final.def"
gds   = "build/layout/csu_slice/final.gds"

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
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"
