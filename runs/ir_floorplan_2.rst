===================================================
Top IR run 2: local repair of the floorplan grid
===================================================

1 Run
=====

The top grid of ``flow/rme_top.pdn.tcl`` was given extra straps over the
spine and the channels, and ``make rme_top-ir-floorplan`` ran the grid and
the static drop stage again on the same floorplan, partition database and
power map as Top IR run 1. The analysis script was not changed. The
trials ran the same two scripts in a scratch folder, about a minute each
for the grid and the analysis, and the adopted grid ran through make. The
top was then placed once with ``make rme_top-place`` on the repaired grid.

2 Cause
=======

Run 1 put the spine's worst nodes at row ends beside the SRAM column.
Two trials on the first partly repaired grid (M9 and M8 straps only)
split the spine's drop by load, with the same sources and grid. With the
spine logic's power set to zero, the spine read at most 1.15% (VDD), which
is the share of the M8 and M9 mesh carrying the partitions' current. With
only the spine logic drawing power, it read 1.44%, of which the M8 and M9
mesh near the spine SRAMs took about 0.4%. About 1% of the spine's drop
was therefore in its own path from M7 down to the M1 rails, and extra top
metal alone could not clear it.

In the spine, each strip of rows beside the SRAM column had one M7 strap
of each rail, and M5 pairs stood 5.4 um apart. The SRAM halos cut the
rows and the M5 straps short, so the row ends next to the column lay up to
4.3 um of M1 and M2 rail from the nearest M5 pair. The channel rows run
to the east die edge, 2.7 um past the last M5 pair.

3 Change
========

Every extra strap set is placed by query from the partition and die
boxes, and every one is in the top grid, so it takes the grid's via rules
(M6 to M7 cut pitch {0.34 0.08}, M8 to M9 cut pitch 0.114). Nothing was
added on M6, so the band over the partitions' SRAM walls is unchanged. The
sets are given in the following table.

.. table:: Extra strap sets

   =====  ========  ===========  ===============================  =============================
   Layer  Width um  Pitch um     Where                            Pairs
   =====  ========  ===========  ===============================  =============================
   M9     1.4       14.4         spine, between the base straps   3 (x 171.2 to 207.9)
   M8     1.4       14.4         channel, between the base        1 (y 142.4 and 149.6)
   M7     0.544     10.8         spine, between the base straps   4 (x 171.1 to 208.9)
   M5     0.12      5.4          half pitch, spine and channels   every 5.4 um (pdngen cuts it
                                                                  over partitions and halos)
   M5     0.12      single pair  east die edge (channel row end)  1 (x 375.0)
   =====  ========  ===========  ===============================  =============================

The last M7 pair's ground strap straddles the east partition's west edge,
where it joins the partition's M6 pins like the base straps. pdngen drew
none of a second M9 set 1.6 um or wider, with no message, so the
extra M8 and M9 straps are 1.4 um. The new M9 straps under a bump pad get
source points like the base ones, which raises the points from 117 (60 VDD,
57 VSS) to 132 (66 each). ``check_power_grid`` found every shape of both
nets connected.

The trials are given in the following table, as the worst drop of each
rail at the virus power and SS. Each row holds the change on top of the
row above it unless stated.

.. table:: Repair trials

   ==============================================  ======  ======  ============================
   Grid                                            VDD %   VSS %   Worst VSS node
   ==============================================  ======  ======  ============================
   base (Top IR run 1)                             2.65    2.71    spine row end (177.6, 197.6)
   M9 over the spine, M8 along the channel         2.46    2.41    spine row end (177.6, 197.6)
   M5 half pitch                                   2.04    2.10    channel east end (375.6)
   M7 in the spine, 3 pairs                        1.93    2.09    channel east end (375.6)
   M7 in the spine, 4 pairs                        1.84    2.05    channel east end (375.6)
   M5 pair at the east die edge (adopted)          1.84    1.86    channel east end (375.6)
   ==============================================  ======  ======  ============================

Three other trials were not adopted. The 3 M7 pairs added to the grid of
the second row alone read 2.29% and 2.28%. An M5 pair beside each side of the SRAM column changed
nothing. A third M5 set (pitch 1.8 um) with 4 M7 pairs read 1.81% and 1.84%,
for a further 7% of M5 in the spine and the channels.

4 Result
========

The solver's own lines, from ``build/rme_top/ir_floorplan.log``:

::

   Net              : VDD
   Worstcase voltage: 6.18e-01 V
   Worstcase IR drop: 1.16e-02 V
   Percentage drop  : 1.84 %
   Net              : VSS
   Worstcase voltage: 1.17e-02 V
   Percentage drop  : 1.86 %

The worst drop per rail is compared with the top's share in the following
table.

.. table:: Worst drop per rail

   ====  ==========  =========  ==========  =========  =======================================
   Rail  mV before   mV after   % after     Top share  Worst node after
   ====  ==========  =========  ==========  =========  =======================================
   VDD   16.69       11.62      1.84        1.90       east spine row start (198.5, 246.5)
   VSS   17.06       11.74      1.86        1.90       channel east row end (375.6, 144.7)
   ====  ==========  =========  ==========  =========  =======================================

Both rails are within the top's 1.9% share, by 0.06 and 0.04 points. With
the partition's 0.5% added at 1.25 times the power, the worst combined
figure is 2.95% against the 3% limit.

Every region listed over 2.5% combined in Top IR run 1 is given in the
following table, with its drop at the virus power before and after repair
and the change that cleared it (the first named gave the largest step).
The combined figure is after repair.

.. table:: Regions over 2.5% combined before repair

   =======================================  ====  ========  =======  ==========  ==========================================
   Region                                   Rail  % before  % after  Combined %  Change that cleared it
   =======================================  ====  ========  =======  ==========  ==========================================
   spine y 000-050                          VDD   2.65      1.83     2.92        M5 half pitch, M9 and M7 in the spine
   spine y 050-100                          VDD   2.65      1.81     2.89        M5 half pitch, M9 and M7 in the spine
   spine y 100-150                          VDD   2.52      1.68     2.72        M5 half pitch, M9 and M7 in the spine
   spine y 150-200                          VDD   2.58      1.72     2.77        M5 half pitch, M9 and M7 in the spine
   spine y 200-250                          VDD   2.64      1.84     2.93        M5 half pitch, M9 and M7 in the spine
   spine y 250-300                          VDD   2.59      1.84     2.92        M5 half pitch, M9 and M7 in the spine
   spine y 000-050                          VSS   2.21      1.57     2.59        M5 half pitch, M9 and M7 in the spine
   spine y 050-100                          VSS   2.64      1.77     2.84        M5 half pitch, M9 and M7 in the spine
   spine y 100-150                          VSS   2.60      1.75     2.82        M5 half pitch, M9 and M7 in the spine
   spine y 150-200                          VSS   2.71      1.80     2.88        M5 half pitch, M9 and M7 in the spine
   spine y 200-250                          VSS   2.71      1.80     2.88        M5 half pitch, M9 and M7 in the spine
   spine y 250-300                          VSS   2.18      1.55     2.56        M5 half pitch, M9 and M7 in the spine
   ``u_report_queue/u_queue/u_sram``        VDD   2.23      1.65     2.69        M9 over the spine, M7 in the spine
   ``u_context_store/u_store_hi/u_sram``    VDD   1.79      1.29     2.24        M9 and M7 in the spine
   ``u_context_store/u_store_hi/u_sram``    VSS   1.89      1.36     2.33        M9 and M7 in the spine
   ``u_context_store/u_store_lo/u_sram``    VDD   1.79      1.29     2.24        M9 and M7 in the spine
   ``u_context_store/u_store_lo/u_sram``    VSS   1.77      1.31     2.26        M9 and M7 in the spine
   channel east                             VDD   1.78      1.37     2.33        M8 along the channel, M5 at the die edge
   channel east                             VSS   2.27      1.86     2.95        M8 along the channel, M5 at the die edge
   ``u_cluster_1``                          VSS   1.65      1.49     2.49        M9 over the spine, last M7 pair
   ``u_cluster_3``                          VSS   1.67      1.49     2.49        M9 over the spine, last M7 pair
   =======================================  ====  ========  =======  ==========  ==========================================

Every region is now within the 1.9% share. The twelve spine bands, the
report queue and the east channel (VSS) are still above 2.5% combined,
between 2.56% and 2.95%, and the listing limit is not met for them.

5 Placement
===========

``make rme_top-place`` reran the top's grid, global placement, repair and
detailed placement on the repaired grid in 3 min 3 s on 8 threads, with the
same netlist and constraints as the top's run 2 of Integration run 1. The
tool's own lines, from ``build/rme_top/4_place.log``::

   Design area 103682 um^2 94% utilization.
   worst slack max -16.51
   tns max -334.39
   worst slack min 8.23

The placed timing is compared with the previous run in the following
table.

.. table:: Placed timing

   ========  ==================  ========  ========  =========
   Run       Grid                WNS (ps)  TNS (ps)  Hold (ps)
   ========  ==================  ========  ========  =========
   top 2     base                -22.4     -257.1    +10.0
   top 3     repaired            -16.5     -334.4    +8.2
   ========  ==================  ========  ========  =========

The worst slack stays within the -55 ps placement target, so the grid
change stands. The worst endpoint moved to
``u_dispatcher/link_count[5]``, and 347 endpoints were repaired against
setup. The total negative slack rose by 77 ps, and the cause was not
traced.

6 Estimates and omissions
=========================

The power map, the solver's split of a macro's current and the M8 and M9
resistances are those of Top IR run 1, and its list of estimates holds
here too. In addition:

- The spine logic sits on tap cells 25 um apart, so the worst nodes are
  row ends that carry a tap's whole share. Placed cells spread that
  current along the rows, so the spine figures are likely high, but this
  is not checked.
- The extra M5 and M7 straps take signal tracks in the spine and the
  channels (M5 from about 4% to 9% of its width for both rails, and M7
  in the spine from 10% to 20%). Global routing was not run on the
  repaired grid, so their cost in congestion is not known.
- The via arrays of the new straps follow the grid's connect rules, but no
  DRC deck was run on them. Why pdngen drops a second set of 1.6 um straps
  on M9 was not found, and M8 was not tried at that width.
- The margins of 0.06 and 0.04 points are small against the estimates of
  the power map. Sign-off's 0.401 ohm a square for M8 and M9 will read
  higher.
