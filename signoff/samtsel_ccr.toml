# ------------------------------------------------------------------
# samtsel_ccr.toml    Sign-off configuration of samtsel_ccr
# ------------------------------------------------------------------

include  = "signoff/samtsel_ccr.limits.toml"
design   = "design.json"
patience = 4

# ------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------

[files]
synth = "build/samtsel_ccr/1_synth.v"
odb   = "build/samtsel_ccr/6_final.odb"
gds   = "build/samtsel_ccr/6_final.gds"

# ------------------------------------------------------------------
# Corners on the restricted libraries
# ------------------------------------------------------------------

[[corner]]
name = "SS"
lib  = ["build/lib/SS/*.lib"]

[[corner]]
name = "TT"
lib  = ["build/lib/TT/*.lib"]

[[corner]]
name = "FF"
lib  = ["build/lib/FF/*.lib"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/samtsel_ccr.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/samtsel_ccr.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the nine chains stitched after synthesis"
