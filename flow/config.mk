# ============================================================================
# config.mk : ORFS synthesis settings for rcal
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME        = rcal
export PLATFORM           = asap7
export VERILOG_FILES      = rtl/rcal_pkg.sv $(filter-out rtl/rcal_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE           = constraints/rcal_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
# Slow corner for synthesis. LVT comes first, so flops, ties and clock
# buffers are LVT, and SLVT is left to the mapper for the critical paths.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Macros, and the RVT buffer library that holds the constraints' port driver.
# Every RVT cell is kept out of the netlist by DONT_USE_CELLS.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# Plain adders and one ABC pass for delay: the stock full-adder map gives
# slow carry chains at this clock.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1017
export SYNTH_HIERARCHICAL     = 0
