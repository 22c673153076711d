# =============================================================================
# Makefile : Betanzos-DMC build, checks and sign-off
# =============================================================================

SHELL  := /bin/bash
CONFIG := signoff/betanzos_dmc.toml
NARROW_CONFIG := signoff/betanzos_dmc_narrow.toml
JOBS   ?= 8

.PHONY: ci ci-function ci-flow bench mutants schedule floorplan-check-selftest scan-check fourstate-check sdc-check-selftest pin-compare-selftest own-checks final-checks narrow-checks model synth floorplan place ci-place cts grt route final gds views narrow views-narrow signoff clean ci-flow-base ci-flow-narrow

# CI: own checks, then the bench and mutants beside the flow through placement
ci: schedule floorplan-check-selftest fourstate-check pin-compare-selftest
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run $(CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The flow's stages run one after another: -j1 keeps the parallel CI make
# from starting ORFS steps of one stage side by side. The narrow revision
# takes the base's netlist, pins and scan chain order, so both outlines are
# placed side by side once the base is globally placed. CI has no routed
# base, so the narrow one reads the base's global placement. Its pins are
# final there, and its chain order, which the base changes again after the
# clock tree, is not judged before routing.
ci-flow:
	$(MAKE) -j1 -f flow/flow.mk gplace NUM_CORES=8
	$(MAKE) -j2 ci-flow-base ci-flow-narrow

ci-flow-base:
	$(MAKE) -j1 -f flow/flow.mk ci-place NUM_CORES=8

ci-flow-narrow:
	$(NARROW) place check-floorplan early NUM_CORES=8 \
	  DMC_BASE_ODB=$(CURDIR)/build/flow/results/asap7/betanzos_dmc/base/3_3_place_gp.odb

# Bench on the RTL, as sign-off runs it
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

# Frame command tables against device timing; the bad table must fail
# (tests/cases/schedule_cases.py writes the bad tables; each must fail on its rule)
schedule:
	python3 scripts/schedule_check.py --margins
	python3 scripts/schedule_check.py tests/cases/schedule_bad_mwr.json | grep -q "two commands in cycle 107"
	python3 scripts/schedule_check.py --no-slot-rule | grep -q "tCCD_L needs"
	python3 scripts/schedule_check.py tests/cases/schedule_bad_tccd_s.json | grep -q "tCCD_S needs"
	python3 scripts/schedule_check.py tests/cases/schedule_bad_rd_to_wr.json | grep -q "read to write needs"
	python3 scripts/schedule_check.py tests/cases/schedule_bad_twtr.json | grep -q "tWTR_L needs"
	python3 scripts/schedule_check.py tests/cases/schedule_bad_bank_ready.json | grep -q "before the banks are ready"
	python3 scripts/schedule_check.py tests/cases/schedule_bad_cas.json | grep -q "CAS-WS_OFF at 71 meets"

floorplan-check-selftest:
	$(MAKE) -f flow/flow.mk floorplan-check-selftest

# Scan shift through every chain of the placed netlist; the broken chain must fail
scan-check:
	python3 scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py --netlist tests/cases/scan_bad_netlist.v --chains tests/cases/scan_bad_chains.txt --expect-chains 2 | grep -q "^ERROR chain 1 breaks after"

# No control output unknown after reset (Icarus); the bad synchronizer must fail
fourstate-check:
	scripts/fourstate_sim.sh
	scripts/fourstate_sim.sh tests/cases/fourstate_bad_reset_sync.sv | grep -q "^UNKNOWN dfi0_reset_n"

# Hand-off SDC without sourced files, Tcl variables or procedures; the bad SDC must fail
SDC_BAD = python3 scripts/sdc_standalone_check.py tests/cases/sdc_bad_handoff.sdc
sdc-check-selftest:
	! $(SDC_BAD) > /dev/null
	$(SDC_BAD) | grep -q "^ERROR line 8: source of /opt/signoff/sdc.tcl"
	$(SDC_BAD) | grep -q "^ERROR line 13: unresolved variable \$$register_budget"
	$(SDC_BAD) | grep -q "^ERROR line 14: procedure call \[dmc_error_ports\]"
	$(SDC_BAD) | grep -q "^ERROR line 12: set_output_delay delay .* is not a number"

# Kept pins of the narrow revision; the moved, reordered and relayered pins must fail
PIN_BAD = python3 scripts/pin_compare.py --base tests/cases/pin_compare_base.def --narrow tests/cases/pin_compare_bad.def
pin-compare-selftest:
	python3 scripts/pin_compare.py --base tests/cases/pin_compare_base.def --narrow tests/cases/pin_compare_good.def > /dev/null
	! $(PIN_BAD) > /dev/null
	$(PIN_BAD) | grep -q "^FAIL north .* first rq0_req_valid"
	$(PIN_BAD) | grep -q "^FAIL south .* first dfi1_cs"
	$(PIN_BAD) | grep -q "^FAIL east order .*(csr_ack)"
	$(PIN_BAD) | grep -q "^FAIL east layers .*(err_corrected\[0\])"
	$(PIN_BAD) | grep -q "^FAIL east tenth .*(rq7_rsp_valid)"

own-checks: schedule floorplan-check-selftest fourstate-check sdc-check-selftest pin-compare-selftest scan-check

# Own checks of the routed block: floorplan targets on the placed and the
# routed database, and the scan shift through the routed netlist
FINAL_ODB = build/flow/results/asap7/betanzos_dmc/eco2/6_final.odb
PLACED_ODB = build/flow/results/asap7/betanzos_dmc/base/3_place.odb

final-checks:
	python3 scripts/floorplan_check.py --odb $(PLACED_ODB) --config flow/config.mk --crossings $(CONFIG) --build build/owncheck/floorplan_placed
	python3 scripts/floorplan_check.py --odb $(FINAL_ODB) --config flow/config.mk --crossings $(CONFIG) --build build/owncheck/floorplan_routed --routed
	python3 scripts/scan_shift_sim.py --odb $(FINAL_ODB) --chains build/flow/reports/asap7/betanzos_dmc/base/scan_chains_cts.txt \
	  --build build/owncheck/scan_routed

# Own checks of the narrow revision: its kept pins against the base's final
# block, its floorplan targets and the scan shift through its routed netlist
NARROW_RESULTS = build/narrow/results/asap7/betanzos_dmc
NARROW_CONFIGS = --config flow/config.mk --config flow/narrow/config.mk --crossings $(NARROW_CONFIG)

narrow-checks:
	python3 scripts/pin_compare.py --base $(FINAL_ODB) --narrow $(NARROW_RESULTS)/eco2/6_final.odb
	python3 scripts/floorplan_check.py --odb $(NARROW_RESULTS)/base/3_place.odb $(NARROW_CONFIGS) --build build/owncheck/narrow_floorplan_placed
	python3 scripts/floorplan_check.py --odb $(NARROW_RESULTS)/eco2/6_final.odb $(NARROW_CONFIGS) --build build/owncheck/narrow_floorplan_routed --routed
	python3 scripts/scan_shift_sim.py --odb $(NARROW_RESULTS)/eco2/6_final.odb \
	  --chains build/narrow/reports/asap7/betanzos_dmc/base/scan_chains.txt --build build/owncheck/narrow_scan_routed

# Murphi models of the metadata cache (outside CI)
model:
	$(MAKE) -C murphi model

# Device model rules of the bench, each on a scheduler broken for it (outside CI)
.PHONY: model-rules
model-rules:
	scripts/model_rules_check.sh build/model_rules

# Implementation stages
synth floorplan place ci-place cts grt route final gds eco:
	$(MAKE) -j1 -f flow/flow.mk $@

# Hand-off views in build/views: GDS, LEF abstract, Liberty and SPEF by
# corner, netlist and SDC
views:
	$(MAKE) -j1 -f flow/flow.mk views

# Narrow revision in build/narrow: the base's netlist in the narrowed
# outline, through the same stages and ECO, and its views in build/views_narrow
NARROW = $(MAKE) -j1 -f flow/narrow/flow.mk

narrow:
	$(MAKE) -j1 -f flow/flow.mk eco
	$(NARROW) eco

views-narrow: narrow
	$(NARROW) views

# =============================================================================
# Sign-off of the release
# =============================================================================

# make signoff builds both revisions, writes their views, runs every own
# check and both levels' sign-off, and fails at the end if any part failed.
# The parts run side by side as far as their inputs allow: the narrow
# revision takes the base's netlist, pins and chain order from the base's
# clock tree, so it is placed and routed beside the base's routing and ECO;
# the own checks run beside both flows; each level's sign-off starts once
# its views are written, the narrow one also once the base's final block,
# which its frozen check reads, exists. The thread counts are pinned (base
# flow 8, narrow flow 6, each sign-off 7), so a run repeats exactly. Each
# part writes its log and its result to build/status.
RELEASE       = 1.0.1
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?= --release --record
BASE_CORES   ?= 8
NARROW_CORES ?= 6
STATUS        = build/status
PARTS         = base-tree base-flow narrow-flow own-checks base-views narrow-views \
                final-checks narrow-checks signoff-base signoff-narrow
VIEWS_RUN     = make signoff of release $(RELEASE)

# $(call part,NAME,COMMAND): the command with its log and result
define part
	@echo "$$(date +%T) start $(1)"
	@start=$$(date +%s); ( $(2) ) > $(STATUS)/$(1).log 2>&1; rc=$$?; \
	  echo "$$rc $$(( $$(date +%s) - start ))" > $(STATUS)/$(1).result; \
	  echo "$$(date +%T) end   $(1): exit $$rc after $$(( $$(date +%s) - start )) s"; exit $$rc
endef

.PHONY: signoff signoff-parts $(addprefix part-,$(PARTS))

signoff:
	rm -rf $(STATUS) && mkdir -p $(STATUS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j8 signoff-parts; \
	failed=0; \
	for part in $(PARTS); do \
	  if [ -f $(STATUS)/$$part.result ]; then read rc seconds < $(STATUS)/$$part.result; \
	  else rc="not run"; seconds=0; fi; \
	  printf "%-14s %-8s %6d s\n" $$part "$$rc" $$seconds; \
	  [ "$$rc" = 0 ] || failed=1; \
	done; \
	for part in signoff-base signoff-narrow; do \
	  grep -h "^SIGNOFF " $(STATUS)/$$part.log 2>/dev/null || echo "$$part: no verdict"; \
	done; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$failed = 0 ] && echo every part passed || echo a part failed)"; \
	test $$failed = 0

signoff-parts: $(addprefix part-,$(PARTS))

part-base-tree:
	$(call part,base-tree,$(MAKE) -j1 -f flow/flow.mk cts NUM_CORES=$(BASE_CORES))

part-base-flow: part-base-tree
	$(call part,base-flow,$(MAKE) -j1 -f flow/flow.mk eco NUM_CORES=$(BASE_CORES))

part-narrow-flow: part-base-tree
	$(call part,narrow-flow,$(NARROW) eco NUM_CORES=$(NARROW_CORES))

part-own-checks: part-base-tree
	$(call part,own-checks,$(MAKE) -k own-checks)

part-base-views: part-base-flow
	$(call part,base-views,$(MAKE) -j1 -f flow/flow.mk write-views NUM_CORES=$(BASE_CORES) VIEWS_RUN='$(VIEWS_RUN)')

part-narrow-views: part-narrow-flow
	$(call part,narrow-views,$(NARROW) write-views NUM_CORES=$(NARROW_CORES) VIEWS_RUN='$(VIEWS_RUN)')

part-final-checks: part-base-flow
	$(call part,final-checks,$(MAKE) -k final-checks)

part-narrow-checks: part-base-flow part-narrow-flow
	$(call part,narrow-checks,$(MAKE) -k narrow-checks)

part-signoff-base: part-base-views
	$(call part,signoff-base,signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

part-signoff-narrow: part-narrow-views part-base-flow
	$(call part,signoff-narrow,signoff run $(NARROW_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

clean:
	rm -rf build/signoff build/flow build/narrow build/views build/views_narrow build/status build/owncheck
