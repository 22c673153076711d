# =============================================================================
# Makefile : Betanzos-DMC build, checks and sign-off
# =============================================================================

SHELL  := /bin/bash
CONFIG := signoff/betanzos_dmc.toml
JOBS   ?= 8

.PHONY: ci ci-function ci-flow bench mutants schedule floorplan-check-selftest scan-check fourstate-check own-checks final-checks model synth floorplan place ci-place cts grt route final gds views signoff clean

# CI: own checks, then the bench and mutants beside the flow through placement
ci: schedule floorplan-check-selftest fourstate-check
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run $(CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The flow's stages run one after another: -j1 keeps the parallel CI make
# from starting ORFS steps of one stage side by side.
ci-flow:
	$(MAKE) -j1 -f flow/flow.mk ci-place NUM_CORES=8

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

own-checks: schedule floorplan-check-selftest fourstate-check scan-check

# Own checks of the routed block: floorplan targets on the placed and the
# routed database, and the scan shift through the routed netlist
FINAL_ODB = build/flow/results/asap7/betanzos_dmc/eco/6_final.odb
PLACED_ODB = build/flow/results/asap7/betanzos_dmc/base/3_place.odb

final-checks:
	python3 scripts/floorplan_check.py --odb $(PLACED_ODB) --config flow/config.mk --build build/owncheck/floorplan_placed
	python3 scripts/floorplan_check.py --odb $(FINAL_ODB) --config flow/config.mk --build build/owncheck/floorplan_routed --routed
	python3 scripts/scan_shift_sim.py --odb $(FINAL_ODB) --build build/owncheck/scan_routed

# Murphi models of the metadata cache (outside CI)
model:
	$(MAKE) -C murphi model

# Implementation stages
synth floorplan place ci-place cts grt route final gds eco:
	$(MAKE) -j1 -f flow/flow.mk $@

# Hand-off views in build/views: GDS, LEF abstract, Liberty by corner,
# netlist, SPEF and SDC
views:
	$(MAKE) -j1 -f flow/flow.mk views

# Full sign-off run of every check, with its figures in runs/signoff.csv
signoff:
	$(MAKE) -j1 -f flow/flow.mk eco
	$(MAKE) own-checks final-checks
	signoff run $(CONFIG) -j $(JOBS) --record

clean:
	rm -rf build/signoff build/flow
