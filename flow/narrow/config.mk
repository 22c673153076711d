# =============================================================================
# config.mk : ORFS settings of betanzos_dmc_narrow by stage
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

NARROW_HOOKS := $(PROJECT_HOME)/flow/narrow
BASE_BUILD   ?= $(PROJECT_HOME)/build/flow
BASE_RESULTS  = $(BASE_BUILD)/results/asap7/betanzos_dmc/base

# =============================================================================
# Design and constraints
# =============================================================================

# The revision starts from the base's synthesized netlist and its copy of
# the functional SDC, so that it holds the registers and gates of the frozen
# design. DMC_SDC_FILE still names constraints/func.sdc, beside which the SDC
# finds common.tcl.
export SYNTH_NETLIST_FILES = $(BASE_RESULTS)/1_2_yosys.v
export SDC_FILE            = $(BASE_RESULTS)/1_2_yosys.sdc
export DMC_SDC_FILE        = $(PROJECT_HOME)/constraints/func.sdc

# =============================================================================
# Floorplan
# =============================================================================

# Same height, core inset and keep-out as the base. The width gives 55% of
# the core less the keep-out to the 15,883 um2 of cells and macros of the
# frozen placement: 206.452 um of core, trimmed to 3,823 sites (206.442 um).
DIE_WIDTH   = 210.762
DIE_HEIGHT  = 152
CORE_INSET  = 2.16
export DMC_UTILIZATION_TARGET = 55
export CORE_AREA = $(shell awk -v w=$(DIE_WIDTH) -v h=$(DIE_HEIGHT) -v m=$(CORE_INSET) 'BEGIN { \
    printf "%.3f %.3f %.3f %.3f", m, m, m + int((w - 2 * m) / 0.054 + 1e-6) * 0.054, m + int((h - 2 * m) / 0.27 + 1e-6) * 0.27 }')

# Keep-out of the base outline (W/5 x H/4 at 228 um), which stays for the PLL
KEEPOUT_WIDTH  = 45.600
KEEPOUT_HEIGHT = 38.000
export DMC_KEEPOUT = 0 0 $(KEEPOUT_WIDTH) $(KEEPOUT_HEIGHT)

# North and south pins keep the base's line at 0.82 x 228 um, which lies
# west of the east tenth of the narrow outline (189.686 um).
export DMC_PIN_EAST_LIMIT = 186.960

# Pins and scan chain order are copied from DMC_BASE_ODB, the base's final
# block, which flow/narrow/flow.mk names. Pins are fixed in the floorplan,
# so the placer's pin step finds nothing to place.
export FOOTPRINT_TCL       = $(NARROW_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(NARROW_HOOKS)/macros.tcl

# =============================================================================
# Placement
# =============================================================================

# No pin regions, since every pin is fixed; chains in the base's order
export PRE_IO_PLACEMENT_TCL  =
export POST_GLOBAL_PLACE_TCL = $(NARROW_HOOKS)/scan_stitch.tcl

# =============================================================================
# Clock tree
# =============================================================================

# The base's hook, without its scan reordering along the tree
export DMC_BASE_CTS_TCL = $(HOOKS)/cts.tcl
export POST_CTS_TCL     = $(NARROW_HOOKS)/cts.tcl
