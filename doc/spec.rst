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

The sizes corrected from synthesis are given in section 6.3.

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

ASAP7 scan flip-flops have no asynchronous reset, so a register that must
start from a known value has a synchronous reset. Each raw reset is sampled by a two-stage synchronizer in
its own domain, so that both its assertion and its release are synchronous.
A domain is in reset from the clock edge at which its synchronized reset
asserts. Each synchronized reset is also passed through a two-stage
synchronizer into the other domain. The core reset reaches each partition
from a register of the top as the input ``core_rst``, which the partition
registers at its pin and once more, so the partitions enter and leave
reset three cycles after the top's core domain.

A core reset alone clears the control state of the lanes, the dispatcher
and the report path, and every register of the register map. The SRAMs
keep their words, which are the lane tables, the context store and the
report queue. The valid bits of the context store are cleared, so no flow
is suspended afterwards. The APB side ends every access to the core side
with ``apb_pslverr`` while the core is in reset. An APB reset alone clears
the control and read-back registers of the APB side and abandons the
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

The registers listed below have no reset, or a reset of their operation
or valid field only, and keep their values through a reset. None of those
values reaches a port under the rules of the interface specification
(sections 7.1, 7.2 and 7.4), which the top keeps, for the reason given.

.. table:: Registers that a reset leaves as they are

   =========  ===================================  ===============================================
   Level      Registers                            Why no port shows the old value
   =========  ===================================  ===============================================
   partition  slot contexts                        the top opens a slot with a control beat with
                                                   START or with a context before it sends the
                                                   slot any other beat
   partition  staged config words                  the top sends every word of a table's width
                                                   before each row write
   partition  slot buffer and report buffer        an entry is read only below a count that the
              entries                              reset clears, so it is written first
   partition  operation and access fields of the   read only with the stage's operation kind,
              lane stages, merge stage registers   which the reset clears; an invalid slot or
                                                   match in a context may keep older fields
   partition  port data registers, lane read       read only with a valid bit that the reset
              registers                            clears
   top        data registers of the ingress,       read only with a valid bit that the reset
              dispatcher, links, context buffers,  clears; ``m_axis_tdata`` keeps the last
              report arbiter, report queue and     report while ``m_axis_tvalid`` is 0
              config links
   top        crossing data registers              written before the request that carries them
   both       reset and crossing synchronizers,    loaded in every cycle, and every reset is
              reset and ``cluster_id`` registers   longer than their stages
              of the partition
   =========  ===================================  ===============================================

A payload, an END or an evict that reaches a partition slot first after a
reset works on the context that the slot kept, and a row write with no
data word since the reset writes the staged words from before it. The
partition bench's run ``test=stale`` checks both against the model.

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

The lane issues a byte only when its report buffer of 11 entries has room
for two reports from the byte and two from each operation in flight that
can report. A report that leaves the buffer in the same cycle is not
counted, so reports that the out link takes at once cost the lane no turn.
A lane that has no report credit from the top stops issuing, and no report
is lost.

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

The plan gave the partition about 25,000 placed instances and the top
about 12,000 of its own, 112,000 in all. The plan corrected from synthesis
is about 51,000 for each partition and about 47,000 for the top, about
252,000 placed cells in all, as listed below. Nothing is added to the
design or cut from it to meet the first estimate.

.. table:: Planned and corrected size (placed cells without taps and fill)

   =========  ============  ===========  =============  =========================
   Level      Plan          Synthesized  Placed         Runs
   =========  ============  ===========  =============  =========================
   partition  25,000         45,067      51,263         partition runs 7 and 10
   top        12,000         36,354      46,557         top runs 6 and 13
   in all     112,000       216,622      251,609        4 partitions and the top
   =========  ============  ===========  =============  =========================

The synthesized counts are those of the frozen RTL at S = 6. The partition
was synthesized in partition run 7, whose netlist partition runs 8 to 10
keep, and the top in top run 6, whose netlist top runs 7 to 13 keep. The
placed counts are those of the final databases of partition run 10 and
top run 13, and they match the sign-off figure ``placed_cells`` of both.

The tables below are generated by ``scripts/synth_units.py`` from the
synthesis report (``1_synth_stat.txt``) and the final netlist of each
level. A unit is a module instance with its clock gates and synchronizers.
Cells and flops are given per copy of a unit, before the flops are swapped
for their scan twins, and the area is that of its standard cells only.

.. table:: Synthesized rme_cluster by unit (generated by scripts/synth_units.py)

   ====================  ======  ======  =====  ==========  ======
   Unit                  Copies  Cells   Flops  Area (um2)  Macros
   ====================  ======  ======  =====  ==========  ======
   ``rme_lane``          2       6,946   1,257  867.3       0
   ``rme_slot_buffer``   2       6,182   1,160  789.5       0
   ``rme_merge``         2       5,465   546    722.8       0
   ``rme_lane_report``   2       2,939   564    373.4       0
   ``rme_lane_match``    2       566     0      54.6        0
   ``rme_cluster``       1       855     382    136.7       0
   ``rme_sram_256x64``   4       2       0      0.2         1
   ``rme_sram_256x128``  2       2       0      0.2         1
   ``rme_sram_256x32``   2       2       0      0.2         1
   rme_cluster in all            45,067  7,436  5,753.8     8
   ====================  ======  ======  =====  ==========  ======

.. table:: Synthesized rme_top by unit (generated by scripts/synth_units.py)

   ======================  ======  ======  =====  ==========  ======
   Unit                    Copies  Cells   Flops  Area (um2)  Macros
   ======================  ======  ======  =====  ==========  ======
   ``rme_dispatcher``      1       13,720  2,170  1,698.8     0
   ``rme_report_arbiter``  1       6,943   1,953  1,011.0     0
   ``rme_context_store``   1       5,790   2,352  1,079.7     0
   ``rme_top``             1       4,243   2,062  708.0       0
   ``rme_config``          1       3,407   594    437.0       0
   ``rme_report_queue``    1       1,014   284    146.9       0
   ``rme_ingress``         1       841     317    137.0       0
   ``rme_cdc_handshake``   1       199     91     32.5        0
   ``rme_apb_regs``        1       181     37     22.2        0
   ``rme_reset_sync``      2       5       2      0.8         0
   ``rme_sram_256x128``    2       2       0      0.2         1
   ``rme_sram_128x64``     1       2       0      0.2         1
   rme_top in all                  36,354  9,864  5,275.3     3
   ======================  ======  ======  =====  ==========  ======

Most of the excess over the plan is storage in flip-flops.

* The slot buffer of a lane holds four slots of four 64-bit entries with
  their byte selection (6,182 cells and 1,160 flops a lane). The lane's
  own logic holds the four flow contexts of 218 bits and the pipeline
  (6,946 cells, 1,257 flops), and the merge network takes another 5,465.
* At the top, the dispatcher holds the two-entry link queue of each lane
  and the resident-flow table (13,720 cells, 2,170 flops). The report
  arbiter holds the four-entry report buffer of each lane (1,953 flops),
  the context store holds the four-beat context buffer of each lane
  (2,352 flops), and the top's own logic is mostly the link registers
  beside the partition pins (2,062 flops).

From synthesis to the final database, the repair stages add hold buffers,
clock cells and buffers, as listed below from the same script.

.. table:: Placed rme_cluster cells by origin (generated by scripts/synth_units.py)

   ============================  ======
   Cells                         Count
   ============================  ======
   from synthesis                45,032
   hold repair                   3,430
   clock tree and its balancing  1,504
   buffers of the repair stages  1,297
   rme_cluster placed            51,263
   ============================  ======

.. table:: Placed rme_top cells by origin (generated by scripts/synth_units.py)

   ============================  ======
   Cells                         Count
   ============================  ======
   from synthesis                36,355
   hold repair                   5,329
   clock tree and its balancing  2,023
   buffers of the repair stages  2,850
   rme_top placed                46,557
   ============================  ======

S was chosen from the partition's first synthesis at two values, with the
flow's synthesis settings and the RTL unchanged otherwise. The counts are
listed below.

.. table:: Partition size against S (first synthesis)

   ===  ====================  =======================  ==================
   S    Synthesized cells     Placed instances         Cell area (um2)
   ===  ====================  =======================  ==================
   8    54,054                55,532 (2,076 taps)      7,303
   6    46,821                not placed               6,425
   ===  ====================  =======================  ==================

S = 6 comes nearest the planned 25,000 placed instances, so the design
uses S = 6.

7 Floorplan
===========

7.1 Top
-------

The plan's top was a near-square of about 292 um by 292 um, with a spine
about 42 um wide for about 12,000 cells of the top's own. The top is
359.424 um wide and 335.88 um tall (an aspect ratio of 1.07). It is larger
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

The rows stop 4 um short of each of the four inner partition corners,
where a channel meets the spine. With cells standing at a corner, the
first global route of the one build took 12 of the dispatcher's nets
across the blocked corner of ``u_cluster_0`` between its cells in the
channel and in the spine, and it ended with 33 edges of overflow after 50
extra iterations. Without them it ended with none.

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
Its width follows from the synthesized area at each rebuild: 145.152 um
for the present RTL (partition run 12), 0.6% above the width at RTL
freeze. With the wider spine of section 7.1 the top is 7% wider than
tall.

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
4.4 ps, and it halved the balancing cells. The builder gives the few
clock gates of the channels and the spine leaves of two or three sinks up
to 120 um across, with the leaf buffer at their centre, often in a
channel. The global route took one of them, an ingress gate at the die's
west end and lane 0's spine gate, over about 300 um of M4 to M7, with 222
ps of wire delay and 666 ps of slew. A clock gate or register more than
60 um from the buffer that drives such a leaf is therefore fed by a chain
of BUFx24 buffers every 80 um, run first along the spine or channel that
holds the buffer, ahead of the balancing. Chains on the inner levels of the
tree too stacked up on one gate's path and took it about 190 ps past the
registers, which the balancing, adding delay alone, could not even out.
Each faster feed then gets BUFx4 pads beside the port, one at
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
reads each cell's gain as its twin and the arrival at every sink at SS,
TT and FF, each corner in a session of its own. It takes twins from the
root down for the cells that have a sink later than a window above the
earliest sink at one of these corners, as long as no sink below the cell
would come earlier than that corner's earliest sink at any of them. At
the top, a partition pin is a sink that lies behind the pin by the
latency range of the partition's view of the corner, so the partition
feeds are trimmed together with the top's own branches. A twin that
costs hold below 1 ps or setup below 5 ps, or below their values before
the trim, is taken back from the leaf up, and the window is filled again
below it. An endpoint still under 5 ps of setup then takes the twins of
the cells on its worst path, and keeps them where the endpoint gains and
hold stays above 1 ps or where it was. Each endpoint under 5 ps of hold
last gets the twins of its capturing flop's clock cells below the point
shared with the launch, under the same rule on the earliest sink. The
top is built on the partition's views from before its trim, and its own
trim and sign-off read the trimmed views.

A clock ceiling follows the trim at both levels, also with twins alone.
Its sinks are counted at SS with sign-off's derates and driving cell: a
ceiling is set a fixed spread above the earliest sink's early arrival
(59 ps in the partition, 101 ps for the top's own sinks), and each sink
above it takes twins of its own clock cells from the leaf up until it is
under the ceiling. A twin is kept when its sink comes earlier, no sink
below it comes earlier than the earliest sink, hold stays at 1 ps or
where it was, setup at 4 ps in the partition and 5 ps in the top or where
it was, and no slew miss is added. At the top no cell above a partition
pin is swapped, so each partition moves only by its own ceiling. The
ceiling brought the partition's latest sink from 304.2 to 293.9 ps from
its pin (partition run 13), against its budget of 300 ps, and the top's
own latest sink 6.3 ps in (top run 18).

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

The trim lets the worst hold fall to 1 ps, or stay where it was when that
is lower, while the repair stages keep 5 ps. Their margin is for the
route that follows each repair, which moves the wires that the repair was
timed on. The trim changes no wire, and it times the routed wires read
back from their SPEF at SS and FF, with the derates and the 8 ps hold
uncertainty of sign-off, so its figures are sign-off's: 1.86 ps at FF against
sign-off's 1.855 ps in partition run 10, and 4.95 ps against 4.947 ps in
top run 13. No later stage changes what it reads. Hold inside a partition
can read lower in the flat design than in the partition alone, but flat
timing of top run 13 with partition run 10 reads its worst hold, 1.9 ps
at FF inside ``u_cluster_2``, as the partition alone does. The partition's
+1.9 ps at FF is therefore met by every reading, with the 8 ps hold
uncertainty already taken off. It was not lowered by the trim: partition
run 9 read +1.1 ps after its scan-hold ECO, and the trim's hold swaps
raised it. The 1 ps margin holds only for a layout that no route changes
after the trim, so a later ECO route of either level must repair hold to
5 ps again.

7.5 Repair on the routed top
----------------------------

The top's global route estimates its wires with the platform's layer RC.
A layer RC calibrated against the extracted wires of top runs 14 and 14b
(the capacitance of a per-layer fit plus 5% and the platform's resistance
plus 25%) read the 30 worst routed endpoints of top run 14 within 8 ps,
where the platform's RC read them 60 ps too well (its record gives the
correlation). It was fitted on signal nets, though, and it read the clock
nets, whose wires have double spacing, far later than the tree stage: on
the one build's tree hold fell from +0.2 ps to -68.2 ps on the same
placement wires, and to -147.6 ps at the first global route. A tree
balanced on it put the partition pins' target at 292.1 ps against the
225 ps of the top's tree. No stage uses it, and the setup that the route
loses is repaired on the routed top.

Once the top is routed, one ECO round repairs its misses on its extracted
wires, read back for each corner, with margins of 15 ps on slew, 10 ps on
setup and 5 ps on hold. It loads the global routes from the database's
guides before it opens an incremental global route, since one opened on a
database read from disk loads no route (top run 14). The changed nets get
new guides around the others, every other net keeps its guides, and the
whole top is then routed again in detail along them, so that unchanged
nets take the tracks that they had. A full route with new global routes
moved every wire that the repair was computed on (top run 14b: setup from
+10.5 to -68.3 ps), and a detailed route that kept the wires of the
unchanged nets left more violations after its first pass than a full
route (29,406 against about 24,000) and did not converge in two passes.
The flow's extraction read the same slew and setup
as sign-off on top run 9, and hold 3.7 ps lower. The partitions' hold
times are read 10% longer in that repair. A partition's view gives the
hold time at an input without the 5% late derate that flat timing puts
on the partition's own clock path, about 240 to 290 ps at SS, and flat
timing of top run 9 read hold into the partitions' inputs 13 ps lower at
FF than the top did on the views. The clock trim (section 7.4) then mends
what the route leaves under its margins with SLVT twins, which change no
wire.

The slew limit of 320 ps, Liberty's for the kit's cells, stands on every
pin of the top, the partitions' pins among them. The partitions' timing
views carry no limit of their own, so the nets into the partitions and
between them went unchecked until top run 11: a scan net from
``u_cluster_0`` to ``u_cluster_2`` read 682 ps at its partition pin at
SS in top run 10 (62 fF of wire behind the partition's port buffer), and
31 pins were over. Since top run 14 the limit stands in the top's own
constraints of both modes, so every stage from placement on repairs
against it. The ECO round repairs slew with the case analysis on
``test_mode`` and ``test_se`` lifted, since the repair leaves constant
nets alone. A long net whose routed slew the repair's placement
estimate misses, as the context store's scan-enable net of 33 clock
gates, gets a buffer for its farther half of loads.

Each route after a repair has so far brought back a hold miss of under
1 ps that the repair had read as met. The clock trim after the ECO round
(section 7.4) changes no wire and mends such misses with SLVT twins
of the capturing flop's clock cells. A slower flavour of the launching
flop would serve as well, but the flow loads no RVT cells, and its filler
placement then stops for want of RVT fillers (DPL-0050).

8 Power and IR drop
===================

8.1 Supply and limits
---------------------

Bumps lie on a 50 um pitch over the whole top, 7 by 6 on this die, with
VDD and VSS in a checkerboard, so each rail has 21 bumps and each bump
feeds about 5,700 um2. Each bump is modelled as three source points on
every M9 strap of its rail under its 16 um pad. The limit is 3% per rail
at 1.25 times the virus power, which is 2.4% at the virus power itself,
shared as 0.5% inside a partition from its M6 pins and 1.9% in the top
from the bumps to the partition pins and spine cells. Every 20 um tile
whose combined drop at 1.25 times the virus power is above 2.5% with the
base grid is listed in section 8.3.

The virus power in sign-off is 271.5 mW for the top with its four
partitions (60.1 mW each, 26 mW of it in the SRAMs at the specification's
figures), or about 2.3 W/mm2 (top run 13, partition run 10).

8.2 Grid
--------

M8 and M9 carry no signals, so each gives 28% of its width to each rail:
straps 2 um wide (the widest that the layers allow) at a 7.2 um pitch over
the whole die, so that two or three straps of each rail lie under every
bump. Sparse M7 straps (about 5% a rail) join the partitions' M6 pins and
the spine's M6 straps to M8, with a second set over the spine. Denser M5
straps in the spine and the partitions carry the current down to the rows,
with a second set at half pitch in the spine and the channels and one pair
at the east die edge. The partition grid ends in M6 straps, which are its
supply pins.

The grids that the top has had are listed below. Each was drawn on a copy
of the final layouts of top run 13 and partition run 10 and judged by
sign-off's own IR check at the virus power, and the combined figure adds
both levels at 1.25 times that power (run record IR grid 1). The partition
grid has not changed since the base grid.

.. table:: Top grids on the final layout

   ==============  =======  ==================================  ===========  ===========  ============
   Grid            Commit   M8 and M9 straps, extra straps      Top VDD/VSS  Combined     Tiles above
                                                                (%)          VDD/VSS (%)  2.5%
   ==============  =======  ==================================  ===========  ===========  ============
   base            8eee533  1.6 um at 14.4 um                   3.86/3.31    5.25/4.51    242 of 242
   local repair    8949c38  base, with M9 over the spine, M8    3.63/3.18    4.96/4.34    227 of 242
                            along the channel, M7 and M5 in
                            the spine and channels
   signed off      f94390d  2 um at 7.2 um, with the M7 and M5  1.46/1.40    2.25/2.12    none
                            sets of the local repair
   ==============  =======  ==================================  ===========  ===========  ============

8.3 Regions above 2.5% before repair
------------------------------------

With the base grid, every one of the 242 tiles that hold a node is above
2.5% on at least one rail: the 202 tiles over the partitions and the 82
tiles of the top's own cells in the spine and the channels, which share
42 tiles along the partition edges. The other 64 of the die's 306 tiles
hold no node, most of them under the SRAM walls. The regions therefore
cover the four partitions, the spine and both channels.

The drop over a partition is the top's drop at that partition's supply
pins (3.1% to 3.9% at the virus power, against the top's 1.9%) with the
partition's own drop of at most 0.34% added, so a whole partition rises
together, and the unit under a tile (SRAM wall, merge network, slot
buffer) moves its figure by less than 0.5 points. No local set of straps
clears such a region, because straps over every partition are the
die-wide grid. The local repair of commit 8949c38 leaves every partition
tile above 3.7% and 59 of the 82 top tiles above 2.5%. The die-wide M8
and M9 straps clear every tile, so each area's region was cleared by a
die-wide change, as listed below.

.. table:: Changes between the base grid and the signed-off grid

   ==================  ===================================  ====================  ==================
   Area                Change                               Kind                  Worst with the
                                                                                  local repair (%)
   ==================  ===================================  ====================  ==================
   every partition     M8 and M9 straps 2 um at 7.2 um      die-wide              4.96
   spine               as above, with M7 pairs and M5 at    die-wide, local sets  2.92
                       half pitch
   channels            as above, with M5 at half pitch      die-wide, local sets  3.34
   east channel mouth  as the channels, with an M5 pair at  die-wide, local sets  2.80
                       the die edge
   ==================  ===================================  ====================  ==================

The regions of each level are summarized below by the area and the unit
under the tile, from the table of every tile that ``make
check-ir-combined`` writes (``build/checks/ir_regions.csv``, kept for top
run 13 and partition run 10 as ``runs/ir_regions.csv``). Before is the
base grid, local the local repair and after the signed-off grid, each as
the combined drop in % at 1.25 times the virus power. A tile is named by
the SRAM that covers most of it, or else by the unit with the most cell
area in it. Clock mW max is the most power that clock cells draw in one
tile of the group. The check fails where a listed region is above 3% after
repair.

.. table:: Regions of rme_top above 2.5% with the base grid

   ==================  ==============  =====  ==========  =========  =========  ==========  =========  =========  ============
   Area                Unit            Tiles  VDD before  VDD local  VDD after  VSS before  VSS local  VSS after  Clock mW max
   ==================  ==============  =====  ==========  =========  =========  ==========  =========  =========  ============
   spine               configuration   7      2.59-2.82   1.83-2.05  0.41-0.53  2.54-2.88   2.06-2.53  0.64-0.79  0.14
   spine               dispatcher      20     2.65-4.11   1.74-2.74  0.39-1.10  2.93-3.86   2.31-2.92  0.78-1.53  0.17
   spine               APB crossing    2      2.51        2.06       0.54       2.87-2.95   2.31-2.44  0.76-0.77  0.01
   spine               context store   14     2.69-3.31   1.79-2.28  0.28-0.62  2.91-3.59   2.35-2.78  0.78-1.11  0.15
   spine               fill and taps   13     2.56-2.97   1.66-2.38  0.32-0.83  2.84-3.41   2.37-2.81  0.76-1.06  0.09
   spine               report arbiter  12     2.57-3.25   1.79-2.14  0.36-0.50  2.94-3.39   2.40-2.75  0.73-1.01  0.09
   east channel mouth  fill and taps   1      2.92        2.78       0.44       2.87        2.79       0.95       0.00
   east channel mouth  report queue    1      2.94        2.79       0.44       2.88        2.80       0.95       0.00
   east channel        report queue    5      2.72-3.33   2.37-3.09  0.32-0.50  2.57-2.77   2.41-2.62  0.65-0.75  0.00
   west channel mouth  ingress         1      3.08        2.87       0.73       2.84        2.73       0.96       0.00
   west channel        dispatcher      3      3.00-3.47   2.34-3.17  0.53-0.76  2.85-2.87   2.49-2.54  0.79-0.90  0.08
   west channel        ingress         3      3.22-3.65   2.97-3.34  0.74-0.85  2.62-2.80   2.46-2.68  0.82-0.93  0.06
   ==================  ==============  =====  ==========  =========  =========  ==========  =========  =========  ============

.. table:: Regions of rme_cluster above 2.5% with the base grid

   ===========  =============  =====  ==========  =========  =========  ==========  =========  =========  ============
   Area         Unit           Tiles  VDD before  VDD local  VDD after  VSS before  VSS local  VSS after  Clock mW max
   ===========  =============  =====  ==========  =========  =========  ==========  =========  =========  ============
   u_cluster_0  SRAM wall      8      4.47-4.55   4.28-4.36  1.99-2.07  4.07-4.15   3.92-4.00  1.89-1.97  0.00
   u_cluster_0  fill and taps  2      4.40-4.60   4.21-4.41  1.92-2.12  4.01-4.27   3.86-4.13  1.83-2.09  0.04
   u_cluster_0  lane pipeline  11     4.44-4.52   4.25-4.33  1.96-2.04  4.05-4.18   3.91-4.03  1.88-2.00  0.14
   u_cluster_0  lane report    12     4.31-4.51   4.12-4.32  1.83-2.03  3.92-4.13   3.77-3.98  1.74-1.95  0.06
   u_cluster_0  merge network  9      4.44-4.61   4.25-4.42  1.96-2.13  4.06-4.22   3.91-4.07  1.88-2.04  0.20
   u_cluster_0  slot buffer    6      4.55-4.73   4.37-4.55  2.07-2.25  4.17-4.28   4.02-4.13  1.99-2.10  0.09
   u_cluster_1  SRAM wall      8      4.45-4.53   4.29-4.37  1.86-1.93  4.31-4.38   4.14-4.21  1.87-1.94  0.00
   u_cluster_1  fill and taps  1      -           -          -          4.16        3.99       1.74       0.00
   u_cluster_1  lane pipeline  12     4.42-4.50   4.26-4.34  1.83-1.91  4.29-4.42   4.12-4.25  1.85-1.99  0.16
   u_cluster_1  lane report    10     4.29-4.49   4.13-4.33  1.70-1.90  4.15-4.37   3.98-4.20  1.71-1.93  0.06
   u_cluster_1  merge network  9      4.42-4.59   4.26-4.43  1.83-1.99  4.28-4.45   4.11-4.28  1.84-2.01  0.20
   u_cluster_1  slot buffer    11     4.38-4.71   4.22-4.55  1.79-2.12  4.24-4.51   4.07-4.34  1.80-2.07  0.10
   u_cluster_2  SRAM wall      8      4.99-5.07   4.70-4.78  1.90-1.98  4.14-4.21   3.95-4.03  1.91-1.99  0.00
   u_cluster_2  fill and taps  2      4.85-4.92   4.56-4.63  1.83       4.00-4.07   3.82-3.89  1.77-1.85  0.01
   u_cluster_2  lane pipeline  11     4.96-5.04   4.67-4.75  1.88-2.01  4.12-4.25   3.93-4.07  1.89-2.02  0.11
   u_cluster_2  lane report    12     4.83-5.12   4.54-4.83  1.74-2.04  3.98-4.34   3.80-4.15  1.75-2.11  0.06
   u_cluster_2  merge network  10     4.96-5.13   4.67-4.84  1.88-2.04  4.12-4.28   3.94-4.10  1.90-2.05  0.20
   u_cluster_2  slot buffer    10     4.94-5.25   4.65-4.96  1.90-2.17  4.11-4.34   3.92-4.16  1.88-2.12  0.10
   u_cluster_3  SRAM wall      8      4.91-4.99   4.66-4.74  1.73-1.81  4.28-4.36   4.08-4.15  1.88-1.95  0.00
   u_cluster_3  fill and taps  1      4.77        4.52       1.70       -           -          -          0.00
   u_cluster_3  lane pipeline  9      4.88-4.95   4.64-4.70  1.71-1.88  4.26-4.35   4.05-4.15  1.86-1.95  0.14
   u_cluster_3  lane report    11     4.75-4.94   4.51-4.70  1.58-1.77  4.12-4.34   3.92-4.14  1.72-1.94  0.07
   u_cluster_3  merge network  12     4.88-5.05   4.64-4.80  1.71-1.87  4.26-4.42   4.05-4.22  1.85-2.02  0.24
   u_cluster_3  slot buffer    12     4.84-5.17   4.59-4.93  1.67-2.00  4.22-4.49   4.01-4.28  1.81-2.08  0.11
   ===========  =============  =====  ==========  =========  =========  ==========  =========  =========  ============

The maps below show the combined drop of each tile, for the base grid,
the local repair and the signed-off grid, with VDD above VSS. Grey tiles
hold no node of that level, among them the tiles that a macro covers,
since the solver puts a macro's current on the nodes of its pin shapes.

.. figure:: ../runs/ir_map_rme_top.png

   Top cells and macros (top run 13)

.. figure:: ../runs/ir_map_rme_cluster.png

   Partition nodes in their four copies (partition run 10 in top run 13)

8.4 Clock buffers
-----------------

No clock buffer was spread. The clock cells of the listed tiles draw at
most 0.24 mW a tile, and all clock cells together draw 11.1 mW of the
271.5 mW (4%). With the base grid and no current in any clock cell, the
top still reads 3.70% on VDD at the virus power, against 3.86% (a probe
in run record IR grid 1), so the worst partition tile would stay near
5.0% at 1.25 times the power, and spreading the cells only moves their
current. With the signed-off grid no tile is above 2.5%, so the clock
trees keep the insertion delay (501.1 ps derated at SS) and skew
(91.4 ps) of top run 13.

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

8.5 Power-virus run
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
   partition size                      53,543 placed cells against 25,000 planned
                                       (partition run 12), about 51,000 when
                                       corrected from synthesis (section 6.3)
   top size                            45,837 own cells against 12,000 planned
                                       (top run 17), about 47,000 when corrected
                                       from synthesis (section 6.3)
   clock trees                         the flat skew at SS is 104.8 ps derated
                                       against 100 ps (top run 18 with partition
                                       run 13); TT (95.8 ps) and FF (93.7 ps) meet
                                       the limit, and the nominal target of 50 ps
                                       is missed at every corner (56.5, 58.1 and
                                       62.4 ps); the partition's tree meets its
                                       budget at 293.9 ps
   ==================================  ================================================
