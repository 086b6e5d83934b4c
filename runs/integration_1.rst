=========================================
Integration run 1: both levels placed
=========================================

1 Run
=====

Both levels were rebuilt with ``make flow`` from the RTL of the first full
integration, in which the lane sends a report between the beats of an
evicted context. The partition was resynthesized, placed and its views
written again, then the top was synthesized and placed on those views.
Timing is at SS with 5% derates, 33 ps setup uncertainty, scan flops and
ideal clocks.

2 Figures
=========

The placed figures are compared with the previous runs below.

.. table:: Placed timing

   ============  ==========  ==========  ==========  ==========
   Level         Run         WNS (ps)    TNS (ps)    Hold (ps)
   ============  ==========  ==========  ==========  ==========
   rme_cluster   cluster 3   -3.5        -23.6       +11.2
   rme_cluster   cluster 4   -2.5        -13.6       +11.2
   rme_top       top 1d      -12.4       -165.1      +7.9
   rme_top       top 2       -22.4       -257.1      +10.0
   ============  ==========  ==========  ==========  ==========

The tool's own lines, from ``build/rme_cluster/4_place.log`` and
``build/rme_top/4_place.log``::

   worst slack max -2.51
   tns max -13.60
   Design area 12907 um^2 55% utilization.

   worst slack max -22.44
   tns max -257.08
   Design area 103687 um^2 94% utilization.

3 Paths
=======

The partition's worst path runs from ``u_lane_1/m_op[18]`` to
``u_lane_1/u_report/entry[355]`` through 26 cells in 1,057 ps, the merge,
match and report write of the M stage in one cycle. The top's worst path
runs from ``u_dispatcher/ctx_rd_valid`` to the write data of
``u_context_store/u_store_hi/u_sram`` through 21 cells in 1,050 ps, of which
about 500 ps is wire buffering along the spine. A register ahead of the
store's write data would remove it. Both levels are within the -55 ps
placement target.

4 Not checked
=============

The clock tree, routing, hold at FF and shift-mode timing were not run.
The top's utilization figure counts the four partitions as macros.
