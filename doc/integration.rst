Integration notes
=================

The channel tracker is a flat hard block with twelve SRAM macros. It sits between
the FFT (north) and the soft demapper (south) of one sub-band, with the control
fabric to the west. It is delivered in two revisions with the same netlist:
A, and B, whose north strip belongs to the FFT. These notes give what the chip
must provide and what the block guarantees at its boundary. Ports, registers and
behaviour are specified in the interface chapter.

Outline
-------

Both revisions have their origin at the die's lower left corner, and the core
is inset by 1.08 um on every side. B is A less a strip of whole rows along the
entire north edge. Its core must hold the scan-inserted cells and the macros of
the frozen outline (13,305.1 um2, see the plan, Floorplan) at 56% utilization,
which takes a core height of 13,305.1 / 0.56 / 370.44 = 64.14 um. The strip is
therefore at least 72.36 - 64.14 = 8.22 um deep, and 31 rows of 0.27 um give
8.37 um.

=========  ======================  ==================  ===========
Revision   Die                     Core                Utilization
=========  ======================  ==================  ===========
A          372.6 x 74.52 um        370.44 x 72.36 um   49.6%
B          372.6 x 66.15 um        370.44 x 63.99 um   56.1%
=========  ======================  ==================  ===========

Utilization counts the scan-inserted cells and the macros against the core.
Cells added by placement, the clock tree and repair come on top.

Pins
----

Signal pins are 0.024 um wide and reach 0.24 um into the die. The north and
south rows are centered on the die's vertical center line (x = 186.3 um), the
north row at a pitch of 0.192 um and the south row at 0.384 um.

=====  ===============  ===================================================  =====  =====
Edge   Neighbour        Ports                                                Pins   Layer
=====  ===============  ===================================================  =====  =====
north  FFT              ``fft_data``, ``fft_valid``, ``fft_sop``,             67     M5
                        ``fft_training``
south  demapper         ``demap_data``, ``demap_valid``, ``demap_sop``        82     M5
west   control fabric   ``s_axi_*``, ``clk``, ``rst_n``, ``axi_clk``,         110    M4
                        ``axi_rst_n``
east   tester           ``scan_in``, ``scan_out``, ``scan_en``,               18     M4
                        ``scan_mode``
=====  ===============  ===================================================  =====  =====

The pin orders of the three edges that face a neighbour are tables in
``doc/pins``, one per revision and edge (``channel_tracker_a_north.csv``,
``channel_tracker_a_south.csv``, ``channel_tracker_a_west.csv``, and ``_b_`` for
B). ``make pin-orders`` writes them from a final database, and the first line of
each names the command and the database. The columns are:

================  ============================================================
Column            Content
================  ============================================================
``pin``           port name, with the bit index of a bus
``edge``          ``north``, ``south`` or ``west``
``order``         1 at the west end of the north and south edges, and at the
                  south end of the west edge
``position_um``   center of the pin shape along the edge, from the die's lower
                  left corner
``layer``         metal layer of the pin
================  ============================================================

In B, west, south and east pins keep their positions and layers. North pins
keep their order and x positions and move down by the strip's 8.37 um to B's
north edge (y = 66.15 um). B's tables must therefore equal A's in every row,
and those of runs P17, B02 and R3 do. The committed tables are those that R3's
final databases give.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - requirement at the pin
   * - ``clk``
     - 943 ps
     - core clock
   * - ``axi_clk``
     - 1886 ps
     - divided from the core clock's source, rising with every other ``clk`` edge

The block times the two clocks as synchronous. The chip must deliver their
rising edges to the two pins within 20 ps of each other, in either direction. The
block's constraints add this skew to the setup and hold uncertainty of every path
between the two clocks, so a larger skew at the chip level breaks hold inside the
block, and no lowering of the frequency repairs that. Jitter and the chip's own
clock margins must fit in the 28 ps (setup) and 8 ps (hold) of uncertainty that
the block's constraints take on every clock.

The timing views give each clock's insertion delay from its pin to the block's
registers (``min_clock_tree_path`` and ``max_clock_tree_path``). The chip balances
the clocks of the FFT, the demapper and the control fabric to these delays, since
the hold requirements of the block's inputs follow from them.

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high.

Resets
------

Both resets are active low and asynchronous to the block. Each goes through a
two-flop synchronizer that asserts and releases on its own clock, so the clock
must run while the reset is low, and a reset pulse must last at least three
cycles of its clock. The core takes its reset two ``clk`` edges after the pin is
sampled low. After release it spends 128 cycles initializing its taps, during
which FFT beats are dropped and counted, so the FFT may start the first symbol
130 ``clk`` edges after the pin is sampled high. The AXI slave accepts a request
two ``axi_clk`` edges after its reset pin is sampled high.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside the block
   * - ``fft_*``
     - north, center
     - 377 ps of input delay against ``clk``
   * - ``demap_*``
     - south, center
     - 377 ps of output delay against ``clk``
   * - ``s_axi_*``
     - west
     - 1040 ps of input and output delay against ``axi_clk``
   * - ``scan_*``
     - east
     - shift at 100 MHz

Budgets count from the mean arrival of the block's clock at its port registers.
Every port is driven and loaded as a ``BUFx2_ASAP7_75t_L`` with 4 fF.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and 10.8 um apart within
each net, 34 of each net. Their centers lie at x = 7.08 + 10.8 k um (VSS) and
x = 9.68 + 10.8 k um (VDD), for k = 0 to 33. On A they run from y = 1.071 to
73.449 um, over the core's height. On B they end 8.37 um lower.

The chip feeds the straps through its own horizontal straps above M9, VDD and
VSS in turn with each net's straps 30 um apart, at every crossing with a block
strap of the same net. Each crossing is one feed point. The block's drop is
measured from these points to its cells, with the chip's straps at four offsets
a quarter pitch apart, and the worst offset counts.

The specification limits static drop to 3% per rail (21 mV of 0.70 V), and the
drops of the chip and the block add. The block is signed off against the whole
3% from its feed points, so no share is reserved for the chip's grid. Sign-off
measured 1.58% on VDD and 1.85% on VSS on A and 1.61% and 1.88% on B (run R3,
the same as P17 and B02). Until the split is set, the chip's drop from its bumps to the feed
points must stay within what the block leaves, 1.12% (7.8 mV) on B's VSS, the
worse rail of either revision.

Hand-off views
--------------

``make handoff`` writes the views of revision A into
``build/channel_tracker/handoff``, and ``make revb-handoff`` those of revision B
into ``build/channel_tracker_revb/handoff``. ``make handoff HANDOFF_FROM=FOLDER``
writes those of any design folder's final database into ``FOLDER/handoff``. The
views of release 1.0 (commit f828c7a) are those of run R3, which built both
revisions from a clean checkout with these recipes.

==================================  ====================================================
File                                Content
==================================  ====================================================
``channel_tracker.gds``             layout, with the SRAMs as empty cells of their names
``channel_tracker.lef``             abstract: size, pins, M9 supply straps, and
                                    obstructions on every layer up to M9
``channel_tracker.v``               final netlist, without fill, tap and end cells
``channel_tracker_func.sdc``        function constraints as the timer read them, with the
                                    port budgets referred to a register clock pin inside
``channel_tracker_shift.sdc``       scan shift constraints, written alike
``channel_tracker_CORNER.lib``      timing view at SS, TT or FF
``channel_tracker_CORNER.spef``     extracted parasitics for the same corner
==================================  ====================================================

======  =======  ===========
Corner  Voltage  Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

Each timing view is written in a session with only its corner loaded, from the
function constraints without their driving cell, port loads and derates. The
chip's timing adds its own. The kit has one set of extraction rules, so the
three SPEF files carry the same parasitics. The SRAMs have a typical view only, so paths through
them are estimates. The cell area in the views is the block's cell area, and
the LEF gives the outline.

Open items
----------

- Release 1.0 is commit f828c7a. Both revisions pass the sign-off command in
  ``make signoff`` and in a release run (run R3), but neither is signed off,
  because the project's clock check misses the plan's 30 ps of skew at SS on
  both (A 43.7 ps with the SRAM clock pins, B 45.8 ps over the flip-flops). Timing
  inside the block, which sign-off reads through the built tree, and the port
  registers' clock arrivals pass in both.
- Hold inside the block at FF is +1.5 ps on A and +6.0 ps on B. The chip's flat
  timing can read hold a few picoseconds worse than the block alone, so hold
  across the boundary must be checked flat.
- The share of the 3% drop that belongs to the chip is not set.
