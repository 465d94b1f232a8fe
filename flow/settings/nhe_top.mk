# ===========================================================================
# nhe_top.mk : flow settings of the engine top
# ===========================================================================

export TOP_MODULE    := nhe_top
export SDC_FILE      := constraints/nhe_top.sdc
export BLOCK_MODULES := nhe_slice
export SLICE_MASTER  := nhe_slice
export SLICE_BUILD   := build/nhe_slice
export EXTRA_LEFS    := $(SLICE_BUILD)/nhe_slice.lef
EXTRA_GDS            := $(SLICE_BUILD)/6_final.gds

# The band's congestion swings with small changes to its placement (runs
# T13 to T18), so the engine's stages are pinned to one thread count. Runs
# T13 to T24b were made on six threads; on five, run T31 repeated T14's
# placement and T24b's global route exactly, and T30 gave T29's placement
# on six as on five. Every stage of the engine runs on five.
override FLOW_THREADS := 5

# The detailed route is most of the engine's run time (2 h 15 min on five
# threads in run T19). It is pinned to a count of its own, ten.
override ROUTE_THREADS := 10

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The slice RTL is read for its ports only: it stays a black box.
RTL_FILES := rtl/common/nhe_pkg.sv \
             $(filter-out rtl/common/nhe_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/slice/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))
export RTL_FILES

export ABC_DELAY_PS    := 800
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_R
export ABC_LOAD_FF     := 3.9

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export FLOORPLAN_SCRIPT   := flow/floorplan_top.py
FLOORPLAN_INPUTS          := $(SLICE_BUILD)/outline.json $(EXTRA_LEFS)

# Band utilization counts cells, taps and macros over the strip and the
# pockets less the keep-out. The strip is sized from the netlist's cell
# area times the growth that the routed band showed in run T58 (scan
# flops, port, repair and hold buffers, taps), both as LEF outlines. At
# the placed growth of run T2, 1.25, the routed band came out at 58.2%,
# and the east level-1 masters left 7 um of rows above them.
export TARGET_UTIL_PCT    := 55
export CELL_GROWTH        := 1.40
export SLICE_GAP_UM       := 5.4
export PORT_STRIP_UM      := 3.0
export KEEPOUT_UM         := 25.0
export MACRO_HALO_UM      := 1.0

export PIN_LAYER          := M5
export PIN_PITCH_UM       := 0.24
export TAP_DISTANCE_UM    := 25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

export PDN_SCRIPT         := flow/pdn_top.tcl
export PDN_TOP_LAYER      := M9
export STRAP_WIDTH_UM     := 0.12
export STRAP_SPACING_UM   := 0.072
export STRAP_PITCH_UM     := 5.4
export STRAP_OFFSET_UM    := 1.5

# M8 and M9 straps are at the kit's 2 um maximum width and 1 um wide-metal
# spacing. At an 8 um pitch the east masters, far from their bumps, dropped
# 2.95% on VDD.
export MESH_WIDTH_UM      := 2.0
export MESH_SPACING_UM    := 1.0
export MESH_PITCH_UM      := 6.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_SCRIPT       := flow/place_top.tcl
export PLACE_DENSITY      := 0.62
export SCAN_ENABLE_PORT   := scan_en

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

export SCAN_CHAINS        := 9
export SCAN_REPEATER_UM   := 100

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The trees are built on the stitched placement. A lockup latch at a slice
# exit hangs on the clk net and joins the band register branch of its
# column, one at the band exit stays on its last flop's gated clock.
export CTS_SCRIPT          := flow/cts_top.tcl
export CTS_SOURCE          := 4_3_stitch.odb
CTS_INPUTS                 := flow/htree_top.tcl
export CLOCK_PORT          := clk
export REGISTER_CLOCK_PORT := reg_clk
export CLOCK_GATE_PATTERN  := ICG*
export CLOCK_GATE_OUTPUT   := GCLK
export HTREE_ROOT_CELL     := BUFx16f_ASAP7_75t_L
export HTREE_NODE_CELL     := BUFx16f_ASAP7_75t_L
export HTREE_LEAF_CELL     := BUFx12f_ASAP7_75t_L
export HTREE_LAYERS        := M6 M7
export HTREE_CLEARANCE_UM  := 2.0
export HTREE_GUIDE_UM      := 2.0
export BAND_ROOT_CELL      := BUFx12f_ASAP7_75t_L
export BAND_BRANCH_CELL    := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS         := BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER     := BUFx12f_ASAP7_75t_L
export CTS_FANOUT          := 30
export CTS_CLUSTER_UM      := 40
export DELAY_CELL          := BUFx2_ASAP7_75t_L

# A delay chain stage adds 18.4 to 19.6 ps at SS with the late derate
# (run T54). At 15 ps the first round's step was below it, and every
# register branch ended 10 to 17 ps past its target.
export DELAY_STEP_PS       := 19

# Band registers are clocked at the tap plus the slice's own insertion,
# the routed slice's mean register arrival at SS in run P7.
export SLICE_INSERTION_PS  := 275
export SRAM_LEAD_PS        := 38

# Each band SRAM clock pin has a driver in the nearest row, fed from a band
# tree buffer within reach of that driver.
export SRAM_DRIVER_BUFFER  := BUFx12f_ASAP7_75t_L
export SRAM_FEED_BUFFER    := BUFx12f_ASAP7_75t_L
export SRAM_TAP_REACH_UM   := 60

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER  := M2
export MAX_ROUTING_LAYER  := M7
# M6 and M7 carry only through wires, the tree and vias to the M8 straps,
# whose stacks are obstructions already, so they keep a smaller margin.
# The band nets across the keep-out go down beside it on M7 over u_slice1
# and under it on M6. With 0.20 on both, run A ended at 11,984 overflow,
# with 0.10 run B at 3,927, with the same scripts otherwise.
export LAYER_ADJUSTMENTS  := M2=0.50 M3=0.30 M4=0.30 M5=0.20 M6=0.10 M7=0.10

# Global route stops after 30 rounds of overflow removal. At 23,000
# overflow a round took about three minutes, so a run that does not
# converge ends in about an hour and a half, not two and a half. After the
# trees a round took about five minutes in run T9 and the overflow stays
# for the detailed router in any case, so that route stops after 10.
export CONGESTION_ITERATIONS     := 30
export GRT_CONGESTION_ITERATIONS := 10

# Clock wires stay on M4 and above, as the tree is built for M5 resistance.
export CLOCK_MIN_ROUTING_LAYER := M4
export GRT_REPAIR_PASSES       := 4
export SETUP_MARGIN_PS         := 10
export HOLD_MARGIN_PS          := 15
export HOLD_BUFFER_PERCENT     := 20

# Slew and setup are repaired on the global route's wires, because the
# routed engine of T19 kept 1,980 slew misses and a full ECO route costs
# as long as the first. repair_design takes about 25 minutes here on one
# thread (run T23). Hold waits for the routed wires: on the global route's
# clock estimate 2,037 endpoints missed hold, and their repair had not
# ended after 30 minutes.
export GRT_REPAIR         := 1
export GRT_REPAIR_HOLD    := 0

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

export FILL_CELLS         := $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
                             $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(flavour)))
# The router runs its whole schedule of 64 rounds. Stopped at round 10,
# it left 180 markers in run T54, before the rounds that weigh markers
# most had run. Those rounds work only where markers remain.
export DETAIL_ROUTE_ITERATIONS := 64

# Hold is repaired on the routed wires and only the changed nets are
# routed again, on the kept wires of the rest. The slice's ECO, which
# routes the whole level afresh, did not end on the engine (run T34).
export ECO_SCRIPT           := flow/eco_top.tcl
export ECO_ROUTE_ITERATIONS := 64

# The stage's router takes about 3.4 GB a thread in its last round and
# peaked at 16.9 GB on three threads (run T48d), so it keeps to three.
ECO_THREADS := 3

# ---------------------------------------------------------------------------
# Threshold swaps on the routed database
# ---------------------------------------------------------------------------

# The slices gate req_ready with their rst_n, a path that the engine's
# stages do not see, since they read no slice timing view. The reset stage
# sizes the band's drivers of those pins against the slices' views, and
# this stage starts from its database, with the same views.
# The H-tree's leaves and nodes first take the flavours that bring the tap
# arrivals closest at SS and FF. Then cells on paths within the setup
# margin take the next faster flavour, up to SLVT on at most a tenth of
# the cells, except where their paths have less than the hold margin.
# Fill starts from the swapped database.
VT_SCRIPT                 := flow/eco_vt_top.tcl
VT_SOURCE                 := 6_4_reset.odb
VT_INPUTS                  = $(RESET_LIBS)
export VT_FLAVOURS        := R L SL
export VT_FASTEST_PCT     := 10
export VT_SETUP_MARGIN_PS := 15
export VT_HOLD_MARGIN_PS  := 20
export FINAL_SOURCE       := 6_4_vt.odb
