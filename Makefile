# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of kamacite-rme
# -----------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all test ci sim model pytest signoff-function signoff-early signoff clean

all: rme_cluster-place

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

# Murphi models of the flow-ownership protocol (outside CI)
model:
	bash model/run_models.sh

# =============================================================================
# Continuous integration
# =============================================================================

test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
