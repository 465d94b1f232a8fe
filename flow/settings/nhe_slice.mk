# ===========================================================================
# nhe_slice.mk : flow settings of the slice partition
# ===========================================================================

export TOP_MODULE    := nhe_slice
export SDC_FILE      := constraints/nhe_slice.sdc
export BLOCK_MODULES :=
export SLICE_MASTER  :=
export SLICE_BUILD   :=
export EXTRA_LEFS    :=

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

RTL_FILES := rtl/common/nhe_pkg.sv \
             $(filter-out rtl/common/nhe_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/slice/*.sv))
export RTL_FILES

export ABC_DELAY_PS    := 800
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_R
export ABC_LOAD_FF     := 3.9

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export FLOORPLAN_SCRIPT   := flow/floorplan_slice.py
FLOORPLAN_INPUTS          :=

# Utilization counts cells, taps and macros over the outline less the notch.
export TARGET_UTIL_PCT    := 52
export CELL_GROWTH        := 1.12
export L1_CHANNEL_UM      := 14.0
export TABLE_CHANNEL_UM   := 12.0
export MACRO_HALO_UM      := 1.0

# The band pocket above the notch holds upright 84 um masters under the
# 12 um band strip, so the notch reaches 73.44 um down (34 rows of 2.16 um).
export NOTCH_DEPTH_UM     := 73.44

# Outline height, fixed for the top. The notch, the 84 um stacks under it
# and 12.93 um of logic rows below them put the core top at 170.64 um, with
# a 0.27 um margin row at each edge. The first netlist needs less area, so
# the stacks set the height. When empty, it is derived from cell area.
export SLICE_HEIGHT_UM    := 170.91

export PIN_LAYER          := M5
export PIN_PITCH_UM       := 0.24
export TAP_DISTANCE_UM    := 25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

export PDN_TOP_LAYER      := M5
export STRAP_WIDTH_UM     := 0.12
export STRAP_SPACING_UM   := 0.072
export STRAP_PITCH_UM     := 5.4
export STRAP_OFFSET_UM    := 1.5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY      := 0.62
export SCAN_ENABLE_PORT   := scan_en

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

export SCAN_CHAINS        := 8
export SCAN_REPEATER_UM   := 100

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# M5 keeps its full capacity. Over the level-1 banks it is the only layer
# open to the router, and a reduction there left about four tracks a tile
# and none beside a strap pair, so the bus input nets stepped sideways on
# the blocked M4 over the banks.
export MIN_ROUTING_LAYER  := M2
export MAX_ROUTING_LAYER  := M5
export LAYER_ADJUSTMENTS  := M2=0.50 M3=0.30 M4=0.30 M5=0.0
# Clock wires stay on M4 and M5, whose resistance (about 20 ohm/um) is what
# the tree was built for. On M2 and M3 the routed tree came out 240 ps
# slower at its far leaves than estimated.
export CLOCK_MIN_ROUTING_LAYER := M4
export GRT_REPAIR_PASSES  := 4

# Repair waits for the extracted wires of the routed database. Repair on
# global-route estimates added about 600 buffers and a second global route
# that left more overflow than the first, and took 20 minutes.
export GRT_REPAIR         := 0
# Each time the global router takes a rule off a congested clock net it
# starts its overflow rounds again. In run P8 it did so three times, on the
# SRAM feeds, ran 200 rounds in 25 minutes and still ended at 60 overflow,
# which the detailed router then cleared, so 20 rounds are kept.
export GRT_CONGESTION_ITERATIONS := 20

# The global router takes M5 over an SRAM as free and puts vertical runs in
# the gcell column across a bank's pin edge, and some input steps over a
# bank on M4. The detailed router then turns onto M4 inside the SRAM and
# shorts to its supply bars (75 of P13's 90 markers), so the guides are
# moved off the SRAMs' M4 before each detailed route.
export ROUTE_GUIDE_SCRIPT := flow/sram_guides.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

CTS_SOURCE                ?= 4_3_stitch.odb
export CTS_SCRIPT         := flow/cts.tcl
CTS_INPUTS                := flow/corners.tcl flow/reports.tcl
export CLOCK_PORT         := clk
# LVT tree buffers take about a quarter off each stage, which the
# insertion limit needs. They count in no flavour limit.
export CTS_ROOT_BUFFER    := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS        := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_SINK_CLUSTER_SIZE := 16
export CTS_SINK_CLUSTER_UM   := 20
export CTS_GATE_CLUSTER_SIZE := 4
export CTS_GATE_CLUSTER_UM   := 40

# The SRAM clock pins lead the registers' mean arrival by the hold they
# cover, kept to 37 ps so that every clock pin stays within the skew budget.
export SRAM_LEAD_PS       := 37
# LVT, like the tree, because the branch must lead the registers.
export SRAM_DRIVER_BUFFER := BUFx12f_ASAP7_75t_L
export SRAM_FEED_BUFFER   := BUFx12f_ASAP7_75t_L
export SRAM_TAP_REACH_UM  := 220

export SETUP_MARGIN_PS    := 10
export HOLD_MARGIN_PS     := 15
export HOLD_BUFFER_PERCENT := 20

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

# Fill of each flavour, because the filler may only abut its own wells
export FILL_CELLS         := $(foreach flavour,R L,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
                             $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(flavour)))
# Markers that are left after this many rounds are left to the ECO stage.
export DETAIL_ROUTE_ITERATIONS := 24

# The ECO stage's route is the last one, so it runs the router's whole
# schedule of 64 rounds. Stopped at round 24, it left 112 markers in run
# P22, most of them at SRAM pin edges, before the rounds that weigh markers
# most had run.
export ECO_ROUTE_ITERATIONS    := 64

# ---------------------------------------------------------------------------
# Threshold-voltage swaps on the routed database
# ---------------------------------------------------------------------------

# Paths within the setup margin take LVT twins, except on cells whose paths
# have less than the hold margin. Fill starts from the swapped database.
export VT_SETUP_MARGIN_PS := 15
export VT_HOLD_MARGIN_PS  := 20
FINAL_SOURCE              := 6_4_vt.odb

