# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of kamacite-rme
# -----------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all test ci sim model proofs formal pytest signoff clean

all: flow

include flow/flow.mk
include scripts/checks/checks.mk

# =============================================================================
# Verification
# =============================================================================

# Reference model and rule compiler
pytest:
	python3 -m pytest -q tests

# Every bench run on the RTL with the project's own macro models
sim:
	bash tb/run_bench.sh
	bash tb/run_bench.sh --partition

# Murphi models of the flow-ownership protocol (outside CI)
model:
	bash model/run_models.sh

# Proofs that three partition mutants change no port (outside CI)
PROOFS := report_entry_clock pending_dead read_transition

proofs:
	@mkdir -p build/proofs
	@status=0; \
	for proof in $(PROOFS); do \
	  (cd tb/proofs && sby -f --prefix ../../build/proofs/$$proof $$proof.sby) > build/proofs/$$proof.log 2>&1 || status=1; \
	  grep 'DONE' build/proofs/$$proof.log; \
	done; \
	exit $$status

# SBY proofs that two mutant survivors of the top's draw change no port
# (outside CI). Each open task drops the proof's input rule and must fail,
# which SBY counts as its expected result.
formal:
	mkdir -p build/formal
	cd tb/formal && sby -f -d ../../build/formal/context_store_proof context_store_survivor.sby proof
	cd tb/formal && sby -f -d ../../build/formal/context_store_open context_store_survivor.sby open
	cd tb/formal && sby -f -d ../../build/formal/lane_proof lane_survivor.sby proof
	cd tb/formal && sby -f -d ../../build/formal/lane_open lane_survivor.sby open

# =============================================================================
# Continuous integration
# =============================================================================

test: ci

ci:
	bash scripts/ci.sh

# =============================================================================
# Sign-off
# =============================================================================

# Both levels are rebuilt to GDS with their views, then signed off, the
# partition first because the top's run reads the partition's. The project's
# own checks run after both, and every part runs even when one before failed.
SIGNOFF_JOBS := 8

signoff: flow handoff
	@status=0; \
	signoff run signoff/rme_cluster.toml -j $(SIGNOFF_JOBS) > build/signoff_rme_cluster.log 2>&1 || status=1; \
	tail -n 1 build/signoff_rme_cluster.log; \
	signoff run signoff/rme_top.toml -j $(SIGNOFF_JOBS) > build/signoff_rme_top.log 2>&1 || status=1; \
	tail -n 1 build/signoff_rme_top.log; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
