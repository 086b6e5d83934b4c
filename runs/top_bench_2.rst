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
   6     rme_config.sv:491         bit 3 of ``engine_drain`` at 1, so a        none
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
  from it can tell the mutant apart, and no proof applies.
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
