==============================
kamacite-rme integration notes
==============================

1 Block
=======

kamacite-rme is delivered as one hard block, ``rme_top``, of 357.696 um by
335.88 um (top runs 7 and 8), with four copies of the partition ``rme_cluster`` inside it. The
ports and registers are given in the interface specification. This version
of the notes covers the first full pass of the layout, which is not signed
off. The open items are listed in the README and the sign-off pending list.

2 Clocks and resets
===================

``clk`` must reach the block's clock pin with the insertion delay of the
packet buffer and queue manager, because the block's own tree is built to
at most 595 ps from that pin to every flip-flop and SRAM. ``pclk`` is
asynchronous to ``clk``. Both resets may be driven asynchronously, and each
must be held for the minimum length given in the specification, section
2.3, with both clocks running.

3 Ingress and reports
=====================

The packet buffer must interleave beats of different flows as the interface
specification, section 3.3, describes, or the scan rate falls far below 8
bytes per cycle. The queue manager must accept reports at the average rate
of the rule set. The block stops scanning, without loss, while
``m_axis_tready`` is low.

Input delays are budgeted at 450 ps for the ingress and output delays at
500 ps for the reports, both counted from the mean clock arrival at the
port registers. APB ports are budgeted at 4.5 ns against ``pclk``.

4 Pins and floorplan
====================

Ingress pins are on the west edge and report pins on the east edge, all on
M4 and within the 11.88 um channel between the partitions. APB, clock,
reset and test pins are on the south edge, on M5 and M7. Signals route on M1 to M7
inside the block. The block's power grid ends on M8 and M9 straps, which
the bumps feed on a 50 um pitch over the whole block.

5 Test
======

The block has ten scan chains (interface specification, section 8). Every
SRAM chip enable is held low while ``test_se`` is 1, and every clock gate is
open.

6 Hand-off views
================

``make handoff`` builds the views listed below into ``build/handoff``.

.. table:: Hand-off views

   ============  ====================================================
   View          Source
   ============  ====================================================
   GDS           the routed database of each level
   LEF           the abstract of ``rme_top`` and of ``rme_cluster``
   Liberty       one corner a session, from an SDC without a driving cell
   netlist       the final netlist of each level
   SPEF          the extracted parasitics of each level (ASAP7 has one
                 set of extraction rules for every corner)
   SDC           the function-mode constraints of the top as the flow
                 read them
   ============  ====================================================
