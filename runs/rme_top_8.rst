============================================================
Top run 8: even clock leaves, hoisted gate delays, stitching
============================================================

1 What changed
==============

The top was rebuilt from its floorplan on partition run 8's views and the
frozen RTL.

* The stitching moves the last flop that is no synchronizer first stage
  to a chain's end, so chain 9 no longer ends on
  ``u_cdc_handshake.u_busy_sync.stage_1``.
* After the tree, the common shortfall of every leaf below a clock gate
  goes ahead of the gate's clock pin (69 BUFx2 cells ahead of 55 gates),
  the leaves whose sinks see more than 35 ps of clock slew on placement
  wires are sized up (183 leaves in three rounds), and the leaves are
  evened out to the registers' target (786 BUFx2 cells), with the SRAM
  leaves aimed at the target itself.
* The slowest partition feed starts at the port without a pad, and each
  other feed takes pads until it comes within about 12 ps of the pin
  target.
* Clock cells are held in place after the tree stage, and design rules are
  repaired again after the hold repair at global route.
* The scan-hold ECO lists no pin (``TOP_ECO_MARGIN``), which left its
  hour of incremental routing out of this run.

2 Stages
========

.. table:: Stage figures (SS, the flow's own timing)

   ==================  ===========  ==========  ==========  ========  ======================
   Stage               WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ==================  ===========  ==========  ==========  ========  ======================
   placement           +19.0        0           +10.9       n/a       103,274 (86%)
   clock tree          +4.5         0           -5.1        n/a       104,013 (87%)
   global route        -71.4        -362.2      -64.6       0         before repair
   global route        -26.9        -35.8       -64.0       0         104,217 (87%)
   ==================  ===========  ==========  ==========  ========  ======================

The hold repair at the clock tree stopped at its cap of 8% (3,635 cells).
At global route the repair reached +5.0 ps of hold by its own estimate
with 1,382 cells, and the incremental route that follows it left hold at
-64.0 ps and 163 slew misses, the worst on context-store beat inputs.
Detailed routing ended with 0 violations after 57 minutes on 14 threads.

3 Clock tree
============

At the tree stage, on placement wires with the 5% late derate, the
registers' leaves ended at 540.9 to 573.5 ps against a target of
554.8 ps after three root pads, and the feeds at 253.6 to 267.1 ps
against a pin target of 255.6 ps. The slowest feed (``u_cluster_3``) had
read 251.7 ps before the leaves were evened out and about 243 ps after
it, so it took a pad after all.

``make check-clock-tree`` on the routed levels (top run 8 with partition
run 8) fails in 4 of 5 sessions::

    clock_tree: rme_cluster slow nominal: 7444 sinks, 225.8 to 292.9 ps from the clk pin (latest u_lane_0/g_context[3].rest[79]$_DFF_P_/CLK), limit 300 ps
    clock_tree: rme_top slow nominal: partition pins u_cluster_0 207.3, u_cluster_1 203.2, u_cluster_2 263.1, u_cluster_3 208.3 ps, limit 225 ps
    clock_tree: FAIL flat slow: insertion 612.9 ps at u_context_store/g_lane[2].g_beat[3].beat[45]$_DFF_P_/CLK, limit 595 ps
    clock_tree: FAIL flat slow: skew 207.1 ps from u_cluster_1/u_lane_1/u_class/u_sram/clk to u_context_store/g_lane[2].g_beat[3].beat[45]$_DFF_P_/CLK, limit 100 ps
    clock_tree: FAIL flat slow: 588.6 ps through both trees at u_cluster_2/u_lane_0/g_context[3].rest[79]$_DFF_P_/CLK, limit 551 ps

Three pins now meet 225 ps (three of four missed in top run 7, at 214.2
to 245.1 ps), but the feed of ``u_cluster_2`` came out at 263.1 ps, about
55 ps behind the other three, where its placement estimate had it within
9 ps of them. Its vertical leg runs up the spine's west edge, and
the same feed was the latest in top run 7 too (245.1 ps).

The top's own 9,772 sinks lie at 455.8 to 583.7 ps nominal at SS
(1st to 99th percentile 463.1 to 532.6 ps). The 29 sinks beyond 540 ps lie
in three context-store beat groups, with clock slews of up to 229 ps at
SS, so their routed clock nets are far slower than their placement
estimate. The earliest sinks of the flat design are
the partitions' SRAMs (about 429 ps), since partition run 8 aimed them
20 ps ahead of the flops and they came out about 40 ps ahead.

4 Sign-off
==========

The quick run of ``--only crossings,clocks,electrical,slack,equiv,rtl``
(own output folder) showed crossings passing with its pending row still
in place, so the row was removed ahead of the full run::

    fail pending/*: nothing fails under the pending row rme_top:crossings: remove the row

The full run of ``signoff/rme_top.toml`` then took 28 minutes on 12
cores (drc most of it) and gave::

    SIGNOFF OPEN rme_top (not signed off): 26 passed; open: slack, clocks, electrical, levels

.. table:: Sign-off against top run 7

   ============  ==================================================  ==================================================
   Check         Top run 7                                           Top run 8
   ============  ==================================================  ==================================================
   slack         setup -91.7 ps SS; hold -24.5 ps FF on 128          setup -58.9 ps SS on 12; hold -58.9 ps FF on 151,
                                                                     -48.4 ps TT on 41, -27.5 ps SS on 17
   electrical    283 slew pins at SS, 3 over capacitance             270 slew pins at SS, 2 over capacitance
   clocks        clock slew 120 ps TT on 122 pins; port skew 64.8    clock slew 228 ps TT on 75 pins; port skew passes
   crossings     chain 9 ends on a first stage                       passes
   equiv, rtl    32 test_si inputs differ                            pass, with the partitions' scan inputs held low
   levels        partition run 7 OPEN (mutants)                      partition run 8 OPEN (slack)
   ============  ==================================================  ==================================================

The setup miss is now in the dispatcher (``u_dispatcher/entry_state[61]``
into ``u_dispatcher/link_count[9]``); the core reset's path into the
ingress's clock gate, -91.7 ps in top run 7, is no longer among the
misses. Hold at FF fails on 151 endpoints, the worst from one
context-store beat register into the scan input of another, since the
incremental global route after the repair undid the hold repair and no
scan-hold ECO ran. Static IR reads 1.46% (VDD) and 1.40% (VSS) against
1.9%, the virus power 271.2 mW at TT, and the sign-off size check counts
33,214 cells (46,206 placed).

5 Own checks
============

.. table:: Project checks on top run 8 with partition run 8

   ==========================  ======  =====================================================
   Check                       Result  Figures
   ==========================  ======  =====================================================
   ``check-clock-tree``        FAIL    partition 225.8 to 292.9 ps (passes); pins 203.2 to
                                       263.1 ps; flat skew 207.1 ps SS, 172.6 ps TT, 152.1 ps
                                       FF derated; insertion 612.9 ps; 588.6 ps through both
   ``check-flat-timing``       FAIL    6 of 6 sessions: setup -58.9 ps SS, hold -58.9 ps FF
                                       in the top, -24.2 ps FF into ``u_cluster_2``, -21.5 ps
                                       SS out of ``u_cluster_3``
   ``check-ir-combined``       PASS    2.27% VDD, 2.12% VSS, no region above 2.5%
   ``check-slvt-share``        PASS    0.04% partition, 0.19% top, 0.06% flat
   ``check-utilization``       PASS    54.0% with scan flops; channels 11.88 um
   ``check-scan-shift``        PASS    partition 8 chains; top 10 chains, 4,649 shift cycles
   ``check-four-state``        PASS    RTL and netlist, every control output known
   ==========================  ======  =====================================================

The top's scan shift simulation took about 19 minutes beside the other
jobs, close to the 20 minutes after which its script stops it and fails.

6 Open after this run
=====================

* The feed of ``u_cluster_2``, 55 ps slower routed than its estimate in
  this run and the slowest in top run 7 too. Its wires, read from the
  routed database after sign-off, show the cause: the two upper legs of
  its climb up the spine's west edge, about 75 um each, were routed
  94 um and 127 um long, with jogs on M4 and M6 and stretches on M7,
  where every leg of the other three feeds runs straight on M5 (51 to
  73 um). The M5 track along that leg between the two northern quarters
  is to be kept free, or the leg moved.
* The clock nets of the context-store beat groups, whose routed slew
  (up to 229 ps at SS) puts their flops about 50 ps behind the other
  registers; the leaf sizing on placement wires did not reach them.
* The slowest feed is to be measured again after the leaves are evened
  out, and take no pad in any case.
* The partition's SRAM leaves, aimed at the flops' target itself (see
  partition run 8).
* A repair after the incremental global route, whose reroute undid the
  hold repair (-64.0 ps after it), and the scan-hold ECO with its padding.
