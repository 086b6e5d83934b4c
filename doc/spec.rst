=============================
kamacite-rme specification
=============================

1 Design
========

kamacite-rme is a leftmost-longest regular-expression match engine for a
deep-packet-inspection coprocessor, built in ASAP7 for a 900 MHz core
clock. Payload enters on a 128-bit AXI4-Stream tagged with a flow ID, is
scanned by eight match lanes at one byte per lane per cycle, and every match
leaves as one 64-bit report beat. Rule tables are loaded over a 32-bit APB
port by indirect access. The ports, registers and word formats are given in
the interface specification.

The block is built in two levels. The partition ``rme_cluster`` holds two
lanes and their eight SRAMs and is hardened once and placed four times. The
top ``rme_top`` holds the shared logic and three SRAMs in a central spine.

.. table:: Levels

   =========  ===============  ======  ==================  ======
   Level      Module           Copies  Instances (plan)    SRAMs
   =========  ===============  ======  ==================  ======
   partition  ``rme_cluster``  4       25,000 each         8
   top        ``rme_top``      1       12,000 of its own   3
   =========  ===============  ======  ==================  ======

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The design has two clocks, which are asynchronous to each other.

.. table:: Clocks

   =========  ======  ============  =============  ===========================
   Clock      Domain  Func period   Shift period   Contents
   =========  ======  ============  =============  ===========================
   ``clk``    core    1.111 ns      10 ns          lanes, dispatcher, reports,
                                                   registers
   ``pclk``   APB     10 ns         10 ns          APB staging registers
   =========  ======  ============  =============  ===========================

The ``pclk`` domain holds only the staging registers of one APB access
(address, write data, strobes, read data and status) and the synchronizers
into it. Every other register is in the core domain.

2.2 Modes
---------

The sign-off modes are ``func`` and ``shift``. In ``func``, ``test_mode``
and ``test_se`` are 0. In ``shift``, both are 1, both clocks run at
100 MHz, and only scan paths are timed. Capture uses the ``func``
constraints.

2.3 Resets
----------

ASAP7 scan flip-flops have no asynchronous reset, so every register has a
synchronous reset. Each raw reset is sampled by a two-stage synchronizer in
its own domain, so that both its assertion and its release are synchronous.
A domain is in reset from the clock edge at which its synchronized reset
asserts. Each synchronized reset is also passed through a two-stage
synchronizer into the other domain. The core reset reaches each partition
from a register of the top as the input ``core_rst``, which the partition
registers at its pin and once more, so the partitions enter and leave
reset three cycles after the top's core domain.

A core reset alone clears the lanes, the dispatcher, the report path and
every register. The context store SRAMs keep their words, but their valid
bits are cleared, so no flow is suspended afterwards. The APB side ends
every access to the core side with ``apb_pslverr`` while the core is in
reset. An APB reset alone clears the staging registers and abandons the
access in flight. The core side completes a request that it has already
taken, and the next request is raised only once the acknowledge from that
one has fallen.

Each reset has a minimum length, listed below, that covers its
synchronizer, the crossing into the other domain and the partitions'
pipeline.

.. table:: Minimum reset lengths

   ===========  ====================================  ==========================================
   Reset        Minimum low time                      Reason
   ===========  ====================================  ==========================================
   ``rst_n``    4 ``pclk`` periods and 16 ``clk``     two core stages, three partition stages and
                periods, both clocks running          the clear of the lane pipeline; the APB
                                                      side must see the core reset, through two
                                                      ``pclk`` stages, to end its access
   ``presetn``  4 ``pclk`` periods and 4 ``clk``      two ``pclk`` stages and the core side's
                periods, both clocks running          two stages
   ===========  ====================================  ==========================================

3 Function
==========

3.1 Data flow
-------------

An accepted ingress beat is registered at the west edge by ``rme_ingress``.
The dispatcher finds the lane slot of its flow, or allocates one, and
splits the beat into two 64-bit link beats, which it places in a two-entry
queue for that lane. Each lane's queue drains one beat per cycle into the
in link of the lane. The lane scans the flow's bytes one every four cycles
and sends each report on its out link. The report arbiter takes one report
per cycle from the eight out links in round-robin order, and the report
queue passes it to the east edge.

3.2 Flow contexts
-----------------

A lane has four slots, each holding one flow's context in flip-flops. The
context word is 256 bits, of which 218 are used at S = 6. It is stored in
the context store when the flow is suspended and is sent over the links in
four 64-bit beats, bits 63:0 first. Its fields are listed below.

.. table:: Context word

   ===========  =========  =================================================
   Bits         Field      Meaning
   ===========  =========  =================================================
   6:0          STATE      DFA state; 0 is the dead state
   9:7          GROUP      rule group
   25:10        OFFSET     offset of the next byte, modulo 65,536
   33:26        FLOW       flow ID
   34           WRAP       OFFSET has wrapped past 65,535
   35           SAT        a byte at offset 65,536 or later has been scanned
   36           LOST       a match was lost since the last report
   37           HVALID     a held match exists
   43:38        HRULE      rule index of the held match
   59:44        HSTART     start of the held match
   75:60        HEND       end of the held match
   76           PVALID     a pending match exists
   82:77        PRULE      rule index of the pending match
   98:83        PSTART     start of the pending match
   114:99       PEND       end of the pending match
   17j+131:     slot j     bit 17j+115 valid, bits 17j+131:17j+116 start,
   17j+115                 j = 0 to S-1
   17S+115      ENDED      the stream has ended
   255:17S+116  zero
   ===========  =========  =================================================

A control beat with START gives a context with STATE 0, OFFSET 0, the flow
ID and the group, and every other field 0.

3.3 Lane pipeline
-----------------

A lane takes the four slots in a fixed rotation. Slot s may issue only in
cycles in which the lane's rotation count, modulo 4, equals s, and a turn
with nothing to issue leaves a bubble. The loop from one byte's transition
read to the next byte of the same flow is therefore exactly four cycles.
The stages are listed below.

.. table:: Lane stages

   =====  =======================================================  ================
   Stage  Work                                                     SRAM access
   =====  =======================================================  ================
   F      select the turn's slot and operation, take its next      byte-class
          byte from the slot buffer                                address
   C      pick the group's 4-bit class, form {state, class[3]}     transition
                                                                   address
   T      select next state and opcode index by class[2:0], write  opcode address
          the state back
   O      masked oldest-start selection for each new slot and the  none
          oldest accepting slot, registered
   M      held and pending update, drop and dead test, context     none
          write, report
   =====  =======================================================  ================

A byte issued in F at cycle t writes its state at the end of cycle t+2 and
the rest of its context at the end of cycle t+4. The next byte of that flow
reads the state in C at t+5 and the slots in O at t+7, so no bypass is
needed. The SRAM clock-to-output of 218 ps, with the 10% derate of a
typical-only view, leaves about 750 ps of logic in each stage that starts
from an SRAM.

An operation other than a byte also takes one turn of its slot and passes
through the stages in order. A control beat reports the held and pending
matches in M when it has END, and writes the fresh context in M when it
has START. A context load writes the context of four slot-buffer entries
in M. An evict reads the
context after the previous operation of the slot has written it, and sends
it as four beats. A table access takes a turn from whichever slot owns the
cycle, and that slot issues at its next turn.

The lane issues a byte only when its report buffer of 10 entries has room
for every report that the bytes in flight can make, two for each byte. A lane that
has no report credit from the top therefore stops issuing, and no report is
lost.

4 Match algorithm
=================

4.1 Ages
--------

Offsets are 16 bits and wrap. Starts are compared by age, which is the
current offset minus the start, modulo 65,536. A larger age is an earlier
start. For equal ages the lower slot number wins. A start whose age reaches
65,535 is ended, as given in step 7.

4.2 Steps for each byte
-----------------------

For each byte b at offset o of a flow with context X, the lane does the
following, in order.

1. The current state is GROUP_START[X.GROUP] if X.STATE is 0, else X.STATE.
2. The class c is the byte-class word of b at bits 4g+3:4g, where g is
   X.GROUP. The next state n and the opcode index come from row
   {state, c[3]} of the next-state and opcode-index tables, entry c[2:0].
   The opcode word comes from the opcode table at that index.
3. New slot j takes the oldest start among the valid old slots in its FEED
   mask. If none is valid and OPEN is set, it takes o. Otherwise it is
   invalid. If n is 0, every new slot is invalid.
4. The accepting slots are the valid new slots with ACCEPT. The oldest of
   them, a, gives the candidate match m = (RULE of a, start of a, o).
5. The candidate m updates the held match H and the pending match P.

   * With no H, m becomes H.
   * If m starts before H, m replaces H and P is dropped.
   * If m starts with H, H takes the end o and the rule of m, and P is
     dropped, because H now overlaps it.
   * If m starts after H, it is ignored when it starts at or before H's
     end. Otherwise, with no P, m becomes P. If m starts before P it
     replaces P, and if it starts with P, P takes the end o and the rule of
     m. If m starts after P, it is ignored when it starts at or before P's
     end, and otherwise it is lost, which sets LOST.

6. Every new slot that starts after H's start and at or before H's end is
   dropped, and so is every new slot that starts after P's start and at or
   before P's end.
7. A new slot whose age is 65,535 is dropped and sets LOST. A held or
   pending match whose start has age 65,535 is reported in step 8 as dead,
   and sets LOST.
8. H is dead when no valid new slot starts at or before H's start. A dead
   H is reported, P becomes H, and the new H is tested in the same way. A
   byte therefore makes at most two reports.
9. If n is 0, or the byte ends the stream, H and then P are reported.
10. OFFSET becomes o+1. WRAP is set when o is 65,535. SAT is set when a byte
    is scanned with WRAP already set. Every report of this byte carries SAT
    as it is after the byte. The first report of the byte carries LOST and
    clears it.

The report of a match gives RULE and GROUP, its start and end, the flow,
lane and slot, and EOS when step 9 reported it at the end of the stream.

4.3 Notes on the algorithm
--------------------------

New candidates keep opening while a match is held, because the next match
may begin right after it. A pending match exists only while H can still
grow. Dropping the slots inside P in step 6 keeps a slot that started
inside P from taking an earlier start and hiding a later match. When H
grows over P, the slots dropped for P lie inside H as well, so no match is
lost. Accepting slots other than the oldest in one byte start after it, so
step 6 drops or keeps them as it would any other slot.

4.4 Rule compilation
--------------------

A compiled state is a DFA state whose NFA positions are grouped into S
slots, each group sharing one start. Slot j of a successor state is fed by
the old slots that hold a predecessor of its positions. The compiler groups
the successor's positions by the set of old slots that feed them and by
whether the start position feeds them, so that the oldest start of the fed
slots is the true earliest start of every position in the group. A rule set
whose states need more than S groups, more than 127 states, more than 16
classes in a group or more than 256 distinct opcode words does not
compile. The state with no position is state 0, and each group has its own
start state with no position, whose transitions open the first
candidates.

5 Top units
===========

5.1 Units
---------

The top contains the units listed below.

.. table:: Top units

   ==========================  ===========================================================
   Unit                        Function
   ==========================  ===========================================================
   ``rme_ingress``             AXI4-Stream slave, port registers next to the west pins
   ``rme_dispatcher``          resident-flow table of 32 entries, slot allocation, eviction
                               of an idle slot, credit counters, beat splitting
   ``rme_context_store``       two ``fakeram_256x128`` read and written together as one
                               256-bit context per flow ID, and a valid bit per flow
   ``rme_report_arbiter``      round robin over the eight out links
   ``rme_report_queue``        ``fakeram7_128x64`` FIFO with a bypass when empty,
                               AXI4-Stream master, port registers next to the east pins
   ``rme_apb_regs``            APB slave in the ``pclk`` domain and the request side of
                               the crossing
   ``rme_config``              the registers, the table-access engine and the config links
   ``rme_cdc_handshake``       four-phase request and acknowledge between ``pclk`` and
                               ``clk`` with data held stable
   ``rme_reset_sync``          two-stage reset synchronizer
   ==========================  ===========================================================

5.2 Flow ownership
------------------

A flow ID is at any time closed, resident in one slot, evicting, or
suspended. Ownership is held per stream, so an ended stream may finish in
one slot while the flow's next stream starts in another. The dispatcher
keeps the resident-flow table, with the flow ID and state of each of the 32
slots, and the context store keeps one valid bit per flow ID, set while the
flow is suspended. The rules below keep one owner for each flow context.

* A flow becomes resident only in a free slot. A resume read clears the
  valid bit in the cycle of the read, one cycle after the table entry is
  written, and that is the only cycle in which a flow is both resident and
  suspended. The context is sent to the slot ahead of any payload.
* An evict is sent only to an idle slot (resident, with all four credits
  home), only when no slot is free or evicting, and only into an empty
  context buffer. The entry stays evicting until the store has written the
  context and set the valid bit. The beat that needs the slot holds the
  ingress meanwhile, so at most one eviction is in flight and no beat of the
  evicting flow reaches the lookup.
* A lane sends an evicted context only when its waiting reports have gone
  and all four report credits are home, so the reports of a stream keep
  their order when it resumes in another lane. Reports of two streams of
  one flow may interleave.
* A beat of the flow that the decision stage finishes in the same cycle
  takes that outcome: resident in that slot, or closed if that beat ended
  the stream.
* An ended stream frees its slot at once. The slot buffer keeps the order
  of operations, so a start or context for the next flow waits behind the
  last byte of the ended stream.

A free slot is the lowest entry (slot e/8 of lane e mod 8) with all credits
home and an empty lane queue, else the lowest free entry. The victim of an
eviction is the lowest idle entry that has been idle for 32 cycles or more,
else the lowest idle entry. Both picks are made one cycle ahead, so there
is no allocation in the cycle after an allocation and no eviction in the
cycle after a beat was queued. The link beats of one ingress beat go out
as up to four context beats, one control beat and up to two payload beats,
at most two a cycle.

A resume read issued in cycle t returns the context in t+2, and its first
context beat is on the link in t+4. The store writes a full context buffer
in a cycle without a read, chosen round robin over the lanes, and the
freed slot can be allocated four cycles after the last context beat.

These rules were model-checked before the dispatcher was written, by two
Murphi models that ``make model`` runs. The message model takes one atomic
message per step, with one or two lanes, one or two slots and two or three
flows. The pipeline model takes one cycle per step with one slot, two flows
and two credits. They leave out lane timing, report contents and table
access, and use slot buffers of 2 entries and report buffers of 1 entry.
The two-lane run has no stream ends, and the pipeline model has no report
path. The report-order counterexample of the two-lane run gave the third
rule above.

5.3 Report path
---------------

The report path from the F cycle of the byte that completes a match to its
report on the ports is 11 cycles without contention, against the bound of
13. It is made up as listed below.

.. table:: Report latency

   ============================================  ======
   Stage                                         Cycles
   ============================================  ======
   lane stages F to M and the out-port register  6
   link registers at the partition and spine     2
   report arbiter                                1
   report queue bypass                           1
   output register                               1
   total                                         11
   ============================================  ======

Each lane has a four-entry report buffer in the top and four credits. The
report queue is a single-port SRAM, so once it holds a backlog each report
costs a write and a read, and it sustains 0.5 reports per cycle.

5.4 Ingress path
----------------

On an idle block a start-of-stream beat accepted in cycle A is registered
in cycle A+1, looked up in A+2, queued for its lane in A+3, passes the
top's link register in A+4 and the partition's port register in A+5, is in
the slot buffer in A+6, and its start is issued at the first turn of its
slot from A+7.

6 Sizing
========

6.1 Start slots
---------------

The opcode word needs S(S+8) bits, which is 84 at S = 6 and 128 at S = 8.
The 128-bit opcode macro is therefore full at S = 8, and S is usable from 6
to 8 only. The flow context needs 37 bits of state, offset, flow and flags,
78 bits of held and pending match, 17S bits of slots and the ENDED bit,
which is 218 bits at S = 6 and 252 at S = 8, so it fits the 256-bit context
word at every usable S. S is set in ``rme_pkg``.

6.2 Memories
------------

The design has 35 SRAM macros, all behind wrappers that hold the chip enable
low while ``test_se`` is 1.

.. table:: Memories

   ======================  ===============  ===============  =========  ===  =====  ========
   Macro                   Size (um)        Use              Partition  Top  Total  IR (mW)
   ======================  ===============  ===============  =========  ===  =====  ========
   ``fakeram7_256x32``     8.36 x 42.0      byte class       2          0    8      2.0
   ``fakeram_256x64``      16.72 x 42.0     transition       4          0    16     3.0
   ``fakeram_256x128``     16.72 x 84.0     opcode, context  2          2    10     5.0
   ``fakeram7_128x64``     16.72 x 21.6     report queue     0          1    1      2.0
   ======================  ===============  ===============  =========  ===  =====  ========

6.3 Instance counts
-------------------

S was chosen from the partition's first synthesis at two values, with
the flow's synthesis settings and the RTL unchanged otherwise. The counts
are listed below.

.. table:: Partition size against S

   ===  ====================  =======================  ==================
   S    Synthesized cells     Placed instances         Cell area (um2)
   ===  ====================  =======================  ==================
   8    54,054                55,532 (2,076 taps)      7,303
   6    46,821                not placed               6,425
   ===  ====================  =======================  ==================

S = 6 comes nearest the planned 25,000 placed instances, so the design uses
S = 6. The partition is still about 85% above the plan. Most of the excess
is in the slot buffers (about 6,200 cells a lane, for four slots of four
64-bit entries with their byte selection) and in the merge network and
match logic. The gap is reported as it stands, and nothing is added or
cut to close it. The top's count is given with its first synthesis.

7 Floorplan
===========

7.1 Top
-------

The plan's top was a near-square of about 292 um by 292 um, with a spine
about 42 um wide for about 12,000 cells of the top's own. The top is
357.696 um wide and 335.88 um tall (an aspect ratio of 1.07). It is larger
than the plan because the partitions are (section 7.2) and because the
spine is 69.12 um wide: the top has about 40,000 cells of its own, 9,900 of
them flops, and with the 42 um spine its global route overflowed by about
87,000 edges, most of them on M2 and M3 beside the context-store SRAMs
(top run 4). The four partitions form a two-by-two array around the
vertical spine, with plain channels of 11.88 um between the north and
south partitions. The
channels carry the ingress bus from the west pins to the spine and the
report bus from the spine to the east pins. The spine holds, from north to
south, the link registers of the northern lanes, one context-store SRAM,
the dispatcher, the ingress end, the report arbiter and the report-queue
SRAM at the die center, the second context-store SRAM, the link registers
of the southern lanes, and at the south end the APB, crossing and
configuration logic beside the south pins. ``u_cluster_0`` is placed R0 in
the south-west, and the other copies are mirrored (MY, MX, R180) so that
each one's pin edge faces the spine. The spine width is a whole number of
sites and of M5 and M7 tracks, and the channel puts the mirrored copies'
M4 pins on the top's M4 tracks.

7.2 Partition
-------------

The plan's partition was about 125 um wide and 140 um tall, from about
3,100 um2 of cells and 6,318 um2 of macros at the starting utilization of
54%. The first synthesis at S = 6 gives about 6,315 um2 of cells (with scan
flops), so at the same utilization, counted as cells and macros over the
core, the partition needs about 23,400 um2. Its height was chosen so that
the top was square with the plan's 42 um spine, where twice the partition
width plus the spine equals twice the height plus the 12 um channel. That
gives a partition 162.0 um tall (a whole number of 2.16 um macro steps).
Its width follows from the synthesized area at each rebuild: 144.72 um in
partition run 6 and 144.288 um in partition run 7, whose netlist is a
little smaller. With the wider spine of section 7.1 the top is 7% wider
than tall.

The eight SRAMs stand in a wall of three columns along the edge away from
the spine, 62.2 um deep with the last pin channel. The columns are, from
the logic outward, [opcode of lane 0, transition of lane 1], [transition
of lane 0, opcode of lane 1] and [opcode index of lane 0, byte class of
lane 0, opcode index of lane 1]. The byte class of lane 1 stands beside
its lane 0 twin in the outer column, with a pin channel of its own between
them. Every macro has its pin edge toward the logic and a pin channel of
about 4 um for the M4 to M6 via ladder. The opcode tables are nearest the
logic because their 128-bit words feed the merge network. Macros block M1
to M4, so the outer columns' signals cross the inner columns on M5 and M6.
The lane logic fills the remaining 82 um by 162 um between the wall and the
pin edge, with lane 0 in the half nearer the die center. All signal pins
are on the spine-facing edge, on M4: pins on M6 met that layer's supply
straps, and in the mirrored copies their 64 nm tracks do not map onto the
top's.

7.3 Layers
----------

Signals route on M1 to M6 in the partitions and M1 to M7 in the top. Power
straps are on M8 and M9 in the top and end on M6 in the partitions, whose
supply pins are M6 straps.

7.4 Clock trees
---------------

Each level's tree is built by the stock builder with BUFx4 to BUFx12
buffers, and its wires are estimated on M5. The partition's tree must
reach every register within 300 ps of its ``clk`` pin, and the top's tree
must reach the partition pins within 225 ps (nominal at SS, 551 ps with
the 5% late derate). The flat design is to meet 595 ps of insertion delay
with derates and 100 ps of skew at every corner, with a nominal skew
target of 50 ps.

The builder balances the branches behind clock gates coarsely. In
partition run 7 the flops of single gates were reached between 233 and
307 ps, a spread that no placement of the top could hide. Once the tree is
built, its leaves are therefore evened out. A leaf is a cell whose output
drives sinks only (a leaf buffer, a clock gate that drives its flops
directly, or an SRAM's own buffer). Its arrival is that of its latest
sink at SS, read on placement wires. The target is the 98th percentile
of the flops' leaves, and every earlier leaf gets a chain of BUFx2 cells
ahead of its clock input, about 17 to 19 ps each, until it lies within
one step below the target or 5 ps above it. SRAM leaves aim at the
target itself. Partition run 8 aimed them 20 ps ahead, to cover part of
the SRAM's 50 ps hold time, and routed they came about 40 ps ahead
(228.5 to 258.0 ps against flops at 252.7 to 292.3 ps), since their
placement estimate is about 20 ps slower than the flops'; the SRAM inputs
kept 65.8 ps of hold slack there. In the top, leaves whose sinks see a slower edge than 35 ps on
placement wires are first sized up one drive at a time, because top
run 7's context-store beat flops read 120 ps of clock slew at TT against
60 ps. A leaf that the legalizer then moves more than 4 um is put back at
its old size and place. The partition's leaves are not sized: larger leaves load the net
above them, and a trial's latest leaf came 7 ps later.

The builder left some of the top's leaf buffers far from their flops: in
top run 8 the context-store beat groups' leaves stood 40 to 50 um from the
centre of the flops they drive, were sized up to BUFx24 for their slow
edges, and still reached 229 ps of clock slew routed, about 50 ps behind
the other registers. Before the top's leaves are evened out, each leaf
buffer that stands more than 10 um from the centre of its flops is moved
there (140 leaves in a trial on top run 8's placement, after which no leaf
stood more than 15.2 um from its flops' centre).

The leaves are evened out once more at the top's global route, on its
wires, after the incremental route that ends the repair there. On top run
8's tree the routed sinks followed 0.635 times the first global route's
arrival (correlation 0.86, 7.4 ps left over), where the placement
estimate that the tree stage uses explained far less (correlation 0.55,
12.0 ps left over). A leaf's distance from the target is therefore read
at 0.64 times its distance on the global route's wires, and the target is
the median of the flops' leaves, so that about as many leaves lose steps
as gain them. Early leaves take steps; late leaves lose their own
balancing steps, then those ahead of their clock gate, whose other leaves
then take steps of their own. The feeds keep their pads, since their
global route read 28 to 60 ps later than routed in top run 8, too uneven
a spread to move a pad on.

The top's tree is built for its own registers and clock gates alone: the
partitions' ``clk`` pins are taken off the clock net first, since as macro
sinks with the internal latency of their views they made the builder delay
every register of the top by about that latency (top run 4: registers at
497 to 721 ps). Each partition pin then gets a feed of its own from the
``clk`` port, a chain of BUFx24 buffers every 80 um. The top's leaves are
evened out to a target that the slowest feed can meet with the partition's
latest flops behind it, the maximum clock-tree path of the partition's
slow view less 8 ps, with the 5% late derate that the top's arrivals
carry. Where the registers are earlier than that, BUFx4 pads between the
port and the first buffer of the register tree delay the whole register
tree first. A clock gate with a tree below it reaches its own clock pin
well ahead of its flops, and the path into its enable loses that lead, so
where every leaf below a gate falls short of the target, the shortest of
those shortfalls goes ahead of the gate's clock pin, in whole steps,
before the leaves are evened out. On top run 7's placement this kept the
setup slack of the ingress's gate at 29.8 ps on placement wires after the
tree (33.6 ps in top run 7), where evening out the leaves alone left
4.4 ps, and it halved the balancing cells. Each faster feed then gets BUFx4 pads beside the port, one at
a time, until its pin comes within half a pad (about 12 ps) of the target.
The slowest feed takes no pad, since it sets the target; with a pad at the
head of every feed, the pins of top run 7 reached 214 to 245 ps.

Once the top is routed, its feeds are read again on the extracted wires,
and a feed that reaches its pin later than the median of the four by more
than half of its first pad loses that pad, the one beside the port. In top
run 9 the global route took one leg of the feed of ``u_cluster_2`` off the
spine's west edge, where the dispatcher's and the context store's wires
fill M5 and M7, across the report queue SRAM and back (142 um of wire for
a 75 um leg), and the pin was reached 36 ps after the median of the four.

Clock cells are held in place (FIRM) once the tree and its repairs are
done. Moved by the legalizer of later repairs, they shifted the tree that
the hold repair had been computed on: in a top trial, hold after the
incremental global route read -59.7 ps with the cells free and -23.5 ps
with them held.

The ``clk`` port is on the south edge under the spine. Each partition's
``clk`` pin is on its spine-facing edge 112 um from the partition's outer
end, that is 50 um from its end at the channel, so the northern copies'
pins lie about 225 um from the port and the southern ones about 110 um.
With the pin 72 um from the outer end (top run 5), the northern pins lay
about 260 um away and their feeds took about 290 ps at SS. Inside the
partition, the farthest register is then about 20 um further from the pin
than with the pin at the middle of the edge. Each feed chain starts with a
BUFx24 beside the port, so that the pads drive no long wire. A chain runs
first along the south edge and then up the spine's edge beside its
partition, since a chain that crossed the spine at the pin's height ran
over the north context-store SRAM, and its global route came out 62 ps
later than the placement estimate.

The SRAM clock pins are on the register tree. The builder would put them
on a tree of their own with the clock gates, so they are taken off the
clock net before the tree is built. Each SRAM then gets a BUFx4 of its own
beside its clock pin, driven from the register tree a few levels above the
nearest leaf (three in the partition, one in the top), so that it is
clocked ahead of the registers that feed it, and the leaf balancing then
puts it at the flops' target. Each such buffer keeps
4 um from the end of its row, where the thin rails are fed from the first
M5 strap only.

Both levels end with a clock trim on the extracted wires of their routed
layouts, which changes no wire and moves no cell. Every LVT clock buffer
and clock gate has an SLVT twin with the same footprint and pins. The trim
reads each cell's gain as its twin at SS and takes twins from the root
down for the cells that have a sink later than a window above the
earliest sink, as long as no sink below the cell would come earlier than
that earliest sink. At the top, a partition pin is a sink that lies
behind the pin by the latency range of the partition's slow view, so the
partition feeds are trimmed together with the top's own branches. A twin
that costs hold below 1 ps or setup below 5 ps, or below their values
before the trim, is taken back from the leaf up, and the window is filled
again below it. Each endpoint under 5 ps of hold then gets the twins of
its capturing flop's clock cells below the point shared with the launch,
under the same rule on the earliest sink. The top is built on the
partition's views from before its trim, and its own trim and sign-off
read the trimmed views.

.. table:: Clock trim at SS (nominal, ideal clock at the level's pin; flat figures derated)

   =============================  ======================  ======================
   Figure                         Before the trim         After the trim
   =============================  ======================  ======================
   partition sinks from its pin   241.5 to 290.8 ps       240.0 to 271.8 ps
   partition pins from the port   201.9 to 221.0 ps       198.8 to 201.9 ps
   flat skew, derated             132.8 ps                91.4 ps
   flat skew, nominal             85.4 ps                 46.0 ps
   flat insertion, derated        542.2 ps                501.1 ps
   =============================  ======================  ======================

7.5 Repair on the routed top
----------------------------

Once the top is routed, two ECO rounds repair its misses on its extracted
wires, and each routes the whole top again from its guides. Each round
takes margins of 15 ps on slew, 10 ps on setup and 5 ps on hold. The
flow's extraction read the same slew and setup as sign-off on top run 9,
and hold 3.7 ps lower.
The partitions' hold times are read 10% longer in that repair. A
partition's view gives the hold time at an input without the 5% late
derate that flat timing puts on the partition's own clock path, about
240 to 290 ps at SS, and flat timing of top run 9 read hold into the
partitions' inputs 13 ps lower at FF than the top did on the views.

A full route moves the wires of long nets that the repair was computed
on: the first round read setup +17.8 ps before its route and -24.7 ps
after it, the second +13.0 ps and -11.0 ps. A last stage therefore
repairs the second round's result on its extracted wires, with the SPEF
read once for each corner, and routes only the nets that changed,
keeping every other wire. Should that route stop for want of an access
point (DRT-1231, seen in four trials of a kept-wire route after the
rounds), the stage routes the whole top again from its guides.

The slew limit of 320 ps, Liberty's for the kit's cells, stands on every
pin of the top, the partitions' pins among them. The partitions' timing
views carry no limit of their own, so the nets into the partitions and
between them went unchecked until top run 11: a scan net from
``u_cluster_0`` to ``u_cluster_2`` read 682 ps at its partition pin at
SS in top run 10 (62 fF of wire behind the partition's port buffer), and
31 pins were over. The last stage repairs slew with the case analysis on
``test_mode`` and ``test_se`` lifted, since the repair leaves constant
nets alone. A long net whose routed slew the repair's placement
estimate misses, as the context store's scan-enable net of 33 clock
gates, gets a buffer for its farther half of loads.

Each route after a repair has so far brought back a hold miss of under
1 ps that the repair had read as met. The clock trim after the last
fixes (section 7.4) changes no wire and mends such misses with SLVT twins
of the capturing flop's clock cells. A slower flavour of the launching
flop would serve as well, but the flow loads no RVT cells, and its filler
placement then stops for want of RVT fillers (DPL-0050).

8 Power and IR drop
===================

8.1 Supply grid
---------------

Bumps lie on a 50 um pitch over the whole top, about 6 by 6, with VDD and
VSS in a checkerboard, so each rail has 18 bumps and each bump feeds about
4,700 um2. Each bump is modelled as source points on the M9 straps under
its 16 um pad. The limit is 3% per rail at 1.25 times the virus power,
which is 2.4% at the virus power itself, shared as 0.5% inside a partition
from its M6 pins and 1.9% in the top from the bumps to the partition pins
and spine cells.

The virus power is estimated at about 250 mW, or about 2.9 W/mm2, with
116 mW of it in the SRAMs at the specification's figures. M8 and M9 carry
no signals, so each gives 28% of its width to each rail: straps 2 um wide
(the widest that the layers allow) at a 7.2 um pitch, so that two or three
straps of each rail lie under every bump. With 1.6 um straps at 14.4 um
(11% a rail), one M9 strap carried a bump's whole current over its first
microns, and sign-off read 3.75% of drop at the partitions (top run 5).
With the wider straps, sign-off reads 1.45% (VDD) and 1.39% (VSS) in top
run 7, and both levels together come to 2.26% and 2.11% at 1.25 times the
virus power. Sparse M7 straps (about 5% a rail) join the
partitions' M6 pins and the spine's M6 straps to M8, with a second set over
the spine. Denser M5 straps in the spine and the partitions carry the
current down to the rows.

8.2 Power-virus run
-------------------

The virus power is the power of the bench's run ``+test=virus`` in a
window of steady traffic. At the top the run loads the tables of case
``virus`` (``tests/cases``) into every lane and starts 32 streams,
one for each lane slot, 4 in each of the eight lanes. The flows then
send one full 16-byte beat each in turn, which keeps every slot buffer
fed at the full scan rate. In that case every group has eight byte
classes, and the next state and opcode index follow from the class
alone, with eight different values of each. Every byte is drawn from a
class other than that of its flow's previous byte, so the class, the
state and the opcode index of every flow change on every byte. Every
opcode word moves each start slot to the next one and opens slot 0 at
the current byte, so once a flow has scanned 8 bytes every one of its
start slots is valid and changes on every byte. No field accepts, so no
report is made and the report path stays idle.

The window opens 200 cycles after the traffic starts and lasts 2,050
cycles.
The bench prints its bounds as ``FIGURE virus_start_ns`` and ``FIGURE
virus_end_ns``. The sign-off configuration of each level names these two
figures as the bounds of its power workload, so the power of the window
is the power that sign-off reports, that its IR check applies, and that
the combined IR check scales by 1.25 from both levels' IR runs. The same
two values bound the SRAM read counts below. The partition's own bench
runs the same traffic on its two lanes at the partition's pins, with the
same window.

Sign-off adds to every SRAM instance the power of a read in every cycle
(the IR column of section 6.2), so in the window every lane SRAM must be
read in every cycle. The project's check
``make check-virus-reads`` binds a counter to the chip enable of every
SRAM macro model, runs the virus run of both benches with ``+sram_reads``,
and fails unless each lane's four SRAMs (byte class, next state, opcode
index and opcode) are enabled at every clock edge of the window. The
counts are printed as ``FIGURE virus_reads_laneL_TABLE`` lines, one per
macro. The counters are kept out of the sign-off runs, because sign-off
does not accept a bench that reaches inside the design. The two context
store SRAMs and the report queue SRAM are not counted. They are read only
on a resume and on a report, and the virus run has neither, so for them
the power of a read in every cycle is a margin and not an activity.

9 Test
======

Every flip-flop is an ASAP7 ``SDFH`` scan flip-flop, whose QN output inverts
the chain. Each partition has 8 chains, and the top has its own core-domain
and APB-domain chains, so no chain mixes clock domains and no lockup latch
is needed. Clock gates use a wrapper around the ASAP7 ``ICG`` cell with its
SE pin on ``test_se``. The chain ports are given in the interface
specification.

10 RTL freeze
=============

The RTL is frozen at commit 7f36766. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and the commit that
makes it names that reason. The last changes before the freeze were the
context store's registered write grant with its one-hot select, the
dispatcher's two-beat flag, and the assertion arming written as plain RTL.

11 Open points
==============

The open points of this version are listed below. Each also stands in the
sign-off pending list or in the README with its figure.

.. table:: Open points

   ==================================  ================================================
   Point                               State
   ==================================  ================================================
   partition size                      51,263 placed cells against 25,000 planned
   top size                            46,557 own cells against 12,000 planned
   clock trees                         the flat skew meets its limit at every corner
                                       (91.4 ps derated at SS, top run 13); the
                                       nominal target of 50 ps is met at SS
                                       (46.0 ps) and missed at TT (52.7 ps) and FF
                                       (58.6 ps)
   top constraints                     the slew limit on every pin stands in a file
                                       of its own until the next run of the top
                                       from synthesis
   core reset                          the partition's slot contexts and staged
                                       config words keep their values through a
                                       core reset, which section 2.3 says clears
                                       every register; legal traffic loads them
                                       before they are read
   ==================================  ================================================
