# ============================================================================
# handoff.mk : hand-off views for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
HANDOFF_DIR       ?= $(FLOW_DIR)/handoff
HANDOFF_SCRIPTS    = flow/scripts
STA               ?= sta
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

$(HANDOFF_DIR)/rcal_%.sdc: $(FLOW_DIR)/final_%.sdc $(FLOW_DIR)/final.odb \
                           $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	tclsh $(HANDOFF_SCRIPTS)/handoff_sdc.tcl -mode $* -constraints $(call mode_constraints,$*) \
	  -input $(FLOW_DIR)/final_$*.sdc -netlist $(FLOW_DIR)/final.v -output $(HANDOFF_WORK)/rcal_$*.sdc
	HANDOFF_SDC=$(HANDOFF_WORK)/rcal_$*.sdc HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_NETLIST=$(FLOW_DIR)/final.v HANDOFF_DESIGN=rcal \
	  $(STA) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/handoff_sdc_check.tcl > $(HANDOFF_LOGS)/handoff_sdc_$*.log 2>&1 \
	  || { grep -v '^\(create\|set\|current\)_\|^#\|^  ' $(HANDOFF_LOGS)/handoff_sdc_$*.log | tail -20; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/handoff_sdc_$*.log
	mv $(HANDOFF_WORK)/rcal_$*.sdc $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_SCRIPTS)/handoff_manifest.py
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_manifest.py $(HANDOFF_DIR)
