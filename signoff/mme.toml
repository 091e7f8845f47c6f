# ----------------------------------------------------------------------
# mme.toml
# Sign-off configuration of the MME block
# ----------------------------------------------------------------------

include = "signoff/mme.limits.toml"
design  = "design.json"

[files]
synth = "build/mme/synth/mme.v"
odb   = "build/mme/6_final.odb"
gds   = "build/mme/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to clk and enters a two-flop synchronizer"

# The synchronizer flops are not on a scan chain, so shift mode keeps the
# same structure, but it is listed on its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "rst_n is asynchronous to clk and enters a two-flop synchronizer, which is left off the scan chains"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement, and the RTL ties scan_out low until then"
