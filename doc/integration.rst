==============================
kamacite-rme integration notes
==============================

1 Block
=======

1.1 Outline and floorplan
-------------------------

kamacite-rme is delivered as one hard block, ``rme_top``, with four copies
of the partition ``rme_cluster`` inside it in a two-by-two array around a
central spine. The spine holds the shared logic and three SRAMs (the two
context-store SRAMs north and south of the die centre and the report-queue
SRAM at the centre). The ports, registers and word formats are given in the
interface specification, and the floorplan in the specification, section 7.
The figures in these notes are from partition run 12 and top run 17, of
the RTL with the report-buffer and command-spacing repairs, which the
sign-off command passes at both levels, except those of the clock tree
in section 2.1, which are from partition run 13 and top run 18. These two
runs are the same layouts with more clock cells swapped to their SLVT
twins (no wire changed); their other figures were not read again for
these notes. The README lists what is still open.

The floorplan of top run 17 is shown below. The partitions are drawn as
their abstracts (green) and the SRAMs in yellow. The nets of the west,
east and south pins are drawn in colour, and the power grid and every
other net are hidden.

.. image:: ../runs/rme_top_final.png
   :width: 640

1.2 Pins
--------

.. include:: integration_pins.rst

The table is written by ``scripts/pin_table.tcl`` from the block terminals
of the top's final database::

   PIN_DB=build/rme_top/6_final.odb PIN_TABLE=doc/integration_pins.rst \
     openroad -no_init -exit scripts/pin_table.tcl

Every signal pin is 24 nm wide and 84 nm deep on a routing track. The
ingress pins lie in the 11.88 um channel between ``u_cluster_0`` and
``u_cluster_2`` and the report pins in the channel on the east side, both
on M4. The south pins are on M5 under the spine, with ``clk`` and the scan
inputs at its west side and the APB, reset and scan output pins near its
middle.

2 Clocks and resets
===================

2.1 Core clock
--------------

``clk`` is the 900 MHz core clock (1.111 ns). The block's tree runs from the
``clk`` pin through the top's tree to the partition pins and on through
each partition's tree to every flip-flop and SRAM. The insertion delay to
publish is listed below, read on the extracted wires of top run 18 with
partition run 13 by the project's clock-tree check (``make
check-clock-tree``). The latest sink is the insertion delay, and the
earliest sink is the latest less the skew. The derated figures take the
5% early and late derates of sign-off.

.. table:: Insertion delay from the ``clk`` pin to every flip-flop and SRAM (39,981 sinks; top run 18 with partition run 13)

   ======  ===============  =============  ===============  =============
   Corner  Latest, nominal  Skew, nominal  Latest, derated  Skew, derated
   ======  ===============  =============  ===============  =============
   SS      511.7 ps         56.5 ps        537.2 ps         104.8 ps
   TT      405.5 ps         58.1 ps        425.8 ps         95.8 ps
   FF      344.0 ps         62.4 ps        361.2 ps         93.7 ps
   ======  ===============  =============  ===============  =============

The limit is 595 ps of insertion and 100 ps of skew at every corner. The
skew at SS misses it by 4.8 ps (README, section State). The
chip's tree balances the packet buffer and the queue manager against this
latency.
Inside the block, the top's tree reaches the four partition pins at 211.1
to 214.3 ps at SS (nominal), and each partition's tree reaches its sinks
at 265.6 to 293.9 ps from its own pin, inside its budget of 300 ps.

The port budgets of section 3.1 count from the mean clock arrival at the
port registers. Sign-off of top run 17 gives that arrival and the spread
of the 460 core-domain port registers about it, listed below.

.. table:: Core-domain port registers (sign-off of top run 17)

   ======  ============  ===============================
   Corner  Mean arrival  Largest distance from the mean
   ======  ============  ===============================
   SS      505.4 ps      17.7 ps
   TT      381.3 ps      12.4 ps
   FF      309.3 ps      9.6 ps
   ======  ============  ===============================

2.2 APB clock
-------------

``pclk`` runs at 100 MHz and is asynchronous to ``clk``. Its tree lies in
the top alone, near the south pins, and clocks the APB staging registers,
the request side of the crossing and chain 9 (95 flip-flops in all). Its
arrival at its 89 port registers is listed below.

.. table:: APB-domain port registers (sign-off of top run 17)

   ======  ============  ===============================
   Corner  Mean arrival  Largest distance from the mean
   ======  ============  ===============================
   SS      126.9 ps      4.4 ps
   TT      93.8 ps       2.7 ps
   FF      75.1 ps       1.8 ps
   ======  ============  ===============================

2.3 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and may be asserted and released asynchronously to both clocks.
Each is sampled by a two-stage synchronizer in its own domain, and a
domain is in reset from the clock edge at which its synchronized reset
asserts. The partitions follow the core domain three cycles later. Each
reset must be held low for at least the length listed below, with both
clocks running (specification, section 2.3).

.. table:: Minimum reset lengths

   ===========  ====================================  ==================
   Reset        Minimum low time                      At 900 and 100 MHz
   ===========  ====================================  ==================
   ``rst_n``    16 ``clk`` periods and 4 ``pclk``     40 ns
                periods
   ``presetn``  4 ``clk`` periods and 4 ``pclk``      40 ns
                periods
   ===========  ====================================  ==================

The resets may be applied in either order, alone or together. At power-up
both are asserted with both clocks running. After ``rst_n`` is released,
software waits 3 ``pclk`` periods before its first access, loads the rule
tables and the ``GROUP_START`` registers over APB and then sets
``CONTROL.ENABLE``. A core reset alone clears every
register of the core domain, ``CONTROL.ENABLE`` and ``GROUP_START``
among them, so they must be written again. The table SRAMs of the lanes
keep their words. While its domain is in reset, each port behaves as
listed below.

.. table:: Ports while a domain is in reset

   =====================================  =================  ================================================
   Port                                   Domain in reset    Behaviour
   =====================================  =================  ================================================
   ``s_axis_tready``                      core               0; after the reset, 0 until ``CONTROL.ENABLE``
                                                             is set, so no beat is accepted
   ``m_axis_tvalid``                      core               0, so no report leaves; a report that was
                                                             waiting is discarded
   ``apb_pready``, ``apb_pslverr``        core               every access to a register ends with
                                                             ``apb_pslverr``, and one in flight when the
                                                             reset starts ends so too
   ``apb_pready``                         APB                0, so an access waits; an access in flight is
                                                             abandoned
   ``apb_prdata``                         either             valid only in the cycle in which
                                                             ``apb_pready`` is 1
   ``test_so``                            either             no function outside shift mode
   =====================================  =================  ================================================

Transfers completed before the edge at which a domain enters reset are
discarded by the reset. The bench (``test=resets``) applies each reset
alone in mid-traffic at its minimum length and makes an access in the
first cycle after it ends.

3 Interfaces and limits
=======================

3.1 Port budgets
----------------

The budgets are listed below. Each counts from the mean clock arrival at
the port registers of section 2.1 or 2.2, and the block has its port
registers next to its pins. Inputs are timed from a ``BUFx4`` driver and
outputs into a 10 fF load, with a 320 ps slew limit on every pin.

.. table:: Port budgets in function mode

   ===============================  =====  ==============  ==============  ============
   Ports                            Clock  Input (max)     Output (max)    Hold (min)
   ===============================  =====  ==============  ==============  ============
   ``s_axis_*``, ``test_si[8:0]``,  clk    450 ps          450 ps          0 ps
   ``test_so[8:0]``
   ``m_axis_*``                     clk    500 ps          500 ps          0 ps
   ``apb_*``, ``test_si[9]``,       pclk   4.5 ns          4.5 ns          0 ps
   ``test_so[9]``
   ``rst_n``, ``presetn``           none   1.0 ns to the   n/a             n/a
                                           synchronizer
   ===============================  =====  ==============  ==============  ============

The port timing of the views at each corner is given with the views in
section 6.

3.2 Known limits
----------------

The limits below follow from the design and hold for every use. The
figures are from the top bench in the sign-off of top run 17.

.. table:: Known limits

   ===================================  ===================================================
   Limit                                Rule and figure
   ===================================  ===================================================
   report rate when backlogged          the report queue is a single-port SRAM and
                                        sustains 0.5 reports per cycle once it holds a
                                        backlog (one per cycle through its bypass when
                                        empty), so full-rate scanning needs at most one
                                        report per 16 bytes scanned (interface
                                        specification, section 4.1); above that the lanes
                                        stop and no report is lost; ``test=backpressure``
                                        reads 1,000 reports and 2,780 bytes per 1,000
                                        cycles of its report-heavy rules once
                                        ``m_axis_tready`` stays at 1, a report rate that
                                        only the bypass gives; at the limit, 32 flows in
                                        turn with one report per 16 bytes scan 8,009
                                        bytes per 1,000 cycles
                                        (``scan_bytes_per_kcycle_reports_16``) against
                                        7,997 without reports; these reports leave at
                                        0.5 per cycle with ``m_axis_tready`` at 1, so the
                                        queue need not hold a backlog, and no figure
                                        measures the backlogged rate alone
   ingress interleaving                 8 bytes per cycle need all 32 lane slots to hold
                                        open flows and each slot refilled within 64
                                        cycles, which one beat of each of 32 flows in turn
                                        meets (interface specification, section 3.3):
                                        7,992 bytes per 1,000 cycles (``test=virus``)
   bursts                               two-beat bursts of all 32 flows in turn scan 7,760
                                        bytes per 1,000 cycles, which no target judges; a
                                        burst of one flow on an idle block is taken five
                                        beats at once and then one beat every 64 cycles
   report latency                       11 cycles for a byte's first report and 12 for its
                                        second, from the byte's first lane stage without
                                        contention (``test=latency``), against the bound
                                        of 13
   ===================================  ===================================================

4 Power and routing
===================

4.1 Supply and bumps
--------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at
the slow corner). The block's grid is fed by bumps on a 50 um pitch over
the whole block, 7 columns by 6 rows, with VDD and VSS in a checkerboard
(21 bumps each). In block coordinates the bump centres lie at x = 29.712 +
50i and y = 42.94 + 50j, with VDD where i + j is even. Each bump joins the
M9 straps of its rail under its 16 um pad. The grid ends in M9 straps 2 um
wide at a 7.2 um pitch over the whole block, 50 of each rail, on
M8 straps of the same size across them. The IR figures below hold for
this bump pattern, and a chip that places its bumps otherwise must run the
static IR analysis again.

4.2 Power and IR drop
---------------------

The power and drop of the power-virus run are listed below. The limit is
3% a rail at 1.25 times the virus power, shared at the virus power as
0.5% inside a partition and 1.9% in the top.

.. table:: Virus power and static IR drop

   ======================  ==========================  ================  ================  ======================================
   Level                   Virus power                 Drop VDD          Drop VSS          Run
   ======================  ==========================  ================  ================  ======================================
   partition               60.4 mW, one copy           0.279%            0.292%            sign-off of partition run 12
   top                     272.4 mW, the whole block   1.54%             1.45%             sign-off of top run 17
   both levels, combined   1.25 times the virus power  2.28%             2.17%             ``make check-ir-combined``, top run 17
                                                                                           with partition run 12
   ======================  ==========================  ================  ================  ======================================

The virus power is read over the window of the bench's ``test=virus`` run,
which drives all eight lanes with traffic that changes the byte class and
every start slot on each byte. The combined check found no 20 um region above 2.5%. The tables of the
regions that exceeded 2.5% with the base grid, and of the change that
cleared each, are in the specification's power section (section 8). The
grid is drawn below at the middle third of the die (M7 to M9).

.. image:: ../runs/rme_top_grid.png
   :width: 640

4.3 Routing and keep-outs
-------------------------

Signals route on M1 to M6 inside the partitions and on M1 to M7 in the
top, and M8 and M9 carry the grid. The abstract obstructs every routing
layer, M1 to M9, over the whole outline, so no chip wire may cross the
block, and chip signals reach it only at its pins, on M4 at the west and
east edges and on M5 at the south edge. The chip feeds the grid through
the bumps on M9. The M8 and M6 strap ends at the west and east edges belong
to the same supply pins and need not be connected.
The block contains every tap and filler cell that its rows need.

5 Test
======

Every flip-flop is an ASAP7 ``SDFH`` scan flip-flop on one of ten chains,
which ``test_si[k]`` and ``test_so[k]`` end. The flip-flop's output inverts,
so a chain inverts once for every flip-flop that it passes. Chains 0 to 7
each pass the same chain of all four partitions, and no chain mixes clock
domains. The lengths are listed below, as the scan shift check traced
them on top run 17 with partition run 12 (``make check-scan-shift``).

.. table:: Scan chains

   ======  ====================================  ============  ==========
   Chain   Contents                              Flip-flops    Parity
   ======  ====================================  ============  ==========
   0 to 7  chain k of each partition and part    4,438 each    even
           of the top's core domain
   8       the rest of the top's core domain     4,442         even
   9       the ``pclk`` domain                   95            odd
   ======  ====================================  ============  ==========

Shift runs with ``test_mode`` and ``test_se`` at 1 and both clocks at
100 MHz, so a load of the longest chain takes 4,442 cycles (44.4 us).
While ``test_se`` is 1 every clock gate is open and every SRAM chip enable
is held low. Capture uses the function-mode constraints with ``test_se``
at 0. ``test_mode`` is 1 in every test mode and 0 in function mode, and
the constraints use it to choose the mode. No logic of this version
reads it. Shift mode is signed off at 100 MHz, with setup +367.5 ps at SS
and hold +1.7 ps at FF in top run 17. The scan shift check shifts 256 bits
through every chain of the final netlists and reads them back.

6 Hand-off views
================

6.1 Views
---------

``make handoff`` builds the views of both levels into ``build/handoff``
from their final layouts, and then reads them back (section 6.3). The
figures in this section are from top run 17 with partition run 12. The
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
routed level with its parasitics. That is the mode's own file alone, and
the top's file also holds the slew limit on every pin. Port budgets count
from the mean clock arrival at the registers, so the written file names,
for each clock, the register clock pin whose arrival the slow corner finds
nearest to that mean as the reference pin of every port delay. The files
need nothing from the sign-off command. Times are in ps and capacitances
in fF, the units of the kit's Liberty.

Note the following limits of these files:

* Sign-off picks the reference pins again at each corner. At the fast
  corner of top run 13 it named other registers for both clocks of the
  top's function mode than the slow corner did; top run 17 was not read
  for this.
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
below in function mode. The sign-off figures are those of top run 17
(runs: top 17a) and partition run 12 (runs: cluster 27).

.. table:: Function-mode slack of the views read back, against sign-off (ps)

   ===========  ==================  =======  =======  =======
   Level        Source              Setup    Hold     Hold
                                    SS       SS       FF
   ===========  ==================  =======  =======  =======
   rme_top      hand-off views      16.5     10.3     1.1
   rme_top      sign-off            16.5     10.3     1.7
   rme_cluster  hand-off views      5.3      12.2     2.5
   rme_cluster  sign-off            5.3      12.2     3.9
   ===========  ==================  =======  =======  =======

At SS the views give sign-off's figures. At FF hold reads up to 1.4 ps
lower, and at TT up to 0.8 ps lower. On top run 13, with the reference
pins that the fast corner picks, the top's hold at FF still read the
views' figure, so the difference did not come from those pins. Sign-off extracts parasitics
of its own, one set for every corner as the flow does, after it sets a
resistance on each cut layer. That setting is not the cause: set the same
way on partition run 11's final database, it gave a byte-identical SPEF.
The cause has not been traced further. Only the sign-off figures count.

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
handoff-port-timing``) into ``build/port_timing/port_timing.rst``; the
table below is that file of top run 17.

.. table:: Port timing of the Liberty model and the flat layout

   ============================  ================  =======  =======  =======  =======  =======  =======
   Ports (clock)                 Figure (ps)       SS lib   SS flat  TT lib   TT flat  FF lib   FF flat
   ============================  ================  =======  =======  =======  =======  =======  =======
   ingress (clk)                 input setup       -92.2    -92.2    -95.1    -95.1    -92.9    -92.9
   ingress (clk)                 input hold        386.7    386.7    299.3    299.3    250.3    250.3
   ingress (clk)                 output, latest    934.9    936.7    722.4    724.0    596.8    598.4
   ingress (clk)                 output, earliest  920.9    681.9    711.0    506.0    586.7    402.7
   reports (clk)                 input setup       -41.2    -41.2    -50.0    -50.0    -48.6    -48.6
   reports (clk)                 input hold        317.8    317.8    241.3    241.3    197.1    197.1
   reports (clk)                 output, latest    975.2    977.4    735.5    737.5    595.8    597.8
   reports (clk)                 output, earliest  675.5    656.2    505.9    492.9    407.1    397.4
   APB (pclk)                    input setup       107.6    107.6    74.4     74.4     55.6     55.6
   APB (pclk)                    input hold        53.4     53.4     41.5     41.5     38.3     38.3
   APB (pclk)                    output, latest    266.4    267.0    190.1    190.8    147.9    148.5
   APB (pclk)                    output, earliest  232.0    226.4    167.9    164.4    130.9    128.5
   test chains 0 to 8 (clk)      input setup       -260.0   -260.0   -215.5   -215.5   -168.3   -168.3
   test chains 0 to 8 (clk)      input hold        384.6    384.6    293.8    293.8    244.5    244.5
   test chains 0 to 8 (clk)      output, latest    801.6    806.2    598.2    601.8    485.5    488.9
   test chains 0 to 8 (clk)      output, earliest  722.8    703.7    544.0    529.9    437.0    426.4
   test chain 9 (pclk)           input setup       17.7     17.7     6.6      6.6      0.6      0.6
   test chain 9 (pclk)           input hold        18.1     18.1     17.3     17.3     19.1     19.1
   test chain 9 (pclk)           output, latest    279.9    280.8    197.3    198.2    149.9    150.8
   test chain 9 (pclk)           output, earliest  274.9    267.5    195.6    190.7    149.7    146.6
   ============================  ================  =======  =======  =======  =======  =======  =======

The input figures of the model and the flat design agree to 0.1 ps. The
model's latest output change is up to 4.6 ps early (test chains 0 to 8 at
SS). The model holds one delay for each output arc, which follows the
latest path, so its earliest output change is far too late where a port
is also reached by a shorter path: 239.0 ps at SS for the ingress group.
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
