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
export TMPDIR := /tmp

.PHONY: all
all: place layer-use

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

FLOORPLAN_INPUTS := flow/floorplan.tcl $(FLOW_BUILD)/1_synth.v $(TECH_FILES) $(CELL_LEFS) $(MACRO_LEFS)
FLOORPLAN_SETTINGS := SITE TAP_CELL SCAN_FLOP FLOP_PATTERN CORE_UTILIZATION DIE_ASPECT CORE_MARGIN NORTH_BAND \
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

.PHONY: floorplan pdn place
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

# continuous integration: through global placement, with the stage checks
.PHONY: ci-place
ci-place: export PLACE_STOP := global
ci-place: $(FLOW_BUILD)/3_pdn.odb
	$(call run_openroad,place,ci_place)

# layer use
.PHONY: layer-use
layer-use: $(FLOW_BUILD)/4_place.odb
	$(OPENROAD) -python -exit flow/tech/layer_use.py $< | tee $(FLOW_BUILD)/reports/layer_use.txt

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/synth $(FLOW_BUILD)/lib \
	  $(FLOW_BUILD)/tech $(FLOW_BUILD)/[0-9]_*
