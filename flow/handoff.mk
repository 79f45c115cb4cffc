# ============================================================================
# handoff.mk : hand-off views for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
HANDOFF_DIR       ?= $(FLOW_DIR)/handoff
HANDOFF_SCRIPTS    = flow/scripts
STA               ?= sta
# Modes whose constraints sta writes again with the clock gates' SE held at 0
# (see handoff_sdc_write.tcl)
HANDOFF_ICG_MODES ?= shift
HANDOFF_WORK      ?= $(FLOW_DIR)/handoff_work
HANDOFF_LOGS      ?= $(FLOW_DIR)/logs

HANDOFF_FILES = rcal.gds rcal.lef rcal_slow.lib rcal_fast.lib rcal_slow_hold.lib rcal_fast_hold.lib rcal.v rcal_physical.v \
                rcal_physical_only.txt rcal.spef $(foreach mode,$(MODE_NAMES),rcal_$(mode).sdc)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST
	$(MAKE) --no-print-directory handoff_check

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics of the finish stage
# ----------------------------------------------------------------------------
# final.gds, final.v, final.spef and views/rcal.lef are written with final.odb
$(HANDOFF_DIR)/rcal.gds: $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.gds $@

$(HANDOFF_DIR)/rcal.v: $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/rcal.spef: $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.spef $@

$(HANDOFF_DIR)/rcal.lef: $(FLOW_DIR)/final.odb $(HANDOFF_SCRIPTS)/handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR)
	tclsh $(HANDOFF_SCRIPTS)/handoff_lef.tcl $(FLOW_DIR)/views/rcal.lef $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/rcal_physical.v $(HANDOFF_DIR)/rcal_physical_only.txt &: $(FLOW_DIR)/final.odb $(HANDOFF_SCRIPTS)/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) $(RUN_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl > $(FLOW_DIR)/logs/handoff_netlist.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/handoff_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing views, one session a corner and kind
# ----------------------------------------------------------------------------
# Setup views (rcal_slow.lib, rcal_fast.lib) and hold views
# (rcal_slow_hold.lib, rcal_fast_hold.lib) from one script
$(HANDOFF_DIR)/rcal_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_SDC) constraints/environment.sdc \
                           $(HANDOFF_SCRIPTS)/handoff_view.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_KIND=$(if $(findstring _hold,$*),hold,setup) \
	  VIEW_FILE=$@ VIEW_WORK_DIR=$(HANDOFF_WORK) \
	  $(RUN_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_view.tcl > $(HANDOFF_LOGS)/view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/view_$*.log; exit 1; }
	@grep '^\(setup\|hold\) view:' $(HANDOFF_LOGS)/view_$*.log

# ----------------------------------------------------------------------------
# Constraints per mode
# ----------------------------------------------------------------------------
# Compacted from the finish stage's write_sdc output, then read alone in a
# bare sta session with the SS Liberty as installed and the final netlist.
# The file takes its place only once check_setup is clean.
mode_constraints = $(lastword $(subst =, ,$(filter $(1)=%,$(MODE_SDCS))))
handoff_input    = $(if $(filter $(1),$(HANDOFF_ICG_MODES)),$(HANDOFF_WORK)/written_$(1).sdc,$(FLOW_DIR)/final_$(1).sdc)
handoff_writer   = $(if $(filter $(1),$(HANDOFF_ICG_MODES)),-writer $(HANDOFF_SCRIPTS)/handoff_sdc_write.tcl)

$(HANDOFF_DIR)/rcal_%.sdc: $(FLOW_DIR)/final_%.sdc $(FLOW_DIR)/final.odb \
                           $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	tclsh $(HANDOFF_SCRIPTS)/handoff_sdc.tcl -mode $* -constraints $(call mode_constraints,$*) $(call handoff_writer,$*) \
	  -input $(call handoff_input,$*) -netlist $(FLOW_DIR)/final.v -output $(HANDOFF_WORK)/rcal_$*.sdc
	HANDOFF_SDC=$(HANDOFF_WORK)/rcal_$*.sdc HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_NETLIST=$(FLOW_DIR)/final.v HANDOFF_DESIGN=rcal \
	  $(STA) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/handoff_sdc_check.tcl > $(HANDOFF_LOGS)/handoff_sdc_$*.log 2>&1 \
	  || { grep -v '^\(create\|set\|current\)_\|^#\|^  ' $(HANDOFF_LOGS)/handoff_sdc_$*.log | tail -20; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/handoff_sdc_$*.log
	mv $(HANDOFF_WORK)/rcal_$*.sdc $@

# The kit's clock gates pass no rising edge in OpenSTA while SE is held at 1,
# so a mode that holds it is written again in sta with SE held at 0 at every
# gate. The port budgets then rest on the clock arrivals that the top sees.
$(HANDOFF_WORK)/written_%.sdc: $(FLOW_DIR)/final.odb $(HANDOFF_SCRIPTS)/handoff_sdc_write.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_NETLIST=$(FLOW_DIR)/final.v HANDOFF_SPEF=$(FLOW_DIR)/final.spef HANDOFF_DESIGN=rcal \
	  HANDOFF_CONSTRAINTS=$(call mode_constraints,$*) HANDOFF_WRITTEN=$@ \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_SCRIPTS)/handoff_sdc_write.tcl > $(HANDOFF_LOGS)/handoff_sdc_write_$*.log 2>&1 \
	  || { grep -v '^Warning 1521' $(HANDOFF_LOGS)/handoff_sdc_write_$*.log | tail -20; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/handoff_sdc_write_$*.log

$(foreach mode,$(HANDOFF_ICG_MODES),$(eval $(HANDOFF_DIR)/rcal_$(mode).sdc: $(HANDOFF_WORK)/written_$(mode).sdc))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_SCRIPTS)/handoff_manifest.py
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_manifest.py $(HANDOFF_DIR)
