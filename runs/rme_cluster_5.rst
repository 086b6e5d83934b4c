===========================================================
Partition run 5: detailed route, GDS and the first sign-off
===========================================================

1 Route
=======

The partition of run 4 was routed in detail on M2 to M6 (``make
rme_cluster-route``, 8 threads). The router took 64 iterations and about
an hour, and left 2 violations:

::

   [INFO DRT-0199]   Number of violations = 16952.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 3134.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 2347.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 2.        (iterations 57 to 64)
   Total wire length = 361428 um.

Fill then used the SLVT decap and fillers as well as the LVT ones, because
the placer refused a gap beside an SLVT cell (DPL-0050) with LVT fill
alone. The GDS was streamed by KLayout with the fakeram cells left empty,
as the kit ships no layout for them.

2 Sign-off
==========

``signoff run signoff/rme_cluster.toml`` ran in full on that layout (23 min
48 s at 6 jobs). It ended in SIGNOFF FAIL, with 19 checks passed. The
figures and failures are listed below.

.. table:: Partition sign-off, first full run

   ==========================  ===============================  ===================================
   Figure                      Result                           Limit or note
   ==========================  ===============================  ===================================
   Setup slack, func, SS       -4.2 ps (3 of 15,608 endpoints)  0
   Hold slack, worst corner    +1.2 ps (FF)                     0
   Clock latency, SS           268 ps                           300 ps (the specification's)
   Clock skew                  74 ps
   Port skew                   30 ps
   Placed cells                50,153                           size check passed
   Utilization                 57.1%
   Power, virus window         59.6 mW (46.5 mW in SRAMs)
   Static IR, VSS              0.748% (5.24 mV)                 0.5%
   Router violations           2 (M6 shorts)                    0
   DRC, judged rules           4 (M6.S.1)                       0
   Mutants (partition draw)    20 of 30                         26 of 30
   Coverage                    100% lines, 98.5% branches       90%
   ==========================  ===============================  ===================================

The failures have these causes:

- lvs, routing, drc: four output pins on M6 (``l1_out_data[6]``, ``[60]``,
  ``[61]`` and ``[63]``) lie on the ends of a VDD and a VSS strap, which
  run to the die edge on the same layer. The pin placement of the
  floorplan does not see the straps, which are built later.
- electrical: one hold cell (``u_lane_0/u_class/hold3704``) drives a net
  with a slew of 394 ps against 320 ps.
- slack: three paths miss setup by up to 4.2 ps at SS.
- ir: the worst VSS node is the SRAM clock buffer ``clkbuf_sram_3`` at
  (66.8, 160.4) um, in the top row beside the wall, where the partition's
  first and last rows have no rail of their own.
- gatesim: every gate-level run stops at its first clock edge on an
  assertion of ``rme_dispatcher`` (line 724). The RTL's concurrent
  assertions are armed from time zero, and the synchronized reset only
  comes two cycles after the raw one, so from a start of all ones a check
  fires before any reset. Arming the checks at the first reset changes the
  synthesized netlist (130 cells fewer), so it waits for the next rebuild
  of both levels.
- mutants: the sign-off draw for the partition differs from the top's, and
  10 of its 30 survive.
- record: no ``runs/signoff.csv`` existed yet.

3 ECO
=====

A scripted ECO stage (``flow/eco.tcl``) runs on the routed database before
fill. It cuts a supply strap back to 0.5 um short of any signal pin that
it covers, which removes the four shorts and needs no new wires.

A first version also gave each endpoint that missed hold by the flow's own
timing of the extracted wires (12 scan inputs, down to -12.5 ps at FF) an
HB1 delay cell on its own load pin, since ``repair_timing -hold`` times on
its own wire estimates and left them all. Its incremental detailed route
was stopped once by the kernel's out-of-memory killer (20 GB, beside other
runs), and crashed on the second try (``checkConnectivity break`` on
``cfg_data[15]``, then a segmentation fault). Sign-off's own timing of the
same layout found hold met at every corner (+1.2 ps at FF), so the cells
were left out and the stage now changes no cell.

A second fault came from the same stage. It extracted parasitics before it
wrote the database, which drops the router's patches, and the next
sign-off run found 5,237 routing markers where the first had found 2. The
stage now reads the routed database, cuts the straps and writes it, with
no extraction.

4 Second sign-off
=================

The full run was repeated on the layout with the strap cuts (``signoff run
signoff/rme_cluster.toml -j 7 --record``, 16 min 28 s), which also wrote
``runs/signoff.csv``. It ended in SIGNOFF OPEN: 22 checks pass, and the
five that fail are all on the pending list.

.. table:: Partition sign-off, second full run

   =====================  =====================================  ========
   Check                  Result                                 Verdict
   =====================  =====================================  ========
   lvs, routing, drc      no short, no router marker, no judged  PASS
                          DRC marker
   grid, placement, size  50,153 placed cells, 57.1%             PASS
   clocks                 latency 268 ps at SS, skew 74 ps       PASS
   slack                  setup -4.2 ps at SS (3 endpoints),     open
                          hold +1.2 ps at FF
   electrical             one slew of 394 ps against 320 ps      open
   ir                     VSS 0.748% against 0.5%                open
   gatesim                assertion armed before reset           open
   mutants                24 of 30 (partition draw)              open
   =====================  =====================================  ========

This run read the bench as it stood in the working tree, where tests for
the partition's mutant survivors were being added and were not yet
committed. Its bench, coverage and mutant figures therefore belong to that
bench, and the layout, timing, power and IR figures do not depend on it.
The project's own clock-tree script reads the partition's tree at 201.6 to
287.7 ps from its ``clk`` pin (SS, nominal, 7,444 sinks), and the scan
shift simulation passes through all eight chains (1,186 shift cycles).
