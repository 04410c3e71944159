The Viterbi decoder block
-------------------------

The second test block is a soft-decision Viterbi decoder for the K = 7,
rate 1/2 convolutional code with generators 171 and 133 (octal). It takes one
pair of 3-bit soft symbols for each trellis step and returns one decoded bit
for each step, both as valid/ready streams. We wrote it for the IHP SG13G2 kit,
with the survivor decisions kept in single-port RM_IHPSG13_1P SRAM macros. The
top module is ``viterbi_top`` and the RTL is in ``tests/cases/viterbi/rtl``.

Ports
~~~~~

=============== ====== ===== ==================================================
port            dir    width description
=============== ====== ===== ==================================================
``clk``         in     1     main clock
``clk_alt``     in     1     alternate clock
``clk_sel``     in     1     clock select, static: 0 selects ``clk``, 1
                             selects ``clk_alt``
``rst_n``       in     1     reset, active low, asserted asynchronously
``cfg``         in     4     static configuration, see below
``in_valid``    in     1     a soft symbol pair is offered
``in_ready``    out    1     the decoder takes the pair at this edge
``in_soft0``    in     3     soft value of the first code bit (generator 171)
``in_soft1``    in     3     soft value of the second code bit (generator 133)
``out_valid``   out    1     a decoded bit is offered
``out_ready``   in     1     the receiver takes the bit at this edge
``out_bit``     out    1     decoded bit, in the order of the input steps
=============== ====== ===== ==================================================

A transfer on either stream happens at a rising edge of the selected clock
where valid and ready are both high. An offer may be changed or withdrawn
until it is taken, and an offered output keeps its value until it is taken.
There are no frames. The decoder runs on
a continuous stream and holds back the decoded bits of the last three to four
blocks until more symbols arrive.

Soft symbols are 3-bit offset binary. The value 0 is the most confident 0 and
7 the most confident 1, so the distance of a symbol ``v`` from a code bit of 0
is ``v`` and from a code bit of 1 is ``7 - v``.

===== ==========================================================================
bit   function of ``cfg``
===== ==========================================================================
0     invert ``in_soft0`` (the decoder uses ``7 - v``)
1     invert ``in_soft1``, as for a channel that sends the 133 output inverted
3:2   reserved, must be 0
===== ==========================================================================

``cfg`` and ``clk_sel`` are static. They may change only while ``rst_n`` is
asserted, so timing may treat both as quasi-static.

Clocks, modes and reset
~~~~~~~~~~~~~~~~~~~~~~~

The module ``viterbi_clock_mux`` (instance ``u_clock_mux``) selects ``clk`` or
``clk_alt`` with a plain RTL multiplexer, and every register and all four SRAM
macros run on its output. The block therefore has one clock domain and two
modes: the functional mode on ``clk`` and the second mode on ``clk_alt``. The
two clocks are unrelated and never both reach a register.

``rst_n`` clears every register of the decoder at once, asynchronously. Its
release passes through a two-stage synchroniser on the selected clock. A reset
discards every symbol taken and every decoded bit not yet delivered, clears
the path metrics to zero and restarts the block schedule below. The SRAM
contents are not cleared, and nothing reads them before they are written
again. The reset has the following visible effects:

- ``in_ready`` and ``out_valid`` fall as soon as ``rst_n`` is asserted and stay
  low while it is, so no port takes a transfer during reset.
- ``in_ready`` rises after the second rising edge of the selected clock that
  follows the release of ``rst_n``. The earliest transfer is at the third edge.
- ``out_valid`` stays low until the first block has been decoded.

Decoding
~~~~~~~~

A trellis state holds the last six input bits with the newest at its MSB. The
two predecessors of a state differ in the oldest bit, and the decision of a
state is that bit for the surviving predecessor.

Each step adds a branch metric (0 to 14, four bits) to the path metric of both
predecessors of every state and keeps the smaller sum. The 64 add-compare-select
units work in parallel, one step for every accepted symbol pair. Path metrics
are ``METRIC_WIDTH`` bits, unsigned. When every path metric has its MSB set,
the next step subtracts half the range from all of them by clearing the MSB.
A sum that overflows saturates to all ones. On equal sums the predecessor with
oldest bit 0 survives. The spread of the metrics is at most 6 x 14 = 84 and the
smallest metric is at most 127 + 14 = 141 when normalisation starts, so with
8 bits no sum exceeds 141 + 84 + 14 = 239. Saturation is a safety net that
ordinary operation never reaches.

A pipelined comparison tree finds the state with the smallest metric (the
lowest state on a tie). It has a register after every second level and after
the root, so its result belongs to the step ``K/2`` steps before (3 at K = 7).

Decisions are written in blocks of ``BLOCK_LENGTH`` steps. Two traceback
pointers share the work. When block n starts, the pointer of its parity takes
the best state of step ``n x BLOCK_LENGTH - K/2 - 1``, ``K/2`` steps before the
last step of block n-1, and walks back one step for each accepted symbol. It trains through the rest of
block n-1 and then decodes block n-2 from its last bit to its first. The
decoded bits go into one of two block buffers, which put them back in time
order for the output. Pointer 0 decodes the even blocks into buffer 0 and
pointer 1 the odd blocks into buffer 1.

Because the schedule advances only with accepted symbols, the latency is
counted in symbols: the last bit of block d is written to its buffer with the
symbol ``(d + 4) x BLOCK_LENGTH - K/2`` (counted from 0 after reset), and the
buffer then offers the block. The input stalls (``in_ready`` low) only when a
pointer is about to write the first bit of a block into a buffer that the
output has not drained. With ``out_ready`` high the decoder takes one symbol
pair and gives one bit every cycle.

Memory organisation and banking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step writes one 64-bit word of decisions. The survivor memory has four
banks of ``BLOCK_LENGTH`` words, one RM_IHPSG13_1P_64x64_c2_bm_bist macro
(64 words of 64 bits, the smallest single-port macro that holds a 64-bit word)
each. Block n goes to bank n mod 4. While it is written, the banks are used as
follows:

========== ================================================================
bank       use while block n is written
========== ================================================================
n          written, one word a step
n - 1      read by the pointer that started with block n, for training, in
           all but the last K/2 steps
n - 2      read by the same pointer in the last K/2 steps, as it starts to
           decode
n - 3      read by the other pointer, which finishes decoding K/2 steps
           before the end of block n
========== ================================================================

So a write and a read never meet in one macro at one edge, and no macro is
read twice at one edge. The macro pins are tied as its datasheet asks:
``A_DLY`` is 1, the bit mask is all ones, and the BIST port is held idle
(``A_BIST_EN`` 0). ``A_MEN`` is high only on an access. A macro keeps its read
data until its next read, which lets a stalled pointer use it later.

Parameters
~~~~~~~~~~

The full and reduced configurations are ``tests/cases/viterbi/full.params`` and
``reduced.params``. Generators are given in decimal there.

================ ================= ================== =============================
parameter        full              reduced            sizes
================ ================= ================== =============================
``K``            7                 5                  states, ACS units, search tree
``POLY0``        121 (171 octal)   19 (23 octal)      first generator
``POLY1``        91 (133 octal)    29 (35 octal)      second generator
``METRIC_WIDTH`` 8                 8                  path metrics, search tree
``BLOCK_LENGTH`` 64                32                 bank depth, traceback depth,
                                                      block buffers
================ ================= ================== =============================

``K`` may be at most 7 (a decision word must fit the 64-bit macro) and
``BLOCK_LENGTH`` is a power of 2 from 8 to 64. The reduced configuration keeps
the whole structure: the clock mux and reset synchroniser, 16 ACS units, the
best-state search, both traceback pointers, all four SRAM macros (each with 32
of its 64 words and 16 of its 64 bits in use) and the output buffers.

Derived sizes
~~~~~~~~~~~~~

We measure the size with ``scripts/changes/synth_block.sh viterbi CONFIG
NETLIST``, which runs Yosys on the RTL with the configuration's parameters,
flattens it, maps it to the slow Liberty of sg13g2_stdcell (1.08 V, 125 C) and
keeps the SRAM macros as black boxes.

========================= ============ ===========
figure                    full         reduced
========================= ============ ===========
standard cells            11,822       3,381
of which flip-flops       929          300
standard-cell area        153,909 um2  45,547 um2
SRAM macros               4            4
SRAM area                 201,957 um2  201,957 um2
========================= ============ ===========

A synthesis that keeps the hierarchy (11,370 cells) shows where the full-size
cells are: about 7,060 in the 64 ACS units and their metric registers, 2,950
in the best-state search, 600 in the two traceback pointers, 550 in the block
buffers and 210 in the branch metrics and control. We did not pad the design or cut
it to reach a size. The requirement asks for about 22,000 cells, and the
decoder it describes (one trellis step a cycle through one soft symbol pair)
comes to about 11,800. Note that the standard-cell area equals about 21,200
two-input NAND gates (7.26 um2 each). A second trellis step a cycle (radix 4)
would double the ACS array, but the input port carries one pair a cycle and
could not feed it.

Each macro is 784.48 um by 64.36 um (50,489 um2), with every signal pin on
one long edge and Metal1 to Metal4 blocked above it. We first planned the core
as the macro area, a keep-out ring of 10 um around each macro, and
standard-cell rows at 65% utilisation that also hold the spares:

- rows: 153,909 x 1.02 / 0.65 = 241,500 um2
- macros with their rings: 4 x (804.48 x 84.36) = 271,500 um2
- core: about 513,000 um2, for example 830 um wide by 620 um high.

That plan stacks two macros in a column, and no vertical wire can cross a
macro below Metal5, so the logic between them could not reach the rows on
the far side. The block is built instead with two macros on the bottom edge
of the core, pins facing up, and two on the top edge, pins facing down, so
that all four face one band of rows. The macro width then sets the core's
width and the rows set its height:

- core: 1632 um by 382 um (623,065 um2)
- cells, spares and ties after routing: 220,408 um2
- utilisation, cells and macros over the core: 67.8%

The spare budget is about 2% of the cells, 240 cells in groups of ordinary
cells on a regular grid, with spare flip-flops on the core clock and reset.
Counted against the 20,204 cells placed after repair, that grid holds 374
spares (1.85%), 22 of them flip-flops.
The clock period is set by the flow at its clock limit. The limit found after
the clock tree was 9.0 ns (ports into the path metrics), and the block is
built at 9.3 ns, where signoff's setup slack is +61 ps at the slow corner.

Verification
~~~~~~~~~~~~

``tests/cases/viterbi/run_smoke.sh reduced|full`` lints the RTL with Verilator
(``-Wall``) and runs the smoke testbench in Icarus with its own SRAM model. The
bench encodes random bits, adds seeded Gaussian noise, quantises the symbols
to 3 bits and decodes them with a reference decoder written from the trellis,
with the same arithmetic, start state and block schedule as the RTL. It checks
every decoded bit against that model and the number of bits delivered, and
fails if more than 2% of the decoded bits differ from the source bits, so that
the model cannot agree with a decoder that does not decode. The traffic has
random gaps on ``in_valid`` and ``out_ready``, runs on ``clk`` and then on
``clk_alt`` (with ``cfg[1]`` set), and has a reset asserted between clock
edges in mid-traffic on each clock. Around each reset the bench offers a
symbol while ``rst_n`` is low and in every cycle after its release, and checks
that nothing is taken or offered during reset and that the first transfer is
at the third edge. The SRAM model flags a read and a write at one edge, an
unknown address or control, and ``A_DLY`` or ``A_BIST_EN`` not tied as above.

``run_smoke.sh reduced negative`` builds the bench with one decoded bit flipped
and passes only if the bench reports the failure.

================= ============ ============
run               reduced      full
================= ============ ============
decoded bits      7,996        7,478
simulation time   10 s         70 s
================= ============ ============

Late changes
~~~~~~~~~~~~

Ten late RTL changes are kept as patches against this RTL in
``tests/cases/viterbi/changes``, listed with their descriptions in
``changes.tsv``. Every change keeps the ports.
``scripts/changes/keypoint_diff.sh viterbi NAME`` synthesises the base and the revised RTL at full size and
compares the two netlists at their key points (register inputs, macro input
pins and output ports) with Yosys ``equiv_make`` and ``equiv_simple``. Every
change makes at least one key point differ, at full and at reduced size, and
the run record "Key points changed by the Viterbi block's late changes" has
the counts. The patches are frozen, and ``scripts/changes/check_frozen.sh``
checks them against their recorded SHA-256 sums.
