# =============================================================================
# csu_top_reserve.toml : sign-off configuration of the top, revision 2
# =============================================================================

include = "signoff/csu_top.limits.toml"
design  = "designs/csu_top_reserve.json"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The slice's own memories need an entry at the top too.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Hardened slice, placed four times. These are the base revision's views
# until revision 2's slice is laid out and handed off.
[[macro]]
name = "csu_slice"
lef  = "build/pnr/csu_slice/abstract/csu_slice.lef"
gds  = "build/layout/csu_slice/final.gds"
lib  = { slow = "build/pnr/csu_slice/abstract/csu_slice_slow.lib", typical = "build/pnr/csu_slice/abstract/csu_slice_typical.lib", fast = "build/pnr/csu_slice/abstract/csu_slice_fast.lib" }

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/csu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_top.sdc"]

# =============================================================================
# Crossings
# =============================================================================

# Both reset pins are held high in shift, so their entries hold in func only.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous, sampled as data by a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register-port reset pin, asynchronous, sampled as data by two-flop synchronizers on reg_clk and on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q"]
reason = "register request flag from reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.acknowledge_flag_q"]
reason = "register acknowledge flag from clk to reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write_q", "u_reg_port.hold_addr_q", "u_reg_port.hold_wdata_q"]
reason = "held from the request until the acknowledge, and read on clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.rdata_hold_q"]
reason = "held while the acknowledge flag is high, and read on reg_clk only behind the synchronized acknowledge"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"
