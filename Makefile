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
	python3 scripts/floorplan_check.py --odb $(PLACED_ODB) --config flow/config.mk --build build/owncheck/floorplan_placed
	python3 scripts/floorplan_check.py --odb $(FINAL_ODB) --config flow/config.mk --build build/owncheck/floorplan_routed --routed
	python3 scripts/scan_shift_sim.py --odb $(FINAL_ODB) --chains build/flow/reports/asap7/betanzos_dmc/base/scan_chains_cts.txt \
	  --build build/owncheck/scan_routed

# Own checks of the narrow revision: its kept pins against the base's final
# block, its floorplan targets and the scan shift through its routed netlist
NARROW_RESULTS = build/narrow/results/asap7/betanzos_dmc
NARROW_CONFIGS = --config flow/config.mk --config flow/narrow/config.mk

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

# Full sign-off run of every check of both revisions, with their figures
# in runs/signoff.csv
# A failing own check or level does not stop the others: every result is
# written, and the target fails at the end if any of them failed.
signoff:
	$(MAKE) -j1 -f flow/flow.mk eco
	$(MAKE) narrow
	own=0; base=0; narrow=0; \
	$(MAKE) -k own-checks final-checks narrow-checks || own=1; \
	signoff run $(CONFIG) -j $(JOBS) --record || base=1; \
	signoff run $(NARROW_CONFIG) -j $(JOBS) --record || narrow=1; \
	echo "own checks $$own, betanzos_dmc $$base, betanzos_dmc_narrow $$narrow (0 passed)"; \
	test $$own$$base$$narrow = 000

clean:
	rm -rf build/signoff build/flow build/narrow
