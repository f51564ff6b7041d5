# Biarritz-SEQ build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/biarritz_seq.toml
SIGNOFF_JOBS ?= 15
SIGNOFF_ARGS ?=
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run.sh))

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     lock, design and testbench checks"
	@echo "make unit      unit testbenches and the survivor mutants on them"
	@echo "make model     Murphi models (outside CI)"
	@echo "make place     flow through global placement"
	@echo "make finish    flow to the routed database and GDS"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF, SDC and pin order for integration"
	@echo "make handoff-latency  clock latency table of the timing models"
	@echo "make clock-power  clock-tree power by part on the final database (after make signoff)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make density-fill IN=<gds> OUT=<gds>  metal density fill on a copy of a GDS (outside the flow)"

include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/fill.mk

# function checks
lock:
	signoff lock

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_WORK) --early $< --out build/signoff/early

# Every landing: the function checks with coverage, the unit benches, and
# the flow through global placement with its floorplan and constraint checks.
ci: lock bench mutants unit place check-floorplan check-floorplan-selftest check-place-selftest early handoff-selftest handoff-arcs-selftest \
  handoff-corners-selftest

unit:
	@set -e; for test in $(UNIT_TESTS) tests/chunk_buffer/run.sh tests/cases/buffer_latency/run.sh tests/cases/survivors/run.sh; do \
	  echo "== $$test"; bash $$test; \
	done

model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/run.sh

# The whole flow, the hand-off views and the project's own checks, then the
# sign-off command on the final files. Both verdicts are printed before
# either failure stops the target. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
signoff: finish handoff
	@own=0; $(MAKE) --no-print-directory own-checks || own=1; \
	$(MAKE) --no-print-directory own-checks-selftest || own=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_WORK) $(SIGNOFF_ARGS) --out build/signoff/full; status=$$?; \
	if [ $$own -ne 0 ]; then echo "make signoff: the project's own checks failed"; fi; \
	test $$own -eq 0 -a $$status -eq 0

.PHONY: help lock bench mutants unit model early ci signoff
