# -----------------------------------------------------------------------------
# flow.mk : implementation stages of the partition and the top
# -----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Every stage has a fixed thread count, so that it repeats exactly: 8, 14
# for the top's detailed route, which runs alone on the machine (top run 5
# took 3 h 37 min to route on 8), and 12 for the top's ECO, which leaves
# room for short jobs beside it.
FLOW_THREADS := 8

OPENROAD      = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_ENV      = PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS)

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command
# line. DFFHQx4 has no scan twin, and the flops are swapped for SDFH after
# synthesis.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# =============================================================================
# Stage digests
# =============================================================================

# A stage reruns when the digest of its inputs changes, never for a file date.
# The digest lists the hash of every input file and the stage's settings, and
# it holds the previous stage's digest, so a change runs everything below it.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-always
flow-always:

.DELETE_ON_ERROR:

# =============================================================================
# Partition
# =============================================================================

CLUSTER     := build/rme_cluster
CLUSTER_RTL := $(shell sed -e 's/\#.*//' flow/rme_cluster.f)
CLUSTER_SDC := flow/rme_cluster.func.sdc
CLUSTER_ORFS = $(CLUSTER)/orfs/results/asap7/rme_cluster/base

# Synthesis. The flow's two synthesis steps run in order (-j1): under a
# parallel make the second read the first one's output before it was written.
$(CLUSTER)/1_synth.sha256: flow-always
	$(call digest,$(CLUSTER_RTL) $(CLUSTER_SDC) flow/rme_cluster.f flow/rme_cluster.mk,$(SYNTH_DONT_USE))

$(CLUSTER)/1_synth.v: $(CLUSTER)/1_synth.sha256
	rm -rf $(CLUSTER)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/rme_cluster.mk \
	  WORK_HOME=$(CURDIR)/$(CLUSTER)/orfs \
	  SDC_FILE=$(CURDIR)/$(CLUSTER_SDC) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  do-yosys-canonicalize do-yosys > $(CLUSTER)/1_synth.log 2>&1
	cp $(CLUSTER)/orfs/reports/asap7/rme_cluster/base/synth_stat.txt $(CLUSTER)/1_synth_stat.txt
	cp $(CLUSTER_ORFS)/1_2_yosys.v $@

# Floorplan
$(CLUSTER)/2_floorplan.sha256: flow-always $(CLUSTER)/1_synth.sha256
	$(call digest,$(CLUSTER)/1_synth.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/rme_cluster.floorplan.tcl,)

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/2_floorplan.sha256 | $(CLUSTER)/1_synth.v
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) \
	  $(OPENROAD) flow/rme_cluster.floorplan.tcl > $(CLUSTER)/2_floorplan.log 2>&1

# Power grid
$(CLUSTER)/3_pdn.sha256: flow-always $(CLUSTER)/2_floorplan.sha256
	$(call digest,$(CLUSTER)/2_floorplan.sha256 flow/rme_cluster.pdn.tcl,)

$(CLUSTER)/3_pdn.odb: $(CLUSTER)/3_pdn.sha256 | $(CLUSTER)/2_floorplan.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) \
	  $(OPENROAD) flow/rme_cluster.pdn.tcl > $(CLUSTER)/3_pdn.log 2>&1

# Global placement
$(CLUSTER)/4_1_global.sha256: flow-always $(CLUSTER)/3_pdn.sha256
	$(call digest,$(CLUSTER)/3_pdn.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/global_place.tcl,)

$(CLUSTER)/4_1_global.odb: $(CLUSTER)/4_1_global.sha256 | $(CLUSTER)/3_pdn.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) \
	  $(OPENROAD) flow/global_place.tcl > $(CLUSTER)/4_1_global.log 2>&1

# Repair and detailed placement
$(CLUSTER)/4_place.sha256: flow-always $(CLUSTER)/4_1_global.sha256
	$(call digest,$(CLUSTER)/4_1_global.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/place.tcl,)

$(CLUSTER)/4_place.odb: $(CLUSTER)/4_place.sha256 | $(CLUSTER)/4_1_global.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) \
	  $(OPENROAD) flow/place.tcl > $(CLUSTER)/4_place.log 2>&1

# Clock tree and repair at the slow and fast corners
$(CLUSTER)/4_cts.sha256: flow-always $(CLUSTER)/4_place.sha256
	$(call digest,$(CLUSTER)/4_place.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/cts.tcl flow/clock_balance.tcl,slow fast)

$(CLUSTER)/4_cts.odb: $(CLUSTER)/4_cts.sha256 | $(CLUSTER)/4_place.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) FLOW_CORNERS="slow fast" \
	  $(OPENROAD) flow/cts.tcl > $(CLUSTER)/4_cts.log 2>&1

# Global route and repair with routed wire estimates
$(CLUSTER)/5_1_global_route.sha256: flow-always $(CLUSTER)/4_cts.sha256
	$(call digest,$(CLUSTER)/4_cts.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/global_route.tcl,slow fast)

$(CLUSTER)/5_1_global_route.odb: $(CLUSTER)/5_1_global_route.sha256 | $(CLUSTER)/4_cts.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) FLOW_CORNERS="slow fast" \
	  $(OPENROAD) flow/global_route.tcl > $(CLUSTER)/5_1_global_route.log 2>&1

# Detailed route, with the thread count pinned as at the top
$(CLUSTER)/5_2_route.odb: private FLOW_THREADS := 14

$(CLUSTER)/5_2_route.sha256: flow-always $(CLUSTER)/5_1_global_route.sha256
	$(call digest,$(CLUSTER)/5_1_global_route.sha256 flow/detail_route.tcl,M6)

$(CLUSTER)/5_2_route.odb: $(CLUSTER)/5_2_route.sha256 | $(CLUSTER)/5_1_global_route.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) ROUTING_TOP=M6 \
	  $(OPENROAD) flow/detail_route.tcl > $(CLUSTER)/5_2_route.log 2>&1

# Scan hold on the routed database: the scan inputs short of hold are found
# with extracted wires in a session of their own, then get delay cells
$(CLUSTER)/5_3_eco.sha256: flow-always $(CLUSTER)/5_2_route.sha256
	$(call digest,$(CLUSTER)/5_2_route.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/eco_hold_list.tcl flow/eco.tcl,slow fast M6 $(CLUSTER_ECO_MARGIN))

# Partition run 7's ECO at 8 ps, 600 delay cells, stopped twice in its
# route with DRT-1231 on an untouched scan input. Sign-off of partition
# run 8 missed hold by 2.4 ps on one scan input, which the ECO's own
# extraction reads at -4.2 ps; 36 scan inputs lie below 2 ps there. With
# 2 ps its ECO mended those 37, and one scan input above the margin then
# missed by 0.15 ps in sign-off; 70 scan inputs lay below 4 ps.
CLUSTER_ECO_MARGIN := 4

$(CLUSTER)/5_3_eco.odb: $(CLUSTER)/5_3_eco.sha256 | $(CLUSTER)/5_2_route.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) FLOW_CORNERS="slow fast" ECO_HOLD_MARGIN=$(CLUSTER_ECO_MARGIN) \
	  $(OPENROAD) flow/eco_hold_list.tcl > $(CLUSTER)/5_3_eco_hold.log 2>&1
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) FLOW_CORNERS="slow fast" ROUTING_TOP=M6 ECO_HOLD_MARGIN=$(CLUSTER_ECO_MARGIN) \
	  $(OPENROAD) flow/eco.tcl > $(CLUSTER)/5_3_eco.log 2>&1

# Fill, netlist, parasitics and the final reports
$(CLUSTER)/6_final.sha256: flow-always $(CLUSTER)/5_3_eco.sha256
	$(call digest,$(CLUSTER)/5_3_eco.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/final.tcl,slow fast)

$(CLUSTER)/6_final.odb: $(CLUSTER)/6_final.sha256 | $(CLUSTER)/5_3_eco.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) FLOW_CORNERS="slow fast" \
	  $(OPENROAD) flow/final.tcl > $(CLUSTER)/6_final.log 2>&1

# Layout
CLUSTER_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                  fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(lef).lef)
CLUSTER_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(CLUSTER)/6_final.gds: $(CLUSTER)/6_final.sha256 flow/gds.sh | $(CLUSTER)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
	  flow/gds.sh $(CLUSTER) rme_cluster "$(CLUSTER_LEFS)" "$(CLUSTER_GDS)" > $(CLUSTER)/6_gds.log 2>&1

# Views for the top, one corner a session, from the routed partition ahead
# of its scan-hold ECO, so that the top's stages run beside the partition's
# ECO, trim and final stages; the top's trim, final stage and sign-off read
# the trimmed partition's views. A routed source is extracted in each
# session and read back.
ABSTRACT_SOURCE ?= 5_2_route

$(CLUSTER)/abstract.sha256: flow-always $(CLUSTER)/$(ABSTRACT_SOURCE).sha256
	$(call digest,$(CLUSTER)/$(ABSTRACT_SOURCE).sha256 flow/libraries.tcl flow/abstract.tcl,$(ABSTRACT_SOURCE))

$(CLUSTER)/rme_cluster.lef: $(CLUSTER)/abstract.sha256 | $(CLUSTER)/$(ABSTRACT_SOURCE).odb
	for corner in slow typical fast; do \
	  $(FLOW_ENV) BUILD_DIR=$(CLUSTER) DESIGN_NAME=rme_cluster FLOW_CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    $(OPENROAD) flow/abstract.tcl > $(CLUSTER)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# Clock trim on the routed database (clock_trim.tcl), in a folder of its
# own: the latest sinks are brought in by SLVT twins of their clock cells,
# which changes no wire, then fill, layout and views as above. The top is
# built on the views from before the trim, and its own trim stage reads
# these. Hold may fall to 1 ps and setup to 5 ps where they were higher.
CLUSTER_TRIM := $(CLUSTER)/trim
TRIM_MARGINS := TRIM_HOLD_MARGIN=1.0 TRIM_SETUP_MARGIN=5.0

# The spread is judged at TT and FF as well as SS, each measured in a
# session of its own, since the trim chosen at SS alone left the top's
# nominal skew at 52.7 and 58.6 ps at TT and FF (top run 13).
TRIM_JUDGE := typical fast

# The trim's sessions after its extraction: each judged corner measured in
# a session of its own, the choice at SS, and the swaps at SS and FF, which
# write the target's database
define trim_sessions
	for corner in $(TRIM_JUDGE); do \
	  $(1) FLOW_CORNERS=$$corner TRIM_STEP=measure \
	    $(OPENROAD) flow/clock_trim.tcl > $(2)/clock_trim_$$corner.log 2>&1 || exit 1; \
	done
	$(1) FLOW_CORNERS=slow TRIM_STEP=select $(OPENROAD) flow/clock_trim.tcl > $(2)/clock_trim_select.log 2>&1
	$(1) FLOW_CORNERS="slow fast" TRIM_STEP=apply TRIM_OUTPUT=$@ $(TRIM_MARGINS) \
	  $(OPENROAD) flow/clock_trim.tcl > $(2)/clock_trim.log 2>&1
endef

CLUSTER_TRIM_ENV = $(FLOW_ENV) BUILD_DIR=$(CLUSTER_TRIM) SDC_FILE=$(CLUSTER_SDC) TRIM_SOURCE=$(CLUSTER)/5_3_eco.odb \
  TRIM_JUDGE_CORNERS="$(TRIM_JUDGE)"

# Clock ceiling (clock_ceiling.tcl) after the trim, on the trim's wires:
# the sinks still late are brought under a ceiling by SLVT twins of their
# own clock cells. The spread is counted from the earliest sink's early
# arrival at SS to the ceiling on late ones. After partition run 12's trim
# the sinks lay 271.4 to 341.3 ps, which the clock-tree check read as
# 304.2 ps nominal from the pin against 300, and the flat skew at SS as
# 108.3 ps against 100 with the partition's latest sink last; 59 ps brings
# that sink 10.9 ps in.
# Setup may fall to 4 ps here: at 5 ps the last two balance buffers above
# lane 0's report entry 7 stayed LVT (setup 4.89 and 4.69 ps with their
# twins), which left that entry's 14 sinks 3.5 ps over the ceiling.
CLUSTER_CEIL_MARGINS := CEIL_HOLD_MARGIN=1.0 CEIL_SETUP_MARGIN=4.0
CLUSTER_CEIL_SPREAD := 59

$(CLUSTER_TRIM)/5_3_eco.sha256: flow-always $(CLUSTER)/5_3_eco.sha256
	$(call digest,$(CLUSTER)/5_3_eco.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/clock_trim.tcl flow/clock_ceiling.tcl,slow fast $(TRIM_MARGINS) $(TRIM_JUDGE) $(CLUSTER_CEIL_MARGINS) $(CLUSTER_CEIL_SPREAD))

$(CLUSTER_TRIM)/5_3_eco.odb: $(CLUSTER_TRIM)/5_3_eco.sha256 | $(CLUSTER)/5_3_eco.odb
	$(CLUSTER_TRIM_ENV) FLOW_CORNERS=slow TRIM_STEP=extract $(OPENROAD) flow/clock_trim.tcl > $(CLUSTER_TRIM)/clock_trim_extract.log 2>&1
	$(call trim_sessions,$(CLUSTER_TRIM_ENV),$(CLUSTER_TRIM))
	$(FLOW_ENV) SDC_FILE=$(CLUSTER_SDC) FLOW_CORNERS="slow fast" CEIL_DATABASE=$@ CEIL_SPEF=$(CLUSTER_TRIM)/clock_trim.spef \
	  CEIL_SPREAD_PS=$(CLUSTER_CEIL_SPREAD) $(CLUSTER_CEIL_MARGINS) \
	  $(OPENROAD) flow/clock_ceiling.tcl > $(CLUSTER_TRIM)/clock_ceiling.log 2>&1

$(CLUSTER_TRIM)/6_final.sha256: flow-always $(CLUSTER_TRIM)/5_3_eco.sha256
	$(call digest,$(CLUSTER_TRIM)/5_3_eco.sha256 $(CLUSTER_SDC) flow/libraries.tcl flow/final.tcl,slow fast)

$(CLUSTER_TRIM)/6_final.odb: $(CLUSTER_TRIM)/6_final.sha256 | $(CLUSTER_TRIM)/5_3_eco.odb
	$(FLOW_ENV) BUILD_DIR=$(CLUSTER_TRIM) SDC_FILE=$(CLUSTER_SDC) FLOW_CORNERS="slow fast" \
	  $(OPENROAD) flow/final.tcl > $(CLUSTER_TRIM)/6_final.log 2>&1

$(CLUSTER_TRIM)/6_final.gds: $(CLUSTER_TRIM)/6_final.sha256 flow/gds.sh | $(CLUSTER_TRIM)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
	  flow/gds.sh $(CLUSTER_TRIM) rme_cluster "$(CLUSTER_LEFS)" "$(CLUSTER_GDS)" > $(CLUSTER_TRIM)/6_gds.log 2>&1

$(CLUSTER_TRIM)/abstract.sha256: flow-always $(CLUSTER_TRIM)/6_final.sha256
	$(call digest,$(CLUSTER_TRIM)/6_final.sha256 flow/libraries.tcl flow/abstract.tcl,6_final)

$(CLUSTER_TRIM)/rme_cluster.lef: $(CLUSTER_TRIM)/abstract.sha256 | $(CLUSTER_TRIM)/6_final.odb
	for corner in slow typical fast; do \
	  $(FLOW_ENV) BUILD_DIR=$(CLUSTER_TRIM) DESIGN_NAME=rme_cluster FLOW_CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    $(OPENROAD) flow/abstract.tcl > $(CLUSTER_TRIM)/abstract_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: rme_cluster-synth rme_cluster-floorplan rme_cluster-pdn rme_cluster-place rme_cluster-cts rme_cluster-grt
.PHONY: rme_cluster-route rme_cluster-final rme_cluster-gds rme_cluster-abstract
rme_cluster-synth:     $(CLUSTER)/1_synth.v
rme_cluster-floorplan: $(CLUSTER)/2_floorplan.odb
rme_cluster-pdn:       $(CLUSTER)/3_pdn.odb
rme_cluster-place:     $(CLUSTER)/4_place.odb
rme_cluster-cts:       $(CLUSTER)/4_cts.odb
rme_cluster-grt:       $(CLUSTER)/5_1_global_route.odb
rme_cluster-route:     $(CLUSTER)/5_2_route.odb
rme_cluster-final:     $(CLUSTER_TRIM)/6_final.odb
rme_cluster-gds:       $(CLUSTER_TRIM)/6_final.gds
rme_cluster-abstract:  $(CLUSTER_TRIM)/rme_cluster.lef

# =============================================================================
# Top
# =============================================================================

TOP     := build/rme_top
TOP_RTL := $(shell sed -e 's/\#.*//' flow/rme_top.f)
TOP_SDC := flow/rme_top.func.sdc
TOP_ORFS = $(TOP)/orfs/results/asap7/rme_top/base

# Synthesis, with the partition as a black box
$(TOP)/1_synth.sha256: flow-always
	$(call digest,$(TOP_RTL) $(TOP_SDC) flow/rme_top.f flow/rme_top.mk,$(SYNTH_DONT_USE))

$(TOP)/1_synth.v: $(TOP)/1_synth.sha256
	rm -rf $(TOP)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/rme_top.mk \
	  WORK_HOME=$(CURDIR)/$(TOP)/orfs \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  do-yosys-canonicalize do-yosys > $(TOP)/1_synth.log 2>&1
	cp $(TOP)/orfs/reports/asap7/rme_top/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	cp $(TOP_ORFS)/1_2_yosys.v $@

# Floorplan, on the partition's abstract
$(TOP)/2_floorplan.sha256: flow-always $(TOP)/1_synth.sha256 $(CLUSTER)/abstract.sha256
	$(call digest,$(TOP)/1_synth.sha256 $(CLUSTER)/abstract.sha256 $(TOP_SDC) flow/libraries.tcl flow/rme_top.floorplan.tcl,)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha256 | $(TOP)/1_synth.v $(CLUSTER)/rme_cluster.lef
	$(FLOW_ENV) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER) \
	  $(OPENROAD) flow/rme_top.floorplan.tcl > $(TOP)/2_floorplan.log 2>&1

# Power grid and bump points
$(TOP)/3_pdn.sha256: flow-always $(TOP)/2_floorplan.sha256
	$(call digest,$(TOP)/2_floorplan.sha256 flow/rme_top.pdn.tcl,)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.sha256 | $(TOP)/2_floorplan.odb
	$(FLOW_ENV) BUILD_DIR=$(TOP) BLOCK_VIEWS=$(CLUSTER) \
	  $(OPENROAD) flow/rme_top.pdn.tcl > $(TOP)/3_pdn.log 2>&1

# Global placement
$(TOP)/4_1_global.sha256: flow-always $(TOP)/3_pdn.sha256
	$(call digest,$(TOP)/3_pdn.sha256 $(TOP_SDC) flow/libraries.tcl flow/global_place.tcl,)

$(TOP)/4_1_global.odb: $(TOP)/4_1_global.sha256 | $(TOP)/3_pdn.odb
	$(FLOW_ENV) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER) \
	  $(OPENROAD) flow/global_place.tcl > $(TOP)/4_1_global.log 2>&1

# Repair and detailed placement
$(TOP)/4_place.sha256: flow-always $(TOP)/4_1_global.sha256
	$(call digest,$(TOP)/4_1_global.sha256 $(TOP_SDC) flow/libraries.tcl flow/place.tcl,)

$(TOP)/4_place.odb: $(TOP)/4_place.sha256 | $(TOP)/4_1_global.odb
	$(FLOW_ENV) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER) \
	  $(OPENROAD) flow/place.tcl > $(TOP)/4_place.log 2>&1

# Clock tree and repair at the slow and fast corners. The partitions' clk
# pins get feeds of their own, matched to the registers by the internal
# latency that the partition's slow view gives (top_clock.tcl).
$(TOP)/4_cts.sha256: flow-always $(TOP)/4_place.sha256 $(CLUSTER)/abstract.sha256
	$(call digest,$(TOP)/4_place.sha256 $(CLUSTER)/abstract.sha256 $(TOP_SDC) flow/libraries.tcl flow/cts.tcl flow/clock_balance.tcl flow/top_clock.tcl,slow fast 8 keep top 0)

$(TOP)/4_cts.odb: $(TOP)/4_cts.sha256 | $(TOP)/4_place.odb
	$(FLOW_ENV) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER) FLOW_CORNERS="slow fast" HOLD_BUFFER_PERCENT=8 HOLD_KEEP_SETUP=1 TOP_CLOCK=1 SRAM_CLOCK_LEVELS=0 \
	  $(OPENROAD) flow/cts.tcl > $(TOP)/4_cts.log 2>&1

# Global route and repair, on the platform's layer RC. The layer RC
# calibrated on top runs 14 and 14b (WIRE_RC_CALIBRATED in libraries.tcl)
# read the data paths' routed delays closely, but it read the clock nets,
# whose wires have double spacing, far later than the tree stage: on the
# one build's tree hold fell from +0.2 ps to -68.2 ps on the same placement
# wires, and to -147.6 ps at the first global route. Balancing the tree on
# it instead put the partition pins' target at 292.1 ps against the 225 ps
# of the top's tree, where top run 13's routed pins came at 198.8 to 201.9
# ps from a tree balanced on the platform's RC. No stage sets it now.
$(TOP)/5_1_global_route.sha256: flow-always $(TOP)/4_cts.sha256
	$(call digest,$(TOP)/4_cts.sha256 $(TOP_SDC) flow/libraries.tcl flow/global_route.tcl flow/clock_balance.tcl flow/top_clock.tcl,slow fast M7 4 keep top)

$(TOP)/5_1_global_route.odb: $(TOP)/5_1_global_route.sha256 | $(TOP)/4_cts.odb
	$(FLOW_ENV) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER) FLOW_CORNERS="slow fast" ROUTING_TOP=M7 HOLD_BUFFER_PERCENT=4 HOLD_KEEP_SETUP=1 TOP_CLOCK=1 \
	  $(OPENROAD) flow/global_route.tcl > $(TOP)/5_1_global_route.log 2>&1

# Detailed route
$(TOP)/5_2_route.odb: private FLOW_THREADS := 14

$(TOP)/5_2_route.sha256: flow-always $(TOP)/5_1_global_route.sha256
	$(call digest,$(TOP)/5_1_global_route.sha256 flow/detail_route.tcl,M7)

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.sha256 | $(TOP)/5_1_global_route.odb
	$(FLOW_ENV) BUILD_DIR=$(TOP) ROUTING_TOP=M7 \
	  $(OPENROAD) flow/detail_route.tcl > $(TOP)/5_2_route.log 2>&1

# One ECO round on the routed database (rme_top.eco.tcl), in a folder of its
# own, since the script reads 5_2_route.odb and writes 5_3_eco.odb where it
# runs: the partition feeds evened out, then slew, setup and hold repaired
# on the extracted wires, the top routed again, and the result extracted
# and reported in a session of its own. ECO_CLOCK_LEAVES=1 evens out the
# clock leaves ahead of the repair as well. It is off because the repair
# times the changed clock nets on placement estimates: on top run 16 the
# rerouted result read hold -53.3 ps at 176 scan inputs of the context
# store, behind a beat-clock net whose routed wire added about 90 ps, and
# 10 slew misses.
ECO_CLOCK_LEAVES ?= 0
ECO_ENV = $(FLOW_ENV) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER) FLOW_CORNERS="slow fast" ROUTING_TOP=M7 BUILD_DIR=$(TOP)/eco \
  ECO_CLOCK_LEAVES=$(ECO_CLOCK_LEAVES)

$(TOP)/eco/5_3_eco.sha256: flow-always $(TOP)/5_2_route.sha256
	$(call digest,$(TOP)/5_2_route.sha256 $(TOP_SDC) flow/libraries.tcl flow/rme_top.eco.tcl flow/clock_balance.tcl flow/top_clock.tcl,slow fast M7 $(ECO_CLOCK_LEAVES))

$(TOP)/eco/5_3_eco.odb: private FLOW_THREADS := 12
$(TOP)/eco/5_3_eco.odb: $(TOP)/eco/5_3_eco.sha256 | $(TOP)/5_2_route.odb
	ln -sfn $(CURDIR)/$(TOP)/5_2_route.odb $(TOP)/eco/5_2_route.odb
	$(ECO_ENV) ECO_STEP=extract $(OPENROAD) flow/rme_top.eco.tcl > $(TOP)/eco/5_3_eco_extract.log 2>&1
	$(ECO_ENV) ECO_STEP=repair $(OPENROAD) flow/rme_top.eco.tcl > $(TOP)/eco/5_3_eco.log 2>&1
	$(ECO_ENV) ECO_STEP=check $(OPENROAD) flow/rme_top.eco.tcl > $(TOP)/eco/5_3_eco_check.log 2>&1

# Clock trim of the top on the extracted wires of the ECO round
# (clock_trim.tcl), against the partition's trimmed views: the latest
# sinks, the partition feeds among them, are brought in by SLVT twins of
# their clock cells, and the last hold misses are mended the same way.
# The partition instances then take the trimmed abstract as their master
# (block_master.tcl). Hold and slew misses left after the trim are mended
# by SLVT twins as well (last_fix.tcl), ahead of the master change.
FIX_MARGINS := FIX_HOLD_MARGIN=1.0 FIX_SETUP_MARGIN=5.0

# The top's own sinks then take the clock ceiling (clock_ceiling.tcl, as
# for the partition), with partition clk pins barred. Counted with the
# SDC's driving cell, top run 17's own sinks spread 108.7 ps at SS, which
# the flat check, with an ideal clk driver, read as 104.3 ps; 101 ps here
# leaves the flat top sinks about 97 ps apart against the limit of 100.
TOP_CEIL_SPREAD := 101
TOP_CEIL_MARGINS := CEIL_HOLD_MARGIN=1.0 CEIL_SETUP_MARGIN=5.0
TRIM_ENV = $(FLOW_ENV) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
  BLOCK_VIEWS=$(CLUSTER_TRIM) TOP_CLOCK=1 TRIM_SOURCE=$(TOP)/eco/5_3_eco.odb TRIM_SPEF=$(TOP)/eco/5_3_eco_check.spef \
  TRIM_JUDGE_CORNERS="$(TRIM_JUDGE)"

$(TOP)/5_3_eco.sha256: flow-always $(TOP)/eco/5_3_eco.sha256 $(CLUSTER_TRIM)/abstract.sha256
	$(call digest,$(TOP)/eco/5_3_eco.sha256 $(CLUSTER_TRIM)/abstract.sha256 $(TOP_SDC) flow/libraries.tcl flow/top_clock.tcl flow/clock_trim.tcl flow/last_fix.tcl flow/clock_ceiling.tcl flow/block_master.tcl,slow fast $(TRIM_MARGINS) $(TRIM_JUDGE) $(FIX_MARGINS) $(TOP_CEIL_MARGINS) $(TOP_CEIL_SPREAD))

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.sha256 | $(TOP)/eco/5_3_eco.odb $(CLUSTER_TRIM)/rme_cluster.lef
	$(call trim_sessions,$(TRIM_ENV),$(TOP))
	$(FLOW_ENV) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER_TRIM) FLOW_CORNERS="slow fast" FIX_DATABASE=$@ \
	  FIX_SPEF=$(TOP)/eco/5_3_eco_check.spef $(FIX_MARGINS) $(OPENROAD) flow/last_fix.tcl > $(TOP)/last_fix.log 2>&1
	$(FLOW_ENV) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER_TRIM) FLOW_CORNERS="slow fast" CEIL_DATABASE=$@ \
	  CEIL_SPEF=$(TOP)/eco/5_3_eco_check.spef CEIL_SPREAD_PS=$(TOP_CEIL_SPREAD) $(TOP_CEIL_MARGINS) \
	  $(OPENROAD) flow/clock_ceiling.tcl > $(TOP)/clock_ceiling.log 2>&1
	$(FLOW_ENV) BLOCK_DATABASE=$@ BLOCK_LEF=$(CLUSTER_TRIM)/rme_cluster.lef \
	  $(OPENROAD) flow/block_master.tcl > $(TOP)/block_master.log 2>&1

# Fill, netlist, parasitics and the final reports
$(TOP)/6_final.sha256: flow-always $(TOP)/5_3_eco.sha256
	$(call digest,$(TOP)/5_3_eco.sha256 $(TOP_SDC) flow/libraries.tcl flow/final.tcl,slow fast)

$(TOP)/6_final.odb: $(TOP)/6_final.sha256 | $(TOP)/5_3_eco.odb
	$(FLOW_ENV) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BLOCK_VIEWS=$(CLUSTER_TRIM) FLOW_CORNERS="slow fast" \
	  $(OPENROAD) flow/final.tcl > $(TOP)/6_final.log 2>&1

# Layout, with the partition's own GDS merged in
TOP_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
              fakeram_256x128 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(lef).lef) $(CURDIR)/$(CLUSTER_TRIM)/rme_cluster.lef
TOP_GDS  := $(CLUSTER_GDS) $(CURDIR)/$(CLUSTER_TRIM)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/6_final.sha256 flow/gds.sh $(CLUSTER_TRIM)/6_final.gds | $(TOP)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
	  flow/gds.sh $(TOP) rme_top "$(TOP_LEFS)" "$(TOP_GDS)" > $(TOP)/6_gds.log 2>&1

# Hand-off views: the top's GDS with the partitions merged, LEF and Liberty a
# corner a session of both levels, their final netlists and parasitics, and
# each mode's constraints of both levels as sign-off reads them
# (handoff_sdc.tcl). The views are then read back together in sessions of
# their own (handoff_views.tcl), which fail on any missing or unread view and
# on a GDS other than the one that sign-off checks. handoff-views rebuilds
# the folder from the final files as they stand, without the stage digests.
HANDOFF := build/handoff

$(TOP)/rme_top.lef: $(TOP)/6_final.sha256 flow/abstract.tcl | $(TOP)/6_final.odb
	for corner in slow typical fast; do \
	  $(FLOW_ENV) BUILD_DIR=$(TOP) DESIGN_NAME=rme_top BLOCK_VIEWS=$(CLUSTER_TRIM) FLOW_CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    $(OPENROAD) flow/abstract.tcl > $(TOP)/abstract_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: handoff handoff-views
handoff: $(TOP)/6_final.gds $(TOP)/rme_top.lef $(CLUSTER_TRIM)/rme_cluster.lef $(TOP)/power.toml
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP)/6_final.gds $(HANDOFF)/rme_top.gds
	cp $(TOP)/rme_top.lef $(TOP)/rme_top_slow.lib $(TOP)/rme_top_typical.lib $(TOP)/rme_top_fast.lib $(HANDOFF)/
	cp $(CLUSTER_TRIM)/rme_cluster.lef $(CLUSTER_TRIM)/rme_cluster_slow.lib $(CLUSTER_TRIM)/rme_cluster_typical.lib \
	  $(CLUSTER_TRIM)/rme_cluster_fast.lib $(HANDOFF)/
	cp $(TOP)/6_final.v $(HANDOFF)/rme_top.v
	cp $(TOP)/6_final.spef $(HANDOFF)/rme_top.spef
	cp $(CLUSTER_TRIM)/6_final.v $(HANDOFF)/rme_cluster.v
	cp $(CLUSTER_TRIM)/6_final.spef $(HANDOFF)/rme_cluster.spef
	for mode in func shift; do \
	  $(FLOW_ENV) BUILD_DIR=$(TOP) BLOCK_VIEWS=$(CLUSTER_TRIM) HANDOFF_CONFIG=signoff/rme_top.toml HANDOFF_MODE=$$mode \
	    HANDOFF_OUTPUT=$(HANDOFF)/rme_top.$$mode.sdc $(OPENROAD) flow/handoff_sdc.tcl > $(TOP)/handoff_$$mode.log 2>&1 || exit 1; \
	  $(FLOW_ENV) BUILD_DIR=$(CLUSTER_TRIM) HANDOFF_CONFIG=signoff/rme_cluster.toml HANDOFF_MODE=$$mode \
	    HANDOFF_OUTPUT=$(HANDOFF)/rme_cluster.$$mode.sdc $(OPENROAD) flow/handoff_sdc.tcl > $(CLUSTER_TRIM)/handoff_$$mode.log 2>&1 || exit 1; \
	done
	$(CHECKS_OPENROAD) scripts/checks/handoff_views.tcl

# Port timing of the top's Liberty at each corner beside the flat layout of
# the views, the table of the integration notes (port_timing.tcl)
.PHONY: handoff-port-timing
handoff-port-timing:
	FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -threads 4 -exit scripts/checks/port_timing.tcl

.PHONY: rme_top-cts rme_top-grt rme_top-route rme_top-final rme_top-gds
rme_top-cts:   $(TOP)/4_cts.odb
rme_top-grt:   $(TOP)/5_1_global_route.odb
rme_top-route: $(TOP)/5_2_route.odb
rme_top-final: $(TOP)/6_final.odb
rme_top-gds:   $(TOP)/6_final.gds

# Static drop of the top grid at the estimated virus power, before placement
$(TOP)/ir_floorplan.sha256: flow-always $(TOP)/3_pdn.sha256 $(CLUSTER)/3_pdn.sha256
	$(call digest,$(TOP)/3_pdn.sha256 $(CLUSTER)/3_pdn.sha256 flow/ir_floorplan.tcl,)

$(TOP)/ir_floorplan.rpt: $(TOP)/ir_floorplan.sha256 | $(TOP)/3_pdn.odb $(CLUSTER)/3_pdn.odb
	$(FLOW_ENV) BUILD_DIR=$(TOP) BLOCK_BUILD=$(CLUSTER) \
	  $(OPENROAD) flow/ir_floorplan.tcl > $(TOP)/ir_floorplan.log 2>&1

.PHONY: rme_top-ir-floorplan
rme_top-ir-floorplan: $(TOP)/ir_floorplan.rpt

# Bump feed points for sign-off, to be equal to the committed copy
$(TOP)/power.toml: $(TOP)/3_pdn.sha256 scripts/power_sources.py | $(TOP)/3_pdn.odb
	python3 scripts/power_sources.py $(TOP)/bumps.txt > $@

.PHONY: rme_top-synth rme_top-floorplan rme_top-pdn rme_top-place
rme_top-synth:     $(TOP)/1_synth.v
rme_top-floorplan: $(TOP)/2_floorplan.odb
rme_top-pdn:       $(TOP)/3_pdn.odb $(TOP)/power.toml
rme_top-place:     $(TOP)/4_place.odb

# Both levels to GDS
.PHONY: flow
flow: rme_cluster-gds rme_top-gds

# =============================================================================
# Checks
# =============================================================================

# CI runs the partition through global placement, then holds every mode's
# constraints and the floorplan and scan rules to the placed database.
.PHONY: ci-place
ci-place: $(CLUSTER)/4_1_global.odb
	for mode in func shift; do \
	  $(FLOW_ENV) BUILD_DIR=$(CLUSTER) CHECK_SOURCE=4_1_global CHECK_MODE=$$mode \
	    SDC_FILE=flow/rme_cluster.$$mode.sdc \
	    $(OPENROAD) flow/check_constraints.tcl > $(CLUSTER)/check_$$mode.log 2>&1 \
	    || { grep FAIL $(CLUSTER)/check_$$mode.log; exit 1; }; \
	done
	CHECK_DB=$(CLUSTER)/4_1_global.odb CHECK_START_DB=$(CLUSTER)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CLUSTER)/check_floorplan.log 2>&1 \
	  || { grep FAIL $(CLUSTER)/check_floorplan.log; exit 1; }
	grep 'check_floorplan: all' $(CLUSTER)/check_floorplan.log

.PHONY: check-floorplan
check-floorplan: $(CLUSTER)/4_place.odb
	CHECK_DB=$(CLUSTER)/4_place.odb CHECK_START_DB=$(CLUSTER)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Layout pictures for the run records, drawn without a display and reduced
# Each level has a floorplan picture, without the grid or signal wires, and a
# picture of its grid.
IMAGES := rme_cluster_final:$(CLUSTER_TRIM)/6_final.odb:floorplan: \
          rme_cluster_grid:$(CLUSTER_TRIM)/6_final.odb:grid:M5,M6 \
          rme_top_final:$(TOP)/6_final.odb:floorplan: \
          rme_top_grid:$(TOP)/6_final.odb:grid:M7,M8,M9

.PHONY: images
images: $(CLUSTER_TRIM)/6_final.odb $(TOP)/6_final.odb
	mkdir -p build/flow
	for image in $(IMAGES); do \
	  IFS=: read name db view layers <<< "$$image"; \
	  IMAGE_DB=$$db IMAGE_FILE=build/flow/$$name.png IMAGE_VIEW=$$view \
	    IMAGE_LAYERS="$$(echo $$layers | tr , ' ')" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui flow/images.tcl > build/flow/images_$$name.log 2>&1 || exit 1; \
	  convert build/flow/$$name.png -resize 640x -colors 48 runs/$$name.png || exit 1; \
	done
