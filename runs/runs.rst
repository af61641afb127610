Runs
====

Runs P01 to P08 stopped after global placement: their slack is setup slack at
the slow corner (SS, 0.63 V, 100 C) with 28 ps of uncertainty, 5% derates,
ideal clocks and placement parasitics, before any timing repair. Runs P01 to
P03, P05 and P06 ran on RTL that was being edited at the time and is not in any
commit, so they show trends only. P07 was repeated from a clean clone of
3da2741 by the CI script and gave the same figures (65,909 cells, WNS +13.7 ps,
TNS 0, 7.4% SLVT, 49.70% utilization), and P08 from a clean clone of 5c8fbc2.
P09 to P11 add the clock tree and repair at SS and FF, with propagated clocks
and placement parasitics, and global routing; P11's slack is after repair on
the global routes, with their parasitics, as are P12's and P13's. P14's slack is
sign-off's, with extracted parasitics, and its DRC column counts the sign-off
routing check's violations and, after them, the DRC deck's markers. P15's slack
is after the tree stage's repair, on placement parasitics; P16's is after repair
on the global routes, and P17's is given at its last stage in its row. B01 is the
first run of revision B, cut from P14's final database, and its slack is after
repair on the global routes, like P13's. B02 is cut from P17's final database and its slack
is sign-off's. P18 repeats P17's detailed routing at twelve threads, and its
slack is the route stage's, on extracted parasitics. P19 ran three changes of the tree stage from P17's placement, and its slack is after that stage's repair, on placement parasitics. R2 and R3 are the whole ``make signoff`` from a clean clone, and their slack is sign-off's. R2's row is revision A's, and R3 has a row for each revision. R4 rebuilt release 1.0 and ran release 1.1's change stage on A's database; its second row's slack is the change stage's after repair, on release 1.0's extracted parasitics and placement estimates for the new nets. R5 rebuilt release 1.0's databases of both revisions (its first row is A's) and ran the change stage on both; its second row is A's, as R4's. R6 ran the change in the block route and the change's ECO stage; its row is A's fixed change after the ECO stage, with the flow's slack on that stage's extracted parasitics. R7's row is the same stages of A again, with sign-off's slack. Hold is the worst hold slack at FF.
Area is the standard-cell area with scan flip-flops, taps and macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - cells
     - WNS ps
     - TNS ps
     - failing
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - P01
     - working tree, ``TAP_WIDTH`` 12
     - placement
     - 67,279
     - -64.5
     - -1,242.6
     - 87
     - not run
     - not run
     - not run
     - 9,353.9
     - :doc:`p01_first_placement`
   * - P02
     - working tree
     - placement
     - 66,668
     - 13.0
     - 0
     - 0
     - not run
     - not run
     - not run
     - 9,351.2
     -
   * - P03
     - working tree
     - placement
     - 66,668
     - -51.2
     - -2,884.1
     - 145
     - not run
     - not run
     - not run
     - 9,351.2
     - :doc:`p03_estimator_stages`
   * - P04
     - 3c67356
     - placement
     - 65,197
     - -37.0
     - -1,251.7
     - 87
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`p04_p06_timing_attempts`
   * - P05
     - working tree (attempt 1)
     - placement
     - 66,796
     - 28.4
     - 0
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`p04_p06_timing_attempts`
   * - P06
     - working tree (attempt 2)
     - placement
     - 65,322
     - -35.4
     - -455.9
     - 19
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`p04_p06_timing_attempts`
   * - P07
     - 3da2741 (attempt 3)
     - placement
     - 65,909
     - 13.7
     - 0
     - 0
     - not run
     - not run
     - not run
     - 9,280.3
     - :doc:`p04_p06_timing_attempts`
   * - P08
     - 3da2741, flow 5c8fbc2
     - placement
     - 68,950
     - 40.2
     - 0
     - 0
     - not run
     - not run
     - not run
     - 9,653.5
     - :doc:`p08_unit_fences`
   * - P09
     - 3da2741, flow ec40aea
     - global route
     - 81,038
     - -204.9
     - -1,887.9
     - 35
     - -6.2 (13 endpoints)
     - 16,780
     - not run
     - not recorded
     - :doc:`p09_first_clock_tree`
   * - P10
     - 3da2741, flow 98994fe
     - detailed route, stopped
     - 81,038
     - -271.4
     - -5,440.3
     - 94
     - -23.3
     - 16,780
     - 109,741 after the first pass
     - not recorded
     - :doc:`p10_routing_with_overflow`
   * - P11
     - 3da2741, flow 1ab736c
     - global route, repaired
     - 81,049
     - 9.3
     - 0
     - 0
     - 9.6
     - 0
     - not run
     - not recorded
     - :doc:`p11_tap_macros_at_strip_ends`
   * - P12
     - 3da2741, flow 3a3cfcf
     - detailed route, stopped
     - 81,049
     - 9.3
     - 0
     - 0
     - 9.6
     - 0
     - 1,886 after eight passes
     - not recorded
     - :doc:`p12_detailed_routing_tail`
   * - P13
     - 3da2741, flow 853d7b2
     - global route, repaired
     - 78,757
     - 10.3
     - 0
     - 0
     - 8.9
     - 0
     - not run
     - not recorded
     - :doc:`p13_branch_balancing`
   * - P14
     - 3da2741, flow 664985d
     - sign-off (routing time-boxed at five passes)
     - 78,757
     - -31.3
     - -95.5
     - 5
     - 0.3
     - 0
     - 2,345 routing, 119 DRC
     - 10,693.7
     - :doc:`p14_first_signoff`
   * - P15
     - 3da2741, flow 6736b1e
     - tree stage on P14's placement
     - 79,799
     - -10.8
     - not recorded
     - 2
     - 5.9
     - not run
     - not run
     - not recorded
     - :doc:`p15_tree_group_balancing`
   * - P16
     - 3da2741, flow 7269d76
     - global route, repaired
     - 79,027
     - 10.7
     - 0
     - 0
     - 8.1
     - 0
     - not run
     - not recorded
     - :doc:`p16_output_band`
   * - P17
     - 3da2741, flows 7269d76 to 690b151
     - sign-off, without the ECO
     - 78,049
     - 8.8
     - 0
     - 0
     - 1.5
     - 0
     - 0 routing, 0 DRC
     - 10,668.1
     - :doc:`p17_routed_without_hot_spot`
   * - B01
     - 3da2741, P14's final database
     - revision B, global routing
     - 81,177
     - 14.1
     - 0
     - 0
     - 9.6
     - 11
     - not run
     - 10,872.4
     - :doc:`b01_revision_b_trial`
   * - B02
     - 3da2741, P17's final database, flow ed928a1
     - revision B, sign-off
     - 79,378
     - 24.9
     - 0
     - 0
     - 6.0
     - 0
     - 0 routing, 0 DRC
     - 10,759.8
     - :doc:`b02_revision_b_from_p17`
   * - P18
     - 3da2741, flow ed928a1
     - P17's detailed route at twelve threads
     - 78,049
     - 8.8
     - 0
     - 0
     - 1.5
     - 0
     - 0 routing
     - 10,668.1
     - :doc:`p18_route_threads`
   * - P19
     - 3da2741, P17's placement, flow 145be8a with three tree changes
     - tree stage only
     - 78,623 to 79,693
     - 6.0 to 12.1
     - 0
     - 0
     - 6.2 to 7.5
     - not run
     - not run
     - not read
     - :doc:`p19_sram_clock_pins`
   * - R2
     - 3da2741, clean clone of f8b7e4f (flow 145be8a)
     - ``make signoff``: A to sign-off and release run
     - 78,049
     - 8.8
     - 0
     - 0
     - 1.5
     - 0
     - 0 routing, 0 DRC
     - 10,668.1
     - :doc:`r2_release_run`
   * - R3
     - 3da2741, clean clone of f828c7a (flow 145be8a)
     - ``make signoff``: A to sign-off and release run
     - 78,049
     - 8.8
     - 0
     - 0
     - 1.5
     - 0
     - 0 routing, 0 DRC
     - 10,668.1
     - :doc:`r3_release_run`
   * - R3
     - 3da2741, clean clone of f828c7a (flow 145be8a)
     - ``make signoff``: B to sign-off and release run
     - 79,378
     - 24.9
     - 0
     - 0
     - 6.0
     - 0
     - 0 routing, 0 DRC
     - 10,759.8
     - :doc:`r3_release_run`
   * - R4
     - 3da2741, clean clone of 1a76d72 (flow 145be8a)
     - release 1.0's stages: A to its final database, B to global routing
     - 78,049
     - 8.8
     - 0
     - 0
     - 1.5
     - 0
     - 0 routing
     - 10,668.1
     - :doc:`r4_release_1_1`
   * - R4
     - release 1.1 (0c4b2b9), change stage of 73304f4
     - A's change: edits, repair, legalization; detailed routing stopped twice (DRT-1231, and a full reroute), then past pass 5 at 25 violations
     - 78,093
     - 8.8
     - 0
     - 0
     - 1.5
     - not run
     - not run
     - not read
     - :doc:`r4_release_1_1`
   * - R5
     - 3da2741, commit 94504a4 (flow 145be8a)
     - release 1.0's stages of A and B to their databases before fill, equal to R3's
     - 78,049
     - 8.8
     - 0
     - 0
     - 1.5
     - 0
     - 0 routing
     - 10,668.1
     - :doc:`r5_release_1_1`
   * - R5
     - release 1.1 (0c4b2b9), change stage of 285bb23 to 14b284d
     - A's and B's change: cleared nets routed alone among held wiring, in a scratch block cropped to their guides; see the record for each attempt
     - 78,093
     - 8.8
     - 0
     - 0
     - 1.5
     - not run
     - see record
     - not read
     - :doc:`r5_release_1_1`
   * - R6
     - release 1.1 (0c4b2b9), change and ECO stages of 2961e41
     - A's fixed change in the block route (7 passes to 0) and the change's ECO stage (6 passes to 0); sign-off: 28 checks pass, frozen and record fail
     - see record
     - 8.3
     - 0
     - 0
     - 1.8
     - not run
     - 0 routing
     - not read
     - :doc:`r6_release_1_1`
   * - R7
     - release 1.1 (0c4b2b9), change and ECO stages of 028dbc7, checks of ebd0a23
     - release 1.0's A again (as R3), A's change and its ECO stage again (as R6), make signoff-a: the sign-off command fails record only, then record written; B's base route killed
     - see record
     - 8.3
     - 0
     - 0
     - 1.8
     - not run
     - 0 routing, 0 DRC
     - 10,675.5
     - :doc:`r7_release_1_1`

Releases
--------

A release is named by its commit. Its databases are those of the runs in the
table, and the verdicts are the sign-off command's in ``make signoff`` and in
``signoff run --release``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - runs
     - ``channel_tracker``
     - ``channel_tracker_revb``
     - pending
   * - 1.0
     - f828c7a
     - R3 (``make signoff``, resumed once on the same commit and build folder)
     - SIGNOFF PASS, 29 checks; release run SIGNOFF PASS
     - SIGNOFF PASS, 30 checks; release run SIGNOFF PASS
     - clock-tree (project check)
   * - 1.1
     - not released
     - R4 (change stage of A only), R5 (change stage of A and B), R6 (A's change and its ECO stage, passed by the sign-off command but for frozen and record; B's first change), R7 (A again, record written)
     - R7: SIGNOFF FAIL on record alone (29 checks passed) before the record was written; after it, SIGNOFF PASS, 30 checks (not make signoff; the ECO stage's fix of eae70f3 has not run)
     - not run
     - 
