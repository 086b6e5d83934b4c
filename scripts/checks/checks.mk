# -----------------------------------------------------------------------------
# checks.mk : project checks beyond the sign-off command
# -----------------------------------------------------------------------------

CHECKS           := build/checks
CHECKS_OPENROAD  := openroad -no_init -no_splash -threads 4 -exit
CHECKS_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_SELFTEST  := $(CHECKS)/selftest
CHECKS_STA       := sta -no_init -no_splash -threads 4 -exit

CHECK_TARGETS := check-four-state check-slvt-share check-utilization check-scan-shift \
                 check-clock-tree check-flat-timing check-ir-combined check-virus-reads
SELFTEST_TARGETS := $(addsuffix -selftest,check-four-state check-slvt-share check-utilization check-scan-shift \
                      check-clock-tree check-flat-timing check-ir-combined check-virus-reads)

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

check-ir-combined:
	$(CHECKS_OPENROAD) scripts/checks/ir_combined.tcl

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

# Synthetic IR runs in the sign-off format, on the top's placement
check-ir-combined-selftest:
	rm -rf $(CHECKS_SELFTEST)/ir
	BAD_KIND=ir BAD_IN=build/rme_top/4_place.odb BAD_OUT=$(CHECKS_SELFTEST)/ir \
	  $(CHECKS_OPENROAD) scripts/checks/bad_inputs.tcl
	CHECK_IR_DIR=$(CHECKS_SELFTEST)/ir CHECK_TOP_DB=build/rme_top/4_place.odb \
	  scripts/checks/expect_fail.sh ir_combined 'FAIL VDD x [0-9]+-[0-9]+ y [0-9]+-[0-9]+: 3\.[0-9]+% .*\(u_cluster_2 ' \
	  $(CHECKS_OPENROAD) scripts/checks/ir_combined.tcl

# Counters on the write enables read 0 in the virus window
check-virus-reads-selftest:
	scripts/checks/expect_fail.sh virus_reads 'read in 0 of the [0-9]+ cycles of the power window' \
	  scripts/checks/virus_reads.sh --binds tests/cases/checks/sram_read_binds_bad.sv \
	  --out $(CHECKS_SELFTEST)/virus_reads
