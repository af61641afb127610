Release 1.1: STATUS.CLIPPED
===========================

Release 1.1 adds STATUS.CLIPPED (interface specification, Registers) to
release 1.0 as an engineering change order on release 1.0's routed databases.
Each revision keeps its placement, clock tree and wires except where the change
and its repair touch them. The base databases are those of release 1.0, built by
the same stages from release 1.0's sources, and the change is a script on them.

RTL change
----------

Each row unit's equalizer gives its saturation decision (``clip``, either
component of u out of range, Per-bin processing step 2) as an output. The row
unit registers it at ``clk`` with the bin in stage 3, so the flag ``clipped``
loads at edge R + 4 together with y. The four flags are ORed into the STATUS
register of the input stage, whose bit 3 sets at edge R + 5 and follows the
rules of the other bits (W1C through ``clear_mask[3]``, core reset). The read
multiplexer returns all four bits.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``ct_control_pkg``
     - ``STATUS_CLIPPED`` = 3
   * - ``ct_equalizer``
     - output ``clip``, the OR of the four range checks that the saturation
       already makes
   * - ``ct_row_unit``
     - flip-flop ``clipped`` (reset by the core reset), output port
   * - ``ct_input_stage``
     - STATUS, its clear and ``clear_mask`` four bits wide, event 3 from
       ``clipped``
   * - ``ct_axi_regs``
     - ``clear_mask`` and the STATUS read four bits wide
   * - ``channel_tracker``
     - OR of the row flags into the input stage

Release 1.0's sources of these six modules stay in ``flow/release_1_0/``, and
``flow/release_1_0/design.json`` lists them with the unchanged modules of
``rtl/``. The base synthesis reads that list and gives release 1.0's netlist
byte for byte.

Netlist change
--------------

The change adds six scan flip-flops and the gates in front of them, and changes
the data input of one existing flip-flop. Every connection is made by the
instance and pin names of the base netlist.

.. list-table::
   :header-rows: 1

   * - register
     - next state
     - taken from the base netlist
   * - ``g_row[r].u_row_unit.clipped`` (four)
     - core reset low, ``stage_valid[3]``, and any of the four saturation
       decisions of the row's equalizer
     - the gates that force y_i and y_q to 2047 (high) and to -2048 (low),
       which the base synthesis shares between the twelve bits of each
       component
   * - ``u_input_stage.status[3]``
     - core reset low, and a row flag or the bit kept unless cleared
     - ``clear_toggle``, ``clear_seen``, the core reset
   * - ``u_axi_regs.clear_mask[3]``
     - AXI reset low, ``write_data[3]`` and ``write_strobe[0]`` when the
       clear toggle flips, else kept
     - the clear toggle's data input, ``data_held``, ``held_data[3]``,
       ``held_strobe[0]``, the ports
   * - ``u_axi_regs.rdata[3]`` (existing)
     - its base next state, ORed with ``status[3]`` for an accepted read of
       STATUS
     - ``arready``, the AXI reset, ``s_axi_arvalid``, ``s_axi_araddr``

Each new flip-flop starts on the site of a named neighbour on an ungated clock
leaf of its domain (``stage_valid[3]`` of its row unit, ``status[2]``,
``clear_mask[2]``), takes that one's clock and scan enable, and follows it in
its scan chain, behind the hold buffers of the link. The gates start at the
mean of the pins that they connect. The change stage then repairs on the
extracted parasitics, at failures anywhere and on the change's own registers to
the stage's margins, and legalizes with every other cell fixed.

Routing keeps the wires of every net but these: the nets that the change
touched, the nets of pins on unchanged cells whose access points moved with the
new placement, the nets with a kept M1 or M2 wire or a via from M1 or M2 on or
within 0.1 um of a new or resized cell, and the nets of pins that a kept wire
touches inside one of the router's first workers that holds none of the pin's
access points. Their wires are cleared, and the router works on the whole
changed database, keeping the other wires (the block route, the stage's
default). The last group is the cause of the router's stop on release 1.0's
databases (DRT-1231): the first three passes cut the block into workers of
seven global routing cells from offsets of 0, -2 and -5 cells, and a worker
sets up every pin that a kept wire touches inside it from the pin's access
points inside it. A kept scan enable wire on the east end of
``g_row[0].u_row_unit.u_derotator.biased_i[0]``'s pin, beyond a worker edge
from its one access point, stopped every such route until those nets were
cleared too. The router's passes visit every worker of the block, and it routes
a kept net again wherever a worker's violations touch it; the stage reports how
many kept nets it changed.

The change's ECO stage (``flow/lib/change_eco.tcl``) follows the change stage
and mends what fails on the change's extracted parasitics, as release 1.0's ECO
stage does, with every other cell fixed and the clock tree untouched: negative
setup or hold slack, hold below release 1.0's worst hold at FF of the same
revision (release 1.1 keeps at least release 1.0's hold: A +1.5 ps, B +6.0 ps), and
the slew, capacitance and fanout limits. The change stage's repair before
routing times with release 1.0's parasitics and estimates for the new nets, and
on both revisions the two short paths into axi_regs' new STATUS bit
(``clear_mask[3]`` from ``s_axi_wstrb[0]``, ``rdata[3]`` from ``status[3]``)
came out of routing with negative hold at FF, on B also two scan inputs of the
row units' command registers below release 1.0's floor, and the core reset's
net, which now reaches the row units' new gates, broke the slew limit (run R6).
The ECO stage repairs at a margin of zero, then puts buffers in front of each
endpoint under the floor until the delay that they add reaches what its
extracted slack lacks of the flow's 10 ps hold margin, and routes again the
nets that it touched, in the block route with the router's stops on pins
without access points (DRT-1231) mended by clearing those nets too.

The stage can instead route the cleared nets alone in a scratch session
(``CHANGE_ROUTE_MODE=scratch``, ``flow/lib/change_route.tcl``), which reads the
changed placement from DEF, holds every other net's wire as special wiring of
the same segments, vias and patches, crops the block to the cleared nets'
surroundings, and copies the new wires back operation by operation
(``flow/lib/wires.tcl``, tested in CI by ``tests/wires/run.tcl``). The router
never moves held metal, and on both revisions the held wires crowded the
cleared nets' pins: about 2,150 violations after pass 0 for some 340 nets, a
stall near 650 violations before the nets over new cells were cleared, and no
route to zero in run R5. So the block route is the default.

Checks
------

The sign-off command judges release 1.1 as it judged release 1.0. ``equiv``
compares the final netlist with the synthesized RTL of release 1.1, and ``rtl``
with the RTL. ``frozen`` compares each revision with its own release 1.0
database before fill (placement, pins, outline). Revision B is also compared
with revision A's final database (logic and pin order) in a configuration of
its own.
