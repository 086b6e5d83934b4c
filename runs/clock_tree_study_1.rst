==================================================================
Clock-tree study 1: the partition's sink spread
==================================================================

1 Purpose
=========

The flat skew of top run 12 reads 132.8 ps derated at SS against 100 ps,
and the partition's own spread of 49.3 ps from its pin (partition run 9)
was taken to be the main cause. This study looked for the cause of that
spread in the partition's tree and tried changes to ``flow/cts.tcl`` and
``flow/clock_balance.tcl`` in scratch builds from partition run 9's
placed database, on 4 threads. The changes are not in the flow, and the
routed candidate below had no scan-hold ECO and no sign-off.

Figures are at SS nominal with an ideal driver at ``clk``. The project's
clock-tree check takes the earliest minimum arrival and the latest
maximum arrival, which differ at one pin by 4 to 12 ps through Liberty's
pin-capacitance ranges; the "late" column gives the spread of the latest
arrivals alone.

2 Baseline
==========

.. table:: Partition run 9's tree (spread in ps)

   =========================================  =============  =============
   View                                       Late           Check
   =========================================  =============  =============
   clock tree, the flow's own estimate        24.5           36.8
   clock tree, SRAM clock nets on M6          28.9           35.6
   routed, final SPEF                         45.4           49.3
   =========================================  =============  =============

The earliest routed sinks are two byte-class SRAM clock pins and ten
ungated port registers; the latest are ``u_report`` entries behind three
balance buffers. The causes found:

* The estimate times the nets from the SRAM clock buffers to the SRAM
  pins with the signal wire RC, not the clock's. Those buffers stand at
  the row ends, 28 to 62 um from the pins, and the router takes the nets
  across the SRAM wall on M6, so the pins came out 6 to 31 ps earlier
  than estimated, and balancing to the estimate left them early.
* The eight SRAM branches hang on the root of the register tree, and in
  the estimate they made all 1,024 ungated registers about 18 ps later,
  so routed those came out early (5.8 ps on average).
* One balance step (BUFx2) adds about 19 ps, so a leaf ends up to 14 ps
  early or 5 ps late.

3 Trials
========

.. table:: Trials at the clock tree (estimate with the SRAM nets on M6; slack in ps, SS setup, SS hold, FF hold)

   =================================================  ======  ======  ===================  ============
   Change                                             Late    Check   Slack                Hold buffers
   =================================================  ======  ======  ===================  ============
   none (partition run 9)                             28.9    35.6    +2.3, +3.9, +2.1     3,178
   one feeder buffer for the SRAM branches, SRAM      23.2    34.9    +10.3, +13.6, +2.2   3,214
   nets on M6 while balancing
   and leaves sized to the target, an extra step      11.8    25.3    +9.6, +6.0, +3.1     3,366
   where it gains over 2 ps
   and the clock cells held before the repairs        11.3    23.4    +7.1, +6.9, +3.2     3,366
   =================================================  ======  ======  ===================  ============

The last trial was run twice and repeated exactly. It turns 251 leaves
into BUFx4, which raises the estimated clock slew at the flops from a
median of 22 ps to 36 ps.

4 The candidate routed
======================

The last trial was taken through global route (with repair) and detailed
route (0 violations, 1 h 43 min on 4 threads) and extracted.

.. table:: Routed candidate against partition run 9

   ===================================  =======================  =======================
   Figure                               Candidate                Partition run 9
   ===================================  =======================  =======================
   spread from the pin (check)          256.4 to 297.3 ps        241.5 to 290.8 ps
                                        (40.9 ps)                (49.3 ps)
   slack, SS setup, SS hold, FF hold    +0.8, -3.8, -1.7 ps      +8.0, +3.1, +0.7 ps
                                        before the ECO           before the ECO
   flat skew derated, SS, TT, FF        138.8, 115.8, 105.3 ps   132.8, 109.8, 99.4 ps
   (with top run 11's top)
   ===================================  =======================  =======================

Routed, the spread came out 17.5 ps wider than the 23.4 ps of the
estimate: gated sinks still come out about 7 ps later than ungated ones
against the estimate. The insertion delay rose to 297.3 ps of the
300 ps allowed, and the flat skew got worse, since the partition's latest
sink moved 6 ps later while the top's earliest sinks stayed where they
were.

5 Conclusion
============

The top's own sinks alone span 122.7 ps derated at SS (409.4 to
532.1 ps), so the flat limit cannot be met from the partition's tree
alone. A new partition run needs the spread evened out on routed or
extracted wires, not on the estimate, and the top's own tree must be
tightened and balanced to the partition's new latency, with delay taken
off rather than added, since the latest path through both trees then
stands at 548.2 ps against 551 ps.
