====================================================================
Partition run 4: taller outline, clock tree and SRAM clock buffers
====================================================================

1 Outline
=========

The top was 375.6 um by 292.7 um (ratio 1.28), because two partitions of
166.75 um sit side by side across the spine while two of 140.4 um sit
above each other across the channel. The partition's height is now chosen
so that both sums are equal (specification, section 7.2), which gives
162.0 um by 144.72 um at the same 54% starting utilization and a top of
331.56 um by 335.88 um (ratio 1.01). The SRAM wall went from four columns
to three, with the two byte-class tables side by side in the outer column,
so the wall is 62.2 um deep instead of 74.9 um.

The same run removed the tie and buffer that held each ``test_so`` net
low after the port had been moved to the chain end. The net kept the
port's name, so the written netlist gave each scan output two drivers.

.. table:: Placement before and after the new outline

   =========================  ===================  ===================
   Figure                     Run 3 (166.75 wide)  Run 4 (144.72 wide)
   =========================  ===================  ===================
   Placed cells               45,341               46,523
   Worst setup slack          -3.5 ps              -2.4 ps
   Total negative slack       -23.6 ps             -25.3 ps
   Worst hold (ideal clocks)  +11.2 ps             +11.0 ps
   Global-route overflow      0                    0
   M6 use at global route     15.9%                12.8%
   =========================  ===================  ===================

2 Clock tree
============

The first tree (``flow/cts.tcl``, stock builder with BUFx4 to BUFx12 and
clock wires estimated on M5) hung each SRAM on the leaf net whose buffer
lay nearest its clock pin, since the SRAM clock pins must be on the
register tree. The leaves of the ungated tree are sparse near the wall, so
those wires were 15 to 70 um long and the SRAMs were clocked 60 to 80 ps
after the registers (357 to 423 ps against 247 to 348 ps at SS, nominal).
Hold repair then inserted 9,629 buffers at 4,767 endpoints.

A hold breakdown of the tree before repair (fast corner, variant C below)
showed where the repair went:

.. table:: Hold misses before repair, fast corner

   =============================  =========  ============  ==========
   Start to end                   Endpoints  Sum (ns)      Worst (ps)
   =============================  =========  ============  ==========
   register to SRAM input         645        -42.1         -93.8
   input port to register         202        -11.0         -72.5
   register to register           424        -5.0          -76.2
   register to slot buffer        437        -3.4          -28.3
   register to report buffer      229        -1.8          -57.4
   =============================  =========  ============  ==========

Each SRAM now gets a BUFx4 of its own beside its clock pin, driven from the
register tree's root net ``clk_regs``, so that it is clocked a little
ahead of the registers that feed its 50 ps hold window. Two things from
the closing notes were also taken up. The views are read ahead of the
database, so that the builder finds layouts for its dummy loads
(CTS-0118 stopped it before), and hold repair may use the HB delay cells,
which the ban on fractional drives had barred. The hold margin is 5 ps.

.. table:: Tree variants, SS setup and repair counts

   =========================================  ==========  ===========  ==========  ============
   Variant                                    Hold ends   Hold cells   Cells       Setup after
   =========================================  ==========  ===========  ==========  ============
   A: SRAM on nearest leaf net                4,767       9,629        56,900 est  +1.6 ps
   B: SRAM on the builder's macro tree        4,530       6,695        n/a         n/a
   C: SRAM buffer one level above the leaf    4,774       8,121        n/a         +2.2 ps
   C3: SRAM buffer on ``clk_regs``            2,382       4,186        52,426      -11.1 ps (GRT)
   HB: C3 with HB delay cells (adopted)       2,382       2,433        50,153      -5.9 ps (GRT)
   =========================================  ==========  ===========  ==========  ============

Variants B and C ran in build folders of their own and were not carried
further, so their later figures are not known. Two more trials, the
builder's ``-balance_levels`` and every clock gate upsized to ICGx4, left
the clock-gate arrivals spread over about 105 ps (167 to 274 ps) and were
dropped.

The adopted tree has the gated registers at 237 to 314 ps and the ungated
ones at 271 to 303 ps (variant C, nominal SS with placement wires). The
clock gates themselves are spread from 140 to 243 ps, and that spread,
not the SRAMs, now sets the skew.

3 Global route
==============

With the adopted tree the global route found no overflow, and repair on
its parasitics left -5.87 ps of worst setup slack (-11.28 ps in all),
+0.50 ps of hold, and 447 more hold cells:

::

   global_route: after repair
   worst slack max -5.87
   tns max -11.28
   worst slack min 0.50
   M6              431172         55200           12.80%             0 /  0 /  0
   Total          2338187        614079           26.26%             0 /  0 /  0

4 Open
======

The partition has 50,153 cells after global route, 153 over the ceiling
of 50,000 that the limits set. 2,383 of them are hold cells and 722 clock
buffers. The gated registers reach 314 ps, over the 300 ps target of the
partition tree, and the clock gates' spread leaves about 80 ps of skew
among the registers. Both wait for a tree that balances the gates.
