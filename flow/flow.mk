# ============================================================================
# flow.mk : synthesis, scan, floorplan, power grid and placement
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR     ?= build/flow
FLOW_THREADS ?= 4
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3
FLOW_SDC     ?= constraints/rcal_func.sdc

LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      ?= L R SL
MACRO_NAMES  ?= fakeram_256x64 fakeregfile_64x64
MACRO_LIBS   ?= $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   ?= $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF     ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS      ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS    ?= $(strip $(foreach vt,$(VT_TAGS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) $(MACRO_LIBS))

# The platform sets DONT_USE_CELLS itself, so synthesis gets it on the command
# line. DFFHQx4 has no scan twin, and RVT cells are loaded only for the port
# driver of the constraints.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
FLOW_DONT_USE  ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

export FLOW_HOME PLATFORM_DIR FLOW_DIR FLOW_THREADS FLOW_SDC PYTHON_EXE
export TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIBS FLOW_DONT_USE

FLOW_SCRIPTS = flow/scripts
ORFS_WORK    = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/rcal/base
RUN_FLOW     = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
CONSTRAINTS  = $(wildcard constraints/*.sdc)
CHECKS       = $(FLOW_SCRIPTS)/checks.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth scan floorplan pdn global_place place floorplan_check

synth:        $(FLOW_DIR)/1_synth.v
scan:         $(FLOW_DIR)/scan.odb
floorplan:    $(FLOW_DIR)/floorplan.odb
pdn:          $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
place:        $(FLOW_DIR)/place.odb

# Content stamps: a stamp holds the hash of a stage's inputs and settings and
# is rewritten only when that hash changes, so make reruns a stage on a
# changed input, never on a touched one (a fresh checkout has new dates).
define content_stamp
$(FLOW_DIR)/$(1).stamp: $(2) $(FLOW_DIR)/$(1).settings FORCE
	@mkdir -p $(FLOW_DIR)
	@hash=$$$$(cat $(2) $(FLOW_DIR)/$(1).settings 2>/dev/null | sha256sum | cut -d' ' -f1); \
	 if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$hash" ]; then echo $$$$hash > $$@; fi
endef

# Settings that change a stage's result go into its stamp
SETTINGS_synth        = FLOW_THREADS=$(FLOW_THREADS) SYNTH_DONT_USE=$(SYNTH_DONT_USE)
SETTINGS_scan         = FLOW_THREADS=$(FLOW_THREADS)
SETTINGS_floorplan    = FLOW_THREADS=$(FLOW_THREADS) SLOW_LIBS=$(SLOW_LIBS)
SETTINGS_pdn          = FLOW_THREADS=$(FLOW_THREADS)
SETTINGS_global_place = FLOW_THREADS=$(FLOW_THREADS) SLOW_LIBS=$(SLOW_LIBS) FLOW_DONT_USE=$(FLOW_DONT_USE)
SETTINGS_place        = FLOW_THREADS=$(FLOW_THREADS) SLOW_LIBS=$(SLOW_LIBS) FLOW_DONT_USE=$(FLOW_DONT_USE)

SYNTH_INPUTS        = flow/config.mk $(sort $(wildcard rtl/*.sv)) $(CONSTRAINTS)
SCAN_INPUTS         = $(FLOW_DIR)/1_synth.v $(FLOW_SCRIPTS)/scan.tcl
FLOORPLAN_INPUTS    = $(FLOW_DIR)/scan.odb $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/spare_cells.tcl $(CHECKS) $(CONSTRAINTS)
PDN_INPUTS          = $(FLOW_DIR)/floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(CHECKS)
GLOBAL_PLACE_INPUTS = $(FLOW_DIR)/pdn.odb $(FLOW_SCRIPTS)/global_place.tcl $(CHECKS) $(CONSTRAINTS)
PLACE_INPUTS        = $(FLOW_DIR)/global_place.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
                      $(FLOW_SCRIPTS)/picture.py $(CHECKS) $(CONSTRAINTS)

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,scan,$(SCAN_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call content_stamp,global_place,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))

$(FLOW_DIR)/%.settings: FORCE
	@mkdir -p $(FLOW_DIR)
	@echo "$(or $(SETTINGS_$*),$(STAGE_SETTINGS))" | cmp -s - $@ || echo "$(or $(SETTINGS_$*),$(STAGE_SETTINGS))" > $@

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth > $(FLOW_DIR)/logs/synth.log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Each stage writes its database last, so a failed run leaves no output
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	$(call run_stage,scan)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,pdn)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.stamp
	$(call run_stage,global_place)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,place)

define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(RUN_FLOW) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
floorplan_check: $(FLOW_DIR)/place.odb flow/check_floorplan.tcl
	$(RUN_FLOW) flow/check_floorplan.tcl
