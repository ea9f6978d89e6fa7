export DESIGN_TOP := docdec
export FLOW_BUILD := build/flow
export NUM_THREADS ?= 8

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB := $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF := $(PLATFORM_DIR)/lef
TECH_DIR := $(FLOW_BUILD)/tech
export TECH_LEF := $(TECH_DIR)/asap7_tech_m7.lef
export TRACKS_TCL := $(TECH_DIR)/make_tracks.tcl
export RC_TCL := $(TECH_DIR)/setRC.tcl

# cells and macros
export VT_PRIMARY := L
export VT_REPAIR := SL
export CELL_LEFS := $(foreach vt,$(VT_PRIMARY) $(VT_REPAIR),$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAMES := fakeregfile_128x64 fakeram_256x64
export MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_LEF)/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_LIB)/$(macro).lib)
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export TIE_LOW := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL := BUFx2_ASAP7_75t_L
export SCAN_FLOP := SDFHx1_ASAP7_75t_L
export FLOP_PATTERN := DFF[HL]QN*

# corner libraries (slow SS 0.63 V 100 C, fast FF 0.77 V 25 C)
corner_libs = $(foreach vt,$(2),\
  $(PLATFORM_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIBS := $(call corner_libs,SS,$(VT_PRIMARY) $(VT_REPAIR))
export FAST_LIBS := $(call corner_libs,FF,$(VT_PRIMARY) $(VT_REPAIR))

# the platform's own dont-use list, plus the flop without a scan twin
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# synthesis
SYNTH_LIB_DIR := $(FLOW_BUILD)/lib
export SYNTH_LIBS := $(patsubst %.gz,%,$(addprefix $(SYNTH_LIB_DIR)/,$(notdir $(call corner_libs,SS,$(VT_PRIMARY)))))
export LATCH_MAP := $(PLATFORM_DIR)/yoSys/cells_latch_L.v
export SYNTH_PERIOD_PS := 1250

# floorplan
# outline fixed at RTL freeze (52% starting utilization, 1.6:1), in um
export DIE_AREA := 0 0 286.848 179.280
export CORE_AREA := 2.16 2.16 284.688 177.120
export NORTH_BAND := 7.56
export SOUTH_STRIP := 9.0
export LANE_BAND_MIN := 40.0
export FIFO_CHANNEL := 10.0
export TABLE_CHANNEL := 12.0
export MACRO_HALO := 1.08
export MOUTH_DEPTH := 2.16
export TAP_DISTANCE := 25
export LANE_PATTERN := u_lane%d[./]*
export FIFO_MACRO := fakeregfile_128x64
export TABLE_MACRO := fakeram_256x64
# the east stage drives pass_out directly, so synthesis names its flops after the port
export PASS_WEST_PATTERNS := *stage_west*
export PASS_EAST_PATTERNS := *stage_east* pass_out*_reg
export PASS_REGION_HEIGHT := 36.0
export PASS_REGION_DENSITY := 0.45
export PIN_LAYER_NORTH_SOUTH := M5
export PIN_LAYER_EAST_WEST := M4

# power grid: strap width, spacing and pitch in um
# M5 runs beside M7 from the feeds at the M7 straps' ends, and M7 cannot widen
# past the 35% track share (0.672 um took 35.9%). At 0.6 um the end-fed drop
# was 3.11% on VDD, at 0.792 um 2.84%, both at 51.9 mW of cell power on the
# same placement (runs/r09), with M5's share at 33.6% and no change in the
# placement's global-route usage (20.44% and 20.72%).
export RAIL_WIDTH := 0.018
export M5_STRAP := 0.792 0.072 5.4
export M6_STRAP := 0.288 0.096 4.32
export M7_STRAP := 0.64 0.144 4.608
export GRID_TRACK_SHARE := 0.35

# routing layers, read from placement on
export MIN_ROUTING_LAYER := M2
export MIN_CLOCK_LAYER := M4
export MAX_ROUTING_LAYER := M7
export ROUTING_ADJUSTMENT := 0.25

# placement
export PLACE_DENSITY := 0.62
# the margin covers what legalization after setup repair gives back
export SETUP_MARGIN_PS := 20
export SLVT_SHARE := 0.35
export GRT_ESTIMATE ?= 1

# clock tree
export MACRO_CLOCK_PINS := clk wclk rclk
export CLOCK_WIRE_LAYER := M5
export CTS_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
# tree stages by which the memories are clocked ahead of the flops (flow/cts.tcl)
export MEMORY_CLOCK_LEAD := 2
# corner at which the clock roots are balanced: hold on the shift-mode paths
# between the domains binds at FF
export CLOCK_BALANCE_CORNER := fast
# a clock whose mean arrival lies more than this below the latest clock's gets
# buffers at its root, for the shift-mode paths between the domains
export CLOCK_BALANCE_PS := 5
# scan links may run into a leaf clocked later by this much at most
export SCAN_ORDER_CORNER := fast
export SCAN_ORDER_WINDOW_PS := 6
# loads on one net of the scan_en and test_mode trees at most (flow/lib/stage.tcl)
export TEST_CONTROL_FANOUT := 24
# clock-pin slew at SS on placement estimates above which a clock net is split
# (sign-off allows 60 ps at TT)
export CLOCK_SLEW_LIMIT_PS := 55
# a leaf buffer farther than this from the centre of its pins moves there
export CLOCK_BUFFER_REACH_UM := 20
# the margin covers the step from placement estimates to extracted wires. At
# 20 ps, 19,635 endpoints missed hold after the tree, most of them scan links
# between flops on neighbouring leaves, and repair stopped at its 20% buffer
# limit (22,051 buffers, -53 ps left; pilot of run 8). The residue after
# routing goes to the ECO stage, which reads the extracted wires.
export HOLD_MARGIN_PS := 10
# buffers that hold repair may use beside the platform's (flow/lib/stage.tcl)
export HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# global and detailed route
# the margin covers the step from global-route estimates to extracted wires
# (run 6: +10.7 ps at global route, -7.4 ps routed)
export GRT_SETUP_MARGIN_PS := 20
# detailed routing starts only within this much of meeting setup at global route
export GRT_SETUP_LIMIT_PS := 30
# shift-mode hold is repaired in one session for each of these corners, each
# with that corner alone, as sign-off times them (flow/grt_shift.tcl)
export SHIFT_HOLD_CORNERS := slow fast
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# routed ECO
# the margin covers the buffers' own wires, estimated until they are routed
export ECO_HOLD_MARGIN_PS := 5
# release 1.0 signed off at +9.9 ps of setup at SS
export ECO_SETUP_MARGIN_PS := 12
# a net whose pins see more slew than this on the extracted wires is split in
# the functional round (flow/eco.tcl); the limit is 320 ps
export ECO_SLEW_SPLIT_PS := 280
# a clock net whose far pins see more than this at SS on the extracted wires is
# split in the functional round (sign-off allows 60 ps at TT)
export ECO_CLOCK_SLEW_PS := 50
# the shift-mode round runs once for each of these corners, each with that
# corner alone; a round that finds nothing to repair routes nothing
export ECO_SHIFT_CORNERS := slow fast
# test control ports that get a buffer in the ECO stage: under case analysis,
# port buffering and electrical repair pass them by
export ECO_PORT_BUFFERS := test_mode
export PORT_BUFFER_CELL := BUFx4f_ASAP7_75t_L
# functional setup slack at SS below which the shift-mode ECO round leaves a
# path's nets alone (a hold buffer costs about 20 ps)
export ECO_CRITICAL_PS := 30

# final views
VIEWS := $(FLOW_BUILD)/views
export VIEW_CORNERS := ss ff
export PHYSICAL_CELLS := FILLER* TAPCELL*
export CELL_GDS := $(foreach vt,$(VT_PRIMARY) $(VT_REPAIR),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the memories ship without a layout and stay black boxes in the GDS
export GDS_ALLOW_EMPTY := fake.*
