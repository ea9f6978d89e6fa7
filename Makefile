SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow installation that holds platforms/asap7)
endif

include flow/settings.mk

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT ?= klayout
SIGNOFF ?= signoff
export TMPDIR := /tmp

.PHONY: all
all: gds views layer-use layer-use-final

# design sources
design_key = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open("design.json")).get("$(1)") or []; \
  print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))')
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(call design_key,files)
RTL_INCLUDES ?= $(call design_key,inc)
RTL_DEFINES ?= $(call design_key,defines)
endif
export RTL_FILES RTL_INCLUDES RTL_DEFINES
export SDC_FILE ?= constraints/func.sdc
export SHIFT_SDC_FILE ?= constraints/shift.sdc

# checksum stamps
# A stage runs when the checksum of its inputs and settings changes, never on
# timestamps alone, because every session lays the checkout out afresh.
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
define stamp
	@mkdir -p $(STAMPS)
	@{ printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# reduced technology
TECH_FILES := $(TECH_LEF) $(TRACKS_TCL) $(RC_TCL)
TECH_SOURCES := flow/tech/reduce_stack.py $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp

$(STAMPS)/tech.sum: $(TECH_SOURCES) FORCE
	$(call stamp,$(TECH_SOURCES),PLATFORM_DIR)

$(TECH_LEF): $(STAMPS)/tech.sum
	$(PYTHON) flow/tech/reduce_stack.py --out $(TECH_DIR)

$(TRACKS_TCL) $(RC_TCL): $(TECH_LEF)

.PHONY: tech
tech: $(TECH_LEF)

# synthesis
$(SYNTH_LIB_DIR)/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

SYNTH_INPUTS := flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) $(LATCH_MAP) \
  $(foreach dir,$(RTL_INCLUDES),$(wildcard $(dir)/*))
SYNTH_SETTINGS := DESIGN_TOP MACRO_NAMES RTL_FILES RTL_INCLUDES RTL_DEFINES DONT_USE SYNTH_PERIOD_PS \
  TIE_HIGH TIE_LOW BUFFER_CELL SCAN_FLOP FLOP_PATTERN

$(STAMPS)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL: design.json is missing or lists no files"; exit 1; }
	@mkdir -p $(LOGS)
	@echo "synthesis: log in $(LOGS)/1_synth.log"
	@start=$$SECONDS; $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	  echo "synthesis: $$((SECONDS - start)) s"
	@tail -3 $(FLOW_BUILD)/reports/synth_stat.txt

.PHONY: synth
synth: $(FLOW_BUILD)/1_synth.v

# openroad stages
run_openroad = @mkdir -p $(LOGS); echo "$(1): log in $(LOGS)/$(2).log"; start=$$SECONDS; \
  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
  || { tail -30 $(LOGS)/$(2).log; exit 1; }; echo "$(1): $$((SECONDS - start)) s"
# the same, after environment settings on the recipe's line
run_openroad_line = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
  || { tail -30 $(LOGS)/$(2).log; exit 1; }; echo "$(2): done"

FLOORPLAN_INPUTS := flow/floorplan.tcl $(FLOW_BUILD)/1_synth.v $(TECH_FILES) $(CELL_LEFS) $(MACRO_LEFS)
FLOORPLAN_SETTINGS := SITE TAP_CELL SCAN_FLOP FLOP_PATTERN DIE_AREA CORE_AREA PLACE_DENSITY NORTH_BAND \
  SOUTH_STRIP LANE_BAND_MIN FIFO_CHANNEL TABLE_CHANNEL MACRO_HALO MOUTH_DEPTH TAP_DISTANCE LANE_PATTERN FIFO_MACRO TABLE_MACRO \
  PASS_WEST_PATTERNS PASS_EAST_PATTERNS PASS_REGION_HEIGHT PASS_REGION_DENSITY PIN_LAYER_NORTH_SOUTH PIN_LAYER_EAST_WEST

$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_openroad,floorplan,2_floorplan)

PDN_INPUTS := flow/pdn.tcl $(FLOW_BUILD)/2_floorplan.odb
PDN_SETTINGS := MACRO_NAMES MACRO_HALO RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP GRID_TRACK_SHARE

$(STAMPS)/pdn.sum: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS),$(PDN_SETTINGS))

$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_openroad,pdn,3_pdn)

PLACE_INPUTS := flow/place.tcl flow/lib/corners.tcl $(FLOW_BUILD)/3_pdn.odb $(SDC_FILE) $(RC_TCL) \
  $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
PLACE_SETTINGS := SDC_FILE MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT DONT_USE VT_REPAIR \
  PLACE_DENSITY SETUP_MARGIN_PS SLVT_SHARE GRT_ESTIMATE

$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(FLOW_BUILD)/4_place.odb: $(STAMPS)/place.sum
	$(call run_openroad,place,4_place)

SCAN_INPUTS := flow/scan.tcl flow/lib/corners.tcl $(FLOW_BUILD)/4_place.odb $(SDC_FILE) $(RC_TCL) \
  $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
SCAN_SETTINGS := SDC_FILE DONT_USE VT_REPAIR

$(STAMPS)/scan.sum: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(FLOW_BUILD)/4_scan.odb: $(STAMPS)/scan.sum
	$(call run_openroad,scan,4_scan)

CTS_INPUTS := flow/cts.tcl flow/scan_order.tcl flow/clock_balance.tcl flow/clock_leaves.tcl flow/lib/stage.tcl flow/lib/corners.tcl flow/lib/figures.tcl $(FLOW_BUILD)/4_scan.odb $(SDC_FILE) $(RC_TCL) \
  $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
CTS_SETTINGS := SDC_FILE DONT_USE VT_REPAIR MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER MACRO_CLOCK_PINS MEMORY_CLOCK_LEAD \
  CLOCK_WIRE_LAYER CTS_BUFFER CTS_ROOT_BUFFER SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS TEST_CONTROL_FANOUT \
  CLOCK_BALANCE_CORNER CLOCK_BALANCE_PS SCAN_ORDER_CORNER SCAN_ORDER_WINDOW_PS

$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(FLOW_BUILD)/5_cts.odb: $(STAMPS)/cts.sum
	$(call run_openroad,cts,5_cts)

GRT_INPUTS := flow/grt.tcl flow/clock_leaves.tcl flow/lib/stage.tcl flow/lib/corners.tcl flow/lib/figures.tcl $(FLOW_BUILD)/5_cts.odb $(SDC_FILE) $(RC_TCL) \
  $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
GRT_SETTINGS := SDC_FILE DONT_USE VT_REPAIR MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT \
  CLOCK_WIRE_LAYER GRT_SETUP_MARGIN_PS GRT_SETUP_LIMIT_PS HOLD_MARGIN_PS HOLD_CELLS CTS_BUFFER CLOCK_SLEW_LIMIT_PS \
  CLOCK_BUFFER_REACH_UM

$(STAMPS)/grt.sum: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS),$(GRT_SETTINGS))

$(FLOW_BUILD)/5_grt_func.odb: $(STAMPS)/grt.sum
	$(call run_openroad,grt,5_grt)

# The shift-mode sessions read the sequential libraries with the clock gates'
# CLK to GCLK arcs free of the condition that blocks them under scan_en = 1
# (flow/tech/shift_liberty.py), so that the registers behind the gates count
# in the port budgets' reference as they do at sign-off.
SHIFT_LIB_DIR := $(FLOW_BUILD)/lib/shift
shift_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(SHIFT_LIB_DIR)/$(notdir $(lib)),$(lib)))
SHIFT_SLOW_LIBS := $(call shift_libs,$(SLOW_LIBS))
SHIFT_FAST_LIBS := $(call shift_libs,$(FAST_LIBS))
SHIFT_LIB_COPIES := $(filter $(SHIFT_LIB_DIR)/%,$(SHIFT_SLOW_LIBS) $(SHIFT_FAST_LIBS))
$(SHIFT_LIB_DIR)/%.lib: $(PLATFORM_LIB)/%.lib flow/tech/shift_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) flow/tech/shift_liberty.py $< $@

GRT_SHIFT_INPUTS := flow/grt_shift.tcl flow/lib/stage.tcl flow/lib/corners.tcl flow/lib/figures.tcl flow/lib/shift_figures.tcl \
  flow/tech/shift_liberty.py $(FLOW_BUILD)/5_grt_func.odb $(SDC_FILE) $(SHIFT_SDC_FILE) $(RC_TCL) $(SLOW_LIBS) $(FAST_LIBS) \
  $(SHIFT_LIB_COPIES) $(MACRO_LIBS)
GRT_SHIFT_SETTINGS := SDC_FILE SHIFT_SDC_FILE DONT_USE VT_REPAIR MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER \
  ROUTING_ADJUSTMENT CLOCK_WIRE_LAYER GRT_SETUP_MARGIN_PS GRT_SETUP_LIMIT_PS HOLD_MARGIN_PS HOLD_CELLS SHIFT_HOLD_CORNERS

$(STAMPS)/grt_shift.sum: $(GRT_SHIFT_INPUTS) FORCE
	$(call stamp,$(GRT_SHIFT_INPUTS),$(GRT_SHIFT_SETTINGS))

# shift-mode hold repair, one session a corner
GRT_SHIFT_LAST := $(FLOW_BUILD)/5_grt_shift_$(lastword $(SHIFT_HOLD_CORNERS)).odb
$(GRT_SHIFT_LAST): $(STAMPS)/grt_shift.sum
	@mkdir -p $(LOGS); input=5_grt_func; for corner in $(SHIFT_HOLD_CORNERS); do \
	  echo "grt_shift at $$corner: log in $(LOGS)/5_grt_shift_$$corner.log"; \
	  SESSION_CORNERS=$$corner SHIFT_INPUT=$$input SHIFT_OUTPUT=5_grt_shift_$$corner \
	    SLOW_LIBS="$(SHIFT_SLOW_LIBS)" FAST_LIBS="$(SHIFT_FAST_LIBS)" \
	    $(call run_openroad_line,grt_shift,5_grt_shift_$${corner}); \
	  input=5_grt_shift_$$corner; \
	done

# the functional check after the shift-mode buffers, and the gate to detailed routing
GRT_CHECK_INPUTS := flow/grt_check.tcl flow/lib/stage.tcl flow/lib/corners.tcl flow/lib/figures.tcl $(GRT_SHIFT_LAST) \
  $(SDC_FILE) $(RC_TCL) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
GRT_CHECK_SETTINGS := SDC_FILE DONT_USE VT_REPAIR MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER \
  ROUTING_ADJUSTMENT CLOCK_WIRE_LAYER GRT_SETUP_MARGIN_PS GRT_SETUP_LIMIT_PS HOLD_MARGIN_PS HOLD_CELLS SHIFT_HOLD_CORNERS

$(STAMPS)/grt_check.sum: $(GRT_CHECK_INPUTS) FORCE
	$(call stamp,$(GRT_CHECK_INPUTS),$(GRT_CHECK_SETTINGS))

# status 3: the repaired placement is routed as a whole in a new session
$(FLOW_BUILD)/5_grt.odb: $(STAMPS)/grt_check.sum
	@mkdir -p $(LOGS); echo "grt_check: log in $(LOGS)/5_grt_check.log"; start=$$SECONDS; \
	status=0; $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/grt_check.tcl > $(LOGS)/5_grt_check.log 2>&1 \
	  || status=$$?; if [ $$status -eq 3 ]; then echo "grt_check: whole route, log in $(LOGS)/5_grt_check_resume.log"; \
	  GRT_CHECK_RESUME=1 $(call run_openroad_line,grt_check,5_grt_check_resume); \
	elif [ $$status -ne 0 ]; then tail -30 $(LOGS)/5_grt_check.log; exit 1; fi; \
	echo "grt_check: $$((SECONDS - start)) s"

ROUTE_INPUTS := flow/route.tcl flow/lib/corners.tcl flow/lib/figures.tcl $(FLOW_BUILD)/5_grt.odb $(SDC_FILE) $(RC_TCL) \
  $(RCX_RULES) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
ROUTE_SETTINGS := SDC_FILE MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER FILL_CELLS RCX_RULES

$(STAMPS)/route.sum: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(FLOW_BUILD)/6_route.odb: $(STAMPS)/route.sum
	$(call run_openroad,route,6_route)

ECO_COMMON := flow/eco.tcl flow/eco_route.tcl flow/lib/stage.tcl flow/lib/corners.tcl flow/lib/figures.tcl flow/lib/shift_figures.tcl \
  $(SDC_FILE) $(SHIFT_SDC_FILE) $(RC_TCL) $(RCX_RULES) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
ECO_SETTINGS := SDC_FILE SHIFT_SDC_FILE DONT_USE MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT \
  CLOCK_WIRE_LAYER FILL_CELLS RCX_RULES ECO_HOLD_MARGIN_PS HOLD_CELLS
# the functional round and the shift-mode rounds have stamps of their own, so
# that a change to the second restarts from the first's routed database
ECO_FUNC_INPUTS := $(ECO_COMMON) flow/clock_leaves.tcl $(FLOW_BUILD)/6_route.odb
ECO_FUNC_SETTINGS := $(ECO_SETTINGS) ECO_SETUP_MARGIN_PS ECO_PORT_BUFFERS PORT_BUFFER_CELL ECO_SLEW_SPLIT_PS ECO_CLOCK_SLEW_PS \
  CTS_BUFFER CTS_ROOT_BUFFER CLOCK_BUFFER_REACH_UM
ECO_SHIFT_INPUTS := $(ECO_COMMON) flow/eco_critical.tcl flow/tech/shift_liberty.py $(FLOW_BUILD)/6_eco_func.odb \
  $(SHIFT_LIB_COPIES)
ECO_SHIFT_SETTINGS := $(ECO_SETTINGS) ECO_CRITICAL_PS ECO_SHIFT_CORNERS

$(STAMPS)/eco_func.sum: $(ECO_FUNC_INPUTS) FORCE
	$(call stamp,$(ECO_FUNC_INPUTS),$(ECO_FUNC_SETTINGS))

$(STAMPS)/eco_shift.sum: $(ECO_SHIFT_INPUTS) FORCE
	$(call stamp,$(ECO_SHIFT_INPUTS),$(ECO_SHIFT_SETTINGS))

# functional round on the routed block, then the shift-mode round on its result;
# ECO=0 takes the routed database to the finish stage unchanged
ECO ?= 1
ifeq ($(ECO),0)
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_route.odb
	cp $< $@
	@mkdir -p $(FLOW_BUILD)/reports
	echo "no ECO (ECO=0): the routed database unchanged" > $(FLOW_BUILD)/reports/eco.txt
else
# route attempts of one round, each in a session of its own; status 3 asks
# for another attempt (flow/eco_route.tcl)
eco_route = for attempt in 1 2 3 4 5 6; do \
  log=$(LOGS)/$(1)_route$$attempt.log; \
  ECO_ROUTE_LOG=$$log $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/eco_route.tcl > $$log 2>&1 && break; \
  status=$$?; if [ $$status -ne 3 ] || [ $$attempt -eq 6 ]; then tail -30 $$log; exit 1; fi; \
  done; echo "$(1) route: done"

$(FLOW_BUILD)/6_eco_func.odb: $(STAMPS)/eco_func.sum
	ECO_MODE=func ECO_INPUT=6_route ECO_OUTPUT=6_eco_func $(call run_openroad_line,eco,6_eco_func)
	export ECO_MODE=func ECO_OUTPUT=6_eco_func; $(call eco_route,6_eco_func)

$(FLOW_BUILD)/6_eco.odb: $(STAMPS)/eco_shift.sum
	ECO_INPUT=6_eco_func $(call run_openroad_line,eco_critical,6_eco_critical)
	input=6_eco_func; for corner in $(ECO_SHIFT_CORNERS); do \
	  output=6_eco_shift_$$corner; \
	  export ECO_MODE=shift SESSION_CORNERS=$$corner ECO_INPUT=$$input ECO_OUTPUT=$$output \
	    SLOW_LIBS="$(SHIFT_SLOW_LIBS)" FAST_LIBS="$(SHIFT_FAST_LIBS)"; \
	  $(call run_openroad_line,eco,$${output}); \
	  if [ -f $(FLOW_BUILD)/$${output}_unchanged ]; then echo "$$output: nothing to repair"; \
	  else $(call eco_route,$${output}); fi; \
	  input=$$output; \
	done; cp $(FLOW_BUILD)/$$input.odb $@
endif

FINISH_INPUTS := flow/finish.tcl flow/lib/corners.tcl $(FLOW_BUILD)/6_eco.odb $(SDC_FILE) $(RC_TCL) $(RCX_RULES) \
  $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
FINISH_SETTINGS := SDC_FILE PHYSICAL_CELLS RCX_RULES VIEW_CORNERS
FINISH_OUTPUTS := $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(VIEWS)/$(DESIGN_TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)

$(STAMPS)/finish.sum: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS))

$(FLOW_BUILD)/6_final.odb: $(STAMPS)/finish.sum
	$(call run_openroad,finish,6_final)

$(FINISH_OUTPUTS): $(FLOW_BUILD)/6_final.odb
	@test -f $@ || { echo "$@ is missing after the finish stage"; exit 1; }

# timing models, one corner a session, from the constraints without their driving cell
$(VIEWS)/model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS)/$(DESIGN_TOP)_%.lib: flow/model.tcl $(FLOW_BUILD)/6_final.odb $(VIEWS)/$(DESIGN_TOP)_%.spef $(VIEWS)/model.sdc
	@mkdir -p $(LOGS); echo "timing model $*: log in $(LOGS)/6_model_$*.log"
	MODEL_CORNER=$* $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/model.tcl \
	  > $(LOGS)/6_model_$*.log 2>&1 || { tail -30 $(LOGS)/6_model_$*.log; exit 1; }

# hand-off constraints, one mode a session
$(VIEWS)/$(DESIGN_TOP)_%.sdc: flow/sdc_view.tcl flow/lib/stage.tcl $(FLOW_BUILD)/6_final.odb $(VIEWS)/$(DESIGN_TOP)_ss.spef \
  $(SDC_FILE) $(SHIFT_SDC_FILE)
	@mkdir -p $(LOGS); echo "constraints $*: log in $(LOGS)/6_sdc_$*.log"
	VIEW_MODE=$* $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) flow/sdc_view.tcl \
	  > $(LOGS)/6_sdc_$*.log 2>&1 || { tail -30 $(LOGS)/6_sdc_$*.log; exit 1; }

# layout
$(FLOW_BUILD)/6_final.gds: flow/gds.py $(FLOW_BUILD)/6_final.def $(TECH_LEF)
	@mkdir -p $(LOGS); echo "gds: log in $(LOGS)/6_gds.log"
	$(KLAYOUT) -zz -r flow/gds.py -rd technology=$(TECH_DIR)/asap7_m7.lyt -rd def_file=$(FLOW_BUILD)/6_final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd top=$(DESIGN_TOP) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd output=$@ > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@tail -1 $(LOGS)/6_gds.log

$(FLOW_BUILD)/reports/layout.png: flow/picture.py $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.def
	$(KLAYOUT) -zz -r flow/picture.py -rd gds=$(FLOW_BUILD)/6_final.gds -rd layers=$(TECH_DIR)/asap7_m7.lyp \
	  -rd def=$(FLOW_BUILD)/6_final.def -rd lefs="$(MACRO_LEFS)" -rd width=900 -rd output=$@

.PHONY: floorplan pdn place scan cts grt route eco finish views gds
grt: $(FLOW_BUILD)/5_grt.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/6_eco.odb
finish: $(FLOW_BUILD)/6_final.odb $(FINISH_OUTPUTS)
views: finish $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib) \
  $(foreach mode,func shift,$(VIEWS)/$(DESIGN_TOP)_$(mode).sdc)
gds: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/layout.png
cts: $(FLOW_BUILD)/5_cts.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
scan: $(FLOW_BUILD)/4_scan.odb

# continuous integration: through global placement, with the stage checks
.PHONY: ci-place
ci-place: export PLACE_STOP := global
ci-place: $(FLOW_BUILD)/3_pdn.odb
	$(call run_openroad,place,ci_place)

# layer use
.PHONY: layer-use
layer-use: $(FLOW_BUILD)/4_place.odb
	$(OPENROAD) -python -exit flow/tech/layer_use.py $< | tee $(FLOW_BUILD)/reports/layer_use.txt

.PHONY: layer-use-final
layer-use-final: $(FLOW_BUILD)/6_final.odb
	$(OPENROAD) -python -exit flow/tech/layer_use.py $< | tee $(FLOW_BUILD)/reports/layer_use_final.txt

# the views committed with a release: the abstract and the timing models
.PHONY: release-views
release-views: views
	@mkdir -p release
	cp $(VIEWS)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib) release/

# clock insertion delay and skew, one corner a session
.PHONY: clock-insertion
clock-insertion: $(FLOW_BUILD)/6_final.odb $(VIEWS)/model.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)
	@mkdir -p $(FLOW_BUILD)/reports
	for corner in $(VIEW_CORNERS); do \
	  CLOCK_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/clock_insertion.tcl \
	    | grep -v '^\[INFO' | tee $(FLOW_BUILD)/reports/clock_insertion_$$corner.txt; \
	done

# sign-off and the project's own checks
# Every check runs, whatever an earlier one gave, and the target fails at the
# end if any of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := \
  "$(SIGNOFF) run signoff/docdec.toml -D flow=$(FLOW_BUILD) $(SIGNOFF_ARGS)" \
  "$(PYTHON) scripts/scan_shift/run_scan_shift.py --db $(FLOW_BUILD)/6_final.odb --chains $(FLOW_BUILD)/reports/scan_chains_cts.txt --work $(FLOW_BUILD)/scan_shift" \
  "$(PYTHON) scripts/reset_xcheck/run.py" \
  "$(PYTHON) scripts/check_share.py $(FLOW_BUILD)/6_final.odb" \
  "$(PYTHON) scripts/check_gds_layers.py $(FLOW_BUILD)/6_final.gds" \
  "$(OPENROAD) -python -exit -no_splash scripts/check_abstract.py --lef $(VIEWS)/$(DESIGN_TOP).lef --db $(FLOW_BUILD)/6_final.odb" \
  "$(PYTHON) scripts/ir_end_fed.py $(FLOW_BUILD)/6_final.odb" \
  "$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/4_scan.odb" \
  "$(OPENROAD) -python -exit flow/tech/layer_use.py $(FLOW_BUILD)/6_final.odb"

.PHONY: signoff
signoff: all
	@mkdir -p $(LOGS); failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if eval "$$check"; then echo "passed: $$check" >> $(LOGS)/signoff_checks.txt.new; \
	  else echo "FAILED: $$check" | tee -a $(LOGS)/signoff_checks.txt.new; failed=$$((failed + 1)); fi; \
	done; \
	mv -f $(LOGS)/signoff_checks.txt.new $(LOGS)/signoff_checks.txt; \
	echo; cat $(LOGS)/signoff_checks.txt; \
	test $$failed -eq 0 || { echo "$$failed checks failed"; exit 1; }

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/synth $(FLOW_BUILD)/lib \
	  $(FLOW_BUILD)/tech $(FLOW_BUILD)/views $(FLOW_BUILD)/[0-9]_*

# an OpenROAD script of one's own in the flow's settings, for inspection:
# make tcl SCRIPT=FILE
.PHONY: tcl
tcl:
	@test -n "$(SCRIPT)" || { echo "give SCRIPT=FILE"; exit 1; }
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) $(SCRIPT)
