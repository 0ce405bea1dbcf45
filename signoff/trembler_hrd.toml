# ============================================================================
# trembler_hrd.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/trembler_hrd.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- built views
# The Makefile's BUILD_DIR; make signoff passes its own.
[vars]
build = "build/trembler_hrd"
final = "7_eco"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$final.odb"
gds   = "$build/$final.gds"

# ---------------------------------------------------------------- released views
# make views writes these under $build/views/, and make release-views
# copies them here.
[[rebuilt]]
committed = "views/*.lef"
built     = "$build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "$build/views/*.lib"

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

# ---------------------------------------------------------------- scan
# Scan flops replace the plain flops at the floorplan, and the chains are
# stitched by location after global placement. The RTL only carries the
# ports, with scan_out tied low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.commit_request_q", "u_config.commit_acknowledge_q",
          "u_config.status_request_q", "u_config.status_acknowledge_q"]
reason = "levels of the four-phase commit and status handshakes, each through a two-stage hrd_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config.shadow_width_q", "u_config.shadow_height_q", "u_config.shadow_taps_q",
          "u_config.shadow_escape_q", "u_config.shadow_counts_q", "u_config.shadow_symbols_q"]
reason = "the core copies the shadow registers only while the synchronized commit request is high, and the ring writes them only while request and acknowledge are low"

[[crossing]]
scheme = "qualified"
from   = ["u_config.status_hold_q"]
reason = "the ring copies the status holding register only while the synchronized status request is high, and the core loads it only while request and acknowledge are low"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, each on the launch branch of a shift hop whose capture branch arrives later, and each feeding one scan input only"

[[allow]]
what   = "unread_input"
names  = ["s_base_tdata[120]", "s_base_tdata[121]", "s_base_tdata[122]", "s_base_tdata[123]",
          "s_base_tdata[124]", "s_base_tdata[125]", "s_base_tdata[126]", "s_base_tdata[127]"]
reason = "a sample beat carries twelve 10-bit samples in bits 119:0, and bits 127:120 carry nothing"

[[allow]]
what   = "constant_output"
names  = ["m_out_tdata[120]", "m_out_tdata[121]", "m_out_tdata[122]", "m_out_tdata[123]",
          "m_out_tdata[124]", "m_out_tdata[125]", "m_out_tdata[126]", "m_out_tdata[127]"]
reason = "an output beat carries twelve samples in bits 119:0, and bits 127:120 are driven low"
