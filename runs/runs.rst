============
Flow runs
============

Every run that decided something is listed below, with the title of its
own record.
Timing is at SS with 5% derates and 33 ps of setup uncertainty, with ideal
clocks and wire estimates from placement up to placement, propagated
clocks from the clock tree on, and extracted wires for a routed run,
whose figures are sign-off's. Rows top 6t1 to 6t3 are trials on partition
views from the clock-tree database, and row top 6c gives global route
before repair, with the overflow of a full route after repair. Rows top
7t1 to 7t4 are trials on the final partition views, 7t1 before repair
(its incremental route after repair did not end), the others, like top
7c, after the repair and its incremental route. Row top 9t1 is a trial of
top run 9's tree and global-route steps on top run 8's placement and
partition run 8's views, after the repair and its rounds. Row top 10a
is top run 9's routed database after the ECO stage and its full route,
row top 11a the same database after two ECO rounds and the last-fix
stage, whose route ended as a full route, and row top 12a that result
after the clock-cell swap, which changes no wire. Row cluster 24t is the
routed candidate of a clock-tree study, without its scan-hold ECO. Row
cluster 25 is partition run 9's routed result after its clock trim,
which changes no wire either, and row top 13a top run 11's result after
the top's clock trim on those views. Rows bench 1 to bench 3 are the
partition's function checks with its own bench, the second with the run
after a core reset and the proofs of its mutant survivors, the third with
coverage and mutants as CI runs them, row top bench
2 the virus runs' SRAM reads at both levels with the top draw's
survivors, row top bench 3 the scan rate with reports and with a table
fill in traffic, row top bench 4 the reads of STATUS while the block is
busy, and row grid ir 1 the earlier top grids drawn on the final
layouts of top run 13 and partition run 10. Rows top 14g and top 14r are
the top's global and detailed route from synthesis with the slew limit in
its constraints, and rows top 14bg to top 14fg trials of the global route
stage on that run's clock-tree database (14b also routed, 14e and 14f
stopped before repair), each timed with its own estimate; their routed figures are from the flow's
extraction read back, at SS and FF in one session, not from sign-off.
Rows cluster 26 and top 15a to top 15r are the one build's partition and
top, from synthesis under ``make signoff``, top 15r read by the ECO round
on the flow's extraction. Row cluster 27 is partition run 12, the
partition with the report repair, after its clock trim, from its sign-off
run that recorded its figures. Rows top 16a to top 16e are the top on its views,
the routed rows read on the flow's extraction, top 16e after the ECO
round with its clock-leaf step. Rows top 17e and top 17t are top run 17's
ECO round without that step and its trim, on the flow's extraction, and
row top 17a its result after the last fix, from its sign-off run that
recorded its figures. Row cluster 28 is partition run 13, partition run
12's routed database after its trim and the new clock ceiling, from its
sign-off under ``make signoff``; row top 18t is top run 17's ECO
database after the trim, last fix and ceiling on those views, on the
flow's extraction, and row top 18a its sign-off under ``make signoff``.
The DRC column of a routed run counts the
router's violations and sign-off's DRC markers in judged rules. The top's
area holds its partitions, and its run 1a used partition views that were
later found wrong.

.. table:: Runs

   ===========  ===========  =========  =========  =========  ========  =====  ==================  ========================
   Run          Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)          Record
   ===========  ===========  =========  =========  =========  ========  =====  ==================  ========================
   cluster 1    placement    -1.7       -4.9       +11.6      n/a       n/a    13,621 (54%)        Partition run 1
   cluster 2    placement    -3.3       -12.9      +11.1      n/a       n/a    13,766 (55%)        Partition run 2
   check 1      placement    n/a        n/a        n/a        n/a       n/a    n/a                 Floorplan check
   cluster 3    placement    -3.5       -23.6      +11.2      n/a       n/a    12,919 (55%)        Partition run 3
   cluster 3    global rt.   -49.5      -13,860    +11.7      0         n/a    12,919 (55%)        Partition run 3
   top 1a       placement    -165.0     -436.3     -759.4     n/a       n/a    103,891 (94%)       Top run 1
   top 1b       placement    -27.5      -194.9     +7.7       n/a       n/a    103,883 (94%)       Top run 1
   top 1c       placement    -17.6      -428.7     +8.8       n/a       n/a    103,933 (94%)       Top run 1
   top 1d       placement    -12.4      -165.1     +7.9       n/a       n/a    103,912 (94%)       Top run 1
   cluster 4    placement    -2.5       -13.6      +11.2      n/a       n/a    12,907 (55%)        Integration run 1
   top 2        placement    -22.4      -257.1     +10.0      n/a       n/a    103,687 (94%)       Integration run 1
   top ir 1     floorplan    n/a        n/a        n/a        n/a       n/a    n/a                 Top IR run 1
   top ir 2     floorplan    n/a        n/a        n/a        n/a       n/a    n/a                 Top IR run 2
   top 3        placement    -16.5      -334.4     +8.2       n/a       n/a    103,682 (94%)       Top IR run 2
   cluster 5    placement    -2.4       -25.3      +11.0      n/a       n/a    12,928 (55%)        Partition run 4
   cluster 6    clock tree   +3.8       0          +3.8       n/a       n/a    n/a                 Partition run 4
   cluster 7    global rt.   -5.9       -11.3      +0.5       0         n/a    13,470 (57%)        Partition run 4
   cluster 8    routed       -4.2       -10.3      +1.2       n/a       0      13,389 (57%)        Partition run 5
   top 4a       placement    -115.3     -3,738.9   +7.8       n/a       n/a    n/a                 Top run 4
   top 4b       clock tree   -306.1     -29,138    -119.1     n/a       n/a    104,626 (94%)       Top run 4
   cluster 9    placement    -1.2       -1.2       +11.1      n/a       n/a    12,932 (55%)        Partition run 6
   cluster 10   clock tree   +4.0       0          +1.9       n/a       n/a    13,336 (57%)        Partition run 6
   cluster 11   global rt.   -8.2       -40.6      -3.7       0         n/a    13,366 (57%)        Partition run 6
   cluster 12   routed       +7.1       0          -6.0       n/a       0      13,365 (57%)        Partition run 6
   cluster 13   routed, ECO  +7.4       0          -0.3       n/a       0      13,377 (57%)        Partition run 6
   top 5a       placement    -12.6      -25.0      +11.1      n/a       n/a    103,667 (86%)       Top run 5
   top 5b       clock tree   +7.3       0          -10.7      n/a       n/a    104,330 (87%)       Top run 5
   top 5c       global rt.   -28.2      -196.2     -15.1      0         n/a    104,480 (87%)       Top run 5
   top 5d       routed       -80.6      n/a        -22.9      n/a       33, 9  n/a                 Top run 5
   cluster 14   placement    -1.6       -2.0       +11.1      n/a       n/a    12,910 (55%)        Partition run 7
   cluster 15   clock tree   +3.9       0          +3.4       n/a       n/a    13,304 (57%)        Partition run 7
   cluster 16   global rt.   -8.5       -58.5      -0.6       0         n/a    13,343 (57%)        Partition run 7
   cluster 17   routed       +1.1       0          +1.2       n/a       0, 0   13,343 (57%)        Partition run 7
   top 6t1      global rt.   -168.3     n/a        -32.7      0         n/a    n/a                 Top run 6
   top 6t2      global rt.   -68.9      n/a        -25.0      0         n/a    n/a                 Top run 6
   top 6t3      global rt.   -82.8      n/a        -135.8     0         n/a    n/a                 Top run 6
   top 6a       placement    +28.5      0          +11.0      n/a       n/a    103,274 (86%)       Top run 6
   top 6b       clock tree   +9.4       0          +3.6       n/a       n/a    103,902 (86%)       Top run 6
   top 6c       global rt.   -68.2      -513.6     -82.5      0, 257    n/a    n/a                 Top run 6
   top 7t1      global rt.   -101.4     -371.7     -94.2      0         n/a    n/a                 Top run 7
   top 7t2      global rt.   -4.4       -4.4       -41.5      0         n/a    n/a                 Top run 7
   top 7t3      global rt.   -64.7      -133.6     -59.7      0         n/a    n/a                 Top run 7
   top 7t4      global rt.   -61.7      -295.9     -23.5      0         n/a    n/a                 Top run 7
   top 7a       placement    +5.8       0          +10.8      n/a       n/a    103,270 (86%)       Top run 7
   top 7b       clock tree   +13.6      0          +0.9       n/a       n/a    103,895 (86%)       Top run 7
   top 7c       global rt.   -98.3      -150.5     -31.0      0         n/a    104,108 (87%)       Top run 7
   top 7d       routed       -91.7      -360.4     -24.5      n/a       0, 0   n/a                 Top run 7
   cluster 18   clock tree   +2.2       0          +2.2       n/a       n/a    13,431 (57%)        Partition run 8
   cluster 19   global rt.   -4.8       -18.2      +2.2       0         n/a    13,460 (58%)        Partition run 8
   cluster 20   routed, ECO  +0.5       0          -0.15      n/a       0, 0   13,460 (58%)        Partition run 8
   top 8a       placement    +19.0      0          +10.9      n/a       n/a    103,274 (86%)       Top run 8
   top 8b       clock tree   +4.5       0          -5.1       n/a       n/a    104,013 (87%)       Top run 8
   top 8c       global rt.   -26.9      -35.8      -64.0      0         n/a    104,217 (87%)       Top run 8
   top 8d       routed       -58.9      -245.9     -58.9      n/a       0, 0   n/a                 Top run 8
   cluster 21   clock tree   +2.3       0          +2.2       n/a       n/a    13,454 (58%)        Partition run 9
   cluster 22   global rt.   -6.5       -15.1      +0.04      0         n/a    13,481 (58%)        Partition run 9
   cluster 23   routed, ECO  +6.9       0          +1.1       n/a       0, 0   13,486 (58%)        Partition run 9
   top 9t1      global rt.   -30.3      -54.2      +0.07      0         n/a    104,153 (87%)       Top run 9
   top 9a       clock tree   +4.4       0          -4.2       n/a       n/a    103,999 (87%)       Top run 9
   top 9b       global rt.   -19.1      -21.7      +5.0       0         n/a    104,192 (87%)       Top run 9
   top 9c       routed       -63.4      -303.7     -6.2       n/a       0, 0   n/a                 Top run 9
   top 10a      routed, ECO  -24.7      -60.5      -0.7       n/a       0, 0   104,246 (87%)       Top run 10
   top 11a      routed, fix  +10.1      0          -0.07      n/a       0, 0   104,267 (87%)       Top run 11
   top 12a      swapped      +10.1      0          +3.6       n/a       0, 0   104,267 (87%)       Top run 12
   cluster 24t  routed       +0.8       n/a        -3.8       n/a       0      n/a                 Clock-tree study 1
   cluster 25   trimmed      +6.5       0          +1.9       n/a       0, 0   13,486 (58%)        Partition run 10
   top 13a      trimmed      +10.9      0          +4.9       n/a       0, 0   104,267 (87%)       Top run 13
   bench 1      function     n/a        n/a        n/a        n/a       n/a    n/a                 Partition bench 1
   bench 2      function     n/a        n/a        n/a        n/a       n/a    n/a                 Partition bench 2
   top bench 2  function     n/a        n/a        n/a        n/a       n/a    n/a                 Top bench 2
   grid ir 1    IR, grids    n/a        n/a        n/a        n/a       n/a    n/a                 IR grid 1
   top 14g      global rt.   -13.0      -24.3      +5.0       0         n/a    104,192 (87%)       Top run 14
   top 14r      routed       -82.7      -277.1     -6.8       n/a       0      n/a                 Top run 14
   top 14bg     global rt.   -21.9      -45.1      -2.7       0         n/a    104,135 (87%)       Top run 14
   top 14br     routed       -122.8     -1810.7    -6.9       n/a       0      n/a                 Top run 14
   top 14cg     global rt.   -80.8      -399.3     +4.6       0         n/a    104,219 (87%)       Top run 14
   top 14dg     global rt.   -181.5     -1604.6    -12.9      0         n/a    104,192 (87%)       Top run 14
   top 14eg     no repair    -178.7     -2709.3    -102.4     0         n/a    n/a                 Top run 14
   top 14fg     no repair    -139.0     -1874.6    -34.8      0         n/a    n/a                 Top run 14
   cluster 26   trimmed      +6.6       0          +2.8       n/a       0, 0   13,424 (58%)        Partition run 11
   top 15a      clock tree   +9.0       0          +0.2       n/a       n/a    n/a                 Top run 15
   top 15g      global rt.   -7.5       -7.5       +2.2       0         n/a    104,278 (87%)       Top run 15
   top 15r      routed       -15.6      -29.6      -6.5       n/a       0      n/a                 Top run 15
   bench 3      function     n/a        n/a        n/a        n/a       n/a    n/a                 Partition bench 3
   top bench 3  function     n/a        n/a        n/a        n/a       n/a    n/a                 Top bench 3
   cluster 27   trimmed      +5.3       0          +3.9       n/a       0, 0   13,658 (58%)        Partition run 12
   top 16a      clock tree   +10.0      0          +0.09      n/a       n/a    104,523 (87%)       Top run 16
   top 16g      global rt.   -22.0      -44.5      +5.0       0         n/a    104,703 (87%)       Top run 16
   top 16r      routed       -62.8      -334.3     -4.1       n/a       0      n/a                 Top run 16
   top 16e      ECO          +2.1       0          -53.3      n/a       0      n/a                 Top run 16
   top 17e      ECO          -46.1      -184.6     -0.6       n/a       0      n/a                 Top run 17
   top 17t      trimmed      +16.5      0          -0.55      n/a       0      n/a                 Top run 17
   top 17a      last fix     +16.5      0          +1.66      n/a       0, 0   104,756 (87%)       Top run 17
   cluster 28   ceiling      +4.5       0          +3.7       n/a       0, 0   13,658 (58%)        Partition run 13
   top 18t      ceiling      +16.5      0          +1.66      n/a       0      n/a                 Top run 18
   top 18a      ceiling      +16.5      0          +1.66      n/a       0, 0   104,756 (87%)       Top run 18
   top bench 4  function     n/a        n/a        n/a        n/a       n/a    n/a                 Top bench 4
   ===========  ===========  =========  =========  =========  ========  =====  ==================  ========================
