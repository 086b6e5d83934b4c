==================================================================
Top run 18: top run 17 with the clock ceiling on partition run 13
==================================================================

1 What was run
==============

Top run 18 is top run 17's ECO database (the same routes, from top run
16's detailed route and top run 17's ECO round) with the stages after the
ECO run again by make at commit 6764ca7 against partition run 13's
trimmed views: the clock trim, the last fix, the new clock-ceiling step
(``flow/clock_ceiling.tcl``) and the partition master change, then fill,
layout and abstract (22:07 to 22:17 on 2026-12-29) and the hand-off
views, then ``make -j3 signoff`` in the same checkout (01:02 to 02:21 on
2026-12-30).

The aim was the flat skew at SS, 108.3 ps derated in top run 17 against
the limit of 100 ps, from lane 3's near registers (earliest) to a
flow-context register of ``u_cluster_0`` (latest), and the partition's
tree, 304.2 ps from its pin against 300 ps (run record "Partition run
13").

2 Stages
========

Figures are the stage's own report, at SS for setup and FF for hold, on
the extraction of top run 17's ECO round; the last row is sign-off's.

.. table:: Top run 18 after top run 17's ECO round

   ====================  =========  =========  ============================================
   Stage                 Setup      Hold       Notes
   ====================  =========  =========  ============================================
   ECO, rerouted (17)    -46.1 ps   -0.6 ps    1 slew miss
   trim                  +16.5 ps   -0.55 ps   33 window cells (40 in top run 17), 30 data cells and 60 hold cells to SLVT twins
   last fix              +16.5 ps   +1.66 ps   the same 3 cells as in top run 17
   ceiling               +16.5 ps   +1.66 ps   82 clock cells to SLVT twins, 13 sinks left 0.2 to 1.5 ps over the ceiling
   sign-off              +16.5 ps   +1.66 ps   SIGNOFF PASS, 31 checks
   ====================  =========  =========  ============================================

The ceiling step counted the top's own sinks from 450.2 ps (the earliest
early arrival, ``g_lane[3].near_data_q[54]``) to 559.0 ps (latest late)
with the SDC's driving cell, and set the ceiling 101 ps above the
earliest, at 551.2 ps; 1,164 sinks lay above it. It swapped 72 branch
buffers, 5 leaf buffers and 5 balance buffers, and brought the latest
sink to 552.7 ps. The 13 sinks left, all of context-store beat 2 of lane
7, have no LVT clock cell left below ``clkbuf_2_2_0_clk``; that buffer,
the ones above it to the root and the five root pads were taken back
because a sink below would have come earlier than the earliest (443.5 to
446.9 ps against 450.2 ps). Cells above the partition clk pins are barred.

3 Flat clock tree
=================

``make check-clock-tree`` under ``make signoff``:

.. table:: Clock-tree check, top run 17 and top run 18

   ===========================================  ====================  ====================
   Figure                                       Run 17 with 12        Run 18 with 13
   ===========================================  ====================  ====================
   partition tree from its pin, SS nominal      304.2 ps (FAIL)       293.9 ps (PASS)
   top tree to the partition pins, SS nominal   205.2 to 207.8 ps     211.1 to 214.3 ps
   flat insertion at SS, derated                540.8 ps              537.2 ps
   flat skew at SS, derated (limit 100)         108.3 ps (FAIL)       104.8 ps (FAIL)
   flat skew at TT and FF, derated              92.5 and 92.0 ps      95.8 and 93.7 ps
   flat skew nominal at SS, TT, FF (aim 50)     59.8, 55.0, 60.7 ps   56.5, 58.1, 62.4 ps
   ===========================================  ====================  ====================

The skew at SS still runs from ``g_lane[3].near_data_q[54]`` (432.4 ps
early) to a partition sink, now ``u_cluster_2/u_lane_1/g_context[2].state[2]``
(537.2 ps late). The partition's latest sink came 10.3 ps nearer its pin,
but the partition pins came 5.9 to 7.9 ps later: the top's trim, on the
new views, kept the same 105 ps window with 33 cells against 40 in top
run 17. Which seven cells it left out was not traced, since top run 17's
trim log was overwritten by this run. The top's own latest sink at SS is
530.5 ps in the flat design (536.8 ps in top run 17).

4 Sign-off
==========

``make -j3 signoff`` at commit 6764ca7 ran both sign-off runs and every
own check on the result and ended with ``signoff: FAIL
status-check-clock-tree``::

    signoff-rme_cluster: exit 0, SIGNOFF PASS rme_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-rme_top: exit 0, SIGNOFF PASS rme_top: 31 passed; not applicable: frozen, antenna, faults
    status-check-four-state: exit 0, four_state: PASS rtl netlist
    status-check-virus-reads: exit 0, virus_reads: PASS every lane SRAM read in every cycle of both power windows
    status-check-slvt-share: exit 0, slvt_share: PASS every level and the flat design within 28.0%
    status-check-utilization: exit 0, utilization: PASS
    status-check-scan-shift: exit 0, scan_shift: PASS 10 chains, 4698 shift cycles
    status-check-clock-tree: exit 2
    status-check-flat-timing: exit 0, flat_timing: PASS setup and hold met in every mode at every corner
    status-check-ir-combined: exit 0, ir_combined: PASS both rails within 3% of 0.7 V at 1.25 times the virus power

.. table:: Sign-off and check figures, top run 17 and top run 18

   ==============================  ======================  ======================
   Figure                          Top run 17 with 12      Top run 18 with 13
   ==============================  ======================  ======================
   Setup at SS, func               +16.5 ps                +16.5 ps
   Hold at FF, TT, SS              +1.66, +4.2, +10.3 ps   +1.66, +4.0, +5.6 ps
   Virus power at TT               272.4 mW                272.7 mW
   Static IR, VDD and VSS          1.54%, 1.45%            1.55%, 1.45%
   Combined IR at 1.25 times       2.28%, 2.17%            2.30%, 2.18%
   Flat timing, worst hold         1.7 ps at FF            0.5 ps at FF
   Flat timing, worst setup        9.1 ps at SS            8.3 ps at SS
   SLVT share, part./top/flat      0.73/0.40/0.67%         1.06/0.56/0.98%
   Mutants of the top draw         28 of 30, 18 of 20      28 of 30, 18 of 20
   ==============================  ======================  ======================

The record check passed against ``runs/signoff.csv``, which still holds
the figures that top run 17's ``--record`` run wrote; they were not
written again. The flat worst hold fell to 0.5 ps at FF, from the top's
``g_lane[6].in_data_q[2]`` into ``u_cluster_3``'s input register
``in_data[2]``; the path was not analysed further. The hold at SS in
sign-off fell from 10.3 to 5.6 ps.

5 Open after this run
=====================

* The flat skew at SS is 4.8 ps over its limit (``signoff/pending``,
  ``clock_tree_top``). A next step, not run: let the top's ceiling count
  the partition pins with the partition's latency from its views, so that
  it may swap the feed cells above them, as the trim does.
* The partition's clock tree now meets its budget; its row was removed
  from ``signoff/pending``.
