========================================================
Top run 4: near-square outline, clock tree, global route
========================================================

1 Floorplan and placement
=========================

The top was rebuilt on the partition of partition run 4 (162.0 um by
144.72 um), which makes the die 331.56 um wide and 335.88 um tall. The
partition views were written from the partition's clock-tree database, so
the partition's internal clock latency is inside their arcs while the top
is still timed with ideal clocks.

.. table:: Top placement

   ===========================  ===================  ===================
   Figure                       Top run 3            Top run 4
   ===========================  ===================  ===================
   Die                          375.6 x 292.7 um     331.56 x 335.88 um
   Placed cells (own)           36,668               40,451
   Worst setup slack            -16.5 ps             -115.3 ps
   Total negative slack         -0.33 ns             -3.74 ns
   Worst hold (ideal clocks)    +8.2 ps              +7.8 ps
   SLVT cells                   0.1%                 2.7%
   ===========================  ===================  ===================

The worst paths run through the report arbiter, whose grant logic now
spans the taller spine. The figures of run 3 were taken with partition
views that held no clock latency, so the two columns are not a like for
like comparison.

2 Clock tree
============

Three trees were built. The registers' arrivals below are nominal at SS
with placement wires, measured by a script of the run folder that reads
each register's clock pin.

.. table:: Top tree trials

   =====================================  =====================  ===============  ============================
   Tree                                   Top registers (clk)    Partition pins   Outcome
   =====================================  =====================  ===============  ============================
   T1: stock, partitions as macro sinks   497 to 721 ps          365 to 405 ps    setup repair made no step in
   with their views' insertion delay                                              30 min; 9,288 hold cells,
                                                                                  then DPL-0036 in the spine
   T2: partitions fed from the clock      up to 661 ps           81 ps            580 ps of skew against the
   port by a BUFx12 each                                                          partitions, dropped
   T3: T1, no setup repair, hold cells    as T1                  as T1            WNS -306 ps, hold -119 ps,
   capped at 8% of the instances                                                  3,711 hold cells (adopted)
   =====================================  =====================  ===============  ============================

Before any repair, tree T1 left these hold misses at the fast corner:

.. table:: Top hold misses before repair, fast corner

   =========================  =========  ==========  ==========
   Start to end               Endpoints  Sum (ns)    Worst (ps)
   =========================  =========  ==========  ==========
   register to register       3,306      -124.5      -145.7
   input port to register     505        -34.3       -136.3
   partition to register      239        -1.6        -21.0
   =========================  =========  ==========  ==========

The builder balances the top's registers against the partitions' internal
latency by delaying the register tree (100 delay buffers), and its clock
gates and the gated registers below them end up spread over 224 ps. The
worst setup path is a clock-gating check in the report arbiter, launched at
757 ps and checked at a gate clocked at 405 ps (-338 ps before repair).
Neither a repair nor more hold cells can mend a tree this far apart.

3 Global route
==============

The global route of tree T3 found overflow and ran its extra iterations to
remove it. After about 110 minutes it had run all 50 of one round and
started another, and it was stopped unfinished at the end of the session,
so no overflow figure or congestion map was written. Its log also shows
38 partition pins with no pin on the routing grid, 19 in each of the
mirrored copies ``u_cluster_2`` (MX) and ``u_cluster_3`` (R180):

::

   [WARNING DRT-0418] Term u_cluster_2/l1_out_data[54] has no pins on routing grid

The 11.88 um channel was chosen to put the mirrored copies' M4 pins on
tracks for the old partition height, and the new height needs that check
again. Detailed routing was not started, since the route has overflow and
the setup slack is far from met.

4 Open
======

The top needs a tree that balances its clock gates and its registers to
within the 100 ps skew target, and a wider or less crowded spine, before it
can be routed in detail. The report arbiter's grant path also needs a
shorter logic depth in the RTL. Its GDS, its full sign-off, flat timing and
the combined IR wait for that.
