==========================================================
IR grid 1: earlier top grids on the final layout
==========================================================

1 Run
=====

The final layouts of partition run 10 and top run 13 were copied, their
supply wiring and supply pins taken off
(``scripts/checks/grid_strip.tcl``), and the grid script of an earlier
commit run on each copy as it stood then. The base grid is commit 8eee533
at both levels, and the first local repair of the top is commit 8949c38.
``signoff run --only ir`` then judged each copy through a configuration
written from the level's own (``scripts/checks/ir_base_config.py``), with
the bump feed points that each grid script wrote, so that power,
resistances and feeds are computed as in sign-off. ``make
check-ir-combined`` builds all of this and combines the runs with the
signed-off ones at 1.25 times the virus power. The three sign-off runs
took 15 min 16 s on 4 cores in all, 220 s, 265 s and 281 s of it in the IR
solver, and the rule gave the same table in 16 min 9 s when it ran again
from the start.

The method was checked twice. The signed-off grid script run the same way
on the stripped top gave every one of its 127,610 node voltages within
1 uV of top run 13's sign-off run. The partition's grid script has one
commit (8eee533), and its copy gave the node voltages of partition run
10's sign-off run to the printed digit.

2 Result
========

Sign-off's lines for the top's base grid, from
``build/ir_base/rme_top/signoff.log``::

   FAIL  ir           0 of 2 items passed, 265 s
           fail drop/VDD: 3.8594 % (at most 1.9), 27 mV at u_cluster_2 (72.144, 256.683)
           fail drop/VSS: 3.3149 % (at most 1.9), 23.2 mV at u_cluster_1 (285.552, 78.813)

and from the combined check::

   ir_combined: rme_top 157 of 164 tiles and rails above 2.5% with the base grid 8eee533, 0 of them above 3% after repair
   ir_combined: rme_cluster 404 of 404 tiles and rails above 2.5% with the base grid 8eee533, 0 of them above 3% after repair
   ir_combined: PASS both rails within 3% of 0.7 V at 1.25 times the virus power, every region above 2.5% with the base grid within it after repair

The grids are compared in the following table. The top's figure is
sign-off's at the virus power, and the combined one adds both levels at
1.25 times it.

.. table:: Grids on the same placement

   ============  =======  ===========  ===========  ===========  ===========
   Grid          Commit   Top VDD (%)  Top VSS (%)  Combined     Tiles above
                                                    VDD/VSS (%)  2.5%
   ============  =======  ===========  ===========  ===========  ===========
   base          8eee533  3.86         3.31         5.25/4.51    242 of 242
   local repair  8949c38  3.63         3.18         4.96/4.34    227 of 242
   signed off    f94390d  1.46         1.40         2.25/2.12    0
   ============  =======  ===========  ===========  ===========  ===========

The combined figures of the signed-off grid are 0.02 points below those
recorded for top run 13 (2.27% VDD), because the partition's own IR run
was repeated with its own bench since then (0.344% VDD). The region
table with every tile is ``runs/ir_regions.csv``, a copy of
``build/checks/ir_regions.csv`` from this run, and its summary and the
maps are in the specification's power section.

3 Cause and decision
====================

Every tile that holds a node is above 2.5% with the base grid, so the
regions are not local. Over the partitions, 78% of the die, the drop is
the top's drop at each copy's supply pins (3.13% to 3.86%) with the
partition's own 0.34% at most added, and no unit stands out by more than
0.5 points inside a copy. The local repair lowered the spine tiles by 0.3
to 1.4 points (0.8 in the median) but the partition pins by only 0.1 to
0.2 points, since the partitions' current crosses the M8 and M9 mesh to
the bumps wherever the partitions are. With 1.6 um straps at 14.4 um,
one strap of each rail lies under a bump pad, and the drop at the
partitions came mostly from that strap (top run 6). The die-wide grid of commit f94390d
therefore stays as it is, and no change to ``flow/rme_top.pdn.tcl`` is
proposed.

4 Clock buffers
===============

Clock cells draw 11.1 mW of the 271.5 mW (2.15 mW in each partition and
2.53 mW in the top), and at most 0.24 mW in one listed tile. A probe on
the base grid with no current in any clock cell and the partition's power
less its clock cells' read 25.9 mV (3.70%) on VDD at ``u_cluster_2``,
against 27.0 mV, so no spreading of clock buffers could clear the
regions, and with the signed-off grid there is nothing left to clear. The
trees were not changed.

5 Probes
========

Two probes used ``analyze_power_grid`` in sessions of their own outside
the repository, with sign-off's powers from its ``power/instances.tsv``,
its sheet and via resistances and its feed points. They are not checks,
and their script is not committed.

.. table:: Probes on the top, VDD at the virus power

   =========================================  ==========  ===========  ==================
   Case                                       Base (%)    Signed off   Partition pins,
                                                          (%)          base (%)
   =========================================  ==========  ===========  ==================
   as sign-off (checked against it)           3.86        1.46         3.43 to 3.86
   partition current on 1,620 strap pieces    3.19        0.88         1.89 to 2.60
   no current in clock cells                  3.70        not run      3.29 to 3.70
   feed squares 2 um on the 1.6 um straps     2.92        not run      2.85 to 2.92
   =========================================  ==========  ===========  ==================

The solver puts a block's current on the middle of each pin shape, so the
top's IR run feeds each partition down its center line and its two edges.
In top run 13's sign-off run, the largest M8 segment currents (3.1 to 3.7
mA) cross the center line of the west copies at x = 71 to 77 um. With the
current spread over pieces of every M6 strap, the base grid still reads
1.89% to 2.60% at the partition pins and 3.19% at the report-queue SRAM,
which with the partition's own drop is 2.8% to 3.7% at 1.25 times the
power, so the regions would still cover every partition and the spine. The
signed-off grid's sign-off figure at the partition pins (1.26% to 1.46%)
is about 0.9 points above its spread figure. Sign-off sizes each feed to
the strap's width, and the base grid's figure falls from 3.86% to 2.92%
when the feeds are 2 um squares, so that figure depends on the bump model
as much as on the mesh.

6 Not checked, and weaknesses
=============================

- Sign-off's top IR feeds each partition along its center line, so its
  figures at the partition pins are higher than a spread load gives
  (section 5). A local repair over those lines would satisfy that model
  without clearing the real drop, and none was tried.
- Each bump is three squares per strap under its pad, not a pad and its
  via array, and the base grid's figure moves by about 0.9 points with
  the square size.
- The combined check takes a copy's worst pin node for every node of the
  copy, so a partition tile's figure is an upper bound, and the drop
  under an SRAM is seen only at its pin nodes: 64 tiles, most of them
  under the SRAM walls, have no node.
- The local repair is commit 8949c38 as a whole, with its M9 and M8
  repair straps, which the signed-off grid does not have. The signed-off
  grid's M7 and M5 sets were not analysed without the die-wide straps,
  so the table's kind of change for the spine and channels rests on the
  local repair's figures.
- The unit of a tile is the one with the most cell area in it, and cells
  that repair added at the top level have no hierarchy, so 14 top tiles
  read as fill and taps.
- The figures are from partition run 10 and top run 13. The rebuild of
  the closure will renew them, and ``make check-ir-combined`` then takes
  about 15 minutes more for the three sign-off runs on the copies.
