# -----------------------------------------------------------------------------
# checks.mk : project checks beyond the sign-off command
# -----------------------------------------------------------------------------

CHECKS           := build/checks
CHECKS_OPENROAD  := openroad -no_init -no_splash -threads 4 -exit
CHECKS_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_SELFTEST  := $(CHECKS)/selftest
CHECKS_STA       := sta -no_init -no_splash -threads 4 -exit

# Earlier grids for the IR region table: the base grid of the first
# floorplan, and the local repair of spine and channel straps that was added
# to it before the die-wide M8 and M9 change
IR_BASE_COMMIT  := 8eee533
IR_LOCAL_COMMIT := 8949c38
IR_BASE         := build/ir_base
IR_LOCAL        := build/ir_local

CHECK_TARGETS := check-four-state check-slvt-share check-utilization check-scan-shift \
                 check-clock-tree check-flat-timing check-ir-combined check-virus-reads
SELFTEST_TARGETS := $(addsuffix -selftest,check-four-state check-slvt-share check-utilization check-scan-shift \
                      check-clock-tree check-flat-timing check-ir-combined check-handoff-views check-virus-reads)

.PHONY: checks checks-selftest $(CHECK_TARGETS) $(SELFTEST_TARGETS)

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS"

checks-selftest:
	@failed=""; \
	for target in $(SELFTEST_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-selftest: FAIL$$failed"; exit 1; fi; \
	echo "checks-selftest: PASS"

# =============================================================================
# Checks
# =============================================================================

check-four-state:
	scripts/checks/four_state.sh

check-slvt-share:
	$(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl

check-utilization:
	$(CHECKS_OPENROAD) scripts/checks/utilization.tcl

# The top's run is made even when the partition's fails.
check-scan-shift:
	@scripts/checks/scan_shift.sh rme_cluster; cluster=$$?; \
	scripts/checks/scan_shift.sh rme_top; top=$$?; \
	exit $$((cluster | top))

# These three read the routed levels, and the last also both levels'
# sign-off IR runs.
check-clock-tree:
	FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_STA) scripts/checks/clock_tree.tcl

check-flat-timing:
	FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_STA) scripts/checks/flat_timing.tcl

# The region table compares the signed-off grid with the base grid and the
# first local repair of the top, each drawn on a copy of the final layout
# and judged by sign-off's own ir check at the same power. The partition's
# grid has had no change since the base, so the local repair reuses its base
# run.
check-ir-combined: $(IR_BASE)/signoff/rme_cluster/ir/VSS.voltage.csv $(IR_BASE)/signoff/rme_top/ir/VSS.voltage.csv \
                   $(IR_LOCAL)/signoff/rme_top/ir/VSS.voltage.csv
	ln -sfn $(CURDIR)/$(IR_BASE)/signoff/rme_cluster $(IR_LOCAL)/signoff/rme_cluster
	CHECK_IR_BASE_DIR=$(IR_BASE)/signoff CHECK_IR_LOCAL_DIR=$(IR_LOCAL)/signoff \
	  CHECK_IR_BASE_GRID=$(IR_BASE_COMMIT) CHECK_IR_LOCAL_GRID=$(IR_LOCAL_COMMIT) \
	  $(CHECKS_OPENROAD) scripts/checks/ir_combined.tcl

# IR maps of the region table for the run records
.PHONY: ir-maps
ir-maps: check-ir-combined
	for level in rme_top rme_cluster; do \
	  convert $(CHECKS)/ir_map_$$level.png -colors 32 runs/ir_map_$$level.png || exit 1; \
	done

# =============================================================================
# Earlier grids on the final layout
# =============================================================================

# A copy of a level's final layout with its supply wiring taken off and the
# grid script of a commit run on it, then sign-off's ir on that copy. That
# check fails on a grid that misses the level's share, which is expected
# here: the rule fails only when the check did not run to a verdict. The
# copies run again after every sign-off of the levels, whose reports the
# digest holds, so that before and after are judged at the same power.
# $(1) folder, $(2) level, $(3) commit, $(4) final digest, $(5) final database,
# $(6) feed points of the grid's bumps (top only)
IR_GRID_REPORTS := build/signoff/rme_cluster/report.json build/signoff/rme_top/report.json

define ir_grid
$(1)/$(2)/ir.sha256: flow-always $(4)
	$$(call digest,$(4) $(IR_GRID_REPORTS) scripts/checks/grid_strip.tcl scripts/checks/ir_base_config.py scripts/power_sources.py signoff/$(2).toml signoff/$(2).limits.toml,$(3))

$(1)/signoff/$(2)/ir/VSS.voltage.csv: $(1)/$(2)/ir.sha256 | $(5)
	git show $(3):flow/$(2).pdn.tcl > $(1)/$(2)/pdn.tcl
	STRIP_SOURCE=$(5) STRIP_OUTPUT=$(1)/$(2)/2_floorplan.odb \
	  $$(CHECKS_OPENROAD) scripts/checks/grid_strip.tcl > $(1)/$(2)/strip.log 2>&1
	BUILD_DIR=$(1)/$(2) FLOW_THREADS=4 $$(CHECKS_OPENROAD) $(1)/$(2)/pdn.tcl > $(1)/$(2)/pdn.log 2>&1
	$(if $(6),python3 scripts/power_sources.py $(1)/$(2)/bumps.txt > $(1)/$(2)/power.toml)
	python3 scripts/checks/ir_base_config.py signoff/$(2).toml $(1)/$(2)/3_pdn.odb $(6) > $(1)/$(2)/$(2).toml
	signoff run $(1)/$(2)/$(2).toml --only ir -j 4 --out $(1)/signoff/$(2) > $(1)/$(2)/signoff.log 2>&1; \
	grep -E '^(PASS|FAIL) +ir ' $(1)/$(2)/signoff.log && test -s $(1)/signoff/$(2)/ir/VDD.voltage.csv && test -s $$@
endef
$(eval $(call ir_grid,$(IR_BASE),rme_cluster,$(IR_BASE_COMMIT),$(CLUSTER_TRIM)/6_final.sha256,$(CLUSTER_TRIM)/6_final.odb,))
$(eval $(call ir_grid,$(IR_BASE),rme_top,$(IR_BASE_COMMIT),$(TOP)/6_final.sha256,$(TOP)/6_final.odb,$(IR_BASE)/rme_top/power.toml))
$(eval $(call ir_grid,$(IR_LOCAL),rme_top,$(IR_LOCAL_COMMIT),$(TOP)/6_final.sha256,$(TOP)/6_final.odb,$(IR_LOCAL)/rme_top/power.toml))

# Needs only the sources, since it runs the benches on the RTL
check-virus-reads:
	scripts/checks/virus_reads.sh

# =============================================================================
# Self-tests on bad inputs
# =============================================================================

# Each passes only when its check fails on the bad input with the named line.
check-four-state-selftest:
	scripts/checks/expect_fail.sh four_state 'FAIL s_axis_tready' \
	  scripts/checks/four_state.sh rtl --files tests/cases/checks/four_state_bad_top.sv \
	  --out $(CHECKS_SELFTEST)/four_state

check-slvt-share-selftest:
	BAD_KIND=slvt BAD_IN=build/rme_cluster/4_place.odb BAD_OUT=$(CHECKS_SELFTEST)/slvt.odb \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	CHECK_CLUSTER_DB=$(CHECKS_SELFTEST)/slvt.odb scripts/checks/expect_fail.sh slvt_share \
	  'FAIL rme_cluster: .*SLVT, limit' $(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl

check-utilization-selftest:
	BAD_KIND=rows BAD_IN=build/rme_cluster/2_floorplan.odb BAD_OUT=$(CHECKS_SELFTEST)/rows.odb \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	FLOW_HOME=$(CHECKS_FLOW_HOME) BAD_KIND=channel BAD_OUT=$(CHECKS_SELFTEST)/channel.odb \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	CHECK_CLUSTER_DB=$(CHECKS_SELFTEST)/rows.odb CHECK_TOP_DB=$(CHECKS_SELFTEST)/channel.odb \
	  scripts/checks/expect_fail.sh utilization 'FAIL rme_top: channel .* wider than' \
	  $(CHECKS_OPENROAD) scripts/checks/utilization.tcl

check-scan-shift-selftest:
	BAD_KIND=scan_enable BAD_IN=build/rme_cluster/4_place.odb BAD_OUT=$(CHECKS_SELFTEST)/scan_enable.odb \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	scripts/checks/expect_fail.sh scan_shift 'scan_shift: FAIL chain [0-9]' \
	  scripts/checks/scan_shift.sh rme_cluster --db $(CHECKS_SELFTEST)/scan_enable.odb \
	  --out $(CHECKS_SELFTEST)/scan_shift

# The partition's clock, delayed ahead of its tree, breaks its insertion
# budget and the flat hold checks into it. Both levels are read after clock
# tree synthesis, with estimated parasitics.
check-clock-tree-selftest:
	BAD_KIND=clock_delay BAD_IN=build/rme_cluster/4_cts.odb BAD_OUT=$(CHECKS_SELFTEST)/clock_delay.odb \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	CHECK_STAGE=4_cts CHECK_CLUSTER_DB=$(CHECKS_SELFTEST)/clock_delay.odb FLOW_HOME=$(CHECKS_FLOW_HOME) \
	  scripts/checks/expect_fail.sh clock_tree 'FAIL rme_cluster: insertion [0-9.]+ ps' \
	  $(CHECKS_STA) scripts/checks/clock_tree.tcl

check-flat-timing-selftest:
	BAD_KIND=clock_delay BAD_IN=build/rme_cluster/4_cts.odb BAD_OUT=$(CHECKS_SELFTEST)/clock_delay.odb \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	CHECK_STAGE=4_cts CHECK_CLUSTER_DB=$(CHECKS_SELFTEST)/clock_delay.odb FLOW_HOME=$(CHECKS_FLOW_HOME) \
	  scripts/checks/expect_fail.sh flat_timing 'FAIL func (slow|fast): hold slack -[0-9.]+ ps into u_cluster_[0-3] ' \
	  $(CHECKS_STA) scripts/checks/flat_timing.tcl

# Synthetic IR runs in the sign-off format, on the top's placement. The same
# runs stand for every grid, so the hot spot is also a region that the
# repair did not clear.
CHECK_IR_SELFTEST := CHECK_IR_DIR=$(CHECKS_SELFTEST)/ir CHECK_IR_BASE_DIR=$(CHECKS_SELFTEST)/ir \
  CHECK_IR_LOCAL_DIR=$(CHECKS_SELFTEST)/ir CHECK_IR_OUT=$(CHECKS_SELFTEST)/ir_out \
  CHECK_TOP_DB=build/rme_top/4_place.odb CHECK_CLUSTER_DB=build/rme_cluster/4_place.odb

check-ir-combined-selftest:
	rm -rf $(CHECKS_SELFTEST)/ir
	BAD_KIND=ir BAD_IN=build/rme_top/4_place.odb BAD_OUT=$(CHECKS_SELFTEST)/ir \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	$(CHECK_IR_SELFTEST) scripts/checks/expect_fail.sh ir_combined 'FAIL VDD x [0-9]+-[0-9]+ y [0-9]+-[0-9]+: 3\.[0-9]+% .*\(u_cluster_2 ' \
	  $(CHECKS_OPENROAD) scripts/checks/ir_combined.tcl
	$(CHECK_IR_SELFTEST) scripts/checks/expect_fail.sh ir_regions \
	  'FAIL rme_cluster VDD x [0-9]+-[0-9]+ y [0-9]+-[0-9]+ \(u_cluster_2, .*\): 3\.[0-9]+% after repair' \
	  $(CHECKS_OPENROAD) scripts/checks/ir_combined.tcl

# Five faulty views beside links to the good ones of build/handoff, which
# make handoff writes; each fault must show in its own line.
HANDOFF_FAULTS := 'FAIL missing .*/rme_top\.shift\.sdc' 'FAIL rme_top_fast\.lib: nom_voltage' \
                  'FAIL rme_top func: Error' 'FAIL rme_cluster func: \[WARNING STA'

check-handoff-views-selftest:
	BAD_KIND=handoff BAD_IN=build/handoff BAD_OUT=$(CHECKS_SELFTEST)/handoff \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	CHECK_HANDOFF_DIR=$(CHECKS_SELFTEST)/handoff scripts/checks/expect_fail.sh handoff_views \
	  'FAIL .*/rme_top\.gds differs from build/rme_top/6_final\.gds' $(CHECKS_OPENROAD) scripts/checks/handoff_views.tcl
	@for pattern in $(HANDOFF_FAULTS); do \
	  grep -Eq "$$pattern" $(CHECKS_SELFTEST)/handoff_views.log \
	    || { echo "selftest handoff_views: FAIL no line matching '$$pattern'"; exit 1; }; \
	done
	@echo "selftest handoff_views: PASS every fault of the bad views is reported"

# Counters on the write enables read 0 in the virus window
check-virus-reads-selftest:
	scripts/checks/expect_fail.sh virus_reads 'read in 0 of the [0-9]+ cycles of the power window' \
	  scripts/checks/virus_reads.sh --binds tests/cases/checks/sram_read_binds_bad.sv \
	  --out $(CHECKS_SELFTEST)/virus_reads
