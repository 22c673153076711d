# =============================================================================
# config.mk : ORFS settings of betanzos_dmc by stage
# =============================================================================

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOOKS        := $(PROJECT_HOME)/flow/hooks

export DESIGN_NAME     = betanzos_dmc
export DESIGN_NICKNAME = betanzos_dmc
export PLATFORM        = asap7
export NUM_CORES      ?= 8

# =============================================================================
# Design and constraints
# =============================================================================

# QUEUE_DEPTH must equal the default in rtl/betanzos_dmc.sv, because sign-off
# elaborates the RTL without parameters and compares it with the netlist.
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = QUEUE_DEPTH 2

# The flow times the functional mode with scan_en and test_mode free, so
# that shift paths get hold repair. DMC_SDC_FILE stays set after the flow
# drops SDC_FILE, for the reread after clock tree synthesis.
export SDC_FILE            = $(PROJECT_HOME)/constraints/func.sdc
export DMC_SDC_FILE        = $(SDC_FILE)
export DMC_TEST_PORTS_FREE = 1

# =============================================================================
# Libraries
# =============================================================================

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_CELLS = fakeram7_64x256 fakeram7_64x21 fakeregfile_128x64
SRAM_LEFS  = $(foreach cell,$(SRAM_CELLS),$(FLOW_HOME)/platforms/asap7/lef/$(cell).lef)
SRAM_LIBS  = $(foreach cell,$(SRAM_CELLS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(cell).lib)

# The RTL instantiates ICGx1_ASAP7_75t_R, so the RVT sequential views are
# read as well. Every other RVT cell is kept out by DONT_USE_CELLS.
RVT_SEQ_SLOW = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_SEQ_FAST = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

export ADDITIONAL_LEFS  = $(SRAM_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS  = $(SRAM_LIBS) $(RVT_SEQ_SLOW)
export ADDITIONAL_GDS   = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(RVT_SEQ_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(RVT_SEQ_FAST)
export GDS_ALLOW_EMPTY  = fake.*

# =============================================================================
# Synthesis
# =============================================================================

export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# Unpacked arrays stay registers. As memories, Yosys widened their words
# (eight 3-bit words became two of 12 bits), and sign-off's comparison with
# the RTL could not match 1,588 of the netlist's registers.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# =============================================================================
# Floorplan
# =============================================================================

# Outline of RTL freeze, 1.5 times as wide as tall, for 50% utilization of
# the core less the keep-out once placed. The core is inset by 2.16 um, a
# whole number of sites, rows and M4/M5 tracks, and is trimmed to whole rows.
DIE_WIDTH   = 228
DIE_HEIGHT  = 152
CORE_INSET  = 2.16
export DMC_UTILIZATION_TARGET = 50
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(shell awk -v w=$(DIE_WIDTH) -v h=$(DIE_HEIGHT) -v m=$(CORE_INSET) 'BEGIN { \
    printf "%.3f %.3f %.3f %.3f", m, m, m + int((w - 2 * m) / 0.054) * 0.054, m + int((h - 2 * m) / 0.27) * 0.27 }')

# Keep-out for the PHY PLL, a fifth of the width by a quarter of the height
export DMC_KEEPOUT = 0 0 $(shell awk -v w=$(DIE_WIDTH) -v h=$(DIE_HEIGHT) 'BEGIN { printf "%.3f %.3f", w / 5, h / 4 }')

# North and south pins stay west of 0.82 W of the base outline
export DMC_PIN_EAST_LIMIT = $(shell awk -v w=$(DIE_WIDTH) 'BEGIN { printf "%.3f", 0.82 * w }')

export POST_FLOORPLAN_TCL  = $(HOOKS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export PDN_TCL             = $(HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(HOOKS)/grid_check.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# =============================================================================
# Placement
# =============================================================================

export PRE_IO_PLACEMENT_TCL  = $(HOOKS)/pin_constraints.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export PLACE_PINS_ARGS       = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export PLACE_DENSITY         = 0.62

# =============================================================================
# Repair and legalization
# =============================================================================

export PRE_RESIZE_TCL        = $(HOOKS)/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/detail_place.tcl

# Slew is repaired to 80% of the limit at placement and global route,
# because long nets lost up to 70 ps of slew to the routed parasitics.
export SLEW_MARGIN = 20

# =============================================================================
# Clock tree
# =============================================================================

# One BUFx12 tree for each clock. The tree's own timing repair is skipped,
# because the port delays move with the tree and the SDC is read again in
# cts.tcl before repair. The root nets get no non-default rule, which
# otherwise stops repair_timing after the tree with ODB-0445.
export PRE_CTS_TCL            = $(HOOKS)/pre_cts.tcl
export POST_CTS_TCL           = $(HOOKS)/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1

# The SRAM clock pins hang one tree level above the register leaves, about
# 35 ps early at SS, against their 50 ps input hold. Hold repair after the
# tree aims at 8 ps over the 10 ps uncertainty and 5% derate; the routed
# block's remaining misses are repaired by the ECO stage on extracted wires.
export DMC_SRAM_CLOCK_LEVELS  = 1
export HOLD_SLACK_MARGIN      = 8

# =============================================================================
# Routing
# =============================================================================

# Signals stay on M2 to M7 and clocks on M4 to M7, as the floorplan set the
# layers. ASAP7 has no antenna rules, so both antenna repairs are skipped.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Half of the wire lands on M2 and M3 (46 and 36 ohm/um) while M7 (13 ohm/um)
# stays nearly empty. Long nets then miss setup by up to 300 ps against the
# placement estimate, so the router assigns layers by resistance.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL    = $(HOOKS)/global_route.tcl

# The clock gates are RVT cells, whose implant needs RVT fillers beside them
# (DPL-0050 without). The platform adds the SLVT fillers itself.
FILL_TYPES        = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,L R,$(addsuffix _ASAP7_75t_$(vt),$(FILL_TYPES)))

# =============================================================================
# Finishing
# =============================================================================

export PRE_FINAL_REPORT_TCL = $(HOOKS)/layer_rc.tcl

# =============================================================================
# ECO
# =============================================================================

# Timing repair on the routed block, against the extracted layout, in two
# rounds. A round sees the nets that it changes only as estimates until they
# are routed, and the first ECO saw +0.29 ps where sign-off then saw
# -121.2 ps, so setup is repaired to 5 ps and the second round works from
# the first round's own extraction.
export DMC_ECO_SETUP_MARGIN = 5
export DMC_ECO_HOLD_MARGIN  = 2

# =============================================================================
# Reports
# =============================================================================

export SKIP_REPORT_METRICS = 1
