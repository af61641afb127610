P19: SRAM clock pins at the tree stage
======================================

P17's SRAM clock pins set its skew at SS: on the extracted final database the
tap macros' write clock pins came up to 32.4 ps after the flip-flops' mean, and
the skew with the SRAM pins was 43.7 ps against 27.1 ps over the flip-flops
alone. Each pin hangs on the net in front of the clock gate of the registers
that share its clock, behind a buffer of its own (``clk_balance_0``, the last
cell of the delay list). The balancing delays every group of sinks up to the
latest group's mean, SRAM pins aside, so it can delay an early SRAM pin but
cannot mend a late one, and the buffer in front of each pin was never trimmed.

Three changes to ``hang_macro_clocks`` and ``balance_clock_tree`` were each run
through the tree stage from P17's placement (commit 145be8a's scripts
otherwise) and read with ``make check-clocks`` on the tree database, which
estimates the clock wires with the kit's default resistance. None reached the
detailed router.

- T1 hung each SRAM pin one tree buffer higher (the input net of the buffer
  that drives the clock gate), so that it comes early and the balancing delays
  it to the mean.
- T2 kept the hang point, gave each pin the fastest cell of the delay list, and
  let the trimming rounds swap that buffer with the other balancing buffers.
- T3 was T2 with the buffer step measured on the balancing buffers only, since
  T2 also measured it on the SRAM pins' buffers (26.2 ps against 21.9). It ran
  at three threads.

=====================================  ==========  ============  ============  ============
tree database, SS                      P17         T1            T2            T3
=====================================  ==========  ============  ============  ============
clk skew over the flip-flops           31.6 ps     83.1 ps       50.4 ps       60.8 ps
clk skew with the SRAM pins            37.0 ps     83.1 ps       51.0 ps       82.5 ps
SRAM pins from the flip-flops' mean    -6.0/+24.6  -9.7/+51.3    -10.7/+34.3   -7.2/+63.2
tap macro pins from the mean           -6.0/+24.6  -9.7/+51.3    -10.7/+34.3   -7.2/+14.5
group needs after the last round       -7.6/+8.0   -70.3/+7.2    -32.3/+4.9    -57.5/+6.4
setup slack after repair (clk)         15.4 ps     10.2 ps       6.0 ps        12.1 ps
hold slack at FF after repair          4.4 ps      7.5 ps        6.2 ps        7.1 ps
cells (taps and macros aside)          77,686      79,693        78,623        78,861
=====================================  ==========  ============  ============  ============

Every change made the tree worse. In T1 the rounds drove some groups further
late each round (the least need fell from -4.8 to -70.6 ps by round 5), and a
write gate's registers in row 3 got six buffers in front of their clock gate
and three behind it where P17 has three and one. T3 brought the tap macros'
pins within +14.5 ps of the mean, the aim of the change, but three input stage
RAM pins ended 51 to 63 ps late and the flip-flops' spread doubled. The
balancing reacts to a change of the SRAM branches far beyond the branches
themselves, and the cause of that was not found in this run. The changes are
not in the flow, and the clock skew stays in the pending list with P17's and
B02's figures.
