# ============================================================================
# trembler_hrd.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/trembler_hrd.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- built views
[files]
synth = "build/trembler_hrd/1_synth.v"
odb   = "build/trembler_hrd/6_final.odb"
gds   = "build/trembler_hrd/6_final.gds"

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
