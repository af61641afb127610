P12: detailed routing of P11's tree, stopped after eight passes
===============================================================

P12 ran the route stage of commit 3a3cfcf on P11's clock tree database, at 8
threads with up to 64 passes of the detailed router. Global routing and repair
gave P11's figures again (no overflow, 552,459 um, setup +9.3 ps, hold +9.6 ps
at FF, 751 hold buffers). The detailed router then converged slowly:

=====  ==========  =======  ========
Pass   Violations  Elapsed  CPU
=====  ==========  =======  ========
0      38,285      21 min   2 h 43
1      11,875      32 min   4 h 08
2      10,500      26 min   3 h 23
3      3,847       23 min   2 h 25
4      2,697       15 min   56 min
5      2,272       13 min   38 min
6      1,990       12 min   31 min
7      1,886       12 min   28 min
=====  ==========  =======  ========

From pass 4 on the passes took 12 to 15 minutes with 2.4 to 3.6 of the 8
threads busy, because the violations were spread over the whole die, and each
pass removed 5 to 15% of them. The last count was::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    107      0     50      0      6      0      5      0
   EOL                  0     43      0     79      0     26      0     19      0      0      0      4
   Metal Spacing        1     30      0    138      0     11      0     16      0      1      0      4
   Recheck              0      3      0      0      0      0      0      0      0      0      0      0
   Short                0    155     19    209      2     87      1     60      0      6      1      4
   eolKeepOut           0    198      0    268      0    222      0     96      0      3      0     12

The peak memory was 28.9 GB. The run was stopped after pass 7, 2 h 47 min
into detailed routing, because at that rate it could not end in time for a
sign-off run, and the router writes no database before it ends. The route stage
can now be time-boxed (``ROUTE_END_ITERATION``, ``ROUTE_THREADS``), and the
next pass routes P13's tree, which the flow now builds.

Average use of the global routing grid is low (M2 29%, M3 27%, M5 5%, M7 0.5%),
so the cause is local. A map of cell area in 10 um bins of the tree database
shows several bins whose cells cover 84 to 98% of the bin, under the output
stage at the south center and in the row units' strips, against 54% over the
core.
Spreading those cells, for example with padding in detailed placement, was not
tried.
