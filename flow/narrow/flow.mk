# =============================================================================
# flow.mk : narrow revision from the base's netlist to GDS
# =============================================================================

NARROW_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_HOME    := $(abspath $(NARROW_HOME)/../..)

# The stages, checks and views are those of flow/flow.mk in a build folder
# of its own. The settings are exported, because its checks call make again.
BUILD          ?= $(TOP_HOME)/build/narrow
BASE_BUILD     ?= $(TOP_HOME)/build/flow
BASE_RESULTS    = $(BASE_BUILD)/results/asap7/betanzos_dmc/base
CONFIG         ?= $(NARROW_HOME)/config.mk
CONFIG_FILES   ?= $(TOP_HOME)/flow/config.mk $(CONFIG)
SIGNOFF_CONFIG ?= $(TOP_HOME)/signoff/betanzos_dmc_narrow.toml
VIEWS_DIR      ?= $(TOP_HOME)/build/views_narrow
VIEWS_NAME     ?= betanzos_dmc_narrow
export BUILD BASE_BUILD CONFIG CONFIG_FILES SIGNOFF_CONFIG VIEWS_DIR VIEWS_NAME

# Synthesis is a copy of the base's netlist, read into a database
SYNTH_STEPS  ?= do-yosys do-1_synth
SYNTH_INPUTS ?= $(BASE_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/1_2_yosys.sdc \
                $(wildcard $(TOP_HOME)/constraints/*.tcl)
export SYNTH_STEPS SYNTH_INPUTS

# Pins and chain order come from the base's clock tree database: pins are
# fixed at placement and the chains are cut along the tree, and neither
# changes later, so the revision can start while the base is routed. CI,
# which has no tree, names the base's global placement instead.
DMC_BASE_ODB ?= $(BASE_BUILD)/results/asap7/betanzos_dmc/base/4_cts.odb
export DMC_BASE_ODB

FLOORPLAN_INPUTS ?= $(addprefix $(TOP_HOME)/flow/hooks/,floorplan.tcl scan_swap.tcl pdn.tcl grid_check.tcl) \
                    $(addprefix $(NARROW_HOME)/,pins.tcl macros.tcl) $(DMC_BASE_ODB)
GPLACE_INPUTS    ?= $(NARROW_HOME)/scan_stitch.tcl $(TOP_HOME)/flow/hooks/scan_procs.tcl $(DMC_BASE_ODB)
CTS_INPUTS       ?= $(addprefix $(TOP_HOME)/flow/hooks/,pre_cts.tcl cts.tcl scan_procs.tcl) $(NARROW_HOME)/cts.tcl
export FLOORPLAN_INPUTS GPLACE_INPUTS CTS_INPUTS

include $(TOP_HOME)/flow/flow.mk
