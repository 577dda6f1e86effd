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
