The FFT block
-------------

The first test block is a streaming FFT for ASAP7. It transforms ``CHANNELS``
channels of ``POINTS``-point complex frames, interleaved sample by sample on
one radix-2\ :sup:`2` single-delay-feedback (R2\ :sup:`2`\ SDF) pipeline, and
returns each frame in natural bin order. The sample streams run on ``clk_io``
and the pipeline on a core clock of its own, with a Gray-pointer asynchronous
FIFO in each direction. The top module is ``fft_top`` and the RTL is in
``tests/cases/fft/rtl``.

Parameters
~~~~~~~~~~

================== ====== ======= =============================================
parameter          full   reduced meaning
================== ====== ======= =============================================
``CHANNELS``       4      2       channels, a power of two, at least 2
``POINTS``         256    16      points of each transform, a power of four
``WIDTH``          16     8       bits of each of re and im
``FIFO_DEPTH``     16     4       entries of each clock-crossing FIFO
``SRAM_MIN_DELAY`` 64     32      feedback delays of this many samples or more
                                  use SRAM, shorter ones use flip-flops
``REORDER_SRAM``   1      1       output reorder buffer in SRAM
================== ====== ======= =============================================

The values are kept in ``tests/cases/fft/full.params`` and
``reduced.params``, one ``NAME=VALUE`` a line, and every script reads them from
there. The twiddle ROMs are generated for the sizes that these files name, so
a new ``POINTS`` or ``WIDTH`` needs ``gen_twiddle_rom.py`` to be run again.

Ports
~~~~~

================= ==== ============ ==========================================
port              dir  width        description
================= ==== ============ ==========================================
``clk_io``        in   1            stream clock
``clk_core``      in   1            functional core clock
``rst_io_n``      in   1            reset of the stream domain, active low
``rst_core_n``    in   1            reset of the core domain, active low
``core_clk_sel``  in   1            static: 0 runs the core from ``clk_core``,
                                    1 from ``clk_io``
``cfg_valid``     in   1            a configuration write is offered
``cfg_ready``     out  1            the write is taken at this edge
``cfg_addr``      in   2            register address
``cfg_data``      in   16           register value
``in_valid``      in   1            an input sample is offered
``in_ready``      out  1            the sample is taken at this edge
``in_re``         in   ``WIDTH``    real part, two's complement
``in_im``         in   ``WIDTH``    imaginary part
``in_last``       in   1            last sample of the frame
``out_valid``     out  1            an output bin is offered
``out_ready``     in   1            the receiver takes it at this edge
``out_re``        out  ``WIDTH``    real part
``out_im``        out  ``WIDTH``    imaginary part
``out_channel``   out  log2 C       channel of the bin
``out_index``     out  log2 N       bin number
``out_last``      out  1            last bin of the frame
================= ==== ============ ==========================================

Every port except the clocks, resets and ``core_clk_sel`` belongs to
``clk_io``. A transfer happens at a rising edge of ``clk_io`` where valid and
ready are both high. An offer may be changed or withdrawn until it is taken,
and an offered output keeps its value until it is taken.

Frames
~~~~~~

A frame holds ``CHANNELS * POINTS`` samples, channel interleaved: sample
``n * CHANNELS + c`` of the stream is point ``n`` of channel ``c``. The output
is interleaved in the same way in natural order, so the bins appear as
``k * CHANNELS + c`` with ``out_index = k`` and ``out_channel = c``, and
``out_last`` marks the final bin of the frame.

A frame ends at ``in_last`` or after its full length, whichever comes first.
A short frame is padded with zeros to the full length. When ``in_last`` is
missing on the final sample, the next sample simply starts a new frame. Each
input frame gives exactly one output frame, and frames leave in the order they
came in.

Configuration
~~~~~~~~~~~~~

======= ============ ======= ==================================================
address field        reset   function
======= ============ ======= ==================================================
0       bit 0        0       inverse transform
0       bit 1        0       truncate instead of rounding
1       bits N-1:0   all 1   halve at butterfly ``b`` when bit ``b`` is set,
                             else saturate; bit 0 is the first butterfly
2, 3                         ignored
======= ============ ======= ==================================================

Bits that the table does not name are ignored.

The registers live in the ``clk_io`` domain. Their values travel through the
input FIFO with every sample, and a frame uses the values in force when its
first sample is transferred. A write therefore never changes a frame that has
started, and a write in the same cycle as a first sample applies to the next
frame.

Arithmetic
~~~~~~~~~~

The transform is a decimation-in-frequency FFT with ``log2(POINTS)``
butterflies. Butterfly ``b`` pairs points that are ``POINTS / 2^(b+1)`` apart
and works in ``WIDTH + 1`` bits. Its sum and difference are halved when the
scale bit is set, adding one before the shift unless truncation is selected,
and are then saturated to ``WIDTH`` bits. With every scale bit set the result
is the DFT divided by ``POINTS``.

Butterflies come in pairs (BF2I then BF2II). The BF2II of a pair multiplies its
second operand by ``-j`` where the BF2I had produced a difference, which is a
swap of re and im with a sign change folded into the adder. After the BF2II of
each pair but the last, a complex multiplier applies the twiddle
``W_M^(n3 (k1 + 2 k2))``, where ``M`` is the BF2I's block length, ``k1`` and
``k2`` are the two butterfly bits of the position and ``n3`` the position within
the quarter block. Twiddles have ``WIDTH - 1`` fraction bits, rounded half away
from zero and clipped to ``±(2^(WIDTH-1) - 1)``. Each of the four products is
exact, the sums are rounded by adding ``2^(WIDTH-2)`` (unless truncating),
shifted right by ``WIDTH - 1`` and saturated.

The inverse transform swaps re and im on the way in and on the way out, so it
gives the inverse DFT with the same scaling.

Pipeline
~~~~~~~~

The core advances every stage together by one step, in which it takes one
sample from the input FIFO and may write one bin to the output FIFO. A step
happens when the output FIFO has room and there is a sample to take, a zero to
pad with, or a flush to run. Each butterfly has a feedback delay of
``CHANNELS * POINTS / 2^(b+1)`` steps, and a twiddle multiplier adds two steps.
A position counter at each point of the pipeline gives the slot and the frame
(modulo four) seen there, and the frame number selects the frame's
configuration and its valid flag from a four-entry table.

The SDF output is in bit-reversed order. The reorder buffer holds one frame and
is used in place. Even frames are written at their arrival slot and odd frames
at the bit-reversed slot, and each location is read just before it is
overwritten, which yields the older frame in natural order. A frame therefore
leaves about two frames of steps after it entered.

The pipeline only moves while samples arrive, so the last frame of a burst
would stay inside. When the input FIFO is empty at a frame boundary while a
valid frame is still in flight, the core runs a frame of zeros that is marked
invalid and never written to the output. A new frame that arrives during such a
flush waits until the flush frame is complete.

In the io mode the full block takes a sample every cycle and the reduced block
two in three. In the func mode the input FIFO is often empty at a frame
boundary even when frames come back to back, so a flush frame can follow any
frame and hold the input back for up to ``CHANNELS * POINTS`` core steps.

Clocks and modes
~~~~~~~~~~~~~~~~

The module ``fft_clock_mux`` (instance ``u_clock_mux``) selects the core clock
with a plain RTL multiplexer. The block has two modes:

* func (``core_clk_sel = 0``): the core runs on ``clk_core``, normally faster
  than ``clk_io``.
* io (``core_clk_sel = 1``): the core runs on ``clk_io``.

``core_clk_sel`` may change only while ``rst_core_n`` is asserted, because the
mux is not glitch-free. The clock periods are set by the flow at its clock
limit.

The crossings between the domains are:

* the Gray-coded read and write pointers of both FIFOs, each through two
  flip-flops of the receiving domain,
* the FIFO storage, written in the source domain and read in the destination
  domain only at entries that the synchronised pointers show as full,
* each domain's synchronised reset, sampled as data by the other domain's
  peer synchroniser (``u_io_peer``, ``u_core_peer``),
* the synchronised core reset into ``in_ready``, ``out_valid`` and
  ``cfg_ready``, which it can only pull low.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released after two
cycles of its own clock (``u_io_reset``, ``u_core_reset``). Every register of a
domain is reset by that domain's reset. Each reset must be held for at least
four cycles of the slower clock.

Each domain sees the other's reset through a peer synchroniser (``u_io_peer``,
``u_core_peer``), two flip-flops of its own clock that sample the other
domain's synchronised reset and are cleared by its own. A peer synchroniser
falls one or two of its own cycles after the other domain's reset is asserted
and rises two cycles after both domains are out of reset. No register of one
domain takes a term that the other domain's reset changes between its clock
edges, except the first stage of a synchroniser.

``in_ready``, ``out_valid`` and ``cfg_ready`` are low whenever the io peer
synchroniser is clear or the core reset is asserted, and ``cfg_ready`` is high
otherwise. No port accepts a transfer while either domain is in reset, and the
three fall in the same instant as either reset is asserted.

For the one or two ``clk_io`` cycles before the io side sees a core reset, it
still pushes offered samples, pops offered bins and takes configuration writes,
although the ports refuse them. When it sees the reset it clears its side of
both FIFOs and sets the configuration registers back to their values from
before those cycles. The core likewise steps for one or two of its cycles
after an io reset, and what it takes or sends then belongs to frames that the
reset makes invalid. Nothing taken in either gap outlasts it.

A reset of the core domain alone clears the pipeline, the frame table and the
core side of both FIFOs. The io side sees the core in reset and holds its FIFO
pointers at zero, so both FIFOs are empty on both sides. The configuration
registers keep their values.

A reset of the io domain alone clears the configuration registers to their
reset values and the io side of both FIFOs. The core sees the io domain in
reset, empties its side of both FIFOs and marks every frame in flight invalid.
Once the io domain is back, the core pads the frame it was taking in with zeros
to its end before it takes new samples.

In both cases every frame whose ``out_last`` was not transferred before the
reset was asserted is lost. Bins of such a frame that were transferred earlier
stand. After the reset, the first sample taken starts a new frame. In the
testbench ``in_ready`` returned two to four ``clk_io`` cycles after the end of a
reset.

SRAM use
~~~~~~~~

The fakeram7 macros are single-port, with read data one cycle after the read.
Every buffer that must read and write in one step is therefore split into two
banks used alternately, and the read data is held in flip-flops while the
pipeline stalls.

* A feedback delay of ``D`` steps uses two banks of ``D/2`` words. Step ``t``
  writes bank ``t mod 2`` and reads the other bank one step ahead.
* The reorder buffer uses two banks of half a frame, selected by bit 0 of the
  channel, so consecutive steps alternate banks. Each write is made one step
  after the read of its address, when the other bank is being read.

==================== ======= =========== ===================================
buffer               samples banks       macros (full)
==================== ======= =========== ===================================
butterfly 0 delay    512     2 x 256     2 fakeram7_256x32
butterfly 1 delay    256     2 x 128     2 fakeram7_256x32
butterfly 2 delay    128     2 x 64      2 fakeram7_256x32
butterfly 3 delay    64      2 x 32      2 fakeram7_256x32
butterflies 4 to 7   60      flip-flops
reorder buffer       1024    2 x 512     4 fakeram7_256x32
==================== ======= =========== ===================================

A sample is ``2 * WIDTH`` = 32 bits, one word of fakeram7_256x32. The reduced
block keeps its delays (16, 8, 4 and 2 samples) in flip-flops and its reorder
buffer in two fakeram7_64x21 macros, using 16 of their 64 words and 16 of their
21 bits. We accept the partly used macros so that each configuration has the
macro count that the requirements ask for (12 and 2).

Derived sizes
~~~~~~~~~~~~~

Cell counts come from ``synth_cells.sh`` (Yosys, flattened, RVT slow-corner
Liberty, macros as black boxes), before buffering, repair and the clock tree.

================================= ============== ==============
figure                            full           reduced
================================= ============== ==============
standard cells after synthesis    38,813         5,821
of which flip-flops               4,472          975
standard-cell area (µm²)          5,516          887
SRAM macros                       12 x 256x32    2 x 64x21
macro area from the LEF (µm²)     12 x 351.1 =   2 x 61.7 =
                                  4,213          123
core area at 65 % (µm²)           about 14,970   about 1,550
spare cells at 2 %                about 780      about 120
================================= ============== ==============

The macro areas are the LEF sizes (8.36 x 42.0 µm and 5.51 x 11.2 µm). The
core area is the sum of standard-cell and macro area divided by 0.65, about
122 µm and 39 µm on a side. It leaves out the macro halos, so the flow's own
floorplan is larger. The flow's buffering, repair and clock tree add to the
synthesis count, so we expect the routed full block near the 45,000 cells of
the requirement. We did not pad or trim the design to reach it. The
twelve 16 x 16 multipliers, the flip-flop delays and the two FIFOs make up most
of the full count.

Verification
~~~~~~~~~~~~

``tests/cases/fft/run_smoke.sh reduced`` (or ``full``) lints the RTL with
Verilator ``-Wall``, elaborates it through ``read_slang``, builds the testbench
with Verilator and runs it. The lint waivers are in ``tb/lint_waivers.vlt``,
each with its reason. ``synth_cells.sh reduced`` (or ``full``) prints the cell
and macro counts.

``scripts/rtl/reset_crossings.sh fft reduced DIR`` (or ``full``) checks the
reset rules of the Resets section on the structure of the RTL. It flattens the
block with Yosys, sorts the registers into the two domains by their clock, and
fails when a register takes its asynchronous clear from the other domain's
reset, or takes into its data, enable or synchronous clear a term that the
other domain's reset changes, unless it is the first stage of a synchroniser
whose output reaches only the second stage. The domains are named in
``block.conf``. On the reduced block it finds 14 first stages and no
violation.

The testbench (``tb/fft_tb.sv``) checks every output bin, channel, index and
last flag against a bit-exact frame model (``tb/fft_model.svh``). Before it
starts, the model itself is compared with a floating-point DFT divided by
``POINTS``, forward and inverse. The bench runs:

* random frames in func mode with ``clk_core`` drifting between 58 % and 72 %
  of the ``clk_io`` period, then in io mode,
* random stalls on ``in_valid`` and ``out_ready``, short frames, frames without
  ``in_last`` and configuration writes between and inside frames,
* a reset of one domain alone in every fifth frame or so, alternating between
  the domains (16 resets in the reduced run, 6 in the full run), in mid-frame
  with frames in flight, with a sample, a configuration write and
  ``out_ready`` already offered in the first cycle after the reset ends,
* a check at every edge that no port is ready while either reset is asserted.

After a reset the bench drops exactly the frames that the rule above loses and
expects the next frame it sends to be the next one out. The memory models
(``tb/fakeram7_*.v``) start with random contents. The run prints PASS or FAIL
and exits non-zero on failure. The script then runs the bench again with
``+inject_fault``, which flips one output bit on its way to the checker, and
fails unless the bench reports FAIL.

================= ================ ================= ======================
configuration     frames checked   wall time (s)     of which simulation
================= ================ ================= ======================
reduced           382              14                under 1
full              24               12                about 1
================= ================ ================= ======================

Most of the wall time is the Verilator build.

Crossing checks
~~~~~~~~~~~~~~~

The constraints give the FIFO pointers, the FIFO words and each domain's
synchronised reset into the other domain's peer synchroniser a max-delay
without clock latency and no hold check, and they cut the path from the core
reset synchroniser to the ready ports. In the io mode both ends of these paths
run on ``clk_io``, so they become exceptions inside one clock, and the bench
backs each of them with checks in ``tb/fft_crossing_checks.sv``. The checkers
are bound into ``fft_top``, run in both modes, stop the run at the first
violation, and are counted again at the end of the run. A run in which any of
them saw nothing to check fails.

* Gray pointers into the first synchroniser stage. A pointer moves more than
  one bit only on a reset or clear. A second stage may take a value that its
  first stage sampled within a cycle of such a move only if the pointer's own
  reset made the move and the receiving side has not yet seen that reset (its
  peer synchroniser is still high). That side must then be cleared by its third
  edge after the move, so it acts on the value for at most the two cycles of
  the gap.
* FIFO words into the read side's registers and the output ports. A word that
  the read side offers was written before the read edge two before the one
  that offers it, which is the pointer crossing plus the two read cycles that
  the constraints count on. A write never lands on a word that the read side
  has not yet taken, unless the read side has been reset or cleared since.
* Each domain's synchronised reset into the other domain's peer synchroniser.
  It rises only at an edge of its own domain's clock and only after its reset
  pin has been high for two of those edges, so the release comes from the
  second stage of the reset synchroniser that the exception starts from. It
  falls only while its pin is low, through the asynchronous clear that the
  bound on the reset pins covers.
* The peer synchronisers themselves. The output of each is its data input
  delayed by exactly two edges of its own clock, and low while its own reset is
  asserted.
* The core reset into the ready ports. The io peer synchroniser is low
  whenever the core reset rises, and ``in_ready``, ``out_valid`` and
  ``cfg_ready`` are low at every ``clk_io`` edge at which the io peer
  synchroniser or the core reset is low, so the cut path never carries the
  release to a port.

We exercise the gap before each side sees the other's reset with directed
cases that follow the random frames in each mode. A core reset pin is asserted
0.15 ns after a ``clk_io`` edge, in the middle of the cycle or 0.15 ns before
the next edge, while a configuration write with a new value, a sample and a
bin with ``out_ready`` are all offered. An io reset is asserted at the same
three points of a core clock cycle, with the same offers, while the core is
stepping. Each point is run twice for each domain and mode, which gives 24
cases a run. The write is withdrawn when the reset ends. The bench then checks
that:

* no port is ready at a ``clk_io`` edge while a reset pin is low, so no bin is
  transferred,
* the configuration registers hold their values from before a core reset (or
  their reset values after an io reset) at the first edge at which
  ``cfg_ready`` is high again,
* every later bin matches the model, so no sample taken in the gap and no bin
  of a frame that the reset made invalid reaches the output.

The configuration check also follows every random reset. A run fails when a
case finds no cycle with traffic on every port, or when no ``clk_io`` edge
with all three offers fell in the gap of a core reset, or no core step in the
gap of an io reset.

====================================== ==================== ====================
count (seed 1)                         reduced              full
====================================== ==================== ====================
FIFO words offered (in, out)           24,881 and 14,363    116,553 and 31,110
pointer samples (each FIFO)            65,037               272,601
pointer reset moves in a gap (in, out) 20 and 22            17 and 9
peer data releases and falls           43 and 41            33 and 31
core reset releases                    22                   17
peer synchroniser samples              65,996               273,332
ready port samples                     29,329               120,775
``clk_io`` edges with a reset pin low  269                  211
configuration checks                   40                   30
directed cases (core, io)              12 and 12            12 and 12
offers in the gap of a core reset      40                   30
core steps in the gap of an io reset   26                   29
====================================== ==================== ====================

The checks hold the RTL to the timing that the exceptions assume, in
zero-delay simulation. They say nothing about the netlist or the routed
delays, and they see only behaviour, so a first synchroniser stage that also
fed other logic would pass them (the structural check above catches that). The simulation resolves every first stage at
once, so a peer synchroniser always falls at the second edge after the reset
and the gap is always two edges long. In silicon a first stage can resolve
late and stretch the gap by one edge, in which the side may act on an
incoherent pointer. The checks do not model that edge, nor a value that
reaches a first stage at the edge that launched it, which the missing hold
check allows in the io mode.

``run_crossing_faults.sh reduced`` (or ``full``) builds the bench against
thirteen faulty copies and fails unless each one raises the messages of the
checks listed for it. The directed cases run once at each point in these
builds.

========================================= ======================================
fault                                     checks that must report it
========================================= ======================================
both pointers counted in binary           Gray pointers, both directions
empty flag from the first stage           FIFO words offered too early
full flag inverting only the top bit      FIFO words overwritten, and written
                                          at the read edge
peer synchronisers fed from the pins      reset rising away from its second
                                          stage, core reset rising with the io
                                          peer synchroniser high
reset synchronisers of one stage          reset rising away from its second
                                          stage
core reset also cleared by ``rst_io_n``   reset falling with its pin high
core peer synchroniser of one stage       peer synchroniser delay
ready ports without the core reset        ready ports in reset, ready ports
                                          with the core reset low
no undo of configuration writes           configuration after the reset
input FIFO's io side never cleared        Gray pointers, side still running
                                          after the move
output FIFO's core side never cleared     Gray pointers, side still running
                                          after the move, bins with no frame
                                          expected
one-stage io peer, late FIFO clear        Gray pointers, move taken after the
                                          side saw the reset, peer
                                          synchroniser delay
no frames and no directed cases           a checker saw nothing to check
========================================= ======================================

It takes under three minutes with four build threads, almost all of it in the
thirteen builds.

Late changes
~~~~~~~~~~~~

Fifteen late changes are kept as patches against this RTL in
``tests/cases/fft/changes`` and listed in ``changes.tsv``, ten in the first
drop and five in the second. They are test inputs for the tool, not
corrections, and each keeps the ports. The sections above describe the RTL
without them. The second drop's patches apply on top of the whole first drop,
and ``scripts/changes/check_frozen.sh`` checks every patch against its recorded
SHA-256 sum.

With the first drop applied, the block breaks several rules above:

* the last bin of every frame is not sent and ``out_last`` never rises, so the
  next frame's bin 0 follows bin ``CHANNELS * POINTS - 2``,
* the output values follow no rule of the Arithmetic section, because the
  twiddle registers load on stalls,
* the conjugate bit (address 0 bit 2) negates ``out_im`` as each bin leaves, at
  once and also on a bin that is being offered, so a write changes frames that
  have already started,
* ``out_channel`` carries the channel bits reversed while the bins keep their
  order,
* the reduced block takes one sample in two in the io mode.
