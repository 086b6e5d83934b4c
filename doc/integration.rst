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

6.1 Views
---------

``make handoff`` builds the views of both levels into ``build/handoff``
from their final layouts, and then reads them back (section 6.3). The
figures in this section are from top run 13 with partition run 10. The
views are listed below.

.. table:: Hand-off views

   ==========================================  ==============================================================
   File                                        Contents
   ==========================================  ==============================================================
   ``rme_top.gds``                             layout of the top with the four partition copies merged, the
                                               file that the top's sign-off configuration names
   ``rme_top.lef``, ``rme_cluster.lef``        abstract of each level, written at the slow corner
   ``rme_top_slow.lib`` and so on              timing model of each level at the slow, typical and fast
                                               corner, each written in a session with that corner alone
   ``rme_top.v``, ``rme_cluster.v``            final netlist of each level, without taps, fill and decap
   ``rme_top.spef``, ``rme_cluster.spef``      extracted parasitics of each level, one set for every corner
                                               (ASAP7 has one set of extraction rules)
   ``rme_top.func.sdc`` and so on              constraints of each level in the ``func`` and ``shift``
                                               modes, as sign-off reads them (section 6.2)
   ==========================================  ==============================================================

The timing models are written from the clocks alone, with propagated
clocks on the extracted wires and the test inputs held at 0. They carry
no port delay, driving cell, uncertainty or derate, so the user applies
its own. The partition's views are needed to read the top's netlist, in
which each copy is an instance of ``rme_cluster``. The partition's
parasitics are read once for every copy, under the copy's instance path.

6.2 Constraints
---------------

Each mode's constraints of a level are written by the timer
(``flow/handoff_sdc.tcl``) after it has read the files that the level's
sign-off configuration names for that mode, in the same order, on the
routed level with its parasitics. For the top these are the mode's own
file and ``flow/rme_top.limits.sdc``, which holds the slew limit on every
pin. Port budgets count from the mean clock arrival at the registers, so
the written file names, for each clock, the register clock pin whose
arrival the slow corner finds nearest to that mean as the reference pin
of every port delay. The files need nothing from the sign-off command.
Times are in ps and capacitances in fF, the units of the kit's Liberty.

Note the following limits of these files:

* Sign-off picks the reference pins again at each corner. At the fast
  corner of top run 13 it names other registers for both clocks of the
  top's function mode than the slow corner does.
* The top's constraints derate the top's own macros by 10%. In a flat run
  with them, the partition's ``fakeram7_256x32`` and ``fakeram_256x64``
  get the 5% derate of every cell. The project's flat timing check reads
  the flow's own files, which derate every macro that is loaded.

6.3 Reading back
----------------

The last step of ``make handoff`` is ``scripts/checks/handoff_views.tcl``.
It fails if a view is missing or empty, if the GDS differs from the file
that the top's sign-off configuration names (by its sha256), or if a
Liberty view does not carry its corner's nominal conditions or its delays
do not fall from slow to fast. Each level is then read in a fresh
OpenROAD session for each mode, with the LEF, the Liberty at all three
corners, the netlist, the parasitics and the constraints, and the top
takes the partition copies as their abstract, as its sign-off does. A
session fails on any warning or error, on a driver without parasitics and
on pins that differ between LEF, Liberty and netlist. The flat design,
with both netlists and every copy's parasitics, is read in OpenSTA by the
flat timing check and by the port timing of section 6.4, because
OpenROAD's hierarchical link left 1,587 partition drivers without
parasitics. ``make check-handoff-views-selftest`` runs the script on a
copy of the views with five faults and requires each to be reported.

The sessions time each level with its views, which gives the worst slack
below in function mode. The sign-off figures are those of top run 13
(runs: top 13a) and partition run 10 (runs: cluster 25).

.. table:: Function-mode slack of the views read back, against sign-off (ps)

   ===========  ==================  =======  =======  =======
   Level        Source              Setup    Hold     Hold
                                    SS       SS       FF
   ===========  ==================  =======  =======  =======
   rme_top      hand-off views      10.9     8.3      2.8
   rme_top      sign-off            10.9     8.3      4.9
   rme_cluster  hand-off views      6.5      13.8     0.7
   rme_cluster  sign-off            6.5      13.8     1.9
   ===========  ==================  =======  =======  =======

At SS the views give sign-off's figures. At FF hold reads up to 2.1 ps
lower, and at TT up to 0.8 ps lower. With the reference pins that the
fast corner picks, the top's hold at FF still reads 2.8 ps, so the
difference does not come from those pins. Sign-off extracts parasitics
of its own, and the cause has not been traced further. Only the sign-off
figures count.

6.4 Port timing
---------------

The table below gives, for each port group of ``rme_top``, the timing
that the top's Liberty model shows at each corner, beside the same
figures of the flat routed design (both netlists with their parasitics,
timed in OpenSTA one corner a session). Both are timed as the model was
written, with the clocks ideal at their pins, ideal input edges, no
uncertainty or derate and 10 fF on every output. Input setup and hold
give the window around the clock edge at the block's pin in which an
input must be stable, and a negative setup lets the input change after
that edge. The outputs give their latest and earliest change after the
edge. Each figure is the worst over the group's ports. The table is
written by ``scripts/checks/port_timing.tcl`` (``make
handoff-port-timing``) into ``build/port_timing/port_timing.rst``.

.. table:: Port timing of the Liberty model and the flat layout

   ============================  ================  =======  =======  =======  =======  =======  =======
   Ports (clock)                 Figure (ps)       SS lib   SS flat  TT lib   TT flat  FF lib   FF flat
   ============================  ================  =======  =======  =======  =======  =======  =======
   ingress (clk)                 input setup       -104.4   -104.4   -120.6   -120.6   -122.9   -122.9
   ingress (clk)                 input hold        348.7    348.7    267.1    267.1    225.1    225.1
   ingress (clk)                 output, latest    908.0    910.2    695.7    697.8    569.8    571.9
   ingress (clk)                 output, earliest  896.6    657.0    688.4    488.1    563.7    386.5
   reports (clk)                 input setup       -15.2    -15.2    -36.1    -36.1    -43.5    -43.5
   reports (clk)                 input hold        285.4    285.4    225.4    225.4    191.9    191.9
   reports (clk)                 output, latest    962.1    964.1    724.8    726.6    587.0    588.8
   reports (clk)                 output, earliest  652.5    634.2    490.7    478.3    396.7    387.7
   APB (pclk)                    input setup       109.3    109.3    75.8     75.8     56.9     56.9
   APB (pclk)                    input hold        51.8     51.8     40.3     40.3     37.3     37.3
   APB (pclk)                    output, latest    274.6    275.8    195.5    196.7    151.7    152.7
   APB (pclk)                    output, earliest  235.0    227.4    170.2    164.6    131.8    128.0
   test chains 0 to 8 (clk)      input setup       -225.4   -225.4   -164.6   -164.6   -126.0   -126.0
   test chains 0 to 8 (clk)      input hold        355.6    355.6    273.5    273.5    225.8    225.8
   test chains 0 to 8 (clk)      output, latest    786.2    790.5    586.2    589.9    476.6    479.9
   test chains 0 to 8 (clk)      output, earliest  666.2    647.6    505.6    492.4    411.7    401.9
   test chain 9 (pclk)           input setup       7.2      7.2      -1.5     -1.5     -5.2     -5.2
   test chain 9 (pclk)           input hold        32.9     32.9     27.6     27.6     26.3     26.3
   test chain 9 (pclk)           output, latest    261.7    262.2    185.2    185.7    141.6    142.1
   test chain 9 (pclk)           output, earliest  258.2    250.2    183.8    178.6    141.0    137.4
   ============================  ================  =======  =======  =======  =======  =======  =======

The input figures of the model and the flat design agree to 0.1 ps. The
model's latest output change is up to 4.3 ps early (test chains 0 to 8 at
SS). The model holds one delay for each output arc, which follows the
latest path, so its earliest output change is far too late where a port
is also reached by a shorter path: 239.6 ps at SS for ``s_axis_tready``.
The hold of a receiving register must therefore be checked against the
flat figures of this table, or against the netlist and parasitics.

6.5 Rebuilding
--------------

The commands below rebuild the views and their tables.

.. table:: Hand-off commands

   =====================================  ====================================================
   Command                                Result
   =====================================  ====================================================
   ``make handoff``                       every stage that is out of date, then the views,
                                          read back at the end
   ``make handoff-views``                 the views from the final files as they stand,
                                          without the stage digests, read back at the end
   ``make check-handoff-views-selftest``  the read-back on five faulty views, which must
                                          fail with each fault
   ``make handoff-port-timing``           the port timing table of section 6.4
   =====================================  ====================================================
