# ============================================================================
# rcal.toml : sign-off configuration of the flat block rcal
# ============================================================================

include = "signoff/rcal.limits.toml"
design  = "design.json"
patience = 4

# The layout judged; make grid_drc points it at the power grid alone
[vars]
layout  = "build/flow/final"
handoff = "build/flow/handoff"

[files]
synth = "build/flow/1_synth.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rcal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcal_shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers, loads and the budgets the specification leaves to the project
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["tap_phase", "wt_phase"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = ["scan_ring_in"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_ring_out"]
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["tap_iq*", "tap_valid", "tap_grp*", "slot_strobe"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["tap_phase", "wt_valid", "wt_chain*", "wt_gain*", "wt_angle*", "wt_delay*", "wt_phase"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["scan_in*", "scan_en"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["scan_ring_in"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_ring_out"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros, with the project's own simulation models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement; the ports exist in the RTL with outputs tied low"

# ----------------------------------------------------------------------------
# Crossings between clk_ring and clk_quarter, and the asynchronous resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous reset pins, each taken through a two-stage synchronizer in every domain, in both modes since no mode bypasses the synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_registers.config_request", "u_core_config.config_acknowledge",
          "u_core_config.config_valid", "u_ring.u_registers.status_request",
          "u_core_config.status_acknowledge"]
reason = "the flags of both four-phase handshakes and the config_valid level, each taken through a two-stage synchronizer (Specification, section 2.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_registers.transfer"]
to     = ["u_core_config.core_config"]
reason = "held transfer register, loaded by the core only on the synchronized request and changed by the ring only while no request is up (Specification, section 2.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_core_config.status_snapshot"]
to     = ["u_ring.u_registers.status_copy"]
reason = "held status snapshot, copied by the ring only on the synchronized acknowledge of its status request (Specification, section 2.3)"

# ----------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/rcal.lef"
built     = "$handoff/rcal.lef"

[[rebuilt]]
committed = "handoff/rcal_*.lib"
built     = "$handoff/rcal_*.lib"

[[rebuilt]]
committed = "handoff/rcal_*.sdc"
built     = "$handoff/rcal_*.sdc"
