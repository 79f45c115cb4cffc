# rcal: the specification's limits for the receive reciprocity tracker (flat block, ASAP7)

kind = "block"
kit  = "asap7"

# planned size about 50,000 cells; this ceiling is twice the estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# static IR drop: each macro's own power on top of the workload's
[power]
macro_mw.fakeram_256x64    = 3.0
macro_mw.fakeregfile_64x64 = 2.5

# ---------------------------------------------------------------------------
# clocks: setup uncertainty 3% of each period, hold 8 ps
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_ref"
modes          = ["func"]
period_ns      = 1.01725
uncertainty_ns = [0.008, 0.03052]

[[timing.clock]]
name           = "clk_half"
modes          = ["func"]
period_ns      = 2.0345
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name           = "clk_quarter"
modes          = ["func"]
period_ns      = 4.069
uncertainty_ns = [0.008, 0.12207]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------------------
# port budgets, against the mean clock arrival at the port registers
# ---------------------------------------------------------------------------

# DFE tap, west edge, clk_half
[[timing.port]]
name     = ["tap_iq*", "tap_valid", "tap_grp*"]
modes    = ["func"]
input_ns = [0.0, 1.32]

# beamformer weight port, east edge, clk_quarter
[[timing.port]]
name      = ["wt_valid", "wt_chain*", "wt_gain*", "wt_angle*", "wt_delay*"]
modes     = ["func"]
output_ns = [0.0, 1.83]

# slot strobe, south edge, clk_ref
[[timing.port]]
name     = ["slot_strobe"]
modes    = ["func"]
input_ns = [0.0, 0.46]

# register ring, north edge, clk_ring
[[timing.port]]
name      = ["ring_in_valid", "ring_in_data*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["ring_out_valid", "ring_out_data*"]
modes     = ["func", "shift"]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------------------
# throughput: lane-cycles to absorb one block (about 10,800 core cycles at four lanes)
# ---------------------------------------------------------------------------

[[goal]]
figure = "absorb_lane_cycles"
value  = "bench_absorb_cycles * bench_lanes"
max    = 44000

# ---------------------------------------------------------------------------
# outline: the frozen netlist at 54% starting utilization, 3:2 (die about 28,995 um2)
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 29000
