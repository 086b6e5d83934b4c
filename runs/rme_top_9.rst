==================================================================
Top run 9: leaves at their flops, balanced again on global route
==================================================================

1 What changed
==============

The top was rebuilt from its floorplan on partition run 9's views and the
frozen RTL. Its placement is that of top run 8.

* Before the leaves are evened out, each leaf buffer that stands more than
  10 um from the centre of the flops it drives is moved there
  (``center_leaves`` in ``flow/top_clock.tcl``). In top run 8 the
  context-store beat groups' leaves stood 40 to 50 um away: the tree
  builder had left 58 leaves, later sized to BUFx24, a median of 43 um
  from their flops, and those reached 229 ps of clock slew routed.
* A leaf that the legalizer moves more than 4 um after sizing is put back
  at its old size and place (``flow/clock_balance.tcl``); none was.
* After the incremental route that ends the repair at global route, the
  leaves are evened out again on that route's wires: the target is the
  median of the flops' leaves, a leaf's distance from it is read at 0.64
  times its global-route distance (the slope of top run 8's routed
  arrivals against its global route), early leaves take BUFx2 steps, and
  late leaves lose their own steps and then those ahead of their clock
  gate. Cells go in and out through ``insert_buffer`` and
  ``remove_buffers``.
* Global route repairs hold up to twice more after its incremental
  route while any endpoint misses it (``flow/global_route.tcl``).
* The scan-hold ECO still lists no pin (``TOP_ECO_MARGIN``), which keeps
  its hour of incremental routing out of this run.

2 Trial
=======

Before this run, the new tree and global-route steps ran on top run 8's
placement with partition run 8's views (trial 9t1, own build folder).
The first version of the global-route step took steps out by destroying
them in the database, and the hold repair after it stopped::

    [ERROR EST-0104] inconsistent parasitics state

A test on the partition's tree reproduced that stop after five steps were
destroyed that way, and passed with ``remove_buffers``; the step then used
the resizer's commands. An earlier trial, on 4 threads and with top run
8's own tree, spent over an hour in the incremental route after the first
repair (maze routing in ``endIncremental``) and was stopped. The trial's global route then ended at -30.3 ps
of setup, -54.2 ps TNS and +0.07 ps of hold, against -26.9 ps, -35.8 ps
and -64.0 ps in top run 8.

3 Stages
========

.. table:: Stage figures (SS, the flow's own timing)

   ==================  ===========  ==========  ==========  ========  ======================
   Stage               WNS (ps)     TNS (ps)    Hold (ps)   Overflow  Area (um2)
   ==================  ===========  ==========  ==========  ========  ======================
   placement           +19.0        0           +10.9       n/a       103,274 (86%)
   clock tree          +4.4         0           -4.2        n/a       103,999 (87%)
   global route        -83.1        -512.9      -23.5       0         before repair
   global route        -19.1        -21.7       +5.0        0         104,192 (87%)
   ==================  ===========  ==========  ==========  ========  ======================

At the tree stage 140 leaf buffers moved to their flops' centre, from 10.0
to 49.8 um away, and 45 leaves were sized up (113 in top run 8). The hold
repair there stopped at its cap of 8% (3,633 cells). At global route, the
first repair placed 235 buffers for slew, and its hold repair resized 13
cells and placed 1, reaching +3.9 ps by its own estimate. On the wires of the incremental route that followed, the leaves
lay at 533.9 to 589.9 ps against a median of 550.6 ps; 105 leaf steps and
15 gate steps came out and 42 went in, and 99 leaves stayed later than the
target by more than their own steps. Hold then read -37.1 ps; the first
round placed 441 hold cells and the second 16, and the stage ended at
+5.0 ps.

Detailed routing ended with 0 violations after 28 passes and 62.7
minutes on 14 threads (the last 2 violations took 11 passes to clear).

4 Clock tree
============

Read by the sign-off's way (nominal at SS, routed parasitics, the
partitions by their slow views), the top's own 9,772 register sinks lie
at 446.4 to 507.0 ps, 1st to 99th percentile 458.0 to 497.7 ps, against
455.8 to 583.7 ps and 463.1 to 532.6 ps in top run 8. Their clock slew is
at most 46.2 ps at SS (229 ps in top run 8), and the context-store beat
groups are no longer the latest sinks.

``make check-clock-tree`` on the routed levels (top run 9 with partition
run 9) fails in 4 of 5 sessions (all but the partition's)::

    clock_tree: rme_cluster slow nominal: 7444 sinks, 241.5 to 290.8 ps from the clk pin (latest u_lane_1/u_report/entry[322]$_DFF_P_/CLK), limit 300 ps
    clock_tree: rme_top slow nominal: partition pins u_cluster_0 202.1, u_cluster_1 211.0, u_cluster_2 245.7, u_cluster_3 211.5 ps, limit 225 ps
    clock_tree: flat slow    derated: 39548 sinks, insertion 568.4 ps (limit 595), skew 156.6 ps (limit 100), earliest u_context_store/g_lane[5].g_beat[0].beat[54]$_DFF_P_/CLK, latest u_cluster_2/u_lane_1/u_report/entry[322]$_DFF_P_/CLK
    clock_tree: FAIL flat slow: 568.4 ps through both trees at u_cluster_2/u_lane_1/u_report/entry[322]$_DFF_P_/CLK, limit 551 ps
    clock_tree: flat slow    nominal: insertion 541.3 ps, skew 107.8 ps against the 50 ps target, not met
    clock_tree: flat typical derated: 39548 sinks, insertion 443.5 ps (limit 595), skew 129.2 ps (limit 100), earliest u_context_store/g_lane[7].g_beat[1].beat[15]$_DFF_P_/CLK, latest u_cluster_2/u_lane_1/u_report/entry[322]$_DFF_P_/CLK
    clock_tree: flat typical nominal: insertion 422.4 ps, skew 91.6 ps against the 50 ps target, not met
    clock_tree: FAIL flat fast: skew 114.9 ps from u_context_store/g_lane[7].g_beat[1].beat[15]$_DFF_P_/CLK to u_cluster_2/u_lane_1/u_report/entry[404]$_DFF_P_/CLK, limit 100 ps
    clock_tree: flat fast    nominal: insertion 351.5 ps, skew 83.9 ps against the 50 ps target, not met

The flat insertion now meets 595 ps (612.9 ps in top run 8), and the
derated skew at SS fell from 207.1 to 156.6 ps. What is left comes from
one feed: the pin of ``u_cluster_2`` is reached 34 ps after the other
three (245.7 against 202.1 to 211.5 ps), so its flops are the latest
sinks of the flat design. With that pin at the others' 211 ps the
latest flat sink would lie near 502 ps nominal, about 56 ps after the
earliest. The global route had put this feed 1 to 40 ps behind the
others (283.5 against 243.4 to 282.0 ps), and the feeds were not
re-padded on it.

5 Sign-off
==========

The quick run of ``--only slack,clocks,electrical,levels,crossings,equiv,rtl``
(own output folder) showed clocks and levels passing with their pending
rows still in place, so both rows were removed and the slack and
electrical rows set to this run's figures ahead of the full run::

    fail pending/*: nothing fails under the pending row rme_top:clocks: remove the row
    fail pending/*: nothing fails under the pending row rme_top:levels: remove the row

The full, recorded run of ``signoff/rme_top.toml`` then took about
24 minutes on 12 cores and gave::

    SIGNOFF OPEN rme_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, faults, record
    fail setup/func/SS: -0.06344 ns (at least 0), u_dispatcher/entry_state[48]$_SDFFE_PP0P_/QN to u_dispatcher/link_count[9]$_SDFF_PP0_/D; 7 of 21007 endpoints miss, by 0.3037 ns in all
    fail hold/func/FF: -0.006234 ns (at least 0), g_lane[4].in_data_q[18]$_DFF_P_/QN to u_cluster_2/l0_in_data[18]; 48 of 20999 endpoints miss, by 0.1234 ns in all

.. table:: Sign-off against top run 8

   ============  ==================================================  ==================================================
   Check         Top run 8                                           Top run 9
   ============  ==================================================  ==================================================
   slack         setup -58.9 ps SS on 12; hold -58.9 ps FF on 151,   setup -63.4 ps SS on 7; hold -6.2 ps FF on 48,
                 -48.4 ps TT on 41, -27.5 ps SS on 17                +3.3 ps TT, +7.4 ps SS
   electrical    270 slew pins at SS, 69 at TT, 45 at FF,            26 slew pins at SS (worst 343 ps), none at TT or
                 2 over capacitance                                  FF, none over capacitance
   clocks        clock slew 228 ps TT on 75 pins                     passes, clock slew 37.8 ps
   levels        partition run 8 OPEN (slack)                        passes, partition run 9 PASS
   ============  ==================================================  ==================================================

The hold misses left are all at FF, the worst on the top's in-link
registers into ``u_cluster_2``, whose feed is late (section 4). The setup
miss is again the dispatcher's path from ``entry_state`` into
``link_count``, through a chain of wire buffers; its launch and capture
clocks now differ little. Static IR reads 1.456% (VDD) and 1.395% (VSS)
against 1.9%, the virus power 271.1 mW at TT, and the placed cells number
45,968. Coverage (100% of lines, 99.6% of branches) and the mutant draw
(28 of 30, 18 of 20) are as in top run 8.

6 Own checks
============

.. table:: Project checks on top run 9 with partition run 9

   ==========================  ======  =====================================================
   Check                       Result  Figures
   ==========================  ======  =====================================================
   ``check-clock-tree``        FAIL    partition 241.5 to 290.8 ps (passes); pins 202.1 to
                                       245.7 ps (``u_cluster_2`` over 225 ps); flat
                                       insertion 568.4 ps (passes), 568.4 ps through both
                                       trees against 551 ps; flat skew 156.6 ps SS,
                                       129.2 ps TT, 114.9 ps FF derated
   ``check-flat-timing``       FAIL    3 of 6 sessions: setup -63.4 ps at SS in func; hold
                                       -19.0 ps at FF into ``u_cluster_2`` in func and
                                       shift; hold at SS +4.7 ps, TT passes in both modes
   ``check-slvt-share``        PASS    0.03% partition, 0.19% top, 0.06% flat
   ``check-utilization``       PASS    54.0% with scan flops; channels 11.88 um
   ``check-scan-shift``        PASS    partition 8 chains, 1,186 shift cycles; top 10
                                       chains, 4,649 shift cycles; the top's simulation
                                       took about 17 of the 20 minutes that the script
                                       allows
   ``check-four-state``        PASS    RTL and netlist, every control output known
   ``check-ir-combined``       PASS    2.27% VDD, 2.12% VSS, no region above 2.5%
   ==========================  ======  =====================================================

Flat timing reads hold into ``u_cluster_2`` at FF 13 ps worse than the
top's sign-off on the partition's views (-19.0 against -6.2 ps), on the
same paths, where the partition's late feed meets the top's in-link
registers.

7 Open after this run
=====================

* The feed of ``u_cluster_2``: 34 ps behind the other three routed,
  against 1 to 40 ps on the global route's wires, so the feeds were left
  as padded at the tree stage. It sets the flat skew, the flat insertion
  through both trees and the remaining hold misses. The run records of top
  runs 7 to 9 find it the latest each time; its legs climb the spine's west
  edge beside the partition's pins.
* The dispatcher's setup path (-63.4 ps at SS), a chain of wire buffers
  from ``entry_state`` into ``link_count``.
* 26 slew misses at SS on context-store beat inputs (343 ps worst).
* The scan-hold ECO at the top, still left out of the run; and the
  partition's ECO route, which stopped twice with DRT-1231 before its
  third attempt ended clean (partition run 9).
