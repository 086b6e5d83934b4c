=========================================================
Top run 16: the top with both scan-rate repairs
=========================================================

1 What was run
==============

Top run 16 is the top of the RTL with both scan-rate repairs, built by
the committed stages under make in a fresh checkout of commit 1b9e0a8
with an empty build folder under ``/var/cache``, on the views of
partition run 12 from its routed database. Synthesis ran at 23:49, the
top's floorplan started at 00:38 once the partition's views were written,
and the detailed route ended at 02:35. The ECO round ran with
``ECO_CLOCK_LEAVES=1``, its first use on a routed top. Its rerouted
result missed hold by 53.3 ps, and the stage after the trim could not
stream the GDS. The run was stopped there, and neither fault reached a
sign-off run.

2 Stages
========

Each figure is the stage's own report, at SS for setup and FF for hold,
each on its own estimate, and on the flow's extraction from the routed
database on.

.. table:: Top run 16, stage by stage

   ====================  =========  =========  ============================================
   Stage                 Setup      Hold       Notes
   ====================  =========  =========  ============================================
   synthesis             n/a        n/a        35,961 cells of the top's own
   placement             -11.2 ps   +11.2 ps   86% of the free area
   clock tree            +10.0 ps   +0.09 ps   3,592 hold cells (RSZ-0060 at the cap)
   global route          -22.0 ps   +5.0 ps    -25.2 and -37.5 ps before repair, no overflow
   detailed route        -62.8 ps   -4.1 ps    0 violations, 92.1 min on 14 threads, 31 slew misses
   ECO, before route     +11.2 ps   +5.0 ps    1,012 new cells (732 HB4), 67 resized
   ECO, rerouted         +2.1 ps    -53.3 ps   0 violations, 95.0 min on 12 threads, 10 slew misses
   trim                  +5.5 ps    -41.5 ps   47 SLVT twins
   ====================  =========  =========  ============================================

The partition pins' clock came out at 249.8 to 269.7 ps on the first
global route, against a pin target of 247.5 ps. The target follows the
partition's own tree, whose port registers now sit at 305.8 ps at SS (run
record "Partition run 12").

3 The clock-leaf step of the ECO round
======================================

On the extracted wires of the detailed route the leaves spread from
533.0 to 606.4 ps, and the step evened them out ahead of the repair::

    top_clock: 990 leaves, flops' leaves at 533.0 to 606.4 ps (98th percentile 579.6 ps), target 557.0 ps
    top_clock: 123 leaf steps and 34 gate steps taken out, 112 steps added; 180 leaves late beyond their own steps
    rme_top.eco: clock leaves: setup -68.9 ps, TNS -367.8 ps, hold -37.8 ps, 31 slew misses
    rme_top.eco: hold repair: setup 11.2 ps, TNS 0.0 ps, hold 5.0 ps, 0 slew misses

A trial of the same step on the global-route database, outside the
flow, had ended its incremental route with no overflow, so the GRT-0116
that stopped the step at global route in top run 15 did not recur. The
repair, however, times each changed net on its placement estimate, and
the clock nets that the step changed are among them. Rerouted, 176 scan
inputs of the context store missed hold at FF, the worst by 53.3 ps. Its
capture clock passes a beat-clock buffer whose routed input wire adds
about 90 ps::

    10   11.8   18.5  112.0  402.9 ^ clkbuf_3_5_0_u_context_store/beat_clock[6]/Y (BUFx12_ASAP7_75t_L)
                             -53.3   slack (VIOLATED)

The ten slew misses are on the context store's data nets (406 ps against
320 ps at worst). The trim mends hold by a few picoseconds a cell and
left -41.5 ps. The flow now leaves the step off (``ECO_CLOCK_LEAVES ?=
0``), as in top run 15, whose rerouted hold was met.

4 The GDS stream
================

``block_master.tcl`` copied the trimmed partition abstract into the top's
build folder, beside ``6_final.def``. KLayout reads every LEF in the
DEF's folder as well as those that the technology file names, so it found
the ``rme_cluster`` macro twice::

    ERROR: RuntimeError: Duplicate MACRO name: rme_cluster (inside MACRO) (line=8, cell=, file=5_3_eco_rme_cluster_trimmed.lef) in Layout.read

Streamed from a folder that held only a copy of the DEF, the same layout
wrote its GDS (161 MB) with no orphan cell. The copy now goes to a folder
of its own.

5 Not run
=========

No sign-off, clock-tree, flat-timing or IR check ran on this top. The
build of top run 17 started again from top run 16's routed database on
commit e7ba581, with the ECO round as in top run 15.

The ``top_eco_route`` fault was tried again on this run's global-route
database with OpenROAD 26Q2: after ``read_db``, ``global_route
-start_incremental`` wrote an empty segment file, and ``remove_buffers
clkfeed_u_cluster_0_pad_0`` stopped with GRT-0703.
