# ============================================================================
# rcal_func.sdc : functional mode constraints
# ============================================================================

source constraints/environment.sdc

# ----------------------------------------------------------------------------
# clk_ref
# ----------------------------------------------------------------------------
create_clock -name clk_ref -period 1017.25 [get_ports clk_ref]
set_clock_uncertainty -setup 30.52 [get_clocks clk_ref]
set_clock_uncertainty -hold  8     [get_clocks clk_ref]

# ----------------------------------------------------------------------------
# clk_half and clk_quarter
# ----------------------------------------------------------------------------
set half_gate    [get_cells -filter "ref_name =~ ICG*" u_divider*half*]
set quarter_gate [get_cells -filter "ref_name =~ ICG*" u_divider*quarter*]

# Divided clock on the half-rate gate output. The gate passes every second
# clk_ref pulse, so the clock rises with clk_ref and is high for one clk_ref
# half period.
create_generated_clock -name clk_half -source [get_ports clk_ref] -master_clock clk_ref \
  -edges {1 2 5} [get_pins -of_objects $half_gate -filter "direction == output"]
set_clock_uncertainty -setup 61.04 [get_clocks clk_half]
set_clock_uncertainty -hold  8     [get_clocks clk_half]

# Divided clock on the quarter-rate gate output, every fourth clk_ref pulse
create_generated_clock -name clk_quarter -source [get_ports clk_ref] -master_clock clk_ref \
  -edges {1 2 9} [get_pins -of_objects $quarter_gate -filter "direction == output"]
set_clock_uncertainty -setup 122.07 [get_clocks clk_quarter]
set_clock_uncertainty -hold  8      [get_clocks clk_quarter]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan multiplexers select D, and the divider counts
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------
source constraints/ring.sdc

# ----------------------------------------------------------------------------
# DFE tap, west edge
# ----------------------------------------------------------------------------
set tap_inputs [get_ports {tap_iq[*] tap_valid tap_grp[*]}]
set tap_side   [at_mean_arrival clk_half]
set_input_delay {*}$tap_side -max 1320 $tap_inputs
set_input_delay {*}$tap_side -min 0    $tap_inputs

set ref_side [at_mean_arrival clk_ref]
set_output_delay {*}$ref_side -max 500 [get_ports tap_phase]
set_output_delay {*}$ref_side -min 0   [get_ports tap_phase]

# ----------------------------------------------------------------------------
# Weight port, east edge
# ----------------------------------------------------------------------------
set weight_outputs [get_ports {wt_valid wt_chain[*] wt_gain[*] wt_angle[*] wt_delay[*]}]
set weight_side    [at_mean_arrival clk_quarter]
set_output_delay {*}$weight_side -max 1830 $weight_outputs
set_output_delay {*}$weight_side -min 0    $weight_outputs

set_output_delay {*}$ref_side -max 500 [get_ports wt_phase]
set_output_delay {*}$ref_side -min 0   [get_ports wt_phase]

# ----------------------------------------------------------------------------
# Slot strobe, south edge
# ----------------------------------------------------------------------------
set_input_delay {*}$ref_side -max 460 [get_ports slot_strobe]
set_input_delay {*}$ref_side -min 0   [get_ports slot_strobe]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and enters only the first stage of the clk_ref reset
# synchronizer. A zero input delay from the mean clk_ref arrival makes that
# stage an endpoint of clk_ref, so its hold check stays, and the bound below
# replaces the setup check. Half a clk_ref period keeps the wire short.
set_input_delay {*}$ref_side 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains shift only in shift mode. Here the core scan ports are held to
# half a clk_ref period and the ring scan ports to half a clk_ring period, so
# that no chain end is left untimed.
set_input_delay  {*}$ref_side  -max 500  [get_ports {scan_in[*]}]
set_input_delay  {*}$ref_side  -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$ref_side  -max 500  [get_ports {scan_out[*]}]
set_output_delay {*}$ref_side  -min 0    [get_ports {scan_out[*]}]
set_input_delay  {*}$ring_side -max 5000 [get_ports scan_ring_in]
set_input_delay  {*}$ring_side -min 0    [get_ports scan_ring_in]
set_output_delay {*}$ring_side -max 5000 [get_ports scan_ring_out]
set_output_delay {*}$ring_side -min 0    [get_ports scan_ring_out]

# ----------------------------------------------------------------------------
# Scan data inputs
# ----------------------------------------------------------------------------
# The scan flops exist from the scan swap on. With scan_en held at 0 every
# scan multiplexer selects D, so no value launched into an SI pin can reach a
# flop output in this mode, and the chains between clk_ref, clk_half and
# clk_quarter carry no functional path. Those pins are timed in shift mode.
set scan_data_pins [get_pins -quiet -hierarchical -filter "lib_pin_name == SI" *]
if {[llength $scan_data_pins] > 0} {
  set_false_path -to $scan_data_pins
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
set core_clock clk_quarter
source constraints/crossings.sdc
