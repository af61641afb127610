R3: make signoff from a clean checkout, again
=============================================

R3 is the third run of ``make signoff`` as one command from a clean clone with
``build/`` empty: commit f828c7a, whose flow is that of commit 145be8a (the
later commits change run records and documents only). Its build folder lay
under ``/var/cache``. The machine had been replaced since R2, so R2's build
folder, with revision A's final database and B's global routing, was gone and
the run started again from the RTL. It started at 20:40 UTC on a machine
newly booted, about as fast as R2's (1.7 times P18's time per routing pass).

The end of a working session stopped it at 02:22 UTC during B's detailed
routing. The same machine, with the build folder intact, took it up at 03:09
the next morning: ``make signoff`` was started again in the same clone, on the
same commit, and ``make`` reran only what had not been finished (A's sign-off
command and checks, and B from its detailed routing on). Both revisions then
reached SIGNOFF PASS, and the release run of each passed as well. Release 1.0
is commit f828c7a.

==============================  ===============  ======================  ========
revision                        sign-off         release run             record
==============================  ===============  ======================  ========
A (``channel_tracker``)         PASS, 29 checks  PASS, 69 min 42 s       18 of 18
B (``channel_tracker_revb``)    PASS, 30 checks  PASS, 63 min 22 s       18 of 18
==============================  ===============  ======================  ========

Revision A
----------

=====================  ==========  ==========  ======================================
stage                  ended       minutes     note
=====================  ==========  ==========  ======================================
synthesis              20:46       6           68,950 cells before scan, as P08
floorplan              20:48       2
placement              21:06       18
tree                   21:29       23          77,686 cells, 17.0% SLVT
global route           21:37       8           overflow 0, 531,540 um
detailed route         01:03       206         twelve threads, 28 passes, no time box
ECO                    01:07       4           no failure, written on unchanged
final, GDS             01:08       1
hand-off views         01:14       6
=====================  ==========  ==========  ======================================

The tree stage's cell report and global routing's wire length equal P17's and
R2's. The detailed router's violations after each pass, with the minutes of
each pass read from the router's log:

=====  ==========  =======
pass   violations  minutes
=====  ==========  =======
0          28,755     24.9
1           5,379     30.8
2           4,694     24.2
3             423     12.9
4             204      4.7
5             127      4.3
6             123      4.1
7             122      4.3
8             103      4.5
9             100      4.0
10             89      8.8
11             70      7.5
12             32      7.9
13             31      5.5
14             31      7.2
15             15      5.1
16             13      2.5
17             11     10.1
18              6      1.6
19              6      1.4
20              5      1.1
21              5      0.7
22              1      8.7
23              1      0.9
24              1      0.3
25              1      3.9
26              1      0.3
27              0      3.7
=====  ==========  =======

The counts equal P17's, P18's and R2's pass for pass. Detailed routing took
3 h 16 min of elapsed time with a peak of 27.1 GB, 4 min 38 s of it before
the first pass. The route stage read setup +8.8 ps at SS, hold +18.2 ps at SS
and +1.5 ps at FF on the extracted parasitics; the ECO stage found no failure
(``axi_clk`` +25.0 ps from ``clk``) and wrote the routed database on unchanged.

Sign-off of A
-------------

The sign-off command in ``make signoff-a`` (eight jobs, 01:14 to 01:43, beside
B's stages and the ECO trial below) gave SIGNOFF PASS for ``channel_tracker``:
29 checks passed, and frozen, antenna, rebuilt, levels and faults were not
applicable. Its ``record`` check passed 18 of 18 items against the rows of
``runs/signoff.csv``. Every figure of its report equals R2's: setup +8.8 ps
(func, SS), +206.0 ps (TT), +280.3 ps (FF), +646.4 ps (shift, SS); hold
+18.2 ps at SS, +10.5 ps at TT and +1.5 ps at FF in both modes; TNS 0; 78,049
cells; 412,328 um of wire and 777,436 vias with no router violation; 80.9 mW
at TT; drop 1.85% (12.93 mV); DRC pass with 42,533 markers in the rules that
stock blocks also break (not judged); LVS pass; clock skew 27.1 ps and port
skew 13.6 ps as sign-off measures them.

The project's checks in ``make signoff-a`` on the same final database, with
the same results as in R2:

===========================  ====================================================
check                        result
===========================  ====================================================
four-state simulation        pass
scan shift simulation        pass, all eight chains
scan shift, chain broken     fails on chain 3 (1,409 mismatches), as it must
clocks at SS (extracted)     fail: clk skew 43.7 ps with the 20 SRAM clock pins,
                             27.1 ps over the flip-flops, at most 30
clocks at FF (extracted)     pass: clk skew 24.6 ps, SRAM pins within it
clocks, late port register   fails on ``demap_valid``, as it must
targets                      pass, 5 items: 49.64% outline, 53.42% with every
                             cell, SLVT 16.9%, eight chains, M7 top
targets, bad input           fails on each planted miss, as it must
drop (make drop)             A 1.74% VDD, 1.79% VSS; estimate of B 1.77% VDD,
                             1.83% VSS
===========================  ====================================================

``make signoff-a`` therefore ended in an error, for the clock check alone, as
the pending row says. In the second session the sign-off command and these
checks ran again on the same final database (03:09 to 03:41 for the command)
and gave the same verdict and figures.

The release run, ``signoff run signoff/channel_tracker.toml --release -j 3``
with its own output folder, ran from 03:41 to 04:51 beside B's detailed
routing and gave SIGNOFF PASS for ``channel_tracker`` with the release bars
(29 checks, the same not applicable, record 18 of 18, the report marked as a
release), in 69 min 42 s.

Revision B
----------

B's stages started from A's final database at 01:14 beside A's sign-off and
the trial: the cut and placement (01:18), the tree (01:56; 79,133 cells) and
global routing (02:05; 505,845 um, setup +12.6 ps after repair, hold +22.6 ps
at SS and +5.3 ps at FF, 79,378 cells, 16.7% SLVT). These equal B02's and
R2's figures. B's detailed routing started at 02:05 and was stopped by the
session's end at 02:22, before its first pass. In the second session it ran
again from B's saved global routing database.

=====================  ==========  ==========  ======================================
stage                  ended       minutes     note
=====================  ==========  ==========  ======================================
detailed route         05:30       141         twelve threads, 8 passes, no time box
ECO                    05:37       7           no failure, written on unchanged
final, GDS             05:39       2
hand-off views         05:44       5
sign-off command       06:14       30          eight jobs
project checks         06:30       16          pins, scan, clocks, targets, drop
=====================  ==========  ==========  ======================================

The router's counts equal B02's pass for pass:

=====  ==========  =======
pass   violations  minutes
=====  ==========  =======
0          28,661     34.5
1           4,360     39.0
2           3,615     28.1
3             264     16.0
4              30      2.8
5              24      2.5
6              21      3.1
7               0      7.6
=====  ==========  =======

Detailed routing took 2 h 14 min of elapsed time at twelve threads, with a
peak of 25.6 GB and 397,600 um of wire. The route stage read setup +24.9 ps
at SS, hold +24.3 ps at SS and +6.0 ps at FF on the extracted parasitics, and
the ECO stage wrote the routed database on unchanged:

::

  no failure on the extracted parasitics (setup WNS 24.9 ps, axi_clk mean insertion +17.1 ps from clk's):
  the routed database is written on unchanged

Sign-off of B
-------------

The sign-off command in ``make revb-signoff`` (eight jobs) gave SIGNOFF PASS
for ``channel_tracker_revb``: 30 checks passed, and antenna, rebuilt, levels
and faults were not applicable. Its ``record`` check passed 18 of 18 items
against B02's rows of ``runs/signoff.csv``, and ``frozen`` found no change of
logic or pin order against A. Every figure equals B02's.

=====================  ========  ========  ========
slack, ps              SS        TT        FF
=====================  ========  ========  ========
func setup             +24.9     +180.2    +260.6
func hold              +24.3     +13.2     +6.0
shift setup            +688.9    +778.4    +827.0
shift hold             +24.3     +13.2     +6.0
=====================  ========  ========  ========

TNS is 0 in every mode and corner. The other figures: 79,378 cells, 10,759.8
um2 of cells, die 372.6 x 66.15 um (24,647.5 um2, inside the goal of 24,491 to
24,703 um2); 394,890 um of wire with no open, short or rule violation; 80.7 mW
at TT; drop 1.61% VDD (11.3 mV) and 1.88% VSS (13.2 mV); DRC pass with 38,884
markers in the rules that stock blocks also break (not judged); LVS pass; port
skew 9.5 ps on ``clk`` and 12.3 ps on ``axi_clk`` at SS.

The project's checks in ``make revb-signoff``, with B02's results:

===========================  ====================================================
check                        result
===========================  ====================================================
pins, B against A            pass, 9 items: 277 signal pins, west 110, south 82
                             and east 18 equal, north 67 each 8.37 um lower on
                             the same layer and x, order kept
pins, one pin moved          fails on ``scan_en``, as it must
strip, lane cell planted     targets check fails on it, as it must
scan shift simulation        pass, all eight chains
clocks at SS (extracted)     fail: clk skew 45.8 ps over the flip-flops, at most
                             30; insertion 292.4 ps below the center
clocks at FF (extracted)     pass: clk skew 24.5 ps, SRAM pins within it
targets                      pass, 6 items: 56.13% outline, 60.80% with every
                             cell, SLVT 16.7%, eight chains, M7 top, west strip
drop (make revb-drop)        B 1.76% VDD, 1.81% VSS
===========================  ====================================================

``make revb-signoff`` therefore ended in an error for the clock check alone,
as the pending row says, and ``make signoff`` as a whole ended at 06:30 in an
error for the clock checks of both revisions, after 3 h 21 min in the second
session and 5 h 42 min in the first (20:40 to 02:22).

After the run, the pin order tables (``make pin-orders``, ``make
revb-pin-orders``) and the three pictures (``make picture``, ``make
revb-picture``) were written again from R3's databases in the same clone. They
came out byte for byte equal to the committed files, which were made from
P17's and B02's databases.

Release runs
------------

Each release run, ``signoff run signoff/NAME.toml --release -j 3`` with its own
output folder, judged the final database that ``make signoff`` had built.

==========================  ===========  ===========  ===========================
configuration               start        time         verdict
==========================  ===========  ===========  ===========================
``channel_tracker``         03:41        69 min 42 s  SIGNOFF PASS, 29 checks
``channel_tracker_revb``    06:15        63 min 22 s  SIGNOFF PASS, 30 checks
==========================  ===========  ===========  ===========================

Both reports are marked as releases, their record checks passed 18 of 18, and
their figures equal those of the sign-off runs in ``make signoff``. A's ran
beside B's detailed routing and B's beside the ECO trial below. The release
bars do not judge the project's pending row, so the clock check's miss stands
beside two passing release runs, and the design is not signed off.

ECO trial
---------

A trial ran beside the sign-off on a copy of R3's routed database of A: the
ECO stage of the commit made to act by a two-line change in an uncommitted copy
of ``flow/lib/eco.tcl`` (an environment variable adds a failure), with its
margins of 15 ps setup and 5 ps hold, repair at four threads and detailed
routing at six. It started at 01:03 and, as on P17 and R2, added 33 cells,
resized 10, moved none and took the wires of 81 nets away; no hold endpoint was
left for a buffer of its own. The router's pin access took 17.5 minutes. Its
first pass stopped after about ten minutes with ``DRT-1231`` on the scan enable
pin of ``g_row[0].u_row_unit.u_derotator.biased_i[0]``, an untouched flip-flop,
as in R2's trial; the stage took the wires of that pin's net (``net4927``) away
as written and started again. The second attempt prepared pin access again and
passed the point where the first had stopped: at 02:14 its first pass was 30%
through with 346 violations, and at 02:20 half through with the same count. It
was stopped then, because B's detailed routing beside it had left 1 GB of
memory free. The router works over the whole block in each
attempt, with about 21 GB, even though only the cut nets lack wires.

A second trial ran in the second session, from 05:31, on the same copy of A's
routed database, with one more change in the uncommitted copy: the signal nets
of every cell that abuts a new or resized cell in its row lost their wires too,
on the guess that a new neighbour had taken the access of such a pin. Repair
gave the same 33 added and 10 resized cells, and 154 nets were rerouted, 73 of
them on the 40 cells that abut 31 of the 43 changed cells. ``biased_i[0]`` is not among those neighbours,
and the first routing attempt stopped on the same scan enable pin, about ten
minutes into its first pass, as before. So the guess does not explain the
stop. The second attempt passed it and ended its first pass with 879
violations after 45 minutes (about 07:17), and its second with 711. Its third
pass stopped at 40% on ``DRT-1231`` at the scan input pins of two other
untouched flip-flops, ``g_row[3].u_row_unit.g_tap[2].word[48]`` and
``g_row[2].u_row_unit.g_tap[5].word[51]``. The stage took those nets' wires
away and began its third and last attempt, whose first pass stood at 10% with
679 violations when the trial was stopped at 08:24 for the session's end.

Each attempt's pin access reported no standard cell pin without an access
point (``#stdCellPinNoAp = 0``). Every stop so far came later, inside a
routing pass, on a scan enable or scan input pin of an untouched scan
flip-flop, so the access is lost while the router rips up and reroutes those
nets, not when the design is read. Each pass over the whole block took 38 to
45 minutes at six threads and about 27 GB, so the trial cannot reach its end
within a session beside other runs.

Not run in R3
-------------

A ``--record`` run (the record checks of both revisions passed against the
committed rows, so none was needed), and a routing of the ECO trial to its end.
