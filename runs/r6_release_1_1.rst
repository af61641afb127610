R6: release 1.1's change routed in the block, the change's ECO stage, and sign-off
================================================================================

R6 is the third build toward release 1.1, on the machine and build folder of
R5, whose release 1.0 databases of both revisions (equal to R3's) it keeps as
the base stages. It started at 04:41 UTC on 2026-12-24.

The change's routing
--------------------

R5's scratch session, which routed the cleared nets alone among held wiring,
reached no end on either revision: the router cannot move held metal, and
pass 0 left about 2,150 violations for some 340 nets and 13 mm of wire. R6
returns to R4's block route (commit bff9248): the cleared nets are routed in
the changed database among the kept wires, which the router may rip up and
route again wherever its workers find violations. The stage clears, besides the
change's own nets, R4's nets of pins that a kept wire touches inside a
first-pass worker holding none of the pin's access points (the cause of the
DRT-1231 stop) and R5's nets whose kept M1 or M2 wire or lower via lies on or
within 0.1 um of a new or resized cell. It routes at twelve threads, and
reports the kept nets whose wires the router changed.

A's change (``make change``, 04:41 to 05:45) and B's (``make revb-change``,
05:48 to 06:51), one after the other, since each route takes up to 32 GB of
the machine's 47:

=====================================  ==============================================  ==============================================
item                                   A                                               B
=====================================  ==============================================  ==============================================
cells added / resized / moved          44 / 1 / 0                                      48 / 15 / 0
nets cleared                           1,231: the change's 108, 2 for moved access     1,222: the change's 152, 2 for moved access
                                       points, 205 on or beside new cells, 916 for     points, 212 on or beside new cells, 856 for
                                       split pins                                      split pins
kept nets changed by the router        491                                             473
nets rerouted                          1,722                                           1,695
violations by pass                     7,255 / 1,462 / 1,177 / 39 / 18 / 17 / 0       8,229 / 1,412 / 1,149 / 50 / 13 / 12 / 12 / 6 / 6 / 0
minutes by pass                        13.3 / 13.1 / 6.8 / 5.1 / 1.4 / 1.2 / 5.9       11.9 / 12.8 / 8.5 / 5.7 / 1.1 / 0.5 / 0.5 / 4.0 / 0.0 / 0.4
detailed routing at twelve threads     50.2 min, 32.7 GB at most                       48.6 min, 31.8 GB at most
router stops (DRT-1231)                none                                            none
=====================================  ==============================================  ==============================================

Pass 0 also reported 420 (A) and 333 (B) M1 spacing violations, as the scratch
sessions of R5 did (about 350), and the block route mended them in its later passes, where it
may rip up kept wires. No DRT-1231 stop occurred.

On the change's extracted parasitics A's setup was +8.1 ps at SS (release 1.0
+8.8 ps), and hold failed at two endpoints, both short paths into axi_regs'
new STATUS bit: ``s_axi_wstrb[0]`` to ``clear_mask[3]`` at -18.4 ps (FF) and
-9.8 ps (SS), and ``status[3]`` to ``rdata[3]`` at -13.0 ps (FF). The change
stage's timing before routing, on release 1.0's parasitics and placement
estimates for the new nets, had shown no failure. The electrical report also
listed 13 slew and 1 capacitance violations, on the core reset's net that now
reaches the four row units' new gates (up to 603 ps against 320 ps at
``eco_clip_next/A``) and on a scan link whose net took a new scan input. One
endpoint whose wire the router changed, ``g_row[3].u_row_unit.g_sample[8].word[10]``,
had +1.2 ps of hold at FF, below release 1.0's +1.5 ps.

The change's ECO stage
----------------------

The change stage had no step after routing, so these failures would have gone
to sign-off. The change's ECO stage (``flow/lib/change_eco.tcl``, commit
0d893ae) mends what fails on the change's extracted parasitics: setup, hold
below zero or below release 1.0's worst hold at FF of the same revision, and
the electrical limits. It repairs at a margin of zero, then puts buffers in
front of each endpoint under the floor, counted by the delay that each adds:
once repair has run, the session times with estimates, under which the
``clear_mask[3]`` path read +18.2 ps where extraction gave -18.4 ps. A trial
on A up to its routing (stopped there by ``CHANGE_STOP=placed``) inserted 5
buffers in 2 nets for the slew and capacitance limits, then 3 buffers in front
of ``clear_mask[3]`` (30.4 ps for 28.4 needed), 3 in front of ``rdata[3]``
(29.9 for 23.0) and 1 in front of ``word[10]`` (9.8 for 8.8). The first run of
that trial crashed in the fanout violation count (signal 11 in
``sta::CheckFanouts::check``); with the electrical report run first, as the
release 1.0 ECO stage does, it did not.

``make signoff`` on commit 0d893ae was started at 06:55 on the build folder
that held both revisions' base stages and changes. Every stage before the
change's ECO stage was up to date by the checksums of its inputs and was not
run again. A's change's ECO stage ran alone (06:55 to 07:34):

=====================================  ==============================================
item                                   A
=====================================  ==============================================
failures on the change's extraction    hold -18.4 ps (``clear_mask[3]``), -13.0 ps (``rdata[3]``), +1.2 ps
                                       (``g_sample[8].word[10]``, below +1.5 ps); 13 slew, 1 capacitance
cells added / resized / moved          12 / 0 / 0: 5 buffers on 2 nets for slew and capacitance, 7 hold buffers
nets rerouted                          17
violations by pass                     484 / 433 / 432 / 5 / 1 / 1 / 0
detailed routing                       34.9 min at twelve threads, 30.4 GB at most; no DRT-1231 stop
after, on its extraction               setup +8.1 ps at SS, hold +1.7 ps at FF and +16.2 ps at SS, no slew,
                                       capacitance or fanout violation
=====================================  ==============================================

The route of 17 nets took 34.9 minutes (31.5 of them in its seven passes:
10.6 / 10.6 / 3.5 / 3.2 / 0.7 / 0.5 / 2.4 min) because each pass of the router
visits every worker of the block, whatever the number of nets to route. Which
shapes the 484 violations of pass 0 involved was not read: the router writes
its report only at its end.

The sign-off command on the first change
----------------------------------------

``make signoff`` went on to A's fill, final database and hand-off views, and
ran the sign-off command on A (from 07:43) beside B's change's ECO stage. Of
its checks, ``frozen`` (placement, pins and outline against release 1.0's
database before fill), ``equiv`` and ``slack`` passed, and two failed on
faults of the change stage:

- ``parasitics``: 38 of 78,047 loaded nets had no or partial parasitics, the
  change's new nets (``eco_clip_high_y`` and the like, ``clipped_n``) among
  them. The change stage started global routing's incremental mode after its
  edits, so global routing never took up the nets that the edits created or
  connected, and the detailed router did not route them or routed them on
  release 1.0's guides. The closing help's ECO round starts the incremental
  mode before the edits.
- ``electrical``, port buffers: 11 ports met logic with no buffer between.
  ``clipped.tcl`` connected its gates to the nets of the ports
  ``s_axi_araddr[2]`` to ``[11]``, ``s_axi_wdata[3]``, ``s_axi_wstrb[0]``,
  ``s_axi_arvalid`` and ``s_axi_arready``, while every port of the base meets
  one buffer (a port buffer, or the first hold buffer of an input).

B's change's ECO stage was stopped in its route, and the change stage was
fixed (commit 2961e41): incremental global routing starts before the edits,
a port's net is taken on the inner side of its buffer, and the change stage
and its ECO stage stop when a net of two or more pins has no wire. A's change
was started again at 07:58.

The sign-off command's verdict on that first changed database of A was
SIGNOFF FAIL (25 checks passed; routing, lvs, parasitics, electrical and
record failed). ``routing`` and ``lvs`` failed on the same 38 nets, each
without wires (all 38 are nets that ``clipped.tcl`` created, read from A's
final database), and ``record`` on the count of excepted endpoints (1,024
against release 1.0's recorded 1,012), which the change's new registers raise
and which release 1.1's own record will hold. ``drc`` passed.

``make signoff`` of commit 0d893ae was still running A's project checks when
the fixed change stage was started by ``make change`` at 07:47. Its clock
check then asked for A's final database, whose change stage's inputs had
changed, and started a second change stage in the same folder at 07:54; it
was stopped with the rest of that ``make signoff`` at 07:58, before it wrote a
database. Its start truncated the change log of the run at 07:47, which
continued (the log has a hole of null bytes), and it wrote the reports of the
timing before and after the edits again, from the same inputs. Lesson kept:
no second ``make`` on a build folder while a stage of it runs.

The fixed change of A
---------------------

A's change from commit 2961e41 (``make change``, 07:47 to 08:39):

=====================================  ==============================================
item                                   A
=====================================  ==============================================
cells added / resized / moved          44 / 1 / 0
nets cleared                           1,218: the change's 108, 2 for moved access points, 193 on or
                                       beside new cells, 915 for split pins
kept nets changed by the router        528
nets rerouted                          1,746
violations by pass                     7,090 / 1,459 / 1,206 / 54 / 27 / 26 / 0
minutes by pass                        9.7 / 9.9 / 5.2 / 4.2 / 3.2 / 2.5 / 5.4
detailed routing                       42.3 min at twelve threads, 32.3 GB at most; no DRT-1231 stop;
                                       every net of two or more pins has a wire
on the change's extraction             setup +8.5 ps at SS; hold +1.3 ps at FF and +19.0 ps at SS, no
                                       negative hold; the core reset's net over the slew limit again
                                       (up to 594 ps against 320 ps at ``eco_clip_next/A``)
=====================================  ==============================================

CI (``bash .ci/run``) passed its 16 steps in 1,096 s on a clean clone of
2961e41 with an empty HOME, beside this route.

``make signoff-a`` (A's half of ``make signoff``: the change's ECO stage,
fill, final database, hand-off views, the sign-off command and A's project
checks) was started at 08:44 on commit 2961e41.

A's change's ECO stage on the fixed change (08:44 to 09:21):

=====================================  ==============================================
item                                   A
=====================================  ==============================================
failures on the change's extraction    hold +1.3 ps at ``g_sample[8].word[10]`` (below +1.5 ps), 22 slew and
                                       1 capacitance violations
cells added / resized / moved          7 / 2 / 0: 6 buffers on 4 nets and 2 resized cells for slew and
                                       capacitance, 1 hold buffer
nets rerouted                          20
violations by pass                     699 / 470 / 456 / 13 / 2 / 0
minutes by pass                        9.4 / 9.5 / 3.0 / 2.6 / 3.6 / 0.3
detailed routing                       31.9 min at twelve threads, 30.2 GB at most; no DRT-1231 stop
after, on its extraction               setup +8.3 ps at SS, hold +1.8 ps at FF and +18.8 ps at SS, no
                                       slew, capacitance or fanout violation
=====================================  ==============================================

With the change's logic on the inner side of the port buffers, the two paths
into the new STATUS bit no longer missed hold after routing: the fixed change
had no negative hold slack.


The sign-off command on A's fixed change
-----------------------------------------

``make signoff-a`` filled and finished that database, wrote the hand-off views
and ran the sign-off command on A from 09:25. Verdict: SIGNOFF FAIL
(28 checks passed; frozen and record failed; antenna, rebuilt, levels and
faults not applicable):

- ``frozen``: placement 1 change: ``g_row[2].u_row_unit.g_gate[4].u_gate.enable``
  moved from (315.846, 29.16) R0 to (317.412, 33.75) MX. The ECO stage had
  resized it (SDFHx1 to SDFHx2) for the slew limit and let the legalizer place
  it. Pins and outline passed. Fixed in commit 028dbc7 (a resized start cell
  keeps its place, or its old master where the new one has no room); a run of
  that stage up to routing on the same change kept the flip-flop as SDFHx1 and
  passed ``check_placement``. Not yet routed or signed off.
- ``record``: excepted endpoints 1,024 against release 1.0's recorded 1,012;
  the change's new registers raise it, and release 1.1's record (``--record``)
  has not been written.
- ``parasitics``, ``routing``, ``lvs``, ``electrical`` (port buffers included),
  ``equiv``, ``rtl``, ``drc``, ``gatesim``, ``clocks``, ``mutants`` and the rest
  passed.

Sign-off slack of this database, ps (SS / TT / FF), against release 1.0's
(R3) in brackets:

=============  =======================================  =======================================
mode           setup                                    hold
=============  =======================================  =======================================
func           +8.3 / +204.5 / +279.0                   +18.8 / +10.5 / +1.8
               (+8.8 / +206.0 / +280.3)                 (+18.2 / +10.5 / +1.5)
shift          +639.4 / +737.7 / +792.6                 +18.8 / +10.5 / +1.8
               (+646.4 / +742.3 / +795.6)               (+18.2 / +10.5 / +1.5)
=============  =======================================  =======================================

Other figures: 4.1501e5 um of wire (release 1.0 412,328 um), 80.9 mW, 1,024
excepted endpoints. A's project checks in the same ``make signoff-a``: hand-off
views, four-state simulation, scan shift through all eight chains (chain 7 is
110 flip-flops long with the change's new ``axi_clk`` register) and its
deliberate break passed. Its clock check then asked for A's final database,
whose ECO stage's inputs commit 028dbc7 had changed, and make started the
fixed ECO stage at 10:00; it was still running when this record was written,
so the clock, targets and drop checks of this database did not run, and B's
change from commit 2961e41 has not run.

The fixed ECO stage (commit 028dbc7), started by that make at 10:00 on A's
fixed change, ended at 10:20: 7 cells added, 1 resized, 0 moved, and the
flip-flop ``g_row[2].u_row_unit.g_gate[4].u_gate.enable`` given its old master
back for want of room; 16 nets rerouted; violations by pass 658 / 470 / 458 /
13 / 2 / 0 in 32.8 min at twelve threads, no DRT-1231 stop; on its extraction
setup +8.3 ps at SS, hold +1.8 ps at FF and +18.8 ps at SS, no slew,
capacitance or fanout violation. The make then went on to the final database
and A's clock check, which were unfinished when this record was written; the
sign-off command has not run on this database.
