==============================================================
Partition run 2: placement by routability, repair after it
==============================================================

1 Cause
=======

In run 1 the timing-driven mode of global placement took 9 of its 9.5
minutes, in virtual repairs that rebuffer the whole netlist at each of its
two timing iterations. A trial that kept those repairs virtual
(``-keep_resize_below_overflow 0``) took 14 min 39 s, so the repairs are the
cost either way. The stages up to global placement form the CI job, which
has about 12 minutes.

2 Fix
=====

Global placement is now driven by routability alone, and the setup repair
after it (``flow/place.tcl``, LVT first and then with SLVT allowed) closes
timing. The RTL moved on between the runs (8,056 flops against 7,458), so
the figures compare the flows, not the netlists.

::

   [INFO GPL-1001] Global placement finished at iteration 1131
   [INFO RSZ-0094] Found 1546 endpoints with setup violations.
          0* | ... | -522.076 |   -36061.1 |  -501256.2 |   1546 | u_lane_0/u_report/entry\[463\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
          0* | ... |  -30.903 |    -1217.5 |   -10062.6 |    684 | u_lane_0/u_report/entry\[108\]$_DFF_P_/D
       final | ... |    0.105 |        0.0 |        0.0 |      0 | u_lane_0/u_report/entry\[30\]$_DFF_P_/D
   place: 53186 cells, 44 SLVT (0.1%)
   worst slack max -3.29
   tns max -12.86

The worst path after detailed placement still runs from the merge network
(``u_lane_1/u_merge/m_rank[6]``) through the match update to the report
buffer (``u_lane_1/u_report/write_pointer[1]``), through 31 cells.

3 Figures
=========

The two runs are compared below.

.. table:: Run 1 against run 2

   ============================  =====================  ======================
   Figure                        Run 1 (timing-driven)  Run 2 (routability)
   ============================  =====================  ======================
   Global placement time         9 min 28 s             51 s
   Worst slack before repair     -201.9 ps              -522.1 ps
   Repair and legalization time  10 min 11 s            about 4 min
   Placed worst setup slack      -1.7 ps                -3.3 ps
   Placed total negative slack   -4.9 ps                -12.9 ps
   Worst hold slack (ideal)      +11.6 ps               +11.1 ps
   SLVT instances                595 (1.1%)             44 (0.1%)
   Cell and macro area           13,621 um2 (54%)       13,766 um2 (55%)
   ============================  =====================  ======================

The CI job (synthesis, floorplan, grid, global placement and its checks)
then took 2 min 44 s. Both runs meet the placement target of -55 ps with
room to spare, and the flow keeps routability-driven placement.

4 Not checked
=============

The floorplan check still fails on the die width (179.7 um). A third
variant, removing the mapping buffers before a timing-driven placement,
placed in 2 min 7 s on 4 threads, but was not carried through repair.
