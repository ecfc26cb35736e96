export DESIGN_NAME     = cnb
export DESIGN_NICKNAME = cnb
export PLATFORM        = asap7

CNB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CNB_FLOW := $(CNB_ROOT)/flow

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(CNB_ROOT)/rtl/*.sv))

# ORFS copies SDC_FILE into its results folder, which breaks the relative source lines of the
# project's SDC. The flow reads it through a one-line wrapper and the absolute path below.
export CNB_SDC   = $(CNB_ROOT)/constraints/cnb_flow.sdc
export SDC_FILE  = $(CNB_FLOW)/cnb.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' $(CNB_SDC))

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES AND CORNERS
# LVT gives the flops, the clock buffers and the mapping. SLVT is loaded from the start so that
# the database has its masters, and is kept out of use until timing repair after placement
# (ALLOW_SLVT = 1 from flow.mk): the mapper would pick it without regard to leakage.
# The SDC's driving cell is an RVT buffer, so the RVT buffer library is read for timing only.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
RVT_BUFFERS_SLOW    = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
RVT_BUFFERS_FAST    = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RVT_BUFFERS_SLOW) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RVT_BUFFERS_FAST) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, hence the override. DFFHQx4 has
# no scan twin, so every flop must map to DFFHQN.
ALLOW_SLVT ?= 0
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R \
  $(if $(filter 1,$(ALLOW_SLVT)),,*_ASAP7_75t_SL)

# SYNTHESIS
# Every module is kept, so the lanes and units keep their names in the layout. Constants are
# propagated across the kept boundaries, which folds the normalizer's tabulated seed squares.
# ABC's area script maps for delay here, and the platform's full adder map is slower than
# ABC's own logic.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
# Units with setup slack to spare are mapped for area by synth.tcl, which wraps the flow's
# script.
export SYNTH_SCRIPT            = $(CNB_FLOW)/synth.tcl

# FLOORPLAN
# floorplan.py derives the outline, the macro row and the pin edges from the synthesized
# netlist. The hooks below read its output.
export CNB_FLOORPLAN         = $(OBJECTS_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL     = $(CNB_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL    = $(CNB_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(CNB_FLOW)/macros.tcl
export PRE_TAPCELL_TCL       = $(CNB_FLOW)/keepout.tcl
export PDN_TCL               = $(CNB_FLOW)/pdn.tcl
export PRE_IO_PLACEMENT_TCL  = $(CNB_FLOW)/pins.tcl
export LAYER_PARASITICS_FILE = $(CNB_FLOW)/parasitics.tcl

# PLACEMENT
# ORFS connects the supply of added cells only in its final report, so each step that adds
# cells does it itself.
export PLACE_DENSITY = 0.60
# The scan chains are stitched by location after the first global placement, so that the pin
# placer and the second global placement see the chain links.
export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(CNB_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL             = $(CNB_FLOW)/connect.tcl
export POST_RESIZE_TCL                   = $(CNB_FLOW)/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CNB_FLOW)/connect.tcl
export POST_GLOBAL_ROUTE_TCL             = $(CNB_FLOW)/connect.tcl
# LANE_REGIONS = 1 fences each lane in a region of its own for both global placements (runs 11
# and 15). The default flow places the lanes without regions.
LANE_REGIONS ?= 0
ifeq ($(LANE_REGIONS),1)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CNB_FLOW)/lane_regions.tcl
export PRE_RESIZE_TCL               = $(CNB_FLOW)/lane_regions.tcl
endif

# CLOCK TREE
# Timing repair after the tree is run by the POST_CTS hook, once the SDC has been read again
# with the built tree, so that port delays count from the registers' mean clock arrival.
# The tree's branch buffers are placed where the tree puts them and legalized afterwards. Run 13's
# tree builder moved them out of the macro row instead, and nine branch buffers of the register
# tree ended in one channel, up to 135 um from their leaves.
export PRE_CTS_TCL            = $(CNB_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(CNB_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# TIMING REPAIR
# Slew is repaired to 80% of the 320 ps limit. In run 13 the extracted slew at FF of the output
# FIFO's select nets came out up to 3.7 ps over the limit that the flow's estimate had met.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15
export SLEW_MARGIN        = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# RUNS
export NUM_CORES = 8
