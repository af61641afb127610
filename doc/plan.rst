Channel tracker plan
====================

The channel tracker equalizes one sub-band of a dual-polarization coherent
optical OFDM receiver. It takes the 384 used bins of each FFT symbol, two per
cycle, stores the symbol in a ping-pong buffer, and processes it in two lanes of
one bin per cycle. Each lane applies a 2x2 complex equalizer, removes the common
phase measured on the pilot bins, slices to 16-QAM, updates the bin's taps by
sign-error LMS, and sends the equalized bin to the soft demapper. The block is
flat, in ASAP7, with twelve SRAM macros, and is delivered in two revisions: A, at
50% utilization, and B, the same netlist in an outline whose north strip is
given to the FFT, at 56%. The interface chapter specifies everything seen at
the ports and registers.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``ct_input_stage``
     - 1
     - ping-pong buffer in four ``fakeram7_256x32``, symbol record, drops
   * - ``ct_sequencer``
     - 1
     - per-half records, lane read schedule, gap and guard, sweep, turnaround
   * - ``ct_training``
     - 2
     - pilot values and training data, one per lane
   * - ``ct_row_unit``
     - 4
     - equalizer, derotator, slicer, error, tap update, two ``fakeregfile_128x64``
   * - ``ct_phase_estimator``
     - 1
     - pilot correlation sum, CORDIC to a unit phasor, predicted phasor
   * - ``ct_output_stage``
     - 1
     - output beats, error power
   * - ``ct_axi_regs``
     - 1
     - AXI4-Lite slave and registers on ``axi_clk``
   * - ``ct_reset_sync``
     - 2
     - reset synchronizers
   * - ``ct_clock_gate``
     - about 80
     - clock gates around the kit's ``ICGx1_ASAP7_75t_L``

A lane is two row units, one per output polarization. A row unit owns the two
tap macros of its row, so each 64-bit tap loop (read, equalizer, derotator,
slicer, update, write) closes beside its own macros.

Size
----

``TAP_WIDTH`` was set after the first synthesis. Full synthesis of the block
with the flow's script gave these counts (cells include the twelve macros and
the clock gates, before scan):

.. list-table::
   :header-rows: 1

   * - ``TAP_WIDTH``
     - cells
     - cell and macro area
   * - 10
     - 65,197
     - 12,080 um2
   * - 12 (first synthesis)
     - 67,279
     - 12,303 um2
   * - 14
     - 68,427
     - 12,500 um2

``TAP_WIDTH`` = 10 comes nearest to the planned 50,000 cells and is the
design's value. The block is still about 30% above 50,000, because the tap width
moves only the equalizer's partial products. Most of the cells are in the four
row units (about 12,700 each, of which 1,834 flip-flops), whose multipliers are
radix-4 partial-product rows feeding 4:2 compressor trees to meet 943 ps, and
whose 64-bit tap words travel in delay lines from the read to the write. The
phase estimator takes about 8,000 cells, because its CORDIC steps are spread
over six pipeline stages, each of which forms both outcomes of a step and
selects one by the sign of the previous step. The sign-off ceiling is 100,000 cells.

The macro area is 4 x 8.36 x 42.0 + 8 x 8.36 x 33.6 = 3,651.6 um2.

Lane schedule
-------------

A lane reads one bin per cycle. Per symbol it spends 192 reads, a gap of 11
idle cycles between its last pilot and first data read, and a guard of 11 idle
cycles before the next symbol's first read, so that every tap read follows the
previous symbol's write of the same index (the write reaches the macro 12 edges
after the read). The lane is therefore busy for 214 of the 264 cycles between
symbols, a margin of 50 cycles, and the block could sustain one symbol every 214
cycles. The gap and guard are computed in ``ct_control_pkg`` from the pipeline
depths in ``ct_row_pkg`` and ``ct_estimator_pkg``.

Phase turnaround
----------------

The edges below count from the last pilot read R of a symbol. The first data
read follows at R + 12.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - R
     - buffer macro takes the last pilot's address
   * - R + 1
     - sample registered beside the buffer macros
   * - R + 2
     - sample and taps registered in the row unit
   * - R + 3, R + 4
     - equalizer partial products and sum
   * - R + 5
     - pilot correlation conj(a) y registered
   * - R + 6
     - estimator takes the sum of the four row units' correlations
   * - R + 7 to R + 15
     - accumulation, normalization, quadrant, twelve CORDIC steps in six
       stages, rounding to the phasor
   * - R + 16
     - phasor register in each row unit, fed straight from the estimator
   * - R + 17
     - first data bin (read at R + 12) derotated

The turnaround is 17 cycles against the requirement of 18. The specified CORDIC
needs about 300 ps per step at the slow corner, so two steps fit a stage, and the
estimator takes 9 edges from its input register to its phasor register. The
phasor then goes to the row units without a broadcast register, since that path
has over 700 ps of slack after placement. An
assertion in the row unit fails if a data bin is derotated with the previous
symbol's phasor, and the sequencer checks the derived gap against the limit.

Clocking and resets
-------------------

``clk`` (943 ps) clocks the core and ``axi_clk`` (1886 ps) the AXI slave and
registers. Both enter on the west edge and are timed as one synchronous pair,
with the pins' skew limit of 20 ps added to the inter-clock uncertainty. Paths
from the AXI registers to the core's symbol-start copy and from the core's
status registers to the AXI read data are single-cycle paths between the two
clocks. The STATUS clear crosses from the AXI domain by a toggle that the core
compares with its own copy, which gives a one-cycle clear in the core.

Each reset pin has a two-flop synchronizer without asynchronous clear, so both
assertion and release wait for the clock and every other register resets
synchronously. In ``shift`` mode the synchronizers are bypassed. All
flip-flops but the four synchronizer stages become scan flip-flops in eight
chains of one domain each.

The clock tree follows the review's R9. ``clk`` runs unbranched on M6 and M7 to
the die's center, and a balanced binary tree drives eight taps spread along the
die. Clock gates sit at or below the taps, SRAM clock pins join the register
tree after clock tree synthesis, and ``axi_clk`` is balanced to the mean
insertion delay of ``clk``. The tree builder gets every net below the taps by
name: each clock gate's output and one buffer per tap for its ungated
flip-flops. The flow then measures every group of flip-flops that shares a net,
and each SRAM clock pin behind a buffer of its own, on the built tree and delays
the early groups to the mean arrival of the latest one. The delay goes in front
of the highest gate or buffer below which every group needs it, first as whole
SLVT buffers and then trimmed by swapping a buffer for a faster or slower SLVT
size. ``axi_clk`` is delayed at its pin by a chain of the same cells, so that it
follows ``clk`` from one corner to the other. The chain is set to the mean
insertion of ``clk`` at the tree stage and trimmed again on the extracted
parasitics at the ECO stage, because the spine extracts faster than the
placement estimate. Targets are 30 ps of skew per domain and 300 ps of
insertion delay below the center. The block is flat, so timing across a
hierarchy does not apply.

Floorplan
---------

The core area is the placed, scan-inserted cell area plus the macro area, at 50%
utilization, and the die is a 5:1 rectangle with a 1.08 um margin around the
core. The outline is fixed at RTL freeze, from the placed, scan-inserted
netlist of run P08 (the frozen RTL, synthesized by the flow of commit 5c8fbc2).
With 9,653.5 um2 of scan-inserted cells the core is
(9,653.5 + 3,651.6) / 0.50 = 26,610 um2, which the flow rounds to whole rows and
sites as a core of 370.44 x 72.36 um in a die of 372.6 x 74.52 um.

=====================  =====================
Frozen outline         Value
=====================  =====================
die                    372.6 x 74.52 um (27,766 um2)
core                   370.44 x 72.36 um
B's north strip        31 rows, 8.37 um
B's core top           73.44 - 8.37 = 65.07 um
west and east pins     below 65.07 - 4 x 0.27 = 63.99 um
buffer macros' top     65.04 um, below B's core top
=====================  =====================

B's strip is the fewest whole rows whose removal raises the same cells and
macros (13,305.1 um2) to 56% of B's core. A strip of the core height times
(1 - 50/56), 72.36 x 6/56 = 7.75 um, is too shallow, because A's core holds them
at 49.64%, not 50%. 56%
needs a core of at most 13,305.1 / 0.56 / 370.44 = 64.14 um in height, so the
strip must be at least 72.36 - 64.14 = 8.22 um. Thirty rows give 55.89% and 31 rows
give 56.13%, so B's die is 372.6 x 66.15 um (24,647.5 um2) and its core 370.44
x 63.99 um. The floorplan stage derives the strip from the outline and stores
its depth in the database, where the floorplan check, the drop run and B's flow
read it.

Placement and repair add cells after the outline is fixed, so the final
utilization is above 50% (54% in run P11).

West to east the die holds the AXI registers with the clock and reset entry,
lane 0 (row unit X, then row unit Y), the center, lane 1 (row unit Y, then row
unit X) and the scan ports. The four buffer macros stand near the north edge at
the center, under the ``fft_`` pins, with the input stage, sequencer and phase
estimator below them, and the output stage sits in a band along the south edge
of the center strip, above the ``demap_`` pins. Each row unit's two tap macros
stand on the south edge below it, facing each other across a channel that
holds the read multiplexer, with their pins toward the row unit's logic.

Global placement holds each unit in a strip of the core, as wide as the unit's
cells need at the mean density plus the area of its macros with their 2 um
halos. The mean density is taken over the core outside the macros and halos
(0.464). Counting the halos widens the center strip from 83.2 um to 88.8 um,
because the four buffer macros and their halos take 2,274 um2 of it. The output
stage's band spans the center strip and is as deep as its cells need at the
mean density (21 rows), and the center units' box starts above it. Global
placement holds a unit in the bounding box of its fence, so a fence with a
notch for the output stage, as in runs P08 to P14, let the phase estimator
fill the output stage's box as well, which left 10 um bins with 95 to 97% of
their area in cells at the output stage (run P14). The target density of
global placement is 0.55, so that the tree, repair and hold buffers, which add
up to 20 points to a 10 um bin, leave every bin below about 80%.

The ``fft_`` pins take every fourth M5 track (0.192 um) and the ``demap_`` pins
every eighth (0.384 um, a span of 31.1 um), which halves the density of wires
leaving the south edge under the output stage.

Revision B gives the north strip to the FFT. Revision A is built for it from the
start: the buffer macros' top edges lie on the 0.048 um grid just below B's core
top, and west and east pins
lie below it less four rows. North pins keep their x positions and order in B
and move down by the strip's depth. The chapter `Revision B`_ gives B's flow.

Power
-----

The tap macros draw 4 mW each and the buffer macros 2 mW by the specification,
40 mW in all. The sign-off views of the SRAMs are run-time copies of the kit's
views without their placeholder internal power, so each macro counts with the
specified figure alone (review R8). Signals use M1 to M7, M8 and M9 carry only
the grid, and the block's supply pins are its M9 straps.

The grid has M1 and M2 rails under every row and the straps below. Each pitch is
between two straps of one net, and VDD and VSS alternate. M5 straps also cross
each SRAM's M4 supply bars at 2.16 um.

=====  ===================
Layer  Straps
=====  ===================
M5     0.12 um at 2.7 um
M6     0.288 um at 5.4 um
M7     0.544 um at 21.6 um
M8     1.6 um at 10.8 um
M9     1.6 um at 10.8 um
=====  ===================

Feed model
~~~~~~~~~~

The chip's grid joins the block through its own horizontal straps above M9,
VDD and VSS in turn, each net's straps 30 um apart. Every crossing of a chip
strap with a block M9 strap of the same net is one feed point, taken as an
ideal source on the strap's center line. The block's place in the chip's grid
is not known yet, so the drop run puts the chip's straps at four offsets a
quarter pitch apart and judges each rail by its worst offset, which gives two
or three feeds on each M9 strap on A and on B. The drop from the chip's bumps
to these points belongs to the chip and comes on top of the block's.

Grid sizing
~~~~~~~~~~~

The grid was sized before RTL freeze by ``flow/checks/drop.tcl`` on the placed
database of revision A (commit 5c8fbc2) and on an estimate of revision B, made
by cutting the north strip (7.98 um) from that database, moving the buffer
macros down by the strip and every cell to the same fraction of the smaller
core's height. The cells' power comes from a window of eight symbols of the
testbench's workload run, renamed to the netlist's pins (8,875 of the 8,968
register outputs and all 79 clock gate outputs annotated), with every
combinational output held to 0.5 transitions a cycle, because OpenSTA adds the
transition densities at each XOR input of the compressor trees. At TT this gave
34.6 mW of cells and 74.6 mW with the macros (75.3 mW on B). The table gives the
worst drop per rail over the four offsets, in mV and in percent of 0.70 V.

=============================  =====  ============  ============  ============  ============
Grid                           Feeds  A VDD         A VSS         B VDD         B VSS
=============================  =====  ============  ============  ============  ============
M5 at 5.4, M9 1.6 um at 21.6   40 um  31.8 (4.54%)  32.6 (4.66%)  36.4 (5.20%)  30.8 (4.40%)
M9 2.0 um at 10.8              40 um  23.9 (3.41%)  26.3 (3.76%)  24.4 (3.49%)  23.5 (3.36%)
M9 2.0 um at 10.8              30 um  18.8 (2.69%)  24.3 (3.47%)  17.8 (2.55%)  21.7 (3.10%)
M5 at 2.7                      30 um  16.5 (2.36%)  17.6 (2.51%)  16.6 (2.37%)  17.9 (2.56%)
M5 at 2.7, M9 2.0 um at 10.8   30 um  12.4 (1.77%)  13.5 (1.93%)  12.1 (1.73%)  13.4 (1.91%)
M5 at 2.7, M9 1.6 um at 10.8   30 um  12.9 (1.84%)  14.2 (2.03%)  12.9 (1.84%)  14.2 (2.03%)
=============================  =====  ============  ============  ============  ============

The last row is the grid above. With every combinational output at one
transition a cycle (84 mW) it reads at most 15.1 mV (2.16%) on A and 15.3 mV
(2.19%) on B. Halving one layer's resistance at a time showed where the drop
arose. With the first grid, M9 carried 19 of B's 36 mV, because each M9 strap
served a column 21.6 um wide and one net could get a single feed row. The rest
was local: the clock gates of a row unit stand together beside a tap macro's
halo, where each rail reaches an M5 strap on one side only, and there the rails
and the vias up to M5 carried 16 of 24 mV. M9 straps at 10.8 um, feeds at 30 um
and M5 straps at 2.7 um remove both. M8 and M9 keep the 1.6 um width and 1.0 um
spacing that have passed the kit's rules, and the drop run takes 0.404 ohm a
square for both, because the kit gives them no resistance. The estimate lacks
the clock tree and routed wires. On the routed database of run P14, sign-off's
ir check read 1.55% on VDD and 1.83% on VSS at 79.8 mW with the same feeds, and
the drop run 1.74% and 1.77%, and 1.77% and 1.83% on its estimate of B.

Revision B
----------

Revision B is revision A's netlist in an outline that gives a strip along the
whole north edge to the FFT's filter memory. The strip is deep enough to raise
the utilization of the same cells and macros to 56%. Both revisions are
delivered. B is made from A's final database, where only what the strip
displaces is moved, and is then routed, finished and signed off as A is.

Outline
~~~~~~~

A's core holds 9,653.5 um2 of scan-inserted cells and 3,651.6 um2 of macros,
13,305.1 um2 in all. At 56% these need a core of at most 23,759.1 um2, which at
the core's width of 370.44 um is 64.14 um high, 8.22 um less than A's core. The
strip is the smallest whole number of rows that reaches this: 31 rows of
0.27 um, 8.37 um deep. Thirty rows would give 55.9%. The die loses the same
depth, and its area of 24,647.5 um2 lies within the specification's goal of
24,491 to 24,703 um2 for B.

=======================  =============================  ===============================
Outline                  Revision A                     Revision B
=======================  =============================  ===============================
die                      372.6 x 74.52 um (27,766 um2)  372.6 x 66.15 um (24,647.5 um2)
core                     370.44 x 72.36 um, 268 rows    370.44 x 63.99 um, 237 rows
core top                 73.44 um                       65.07 um
utilization              49.64%                         56.13%
west and east pins       below 63.99 um                 below 63.99 um
buffer macros' top edge  65.04 um                       65.04 um
=======================  =============================  ===============================

Utilization here counts the scan-inserted netlist and the macros, as the outline
was sized. The pin band ends four rows below B's core top (65.07 - 4 x 0.27 =
63.99 um), and the buffer macros stand with their top edge at B's core top, so
that neither has to move in B.

A's floorplan stage records the strip's depth in microns in its database, as
the block property ``revision_b_strip_depth``. B's cut reads it from A's final
database and stops when it is missing, so that B is never cut from a database
that was not floorplanned for it. B's database keeps the same property and adds
``revision_b_core_top`` and ``revision_b_pin_band_top``.

What moves
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - in revision B
   * - die and core
     - The north edge is 8.37 um lower. The other edges are unchanged.
   * - north pins
     - Each is exactly 8.37 um lower, with its x, layer and shape.
   * - macros
     - None, when A was floorplanned for B. A macro that reaches above B's core
       moves straight down until it fits, on the 0.048 um grid of A's
       floorplan, and keeps its x and orientation.
   * - rows and taps
     - The rows above 65.07 um go. Rows, end caps and taps are made again by A's
       floorplan commands within B's core, so below the strip they stand where
       they stood in A, except around a moved macro.
   * - standard cells
     - Each keeps its x and moves to the same fraction of its column's free
       span, between the core's edges and the macros' halos. The cells are
       then legalized, and their placement is improved for wire length.
       No lane cell is moved into the west unit's strip.
   * - power grid
     - It is removed and made again by A's grid script for B's outline.
   * - wires and fill
     - Fill is removed before the cut, and every signal net is routed again.
   * - clock tree
     - Its buffers and dummy loads are removed, and A's clock stage builds it
       again on B's placement.

The column mapping moves no cell by more than the strip's depth, keeps the
order of the cells in each column, and does not press the strip's cells into
the rows below it. Every column loses 8.37 um of free span, so its density
rises by a factor of 72.36 / 63.99 = 1.13 where no macro stands, and of
36.74 / 28.37 = 1.29 above a tap macro. Over the core, the share of every cell
rises from about 54% to about 61%. Cells above a macro whose top already stands
at B's core top have no span left in their column, and the legalizer places
them beside it.

B's rows are fuller than A's, and the legalizer moves a cell that finds no
free site beside a tap macro to the nearest one, which for lane 0's row unit X
lies across its macro in the west unit's strip (x = 1.08 um to the macro's
halo). Every net of such a cell must then cross the macro on M6, the only
horizontal layer that the macro leaves free. Every legalization in B's cut and
clock stage therefore runs with that strip fenced for the cells in it, except
the lanes' cells and the buffers on their nets, and the clock stage improves
the placement for wire length after each, with every cell that drives a clock
net locked so that the improvement cannot swap buffers of the tree. The fence
stays in B's database after the clock stage, so that the legalizations of
global routing and the ECO keep lane cells out of the strip as well, and the
targets check fails on a lane cell in it. The run records of B01 and B02 give the
figures.

A's grid script anchors every strap at the core's south-west corner, so below
the strip B's straps lie where A's did. The vertical straps end at B's core top,
the horizontal straps inside the strip are gone, and the M9 straps remain the
supply pins. Sign-off takes B's feed points from B's own drop run, by the feed
model of the Power chapter.

The clock tree is rebuilt. The cut removes every buffer, delay buffer and dummy
load of both clocks' trees, down to the clock pins of the registers, clock gates
and SRAMs, and keeps the clock gates. A's clock stage then builds the tree of
the Clocking chapter on B's placement: the spine on A's middle line (37.26 um),
which the cut records in B's database, the tree below the taps, the balanced branches and the alignment of ``axi_clk``, followed
by repair at SS and FF. A's tree, kept and moved with its sinks, lost its
balance in B's first trial, whose figures the run record of B01 gives. B's own
middle line (33.08 um) runs through the tap macros (tops at 34.70 um), so the
spine stays on A's line, where its buffers stand as they do in A. In both
revisions the root and taps 3 and 4 fall within the center macros' columns and
are legalized beside them. The
Clocking chapter's targets of skew and insertion apply to B unchanged.

What stays
~~~~~~~~~~

- The netlist's logic. Repair may size cells and add buffers, the clock tree's
  buffers are new, and register and clock gate names stay.
- The west, south and east pins' positions, shapes and layers.
- The north pins' order, x positions, layer and shape.
- The macros' x positions and orientations, and their y positions unless a
  macro has to move.
- The grid's layers, widths and pitches, the constraints of every mode, and the
  settings of repair and routing.

Flow
~~~~

B's flow reads A's final database, the one that A's sign-off judges and hands
off, whichever routed database A's finish stage took. Its fill is removed first.
``REVB_START`` selects another database of A for a trial, and ``REVB_BUILD``
another build folder; B's hand-off and sign-off targets refuse to run with
``REVB_START`` or ``REVB_PIN_BAND`` set. B's build folder is
``build/channel_tracker_revb``, its stages rerun by the content of their inputs
as A's do, and a new final database of A reruns B from the cut. B's settings are
A's, but for the outline utilization of 56% that the targets check holds B to,
and its placed utilization, which may reach the cell area that A's limit of 60%
allows in A's core (67.8% of B's core).

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``make revb-place``
     - ``flow/channel_tracker_revb/cut.tcl``
     - ``place.odb``: outline, macros, rows and taps, legal cells without a
       clock tree, pins, grid
   * - ``make revb-cts``
     - A's clock stage
     - ``cts.odb``: the clock tree and repair at SS and FF
   * - ``make revb-groute``, ``make revb-route``, ``make revb-eco``
     - A's global route, detailed route and ECO stages
     - ``groute.odb``, ``route.odb`` with ``route.spef``, ``eco.odb``
   * - ``make revb-final``, ``make revb-gds``
     - A's finish stage and GDS rule
     - fill, ``final.odb``, netlists, ``final.gds``
   * - ``make revb-handoff``, ``make revb-pin-orders``
     - ``make handoff`` and ``make pin-orders`` on B's folder
     - the hand-off views in ``build/channel_tracker_revb/handoff``, and
       ``doc/pins/channel_tracker_b_*.csv``
   * - ``make revb-signoff``
     - the sign-off command and the project's checks
     - B's verdict

A west or east pin outside 1.08 to 63.99 um stops the cut before anything is
written, because B could keep its position only outside the band. The pin is
never moved. ``REVB_PIN_BAND=report`` lets a trial on an older database of A go
on, with each such pin listed in the cut's report.

Sign-off
~~~~~~~~

B has its own sign-off configuration. It includes the specification's limits of
revision B, which are A's with B's die-area goal, and B's feed points, and it
repeats A's modes, corners, port budgets, macros and crossings. Its
``[frozen]`` table starts from A's final database and keeps the logic and the
pin order, the edge and order of every pin. The pins' shapes and the outline
cannot be kept there, since the north pins and the north edge move, so the pins
check compares every pin of B with A's from the two databases:

.. list-table::
   :header-rows: 1

   * - pins
     - rule
   * - signal pins
     - The same names in both databases.
   * - west, south and east
     - Shapes, positions and layers equal to A's.
   * - north
     - Layer, x and shape equal to A's, exactly the strip's depth lower, on B's
       north edge, in A's order from west to east.
   * - strip
     - Recorded alike in both databases, equal to the difference of the dies'
       heights, with the dies' other edges equal.
   * - VDD, VSS
     - Present in both, B's on M9.

``make revb-signoff`` makes B's GDS and hand-off views, then runs the sign-off
command on B, the pins check and its fault run (one east pin moved by one M4
track must fail it), the scan shift simulation through every chain of B's final
database, the clocks check at SS and FF with the parasitics of B's hand-off
views, the targets check and B's drop run. ``make signoff`` runs it beside A's
sign-off and checks (``make signoff-a``) in one make of two jobs, which builds
A's stages once for both; B's detailed routing then runs beside A's checks,
never beside A's routing. B is signed off when the command gives SIGNOFF PASS on B and these
checks pass.

Verification
------------

The reference model (Python) is bit-exact to the interface chapter and has its
own tests of rounding, saturation, the CORDIC, convergence with a rotating
phase beyond 90 degrees, a polarization swap learned in training, and a steady
phase ramp with the predicted phasor. Its generator writes the input streams,
register operations and expected output beats of ten runs, which the
self-checking testbench plays against the RTL.

RTL freeze
----------

The RTL is frozen at commit 3da2741, whose netlist every run from P07 on has
built. An RTL change from here on needs a reason from a report, a review finding
or a failing test, named in its commit.

Four saturations stay in the frozen RTL although they cannot act: those of the
derotated value, the output and the error power, because the phasor and the
equalizer output are bounded, and the one inside the tap step's rounding
(``ct_row_step_round``), which no input reaches. The interface chapter specifies
every rounded result as saturated, and removing them would change what the
specification states for an input that the bounds exclude today. The step
rounding's lower saturation is also why one of the three surviving mutants
changes no output.
