=========================================================
Partition run 12: the partition with the report repair
=========================================================

1 What was run
==============

Partition run 12 is the partition of the RTL that carries both scan-rate
repairs: the lane report buffer of 11 entries, whose room rule leaves out
the report that leaves in the same cycle, and the config engine's five
cycles between table commands. Only the first changes the partition. The
committed stages ran under make in a fresh checkout of commit 1b9e0a8
with an empty build folder under ``/var/cache``: synthesis to detailed
route started at 23:48, then the views for the top, then the scan-hold
ECO, trim, final stage, layout and trimmed views. No later commit changed
an input of these stages. The sign-off run that wrote the new figures
(``signoff run signoff/rme_cluster.toml --record``) ran on commit
df3c9ba.

2 Stages
========

The table gives each stage's own report, at SS for setup and at FF for
hold, each timed on its own estimate (extracted wires from the scan-hold
list on).

.. table:: Partition run 12, stage by stage

   ===================  =========  =========  ==========================================
   Stage                Setup      Hold       Notes
   ===================  =========  =========  ==========================================
   synthesis            n/a        n/a        45,556 cells (45,067 in partition run 7)
   placement            -2.7 ps    +11.1 ps   55% utilization
   clock tree           +3.1 ps    +3.2 ps    4,065 hold cells
   global route         -7.3 ps    +5.0 ps    -40.2 and -11.1 ps before repair, no overflow
   detailed route       n/a        n/a        0 violations, 33.8 min on 14 threads
   scan-hold ECO        n/a        n/a        19 delay cells ahead of 20 scan inputs, 427 nets rerouted
   trim (source)        +3.9 ps    +3.9 ps    extracted wires of the ECO
   trim (result)        +5.3 ps    +3.9 ps    184 window cells, 24 data twins, 65 hold twins
   final                +5.3 ps    +3.9 ps    SPEF read back for each corner
   ===================  =========  =========  ==========================================

The scan-hold ECO's detailed route stopped once with DRT-1231 on
``u_lane_1/g_context[1].rest[132]``; the stage moved the 19 new cells and
routed again, which ended with no violation (41.9 min beside the top's
stages).

Before the trim the sinks spread over 83.8 ps at SS, 65.3 ps at TT and
53.2 ps at FF, derated. The trim kept a window of 60 ps::

    clock_trim: window 60.0 ps kept, spread 59.7 ps expected with 184 cells
    clock_trim: 24 data cells swapped for setup at 1 endpoints: setup 5.34 ps, hold 1.19 ps, 0 slew misses
    clock_trim: 65 clock cells swapped for hold, 351 in all: setup 5.34 ps, hold 3.91 ps, 0 slew misses

3 Sign-off
==========

The first sign-off run, the sign-off part of ``make signoff``, failed only
on ``record``, because the new buffer and its hold cells moved the cell
area out of the 2% of the figures recorded for partition run 10::

    fail cell_area_um2: 7337.5, recorded as 7104.5 (within 142)

The RTL change moves these figures by design, so the run with
``--record`` renewed the partition's rows of ``runs/signoff.csv``
(runs: cluster 27)::

    SIGNOFF PASS rme_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Partition run 12 against partition run 11, sign-off figures

   ==============================  ==================  ==================
   Figure                          Run 11              Run 12
   ==============================  ==================  ==================
   Setup at SS, func               +6.6 ps             +5.3 ps
   Hold at FF, TT, SS              +2.8, +5.6, +7.6    +3.9, +7.1, +12.2
   Port registers' clock at SS     278.4 ps            305.8 ps
   Clock skew at SS                20.6 ps             25.6 ps
   Placed cells                    51,250              53,543
   Cell area                       7,103.6 um2         7,337.5 um2
   Core area                       23,514.6 um2        23,514.6 um2
   Wire length                     358,559 um          359,170 um
   Static IR, virus power          0.344% (60.1 mW)    0.292% (60.4 mW)
   Coverage, lines and branches    100%, 100%          100%, 100%
   Mutants, control mutants        96.7%, 90.0%        96.7%, 90.0%
   ==============================  ==================  ==================

The outline is partition run 11's, 145.152 um by 162.0 um, 0.6% wider
than the 144.288 um of the partition at RTL freeze, and inside the locked
outline goal of 23,600 um2, which allows 1% for a change after freeze. The mutant
survivors are the three of the pending list (7, 102 and 106).

4 Misses and open items
=======================

The port registers' clock arrives at 305.8 ps at SS, against the
partition tree's budget of 300 ps from its pin (279 ps in partition run
10). Sign-off has no bar on it; the clock-tree check of ``make
signoff`` judges the partition tree, and the one build's figures for it
are in the top's record. The cause was not traced: the clock tree stage
placed 4,065 hold cells against 3,178 in partition run 11, and the tree
itself was not compared stage by stage.
