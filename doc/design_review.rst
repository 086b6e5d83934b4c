==========================
kamacite-rme design review
==========================

The plan was reviewed before design work by working concrete cases through
it. Each finding below is a failing case that was shown on the plan, with
its severity, the fix taken into the specification, and the test or run
that covers it. Findings DR-12 to DR-17 come from a second reading of the
plan against the requirements, and DR-18 to DR-20 from a review of the
layouts and documents of partition run 10 and top run 13.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Opens were ignored while a match was held, so rule ``evil`` on
       "evilevil" reported only (0,3), ``a`` on "aaaa" two of four matches
       and ``abc?`` on "abab" lost (2,3).
     - high
     - Candidates keep opening while a match is held. Slots inside the held
       match are dropped, one later match is kept as pending, a second one
       sets LOST, and scanning goes on without restart (specification,
       section 4.2).
     - bench run ``test=directed``, cases ``dr1_evil``, ``dr1_aaaa``,
       ``dr1_abab``, ``dr1_abca`` and ``dr1_lost`` on every lane
   * - DR-2
     - With one accept and one rule per opcode, rules ``a[^p]*z`` and
       ``b[^q]*z`` reach one state with their starts in either order, and
       one of "abz" and "baz" reports the wrong rule.
     - medium
     - Each slot of the opcode word has its own ACCEPT and RULE, and the
       oldest accepting slot wins. The word is S(S+8) bits, so S is usable
       from 6 to 8.
     - bench run ``test=directed``, case ``dr2_order``
   * - DR-3
     - A core reset during an APB read of a table word cleared the core
       register, and the access ended with read data 0 and no error. APB
       copies of core settings disagreed with the reset core.
     - high
     - Registers have one copy, in the core domain, reached through the
       handshake. Each synchronized reset is crossed into the other
       domain, an access in flight at a core reset ends with
       ``apb_pslverr``, and a request rises only while the synchronized
       acknowledge is low.
     - bench run ``test=resets``: ``rst_n`` alone at its minimum length
       over every core cycle of an APB read of a known word, and
       ``presetn`` alone over every ``pclk`` cycle
   * - DR-4
     - A synchronous reset let the ingress complete a transfer at the edge
       after ``rst_n`` fell.
     - medium
     - A domain enters reset at the edge where its synchronized reset
       asserts, and from that edge no port accepts a transfer. Transfers
       completed before that edge are discarded by the reset.
     - bench run ``test=resets``: each reset at random phases with
       ``s_axis_tvalid`` and an APB access held
   * - DR-5
     - The single-port report queue sustains 0.5 reports per cycle when
       backlogged, below the 0.67 that a match every 12 bytes on 32 slots
       needs.
     - medium
     - None to the macro, because the two-port register file of the kit
       cannot be connected as built. The report-rate limit is stated
       (interface specification, section 4.1) and the lanes stop without
       loss.
     - bench run ``test=backpressure``: ``m_axis_tready`` low for 200
       cycles under a report-heavy rule set, no report lost, rates
       printed; 32 flows in turn with one report per 16 and per 32 bytes
       scan within 400 bytes of the same source without reports over
       20,000 cycles
   * - DR-6
     - A 65,536-byte stream matching on its last byte and a 70,000-byte
       stream matching at byte 69,999 both reported end 65,535.
     - medium
     - A sticky SAT bit marks every report after the offset has passed
       65,535 (see also DR-12).
     - bench run ``test=longstream``: streams of 65,536 and 65,537 bytes
       with a match on the last byte
   * - DR-7
     - About 250 mW on 0.085 mm2 gives about 4.5% drop with the stock
       grid, against the top's share of 1.9%.
     - medium
     - The top grid gives M8 and M9 28% of their width for each rail
       (2 um straps at 7.2 um), bumps are modelled as points on every strap
       of their rail under each pad, and the drop is split 0.5% in a
       partition and 1.9% in the top at the virus power.
     - static IR on the top floorplan with its grid before placement (run
       record "Top IR run 1": 2.65% VDD and 2.71% VSS), then the sign-off IR
       check: 0.361% in partition run 7; 3.75% in top run 5 with 1.6 um
       straps at 14.4 um, and 1.45% (VDD) and 1.39% (VSS) with the present
       straps in top run 7; the combined script reads 2.26% and 2.11% at
       1.25 times the virus power on top run 7 with partition run 7
   * - DR-8
     - With the 5% late derate at SS, 330 ps in the partition and 230 ps in
       the top read 588 ps, leaving 7 ps under the 595 ps cap.
     - medium
     - 300 ps in the partition and 225 ps in the top, 551 ps derated, and a
       nominal skew target of 50 ps.
     - the insertion and skew script (``make check-clock-tree``) on the
       routed levels: the partition reads 201.6 to 287.7 ps from its pin
       (partition run 5), and 225.8 to 292.9 ps once its leaves are evened
       out (partition run 8, sign-off skew 34 ps against 73 ps in partition
       run 7). On top run 9 with partition run 9, both routed, the
       partition reads 241.5 to 290.8 ps, the top's tree reaches three
       partition pins at 202.1 to 211.5 ps and the fourth at 245.7 ps, and
       the flat design reads 568.4 ps of insertion (passes), 568.4 ps
       through both trees (limit 551 ps) and 156.6 ps of skew derated at
       SS (open)
   * - DR-9
     - Two SRAM columns of 140 um hold 280 of the 420 um of macro height,
       and halos do not fit a three-macro column.
     - medium
     - Four columns about 75 um deep with 4 um pin channels, the opcode
       columns nearest the logic, and an M6 band over the wall kept free
       of extra straps.
     - the CI floorplan check, then a partition global route with the M6
       overflow over the wall read from its report (run record "Partition
       run 3": no overflow, M6 over the wall at 16%)
   * - DR-10
     - The report path was counted as 10 cycles, but F to M is five and the
       out-link register adds a sixth, and the count started at a cycle
       that the ports do not show.
     - medium
     - Six lane cycles, 11 in all with 2 spare, counted from the byte's F
       cycle, with the delay from an accepted beat to F stated for an idle
       block (interface specification, section 4.2).
     - bench run ``test=latency``: rules that end the flow on byte 0 and on
       byte 15 of a beat
   * - DR-11
     - Two idle slots evicted while a third reaches the dead state put
       eight context beats ahead of the report, which left at t+18.
     - medium
     - Reports go ahead of context beats on the out link, and the top keeps
       a four-beat context buffer per lane.
     - bench run ``test=flows``: two idle slots evicted while a third slot
       of the lane reaches the dead state, also with the store busy on a
       resume read
   * - DR-12
     - With offsets saturating at 65,535, rule ``ab`` on "abab" at offset
       70,000 gave every start and end 65,535, so the second match merged
       into the first, and a long run of ``ab`` made one report.
     - high
     - Offsets wrap at 65,536 and starts are compared by age. A start
       whose age reaches 65,535 is ended and sets LOST, and SAT marks the
       reported offsets as modulo 65,536.
     - bench run ``test=longstream``: a 70,004-byte stream ending in
       ``abab`` gives two reports
   * - DR-13
     - Rules ``a([^n]*z)?`` and ``bc`` on "abc" followed by the end of the
       stream reported (0,0) only, because the pending (1,2) became the
       held match and no byte was left to report it. With "abcn" and no
       end, (1,2) waited for the flow's next byte.
     - high
     - At the dead state and at the end of the stream, the held and then
       the pending match are reported in consecutive report cycles without
       a further byte, and the slot is freed only after both are queued.
     - bench run ``test=directed``, case ``c2_pending``
   * - DR-14
     - Rules ``a([^n]*z)?``, ``bc`` and ``c+nd`` on "abccnd": a slot that
       started inside the pending match (1,2) took the older start and hid
       the match (3,5), with LOST clear.
     - high
     - Slots that start after the pending match's start and at or before
       its end are dropped, as for the held match.
     - bench run ``test=directed``, case ``c3_overlap``
   * - DR-15
     - The context had no flow ID, so a report still in the pipeline when a
       slot passed from an ended flow to a new one would be given the new
       flow's ID by a table lookup in the top.
     - high
     - The flow ID is part of the context, given to the slot with the
       start or the resumed context, and carried in every report.
     - bench run ``test=flows``, streams that end and are followed at once
       by a new flow in the same slot, with ``m_axis_tready`` held low
   * - DR-16
     - With rules ``ab`` and ``abc`` on "abc", an extension with an equal
       start could keep rule ``ab`` with the span (0,2), and with ``ab``
       and ``a[bc]`` on "ab" two slots accept with one span and no rule is
       chosen.
     - medium
     - An extension takes the rule of the accepting slot, and among equal
       starts the lower slot wins. The compiler gives the lower rule index
       the lower slot where both accept with one span.
     - bench run ``test=directed``, case ``c5_tie``
   * - DR-17
     - A source that sends a 1,500-byte packet of one flow as 94 beats in a
       row fills that slot's buffer, holds ``s_axis_tready`` low for the
       other 31 slots, and the scan rate falls to 0.25 bytes per cycle.
     - medium
     - The slot-buffer depth and the interleaving that full rate needs are
       stated (interface specification, section 3.3).
     - bench run ``test=virus``: round robin over 32 flows (rate judged
       against 7,800), two-beat bursts of all 32 flows in turn (7,754 bytes
       per 1,000 cycles, printed and not judged, since no figure is
       specified), and a seven-beat burst of one flow (five beats taken at
       once, then one every 64 cycles, checked); ``test=backpressure``
   * - DR-18
     - The README's top picture and ``runs/rme_top_final.png`` showed only
       the M9 straps, so the partitions, the spine SRAMs, the cells and the
       pins could not be seen.
     - low
     - Each level gets a floorplan picture with every net and the grid
       hidden (partitions, SRAMs, standard cells and the nets of the pins
       on each edge) and a separate picture of its grid
       (``flow/images.tcl``, ``make images``). The README shows the top's
       floorplan.
     - ``make images`` on the final databases of partition run 10 and top
       run 13: ``runs/rme_top_final.png``, ``runs/rme_top_grid.png``,
       ``runs/rme_cluster_final.png`` and ``runs/rme_cluster_grid.png``,
       the top's drawn again from top run 15 and the partition's from
       partition run 12
   * - DR-19
     - The specification kept the planned 25,000 instances a partition and
       12,000 for the top, about 112,000 in all, while the layouts hold
       51,263 and 46,557 placed cells, about 252,000 in all, with no
       corrected plan and no account of the excess by unit.
     - medium
     - The specification gives the plan corrected from synthesis (about
       51,000 a partition and 47,000 for the top), with cells, flops and
       area per unit from the synthesis reports and the cells that each
       stage added, and names the causes (slot buffers, flow contexts and
       merge networks in the lanes, lane queues, report and context
       buffers and link registers at the top). Nothing is added or cut to
       meet the first estimate (specification, section 6.3).
     - ``scripts/synth_units.py`` on the synthesis reports of partition run
       7 and top run 6 and the final netlists of partition run 10 and top
       run 13, whose totals match sign-off's ``synth_cells`` and
       ``placed_cells``; pending rows ``size_partition`` and ``size_top``
   * - DR-20
     - Partition hold at FF is +1.9 ps after the clock trim, under the
       5 ps margin of the repair stages, and the trim itself lets hold fall
       to 1 ps.
     - medium
     - None to the flow. The trim changes no wire and times the routed
       wires from their SPEF with sign-off's derates and hold uncertainty,
       so its figures are sign-off's, and no later stage changes them.
       Flat timing reads the same worst hold inside the partition copies,
       and the trim raised the partition's hold from +1.1 ps. A later ECO
       route must repair hold to 5 ps again (specification, section 7.4).
     - sign-off of partition run 10 (hold +1.9 ps at FF, the trim's log
       1.86 ps) and of top run 13 (+4.9 ps, the trim's log 4.95 ps);
       ``make check-flat-timing`` on top run 13 with partition run 10
       (worst hold 1.9 ps at FF inside ``u_cluster_2``)
