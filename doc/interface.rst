====================================
kamacite-rme interface specification
====================================

kamacite-rme is seen from outside through five interfaces: the ingress
stream, the report stream, the APB register port, the clocks and resets,
and the test port. This document gives every port, register, word format
and ordering rule that can be observed at them. Internal links between the
top and the partitions are given in section 7, because the partitions are
hardened and integrated as separate views.

1 Conventions
=============

Every signal is active high unless its name ends in ``_n`` or is ``presetn``.
Bit 0 is the least significant bit. Byte 0 of a stream word is bits 7:0.
A transfer on an AXI4-Stream port takes place at a rising ``clk`` edge at
which both ``tvalid`` and ``tready`` are 1. An APB access follows the AMBA
APB protocol with ``pready`` and ``pslverr``. Cycle numbers count rising
edges of ``clk``.

2 Ports of rme_top
==================

The top ports are listed below, grouped by interface and edge.

.. table:: Top ports

   ===================  =====  ======  =====  =========================================
   Port                 Dir    Width   Edge   Function
   ===================  =====  ======  =====  =========================================
   ``clk``              in     1       south  core clock, 900 MHz
   ``rst_n``            in     1       south  core reset, active low, asynchronous
   ``pclk``             in     1       south  APB clock, 100 MHz, asynchronous to clk
   ``presetn``          in     1       south  APB reset, active low, asynchronous
   ``s_axis_tvalid``    in     1       west   ingress beat valid
   ``s_axis_tready``    out    1       west   ingress beat accepted
   ``s_axis_tdata``     in     128     west   payload bytes, byte 0 first
   ``s_axis_tkeep``     in     16      west   byte valid, one bit per byte
   ``s_axis_tlast``     in     1       west   last beat of the stream
   ``s_axis_tid``       in     8       west   flow ID
   ``s_axis_tuser``     in     4       west   bits 2:0 rule group, bit 3 start of stream
   ``m_axis_tvalid``    out    1       east   report valid
   ``m_axis_tready``    in     1       east   report accepted
   ``m_axis_tdata``     out    64      east   report word (section 4)
   ``apb_psel``         in     1       south  APB select
   ``apb_penable``      in     1       south  APB enable
   ``apb_pwrite``       in     1       south  APB write
   ``apb_paddr``        in     12      south  APB byte address
   ``apb_pwdata``       in     32      south  APB write data
   ``apb_pstrb``        in     4       south  APB write strobes
   ``apb_prdata``       out    32      south  APB read data
   ``apb_pready``       out    1       south  APB ready
   ``apb_pslverr``      out    1       south  APB error
   ``test_mode``        in     1       south  0 in function, 1 in every test mode
   ``test_se``          in     1       south  scan enable
   ``test_si``          in     10      south  scan inputs
   ``test_so``          out    10      south  scan outputs
   ===================  =====  ======  =====  =========================================

In function mode ``test_mode`` and ``test_se`` must be 0. Section 8 gives the
scan chains.

3 Ingress stream
================

3.1 Beats and streams
---------------------

A stream is the payload of one flow, from a beat with start of stream
(``s_axis_tuser[3]``) to a beat with ``s_axis_tlast``. A flow is named by
``s_axis_tid``, so 256 streams can be open at once. Beats of different flows
may be interleaved in any order. The rule group in ``s_axis_tuser[2:0]`` is
read only on the start-of-stream beat and holds for the whole stream.

The bytes of a beat are those whose ``s_axis_tkeep`` bit is 1, taken from
byte 0 upward. ``s_axis_tkeep`` must be a contiguous run of ones from bit 0.
A beat with ``s_axis_tkeep`` of 0 carries no payload and is legal. Its
``s_axis_tlast`` still ends the stream.

The offset of a byte is its position in the stream, counted from 0.
Offsets are kept modulo 65,536 (section 5.6).

3.2 Acceptance
--------------

``s_axis_tready`` is 0 while the core domain is in reset, and after a core
reset until ``CONTROL.ENABLE`` is set. While enabled, a beat is accepted
while the ingress and dispatcher pipeline ahead of the slot buffers has
room. That pipeline holds up to three beats. A beat leaves it once its flow
is resident in a lane slot or has been made resident, and that slot's
buffer has room for the beat. Beats are taken strictly in arrival order, so
a beat that waits holds every beat behind it.

3.3 Throughput condition
------------------------

Each lane slot buffers four link beats of 8 bytes, which is 32 bytes or two
full ingress beats, and scans one byte of its flow every four cycles. A
full ingress beat therefore drains from a slot in 64 cycles. The block scans
8 bytes per cycle when all 32 slots hold resident flows and every slot
buffer is refilled before it runs empty. A source that sends one beat of
each of 32 open flows in turn meets this condition, because each flow then
receives a beat every 32 to 64 cycles. A burst of one flow on an idle block
fills that slot's buffer with two beats and the ingress pipeline with three
more, so the first five beats are taken within 14 cycles. The ingress then
takes one beat of the burst every 64 cycles while the slot drains.

3.4 Flow residency
------------------

The dispatcher keeps up to 32 flows resident, one in each lane slot. A flow
that is not resident is either closed or suspended with its context in the
context store. The outcome for each kind of beat is given below.

.. table:: Handling of an ingress beat

   ===================================  ================================================
   Beat and flow state                  Outcome
   ===================================  ================================================
   start of stream, flow closed         a free slot is taken, the stream starts
   start of stream, flow resident       the open stream is ended as at ``s_axis_tlast``,
                                        then the new stream starts in the same slot;
                                        ``ERROR_COUNT`` is incremented
   start of stream, flow suspended      the context is resumed and ended as at
                                        ``s_axis_tlast``, then the new stream starts;
                                        ``ERROR_COUNT`` is incremented
   no start of stream, flow resident    the bytes are scanned
   no start of stream, flow suspended   the context is resumed into a free slot, then
                                        the bytes are scanned
   no start of stream, flow closed      the beat is taken as a start of stream with the
                                        rule group of its ``s_axis_tuser``;
                                        ``ERROR_COUNT`` is incremented
   beat with ``s_axis_tkeep`` of 0      no slot is taken and no flow is evicted;
   and ``s_axis_tlast``, flow closed    ``ERROR_COUNT`` is incremented unless the beat
                                        has start of stream
   ``s_axis_tkeep`` not contiguous      only the run of ones from bit 0 is scanned;
                                        ``ERROR_COUNT`` is incremented
   ===================================  ================================================

A free slot is one with no flow, or one whose stream has ended. When no slot
is free, an idle slot is evicted. An idle slot holds a resident flow with no
byte in its buffer or in the lane pipeline. Its context is written to the
context store and the flow becomes suspended. ``EVICT_COUNT`` counts these
evictions. When no slot is free or idle, the beat waits.

3.5 Conflicts on one flow
-------------------------

A beat for a flow whose eviction is in progress waits until the evicted
context has been written to the context store. Because the beat that caused
the eviction holds the ingress until then, such a beat can only arrive
behind it. The flow is then resumed, possibly in another lane, and its
reports stay in order. Reports of one
stream always leave in the order in which they were found. Reports of
different flows leave in an order that is free.

4 Report stream
===============

Each match leaves as one 64-bit report beat on ``m_axis_tdata``. The fields
are listed below.

.. table:: Report word

   =======  ==========  ===========================================================
   Bits     Field       Meaning
   =======  ==========  ===========================================================
   15:0     END         offset of the last byte of the match, modulo 65,536
   31:16    START       offset of the first byte of the match, modulo 65,536
   37:32    RULE        rule index within the group
   40:38    GROUP       rule group of the stream
   48:41    FLOW        flow ID of the stream
   49       LOST        a match of this stream was lost since its previous report
   50       SAT         the stream has passed offset 65,535, so offsets are modulo 65,536
   53:51    LANE        lane that scanned the stream
   55:54    SLOT        slot of the lane
   56       EOS         the report was made at the end of the stream
   63:57    zero
   =======  ==========  ===========================================================

``m_axis_tvalid`` is 0 while the core domain is in reset. A report beat is
held stable until it is accepted. When ``m_axis_tready`` stays low the report
queue fills, the lanes stop scanning, and no report is lost.

4.1 Report rate
---------------

The report queue holds 128 reports in a single-port SRAM and passes a
report straight to the output when it is empty. Once it holds a backlog it
sustains 0.5 reports per cycle. Full-rate scanning of 8 bytes per cycle
therefore holds while the reports average at most one for every 16 bytes
scanned. Above that rate the lanes stop issuing bytes as needed, and nothing
is lost.

4.2 Report latency
------------------

The latency of a report is counted from the cycle in which the byte that
completes it is in the first lane stage (F). Without contention for the
report path, the report is on ``m_axis_tdata`` with ``m_axis_tvalid`` at 1 in
cycle F+11, and a second report of the same byte in cycle F+12. The bound
stated by the specification is 13 cycles.

On an idle block, the F cycle can be found from the ports. A start-of-stream
beat accepted in cycle A is started in the lane in the first turn of its
slot at or after cycle A+7, which is one of the cycles A+7 to A+10. Byte k of
that beat is in F 4(k+1) cycles after that turn. A report therefore leaves
between cycle A+4k+22 and cycle A+4k+25, depending on the phase of the slot.

5 Match semantics
=================

5.1 Rules and tables
--------------------

Rules are compiled, outside the block, into four tables that every lane
holds. A rule group is a set of up to 64 rules that share a class map and
a start state. A stream scans against the rules of its group only. Section 6
gives the table formats and section 5 of the specification gives the
algorithm. The outcome at the report port is defined below for the rules
as compiled.

5.2 Leftmost-longest matching
-----------------------------

For each stream the block reports non-overlapping matches. Each match is
the leftmost one that starts after the end of the previous report, and of
the matches with that start the longest. Where rules of one group match
the same span, the lowest rule index is reported. Matching is unanchored,
so a match may start at any offset.

5.3 Pending matches
-------------------

A match that starts after the current report candidate, while that
candidate can still grow, is held as one pending match. When a second such
match would be needed, the LOST bit of the stream's next report is set.
``LOST_COUNT`` counts the reports sent with LOST. A loss after the last
report of a stream is not reported. A pending match that the growing candidate
overlaps is dropped without loss.

5.4 End of stream
-----------------

At the end of a stream the held match and then the pending match, where
there are any, are reported in consecutive report cycles with EOS at 1. No
later byte is needed for either. A held match that the last byte ends is
reported ahead of them with EOS at 0.

5.5 Dead state
--------------

When a stream reaches the dead state (state 0), its held match and then its
pending match are reported at once, and scanning restarts at the next byte
from the group's start state.

5.6 Offsets beyond 65,535
-------------------------

Offsets wrap at 65,536, and every report of a stream after its byte at
offset 65,536 has been scanned carries SAT. A stream of exactly 65,536 bytes
therefore reports with SAT at 0, and a longer one with SAT at 1. Order among
starts is judged by their distance from the current byte, so matches beyond
offset 65,535 are found and reported as they would be at lower offsets. A
candidate, held or pending match that starts 65,535 bytes before the
current byte is ended there: a candidate is dropped, and a held or pending
match is reported as it stands. Each sets LOST.

6 Registers
===========

6.1 Access
----------

Registers are 32 bits wide at word addresses. Every register is held in the
core domain and is reached through the clock crossing, so an access takes
several ``pclk`` cycles and ends when ``apb_pready`` is 1. The outcome of an
access in the reset cases is given below.

.. table:: Accesses around resets

   ===========================================================================================  =======================================
   Case                                                                                         Outcome
   ===========================================================================================  =======================================
   APB domain in reset                                                                          ``apb_pready`` is 0, the access waits
   core domain in reset when the access starts                                                  ends with ``apb_pslverr``, no effect
   core domain out of reset for less than 2 ``pclk`` periods when the access starts             ends with ``apb_pslverr`` and no effect,
                                                                                                or completes normally
   core domain enters reset during the access                                                   ends with ``apb_pslverr``; a write may
                                                                                                or may not have taken effect
   APB domain enters reset during the access                                                    the access is abandoned; a write takes
                                                                                                effect completely or not at all
   address not in the map                                                                       ends with ``apb_pslverr``, reads 0
   write to a read-only register                                                                ends with ``apb_pslverr``, no effect
   ===========================================================================================  =======================================

Writes honour ``apb_pstrb`` byte by byte, except a write to ``TABLE_CMD``,
which must have all four strobes set and otherwise ends with
``apb_pslverr``.

6.2 Register map
----------------

The register map is listed below.

.. table:: Register map

   ==========  ==================  ======  ==================================================
   Address     Name                Type    Contents
   ==========  ==================  ======  ==================================================
   0x000       ``ID``              RO      0x524D4501
   0x004       ``CONTROL``         RW      bit 0 ENABLE: ingress and lanes run; reset 0
   0x008       ``STATUS``          RO      bit 0 IDLE: no byte buffered or in a lane, no
                                           report in the report queue or waiting at the
                                           report port; bit 1 ENABLED: the value of
                                           ``CONTROL.ENABLE``
   0x010       ``BYTE_COUNT``      RC      bytes of the beats that have left the ingress
                                           pipeline (section 3.2), counting only the run
                                           of ones of ``s_axis_tkeep`` from bit 0
   0x014       ``REPORT_COUNT``    RC      reports sent on the report stream
   0x018       ``LOST_COUNT``      RC      reports sent with LOST set
   0x01C       ``ERROR_COUNT``     RC      malformed beats (section 3.4), each counted once
                                           as it leaves the ingress pipeline
   0x020       ``EVICT_COUNT``     RC      slots evicted to the context store
   0x040+4g    ``GROUP_START``     RW      bits 6:0 start state of rule group g, g = 0 to 7
   0x100       ``TABLE_CMD``       RW      indirect table command (section 6.3)
   0x110+4w    ``TABLE_WDATA``     RW      word w of the table write data, w = 0 to 3
   0x120+4w    ``TABLE_RDATA``     RO      word w of the last table read, w = 0 to 3
   ==========  ==================  ======  ==================================================

Counters (RC) count up from 0, wrap at 2^32, and are cleared by any write,
whatever its strobes. Bits that a table does not name read as 0 and ignore
writes. All registers reset to 0 on a core reset, except ``ID``, and
``STATUS``, whose IDLE reads 1 once the block is empty.

6.3 Indirect table access
-------------------------

A write to ``TABLE_CMD`` starts a table operation on the core side, and the
APB access ends once the operation is complete in every addressed lane. Its
fields are listed below.

.. table:: TABLE_CMD fields

   =======  ===========  ==================================================
   Bits     Field        Meaning
   =======  ===========  ==================================================
   7:0      ROW          table row
   9:8      TABLE        0 byte class, 1 next state, 2 opcode index, 3 opcode
   10       WRITE        1 write ``TABLE_WDATA`` to the row, 0 read the row
   11       FILL         with WRITE, write every row of the table
   14:12    READ_LANE    lane read by a read command
   23:16    LANE_MASK    lanes written by a write command
   =======  ===========  ==================================================

A table word is 32, 64 or 128 bits wide (section 6.4). ``TABLE_WDATA0``
holds bits 31:0, and so on. Bits beyond the table's width are ignored on a
write and read as 0. A read fills ``TABLE_RDATA`` with the row of the lane
in READ_LANE. A write with ``LANE_MASK`` 0 writes nothing and ends normally.

Each row write takes one bubble of the lane's slot rotation and is applied
to each table in the cycle in which that bubble would have read it. Bytes
issued after the bubble see the new word, and bytes issued before it see
the old one. For bytes already accepted at the ingress when the write
starts, the order is free. Bytes of beats accepted after the ``TABLE_CMD``
access has ended see the new word. A fill takes 256 bubbles in each lane,
64 from each slot.

A write to ``GROUP_START`` is ordered against bytes in the same way as a
table write.

6.4 Table formats
-----------------

The four tables of a lane are given below. S is the number of start slots
per state, 6 in this design (specification, section 6.1).

.. table:: Table formats

   ============  ======  ===========================  ==========================================
   Table         Rows    Row address                  Word
   ============  ======  ===========================  ==========================================
   byte class    256     byte value                   32 bits; bits 4g+3:4g class of group g
   next state    256     {state[6:0], class[3]}       64 bits; bits 8k+6:8k next state for
                                                      class[2:0] = k, bit 8k+7 is 0
   opcode index  256     {state[6:0], class[3]}       64 bits; bits 8k+7:8k opcode index for
                                                      class[2:0] = k
   opcode        256     opcode index                 128 bits; field j at bits (S+8)j+S+7:(S+8)j
   ============  ======  ===========================  ==========================================

Field j of an opcode word, for j = 0 to S-1, describes slot j of the new
state. Bits 127:S(S+8) are 0. The bits of a field are listed below.

.. table:: Opcode field j

   ==========  ======  =====================================================
   Bits        Name    Meaning
   ==========  ======  =====================================================
   S-1:0       FEED    old slots whose starts feed slot j
   S           OPEN    the current byte opens a candidate in slot j
   S+1         ACCEPT  slot j ends a match of its rule after this byte
   S+7:S+2     RULE    rule index of that match
   ==========  ======  =====================================================

7 Partition ports
=================

7.1 Port list
-------------

The partition ``rme_cluster`` holds lanes 2c and 2c+1, where c is its
``cluster_id``. Every port except ``clk`` and the test ports is registered
directly inside the partition. Its ports are listed below; ``lN_`` stands for
``l0_`` and ``l1_``.

.. table:: Partition ports

   =========================  ====  =====  =================================================
   Port                       Dir   Width  Function
   =========================  ====  =====  =================================================
   ``clk``                    in    1      core clock
   ``core_rst``               in    1      core reset, synchronous, active high
   ``cluster_id``             in    2      partition number, tied in the top
   ``test_mode``              in    1      test mode
   ``test_se``                in    1      scan enable
   ``test_si``                in    8      scan inputs
   ``test_so``                out   8      scan outputs
   ``lN_in_valid``            in    1      in-link beat valid
   ``lN_in_slot``             in    2      slot of the beat
   ``lN_in_type``             in    2      0 payload, 1 context, 2 control, 3 evict
   ``lN_in_count``            in    3      payload: bytes minus 1; context: beat index
   ``lN_in_last``             in    1      payload: end of stream after these bytes
   ``lN_in_data``             in    64     payload bytes, context bits or control fields
   ``lN_in_credit_valid``     out   1      slot buffer entries freed
   ``lN_in_credit_slot``      out   2      slot whose entries were freed
   ``lN_in_credit_count``     out   3      number of entries freed, 1 to 4
   ``lN_out_valid``           out   1      out-link beat valid
   ``lN_out_type``            out   1      0 report, 1 context beat
   ``lN_out_index``           out   2      context beat index
   ``lN_out_data``            out   64     report word or context bits
   ``lN_out_credit``          in    1      one report credit returned
   ``cfg_valid``              in    1      config command valid
   ``cfg_op``                 in    2      0 data word, 1 table write, 2 table read, 3 register
   ``cfg_lane_mask``          in    2      lanes addressed
   ``cfg_table``              in    2      table
   ``cfg_addr``               in    8      row, or register number
   ``cfg_word``               in    2      data word index
   ``cfg_data``               in    32     data word
   ``cfg_rvalid``             out   1      read word valid
   ``cfg_rdata``              out   32     read word
   =========================  ====  =====  =================================================

Each group of outputs is defined only in a cycle in which its valid output
is 1, which is ``lN_in_credit_valid`` for the credit outputs,
``lN_out_valid`` for the out link and ``cfg_rvalid`` for ``cfg_rdata``.
In other cycles those outputs may show older values, also from before a
core reset.

7.2 In link
-----------

An in-link beat enters the slot buffer of ``lN_in_slot``. Each slot buffer
holds four entries, and the top keeps one credit counter for each slot,
starting at 4. A beat takes one credit. The lane returns credits as it
consumes entries. The entry types are listed below.

.. table:: In-link beat types

   ========  ======================================================================
   Type      Contents
   ========  ======================================================================
   payload   ``count``\ +1 bytes, byte 0 in bits 7:0; with ``last`` the stream ends
             after them
   context   bits 64i+63:64i of a context word, i = ``count``; the four beats are sent
             in order, and the slot takes the context when the fourth has arrived
   control   bits 7:0 flow ID, bits 10:8 rule group, bit 16 END, bit 17 START; END
             ends the open stream as a last byte would, START then begins a new stream
             with the flow ID and group
   evict     the slot's context is sent on the out link and the slot is freed
   ========  ======================================================================

A core reset leaves the context in each slot as it was. The top therefore
opens a slot with a control beat with START, or with a context, before it
sends the slot a payload, an END or an evict after a reset. Such a beat
that reaches a slot first works on the context that the slot kept. A slot
that was scanning when the reset asserted may keep a context with or
without the bytes that were then in the lane.

7.3 Out link
------------

The out link carries reports and evicted contexts in one ordered stream,
with reports ahead of context beats when both wait. A report beat holds the
report word of section 4, complete with LANE. Reports use credits, four at
reset, returned by ``lN_out_credit``. An evicted context is sent as four
context beats in index order, once no report is waiting and all four
report credits have returned. A report that becomes ready meanwhile is sent
between the context beats. The top issues an evict to a lane only when that
lane's context buffer in the top is empty, so context beats need no
credit. The context beats are read from the slot as they leave, so the top
sends an evicted slot no start or context until four cycles after its last
context beat; a start taken earlier would replace the context on its way
out.

7.4 Config link
---------------

The config link carries one command per cycle at most. Data words are
staged in each addressed lane until a table write. A table write or read
takes the next turn of the slot rotation and is applied within a fixed
time, so the link has no flow control. Commands to one lane, data words
included, must be at least four cycles apart, because a data word one or
two cycles after a table write can change the row being written. The top
sends its commands at least five cycles apart, row writes exactly five and
reads of a row's words 11, so that the successive table commands of one
access take their turns from different slots. A read returns word
``cfg_word`` of the row on ``cfg_rdata`` with ``cfg_rvalid``, which rises
six cycles after the edge that samples the read. Register 0 to 7 hold the
start states of rule groups 0 to 7.

The staged words keep their values through a core reset, and the group
start registers are cleared. The top sends every word of a table's width
before each row write, so the words from before a reset are never
written. A row write that follows fewer words after a reset writes the
older words in the others.

8 Test port
===========

Every flip-flop is on a scan chain. ``test_si[k]`` and ``test_so[k]`` are the
ends of chain k. Chains 0 to 7 run through chain k of each of the four
partitions and through part of the top's core-domain flip-flops. Chain 8
holds the rest of the top's core-domain flip-flops and chain 9 the
``pclk``-domain flip-flops. No chain mixes clock domains. The scan flip-flop
inverts, so a chain inverts once for each flip-flop that it passes.

In shift mode ``test_mode`` and ``test_se`` are 1 and both clocks run at
100 MHz. Every SRAM chip enable is held low while ``test_se`` is 1, and every
clock gate is open.
