=================================================
Top IR run 1: static drop of the floorplan grid
=================================================

1 Run
=====

``make rme_top-ir-floorplan FLOW_THREADS=4`` ran ``flow/ir_floorplan.tcl`` on
``build/rme_top/3_pdn.odb``, the top floorplan with its M1 to M9 grid and no
standard cell placed, with the partition's unplaced database for its cell
area and SRAM wall. The solver is OpenROAD's own ``analyze_power_grid``, once
for each rail. No resistive estimate of our own was needed. The stage took
31 s on 4 threads, and every digest above it was unchanged.

The supply is 0.63 V, the SS corner, and the same power is drawn at it, so
the current is 397 mA for each rail. M1 to M7 and the vias take the
platform's ``set_layer_rc`` figures, and M8 and M9 take 8.4e-3 and 8.9e-3,
which the solver turns into 0.336 and 0.356 ohm a square (a 0.456 um piece
of a 1.6 um M9 strap reads 0.1015 ohm). The sources are the 117 points of
``bumps.txt``, 60 on VDD and 57 on VSS, each a pin box 1.6 um wide and a third
of the 16 um pad long on its M9 strap. The floorplan has 7 by 5 bumps (18 VDD,
17 VSS) on the 375.6 um by 292.7 um die.

2 Power map
===========

The map is an estimate of the virus power, 250 mW in all. The SRAMs draw the
specification's figures, read every cycle, and the remaining 134 mW is spread
in proportion to the cell area of the unplaced netlists (taps left out). The
loads are given in the following table.

.. table:: Estimated virus power

   ============================  =====  ========  ============================
   Load                          Count  mW each   Where the current enters
   ============================  =====  ========  ============================
   partition SRAMs               4      26.00     pieces of the M6 pins, wall
   partition logic (5,773 um2)   4      27.26     pieces of the M6 pins, logic
   ``fakeram_256x128``           2      5.00      macro M4 pins
   ``fakeram7_128x64``           1      2.00      macro M4 pins
   spine logic (5,287 um2)       4,045  0.0062    placed tap cells (M1)
   ============================  =====  ========  ============================

``analyze_power_grid`` takes a set power for each placed instance, so nothing
new was placed. The solver puts a macro's current on one node for each pin
shape, at the middle of the shape. With the abstract's full-width M6 straps
that fed each partition down its center line alone, and an early trial without
the spine logic read 3.08% on VDD that way. In the analysis session only, 0.2 um pieces were
added to every supply strap of the abstract, at 4.18 um over the SRAM wall
(west of 70.85 um in the partition's own frame) and 5.4 um over the logic,
so that the node density follows the two power densities (1,820 pieces). The
database is not written back. The spine logic sits on the tap cells, which
stand every 25 um along each row of the spine and the channels.

3 Result
========

The solver's own lines, from ``build/rme_top/ir_floorplan.log``:

::

   Net              : VDD
   Total power      : 2.50e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 1.67e-02 V
   Percentage drop  : 2.65 %
   Net              : VSS
   Total power      : 2.50e-01 W
   Worstcase voltage: 1.71e-02 V
   Percentage drop  : 2.71 %

The worst drop per rail is compared with the top's share in the following
table. The TT column is the same power at 0.7 V, which lowers the share by
(0.63/0.7) squared.

.. table:: Worst drop per rail

   ====  =======  =========  ==========  =======  =========  ============================
   Rail  mV (SS)  % of 0.63  % at 1.25x  % at TT  Top share  Worst node
   ====  =======  =========  ==========  =======  =========  ============================
   VDD   16.69    2.65       3.31        2.15     1.90       spine row end (177.6, 46.7)
   VSS   17.06    2.71       3.39        2.19     1.90       spine row end (177.6, 197.6)
   ====  =======  =========  ==========  =======  =========  ============================

Both rails miss the top's 1.9% share by about 0.8 points, and the combined
figure at 1.25 times the power (with the partition's 0.5%) is about 4.0%
against the 3% limit. The worst nodes are row ends in the spine, west of the
SRAM column, about 50 um from the nearest bump of their rail. The spine's
figures are at the tap cells' M1 pins, so they hold the spine's own M1 to M6
drop, while a partition's figure is at its M6 pins, which is where the top's
share ends.

The report lists every region whose drop, with the partition's 0.5% added
and at 1.25 times the power, is over 2.5%. The regions over it are given in
the following table, as drop at the virus power and SS.

.. table:: Regions over 2.5% combined

   =======================================  ===========  ===========  ============
   Region                                   VDD %        VSS %        Combined %
   =======================================  ===========  ===========  ============
   spine, every 50 um band                  2.52 - 2.65  2.18 - 2.71  3.35 - 4.01
   ``u_report_queue/u_queue/u_sram``        2.23         1.40         3.41 (VDD)
   ``u_context_store/u_store_hi/u_sram``    1.79         1.89         2.98 (VSS)
   ``u_context_store/u_store_lo/u_sram``    1.79         1.77         2.86 (VDD)
   channel east                             1.78         2.27         3.46 (VSS)
   ``u_cluster_3``                          1.48         1.67         2.72 (VSS)
   ``u_cluster_1``                          1.47         1.65         2.68 (VSS)
   =======================================  ===========  ===========  ============

``u_cluster_0`` and ``u_cluster_2`` read 1.27% to 1.31% (2.21% to 2.26%
combined) and the west channel 1.39% to 1.47%.

4 Estimates and omissions
=========================

The following are estimates or are left out, and each one moves the figures:

- The power map is an estimate, with logic power in proportion to
  unplaced cell area. Clock tree, repair buffers and the placed spread of the
  spine logic are not in it.
- The solver's split of a macro's current over its pin shapes is taken to be
  even. The partition's original full-width straps and their two end shapes
  keep a node each, so about 8% of its current still enters at its center
  line and its two edges.
- A partition's drop is read at its M6 pins, one figure an instance, and its
  own drop from M6 to the cells (0.5% in the budget) is not analysed here.
  The SRAMs inside a partition are not resolved within its wall.
- Sign-off takes 0.401 ohm a square for M8 and M9, 13% above the figures used
  here, so the part of the drop in those layers will read higher there.
- The bump plan is 7 by 5 on this die, not the 6 by 6 of the plan, and the
  die is 0.110 mm2, so the mean density is 2.3 W/mm2.
- Current density is not judged (ASAP7 has no limits). The segment currents
  are in ``build/rme_top/ir_floorplan_VDD.current.csv`` and its VSS twin.

5 Open
======

The top grid, sized to 11% of M8 and M9 for each rail, does not meet the
top's 1.9% share on this floorplan, so the local repair of the plan (extra
M8 and M9 straps and vias) is needed in the spine before placement, and a
second run of this stage judges it.
