# Channel tracker

`channel_tracker` is the decision-directed channel tracker of one sub-band of a
dual-polarization coherent optical OFDM receiver. It takes the 384 used bins of
each FFT symbol, two per cycle, equalizes every bin with a 2x2 complex matrix,
removes the common phase measured on QPSK pilots, slices to 16-QAM, adapts its
taps by sign-error LMS (on known training data in training symbols), and sends
the equalized data bins to the soft demapper. It is a flat ASAP7 block at
943 ps with twelve SRAM macros, delivered in two revisions: A at 50%
utilization, and B, which gives a north strip to the FFT.

![Routed layout of revision A](doc/images/layout.png)

Routed layout of revision A from run R3's final database, drawn by
`flow/lib/picture.tcl` and `flow/lib/picture.py` (`make picture`). Cells are in
their unit's colour: the row units of lane 0 (X blue, Y cyan) in the west and of
lane 1 (Y olive, X green) in the east, and in the center the phase estimator
(red), sequencer (orange), input stage (brown) and output stage (purple, in its
band above the `demap_` pins). The AXI registers and reset synchronizers (pink)
stand at the west edge. The SRAM macros are dark grey, and the signal and clock
wires of M2 to M7 are drawn in greys that darken with the layer and the wire
density. The outlined box is where P14's cells and router violations were
packed (x 170 to 200 um, y 0 to 20 um). The placement of the same run is in
`doc/images/placement.png`. Drawn from R3's databases, the three pictures are
byte for byte those of runs P17 and B02.

![Routed layout of revision B](doc/images/layout_revb.png)

Routed layout of revision B from run R3's final database (`make revb-picture`),
in the same colours. B is A less the 8.37 um strip along the north edge, with
the same macros and pins; the cells that stood in the strip moved down their
columns.

**Status: release 1.0 is commit f828c7a; not signed off.** The RTL is frozen
at commit 3da2741 and the outline is fixed. Run R3 ran `make signoff` as one
command from a clean clone of commit f828c7a and built both revisions from the
RTL to GDS and their hand-off views. The end of a working session stopped it
during B's detailed routing, and the same command on the same commit and build
folder took it up the next morning (5 h 42 min and 3 h 21 min). The sign-off
command gave SIGNOFF PASS for `channel_tracker` (29 checks) and
`channel_tracker_revb` (30 checks), each with its record check at 18 of 18,
and again in the release run of each (`signoff run --release`). The design is
not signed off, because the project's clock check misses the plan's 30 ps of
skew at SS in both revisions (A 43.7 ps with the SRAM clock pins, B 45.8 ps
over the flip-flops). Three attempts missed it, so it stays in
`signoff/pending` with its figures and cause, and the release went on from
these databases.

| revision | sign-off in `make signoff` | release run | commit |
|---|---|---|---|
| A, `channel_tracker` | SIGNOFF PASS, 29 checks, 32 min at 8 jobs | SIGNOFF PASS, 69 min 42 s at 3 jobs | f828c7a |
| B, `channel_tracker_revb` | SIGNOFF PASS, 30 checks, 30 min at 8 jobs | SIGNOFF PASS, 63 min 22 s at 3 jobs | f828c7a |

## Targets

Figures for both revisions come from run R3 (`make signoff` from a clean clone
of commit f828c7a, RTL of commit 3da2741) and its sign-off runs. They equal
those of runs P17 (A) and B02 (B), whose stages the flow of commit 145be8a
repeats with the same counts and slacks, and R2 gave the same figures for A.

| target | specification | revision A | revision B | source |
|---|---|---|---|---|
| core clock | 943 ps at SS, 0.63 V, 100 C | setup +8.8 ps at SS in func; +206.0 ps at TT, +280.3 ps at FF | setup +24.9 ps at SS in func; +180.2 ps at TT, +260.6 ps at FF | sign-off slack, R3 |
| hold | met at every corner | +18.2 ps at SS, +10.5 ps at TT, +1.5 ps at FF, both modes | +24.3 ps at SS, +13.2 ps at TT, +6.0 ps at FF, both modes | sign-off slack, R3 |
| scan shift | 100 MHz | setup +646.4 ps at SS, hold as in func; all eight chains shift in simulation | setup +688.9 ps at SS, hold as in func; all eight chains shift in simulation | sign-off slack, `tests/scan/run.sh` |
| sustained workload | a symbol every 264 cycles | 264 cycles per symbol | same netlist | sign-off goals |
| dropped bins | 0 | 0 | same netlist | sign-off goals |
| phase turnaround | at most 18 cycles | 17 | same netlist | sign-off goals |
| size | about 50,000 cells, `TAP_WIDTH` 10 to 14 | 68,938 cells at `TAP_WIDTH` = 10 (synthesis), 78,049 placed after the tree and repair | 79,378 after B's tree and repair | sign-off size, `make check-targets` |
| SRAMs | 12 | 12 | 12 | netlist |
| outline | 5:1 at 50%; B 56% | 372.6 x 74.52 um (27,766 um2, goal 27,760 to 27,772), 49.64% from the scan netlist, 53.4% with every cell | 372.6 x 66.15 um (24,647.5 um2, goal 24,491 to 24,703), 56.13% | sign-off goals, `make check-targets` |
| SLVT share | at most 25% of cells | 16.9% | 16.7% | `make check-targets` |
| clock skew | 30 ps per domain (plan) | clk 27.1 ps at SS and 24.6 ps at FF; with the SRAM pins 43.7 ps at SS (fail) and 24.6 ps at FF; axi_clk 21.0 ps | clk 45.8 ps at SS (fail) and 24.5 ps at FF, the SRAM pins within the flip-flops' spread; axi_clk 20.3 ps | `make check-clocks`, extracted |
| clock insertion | 300 ps below the center (plan) | 280.7 ps at SS | 292.4 ps at SS | `make check-clocks`, extracted |
| port registers | near the mean arrival | within 13.6 ps of the mean | within 12.3 ps of the mean | sign-off clocks, `make check-clocks` |
| static IR drop | 3% per rail | 1.58% VDD, 1.85% VSS (80.9 mW); `make drop` 1.74% / 1.79% | 1.61% VDD, 1.88% VSS (80.7 mW); `make revb-drop` 1.76% / 1.81% | sign-off ir, drop runs |
| routing | M1 to M7, no violation | no violation (412,328 um) | no violation (394,890 um) | sign-off routing |
| DRC, LVS | clean | pass (42,533 markers in 16 rules that stock blocks also break are not judged) | pass (38,884 markers in the rules that stock blocks also break are not judged) | sign-off drc and lvs |
| electrical | Liberty and SDC limits | pass | pass | sign-off electrical |
| pins of B | kept edges equal, north pins lower by the strip | | pass, R3's final databases of B and A | `make check-pins` |
| mutants | 26 of 30, 14 of 20 | pass (three survivors, each shown to change no output) | same netlist | sign-off mutants |
| coverage | 90% lines and branches | pass | same netlist | sign-off coverage |
| every other sign-off check | pass | structure, equiv, rtl, crossings, gatesim, clocks, power, ir, grid, macros, placement, timing constraints: pass | the same, and frozen (logic and pin order against A's final database): pass | sign-off, R3 |

## Closed

- Specification, plan with its derived sizes, design review table and
  integration notes (`doc/`).
- Bit-exact reference model with its tests, and ten generated test cases.
- Full-size RTL of every unit, `TAP_WIDTH` set to 10, frozen at commit
  3da2741. The outline is fixed (plan, Floorplan), and the die area lies inside
  the specification's goal.
- Self-checking testbench: ten runs pass, with the three workload figures met.
- Constraints by mode and the sign-off configurations of both revisions, with
  the feed points of the plan's feed model for the drop.
- The flow from synthesis to GDS and hand-off views as make targets, with
  hierarchical synthesis, unit fences, scan stitching, the clock spine of the
  plan with every group of flip-flops balanced below the taps, repair at both
  corners, global and detailed routing as separate stages, an ECO stage on
  extracted parasitics and fill. A stage reruns when the content of its inputs
  changes.
- The output stage's hot spot (run P14) is gone: the output stage has a band of
  its own, strips count the macros' halos, and the densest 10 um bin at global
  placement fell from 110% to 60%. Detailed routing of P17 reached no violation
  without a time box (28 passes, 2 h 34 min), where P14 left 2,337.
- Revision B's strip is derived as 31 rows (8.37 um, 56.13%), and A's buffer
  macros and west and east pins stand below B's core top (plan, Floorplan and
  Revision B; design review F1).
- `scan_mode` and `scan_en` are repaired with their case analysis lifted.
- Revision B's flow (`make revb-place` to `make revb-signoff`), the pins check
  between A and B with its deliberate failure, and B's sign-off configuration.
- Revision B built from P17's final database (run B02): the spine on A's line,
  clock drivers locked while the placement is improved, the west strip's fence
  kept to the end, detailed routing to no violation in 8 passes (1 h 30 min),
  the ECO stage passing the routed database through, and the whole sign-off
  run SIGNOFF PASS. Its pins equal A's as the specification requires.
- The ECO stage acts only on a failure of the extracted parasitics (negative
  slack, an electrical limit, or `axi_clk` beyond the plan's 30 ps from `clk`)
  and otherwise writes the routed database on unchanged; P17's and B02's passed
  through.
- Hand-off views of any design folder, and the pin orders of the north, south
  and west edges as generated tables.
- The project's own checks: the four-state simulation, the scan shift
  simulation through all eight chains, the floorplan check, the clock check, the
  targets check, the pins check and the drop run, each seen to fail on a bad
  input.
- `make signoff` as one command from a clean checkout for both revisions (run
  R3, and for A alone run R2): every stage, the ECO included, the hand-off
  views, the sign-off command and the project's checks, and the release runs
  of A and B. Release 1.0 is commit f828c7a. The pin order tables and pictures
  written again from R3's databases equal the committed ones.
- CI as listed below.

## Open items

- `make signoff` takes about 9 hours on this machine, longer than a working
  session: 8 h 46 min of wall time in R3, 5 h 25 min to the start of B's
  detailed routing and 3 h 21 min from there. A took 4 h 34 min from the RTL
  to its hand-off views, 3 h 16 min of it A's detailed routing at twelve
  threads (1.7 times P18's time per pass), and B's detailed routing, which
  cannot start before A's final database exists, took 2 h 14 min. The build folder lies under `/var/cache` and
  `make` resumes at the first stage whose inputs changed, which is how R3 was
  finished on the same commit in a second session.
- When the ECO stage does act, its detailed routing is unproven. In trials
  with the stage made to act (a copy of `flow/lib/eco.tcl`, not committed, with
  the margins of 15 ps setup and 5 ps hold) on P17's, R2's and R3's routed
  databases of A, repair added 33 cells and resized 10, and the router's first
  attempt stopped each time on a pin without access point (DRT-1231), on R2's
  and R3's on the scan enable pin of
  `g_row[0].u_row_unit.u_derotator.biased_i[0]`, an untouched flip-flop. The
  stage then takes that net's wires away and routes again, and the second
  attempt passes the pin. Rerouting also the nets of every cell that abuts a
  changed cell did not prevent the stop, and that flip-flop abuts none. In R3's second trial the
  second attempt stopped in its third pass on the scan input pins of two other
  untouched flip-flops (711 violations after its second pass), and the third
  attempt was stopped at the session's end. Pin access finds an access point
  for every pin each time, so the access is lost while the router reroutes
  scan nets. Why is not found. Each attempt prepares pin access for the whole
  block again (about 18 minutes), and each pass over the whole block took 38
  to 45 minutes at six threads with about 27 GB.
- Hold at FF inside the block is +1.5 ps on A and +6.0 ps on B. Flat timing at
  the chip can read hold a few picoseconds worse than the block alone.
- Open review findings of revision B (design review): V2 (bins in front of lane
  0's tap macros, 16 above 80% at B02's global routing, densest 95.7%) and V6
  (cells above the buffer macros move up to 17 um in B's legalization).
- Two 10 um bins in front of lane 0's tap macro pin edges hold 91.6% and 84.9%
  of their area in cells after the tree stage, above the aim of about 80%,
  because the buffers of the macro pins and the resized row unit cells gather
  there. The router cleared them, but they were the last to converge. Keeping
  room in front of the macros during global placement stopped the placer
  (GPL-0305) and was dropped.
- Clock skew at SS misses the plan's 30 ps in both revisions (pending). On A
  it is 43.7 ps with the SRAM clock pins, because the write clock pins come up
  to 32 ps after the flip-flops' mean behind buffers that the balancing cannot
  trim; over the flip-flops alone it is 27.1 ps. On B it is 45.8 ps over the
  flip-flops, because groups balanced on placement estimates drift apart in
  routing, and 99% of the flip-flops lie within 25.3 ps. Both pass at FF.
- The design is about 38% above the planned 50,000 cells with `TAP_WIDTH` set
  to the smallest accepted value (see the plan, Size). Of the 78,049 cells at
  global routing about 6,400 are hold buffers, most of them on scan paths.
- The eight scan chains cannot be of similar length with one clock each: seven
  hold 1,265 `clk` flip-flops and one the 109 `axi_clk` flip-flops.
- Four saturations in the frozen RTL can never act (the plan, RTL freeze), and
  three mutants survive, each shown to change no output: the tap macro's read
  enable stuck at 1, the step rounding's lower saturation, and the estimator's
  correlation valid stuck at 1.
- Sign-off reads the SRAMs through typical-only timing views, so paths through
  them and their power are estimates. The hand-off timing views leave out the
  SRAMs' 10% derate and hold func mode only.
- GNU make runs a recipe line that calls `$(MAKE)` even under `make -n`, so
  `make -n signoff` starts a real sign-off run.

CI (`bash .ci/run`) passed its 15 steps in 2,201 s on a clean clone of commit
f8b7e4f, with an empty HOME, on R2's machine and beside R2's first stages, and
in 2,685 s on the landing of commit bf119a9; the commits since f8b7e4f change
run records and documents only. Earlier, on commit 04bcdba, it took 1,502 s.

## Using the repository

The project needs these tools on the path: the `signoff` command (sign-off
checks), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13,
Python 3 with NumPy and pytest, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off, the model's tests, coverage, mutants, the four-state simulation and its deliberate failure, the flow through placement, early sign-off of both revisions, the floorplan check with its two deliberate failures, and the scan shift simulation on the placed database with its broken-chain run |
| `make bench` | the ten testbench runs in Verilator |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make cts`, `make groute`, `make route`, `make eco` | clock tree with repair at SS and FF, global routing with repair, detailed routing with extraction, and the ECO on the extracted parasitics (`ROUTE_END_ITERATION` and `ROUTE_THREADS` time-box the detailed router for a trial) |
| `make gds`, `make handoff` | fill, the final database, netlists and GDS; then GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode in `build/channel_tracker/handoff/` (`HANDOFF_FROM=build/channel_tracker_revb` for B) |
| `make pin-orders` | the pin order tables of the north, south and west edges in `doc/pins/` from a final database (`REVISION=b` with B's folder) |
| `make picture` | the placement and routed layout pictures in `doc/images/` |
| `make signoff` | every stage from a clean checkout to GDS, the sign-off command and the project's checks on A (`make signoff-a`), and beside them the same for revision B (`make revb-signoff`), in one make of two jobs (hours, not in CI) |
| `make revb-place` to `make revb-signoff` | revision B's stages on A's final database, its hand-off views (`make revb-handoff`, in `build/channel_tracker_revb/handoff/`), pin orders (`make revb-pin-orders`), picture (`make revb-picture`) and sign-off |
| `make check-floorplan`, `make check-clocks`, `make check-targets`, `make scan-shift`, `make drop` | the project's own checks, each with a `-fault` target where it applies |
| `python3 -m pytest model/tests` | the reference model's tests |
| `python3 tests/cases/generate.py` | regenerates the test cases from the model |

Reports and logs of each stage are in `build/channel_tracker/reports/` and
`logs/`. `signoff run signoff/channel_tracker.toml -D database=cts` judges an
earlier stage's database. `build/` holds every generated file and is not
committed.

## Contents

| path | contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench, the simulation models of the macros and the clock-gate cell, and the workload dump for the drop run |
| `model/` | the bit-exact reference model and its tests |
| `tests/cases/` | generated test cases and their generator; `tests/fourstate/` the four-state simulation; `tests/scan/` the scan shift simulation |
| `constraints/` | SDC by mode, and the constraints for the timing views |
| `flow/lib/` | the Tcl flow by stage; `flow/channel_tracker/` the block's setup, floorplan, grid and clock files; `flow/checks/` the project's layout, clock, target and drop checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
