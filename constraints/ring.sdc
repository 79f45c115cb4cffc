# ============================================================================
# ring.sdc : register ring clock and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# clk_ring
# ----------------------------------------------------------------------------
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Ring ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set ring_side [at_mean_arrival clk_ring]

set_input_delay  {*}$ring_side -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_side -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_side -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_side -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Ring reset
# ----------------------------------------------------------------------------
# ring_rst_n is asynchronous and enters only the first stage of the clk_ring
# reset synchronizer. A zero input delay from the mean clk_ring arrival makes
# that stage an endpoint of clk_ring, so its hold check stays, and the bound
# below replaces the setup check. Half a clk_ref period keeps the wire short.
set_input_delay {*}$ring_side 0 [get_ports ring_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports ring_rst_n]
