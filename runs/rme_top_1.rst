==============================================
Top run 1: first synthesis and placement
==============================================

1 Run
=====

The first synthesis of ``rme_top`` ran through ORFS with the partition as a
black box, then the project's floorplan, grid, global placement with scan
stitching, and the repair and detailed placement. The partition stood in
as its abstract from its own placed database (``flow/abstract.tcl``).
Timing was read at SS with the function-mode constraints and ideal clocks.

2 Size
======

The top holds about three times its planned instance count. The counts
below are from the synthesis report and leave out the four partitions.

.. table:: Synthesis of the top

   ===================================  =========  =========
   Item                                 Plan       Synthesis
   ===================================  =========  =========
   Instances of the top, macros in      12,000     35,931
   Flip-flops (DFFHQNx1)                           9,785
   Buffers from mapping (BUFx2)                    2,910
   Clock gates (ICGx1)                             120
   Standard-cell area                              5,180 um2
   ===================================  =========  =========

The largest units are the dispatcher (12,848 instances, 1,610 um2), the
report arbiter (5,593, 932 um2) and the context store without its SRAMs
(7,471). With the partition at 167.2 um by 140.4 um, the die is
376.5 um wide against about 292 um square in the plan.

3 Partition views
=================

The first placement read a worst setup slack of -165 ps and a worst hold
slack of -759 ps, both at partition pins:

::

   0.0    0.0 ^ u_cluster_1/clk (rme_cluster)
  -750.1 -750.1 v u_cluster_1/l0_out_data[33] (rme_cluster)
                       -759.4   slack (VIOLATED)

The views had been written with the partition's own constraints loaded,
and ``write_timing_model`` folded the 750 ps output delay into the
clock-to-output arc. The views are now written with the clock alone, and
the same arc reads 91.7 ps at the smallest load. Derates stay with the
top, which applies them to the view's delays.

4 Figures
=========

The placed top before and after the change of views, and on the RTL of the
next synthesis (9,853 flops), is compared below.

.. table:: Placed timing of the top

   ============================  ==========  ==========  ==========  ==========
   Figure                        Old views   New views   Next RTL    Channel
   ============================  ==========  ==========  ==========  ==========
   Worst setup slack (ps)        -165.0      -27.5       -17.6       -12.4
   Total negative slack (ps)     -436.3      -194.9      -428.7      -165.1
   Worst hold slack, ideal (ps)  -759.4      +7.7        +8.8        +7.9
   SLVT instances                57          36          26          17
   Cells placed (no taps)        39,319      39,315      40,063      39,943
   ============================  ==========  ==========  ==========  ==========

The last column is the floorplan with the channel between north and south
partitions cut from 12.42 um to 11.88 um (44 rows), since the requirements
allow 12 um at most, which the project's utilization check had found
broken. The die is then 376.5 um by 292.7 um.

On the next RTL the worst path ran from the dispatcher's resume read to
the write data of a context-store SRAM, through the store's write selection
over the eight lane buffers, 20 cells and 1,046 ps against 1,028 ps
required. About 500 ps of it is spent in wire buffers between the lane
buffers along the spine and the SRAM pins. With the narrower channel the
worst paths are these:

::

   g_lane[4].spine_valid_q       -> u_report_arbiter/out_stored[35]     -12.4 ps  20 cells  1,054 ps
   u_dispatcher/ctx_rd_valid     -> u_context_store/u_store_lo/u_sram   -10.6 ps  20 cells  1,039 ps
   u_ingress/head_beat[4]        -> u_dispatcher/d_error                 -9.6 ps  21 cells  1,064 ps

Global placement reported a minimum feasible density of 0.68 in the spine
and channels against a target of 0.60, with a weighted congestion of 1.16.
The placed top is shown below, drawn by ``make images`` with its M9 straps
(spine SRAMs and cells in the middle, the channel across).

.. image:: rme_top_place.png

5 Not checked
=============

Global routing of the top, clock tree, hold at FF and the shift mode were
not run. The top's timing uses the partition's views from placement, with
ideal clocks inside the partition.
