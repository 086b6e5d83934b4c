====================================================
Partition run 1: first synthesis and placement
====================================================

1 Run
=====

The first full-size synthesis of ``rme_cluster`` ran through ORFS with the
settings in ``flow/rme_cluster.mk`` (WC corner, LVT, empty adder map,
``-noabc``, hierarchy kept). The project's own stages then built the
floorplan, the grid, global placement with the timing-driven mode, and the
repair and detailed placement, on 8 threads. Timing was read at SS with the
function-mode constraints, ideal clocks and wire estimates from placement.

2 Size
======

Synthesis gave about twice the planned size. The counts below are from the
synthesis report.

.. table:: Synthesis of the partition

   ===================================  =========  ==============
   Item                                 Plan       Synthesis
   ===================================  =========  ==============
   Instances, macros included           25,000     53,209
   Flip-flops (DFFHQNx1)                           7,458
   Buffers from mapping (BUFx2)                    4,888
   Clock gates (ICGx1)                             82
   Standard-cell area                   3,100 um2  6,489 um2
   Macro area                           6,318 um2  6,320 um2
   ===================================  =========  ==============

The flops are spread over each lane as follows: 1,458 in the lane module
(flow contexts and stage registers), 1,160 in the slot buffer, 564 in the
report buffer and 356 in the merge network, and 382 in the partition's
port registers.

The floorplan keeps the starting utilization at 54% of the die for cells
and macros, with each flop counted at the size of its scan flop, and so the
die grew in width only:

::

   floorplan: cells 7225.7 um2 (7456 flops as scan flops), macros 6320.2 um2
   floorplan: die 178.848 x 140.400 um at 54% utilization

The plan's die is about 125 um by 140 um. At 178.8 um the top becomes about
400 um wide instead of 292 um, so the plan's top floorplan and its grid
sizing no longer hold until the RTL or the sizing parameter shrinks.

3 Timing
========

Global placement with the timing-driven mode reported a worst slack of
-750 ps in its virtual repair. After port buffers and ``repair_design`` the
worst path ran from the merge network's age register to the report buffer:

::

   Startpoint: u_lane_0/u_merge/m_age[99]$_DFF_P_
   Endpoint: u_lane_0/u_report/write_pointer[2]$_SDFF_PP0_
                            1247.2   data arrival time
                            1045.2   data required time
                            -201.9   slack (VIOLATED)

That path crosses the second half of the minimum network, the held and
pending match update and the report buffer's write in one cycle, with 31
cells in series (about 40 ps each in LVT at SS). Setup repair with LVT
alone left -115.6 ps. A second pass that allowed SLVT closed it before
legalization, and detailed placement left the figures below.

.. table:: Placed timing of run 1

   ==========================  =============  ==================
   Figure                      Before repair  After
   ==========================  =============  ==================
   Worst setup slack           -201.9 ps      -1.7 ps
   Total negative slack        -208.9 ns      -4.9 ps
   Endpoints failing           1,380          4
   Worst hold slack (ideal)                   +11.6 ps
   SLVT instances                             595 (1.1%)
   Cell and macro area                        13,621 um2 (54%)
   ==========================  =============  ==================

4 Run time
==========

Global placement took 9 min 28 s, nearly all of it in the timing-driven
mode's repairs, and the repair and detailed placement took 10 min 11 s. The
stages up to global placement are also the CI job, which should stay under
12 minutes, so the next run places by routability alone (run 2).

5 Not checked
=============

The floorplan check failed on the die width only (178.85 um against 115 to
135 um). Clock tree, routing, hold at FF and the shift mode were not run.
