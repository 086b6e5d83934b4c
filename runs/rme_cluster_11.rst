=========================================================
Partition run 11: the one build's partition
=========================================================

1 What was run
==============

Partition run 11 is the partition of the one build: ``make -j2 signoff``
in a fresh checkout with an empty build folder under ``/var/cache``,
first started at 02:35 on commit 665ee0e and started again on later
commits whose changes reached no partition stage (the flow's stages rerun
on content, so each restart kept the partition's finished stages). Its
stages are the committed ones from synthesis to the clock trim, fill,
layout and views, on the frozen RTL. The partition was signed off at
05:58 by the sign-off part of ``make signoff`` on commit d444d48.

2 Stages
========

The table gives each stage's own report, at SS for setup and at FF for
hold, each timed on its own estimate (extracted wires from the scan-hold
list on).

.. table:: Partition run 11, stage by stage

   ===================  =========  =========  ==========================================
   Stage                Setup      Hold       Notes
   ===================  =========  =========  ==========================================
   clock tree           +2.3 ps    +2.2 ps    3,178 hold cells
   global route         -6.5 ps    +0.04 ps   -33.2 and -11.5 ps before repair, 252 hold cells
   detailed route       n/a        n/a        0 violations, 53.9 min on 14 threads
   scan-hold ECO        n/a        n/a        58 delay cells ahead of 61 scan inputs, 1,266 nets rerouted
   trim (source)        +10.5 ps   +2.4 ps    extracted wires of the ECO
   trim (result)        +6.6 ps    +2.8 ps    182 window twins, 72 hold twins
   final                +6.6 ps    +2.4 ps    SPEF read back for each corner
   ===================  =========  =========  ==========================================

The scan-hold ECO's detailed route stopped once with DRT-1231 on a pin of
``u_lane_1/u_report/entry[12]``; the stage moved the 58 new cells and
routed again, which ended with no violation after 67 minutes beside the
top's stages.

The trim judged SS, TT and FF. Its sinks spread over 79.1 ps at SS, 60.9
ps at TT and 48.4 ps at FF, derated, and it kept the 55 ps window::

    clock_trim: window 55.0 ps kept, spread 55.7 ps expected with 177 cells
    clock_trim: 0 data cells swapped for setup at 0 endpoints: setup 6.59 ps, hold 1.04 ps, 0 slew misses
    clock_trim: 72 clock cells swapped for hold, 254 in all: setup 6.59 ps, hold 2.75 ps, 0 slew misses

3 Sign-off
==========

``signoff run signoff/rme_cluster.toml`` passed (runs: cluster 26)::

    SIGNOFF PASS rme_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Partition run 11, sign-off figures

   ==============================  ==============================
   Figure                          Value
   ==============================  ==============================
   Setup at SS, func               +6.6 ps
   Hold at FF, TT, SS              +2.8, +5.6, +7.6 ps
   Clock latency at SS, skew       278.4 ps, 20.6 ps
   Placed cells, cell area         51,250, 7,103.6 um2
   Wire length                     358,559 um, 0 router violations
   Static IR, virus power          0.344% (60.1 mW)
   Mutants, control mutants        96.7%, 90.0%
   ==============================  ==============================

The partition's sign-off ran beside the top's stages, as ``make signoff``
now starts each sign-off part as soon as what it reads is built.

4 Not covered here
==================

The top of the one build (top run 15) had not reached its detailed route
when this record was written, so the flat checks that read both levels
(clock tree, flat timing, combined IR) have not run on this partition.
