# =============================================================================
# flow.mk : synthesis to GDS and the placement checks
# =============================================================================

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= $(PROJECT_HOME)/build/flow
STAMPS       := $(BUILD)/stamps
RESULTS      := $(BUILD)/results/asap7/betanzos_dmc/base
LOGS         := $(BUILD)/logs/asap7/betanzos_dmc/base
REPORTS      := $(BUILD)/reports/asap7/betanzos_dmc/base
CONFIG       ?= $(PROJECT_HOME)/flow/config.mk
CONFIG_FILES ?= $(CONFIG)
NUM_CORES    ?= 8

# The platform sets DONT_USE_CELLS itself, so the list is given here.
# DFFHQx4 has no scan twin, and the RVT views are read only for the clock gate.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) \
       WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
       $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

RTL_FILES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))
# The flow reads the functional SDC and what it sources; the scan modes'
# files are sign-off's alone and change no stage.
SDC_FILES = $(PROJECT_HOME)/constraints/func.sdc $(PROJECT_HOME)/constraints/common.tcl
SIGNOFF_CONFIG ?= $(firstword $(wildcard $(PROJECT_HOME)/signoff/betanzos_dmc.toml) $(BUILD)/signoff/betanzos_dmc.toml)

SYNTH_INPUTS     ?= $(RTL_FILES) $(SDC_FILES)
FLOORPLAN_INPUTS ?= $(addprefix $(PROJECT_HOME)/flow/hooks/,floorplan.tcl scan_swap.tcl macros.tcl pdn.tcl grid_check.tcl)
GPLACE_INPUTS    ?= $(addprefix $(PROJECT_HOME)/flow/hooks/,pin_constraints.tcl scan_stitch.tcl)
PLACE_INPUTS     = $(addprefix $(PROJECT_HOME)/flow/hooks/,spare_cells.tcl detail_place.tcl)
CTS_INPUTS       ?= $(addprefix $(PROJECT_HOME)/flow/hooks/,pre_cts.tcl cts.tcl scan_order.tcl scan_procs.tcl)
GRT_INPUTS       = $(PROJECT_HOME)/flow/hooks/global_route.tcl
FINAL_INPUTS     = $(PROJECT_HOME)/flow/hooks/layer_rc.tcl
ECO_INPUTS       = $(PROJECT_HOME)/flow/hooks/eco.tcl $(PROJECT_HOME)/flow/hooks/layer_rc.tcl

# Sections of config.mk that each stage reads, by their ruled titles
SYNTH_SETTINGS     = Design and constraints|Libraries|Synthesis
FLOORPLAN_SETTINGS = Floorplan
GPLACE_SETTINGS    = Placement
PLACE_SETTINGS     = Repair and legalization
CTS_SETTINGS       = Clock tree|Reports
GRT_SETTINGS       = Routing|Reports
ROUTE_SETTINGS     = Routing|Reports
FINAL_SETTINGS     = Finishing|Reports
ECO_SETTINGS       = Finishing|ECO|Reports

.PHONY: synth floorplan gplace place cts grt route final gds eco1 eco views ci-place check-constraints \
        check-floorplan early timing congestion stage-report floorplan-check-selftest clean-flow

# =============================================================================
# Stages
# =============================================================================

# Each stage reruns only when the hash of its inputs and its sections of
# config.mk, chained to the hash of the stage before it, differs from the
# hash of its last finished run. File dates are not used because a fresh
# checkout resets them.
define stage
$(STAMPS)/$(1).want: $(if $(3),$(STAMPS)/$(3).want) FORCE
	@mkdir -p $(STAMPS)
	@{ $(if $(3),cat $(STAMPS)/$(3).want;) \
	   $(if $(strip $(2)),sha256sum $(2);) \
	   awk 'ruled && /^# / { keep = ($$$$0 ~ /^# ($(5))$$$$/) } { ruled = /^# =+$$$$/ } keep' $(CONFIG_FILES); \
	   echo '$(VERILOG_FILES) $(DONT_USE_CELLS)'; } | sha256sum > $$@.new
	@mv $$@.new $$@

$(1): $(if $(3),$(3)) $(STAMPS)/$(1).want
	@if cmp -s $(STAMPS)/$(1).want $(STAMPS)/$(1).done; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1).done; \
	  start=$$$$(date +%s); \
	  $(ORFS) $(4) || exit 1; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(STAMPS)/times.txt; \
	  cp $(STAMPS)/$(1).want $(STAMPS)/$(1).done; \
	fi
endef

# A revision that starts from a synthesized netlist gives it in
# SYNTH_NETLIST_FILES and sets SYNTH_STEPS to do-yosys do-1_synth.
SYNTH_STEPS ?= do-yosys-canonicalize do-yosys do-1_synth
$(eval $(call stage,synth,$(SYNTH_INPUTS),,$(SYNTH_STEPS),$(SYNTH_SETTINGS)))
$(eval $(call stage,floorplan,$(FLOORPLAN_INPUTS),synth,do-floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,gplace,$(GPLACE_INPUTS),floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(GPLACE_SETTINGS)))
$(eval $(call stage,place,$(PLACE_INPUTS),gplace,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(PLACE_SETTINGS)))
$(eval $(call stage,cts,$(CTS_INPUTS),place,do-4_1_cts do-4_cts,$(CTS_SETTINGS)))
$(eval $(call stage,grt,$(GRT_INPUTS),cts,do-5_1_grt,$(GRT_SETTINGS)))
$(eval $(call stage,route,,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_SETTINGS)))
$(eval $(call stage,final,$(FINAL_INPUTS),route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(FINAL_SETTINGS)))
$(eval $(call stage,gds,,final,do-gds,$(FINAL_SETTINGS)))

# The ECO repairs the routed block in the FLOW_VARIANT eco, whose final
# report and GDS merge are ORFS's own.
# A second round in the FLOW_VARIANT eco2 repairs what the first round's
# own extraction shows, since the first round sees its new wires only as
# estimates; eco2 is the block of record.
ECO1_RESULTS := $(BUILD)/results/asap7/betanzos_dmc/eco
ECO_RESULTS  := $(BUILD)/results/asap7/betanzos_dmc/eco2
ECO1_STEPS = FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_HOME)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=7_eco \
             DMC_ECO_ROUND=1 DMC_ECO_START=$(RESULTS)/6_final.odb DMC_ECO_SPEF=$(RESULTS)/6_final.spef \
             DMC_ECO_DRC=$(REPORTS)/5_route_drc.rpt && \
             $(ORFS) FLOW_VARIANT=eco do-6_report do-gds
ECO2_STEPS = FLOW_VARIANT=eco2 run RUN_SCRIPT=$(PROJECT_HOME)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=7_eco \
             DMC_ECO_ROUND=2 DMC_ECO_START=$(ECO1_RESULTS)/6_final.odb DMC_ECO_SPEF=$(ECO1_RESULTS)/6_final.spef \
             DMC_ECO_DRC=$(BUILD)/reports/asap7/betanzos_dmc/eco/eco_route_drc.rpt && \
             $(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds
$(eval $(call stage,eco1,$(ECO_INPUTS),gds,$(ECO1_STEPS),$(ECO_SETTINGS)))
$(eval $(call stage,eco,$(ECO_INPUTS),eco1,$(ECO2_STEPS),$(ECO_SETTINGS)))

FORCE:

# =============================================================================
# Hand-off views
# =============================================================================

# The views of a finished layout: VIEWS_RESULTS holds its 6_final.odb, .gds
# and .v, VIEWS_DIR receives the views and VIEWS_NAME is their file stem.
# Another revision sets the three, and VIEWS_ORFS if its ORFS settings differ,
# and runs write-views. Each corner's early model (scripts/early_model.py)
# holds the earliest clock-to-output paths for hold. write_timing_model
# leaves the derates out, so both models then get the block's derates
# (scripts/derated_model.py) from the figures that views.tcl measures with
# and without them. The LEF, Liberty and SDC get a generator note
# (scripts/view_header.py) that names VIEWS_RUN and the layout.
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_DIR     ?= $(PROJECT_HOME)/build/views
VIEWS_NAME    ?= betanzos_dmc
VIEWS_ORFS    ?= $(ORFS) FLOW_VARIANT=$(notdir $(VIEWS_RESULTS))
# The run that the generator note of each text view names
VIEWS_RUN     ?= make views
VIEWS_FILES    = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.gds .lef .v .sdc _slow.lib _fast.lib _slow_early.lib \
                   _fast_early.lib _slow.spef _fast.spef _slow_spread.txt _fast_spread.txt _slow_derates.txt \
                   _fast_derates.txt _slow_underated.lib _fast_underated.lib _slow_early_underated.lib \
                   _fast_early_underated.lib) $(VIEWS_DIR)/README
TEXT_VIEWS     = .lef _slow.lib _fast.lib _slow_early.lib _fast_early.lib .sdc

# Each corner is extracted and modelled in an OpenROAD session of its own.
define views_recipe
	test -f $(VIEWS_RESULTS)/6_final.odb
	rm -f $(VIEWS_FILES)
	for corner in slow fast; do \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/hooks/views.tcl RUN_LOG_NAME_STEM=dmc_views_$$corner \
	    CORNERS=$$corner DMC_VIEWS_RESULTS=$(VIEWS_RESULTS) DMC_VIEWS_DIR=$(VIEWS_DIR) DMC_VIEWS_NAME=$(VIEWS_NAME) \
	    || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEWS_NAME).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/$(VIEWS_NAME).v
	for corner in slow fast; do \
	  model=$(VIEWS_DIR)/$(VIEWS_NAME)_$$corner; \
	  python3 $(PROJECT_HOME)/scripts/early_model.py $${model}_underated.lib $${model}_spread.txt \
	    $${model}_early_underated.lib && \
	  python3 $(PROJECT_HOME)/scripts/derated_model.py $${model}_underated.lib $${model}_derates.txt \
	    $$model.lib --side late && \
	  python3 $(PROJECT_HOME)/scripts/derated_model.py $${model}_early_underated.lib $${model}_derates.txt \
	    $${model}_early.lib --side early || exit 1; \
	done
	for view in $(TEXT_VIEWS); do \
	  python3 $(PROJECT_HOME)/scripts/view_header.py $(VIEWS_DIR)/$(VIEWS_NAME)$$view \
	    --layout $(patsubst $(PROJECT_HOME)/%,%,$(VIEWS_RESULTS))/6_final.odb --run '$(VIEWS_RUN)' || exit 1; \
	done
	python3 $(PROJECT_HOME)/scripts/sdc_standalone_check.py $(VIEWS_DIR)/$(VIEWS_NAME).sdc
	ls -l $(VIEWS_FILES)
endef

.PHONY: write-views

views: eco
	$(views_recipe)

write-views:
	$(views_recipe)

# =============================================================================
# Checks
# =============================================================================

# Placed timing at SS (setup) and FF (hold), with the worst paths
timing: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/hooks/timing_report.tcl RUN_LOG_NAME_STEM=dmc_timing \
	  DMC_CHECK_ODB=$(RESULTS)/3_place.odb

# Timing, clock tree and area of a finished stage, without rebuilding it:
# make -f flow/flow.mk stage-report STAGE=cts (or grt, route, final)
STAGE ?= cts
STAGE_ODB = $(RESULTS)/$(patsubst cts,4_cts,$(patsubst grt,5_1_grt,$(patsubst route,5_route,$(patsubst final,6_final,$(STAGE))))).odb

stage-report:
	test -f $(STAGE_ODB)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/hooks/stage_report.tcl RUN_LOG_NAME_STEM=dmc_stage_$(STAGE) \
	  DMC_CHECK_ODB=$(STAGE_ODB) DMC_STAGE=$(STAGE)

# Global route of the placement, for its overflow before the clock tree
congestion: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/hooks/congestion.tcl RUN_LOG_NAME_STEM=dmc_congestion

# The checks read the legalized placement, because cells of the global
# placement may still overlap the keep-out edge and the tap rule counts
# cells on rows. They do not rebuild it, and a missing database fails them.
ci-place: place
	$(MAKE) -f $(PROJECT_HOME)/flow/flow.mk check-constraints check-floorplan early

check-constraints:
	for mode in func shift capture; do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/hooks/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode \
	    DMC_CHECK_ODB=$(RESULTS)/3_place.odb DMC_CHECK_MODE=$$mode || exit 1; \
	done

check-floorplan:
	python3 $(PROJECT_HOME)/scripts/floorplan_check.py \
	  --odb $(RESULTS)/3_place.odb $(addprefix --config ,$(CONFIG_FILES)) --crossings $(SIGNOFF_CONFIG) --build $(BUILD)/check

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb

# The floorplan check must fail on its bad inputs, each on its own line:
# the chain-end rule lists the chain that ends on a synchronizer and the one
# whose qualified source is declared for another receiver, not the one that
# ends on a declared qualified crossing
FLOORPLAN_BAD = python3 $(PROJECT_HOME)/scripts/floorplan_check.py \
	  --dump $(PROJECT_HOME)/tests/cases/floorplan_bad_dump.json \
	  --config $(PROJECT_HOME)/tests/cases/floorplan_m8.mk --crossings $(PROJECT_HOME)/signoff/betanzos_dmc.toml

floorplan-check-selftest:
	! $(FLOORPLAN_BAD) > /dev/null
	$(FLOORPLAN_BAD) | grep > /dev/null "^FAIL routing layer .*M8"
	$(FLOORPLAN_BAD) | grep > /dev/null "^FAIL keep-out cells .*u_read_return.rsp_valid_q"
	$(FLOORPLAN_BAD) | grep > /dev/null "^FAIL scan chain ends .*: 1 (u_csr.u_crossing.u_request_sync.first from u_csr.u_crossing.request_level), 3 (u_csr.u_registers.parity_count\[0\] from u_csr.u_crossing.read_hold\[0\])$$"

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)
