==================================================================
Partition bench 2: registers a core reset leaves, and survivors
==================================================================

1 Cause
=======

The specification said that a core reset clears every register, while
the partition's slot contexts and staged config words have no reset and
keep their values. The partition's own bench loaded both before it read
them, so nothing judged what they hold after a reset. The partition's
mutant draw also left three survivors (7, 102 and 106) with neither a
test nor a proof.

2 Registers without a reset
===========================

Every flip-flop of ``rme_cluster`` and ``rme_top`` was listed with Yosys
(``read_slang``, ``proc``, ``flatten``, ``opt_dff``), which folds a
synchronous reset into the flip-flop where there is one, and each
register left without it was read in the RTL. The partition's are listed
below, in bits for the whole partition.

.. table:: Partition registers without a reset

   ==============================================  =====  ==========================================
   Registers                                       Bits   Read only
   ==============================================  =====  ==========================================
   slot contexts (``g_context`` state and rest)    1,744  by an operation of the slot
   slot buffer entries                             2,240  below ``available``, which resets
   report buffer entries                           1,080  below ``count``, which resets
   merge stage registers                           1,116  in M for a byte, whose stages loaded them
   operation and access fields of F to M           298    with the stage's ``kind``, which resets
   input port data registers                       192    with ``in_valid`` or ``config_valid``
   output port data and lane read registers        240    with their valid outputs, which reset
   staged config words (``g_staged``)              256    by a row write
   reset pipeline, ``cluster_port``                4      loaded in every cycle
   ==============================================  =====  ==========================================

The SRAM outputs are not counted, nor the counters that arm the
assertions, which synthesis removes.

The top has 8,651 bits of data registers without a reset in the ingress,
dispatcher, link registers, context-store buffers, report arbiter,
report queue and config links, each read only with a valid bit that
resets. It also has 50 bits of crossing data, written before their
request, and 15 synchronizer and reset register stages. ``m_axis_tdata`` keeps the last report word while
``m_axis_tvalid`` is 0, as the AXI4-Stream protocol allows.

Two of these registers can reach a port at all: a slot context, through
a payload, an END or an evict that reaches a slot first after a reset,
and a staged word, through a row write that follows no data word. The
top never sends either. Its dispatcher gives a newly allocated slot four
context beats or a control beat with START ahead of any payload, and
sends an evict only to a resident slot. Its table engine sends words 0
to the last word of the table's width before every row write. Under the
rules of the interface specification no old value reaches a port, so the
specification (section 2.3) now lists these registers with their reasons,
and the interface specification states the rules (sections 7.1, 7.2 and
7.4). The RTL is unchanged. A clear of the slot contexts would have put
a gate on each of their 1,744 bits after the M stage's context update,
an RTL change after the freeze that no port needs.

3 Bench run
===========

The run ``test=stale`` repeats three rounds. Before each core reset,
slots 0 and 2 of each lane hold open streams that end on a held match,
slot 1 holds a random context, each lane holds four random staged words,
and slot 3 scans 60 bytes with one lane's report credits held and a
table read in flight. The reset then comes alone, at 16 to 18 cycles.
From the first edge that the lanes sample after it, slot 1 is evicted,
slot 0 takes bytes and slot 2 an END, all with no start, slot 3 takes a
control beat with neither END nor START, the match rows are read before
any write, and an opcode row and a next-state row are written with no
data word and read back. The model takes the contexts and words from
before the reset and judges every report, context bit and read word.
A start on slot 3 evicted at once must come back with every field but
the flow and group at 0, and a stream opened while the group starts are
still clear must make no report. Each round ends with the match tables
loaded again and a stream on every slot.

The bench prints these lines for the run.

.. code-block:: text

   stale reset 0: held matches kept 4 of 4, 17 reports by cycle 740
   stale reset 1: held matches kept 4 of 4, 57 reports by cycle 1712
   stale reset 2: held matches kept 4 of 4, 102 reports by cycle 2702
   run stale: 2994 cycles, 280 credits, 117 reports, 48 context beats, 204 reads, 0 errors

A copy of the RTL that clears the slot contexts and the staged words on a
reset fails the run with 76 errors, the first of them the kept context:

.. code-block:: text

   ERROR lane 0 slot 1 context beat 0 is 0000000000000042, expected 51a3c0414fa1d1c2

The bench results are listed below.

.. table:: Partition bench

   =================================  ===============================  ===============================
   Check                              Partition bench 1                This run
   =================================  ===============================  ===============================
   sign-off ``bench``                 11 runs pass, 2.3 s of RTL       12 runs pass, 2.4 s of RTL
                                      simulation                       simulation, 69 s with the build
   ``tb/run_bench.sh --partition``    11 runs pass                     12 runs pass
   same, ``--random-start``           not recorded                     12 runs pass
   sign-off ``coverage``              100% lines (609), 100% branches  100% lines (609), 100% branches
                                      (150)                            (150), 87 s
   sign-off ``gatesim``               pass                             pass, 24 of 24, both netlists of
                                                                       partition run 10 from three
                                                                       random starts and all ones, 298 s
   =================================  ===============================  ===============================

4 Survivors
===========

The draw was run with ``signoff run signoff/rme_cluster.toml --only
mutants`` before and after the new run (144 s and 196 s on 4 threads).
The mutant list names the new run as the run that failed first for 30 of
the 47 caught mutants, and none more is caught. The survivors are the
same, and
each now has a proof under ``tb/proofs`` (``make proofs``, 35 s), which
shows that the mutant changes no port under the rules of the interface
specification. Sign-off's own search does not find these proofs, so it
still counts them.

.. table:: Mutant draw of the partition

   ====================  ===============  ===============
   Draw                  Before           After
   ====================  ===============  ===============
   all modules           29 of 30         29 of 30
   control logic         18 of 20         18 of 20
   survivors             7, 102, 106      7, 102, 106
   ====================  ===============  ===============

The proofs run on SBY with smtbmc and Yices, and none covers a sum wider
than 16 bits. Each has a second task that leaves out its rule, or
compares one output more, and must fail, which it does.

.. table:: Proofs

   =========================  ====  ==============================================================
   Proof                      No.   Statement
   =========================  ====  ==============================================================
   ``report_entry_clock``     7     the report buffer as built and with entry 8's clock gate on an
                                    inverted clock give the same outputs in every half cycle, from
                                    zeros, with inputs that change at rising edges and writes that
                                    find at most 8 entries in use (k-induction, depth 6); without
                                    the room rule ``out_data`` differs at step 19
   ``pending_dead``           106   the match update as built and with the pending dead test forced
                                    give the same outputs for every input, ``second_eos`` where
                                    ``second_valid`` is 1, since the report buffer stores it only
                                    then; compared everywhere, ``second_eos`` differs
   ``read_transition``        102   a lane and the mutant's read register beside it give the same
                                    ``cfg_rdata`` in every cycle with ``cfg_rvalid``, from any
                                    state after a reset, while table commands and data words are
                                    four cycles apart (k-induction, depth 24); with the spacing
                                    dropped a read is answered wrong at step 11
   =========================  ====  ==============================================================

The drawn mutant 102 sits in lane 0, whose ``cfg_rdata`` reaches the
partition's pins only in a cycle after its own ``cfg_rvalid``, so the
pins show no difference in any cycle.

5 Not run
=========

No layout, timing or power check was run, since the RTL is unchanged and
the power workload is the same run. The top's bench was not changed,
because no top port shows a register that a core reset leaves, and the
top's sign-off was not run. The proofs are outside CI.

6 Weaknesses
============

* The proof of 102 repeats the mutated lines of ``rme_lane.sv`` (803 to
  829) beside the lane, with the one change, instead of applying the
  mutation in Yosys. Its SRAMs and clock gates are cut out, so their
  outputs and the registers behind the clock gates take any value.
* The proof of 7 takes the report buffer alone and assumes the lane's
  room rule (reserved at 0, a write only with room), which follows from
  the room check in F but is not proved at the lane. It starts from
  zeros, as sign-off's own proofs do.
* A slot that was scanning when the reset asserted keeps a context with
  or without the bytes then in the lane, so the run never evicts or
  feeds such a slot before a start.
* The fields of an invalid slot or match in an ended context may hold
  merge results from before a reset. They are never read, and the bench
  does not compare them.
* ``tb/run_bench.sh`` lists 11 runs of the top's bench, without
  ``+test=config``, which the top's design file and sign-off run.
