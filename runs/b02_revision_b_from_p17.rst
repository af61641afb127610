B02: revision B from run P17's final database
=============================================

B02 cut revision B from P17's final database, which the ECO stage of commit
035e89c passes through unchanged (no failure on the extracted parasitics), and
ran B's stages with the flow of commit ed928a1 (RTL 3da2741). The cut, tree
and global routing ran at four threads, detailed routing at eight and with no
time box. Two trials of the tree stage and one of the cut, described below,
came first.

Cut
---

::

  strip 8.370 um, 31 rows
  die 372.600 x 66.150 um, 24647.5 um2
  core 370.440 x 63.990 um, top 65.070 um, 237 rows
  utilization 56.13% from the scan netlist's 9653.5 um2 and the macros' 3651.6 um2
  macros moved 0
  taps and end caps 3796, 6 of them on new places
  cells moved to their column's span 74469, by 3.425 um on average and 8.370 um at most, then legalized
  clock buffers removed 3580
  north pins moved down by the strip: 67
  west and east pins outside 1.080 to 63.990 um: 0

No macro moved, since A's buffer macros end at 65.04 um, below B's core top.
The legalization after the column mapping moved cells by 0.4 um on average and
17.0 um at most (design review V6). The legalized cut had 4 bins above 80%
cell cover, the densest at 87.5% (x 50 to 60 um, y 20 to 30 um), in front of
lane 0's tap macros as in A.

A trial replaced the legalization's input by a global placement of the cut in
B's unit strips at a target density of 0.62, as design review V2 proposed. The
tool skips an incremental global placement when every cell is placed
(``GPL-0156``), so it ran from the cut's positions without initial placement.
It left 13 bins above 80% (densest 95.6%) and was dropped.

Tree
----

The first tree stage placed the spine on A's middle line (37.26 um), which the
cut records, but ``improve_placement``, which B's tree stage runs after each
legalization, swapped spine buffers of the same master after the branches were
balanced. Tap 3 ended at x 93.2 um and the branch buffer that feeds it at
169.2 um, and five more spine buffers had moved 20 um or more (design review
V9). The stage now locks every cell that drives a clock net while
``improve_placement`` runs (2,842 after the tree), and every spine buffer then
stood within 2 um of its place in A.

A second trial kept the west strip's fence in the database after the tree
stage, so that global routing's legalization also keeps lane cells out
(design review V3). Both trials gave the same tree and the same figures up to
the end of the tree stage; at global routing they differ only in the strip:

==========================================  ==============  ==============
figure at global routing                    fence released  fence kept
==========================================  ==============  ==============
lane cells in the west strip                10              0
setup after repair (SS)                     +12.6 ps        +12.6 ps
hold after repair (FF)                      +5.3 ps         +5.3 ps
cells                                       79,378          79,378
==========================================  ==============  ==============

B02 continued with the fence kept. In the table below, B's counts are of the
cells that B's stages added to A's, which B keeps.

==========================================  ==============  ==============
figure                                      A, P17          B, B02
==========================================  ==============  ==============
hold buffers added by the tree stage        6,077           1,109
setup after the tree and repair (SS)        +15.4 ps        +11.4 ps
hold after the tree and repair (FF)         +4.4 ps         -0.7 ps
densest bin after the tree stage            91.6%           94.7%
bins above 80% after the tree stage         2               15
hold buffers added by global routing        363             245
setup after repair on global routes         +11.3 ps        +12.6 ps
hold at FF after repair on global routes    +9.0 ps         +5.3 ps
densest bin at global routing               92.1%           95.7%
bins above 80% at global routing            2               16
global routing overflow                     0               0
global routing wire length                  531,540 um      505,845 um
cells at global routing                     78,049          79,378
==========================================  ==============  ==============

The clocks check on B02's global routing database, with the parasitics of the
global routes:

::

  FAIL clk skew: 40.3 ps over 8857 flip-flops, at most 30
  FAIL clk skew with SRAMs: 40.3 ps over 8857 flip-flops and 20 SRAM clock pins, at most 30
  PASS axi_clk skew: 21.5 ps over 111 flip-flops, at most 30
  tap arrivals from 241.1 to 248.0 ps, spread 6.9 ps
  FAIL clk insertion below center: 307.9 ps at most below clk_tree_0_0, at most 300
  PASS axi_clk insertion: mean 405.5 ps, -3.8 ps from clk's 409.3 ps, within 30
  clocks check at SS: 6 passed, 3 failed
  clocks check at FF: 9 passed, 0 failed

The latest flip-flop at SS is ``g_row[1].u_row_unit.g_tap[10].word[20]``
(436.9 ps, 27.6 ps after the mean).

Detailed routing and the final stage
------------------------------------

The detailed router ran from the global routing database at eight threads with
no time box and reached no violation in its eighth pass, after 1 h 30 min, with
a peak of 24.6 GB. P17 needed 28 passes and 2 h 34 min for A.

==========  =======  =====  =====  ===  ==  ==  ==  =
pass        0        1      2      3    4   5   6   7
==========  =======  =====  =====  ===  ==  ==  ==  =
violations  28,661   4,360  3,615  264  30  24  21  0
==========  =======  =====  =====  ===  ==  ==  ==  =

On the extracted parasitics the route stage read setup +24.9 ps at SS and hold
+24.3 ps at SS and +6.0 ps at FF. The ECO stage found no failure and wrote the
routed database on unchanged:

::

  no failure on the extracted parasitics (setup WNS 24.9 ps, axi_clk mean insertion +17.1 ps from clk's):
  the routed database is written on unchanged

Fill, the final database, the GDS and the hand-off views followed. Fill covered
every site, the west strip's fence included.

Sign-off
--------

The first whole run of ``signoff run signoff/channel_tracker_revb.toml``
passed every check but ``record``, because ``runs/signoff.csv`` had no row for
``channel_tracker_revb`` yet. The second, with ``--record``, ended in SIGNOFF
PASS for ``channel_tracker_revb`` (29 checks passed; antenna, rebuilt, levels,
faults and record not applicable), and its figures are in ``runs/signoff.csv``.

====================  ===================  ===================
slack, setup / hold   func                 shift
====================  ===================  ===================
SS                    +24.9 / +24.3 ps     +688.9 / +24.3 ps
TT                    +180.2 / +13.2 ps    +778.4 / +13.2 ps
FF                    +260.6 / +6.0 ps     +827.0 / +6.0 ps
====================  ===================  ===================

TNS is 0 in every mode and corner. The routing check found no violation on
394,890 um of wire; DRC passed with 38,884 markers in the rules that stock
blocks also break, which are not judged; LVS passed. Sign-off's drop was 1.61%
on VDD and 1.88% on VSS at 80.7 mW, from the feed points that B's drop run
produced (the same as those committed from B01). The frozen check (logic and
pin order against P17's final database) passed.

The project's checks on B's final database:

===========================  ====================================================
check                        result
===========================  ====================================================
pins against A (P17)         pass, 9 items: west, south and east pins equal, 67
                             north pins 8.370 um lower on the same layer and x
pins, one pin moved          fails on ``scan_en``, as it must
targets                      pass, 6 items: outline 56.13%, placed 60.80% (at most
                             67.8%), SLVT 16.7%, eight chains, M7 top, no lane cell
                             in the west strip
targets, lane cell moved     fails on the west strip, as it must
scan shift simulation        pass, all eight chains
drop (make revb-drop)        1.76% VDD, 1.81% VSS at the worst feed offset
clocks at SS (extracted)     fail: clk skew 45.8 ps over the flip-flops, at most 30
clocks at FF (extracted)     pass: clk skew 24.5 ps, SRAM pins within it
===========================  ====================================================

At SS, 99% of the flip-flops lie between 363.4 and 388.7 ps. The late end is
one branch of clock gate 10 in row unit 1 (``clkbuf_4_6_0`` below
``g_row[1].u_row_unit.g_gate[10]``, six flip-flops at 404.8 ps) and its
neighbour branch at 399.4 ps, and the early end a branch of clock gate 8 in
row unit 3 at 359.0 ps. Insertion below the center is 292.4 ps (at most 300),
``axi_clk`` follows ``clk`` by +19.5 ps, and the taps lie within 11.4 ps.
The groups were balanced at the tree stage on placement estimates and drifted
apart by routing, which B's flow, like A's, does not correct after the tree.

Not run on B02: ``make signoff`` as one command from a clean checkout. The
stages and checks above were run one by one, the checks with the recipes of
``make revb-signoff`` on the same databases.
