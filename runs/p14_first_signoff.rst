P14: first routed database, GDS and whole sign-off run
======================================================

P14 takes P13's tree database through a detailed routing pass time-boxed at
five passes, fill, the GDS, the hand-off views and the whole sign-off run, so
that every class of violation is known. It ran the flow of commit 664985d:
global routing and repair as in P13, then the detailed router from the saved global routing database with
``ROUTE_END_ITERATION=4`` (passes 0 to 4) at 12 threads, and the final stage
from the routed database, since the ECO stage was skipped for time.

=====  ==========  =======
Pass   Violations  Elapsed
=====  ==========  =======
0      35,736      16 min
1      10,237      20 min
2      9,339       16 min
3      3,211       16 min
4      2,337       11 min
=====  ==========  =======

The violations are not spread over the die. Binned by 10 um, about 2,080 of
the last 2,337 lie between x = 170 and 190 um and y = 0 and 20 um, at the south
center, where the output stage sits between the phase estimator's cells above
the ``demap_`` pins. The same bins hold cells over 95 to 97% of their area,
against 54% over the core, and the router has spilled wiring up to M7 there.
The next 30 violations lie at x = 310 to 320 um beside a tap macro of row unit
X of lane 1, and 35 at x = 20 to 30 um beside one of lane 0.

Sign-off (``signoff run``, whole, 865 s at 8 jobs) gave SIGNOFF FAIL with 23
checks passed and five failed:

=============  ==========================================================
check          result
=============  ==========================================================
routing        2,345 violations (1,030 end-of-line keep-out, 613 shorts)
drc            119 markers in nine rules, all at the south center hot spot
lvs            96 shorts at the same places; opens, ports and wells pass
slack          setup -31.3 ps at SS in func, 5 of 18,809 endpoints
electrical     slew 0.588 ns against 0.32 at the reset synchronizers
=============  ==========================================================

Timing, per mode and corner, with extracted parasitics and 5% derates:

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      -31.3        +22.9
func   TT      +214.6       +11.8
func   FF      +281.0       +0.3
shift  SS      +628.9       +22.9
shift  TT      +742.9       +11.8
shift  FF      +804.6       +0.3
=====  ======  ===========  ==========

The setup misses are in the phase estimator's CORDIC steps
(``u_steps_2_3 ... y_shifted[3]`` to ``u_steps_4_5 ... x_shifted[10]``); the
flow's own extraction after routing gave the same -31.3 ps, against +10.3 ps on
the global routes. The ECO stage repairs on the extracted parasitics and was not
run. The slew miss is on ``scan_mode``, which enters on the east edge, where the
placement stage's port buffer (BUFx2) drives 369 um of wire (55.6 fF) to the
two reset synchronizers on the west edge. The flow's repair leaves the net
alone because the function constraints hold ``scan_mode`` by case analysis.

Checks that passed include structure, equiv, rtl, crossings, gatesim on the
final netlist, clocks (port registers within 16.2 ps of the mean against 47.2),
power (79.8 mW on the workload at TT, 40.1 mW of it the SRAMs by the
specification), ir (1.55% on VDD, 1.83% on VSS, with the feeds every 30 um),
mutants, coverage and goals. The project's own scripts on the same database:

========================================  =====================================
script                                    result
========================================  =====================================
four-state simulation                     pass
scan shift, all eight chains              SCAN PASS after the clock gate model below
scan shift with a broken chain            caught
``make check-clocks`` (extracted, SS/FF)  clk skew 40.1 / 36.5 ps against 30;
                                          ``axi_clk`` +37.9 ps at SS against 30
``make check-targets``                    5 of 5 pass, SLVT 15.4%, 53.5%
``make drop``                             A 1.74% VDD, 1.77% VSS; B estimate
                                          1.77% VDD, 1.83% VSS
``make check-clocks-fault``, ``-fault``   both caught after the fix below
========================================  =====================================

Two of the project's scripts failed on the first routed database for reasons of
their own. The scan shift simulation had no model of ``ICGx4_ASAP7_75t_SL``,
which the tree stage puts in place of the RTL's ``ICGx1`` clock gates, so it
could not compile the final netlist; a model of the same function was added.
The targets check's fault script wrote its M8 wire with ``dbWire_create`` on a
net that was already routed and crashed (signal 11); it now rewrites the net's
own wire. The first ``make drop`` of the run stopped at once, because it
rewrote a stage checksum at the same moment as the hand-off views running
beside it; each checksum is now written through a file of its own process.
Run again alone, the drop run passed on A, but its estimate of B spent over 15
minutes legalizing the final database's 365,179 fill cells and was stopped.
The drop run now removes the fill cells first, which draw no power, and both
outlines passed in a few minutes. The feeds file for sign-off made from the
final database is identical to the one made from the tree database.

With those failures listed in ``signoff/pending``, a second whole run of the
same database gave SIGNOFF OPEN: 24 checks passed (``record`` now compares
with ``runs/signoff.csv``, which the first run wrote) and routing, drc, lvs,
slack and electrical are open.
