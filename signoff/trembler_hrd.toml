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

# ---------------------------------------------------------------- modes
# One SDC serves both modes; SIGNOFF_MODE selects the clocks and the case
# analysis on scan_en.
[[mode]]
name = "func"
sdc  = ["constraints/trembler_hrd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trembler_hrd.sdc"]

# ---------------------------------------------------------------- ports, shift mode
# The specification gives port budgets for the functional mode only. Shift
# keeps the same absolute budgets, driver and load, which at its 10 ns
# period are far easier than the ports need.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name     = "s_base_*"
modes    = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
