# ===========================================================================
# flow.mk : physical flow stages, one level at a time
# ===========================================================================

LEVEL        ?= nhe_slice
FLOW_THREADS ?= 8
OPENROAD     ?= openroad
YOSYS        ?= yosys

include flow/settings/asap7.mk
include flow/settings/$(LEVEL).mk

export LEVEL
export FLOW_THREADS
export BUILD_DIR := build/$(LEVEL)

OPENROAD_TCL := $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)
OPENROAD_PY  := $(OPENROAD) -python -no_splash -exit -threads $(FLOW_THREADS)

# A level may route on a thread count of its own.
ROUTE_THREADS ?= $(FLOW_THREADS)
OPENROAD_ROUTE := $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# Each run keeps its log next to the database it writes.
run_logged = mkdir -p $(BUILD_DIR)/logs && ( $(1) ) > $(BUILD_DIR)/logs/$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(2).log; exit 1; }

# ---------------------------------------------------------------------------
# Content hashes
# ---------------------------------------------------------------------------

# A stage's stamp holds the hashes of its input files and the values of its
# settings, and is rewritten only when they change, so a stage reruns on new
# content and never on a touched date alone.
define update_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach v,$(1),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

FORCE:

.PHONY: FORCE synth floorplan pdn scan place congestion image abstract flow-settings clean_level \
        stitch cts grt route eco reset vt final gds views

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_SETTINGS := TOP_MODULE BLOCK_MODULES DONT_USE_CELLS ABC_DELAY_PS ABC_DRIVER_CELL \
                  ABC_LOAD_FF TIE_HI_CELL TIE_LO_CELL

$(BUILD_DIR)/hash/synth: $(RTL_FILES) flow/synth.tcl $(SS_LIBS) $(MACRO_LIBS) FORCE
	@test -n "$(filter %/$(TOP_MODULE).sv,$(RTL_FILES))" || { echo "synth: no $(TOP_MODULE).sv in the RTL"; exit 1; }
	$(call update_hash,$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/hash/synth
	$(call run_logged,$(YOSYS) -c flow/synth.tcl,1_synth)
	@grep -E "Number of cells|Chip area" $(BUILD_DIR)/reports/synth_stat.txt | tail -2

synth: $(BUILD_DIR)/1_synth.v

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

FLOORPLAN_SETTINGS := TOP_MODULE TECH_LEF CELL_LEFS MACRO_LEFS SITE TAP_CELL TARGET_UTIL_PCT \
                      CELL_GROWTH L1_CHANNEL_UM TABLE_CHANNEL_UM MACRO_HALO_UM NOTCH_DEPTH_UM \
                      SLICE_HEIGHT_UM PIN_LAYER PIN_PITCH_UM TAP_DISTANCE_UM STRAP_WIDTH_UM \
                      STRAP_SPACING_UM STRAP_PITCH_UM STRAP_OFFSET_UM SLICE_MASTER SLICE_GAP_UM \
                      PORT_STRIP_UM BAND_STRIP_UM KEEPOUT_UM

$(BUILD_DIR)/hash/floorplan: $(BUILD_DIR)/1_synth.v $(FLOORPLAN_SCRIPT) $(FLOORPLAN_INPUTS) FORCE
	$(call update_hash,$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/hash/floorplan
	$(call run_logged,$(OPENROAD_PY) $(FLOORPLAN_SCRIPT),2_floorplan)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

PDN_SETTINGS := PDN_TOP_LAYER STRAP_WIDTH_UM STRAP_SPACING_UM STRAP_PITCH_UM STRAP_OFFSET_UM \
                $(if $(MESH_PITCH_UM),MESH_WIDTH_UM MESH_SPACING_UM MESH_PITCH_UM)

PDN_SCRIPT ?= flow/pdn.tcl

$(BUILD_DIR)/hash/pdn: $(BUILD_DIR)/2_floorplan.odb $(PDN_SCRIPT) flow/load.tcl FORCE
	$(call update_hash,$(PDN_SETTINGS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/hash/pdn
	$(call run_logged,$(OPENROAD_TCL) $(PDN_SCRIPT),3_pdn)

pdn: $(BUILD_DIR)/3_pdn.odb

# ---------------------------------------------------------------------------
# Scan flop swap
# ---------------------------------------------------------------------------

SCAN_SETTINGS := SCAN_TWINS SCAN_ENABLE_PORT

$(BUILD_DIR)/hash/scan: $(BUILD_DIR)/3_pdn.odb flow/scan_swap.py FORCE
	$(call update_hash,$(SCAN_SETTINGS))

$(BUILD_DIR)/4_1_scan.odb: $(BUILD_DIR)/hash/scan
	$(call run_logged,$(OPENROAD_PY) flow/scan_swap.py,4_1_scan)

scan: $(BUILD_DIR)/4_1_scan.odb

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_SETTINGS := PLACE_DENSITY PORT_BUFFER SCAN_ENABLE_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                  LAYER_ADJUSTMENTS SS_LIBS MACRO_LIBS

PLACE_SCRIPT ?= flow/place.tcl

$(BUILD_DIR)/hash/place: $(BUILD_DIR)/4_1_scan.odb $(PLACE_SCRIPT) flow/port_buffers.tcl flow/load.tcl \
                         $(SDC_FILE) FORCE
	$(call update_hash,$(PLACE_SETTINGS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/hash/place
	$(call run_logged,$(OPENROAD_TCL) $(PLACE_SCRIPT),4_place)
	@grep -E "^(wns|tns|worst slack)" $(BUILD_DIR)/reports/4_place_timing.rpt || true

place: $(BUILD_DIR)/4_place.odb

# ---------------------------------------------------------------------------
# Global route for congestion
# ---------------------------------------------------------------------------

$(BUILD_DIR)/hash/congestion: $(BUILD_DIR)/4_place.odb flow/congestion.tcl flow/load.tcl FORCE
	$(call update_hash,MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENTS CONGESTION_ITERATIONS)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/hash/congestion
	$(call run_logged,$(OPENROAD_TCL) flow/congestion.tcl,5_1_grt)
	@tail -4 $(BUILD_DIR)/reports/5_1_grt_congestion.rpt

congestion: $(BUILD_DIR)/5_1_grt.odb

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

STITCH_SETTINGS := SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_REPEATER_UM PORT_BUFFER SLICE_MASTER

$(BUILD_DIR)/hash/stitch: $(BUILD_DIR)/4_place.odb flow/scan_stitch.py \
                          $(if $(SLICE_BUILD),$(SLICE_BUILD)/4_3_stitch_chains.json) FORCE
	$(call update_hash,$(STITCH_SETTINGS))

$(BUILD_DIR)/4_3_stitch.odb $(BUILD_DIR)/4_3_stitch_chains.json &: $(BUILD_DIR)/hash/stitch
	$(call run_logged,$(OPENROAD_PY) flow/scan_stitch.py,4_3_stitch)
	@tail -2 $(BUILD_DIR)/reports/4_3_stitch.txt

stitch: $(BUILD_DIR)/4_3_stitch.odb

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# A level names its own script and input database in its settings.
CTS_SOURCE ?= 4_place.odb
export GRT_CONGESTION_ITERATIONS ?= 50
export GRT_REPAIR ?= 1
export GRT_REPAIR_HOLD ?= 1
export CTS_SOURCE
export CTS_INPUT ?= $(CTS_SOURCE)

CTS_SETTINGS := CTS_SOURCE CLOCK_PORT CTS_ROOT_BUFFER CTS_BUFFERS CTS_SINK_CLUSTER_SIZE CTS_SINK_CLUSTER_UM CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_UM SRAM_LEAD_PS SRAM_DRIVER_BUFFER \
                SRAM_FEED_BUFFER SRAM_TAP_REACH_UM SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT \
                DONT_USE_CELLS SS_LIBS FF_LIBS MACRO_LIBS REGISTER_CLOCK_PORT CLOCK_GATE_PATTERN \
                CLOCK_GATE_OUTPUT HTREE_ROOT_CELL HTREE_NODE_CELL HTREE_LEAF_CELL HTREE_LAYERS \
                HTREE_CLEARANCE_UM HTREE_GUIDE_UM BAND_ROOT_CELL BAND_BRANCH_CELL CTS_FANOUT \
                CTS_CLUSTER_UM DELAY_CELL DELAY_STEP_PS SLICE_INSERTION_PS

$(BUILD_DIR)/hash/cts: $(BUILD_DIR)/$(CTS_SOURCE) $(CTS_SCRIPT) $(CTS_INPUTS) flow/load.tcl $(SDC_FILE) \
                       $(FF_LIBS) FORCE
	@test -n "$(CTS_SCRIPT)" || { echo "cts: no CTS_SCRIPT for $(LEVEL)"; exit 1; }
	$(call update_hash,$(CTS_SETTINGS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/hash/cts
	$(call run_logged,$(OPENROAD_TCL) $(CTS_SCRIPT),5_cts)
	@head -6 $(BUILD_DIR)/reports/5_cts_clock.rpt

cts: $(BUILD_DIR)/5_cts.odb

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

ROUTE_INPUTS := flow/load.tcl flow/corners.tcl flow/reports.tcl $(SDC_FILE)
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER LAYER_ADJUSTMENTS \
                  SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT GRT_REPAIR GRT_REPAIR_HOLD GRT_REPAIR_PASSES GRT_CONGESTION_ITERATIONS DONT_USE_CELLS

$(BUILD_DIR)/hash/grt: $(BUILD_DIR)/5_cts.odb flow/global_route.tcl flow/guides.tcl $(ROUTE_INPUTS) FORCE
	$(call update_hash,$(ROUTE_SETTINGS))

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/hash/grt
	$(call run_logged,$(OPENROAD_TCL) flow/global_route.tcl,6_1_grt)
	@grep -E "^Total " $(BUILD_DIR)/reports/6_1_grt_congestion.rpt | tail -1

grt: $(BUILD_DIR)/6_1_grt.odb

$(BUILD_DIR)/hash/route: $(BUILD_DIR)/6_1_grt.odb flow/detail_route.tcl flow/guides.tcl flow/load.tcl \
                          $(ROUTE_GUIDE_SCRIPT) FORCE
	$(call update_hash,MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS)

$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/hash/route
	$(call run_logged,$(OPENROAD_ROUTE) flow/detail_route.tcl,6_2_route)
	@tail -2 $(BUILD_DIR)/reports/6_2_route_summary.rpt

route: $(BUILD_DIR)/6_2_route.odb

# ---------------------------------------------------------------------------
# Timing repair on the routed database
# ---------------------------------------------------------------------------

# The stage's script, which a level's settings may name
ECO_SCRIPT ?= flow/eco.tcl
export ECO_ROUTE_ITERATIONS ?= $(DETAIL_ROUTE_ITERATIONS)
ECO_THREADS ?= $(FLOW_THREADS)

$(BUILD_DIR)/hash/eco: $(BUILD_DIR)/6_2_route.odb $(ECO_SCRIPT) flow/eco_route.tcl flow/guides.tcl \
                        $(ROUTE_GUIDE_SCRIPT) $(ROUTE_INPUTS) FORCE
	$(call update_hash,$(ROUTE_SETTINGS) DETAIL_ROUTE_ITERATIONS ECO_ROUTE_ITERATIONS ECO_THREADS)

$(BUILD_DIR)/6_3_eco.odb: $(BUILD_DIR)/hash/eco
	$(call run_logged,FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) $(ECO_SCRIPT),6_3_eco)
	@cat $(BUILD_DIR)/reports/6_3_eco_summary.rpt

eco: $(BUILD_DIR)/6_3_eco.odb

# Drivers of the slice reset pins, sized against the slices' own views
RESET_LIBS := $(foreach corner,SS FF,$(SLICE_BUILD)/$(SLICE_MASTER)_$(corner).lib)

$(BUILD_DIR)/hash/reset: $(BUILD_DIR)/6_3_eco.odb flow/eco_reset.tcl flow/eco_route.tcl $(RESET_LIBS) \
                          $(ROUTE_INPUTS) FORCE
	$(call update_hash,HOLD_MARGIN_PS DONT_USE_CELLS ECO_ROUTE_ITERATIONS)

$(BUILD_DIR)/6_4_reset.odb: $(BUILD_DIR)/hash/reset
	$(call run_logged,$(OPENROAD_TCL) flow/eco_reset.tcl,6_4_reset)
	@cat $(BUILD_DIR)/reports/6_4_reset_summary.rpt

reset: $(BUILD_DIR)/6_4_reset.odb

# Threshold swaps on the paths that still miss setup
VT_SCRIPT ?= flow/eco_vt.tcl
VT_SOURCE ?= 6_3_eco.odb
export VT_SOURCE

$(BUILD_DIR)/hash/vt: $(BUILD_DIR)/$(VT_SOURCE) $(VT_SCRIPT) flow/eco_vt_apply.tcl $(VT_INPUTS) $(ROUTE_INPUTS) FORCE
	$(call update_hash,VT_SETUP_MARGIN_PS VT_HOLD_MARGIN_PS VT_FLAVOURS VT_FASTEST_PCT)

$(BUILD_DIR)/6_4_vt.odb: $(BUILD_DIR)/hash/vt
	$(call run_logged,$(OPENROAD_TCL) $(VT_SCRIPT),6_4_vt)
	$(call run_logged,$(OPENROAD_TCL) flow/eco_vt_apply.tcl,6_4_vt_apply)
	@cat $(BUILD_DIR)/reports/6_4_vt_summary.rpt

vt: $(BUILD_DIR)/6_4_vt.odb

# ---------------------------------------------------------------------------
# Fill and final database
# ---------------------------------------------------------------------------

# The routed database that fill starts from, normally the ECO's
FINAL_SOURCE ?= 6_3_eco.odb
export FINAL_SOURCE

$(BUILD_DIR)/hash/final: $(BUILD_DIR)/$(FINAL_SOURCE) flow/finish.tcl $(ROUTE_INPUTS) FORCE
	$(call update_hash,FILL_CELLS FINAL_SOURCE)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v &: $(BUILD_DIR)/hash/final
	$(call run_logged,$(OPENROAD_TCL) flow/finish.tcl,6_final)

final: $(BUILD_DIR)/6_final.odb

GDS_FILES := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(EXTRA_GDS)
export GDS_FILES
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/gds.py $(GDS_FILES)
	$(call run_logged,$(PYTHON_EXE) flow/gds.py,6_gds)

gds: $(BUILD_DIR)/6_final.gds

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each corner's Liberty and SPEF come from a session of their own, because
# with several corners loaded every view gets the slow clock-to-output.
VIEW_CORNERS := SS TT FF
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD_DIR)/$(LEVEL)_%.lib $(BUILD_DIR)/6_final_%.spef &: $(BUILD_DIR)/6_final.odb flow/views.tcl \
                                                          $(SDC_FILE) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call run_logged,VIEW_CORNER=$* $(OPENROAD_TCL) flow/views.tcl,views_$*)

# The abstract is written again from the routed database. The placed one
# stays the target 'abstract', which the top can read before the slice is
# routed.
# The engine has no notch and takes the routed shapes as they stand.
ifeq ($(LEVEL),nhe_top)
$(BUILD_DIR)/hash/abstract_routed: $(BUILD_DIR)/6_final.odb flow/abstract_top.py
	$(call run_logged,$(OPENROAD_PY) flow/abstract_top.py,abstract_routed)
	@sha256sum $(BUILD_DIR)/$(LEVEL).lef > $@
else
$(BUILD_DIR)/hash/abstract_routed: $(BUILD_DIR)/6_final.odb flow/abstract.py
	$(call run_logged,ABSTRACT_SOURCE=6_final.odb $(OPENROAD_PY) flow/abstract.py,abstract_routed)
	@sha256sum $(BUILD_DIR)/$(LEVEL).lef > $@
endif

# Constraints of each mode, read as the routed level reads them. The
# finish stage's own copy stays the functional one.
$(BUILD_DIR)/$(LEVEL)_%.sdc: $(BUILD_DIR)/6_final.odb flow/mode_sdc.tcl $(SDC_FILE)
	$(call run_logged,VIEW_MODE=$* $(OPENROAD_TCL) flow/mode_sdc.tcl,sdc_$*)

VIEW_MODES := func shift

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(LEVEL)_$(corner).lib $(BUILD_DIR)/6_final_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(BUILD_DIR)/$(LEVEL)_$(mode).sdc) \
       $(BUILD_DIR)/hash/abstract_routed $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds

# ---------------------------------------------------------------------------
# Views and checks
# ---------------------------------------------------------------------------

$(BUILD_DIR)/$(LEVEL)_placed.png: $(BUILD_DIR)/4_place.odb flow/image.py
	$(call run_logged,$(OPENROAD_PY) flow/image.py,image)

image: $(BUILD_DIR)/$(LEVEL)_placed.png

ABSTRACT_SOURCE ?= 4_place.odb
export ABSTRACT_SOURCE

$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/$(ABSTRACT_SOURCE) flow/abstract.py
	$(call run_logged,$(OPENROAD_PY) flow/abstract.py,abstract)

abstract: $(BUILD_DIR)/$(LEVEL).lef

# The top's views of the placed slice. They are made only when missing,
# so a top run never reruns the slice's own stages.
ifneq ($(SLICE_BUILD),)
$(SLICE_BUILD)/nhe_slice.lef $(SLICE_BUILD)/outline.json &:
	$(MAKE) --no-print-directory -f mk/flow.mk abstract LEVEL=nhe_slice

$(SLICE_BUILD)/4_3_stitch_chains.json:
	$(MAKE) --no-print-directory -f mk/flow.mk stitch LEVEL=nhe_slice

$(SLICE_BUILD)/nhe_slice_%.lib:
	$(MAKE) --no-print-directory -f mk/flow.mk $@ LEVEL=nhe_slice BUILD_DIR=$(SLICE_BUILD)
endif

# Settings as the floorplan check reads them
flow-settings:
	@$(foreach v,TECH_LEF CELL_LEFS MACRO_LEFS EXTRA_LEFS MAX_ROUTING_LAYER PDN_TOP_LAYER PIN_LAYER \
	    SCAN_ENABLE_PORT SCAN_CHAINS SLICE_MASTER,echo '$(v)=$(strip $($(v)))';)

clean_level:
	rm -rf $(BUILD_DIR)
