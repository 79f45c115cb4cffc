# ============================================================================
# backend.mk : clock tree, routing, finishing, ECO and views
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR     ?= build/flow
THREADS      ?= 8
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3

FLOW_SDC     ?= constraints/rcal_func.sdc
MODE_SDCS    ?= func=constraints/rcal_func.sdc shift=constraints/rcal_shift.sdc
SHIFT_SDC    ?= $(lastword $(subst =, ,$(filter shift=%,$(MODE_SDCS))))

LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      ?= L R SL
MACRO_NAMES  ?= fakeram_256x64 fakeregfile_64x64
MACRO_LIBS   ?= $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   ?= $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# Liberty per corner: SS for setup, FF for hold, macros on their typical view
corner_libs   = $(foreach vt,$(VT_TAGS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS    ?= $(strip $(call corner_libs,SS) $(MACRO_LIBS))
FAST_LIBS    ?= $(strip $(call corner_libs,FF) $(MACRO_LIBS))

TECH_LEF     ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS      ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS       ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# Fillers of every flavour, since a row's implant follows its neighbours
FILL_CELLS   ?= $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
FLOW_DONT_USE  ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Margins in ps, as the liberty time unit
SETUP_MARGIN ?= 5
HOLD_MARGIN  ?= 10

export FLOW_HOME PLATFORM_DIR FLOW_DIR THREADS PYTHON_EXE FLOW_SDC MODE_SDCS
export SLOW_LIBS FAST_LIBS TECH_LEF SC_LEFS SC_GDS MACRO_LEFS FILL_CELLS
export FLOW_DONT_USE SETUP_MARGIN HOLD_MARGIN
export GDS_ALLOW_EMPTY = fake.*

BACKEND_SCRIPTS = flow/scripts
RUN_OPENROAD    = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Content stamps (content_stamp, FORCE and the settings rule are in flow.mk)
# ----------------------------------------------------------------------------
STAGE_SETTINGS = THREADS=$(THREADS) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
                 SLOW_LIBS=$(SLOW_LIBS) FAST_LIBS=$(FAST_LIBS) FLOW_DONT_USE=$(FLOW_DONT_USE)

CTS_INPUTS    = $(FLOW_DIR)/place.odb $(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS)/hold.tcl $(BACKEND_SCRIPTS)/corners.tcl \
                $(wildcard constraints/*.sdc)
GROUTE_INPUTS = $(FLOW_DIR)/cts.odb $(BACKEND_SCRIPTS)/route.tcl $(BACKEND_SCRIPTS)/corners.tcl $(FLOW_SDC)
ROUTE_INPUTS  = $(FLOW_DIR)/groute.odb $(BACKEND_SCRIPTS)/droute.tcl $(BACKEND_SCRIPTS)/route_checks.tcl
FINISH_INPUTS = $(FLOW_DIR)/eco_pins.odb $(BACKEND_SCRIPTS)/finish.tcl $(BACKEND_SCRIPTS)/stream.tcl $(BACKEND_SCRIPTS)/picture.py $(wildcard constraints/*.sdc)
ECO_INPUTS    = $(FLOW_DIR)/route.odb $(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/eco_pin_wires.py $(BACKEND_SCRIPTS)/route_checks.tcl $(BACKEND_SCRIPTS)/corners.tcl \
                $(wildcard constraints/*.sdc)
PINS_INPUTS   = $(FLOW_DIR)/eco.odb $(BACKEND_SCRIPTS)/eco_hold_pins.tcl $(BACKEND_SCRIPTS)/route_checks.tcl $(wildcard constraints/*.sdc)
VIEWS_INPUTS  = $(FLOW_DIR)/final.odb $(BACKEND_SCRIPTS)/finish.tcl $(FLOW_SDC)

$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,groute,$(GROUTE_INPUTS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,finish,$(FINISH_INPUTS)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))
$(eval $(call content_stamp,eco_pins,$(PINS_INPUTS)))
$(eval $(call content_stamp,views,$(VIEWS_INPUTS)))


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: cts groute route finish eco eco_pins views

cts:    $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route:  $(FLOW_DIR)/route.odb
MODE_NAMES = $(foreach mode,$(MODE_SDCS),$(firstword $(subst =, ,$(mode))))
finish: $(FLOW_DIR)/final.odb $(foreach mode,$(MODE_NAMES),$(FLOW_DIR)/final_$(mode).sdc) \
        $(foreach mode,$(MODE_NAMES),$(foreach corner,slow fast,$(FLOW_DIR)/reports/final_summary_$(mode)_$(corner).rpt))
eco:    $(FLOW_DIR)/eco.odb
eco_pins: $(FLOW_DIR)/eco_pins.odb
views:  $(FLOW_DIR)/views/rcal_slow.lib $(FLOW_DIR)/views/rcal_fast.lib

# Each stage writes its database last, so a failed run leaves no output.
# Tree and setup repair with both corners, then hold at the fast corner
# alone, in mode func and then in mode shift, and setup recovery at the slow
# corner alone in mode func (see hold.tcl). Repairing shift hold here, on
# placement parasitics, leaves the routed ECO's shift round the few misses
# that routing adds instead of every scan-port and cross-tree path.
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(RUN_OPENROAD) $(BACKEND_SCRIPTS)/cts.tcl > $(FLOW_DIR)/logs/cts.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/cts.log; exit 1; }
	HOLD_STEP=hold HOLD_INPUT=$(FLOW_DIR)/cts_tree.odb HOLD_OUTPUT=$(FLOW_DIR)/cts_hold.odb \
	  $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/hold.tcl > $(FLOW_DIR)/logs/cts_hold.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/cts_hold.log; exit 1; }
	HOLD_STEP=hold HOLD_TAG=fast_shift HOLD_SDC=$(SHIFT_SDC) HOLD_INPUT=$(FLOW_DIR)/cts_hold.odb HOLD_OUTPUT=$(FLOW_DIR)/cts_shift.odb \
	  $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/hold.tcl > $(FLOW_DIR)/logs/cts_shift_hold.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/cts_shift_hold.log; exit 1; }
	HOLD_STEP=setup HOLD_INPUT=$(FLOW_DIR)/cts_shift.odb HOLD_OUTPUT=$(FLOW_DIR)/cts.odb \
	  $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/hold.tcl > $(FLOW_DIR)/logs/cts_setup.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/cts_setup.log; exit 1; }

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(RUN_OPENROAD) $(BACKEND_SCRIPTS)/route.tcl > $(FLOW_DIR)/logs/groute.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/groute.log; exit 1; }

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(RUN_OPENROAD) $(BACKEND_SCRIPTS)/droute.tcl > $(FLOW_DIR)/logs/route.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/route.log; exit 1; }

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.stamp
	@mkdir -p $(FLOW_DIR)/logs
	FINISH_STEP=layout $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/finish.tcl > $(FLOW_DIR)/logs/finish.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/finish.log; exit 1; }

# Constraints per mode, each read alone against the final layout
$(FLOW_DIR)/final_%.sdc: $(FLOW_DIR)/final.odb
	SDC_MODE=$* SDC_FILE=$(lastword $(subst =, ,$(filter $*=%,$(MODE_SDCS)))) FINISH_STEP=sdc \
	  $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/finish.tcl > $(FLOW_DIR)/logs/sdc_$*.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/sdc_$*.log; exit 1; }

# Timing summary, one session a mode and corner (see finish.tcl)
define summary_rule
$(FLOW_DIR)/reports/final_summary_$(1)_$(2).rpt: $(FLOW_DIR)/final.odb
	SDC_MODE=$(1) SDC_FILE=$$(lastword $$(subst =, ,$$(filter $(1)=%,$$(MODE_SDCS)))) SUMMARY_CORNER=$(2) FINISH_STEP=summary \
	  $$(RUN_OPENROAD) $$(BACKEND_SCRIPTS)/finish.tcl > $$(FLOW_DIR)/logs/summary_$(1)_$(2).log 2>&1 || { tail -40 $$(FLOW_DIR)/logs/summary_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(MODE_NAMES),$(foreach corner,slow fast,$(eval $(call summary_rule,$(mode),$(corner)))))

# Extraction, threshold swaps, slew splits and hold repair run in sessions of
# their own (see eco.tcl): the slew splits first, then hold in mode func on
# their extraction, then hold in mode shift on the database and extraction
# that the func round left

# Each routing session first lists the kept wires that meet a pin on a gcell
# line (see eco_pin_wires.py), which it routes anew. Should its route still
# stop on a pin without access point (DRT-1231), the session exits with 3
# after adding the pin to its list, and runs again from its input, up to
# four times. Arguments: step, tag, SDC, input database, SPEF, output
# database.
define eco_session
	@rm -f $(FLOW_DIR)/eco_$(2)_access_pins.txt
	$(OPENROAD) -no_init -no_splash -python $(BACKEND_SCRIPTS)/eco_pin_wires.py $(4) $(FLOW_DIR)/eco_$(2)_pin_wires.txt \
	  > $(FLOW_DIR)/logs/eco_$(2)_pin_wires.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/eco_$(2)_pin_wires.log; exit 1; }
	for attempt in 1 2 3 4; do \
	  ECO_STEP=$(1) ECO_TAG=$(2) ECO_SDC=$(3) ECO_INPUT=$(4) ECO_SPEF=$(5) ECO_OUTPUT=$(6) \
	  ECO_PIN_WIRES=$(FLOW_DIR)/eco_$(2)_pin_wires.txt \
	    $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/eco.tcl > $(FLOW_DIR)/logs/eco_$(2)_$$attempt.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then cp $(FLOW_DIR)/logs/eco_$(2)_$$attempt.log $(FLOW_DIR)/logs/eco_$(2).log; break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then tail -40 $(FLOW_DIR)/logs/eco_$(2)_$$attempt.log; exit 1; fi; \
	done
endef

# Extraction of one database. Arguments: input database, SPEF, log name.
define eco_extract
	ECO_STEP=extract ECO_INPUT=$(1) ECO_SPEF=$(2) \
	  $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/eco.tcl > $(FLOW_DIR)/logs/$(3).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(3).log; exit 1; }
endef

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(call eco_extract,$(FLOW_DIR)/route.odb,$(FLOW_DIR)/route.spef,eco_extract)
	ECO_STEP=swap $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/eco.tcl > $(FLOW_DIR)/logs/eco_swap.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/eco_swap.log; exit 1; }
	$(call eco_session,slew,slew,$(FLOW_SDC),$(FLOW_DIR)/eco_swap.odb,$(FLOW_DIR)/route.spef,$(FLOW_DIR)/eco_slew.odb)
	$(call eco_extract,$(FLOW_DIR)/eco_slew.odb,$(FLOW_DIR)/eco_slew.spef,eco_slew_extract)
	$(call eco_session,hold,func,$(FLOW_SDC),$(FLOW_DIR)/eco_slew.odb,$(FLOW_DIR)/eco_slew.spef,$(FLOW_DIR)/eco_func.odb)
	$(call eco_extract,$(FLOW_DIR)/eco_func.odb,$(FLOW_DIR)/eco_func.spef,eco_func_extract)
	$(call eco_session,hold,shift,$(SHIFT_SDC),$(FLOW_DIR)/eco_func.odb,$(FLOW_DIR)/eco_func.spef,$(FLOW_DIR)/eco.odb)

# Hold endpoints that the rounds left under 5 ps on the extracted database,
# found one mode a session, each get a delay cell (see eco_hold_pins.tcl).
# Arguments of pins_find: mode, SDC.
define pins_find
	PINS_STEP=find PINS_MODE=$(1) PINS_SDC=$(2) \
	  $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/eco_hold_pins.tcl > $(FLOW_DIR)/logs/eco_pins_$(1).log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/logs/eco_pins_$(1).log; exit 1; }
endef

$(FLOW_DIR)/eco_pins.odb: $(FLOW_DIR)/eco_pins.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(call eco_extract,$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/eco.spef,eco_pins_extract)
	$(call pins_find,func,$(FLOW_SDC))
	$(call pins_find,shift,$(SHIFT_SDC))
	PINS_STEP=add PINS_MODES="func shift" \
	  $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/eco_hold_pins.tcl > $(FLOW_DIR)/logs/eco_pins.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/eco_pins.log; exit 1; }

# One session a corner, so each view holds only its own corner's delays
$(FLOW_DIR)/views/rcal_%.lib: $(FLOW_DIR)/views.stamp
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/views
	FINISH_STEP=view VIEW_CORNER=$* $(RUN_OPENROAD) $(BACKEND_SCRIPTS)/finish.tcl > $(FLOW_DIR)/logs/view_$*.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/view_$*.log; exit 1; }

# Standard cells coloured by unit, for the floorplan section of the
# specification
.PHONY: unit_picture
unit_picture: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) $(BACKEND_SCRIPTS)/unit_picture.py $(FLOW_DIR)/final.odb $(FLOW_DIR)/units.png 800
	convert $(FLOW_DIR)/units.png -colors 64 -set comment "Generated by flow/scripts/unit_picture.py from final.odb" PNG8:runs/units.png

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
.PHONY: clock_report slvt_share port_timing backend_checks

CHECK_ODB ?= $(FLOW_DIR)/final.odb

clock_report:
	tclsh scripts/clock_report.tcl -sdc $(FLOW_SDC) -threads $(THREADS) $(CHECK_ODB)

slvt_share:
	$(PYTHON_EXE) scripts/slvt_share.py $(basename $(CHECK_ODB)).v

port_timing:
	tclsh scripts/port_timing.tcl -sdc $(FLOW_SDC) -threads $(THREADS) $(CHECK_ODB)
	tclsh scripts/port_timing.tcl -sdc $(SHIFT_SDC) -mode shift -threads $(THREADS) $(CHECK_ODB)

backend_checks: clock_report slvt_share port_timing
