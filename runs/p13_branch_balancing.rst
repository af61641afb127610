P13: tree builder held below the spine, branches balanced by the flow
=====================================================================

The clock tree of P11 was read branch by branch. Three things set its skew and
insertion:

- The tree builder took each two-sink net of the spine for a new tree and
  buffered it again (``Clock net "clk_tree_0_0_clock" has 2 sinks ... Created 3
  clock buffers``), two buffers for each level below the center. From
  ``clk_tree_0_0`` to a tap took 221 ps at SS.
- Its latency balancing padded whole branches (``CTS-0036 inserted 118 delay
  buffers``): five to nine ``BUFx12f`` in front of each tap's ungated
  flip-flops, up to five in front of the clock gates, and a chain above taps 0
  and 7, which carry three flip-flops and one flip-flop besides a tap macro.
  That chain put the end taps at 484.8 and 514.3 ps.
- The SRAM clock pins were meant to hang up to their tap, but the walk stopped
  at the first buffer whose name holds ``_tap_``, which every buffer that the
  builder adds below a tap has. Each 25 fF pin so loaded a leaf net, and the
  flip-flops on those leaves came latest (``u_input_stage.write_valid``, 196.6
  ps of clock slew), which failed the ``fft_`` port window.

The flow now gives the tree builder every net below the spine by name: the tap
nets, the nets of the clock gates' outputs, a new buffer in front of each
tap's ungated flip-flops and of those at the ``axi_clk`` pin, and the
``axi_clk`` net. Branches (a clock gate, an ungated buffer, an SRAM clock pin)
are then balanced by the flow: each is measured on the built tree and delayed
at its input by ``BUFx4`` (SLVT) buffers until its mean arrival is within about
half a buffer of the latest branch's. A branch below another one's gate limits
the padding of its parent. The SRAM clock pins hang on the net in front of the
nearest register's clock gate, each behind buffers of its own.

The procedure ``mean_clock_arrival``, which the tree stage and its report call,
was in no commit before this one, so the tree stage of commit 3a3cfcf could not
finish from a clean checkout. P11's tree was built in a working tree that held
a version of it, and cannot be rebuilt from any commit. The new procedure reads
the slow corner from the late arrivals and the fast one from the early, because
a pin's arrival in a session with both corners gives the latest and earliest
over both.

P13 ran the tree stage from P11's placed database. Figures are from ``make
check-clocks`` on the tree database before repair (placement parasitics) and
from the tree stage's reports after repair.

.. list-table::
   :header-rows: 1

   * - figure
     - P11
     - P13
   * - clk skew at SS / FF
     - 89.2 / 77.9 ps
     - 45.9 / 42.7 ps
   * - clk insertion below the center at SS / FF, at most
     - 423.8 / 306.6 ps
     - 321.2 / 234.7 ps
   * - tap arrivals at SS
     - 338.7 to 514.6 ps
     - 272.2 to 290.2 ps
   * - ``fft_`` registers from the clk mean at SS
     - +55.1 ps (fail)
     - -12.6 to +10.5 ps
   * - SRAM clock pins from the flip-flops' mean at SS
     - +20 to +96 ps
     - -12.2 to +18.8 ps
   * - ``axi_clk`` mean from clk's at SS / FF
     - -39.4 / -80.5 ps
     - -33.4 / -73.1 ps
   * - hold buffers at the tree stage
     - 10,012
     - 7,853
   * - setup after the tree and repair
     - -11.5 ps, 1 endpoint
     - -3.3 ps, 1 endpoint
   * - hold after the tree and repair, SS / FF
     - FF +7.7 ps
     - +19.0 / -0.4 ps (1 endpoint)
   * - cells, SLVT share
     - 81,049, 14.8%
     - 78,217, 15.4%

The tree stage took 596 s at 4 threads. Skew and insertion at SS still miss
the plan's 30 and 300 ps. Branch means still differ by -19.7 to +10.3 ps,
because one delay buffer is a step of 15 to 21 ps and the parent limit leaves
some branches short, and some large row unit subtrees spread up to 36 ps
inside, where the builder mixes two and three levels. Sizing the leaf buffers
to close this made the spread larger (42 to 52 ps) and was dropped. The spine
alone, from the center to the taps, takes 130 to 150 ps, and the center buffer
stands 10.5 um east of the die's center after legalization.

``axi_clk`` reads 33 ps early at SS in the check, which uses the kit's default
clock wire resistance, while the flow balances it with the M5 figure
(``set_wire_rc -clock``); under the flow's figure the same tree reads 15 ps
late. The larger gap at FF was not explained. It may come from the delay
buffers at the ``axi_clk`` pin, which are LVT while the tree is SLVT; that was
not tried.

Global routing of the first tree database stopped at once::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (4, 50) usage=65451 limit=3300

The edge lies near tap 0 (x 2.3 um, y 28.5 um). insert_buffer gives each new
net the non-default rule of the net that it splits, so 36 balance nets carried
the spine's rule or one of the tree builder's. With the rule removed from the
balance nets alone, global routing of the same database completed, and the
tree stage now removes it (commit 853d7b2). The tree stage's figures did not
change.

Global routing and repair of P13 ran at 4 threads from the tree database, with
the route stage's settings, as far as the detailed router.

.. list-table::
   :header-rows: 1

   * - figure, global routes
     - P11
     - P13
   * - overflow, wire length
     - 0, 552,459 um
     - 0, 541,310 um
   * - setup WNS after repair
     - +9.3 ps
     - +10.3 ps
   * - hold after repair, SS / FF
     - +24.6 / +9.6 ps
     - +26.0 / +8.9 ps
   * - hold buffers added at this stage
     - 751
     - 537
   * - cells, SLVT share
     - 81,049, 14.8%
     - 78,757, 15.4%
   * - clk skew at SS / FF (check-clocks, global route parasitics)
     - not run
     - 38.4 / 37.0 ps
   * - clk insertion below the center at SS / FF
     - not run
     - 294.4 / 206.0 ps
   * - ``axi_clk`` mean from clk's at SS / FF
     - not run
     - +14.9 / -17.1 ps

With the global routes' parasitics the insertion, the port windows and
``axi_clk`` pass at both corners, and only the skew (38.4 ps against 30) still
fails. Detailed routing, extraction and sign-off of this tree were not run.
