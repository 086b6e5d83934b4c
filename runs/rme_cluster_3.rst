=====================================================
Partition run 3: scan enable buffering, global route
=====================================================

1 Cause
=======

After run 2 the electrical report of the placed partition held 7,546
lines, all on one net. The scan enable ``test_se`` reached 7,436 scan
flops, 82 clock gates and 8 SRAM wrappers as a single unbuffered net:

::

   u_lane_0/u_slot_buffer/g_slot[2].g_entry[2].stored[69]$_DFF_P_/SE  320.00 34001.04 -33681.04 (VIOLATED)

The function-mode constraints hold ``test_se`` at 0 by case analysis, and
``repair_design`` leaves a net alone when case analysis makes it constant.

2 Fix
=====

``flow/place.tcl`` removes the case analysis on ``test_mode`` and
``test_se`` for ``repair_design`` and sets it again before the setup
repair. The run used the RTL of this run's synthesis (45,375 instances,
7,436 flops), and was then carried through a global route
(``flow/global_route.tcl``) to read the congestion over the SRAM wall.

3 Figures
=========

The placed partition before and after the fix, and after global routing,
is compared below.

.. table:: Run 3

   ===============================  ==============  ===============  ==============
   Figure                           Before fix      After fix        Global route
   ===============================  ==============  ===============  ==============
   Slew, capacitance, fanout lines  7,546           0
   Worst setup slack                -3.5 ps         -3.5 ps          -49.5 ps
   Total negative slack             -24.8 ps        -23.6 ps         -13.86 ns
   Worst hold slack (ideal clocks)  +11.2 ps        +11.2 ps         +11.7 ps
   SLVT instances                   1               1
   Cell and macro area              12,796 um2      12,919 um2
   Routing overflow                                                  0
   ===============================  ==============  ===============  ==============

Global routing found no overflow on any layer. M6, which carries the outer
columns' signals across the wall, is used to 15.9% and M4 to 27.0%:

::

   M4              507716        136848           26.95%             0 /  0 /  0
   M5              562502         40849            7.26%             0 /  0 /  0
   M6              433328         68847           15.89%             0 /  0 /  0
   Total          2344169        584420           24.93%             0 /  0 /  0

The placed partition is shown below, drawn by ``make images`` (SRAM wall on
the west edge, M5 and M6 straps, cells in the logic area).

.. image:: rme_cluster_place.png

4 Open
======

With wire parasitics from the global route the worst slack falls to
-49.5 ps, still inside the placement target of -55 ps but with 13.9 ns of
total negative slack, so the stages after the clock tree need a setup
repair on global-route parasitics. The die is 167.2 um wide, against
about 125 um in the plan, and the floorplan check fails on it. Clock tree,
hold at FF and detailed routing were not run.
