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

# SBY proofs of the four mutant survivors of the top's draw (outside CI).
# Three change no port, and survivor 6 still ends every table write after
# the lanes have written it. Each open task drops the proof's input rule or
# model and must fail, which SBY counts as its expected result, and so must
# the reach task.
formal:
	mkdir -p build/formal
	cd tb/formal && sby -f -d ../../build/formal/context_store_proof context_store_survivor.sby proof
	cd tb/formal && sby -f -d ../../build/formal/context_store_open context_store_survivor.sby open
	cd tb/formal && sby -f -d ../../build/formal/lane_proof lane_survivor.sby proof
	cd tb/formal && sby -f -d ../../build/formal/lane_open lane_survivor.sby open
	cd tb/formal && sby -f -d ../../build/formal/config_read_reset_proof config_read_survivor.sby reset_proof
	cd tb/formal && sby -f -d ../../build/formal/config_read_reset_open config_read_survivor.sby reset_open
	cd tb/formal && sby -f -d ../../build/formal/config_read_reset_reach config_read_survivor.sby reset_reach
	cd tb/formal && sby -f -d ../../build/formal/config_read_idle_proof config_read_survivor.sby idle_proof
	cd tb/formal && sby -f -d ../../build/formal/config_read_idle_open config_read_survivor.sby idle_open
	cd tb/formal && sby -f -d ../../build/formal/table_write_lane_proof table_write_survivor.sby lane_proof
	cd tb/formal && sby -f -d ../../build/formal/table_write_lane_open table_write_survivor.sby lane_open
	cd tb/formal && sby -f -d ../../build/formal/table_write_engine_original table_write_survivor.sby engine_original
	cd tb/formal && sby -f -d ../../build/formal/table_write_engine_mutant table_write_survivor.sby engine_mutant
	cd tb/formal && sby -f -d ../../build/formal/table_write_engine_free_lanes table_write_survivor.sby engine_free_lanes
	cd tb/formal && sby -f -d ../../build/formal/table_write_engine_early table_write_survivor.sby engine_early
	cd tb/formal && sby -f -d ../../build/formal/table_write_crossing_proof table_write_survivor.sby crossing_proof
	cd tb/formal && sby -f -d ../../build/formal/table_write_crossing_open table_write_survivor.sby crossing_open

# =============================================================================
# Continuous integration
# =============================================================================

test: ci

ci:
	bash scripts/ci.sh

# =============================================================================
# Sign-off
# =============================================================================

# Both levels are rebuilt to GDS with their views and signed off, and the
# project's own checks are run. Each part starts as soon as what it reads is
# built, so that the partition's sign-off and the checks that read the RTL or
# the synthesized netlists run beside the top's flow: the partition's
# sign-off once its final layout and views are written, then the four-state
# and virus-read checks (after it, so that with two jobs the top's flow keeps
# one to itself from the start), the top's sign-off and the checks of the
# routed levels once both levels and the hand-off views are built, and the
# combined IR check after both sign-off runs, whose reports it reads. Every
# part runs even when one before it failed; each writes its log and exit
# status under build/status, and the target fails if any part failed.
SIGNOFF_JOBS := 8
STATUS       := build/status
SIGNOFF_PARTS := signoff-rme_cluster status-check-four-state status-check-virus-reads \
                 signoff-rme_top status-check-slvt-share status-check-utilization \
                 status-check-scan-shift status-check-clock-tree status-check-flat-timing \
                 status-check-ir-combined

.PHONY: $(SIGNOFF_PARTS)

# A part is kept from an earlier run when its key, the digest of its
# command, its inputs and the sources that sign-off and the checks read,
# has not changed, so that a build started again redoes only what changed.
# Removing build/status/PART.key runs a part again.
PART_SOURCES := $(shell git ls-files rtl tb signoff scripts designs tools 2>/dev/null)
ROUTED       := $(TOP)/6_final.sha256 $(TOP)/1_synth.sha256 $(CLUSTER_TRIM)/6_final.sha256 \
                $(CLUSTER_TRIM)/abstract.sha256 $(CLUSTER)/1_synth.sha256

# $(1) part, $(2) command, $(3) input files
define signoff_part
	@mkdir -p $(STATUS)
	@key=$$( (echo '$(2)'; cat $(3) $(PART_SOURCES)) | sha256sum | cut -c1-64); \
	if [ -f $(STATUS)/$(1).rc ] && [ "$$(cat $(STATUS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): kept from a run on the same inputs, exit $$(cat $(STATUS)/$(1).rc), $$(tail -n 1 $(STATUS)/$(1).log)"; \
	else \
	  rm -f $(STATUS)/$(1).rc $(STATUS)/$(1).key; \
	  echo "$(1): started $$(date +%T)"; \
	  ( $(2) ) > $(STATUS)/$(1).log 2>&1; echo $$? > $(STATUS)/$(1).rc; echo $$key > $(STATUS)/$(1).key; \
	  echo "$(1): exit $$(cat $(STATUS)/$(1).rc) at $$(date +%T), $$(tail -n 1 $(STATUS)/$(1).log)"; \
	fi
endef

signoff-rme_cluster: $(CLUSTER_TRIM)/6_final.gds $(CLUSTER_TRIM)/rme_cluster.lef
	$(call signoff_part,$@,signoff run signoff/rme_cluster.toml -j $(SIGNOFF_JOBS),$(CLUSTER_TRIM)/6_final.sha256 $(CLUSTER_TRIM)/abstract.sha256 $(CLUSTER)/1_synth.sha256)

signoff-rme_top: flow handoff signoff-rme_cluster
	$(call signoff_part,$@,signoff run signoff/rme_top.toml -j $(SIGNOFF_JOBS),$(ROUTED) $(TOP)/power.toml)

status-check-four-state: $(CLUSTER)/1_synth.v $(TOP)/1_synth.v signoff-rme_cluster
	$(call signoff_part,$@,$(MAKE) --no-print-directory check-four-state,$(CLUSTER)/1_synth.sha256 $(TOP)/1_synth.sha256)

status-check-virus-reads: signoff-rme_cluster
	$(call signoff_part,$@,$(MAKE) --no-print-directory check-virus-reads,/dev/null)

status-check-slvt-share status-check-utilization status-check-scan-shift \
status-check-clock-tree status-check-flat-timing: flow handoff
	$(call signoff_part,$@,$(MAKE) --no-print-directory $(patsubst status-%,%,$@),$(ROUTED))

status-check-ir-combined: signoff-rme_cluster signoff-rme_top
	$(call signoff_part,$@,$(MAKE) --no-print-directory check-ir-combined,$(ROUTED) build/signoff/rme_cluster/report.json build/signoff/rme_top/report.json)

signoff: $(SIGNOFF_PARTS)
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  test "$$(cat $(STATUS)/$$part.rc 2>/dev/null)" = 0 || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS, every part"

clean:
	rm -rf build/*
