R2: make signoff from a clean checkout
======================================

R2 is the first run of ``make signoff`` as one command from a clean clone, with
``build/`` empty: commit f8b7e4f, whose flow is that of commit 145be8a (the
later commit adds run records only). It builds revision A from the RTL to GDS
and its hand-off views, runs the sign-off command and the project's checks on
A, and beside them revision B's stages from A's final database. It started at
12:32 UTC and ran on a machine about 1.4 times slower per routing pass than
the one of P17 and P18.

A first run of the same command, R1 (commit 145be8a, the same flow), ran on
the earlier machine and was cut off when that machine was shut down during
B's stages; its build folder and logs were lost with it. What it had shown
before then, as read from its log at the time: A's stages to GDS took 2 h 27
min, detailed routing 1 h 47 min at twelve threads with the same 28 passes as
P17, the sign-off command gave SIGNOFF PASS for ``channel_tracker`` in make and
again with ``--release``, and B's detailed routing repeated B02's eight passes.
Its figures are not used elsewhere.

Revision A
----------

=====================  ==========  ==========  ======================================
stage                  ended       minutes     note
=====================  ==========  ==========  ======================================
synthesis              12:36       4
floorplan              12:37       1
placement              12:53       16          beside the CI script
tree                   13:15       22          beside the CI script
global route           13:21       7           overflow 0, 531,540 um
detailed route         16:34       193         twelve threads, 28 passes, no time box
ECO                    16:39       5           no failure, written on unchanged
final, GDS             16:41       2
hand-off views         16:46       5
=====================  ==========  ==========  ======================================

The router's violations after each pass equal P17's and P18's (28,755, 5,379,
4,694, 423, 204, 127, 123, 122, 103, 100, 89, 70, 32, 31, 31, 15, 13, 11, 6, 6,
5, 5, 1, 1, 1, 1, 1, 0), with a peak of 27.4 GB and 3 h 06 min 51 s of elapsed
time against P18's 1 h 56 min at the same thread count. The route stage read
setup +8.8 ps at SS and hold +18.2 ps at SS and +1.5 ps at FF on the extracted
parasitics, and the ECO stage found no failure (``axi_clk`` +25.0 ps from
``clk``) and wrote the routed database on unchanged. The tree stage's cell
report (77,686 cells, 17.0% SLVT) and global routing's wire length equal P17's.

Sign-off of A
-------------

The sign-off command in ``make signoff-a`` (eight jobs, 16:46 to 17:23, beside
B's stages, the release run below and a trial) gave SIGNOFF PASS for
``channel_tracker``: 29 checks passed, and frozen, antenna, rebuilt, levels
and faults were not applicable. Its ``record`` check passed 18 of 18 items, so
the main figures lie within 2% of the rows that P17 recorded in
``runs/signoff.csv``; the file was not recorded again.

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      +8.8         +18.2
func   TT      +206.0       +10.5
func   FF      +280.3       +1.5
shift  SS      +646.4       +18.2
shift  TT      +742.3       +10.5
shift  FF      +795.6       +1.5
=====  ======  ===========  ==========

TNS is 0 in every mode and corner. Other figures of the run: 78,049 cells,
10,668.1 um2 of cells, 412,328 um of wire and 777,436 vias with no router
violation, 80.9 mW at TT, drop 1.85% (12.9 mV) on the worse rail, DRC 0 with
42,533 markers in the rules that stock blocks also break (not judged), LVS
pass, clock skew 27.1 ps and port skew 13.6 ps as sign-off measures them.
These equal P17's figures.

The project's checks in ``make signoff-a`` on the same final database:

===========================  ====================================================
check                        result
===========================  ====================================================
four-state simulation        pass
scan shift simulation        pass, all eight chains
scan shift, chain broken     fails on chain 3, as it must
clocks at SS (extracted)     fail: clk skew 43.7 ps with the 20 SRAM clock pins,
                             27.1 ps over the flip-flops, at most 30; insertion
                             280.7 ps below the center, axi_clk +27.1 ps
clocks at FF (extracted)     pass: clk skew 24.6 ps, SRAM pins within it
clocks, late port register   fails on ``demap_valid``, as it must
targets                      pass, 5 items: 49.64% outline, 53.42% with every
                             cell, SLVT 16.9%, eight chains, M7 top
targets, bad input           fails, as it must
drop (make drop)             A 1.74% VDD, 1.79% VSS; estimate of B 1.77% VDD,
                             1.83% VSS, at the worst feed offset
===========================  ====================================================

``make signoff-a`` therefore ended in an error, for the clock check alone, as
the pending row says.

The release run, ``signoff run signoff/channel_tracker.toml --release -j 3``
with its own output folder, ran from 16:46 beside the rest and ended at 17:59 (73 min) in SIGNOFF PASS for
``channel_tracker`` with the release bars (29 checks passed, the same not
applicable, its report marked as a release). The release bars did not object to
the project's own pending row, which the sign-off command does not judge.

A trial ran beside them on a copy of A's routed database: the ECO stage made to
act (a two-line change in a copy of ``flow/lib/eco.tcl``, not committed) with
its margins of 15 ps setup and 5 ps hold, at four threads. It added 33 cells,
resized 10 and took the wires of 81 nets away, as in the trial on P17. The
first routing attempt stopped on ``DRT-1231`` at the scan enable pin of
``g_row[0].u_row_unit.u_derotator.biased_i[0]``, an untouched flip-flop; the
stage took that net's wires away as written and started again, and the second
attempt was still preparing pin access when the trial was stopped at 18:00.

Revision B
----------

B's stages ran beside A's sign-off: the cut (16:50; strip 8.37 um of 31 rows,
56.13%, no macro moved, 67 north pins moved down), the tree (17:35) and global
routing (17:42; 505,845 um, no overflow, setup +12.6 ps after repair, hold
+22.6 ps at SS and +5.3 ps at FF, 79,378 cells, 16.7% SLVT). These equal
B02's figures. B's detailed routing started at 17:54 and was stopped two
minutes later, before its first pass: B02 needed 1 h 30 min for it at eight
threads on the earlier machine, and B's final stage, hand-off views, sign-off
and checks follow it, which did not fit in the time left. ``make signoff``
then ended after 5 h 24 min with an error for both parts (A's clock check, B's
stopped routing).

Not run in R2: B's detailed routing and everything after it, B's release run,
and a ``--record`` run of either revision.
