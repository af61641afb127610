R5: release 1.0's databases of both revisions again, and the change's routing among held wires
=============================================================================================

R5 is the second build toward release 1.1. The machine had been replaced again
and its ``/var/cache`` was empty, so release 1.0's stages were built anew from
commit 94504a4 (whose base stage inputs are those of f828c7a): ``make final``
from 22:46 UTC on 2026-12-23, then B's base stages. The change stage then ran
on both revisions from commits 285bb23 to 7f40d3d, each attempt by ``make
change`` or ``make revb-change`` on the build folder that held the bases.

Release 1.0 again
-----------------

Both revisions repeated R3 stage for stage.

=====================  ==========  ======================================================
stage                  ended       note
=====================  ==========  ======================================================
A synthesis to tree    23:10       77,686 cells after the tree, 17.0% SLVT
A global route         23:14       overflow 0, 531,540 um
A detailed route       01:02       28 passes to 0, 412,328 um, 1 h 44 min 50 s at twelve threads, 27.4 GB at most
A ECO                  01:05       no failure: setup +8.8 ps at SS, hold +1.5 ps at FF, written on unchanged
A final                01:06
B cut, tree            01:22       79,133 cells after the tree
B global route         01:26       79,378 cells, 505,845 um, 16.7% SLVT
B detailed route       03:14       8 passes to 0 (28,661 / 4,360 / 3,615 / 264 / 30 / 24 / 21 / 0), 394,890 um
B ECO                  03:17       no failure: setup +24.9 ps at SS, hold +6.0 ps at FF, written on unchanged
=====================  ==========  ======================================================

B's first detailed route was killed by the kernel's out-of-memory killer at
01:45, in pass 1, when the change stage's scratch route of A (below) reached
19.7 GB beside its 24.5 GB. It was started again at 02:01 and took 54 min
(the figures above are the second run's). Later change stages ran with an
out-of-memory score of 1,000, so that the kernel takes them before a base
stage.

Release 1.1's synthesized RTL (``make change-synth``) was built beside A's
global routing.

The change's routing
--------------------

The change stage of R4 routed the whole changed database, keeping the wires
that it had. Each pass of the router visited every worker of the block
(about 11 min a pass at twelve threads), and the router had stopped on kept
pins (DRT-1231) until the stage also cleared the nets of 919 such pins. R5
routes the cleared nets in a scratch session of their own
(``flow/lib/change_route.tcl``): it reads the changed placement from DEF and
turns every other net's wire into special wiring of the same segments, vias
and patches, which the router treats as fixed metal and never routes. The
nets with a non-default rule stay regular, since the router spaces other wires
from special wiring by the default rule only (seen on a trial of 20 nets of the
kit's ``gcd`` design, where two wires routed beside a held clock net broke its
rule and none did once it stayed regular). The new wires are copied back into
the changed database operation by operation and must give the routed shapes
(``flow/lib/wires.tcl``, tested by ``tests/wires/run.tcl`` in CI). On the
``gcd`` trial the copied wires added no violation to the router's own check of
the whole database.

Attempt 1 (commit 285bb23) on A: the change's edits, repair and legalization
repeated R4's (44 cells added, 1 resized, 0 moved; setup +8.8 ps at SS, hold
+1.5 ps at FF and +18.2 ps at SS on release 1.0's parasitics and estimates for
the new nets), and two pins of unchanged cells had new access points, as in
R4. The scratch session held 77,707 nets (1,496,298 shapes), kept 218 nets
with a non-default rule and routed 110 nets; global routing gave 4,026 um and
no overflow. Pass 0 took 23.8 min at four threads and 19.7 GB and left 1,487
violations, and pass 1 was at 1,031 with 80% of its workers done after about
17 min. The router's log shows why it cannot work only where the nets are:
each pass reports its progress over every worker of the block ("Completing 10%
... 100%"), and a pass took as long with 1,487 violations to mend as with 721,
so the time goes to loading each worker's metal, not to routing.

Attempt 2 (commit f72b9d4) kept in the scratch block only the cells, held
wiring and nets with a non-default rule within 6 um of a global routing guide
of a net to route (14,231 of 27,975 um2; 35,023 cells and 641,551 held shapes
removed, 179 nets with a rule kept regular), and checks that every shape the
router adds or removes lies within 4 um of a guide, which covers the reach of
a worker (seven cells of 0.57 um). Passes 0 to 3 left 1,271 / 721 / 671 / 658
violations in 16.7 / 16.9 / 7.4 / 7.2 min (the first two beside B's detailed
route, the others alone), at 15.8 GB. The count stalled: 111 held nets had an
M1 or M2 wire or a via from M1 or M2 on or beside one of the 45 new or resized
cells, which the base routing had laid before those cells stood there, and
held as fixed metal the router can neither move them nor mend a violation
between them and the cell. The attempt was stopped in pass 4.

Attempt 3 (commit 7f40d3d) also clears those nets, and the router writes its
violations after each pass. On both revisions it stopped at the new test
before routing, because a wire's bounding box cannot be read from Tcl (the
call returns an optional rectangle). Attempt 4 (commit 14b284d) takes each
wire's box from its shapes; on A's changed placement the test took 25 s and
found 207 nets. It was started on A and on B at 03:35.

Attempt 4 cleared 205 nets on A and 212 on B for wires on or beside new or
resized cells, besides the change's own nets and the two nets whose access
points moved on each, and routed 315 nets on A and 366 on B, each revision in
its own scratch session at four threads, side by side. Cropping kept 17,970
of 27,975 um2 on A (22,403 cells and 403,713 held shapes removed) and 17,021
of 24,991 um2 on B. Before routing, on release 1.0's parasitics and estimates
for the new nets, A's setup stayed at +8.8 ps at SS and hold at +1.5 ps at FF
(+18.2 ps at SS); B's setup went from +24.9 ps to +15.1 ps at SS, the
change's own paths being repaired to the 15 ps margin, and hold stayed at +6.0
ps at FF (+24.3 ps at SS).

=========  ========  ==========  ======  ==================================
revision   nets      pass 0      min     peak memory
=========  ========  ==========  ======  ==================================
A          315       2,144       19.9    18.7 GB
B          366       2,157       20.7    17.5 GB
=========  ========  ==========  ======  ==================================

Pass 0 still reports about 350 M1 spacing violations on each revision, as in
attempts 1 and 2 (419 and 347), although the stage does not route on M1. Which
shapes they involve was not read: the router writes its violation report only
when it ends, and this attempt was in pass 1 when the session ended and the
runs with it. So neither revision's change is routed, and ``make signoff``,
``frozen``, ``equiv`` and ``rtl`` on the routed databases, the release runs,
the hand-off views and the pin orders of release 1.1 have not run.

Times: release 1.0's A took 2 h 20 min to its final database (1 h 45 min of it
detailed routing at twelve threads), B's base stages 2 h 11 min from A's final
database including the lost first route. CI passed its 16 steps in 1,529 s on
a clean clone of 95584bc, beside A's detailed routing.

