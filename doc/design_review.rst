Design review
=============

The plan was reviewed twice before design work, by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with a failing case, and the plan and specification were changed. The last
column names the test or run that covers the finding. R1 to R9 come from the
first review and S1 to S4 from the second. F1 and F2 were found later, in runs,
against the frozen outline. V1 to V8 come from a review of the Revision B
chapter by a reviewer who had no part in it, and V9 and V10 were found in B's
run B02. W1 to W7 come from a review of release 1.1's change (the specification,
the RTL change and the plan of the change on the routed databases) by a reviewer
who had no part in it, W8 to W10 were found in the change's run R6 and W11 in run R7.
The fixes of V2 and V6 are not made; their rows say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The error was formed after derotation (e = d - p y) but applied to taps that act
       before it. At a common phase of 180 degrees every decision is right and the
       update still shrinks the main tap, which settles near a gain of 2/3.
     - serious
     - The error is formed in the equalizer's frame, e = conj(p) d - y.
     - Testbench run ``phase_rotation``; the reference model's convergence test with a
       rotating phase beyond 90 degrees.
   * - R2
     - A register change at the symbol-start copy split the symbol being processed. A
       pilot spacing change from 4 to 8 turned 22 pilot reads per lane into data reads,
       so bins were read and written twice and pilots reached the demapper.
     - serious
     - Configuration and training flag are copied at each symbol start into a record
       kept with the buffer half, and processing uses the record of the half being read.
     - Runs ``config_changes`` and ``training_alternate``, checked bin by bin against
       the reference model.
   * - R3
     - A gap of 8 reads after the last pilot let the first data bin reach the
       derotator one cycle before the new phasor, while the measured turnaround still
       read within 18 cycles.
     - minor
     - The gap is derived from the pipeline depths, and an assertion fails when a data
       bin is derotated with the previous symbol's phasor.
     - The assertion in every testbench run; the figure ``phase_turnaround_cycles``.
   * - R4
     - Rounding without saturation wrapped at full scale: a tap at 0x7FF0 plus 32 became
       negative, tap 0x7FFF rounded to -2048 in its upper 12 bits, a rotated full-scale
       input exceeded 12 bits, and an output of 2047 rounded to 512 was sent as -512.
     - serious
     - Every rounded result is saturated to its signed range, taps to plus or minus
       32767, and the derotator output has one bit of headroom.
     - Run ``full_scale``; the reference model's rounding and saturation tests on these
       values.
   * - R5
     - Pilot errors used the previous phasor, a datapath register without reset, so the
       first symbol after a core reset carried X into every pilot tap in four-state
       simulation and differed run to run from random starts.
     - serious
     - The sweep after a core reset sets every phasor to 1 + j0.
     - Run ``core_reset``; the four-state simulation after reset; gate-level simulation
       from random starts.
   * - R6
     - With asynchronously asserted resets, an AXI reset inside the setup window of
       the core's copy at symbol start left the copy part old and part default (23
       pilots, 11 and 12 per lane), so the lanes' output counts differed.
     - serious
     - Only the synchronizers see the reset pins. Every other register resets
       synchronously from its own domain's synchronizer, and the AXI ready and valid
       outputs are gated by it.
     - Runs ``core_reset`` and ``axi_reset``, with the AXI reset's effect on a
       symbol-start edge and an access in the first cycle after each reset.
   * - R7
     - West and east pins were placed within the lower 56 um. At 35,000 cells the
       outline is 59.4 um high and revision B 53.1 um, so pins above 53.1 um fall in the
       strip given to the FFT.
     - serious
     - West and east pins lie below H x 50/56 less four rows, computed from the frozen
       outline.
     - The floorplan check in CI; the comparison of revision A's and B's pins.
   * - R8
     - Sign-off adds the specified macro power to the Liberty power, and the kit's SRAM
       views already charge 1.345 pJ per clock edge, so a tap macro counted 9.7 mW and the
       grid sized on A read about 5% on B.
     - serious
     - The sign-off views of the SRAMs are run-time copies without internal power, and
       the grid is sized on B's outline from a drop run before RTL freeze.
     - The sign-off ir check on A and B; the drop run on B's outline.
   * - R9
     - A clock trunk fed from the west edge across 300 um gave the far taps about 60 ps
       of lag, putting the ``demap_`` port registers outside their window.
     - serious
     - ``clk`` runs unbranched to the die's center and then through a balanced tree to
       eight taps, and the ``fft_`` and ``demap_`` pins sit at the centers of their edges.
     - Tap arrivals and port-register spread at the first clock-tree run; the sign-off
       clocks check.
   * - S1
     - Training data was a function of the seed and the bin alone, so a bin saw the
       same pair in every training symbol. On a channel that swaps the polarizations,
       LMS reached a row that reproduces the training pair with zero error but mixes
       both polarizations equally on data, and decision-directed updates could not
       recover.
     - serious
     - Training data also depends on a training number that advances with every
       training symbol, dropped ones included, and restarts at 0 on a data symbol or a
       core reset, with independent values for the two polarizations.
     - Run ``polarization_swap``; the reference model's polarization-swap test.
   * - S2
     - Pilot errors formed with the previous phasor rotate by the carrier's phase step
       every symbol. At 0.3 rad per symbol the pilot taps turn without end, the data
       taps follow, and derotated data settles near 0.3 rad off, so the outer points
       cross a slicer threshold.
     - serious
     - Pilot errors use a predicted phasor, the last phasor advanced by the last
       measured phase step, formed between symbols and started at 1 + j0 after reset.
     - Run ``phase_rotation`` with a steady 0.3 rad per symbol; the reference model's
       test comparing prediction with the previous phasor.
   * - S3
     - A synchronizer output that asserts asynchronously reaches the synchronous
       resets and the AXI handshake between clock edges, so some registers of one
       domain are reset and others not, and master and slave can disagree on a
       transfer. Timing analysis cannot see such paths.
     - serious
     - Both synchronizers assert and release on their clock, without asynchronous
       clear, and a reset pulse must last at least three cycles.
     - Runs ``core_reset`` and ``axi_reset`` with exact acceptance edges; the
       ``crossings`` sign-off check on the two-flop synchronizers.
   * - S4
     - Paths between ``clk`` and ``axi_clk`` were signed off as if the two pins had no
       skew. With ``axi_clk`` 40 ps late from its divider, a path closed at zero hold
       slack fails by 32 ps, which no frequency change can cure.
     - serious
     - The specification limits the skew between the two clock pins to 20 ps either
       way, the constraints add it to the setup and hold uncertainty between the two
       clocks, and the integration notes state it.
     - The timing sign-off with the added inter-clock uncertainty.
   * - F1
     - B's strip of 74.52 x (1 - 50/56) = 7.98 um assumes that A's core is used at
       exactly 50%. A's frozen core holds its cells and macros at 49.64%, so B's
       core after a 7.98 um strip holds them at 55.8%, not 56%. Every west and east
       pin placed below the old band top of 65.46 um could end above B's core.
     - serious
     - The strip is the fewest whole rows that reach 56%: 31 rows, 8.37 um (56.13%).
       A's buffer macros stand with their top at B's core top (65.07 um), and A's
       west and east pins lie below 63.99 um, before A is handed over.
     - The floorplan check's ``revision B strip``, ``north keep-out`` and ``west and
       east band`` items (CI and run P17).
   * - F2
     - The center strip was sized at the core's mean density with the buffer macros'
       bare area, and the output stage's box was cut out of it as a notch. Global
       placement holds a fence's cells in its bounding box, so the phase estimator
       also filled the output stage's box, and three 10 um bins there ended 95 to 97%
       covered by cells, with about 2,080 of the router's 2,337 violations (run P14).
     - serious
     - Strips are sized with the macros' halos, the output stage has a band across
       the center strip's south edge and the center units a box above it, and global
       placement targets a density of 0.55.
     - The densest bin at detailed placement and global route, and the router's
       violations, in runs P16 and P17 (no violation after 28 passes).
   * - V1
     - B's clock spine runs on B's core middle line (33.08 um), below the tap macros' tops
       (34.70 um) and inside their outlines, where A's line (37.26 um) cleared their
       halos (36.70 um). Tap 1 of A stands at x 69.9 um, inside lane 0 row unit X's
       macro b (62.4 to 70.8 um), so B's legalizer must move spine buffers and the
       balance is lost.
     - serious
     - B's cut records A's middle line (37.26 um) in B's database, and the clock stage
       builds B's spine on it, clear of the tap macros' halos as in A. The stop on a
       spine buffer in a macro was not added, because A's own root and taps 3 and 4
       stand in the center macros' columns (23.04 to 65.04 um) and are legalized
       beside them in both revisions.
     - Run B02's tree stage log (spine on the recorded line at 37.260 um) and its clock
       figures.
   * - V2
     - B keeps every cell's x and only legalizes. Columns above a tap macro rise in density
       by 36.74 / 28.37 = 1.29 and open columns by 1.13, so an A bin at 62% becomes
       80% and one above 77% cannot be legal in its column. Horizontal tracks across
       any cut shrink to 0.88 of A's, and to 0.77 above the tap macros below M6, for
       the same crossing nets.
     - serious
     - Open. The column mapping stands. From P17's final database, B's legalized cut had
       4 bins above 80% (densest 87.5%), and a global placement of the cut in B's unit
       strips at 0.62, tried in place of the proposed incremental one (which the tool
       skips when every cell is placed), made it 13 (densest 95.6%), so it was dropped.
       After the tree and repair, 15 bins are above 80% (densest 94.7%, in front of
       lane 0's tap macros, where A has its two).
     - Runs B01 and B02 (densest bins at each stage in B02's record).
   * - V3
     - B's fence on the west unit's strip holds only in the cut and the clock stage. A hold
       or repair buffer that global routing or the ECO adds on a lane 0 net beside
       its tap macro can be legalized into the strip, and its net then crosses the
       macro on M6 (B01 put 38 lane cells back there at global route).
     - moderate
     - The fence stays in B's database from the clock stage on, so that the legalizations
       of global routing and the ECO see it too, and B's targets check fails on a lane
       cell west of the strip's edge (3.834 um).
     - B's targets check in ``make revb-signoff`` (runs B02 and R3: no lane cell in the
       strip), and ``make check-strip-fault``, which fails on a copy with one lane cell
       moved there.
   * - V4
     - The same power sits in 0.88 of the core area with the same straps, so a grid-limited
       drop rises by about 1.13. An A drop above 2.65% would put B over 3%, and the
       chapter keeps the grid's widths and pitches.
     - moderate
     - The grid keeps A's widths and pitches, and B's own sign-off ir and drop run
       judge B's grid in every run of B. A drop on A above 2.65% per rail would call
       for B's pitches to change on the same layers.
     - A's sign-off ir in P17 (1.58% and 1.85%); B02's sign-off ir (1.61% and 1.88%)
       and drop run (1.76% and 1.81%).
   * - V5
     - A buffer macro of a height on the 0.048 um grid can top out at 65.040 or 65.088 um
       but not 65.07 um. Rounded up, it would reach into B's strip and B would have
       to move it.
     - minor
     - The floorplan rounds the macro's origin down, so its top is 65.04 um, and the
       floorplan check holds every macro below B's core top. The plan says 65.04 um.
     - The floorplan check's north keep-out item (CI, P17).
   * - V6
     - A places cells in the 6.4 um above the buffer macros. In B that band is gone and
       they must go beside the macros, more than 8.37 um from where they stood,
       which breaks the chapter's bound on a cell's move.
     - minor
     - Open. A placement blockage over each buffer macro up to A's core top.
     - Not covered yet. B02's cut moved cells by up to 8.37 um in their columns and its
       legalization by up to 17.0 um more.
   * - V7
     - The shallow strip was worked from the die height, 74.52 x 6/56 = 7.98 um; from the
       core height it is 7.75 um. The conclusion stands.
     - minor
     - The plan gives 7.75 um.
     - This table.
   * - V8
     - REVB_PIN_BAND=report lets a trial keep a pin above B's die top, and REVB_START lets
       B be cut from a database of A other than the final one, so neither is fixed
       by the checkout.
     - minor
     - ``make revb-handoff`` and ``make revb-signoff`` refuse to run while either
       override is set, and the cut stops on a west or east pin above B's die top
       whatever ``REVB_PIN_BAND`` says.
     - Both targets stop with ``REVB_START`` or ``REVB_PIN_BAND=report`` given. The cut
       of a copy of P17's final database with ``s_axi_bvalid`` moved to y = 70 um
       stopped under ``REVB_PIN_BAND=report`` ("1 west and east pins reach above
       revision B's die top at 66.150 um: s_axi_bvalid").
   * - V9
     - B's clock stage ran improve_placement after each legalization, and the tool swaps
       cells of one master, FIRM ones too. In B02's first tree, after the branches were
       balanced, tap 3 stood at x 93.2 um and the level-1 branch buffer that feeds it
       at 169.2 um, where each other's sinks and driver are, and five more spine
       buffers had moved 20 um or more.
     - serious
     - Every cell that drives a clock net is locked while improve_placement runs.
     - Run B02's tree stage: 2,842 clock drivers held after the tree, and every spine
       buffer within 2 um of A's.
   * - V10
     - The targets check held B to A's placed utilization limit of 60%, which B's
       cells exceed by construction: 56.13% from the outline's cells and macros plus
       A's 3.78 points of added cells, scaled by the cores' ratio of 1.13, is 60.4%.
       B02 read 60.80% at global route.
     - minor
     - B may hold the cell area that A's limit allows in A's core, 60% x 72.36 /
       63.99 = 67.8% of B's core.
     - The targets check on B02's databases.
   * - W1
     - The read edge R of CLIPPED's latency had no anchor at the ports, so the model
       placed a symbol's first pilot read one edge after the edge L that samples its
       192nd beat, while the RTL reads it at L + 4. In run ``full_scale`` a STATUS clear
       meant to act at the edge of a pilot's clip acted three edges before it, and the
       read returned 0x8 where 0 was expected.
     - serious
     - The specification gives the first pilot read of a symbol that finds the lanes
       idle at L + 4 (Timing of a symbol), and the model and the clear test follow it.
     - Run ``full_scale`` (clears at R + 4, R + 5 and R + 6 of a clipping pilot) and
       the model's tests.
   * - W2
     - The requirements ask for an ECO's RTL change as a patch in ``eco/`` applied to a
       copy, with the frozen RTL left as it is. Release 1.1 holds its RTL in ``rtl/``.
     - process
     - Not made as asked. ``rtl/`` holds release 1.1, and release 1.0's sources of the
       six changed modules stay in ``flow/release_1_0/`` with their own file list,
       from which the base stages build release 1.0's netlist byte for byte.
     - The base synthesis from that list against R3's netlist (equal, 68,950 cells),
       and the base stages of every ``make signoff``.
   * - W3
     - A new flip-flop placed at the mean of its pins could be pulled tens of microns
       from its unit, and the plan's rule of taking the clock from the nearest
       flip-flop's leaf would put ``clipped`` on a gated leaf (the y and sum registers
       beside the saturation gates are on stage clocks 3 and 4). The flag would then
       hold through bubbles and through a core reset.
     - serious
     - Each new flip-flop starts on the site of a named neighbour on an ungated leaf
       (``stage_valid[3]``, ``status[2]``, ``clear_mask[2]``) and takes that one's
       clock, scan enable and chain position.
     - ``equiv`` (clock source and edge of every register) on the changed database,
       and the change stage's placement (each new flip-flop within 7.2 um of its
       neighbour in the trial at placement).
   * - W4
     - The change rewires six scan inputs of untouched flip-flops and adds cells
       beside routed ones, and the ECO stage's forced trials had stopped on DRT-1231 at
       untouched scan pins.
     - serious
     - The change stage works pin access out again in a session of its own and
       routes again every net whose pin on an unchanged cell has new access points
       (two in runs R4 and R5). The stop itself came from the router's worker grid:
       a kept scan enable wire lands on the far end of ``biased_i[0]``'s pin,
       beyond a worker edge of pass 0 from the pin's one access point (run R4).
       Run R5 routed the cleared nets alone in a scratch session that held every
       other wire as fixed special wiring, which never reached an end (held metal
       crowded the cleared nets' pins). Since run R6 the stage routes in the
       changed database among the kept wires again (the block route) and also clears
       the nets of pins that a kept wire touches inside a first-pass worker without
       the pin's access points, and the nets whose kept M1 or M2 wire or lower via
       lies on or beside a new or resized cell.
     - Run R4, attempt 4: passes 0 to 5 without a stop (6,501 to 25 violations).
       Run R6: A's change routed to no violation in 7 passes and B's in 10, and A's
       change's ECO stage in 7, none with a DRT-1231 stop.
   * - W5
     - The flag's next state adds three gates after the saturation gates, which already
       end the y path of stage 3 to 4.
     - moderate
     - Repair acts on the change's registers to the stage's margins, by clock
       uncertainty on their clock pins alone.
     - The change stage's timing reports. At placement on A's global routing database,
       ``clipped`` of row 3 read -42.5 ps after buffering and +8.6 ps after repair.
   * - W6
     - The specification said "either component of a row unit's u" and implied that
       every other saturation cannot act, while the tap narrowing and the tap update
       do saturate.
     - minor
     - The text names the four row units and says that CLIPPED reports step 2 alone.
     - This table.
   * - W7
     - No test clipped at the exact boundary (2047 against 2048, -2048 against -2049,
       and the tie that rounds 2047.5 up), so a mutant of a comparison bound could
       survive.
     - moderate
     - The model's tests hold the boundary and its ties, and mutants inside the change
       are drawn and read.
     - The model's tests and the sign-off command's mutants.
   * - W8
     - The change stage started global routing's incremental mode after its edits, so
       the 38 nets that ``clipped.tcl`` created were never routed globally and had no
       wires after detailed routing.
     - serious
     - Incremental global routing starts before the edits, and the change stage and
       its ECO stage stop when a net of two or more pins has no wire.
     - Run R6: the sign-off command's ``routing``, ``lvs`` and ``parasitics`` failed on
       A's first changed database; the fixed stage's run is in the run record.
   * - W9
     - ``clipped.tcl`` connected its gates to the nets of eleven AXI ports, while
       every port of the base meets one buffer first.
     - moderate
     - The change stage takes a port's net on the inner side of its buffer, and stops
       when a port meets other than one buffer.
     - Run R6: the sign-off command's ``electrical`` (port buffers) failed on A's first
       changed database; the fixed stage's run is in the run record.
   * - W10
     - The change stage repairs before routing on release 1.0's parasitics and
       estimates for new nets. After routing, the short paths into axi_regs' new
       STATUS bit missed hold at FF (-18.4 and -13.0 ps on A), and the core reset's
       net, which now reaches the row units' new gates, broke the slew limit.
     - serious
     - The change's ECO stage mends failures on the change's extracted parasitics,
       with hold at or above release 1.0's worst hold at FF of the same revision.
     - Run R6: A's ECO stage on the first change gave setup +8.1 ps at SS and hold
       +1.7 ps at FF with no electrical violation.
   * - W11
     - The change's ECO stage gives a resized start cell that overlaps a neighbour
       its old master back and sets it dont_touch for the repair that follows. The
       flag stayed in the database, and the targets check's fault plant, which
       swaps masters, stopped on it (ODB-0368, run R7).
     - minor
     - The stage unsets the flag after its repair, and the plant clears any flag on
       its copy before planting.
     - The plant's fix: run by hand on R7's final database, all five planted misses
       fail. The stage's fix has not run.
