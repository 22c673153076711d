# =============================================================================
# Makefile : Betanzos-DMC build, checks and sign-off
# =============================================================================

SHELL  := /bin/bash
CONFIG := signoff/betanzos_dmc.toml
JOBS   ?= 8

.PHONY: ci bench mutants schedule floorplan-check-selftest model synth floorplan place ci-place signoff clean

# CI: specification checks, bench and mutants, flow through global placement
ci: schedule floorplan-check-selftest
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/ci-function
	$(MAKE) -f flow/flow.mk ci-place

# Bench on the RTL, as sign-off runs it
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

# Frame command tables against device timing; the bad table must fail
schedule:
	python3 scripts/schedule_check.py
	! python3 scripts/schedule_check.py tests/cases/schedule_bad_mwr.json > /dev/null

floorplan-check-selftest:
	$(MAKE) -f flow/flow.mk floorplan-check-selftest

# Murphi models of the metadata cache (outside CI)
model:
	$(MAKE) -C murphi model

# Implementation stages
synth floorplan place ci-place:
	$(MAKE) -f flow/flow.mk $@

# Full sign-off run of every check
signoff:
	$(MAKE) -f flow/flow.mk place
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/signoff build/flow
