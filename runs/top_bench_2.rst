==================================================================
Top bench 2: virus SRAM reads and the top draw's survivors
==================================================================

1 Cause
=======

The IR analysis takes every SRAM's power as that of a read in every
cycle, and the requirements ask that the power-virus run read every lane
SRAM in every cycle. Nothing measured it, and the virus run was not
described in the specification. The top's mutant draw left four
survivors (28 of 30 and 18 of 20, top run 13's sign-off), with no test
or proof for any of them.

2 Change
========

The virus window of both benches is opened and closed in one place
(``tb/rme_tb_sram_reads.sv``), which prints ``FIGURE virus_start_ns`` and
``FIGURE virus_end_ns``, the two figures that both levels' power
configurations name, and gives the same two values to the SRAM read
counters. The counters sit on the chip enable of each macro model. A
first version bound them in the benches, and sign-off's design check
refused it::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 3 places where the bench reaches inside the design:
            tb/rme_tb_sram_reads.sv:142 bind fakeram7_256x32, ...

The binds are therefore in the project's check ``make check-virus-reads``
(``scripts/checks/virus_reads.sh``), which builds both benches with the
counters, runs ``+test=virus +sram_reads`` and fails unless every lane
SRAM is enabled at every clock edge of the window. The check also
requires that each level's power configuration takes its window from
these two figures. Its self-test binds the counters to the write enables
and must fail. The specification describes the virus run (section 8.2).

Two survivors are proved to change no port (``make formal``, SBY with
smtbmc and z3, ``tb/formal``). Each proof has an open task that drops its
input rule and must fail.

3 Results
=========

``make check-virus-reads`` ended as follows::

    virus_reads: rme_top: 32 lane SRAMs read at all 2050 edges of the power window, 7985.312 to 10262.862 ns
    virus_reads: rme_cluster: 8 lane SRAMs read at all 2050 edges of the power window, 3935.995 to 6213.545 ns
    virus_reads: PASS every lane SRAM read in every cycle of both power windows

Its self-test (``make check-virus-reads-selftest``), with the counters on
the write enables, ended as follows::

    ERROR virus: rme_top_tb.dut.u_cluster_0.u_lane_0.u_class.u_sram.read_counter read in 0 of the 2050 cycles of the power window (cycle 9277, 10307302)
    virus_reads: FAIL rme_top: the virus run failed, see build/checks/selftest/virus_reads/rme_top/run.test=virus.log
    virus_reads: FAIL rme_cluster: the virus run failed, see build/checks/selftest/virus_reads/rme_cluster/run.test=virus.log
    virus_reads: FAIL 2 problems
    selftest virus_reads: PASS the check failed on its bad input (status 1, 'read in 0 of the [0-9]+ cycles of the power window')

The virus reads are listed below.

.. table:: Lane SRAM reads in the power window

   =========  ==============================  ======  =========================
   Level      Window (ns)                     Edges   Reads per lane SRAM
   =========  ==============================  ======  =========================
   top        7,985.312 to 10,262.862         2,050   2,050 for all 32
   partition  3,935.995 to 6,213.545          2,050   2,050 for all 8
   =========  ==============================  ======  =========================

The top's bounds are the ones that top run 13's sign-off gave its power
run (``+so_from_ns=7985.312 +so_to_ns=10262.862``, 2,277.55 ns), and the
partition's those of partition run 10's sign-off with its own bench
(``+so_from_ns=3935.995 +so_to_ns=6213.545``). The stimulus is the same
as before, so the sign-off power (271.5 mW at the top, 60.1 mW in the
partition) and both IR results stand as recorded.

The survivors are listed below.

.. table:: Survivors of the top draw

   ====  ========================  ==========================================  ===============
   No.   Place                     Reading                                     Answer
   ====  ========================  ==========================================  ===============
   6     rme_config.sv:491         bit 3 of ``engine_drain`` at 1, so a        proof (section 7)
                                   table write's APB access ends 8 core
                                   cycles sooner, still after every lane
                                   has applied the write
   10    rme_sram_256x128.sv:21    ``we_in`` of the low context-store macro    proof
                                   at 1, so a read also writes the row that
                                   it reads
   96    rme_lane.sv:501           ``o_read`` high in reset, so                proof (section 6)
                                   ``cfg_rvalid`` pulses in the first cycle
                                   after the partition's reset, which the
                                   top's idle engine ignores
   104   rme_lane.sv:332           ``f_enter`` without its kind test, so a     proof
                                   reserve bit passes to C only in the
                                   first cycles of a reset
   ====  ========================  ==========================================  ===============

The mutant counts of ``signoff run signoff/rme_top.toml --only mutants``
on 4 threads are listed below, before the change (the main branch, as in
top run 13's sign-off) and after it. The draw and its four survivors are
the same in both, since the sign-off bench's runs are unchanged, and
sign-off does not read the project's proofs.

.. table:: Mutants of the top draw

   ======  ============  ================  ======
   Run     All (bar 26)  Control (bar 14)  Time
   ======  ============  ================  ======
   before  28 of 30      18 of 20          563 s
   after   28 of 30      18 of 20          575 s
   ======  ============  ================  ======

Sign-off still counts the two proved survivors as survivors, because its
own proof takes no input rule.

The two proofs are listed below.

.. table:: Proofs

   ==========================  =========================================  ==============
   Proof                       Claim and input rule                       Open task
   ==========================  =========================================  ==============
   ``context_store_survivor``  valid read data equal with either low      fails at step 2
                               macro, while only a suspended flow is
                               read; k-induction passes in 58 s
   ``lane_survivor``           every slot operation in F sees the same    fails at step 5
                               reserved count, with resets of at least
                               16 cycles; k-induction passes in 1 s
   ==========================  =========================================  ==============

With ``o_read`` held high in reset in both lanes of a scratch copy, the
partition's own bench failed in all 11 runs (``config read valid with no
read outstanding``), and with the kind test dropped from ``f_enter`` it
passed all 11.

4 Not run
=========

Gate-level runs, power and IR were not repeated, since the stimulus and
the design are unchanged. The read counters run on the RTL only.

5 Weaknesses
============

* Survivor 6 changes only when the APB access of a table write ends. The
  interface specification leaves that duration free, so no test written
  from it can tell the mutant apart. Section 7 proves that the mutant still
  ends every table write after the lanes have written it.
* Survivor 96 shows only at the partition's pins. That the top's engine
  cannot be waiting for a read in the first cycles after a core reset of
  the specified length was a reading of the crossing and the engine when
  this record was written. It is now proved (section 6), and the top
  still has no test for it.
* The counts are not judged by sign-off's own bench runs, since a bench
  that reaches inside the design is refused there. They stand on the
  project's check.
* Both proofs start from zeros. The context-store proof holds one row of
  each macro, leaves the granted buffer word free and joins the mutant's
  low macro to the store's pins, since no register of the store reads
  its read data. The lane proof cuts every register behind a clock gate
  to a free value and lets the SRAMs read free data. It rests on the
  reading, stated in its wrapper, that the reserve bits of C to M reach
  only the report buffer's room and that the room reaches only
  ``f_enter``. Both tie ``test_se`` to 0, so they cover function mode
  only.
* ``tb/run_bench.sh`` took about 13 minutes to build each bench on this
  machine (sign-off built and ran all 12 runs of the same bench in 90 s), so
  the check takes about 26 minutes. Its run list of the top also leaves
  out ``+test=config``, which the design file lists, so ``make sim`` does
  not run that run.
* The context store's two SRAMs and the report queue are not counted.
  The virus run reads neither, so their power in the window is a margin.

6 Survivor 96
=============

Mutant 96 holds ``o_read`` at 1 in reset in lane 0 of partition 0. With
the change in a scratch copy of the RTL, a short Verilator run of the
partition alone showed ``cfg_rvalid`` at 1 only four cycles after its
``core_rst`` input falls, with no read sent. ``o_read`` reaches only
the lane's read register and ``cfg_rvalid``, so no other pin of the
partition changes. In the top those two pins reach only the config link
read registers and the config unit, whose engine takes an answer only in
``ENGINE_READ_WAIT`` from the partition of READ_LANE.

An APB request raised before the APB side sees a core reset is dropped
there with ``apb_pslverr``, which a reset of 4 ``pclk`` periods makes sure
of before the core leaves reset (specification, section 2.3). The next
request is raised only two ``pclk`` stages after the core has left reset,
so the engine cannot be waiting when the pulse arrives, and no top test
within the specification can show the mutant. ``make formal`` now runs
``tb/formal/config_read_survivor.sby`` in two lemmas, both from a start of
zeros with ``test_se`` at 0. The first runs on the top with its
partitions, ingress, dispatcher, context store and report path cut out,
and with both clocks, a formal step being half a ``clk`` period and each
``pclk`` level lasting at least nine steps. It claims that an answer
given by a partition while it is in reset or in the eight cycles after it
reaches the config unit only while the engine waits for no read, and it
checks the wrapper's copy of the read link registers against the top's
own. The second runs on two config units with the same inputs but their
read links, and claims that answers from a partition that the engine
does not wait for, and words with ``cfg_rvalid`` at 0, change no register
and no output.

The tasks are listed below, with the times of the ``make formal`` run
beside other jobs. Each runs as ``cd tb/formal && sby -f -d
../../build/formal/config_read_TASK config_read_survivor.sby TASK``.

.. table:: Proof tasks of survivor 96

   ===============  =====================================  ===========  ======================  ======
   Task             Rule                                   Engine       Result                  Time
   ===============  =====================================  ===========  ======================  ======
   ``reset_proof``  core resets of 4 ``pclk`` and 16       abc pdr      pass                    22 s
                    ``clk`` periods at least
   ``reset_open``   16 ``clk`` periods alone               abc bmc3     fails at step 78, as    5 s
                                                                        expected
   ``reset_reach``  as the proof, asking that no read be   abc bmc3     fails at step 116, as   9 s
                    waited for after an early answer                    expected
   ``idle_proof``   answers differ only while the engine   smtbmc z3    pass, k-induction of    3 s
                    does not wait for their partition                   depth 4
   ``idle_open``    no rule                                smtbmc z3    fails at step 4, as     3 s
                                                                        expected
   ===============  =====================================  ===========  ======================  ======

``make formal`` ran all nine tasks in 1 min 46 s and ended with status 0.
SBY ended the new tasks as follows::

    SBY  5:09:50 [../../build/formal/config_read_reset_proof] DONE (PASS, rc=0)
    SBY  5:09:55 [../../build/formal/config_read_reset_open] DONE (FAIL, rc=0)
    SBY  5:10:05 [../../build/formal/config_read_reset_reach] DONE (FAIL, rc=0)
    SBY  5:10:08 [../../build/formal/config_read_idle_proof] DONE (PASS, rc=0)
    SBY  5:10:12 [../../build/formal/config_read_idle_open] DONE (FAIL, rc=0)

In the trace of ``reset_open``, a core reset of 16 ``clk`` periods ends
before the APB side has seen it, a ``TABLE_CMD`` read that the APB side
raises at the edge at which it first sees the reset is taken in the first
core cycle after the reset, and the engine waits for the read two cycles
later, inside the window. In the trace of ``reset_reach``, a power-up
reset at the minimum length is followed by an answer in the window and a
read that the engine waits for 23 cycles after the core reset ends. A
first attempt with both lemmas in one pair of the top and a second config
unit was stopped after 12 minutes of abc pdr at frame 371, without a
result. Sign-off's mutant count was not run again, since neither the RTL
nor the sign-off bench changed.

The following remain unchecked:

* The partition side, that the mutant changes only ``cfg_rvalid`` and
  ``cfg_rdata`` and pulses only four cycles after the reset, rests on the
  reading of ``o_read``'s loads and one simulation from one reset, not on
  a proof.
* The lemmas are joined by reading: the config unit's other inputs are
  the same in both designs as long as its outputs are, and the second
  lemma takes the read links as free inputs under its rule.
* The window of eight cycles is a margin chosen over those four. In a
  scratch copy of the wrapper, ``reset_proof`` also passes with a window
  of 15 cycles, and with 40 cycles the claim fails at step 116, as
  ``reset_reach`` leads one to expect.
* The clock model has no upper bound on the ``pclk`` period and puts
  ``pclk`` edges on ``clk`` edges or half-way between them.
* Both lemmas tie ``test_se`` to 0, so they cover function mode only.
* Sign-off still counts survivor 96, since it reads no proof.

7 Survivor 6
============

Mutant 6 holds bit 3 of the next value of ``engine_drain`` at 1
(``rme_config.sv:491``, pin Y of the multiplexer of the engine's reset
branch). The drain count then starts at 8 after each row command, so the
engine completes a table write 8 cycles after its last row command
instead of 16, and the APB access ends 8 core cycles sooner.

The interface specification gives no time for a table write. Section 6.1
says that an access takes several ``pclk`` cycles and ends when
``apb_pready`` is 1, and lists the outcomes around resets. Section 6.3 says
that the APB access of a ``TABLE_CMD`` write ends once the operation is
complete in every addressed lane, and that bytes of beats accepted after
the access has ended see the new word. Section 7.4 says that a table
command is applied within a fixed time and that the top leaves at least
four cycles between commands to one lane, which the mutant keeps. The
specification (section 2.3) adds that the partitions enter and leave reset
three cycles after the top's core domain. None of these rules lets the
mutant show a port trace that the design cannot show as well, so no bench
run was added. ``make formal`` proves instead that the mutated unit keeps
the rule of section 6.3.

A lane has applied a row write when, at a rising ``clk`` edge, the macro
of that table in that lane has ``ce_in`` and ``we_in`` at 1 and ``addr_in``
at the row (``u_class.u_sram``, ``u_next.u_sram``, ``u_opidx.u_sram`` or
``u_opcode.u_sram`` in ``u_lane_0`` or ``u_lane_1`` of the partition). The
lane raises them in stage F for the byte-class table, in C for the
next-state and opcode-index tables and in T for the opcode table, which is
2, 3 and 4 cycles after the command at the partition's pins and 4, 5 and 6
cycles after the engine sends it. The mutant completes in the eighth cycle
after the last row command, so one cycle after the opcode write.

``tb/formal/table_write_survivor.sby`` proves the rule in three parts, each
from a start of zeros with ``test_se`` at 0. The mutation is applied by
Yosys ``mutate`` on the D input of ``engine_drain``'s register, bit 3, in
the design that the proof reads. The parts are listed below.

.. table:: Parts of the proof of survivor 6

   ================  ==================================================================
   Part              Claim and rule
   ================  ==================================================================
   lane              ``rme_cluster`` with every input free, its registers behind clock
                     gates cut and its SRAM read data free, writes its eight lane
                     macros in exactly the cycles and rows that ``lane_table_writes``
                     gives for the commands at its pins
   engine            the top with ``lane_table_writes`` on each partition's pins, its
                     spine units, APB slave and crossing cut out, and the reset rule of
                     ``config_read_survivor.sby``: for a ``TABLE_CMD`` write taken by the
                     config unit the engine sends ROW, or rows 0 to 255 in order for a
                     fill, every addressed lane writes each row in its table's stage
                     unless a core reset comes between, and the unit completes the
                     access only after the last of those writes; the unit completes only
                     accesses that it has taken, never a table write in the cycle of
                     its take, and 16 (design) or 8 (mutant) cycles after the last row;
                     under the crossing's rules
   crossing          the top with its partitions, spine units and config unit cut out,
                     both clocks and the reset rule of ``config_read_survivor.sby``: no
                     take in a core reset or while a take is still to be completed, a
                     take hands the unit the access's own fields, and an access that ends
                     with ``apb_pready`` and no ``apb_pslverr`` was taken and its latest
                     take completed before; under the unit's rule that it completes
                     only accesses that it has taken
   ================  ==================================================================

The parts join by assume and guarantee. Each rule that one part takes is
a claim of the other, and neither depends on the other within one cycle,
since the crossing reads a completion through its acknowledge register.
An access that writes a table and ends with ``apb_pready`` and no
``apb_pslverr`` was therefore taken with its own fields, and its take was
completed before ``apb_pready`` rose. The completion needs the take to be
still open, which a core reset ends, so every row command of the access
reached every addressed lane's macro before it. This covers all four
tables, single rows and fills, every lane mask and every row.

The tasks are listed below, with the times of the ``make formal`` run
beside other jobs. Each runs as ``cd tb/formal && sby -f -d
../../build/formal/table_write_TASK table_write_survivor.sby TASK``.

.. table:: Proof tasks of survivor 6

   =====================  ===========================================  ===========  =======================  ====
   Task                   Design and rule                              Engine       Result                   Time
   =====================  ===========================================  ===========  =======================  ====
   ``lane_proof``         lane part                                    smtbmc z3    pass, k-induction        2 s
   ``lane_open``          the model's reset one register early         smtbmc z3    fails at step 2, as      1 s
                                                                                    expected
   ``engine_original``    engine part on the design                    smtbmc z3    pass, k-induction        13 s
   ``engine_mutant``      engine part with mutant 6                    smtbmc z3    pass, k-induction        7 s
   ``engine_free_lanes``  mutant 6, lanes that write at any time       abc bmc3     fails at step 76 on a    3 s
                                                                                    lane write, as expected
   ``engine_early``       mutant 6 and bit 2 of ``engine_drain`` at    abc bmc3     fails at step 76 on the  5 s
                          1, so completion 4 cycles after the last                  completion, as expected
                          row
   ``crossing_proof``     crossing part                                abc pdr      pass                     40 s
   ``crossing_open``      without the unit's rule                      abc bmc3     fails at step 126, as    5 s
                                                                                    expected
   =====================  ===========================================  ===========  =======================  ====

``make formal`` ran all 17 tasks in 3 min 2 s and ended with status 0.
SBY ended the new tasks as follows::

    SBY  6:45:50 [../../build/formal/table_write_lane_proof] DONE (PASS, rc=0)
    SBY  6:45:51 [../../build/formal/table_write_lane_open] DONE (FAIL, rc=0)
    SBY  6:46:05 [../../build/formal/table_write_engine_original] DONE (PASS, rc=0)
    SBY  6:46:12 [../../build/formal/table_write_engine_mutant] DONE (PASS, rc=0)
    SBY  6:46:16 [../../build/formal/table_write_engine_free_lanes] DONE (FAIL, rc=0)
    SBY  6:46:21 [../../build/formal/table_write_engine_early] DONE (FAIL, rc=0)
    SBY  6:47:02 [../../build/formal/table_write_crossing_proof] DONE (PASS, rc=0)
    SBY  6:47:08 [../../build/formal/table_write_crossing_open] DONE (FAIL, rc=0)

In the trace of ``engine_early``, the completion comes in the cycle in
which the lane writes the byte-class row, four cycles after the row
command. With the engine part's count of 16 on the mutant, a scratch run
failed at step 16 on the drain invariant, so the mutation is in effect in
the engine tasks. The clocks, APB master and reset rule of
``config_read_reset.sv`` moved with the top instance into
``tb/formal/apb_harness.sv``, which both proofs use. Its tasks ended as
before: ``reset_proof`` passes, ``reset_open`` fails at step 78 and
``reset_reach`` at step 116.

A first attempt proved the rule in one piece, the top with the lane models
and both clocks, with a free watched lane and row. abc pdr had not ended
after 14 minutes on either design (frames 131 and 68), and was stopped. A
bounded run of that version on both designs reached step 186 without a
failure. Sign-off's mutant count was not run again, since neither the RTL
nor the sign-off bench changed.

The following remain unchecked:

* The proof checks the write enable, table, row and lane of every write,
  not the word written (``wd_in``, from the staged words), which only the
  bench checks.
* The three parts are joined by the reasoning above, not by one proof.
  The engine part also lets the crossing's outputs change only at rising
  ``clk`` edges. ``access_take`` comes from ``clk`` registers, and the
  request data registers change on ``pclk`` edges but are read only at
  ``clk`` edges, so this was judged to leave out no sampled value.
* The lane part rests on the partition's operation registers alone, with
  the registers behind clock gates cut and the SRAM read data free.
* The row order is claimed, but no open task is seen to fail on it.
* A fill is proved only by induction. No bounded trace reaches the end of
  one, which takes more than 1,024 core cycles.
* The clock model is that of ``config_read_survivor.sby``, and every part
  ties ``test_se`` to 0, so the proof covers function mode only.
* In a trace of the first attempt, on the mutant with the crossing
  unchanged, the core entered reset after the engine had completed a
  ``TABLE_CMD`` write and before ``apb_pready`` rose, and the access ended
  without ``apb_pslverr``. The write had taken effect. The table of
  section 6.1 of the interface specification gives ``apb_pslverr`` for an
  access during which the core domain enters reset, and does not describe
  this case. A cover of it on the design ran 25 minutes to step 99
  without a result and was stopped.
* Sign-off still counts survivor 6, since it reads no proof.
