# ============================================================================
# integration.mk : hand-off check and integration figures
# ============================================================================

.PHONY: handoff_check integration_figures integration_tables

INTEGRATION_DIR  ?= $(FLOW_DIR)/integration
HANDOFF_SLOW_LIB      ?= $(HANDOFF_DIR)/rcal_slow.lib
HANDOFF_FAST_LIB      ?= $(HANDOFF_DIR)/rcal_fast.lib
HANDOFF_SLOW_HOLD_LIB ?= $(HANDOFF_DIR)/rcal_slow_hold.lib
HANDOFF_FAST_HOLD_LIB ?= $(HANDOFF_DIR)/rcal_fast_hold.lib
SIGNOFF_REPORT   ?= build/signoff/rcal/report.json
RUN              ?=

PORT_FIGURES       = $(INTEGRATION_DIR)/port_timing_func.csv
SHIFT_PORT_FIGURES = $(INTEGRATION_DIR)/port_timing_shift.csv
CLOCK_FIGURES      = $(INTEGRATION_DIR)/clock_report.csv

# ----------------------------------------------------------------------------
# Figures of the final database
# ----------------------------------------------------------------------------
# These rules read the final database as it stands and rebuild no stage.
integration_figures:
	@mkdir -p $(INTEGRATION_DIR)
	tclsh scripts/port_timing.tcl -sdc $(FLOW_SDC) -mode func -threads $(THREADS) -csv $(PORT_FIGURES) $(CHECK_ODB)
	tclsh scripts/port_timing.tcl -sdc $(SHIFT_SDC) -mode shift -threads $(THREADS) -csv $(SHIFT_PORT_FIGURES) $(CHECK_ODB)
	tclsh scripts/clock_report.tcl -sdc $(FLOW_SDC) -shift_sdc $(SHIFT_SDC) -threads $(THREADS) -csv $(CLOCK_FIGURES) $(CHECK_ODB)

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------
# The Liberty views in a one-instance wrapper against the flat port timing,
# setup on the setup views and hold on the hold views
handoff_check:
	@mkdir -p $(INTEGRATION_DIR)
	tclsh scripts/port_timing.tcl -sdc $(FLOW_SDC) -mode func -threads $(THREADS) -csv $(PORT_FIGURES) $(CHECK_ODB)
	tclsh scripts/handoff_check.tcl -flat $(PORT_FIGURES) -slow $(HANDOFF_SLOW_LIB) -fast $(HANDOFF_FAST_LIB) \
	  -slow_hold $(HANDOFF_SLOW_HOLD_LIB) -fast_hold $(HANDOFF_FAST_HOLD_LIB) -report $(INTEGRATION_DIR)/handoff_paths.rpt

# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------
# Rewrites the figure tables of doc/integration.rst, naming the run
# (make integration_tables RUN=route-7)
integration_tables:
	@test -n "$(RUN)" || { echo "integration_tables: name the run that made the figures, e.g. RUN=route-7"; exit 1; }
	$(PYTHON_EXE) scripts/integration_tables.py --run "$(RUN)" --clocks $(CLOCK_FIGURES) \
	  --ports $(PORT_FIGURES) $(SHIFT_PORT_FIGURES) --signoff $(SIGNOFF_REPORT) doc/integration.rst
