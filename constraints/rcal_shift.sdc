# ============================================================================
# rcal_shift.sdc : scan shift mode constraints
# ============================================================================

source constraints/environment.sdc

# ----------------------------------------------------------------------------
# clk_scan
# ----------------------------------------------------------------------------
create_clock -name clk_scan -period 10000 [get_ports clk_ref]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold  8   [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en carries no case analysis here. The tester holds it at 1 through a
# shift, which selects SI, holds the divider and opens every clock gate, and
# it changes between shifts. Left free, it is timed against its budget below
# to the SE pins, the clock gates' test enables and the divider, and every
# gate passes clk_scan with its enable unknown.

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------
source constraints/ring.sdc

# ----------------------------------------------------------------------------
# Core scan chains
# ----------------------------------------------------------------------------
set scan_side [at_mean_arrival clk_scan]
set_input_delay  {*}$scan_side -max 5000 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_side -min 0    [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_side -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ring scan chain
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring_side -max 5000 [get_ports scan_ring_in]
set_input_delay  {*}$ring_side -min 0    [get_ports scan_ring_in]
set_output_delay {*}$ring_side -max 5000 [get_ports scan_ring_out]
set_output_delay {*}$ring_side -min 0    [get_ports scan_ring_out]

# scan_en also reaches the ring flops' SE pins, which clk_ring clocks apart
# from clk_scan. The tester changes scan_en only while clk_ring is held, so
# a bound of one clk_scan period from the launching edge replaces the setup
# check there, and the hold check goes with the other ring crossings.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The tester holds the functional ports during shift. They still reach
# functional flops, so they carry the scan budget on clk_scan.
set core_inputs  [get_ports {tap_iq[*] tap_valid tap_grp[*] slot_strobe}]
set core_outputs [get_ports {tap_phase wt_valid wt_chain[*] wt_gain[*] wt_angle[*] wt_delay[*] wt_phase}]
set_input_delay  {*}$scan_side -max 5000 $core_inputs
set_input_delay  {*}$scan_side -min 0    $core_inputs
set_output_delay {*}$scan_side -max 5000 $core_outputs
set_output_delay {*}$scan_side -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous, as in functional mode, with clk_scan on its
# synchronizer. The bound replaces the setup check, and the hold check stays.
set_input_delay {*}$scan_side 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
set core_clock clk_scan
source constraints/crossings.sdc
