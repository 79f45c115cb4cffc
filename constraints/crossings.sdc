# ============================================================================
# crossings.sdc : handshakes between clk_ring and the core
# ============================================================================

# ----------------------------------------------------------------------------
# clk_ring and the core handshake clock
# ----------------------------------------------------------------------------
# The mode file names the core clock of the handshake flops in core_clock
# (clk_quarter in func, clk_scan in shift).

# Configuration into the core: a held transfer register and its request
# synchronizer. Both must land within half a clk_quarter period, so the held
# data is settled a full period before the synchronized request takes it.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks $core_clock]
# The held data and the synchronizer input have no common clock, so a hold
# check between them has no meaning. The bound above stays.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks $core_clock]

# Status and acknowledges back to the ring: a held snapshot, the acknowledge
# and config_valid into their synchronizers. The same half-period bound keeps
# the snapshot settled before the synchronized acknowledge qualifies it.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks clk_ring]
# No common clock, as above. The bound stays.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_ring]
