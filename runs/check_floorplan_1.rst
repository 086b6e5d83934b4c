=================================================
Floorplan check on a macro turned the wrong way
=================================================

1 Run
=====

``scripts/check_floorplan.tcl`` was run on a copy of the placed partition of
run 1 in which ``u_lane_0/u_opcode/u_sram`` had been turned from MY to R0 in
place, by ``dbInst::setOrient`` in a scratch session. The copy was never
written back to the build.

2 Result
========

The check failed, as it must, and named the macro:

::

   check_floorplan: ok   starting utilization 0.542
   check_floorplan: FAIL die 178.85 x 140.40 um outside 115.0 135.0 x 135.0 145.0
   check_floorplan: FAIL macro u_lane_0/u_opcode/u_sram (R0) has its pins away from the logic
   check_floorplan: FAIL row ROW_1 reaches into the SRAM wall
   check_floorplan: ok   8 macros checked, wall east edge at 87.568 um
   check_floorplan: ok   signal pins on the east edge
   check_floorplan: ok   supply pins connected
   check_floorplan: ok   routing and supply layers up to M6
   check_floorplan: ok   8 chains through all 7456 scan flops
   check_floorplan: 3 failures

The pin-side test reads the mean position of the macro's signal pins, so it
holds for any orientation. Turning the macro about its origin also moved it
16.7 um east over the logic rows, which the keep-out test reported. On the
unaltered database the same run reports the die width alone.

3 Open
======

The die-width failure stands until the partition's cell area comes back
near the plan (run 1).
