=====================================
Nakusp-TFM Specification
=====================================

Nakusp-TFM is the sign-coherence total-focusing imaging engine of a
16-element phased-array flaw detector. From one full-matrix capture it forms a
32 x 48 pixel image, weighting each pixel's delay-and-sum amplitude by the
sign coherence of all 256 transmit-receive pairs. It is one flat block,
``nakusp_tfm``, in sky130hd at 80 MHz with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The ports, registers, formats
and the arithmetic of the image are given in the interface document; this
document is the plan that implements them.

1 Units
=======

1.1 Overview
------------

The units and their rates at 16 lanes are listed below. ``LANES`` is the
sizing parameter of the top. It must divide 32 and is 8, 16 or 32.

.. table::

   ====================  ==============================  ===============================================
   Unit                  Module                          Rate
   ====================  ==============================  ===============================================
   Acquisition FIFO      ``nakusp_acq_fifo``             1 beat per ``acq_clk``, 8 entries of 67 bits
   Ingest                ``nakusp_ingest``               1 beat per 2 ``core_clk`` cycles
   Frame control         ``nakusp_frame_control``        one frame at a time
   Delay unit            ``nakusp_delay_unit``           one row of 32 delays per row, pair delays
   Amplitude unit        ``nakusp_amplitude_unit``       4 cycles per pixel per transmit
   Coherence unit        ``nakusp_coherence_unit``       64 fetch cycles per lane group plus refetches
   Output stage          ``nakusp_output_stage``         2 table lookups per pixel, FIFO of 2 ``LANES``
   Register block        ``nakusp_reg_block``            1 register transfer per 3 ``s_axil_aclk``
                                                         cycles, 1 table transfer per 6
   Clock divider         ``nakusp_clock_divider``        ``core_clk`` / 2
   Reset synchronizers   ``nakusp_reset_sync``           one per domain
   ====================  ==============================  ===============================================

The macros, clock gates and synchronizers sit behind the wrappers
``nakusp_sram``, ``nakusp_clock_gate`` and ``nakusp_sync``. The clock gate
wrapper holds one ``sky130_fd_sc_hd__sdlclkp_4`` with ``scan_en`` on its test
enable.

1.2 Memories
------------

Every memory is a 512 x 32 macro with a read-write port 0 and a read port 1.
The wrapper instances carry the names below, and the floorplan and ECO
scripts find the macros by these names.

.. table::

   ==========================  ==================================  ==========================  ===================================
   Instance                    Contents                            Address                     Ports in use
   ==========================  ==================================  ==========================  ===================================
   ``sign_bank_0`` to ``_3``   bank b: transmits 4b to 4b + 3       {t[1:0], r[3:0], word}     0: ingest write, window word w;
                                                                                               1: window word w + 1
   ``tx_bank_0``, ``_1``       current transmit, channels 0-7,     {r[2:0], sample[6:1]}       0: ingest write or amplitude read;
                               8-15                                                            1: amplitude read
   ``accum_bank_0`` to ``_2``  bank k: rows 16k to 16k + 15        {row[3:0], column}          0: amplitude write;
                                                                                               1: amplitude or output read
   ``delay_table``             delay and exponent tables           word                        0: row loads, AXI4-Lite access;
                                                                                               1: exponent lookups
   ==========================  ==================================  ==========================  ===================================

A sign word holds 16 samples of one A-scan, bit 2i the I sign and bit 2i + 1
the Q sign of sample i. A transmit-buffer word holds samples 2k (bits 15:0)
and 2k + 1 (bits 31:16) of one channel, each with I in its low byte. An
accumulator word holds the Q sum in bits 31:16 and the I sum in bits 15:0.

Read data leaves a macro half a cycle after the rising edge, because the macro
launches on the falling edge, and every port's read data is registered at the
macro's pin edge before it goes anywhere else. Registers that drive macro
pins take their reset synchronously, or have none, so no reset changes a macro
input inside its setup window.

1.3 Ingest
----------

Ingest pops one beat every second cycle at most and counts beat, channel and
transmit. It checks the order rules of the interface document. It writes two
transmit-buffer words per beat, one a cycle, into the bank of the beat's
channel. The eight sign bits of a beat form one byte of a sign word, which
ingest writes into bank t >> 2 at {t[1:0], r, j >> 2} under the byte mask of
port 0, so no packing register is needed.

1.4 Delay unit
--------------

The delay unit holds two sets of 32 row registers. While one set serves the
current row, the next row's eight words are read on ``delay_table`` port 0
into the other, so neither pass waits at a row change.

For the amplitude pass it forms four pair delays a cycle, one for each channel
read in that cycle.

For the coherence pass it keeps, for each lane, a receive term ``D(|c - r|, y)``
and, for each lane and bank, a transmit term ``D(|c - 4b - s|, y)``. The receive
terms form a shift register across the lanes, because a step of r by one
equals a step of one lane; lane 0 is fed ``D(|c0 - r - 1|, y)``. The transmit
terms also shift by one lane when s steps. Both are loaded in parallel at the
start of a group. The sums of the next step are rounded and saturated into
the next-step registers a step ahead, so the refetch loop only chooses between
holding and advancing them.

1.5 Coherence unit
------------------

The coherence unit runs the window rule of the interface document with a
fixed fetch pipeline of six stages:

.. table::

   =====  ===================  ==========================================================
   Stage  Name                 Work
   =====  ===================  ==========================================================
   0      decision             hits, ``refetch``, next window and step
   1      read                 sign-bank addresses registered at the ports, macro read
   2      capture              read data registered at the macro's pin edge
   3      transport            window carried to the gather crossbar
   4      gather               each lane picks its I and Q sign from each bank's window
   5      count                per-lane I and Q counts add up to 4 signs each
   =====  ===================  ==========================================================

The hit masks and window offsets travel down the pipeline with the read data.

1.6 Refetch decision
--------------------

The decision is the block's critical loop and takes one cycle. A pending
lane hits when its pair delay lies in the window that is addressed in the
same cycle, so the decision never waits for read data. Because each bank's
window starts at the lowest word of a pending lane, a bank's windows within a
step never overlap and only rise. Each bank therefore keeps its pending lanes
as an 8-bit word-occupancy vector: bit k is set when a pending lane's delay
lies in word k. The bank misses when a bit above w + 1 is set, ``refetch`` is
the OR of the four banks' misses, and the next window of a bank that missed is
the lowest such bit. The occupancy vector and first window of the next step
are computed a step ahead from the next-step pair delays.

``refetch`` drives recirculating multiplexers on the pair-delay, occupancy,
window, step and term registers. It never drives a clock-gate enable, because
a gate's enable setup is measured at its early clock pin. A bank that has
no pending lane during a refetch repeats its address and counts nothing.

1.7 Output stage
----------------

At the end of a lane group the counts of its lanes are copied to a holding
register, and the output stage then reads, for each pixel in turn, the two
exponent entries on ``delay_table`` port 1 and the accumulator word on the
accumulator bank's port 1, forms CF and the two products in a pipelined
multiplier, and writes the beat into the image FIFO. The FIFO has 2 ``LANES``
entries. A group starts its first fetch only when a registered credit count
shows room for all of its pixels, so no pixel is ever dropped; with
``m_img_tready`` high the credit never runs out at 8 and 16 lanes. At 32
lanes a group lasts only 64 cycles, a FIFO of 2 ``LANES`` entries cannot hide
the output stage's latency of about 16 cycles, and groups then wait even with
``m_img_tready`` high (266 cycles over the full zone in a bring-up run). The
block is built at 16 lanes, where this does not occur.

The register block answers every AXI4-Lite transfer from registers, so no
port input reaches a port output through logic. A register transfer therefore
takes three ``s_axil_aclk`` cycles and a table transfer six, plus the wait of
the interface document, section 7. The table and register traffic of a frame
allows for this easily.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has three clock domains, listed below.

.. table::

   ===============  ======================  ==============  ===============  =======================
   Clock            Source                  Period (func)   Period (shift)   Relation
   ===============  ======================  ==============  ===============  =======================
   ``core_clk``     input port              12.5 ns         40 ns
   ``cfg_clk``      divided ``core_clk``    25 ns           40 ns            synchronous to core
   ``s_axil_aclk``  forwarded ``cfg_clk``   25 ns           40 ns
   ``acq_clk``      input port              25 ns           40 ns            asynchronous
   ===============  ======================  ==============  ===============  =======================

``cfg_clk`` is the output of the divider's clock gate, whose enable is a
register that toggles every ``core_clk`` cycle. It has no reset. A synchronous
pulse at each edge of the synchronized core reset sets its phase, which can
lengthen a ``cfg_clk`` period by one ``core_clk`` period but never shortens
one, and gives the same phase after every reset. In test mode the
gate's test enable holds it open, so ``cfg_clk`` equals ``core_clk``.

2.2 Resets
----------

Each domain has its own active-low reset. Each pin passes through a
two-stage synchronizer of its own clock, for assertion as well as release, so
that no register of a live domain sees an asynchronous change. The core and
acquisition resets are also synchronized into each other's domain for the
acquisition FIFO, and the core reset into the ``cfg_clk`` domain for the
AXI4-Lite ready signals. ``CTRL``, ``ZONE``, the abort flag and the table
handshake take the synchronized core reset asynchronously. The divider's
enable has no reset, so in four-state simulation ``cfg_clk`` is unknown
until the divider's phase is set at the core reset's release, and a
synchronous reset would leave them unknown after power-up. In silicon the
divider runs through the reset at the phase of its power-up state, which
can move the first AXI4-Lite access by one ``s_axil_aclk`` period, as the
interface document allows. Their release is
timed as a recovery check, because ``cfg_clk`` is a gated copy of
``core_clk``. In four-state simulation ``cfg_clk`` starts only at the core
reset's release, and the held AXI4-Lite flags stay unknown until the
configuration reset has passed its own synchronizer two edges later. A copy of the
configuration reset synchronized on ``core_clk``, which is known before
``cfg_clk`` starts, therefore holds back every table request, so the table
handshake never starts from that unknown state.

The acquisition FIFO empties in two steps. On either reset each half first
stops, lowering ``s_acq_tready`` or popping nothing, and clears its own
pointer and the synchronizer of the other half's pointer a cycle later. The
minimum reset lengths make both halves stop before either pointer clears, so
no half ever samples a pointer that changes by more than one bit. After
release ``s_acq_tready`` waits until the pointer synchronizers have settled.

In test mode each domain's reset comes from its pin through a multiplexer
after the synchronizer, so shifting the synchronizer's flops never resets a
chain.

The read half of the acquisition FIFO counts the cycles of its reset in a
seven-bit shift register rather than a counter, so that its pointer clears
seven cycles into a reset from an unknown power-up state too.

2.3 Clock trees
---------------

The trees are built by the flow's own script, not by the tool's tree
builder, which gave branches 12 levels deep and 10 ns of insertion delay on
this die. A buffer stage of ``clkbuf_16`` at ss costs about 0.30 ns with no
load and 1.2 ns more for each pF, and a clock wire on met3 carries 0.215 pF
per mm, so the tree is planned to spend its delay on few, well-loaded stages.

Each clock pin on the top edge drives a ``clkbuf_16`` beside the pin, and a
trunk of ``clkbuf_16`` buffers, one every 1000 um at most, runs along the top
edge, down the nearest column clear of every macro and across to the centre
of the clock's sinks. For ``core_clk`` that is 1.7 mm and three buffers, about
1.6 ns at ss, and for ``acq_clk`` 2.4 mm and four buffers.

Below the trunk end, and below every clock gate, the sinks are split in
halves along the longer side of their box until each group holds about 16.
Every leaf group therefore lies at the same depth, and its buffer sits at
the centre of its sinks. A leaf whose net would exceed 0.14 pF is halved
again and one over 0.07 pF gets a ``clkbuf_16`` in place of the
``clkbuf_8``, so that the clock-pin slew stays within 150 ps at tt. A level
above the leaves gets buffers when most of its nets would otherwise load a
buffer past 0.35 pF, the same levels on every branch, and a node whose own
net would still exceed that gets one buffer for each half. The branch
delays thus match by structure, and delay buffers pad only what is left.

Clock gates are sinks of the tree above them. A gate whose registers arrive
late moves to the tree buffer, within 1000 um, whose input arrives that much
earlier, and an early leaf or gate then gets up to two ``clkbuf_2`` delay
buffers. The target is the median arrival of the registers on free
branches, and the divider's gate is balanced against that of ``core_clk``.
The 20 SRAM clock pins are taken off the clock net before the tree is built,
and each gets a buffer of its own beside the pin, fed from the net above the
nearest leaf buffer, so that the pin sits at the depth of the registers
around it, its port registers among them.

The targets at ss, with placement parasitics, are given below. Port
registers must lie within 0.5 ns of their mean on ``core_clk`` (macros
present) and within 0.75 ns on ``acq_clk``, which are the specification's
limits.

.. table::

   ============  ==================  ===========  ======================
   Clock         Insertion delay     Skew         Registers
   ============  ==================  ===========  ======================
   ``core_clk``  5.5 ns at most      1.2 ns       7,447 and 20 SRAM pins
   ``cfg_clk``   within 0.3 ns of    0.3 ns       118
                 ``core_clk``
   ``acq_clk``   3.5 ns at most      0.6 ns       556
   ============  ==================  ===========  ======================

``s_axil_aclk`` is removed while the trees are built and returns with the
constraints, which are read again after the trees so that the port delays
count from the registers' mean arrival.

3 Test
======

Every register is a scan flop. There are eight chains, each of one clock
domain: chains 0 to 5 hold ``core_clk`` registers, chain 6 ``cfg_clk``
registers and chain 7 ``acq_clk`` registers. No chain ends on a
synchronizer's first stage. In the ``shift`` mode ``test_mode`` and
``scan_en`` are 1 and every clock runs at 25 MHz.

4 Base RTL and beat trace
=========================

The base RTL is commit ``640ab6641ad80103207a7ae869f551e2119009ed``, the
first complete RTL on which every bench run passed. The cycle of every image
beat of the sustained workload, counted from the first ``core_clk`` rising
edge after ``core_rst_n`` is released, was recorded from that commit by the
bench's trace script into the workload case. The workload run fails on any
beat whose cycle differs, so every later restructuring keeps the base RTL's
output timing exactly.

5 Sizes and margins
===================

5.1 Frame time
--------------

A transmit arrives in 512 beats at one beat per ``acq_clk`` period, which is
1024 ``core_clk`` cycles, and its amplitude pass takes 128 cycles per zone
row, 6144 for the full zone. The coherence pass takes 64 fetch cycles per lane
group, 6144 for the full zone at 16 lanes, plus refetches. The full-zone frame
is therefore

   16 x (1024 + 6144) + 6144 + refetches = 120,832 + refetches cycles

or about 1.51 ms at 80 MHz plus the refetches. The workload case has 925
refetches at 16 lanes, and the bench measures 122,127 cycles from the first
accepted beat to the last image beat, the difference being the fill and
drain latencies of the pipelines.

5.2 Refetch worst case
----------------------

A bank's windows within a step start at the lowest pending word and cover two
words each, and they never overlap, so the eight words of an A-scan need at
most four windows. A step therefore takes at most four fetch cycles, three of
them refetches, and the coherence pass is at most four times its length
without refetches: 24,576 cycles for the full zone. The ``refetch`` case
reaches this bound on every step.

5.3 Pipeline depths
-------------------

The pipeline depths, in ``core_clk`` cycles, are given below.

.. table::

   ============================  ======  ==============================================
   Path                          Cycles  Stages
   ============================  ======  ==============================================
   acquisition FIFO crossing     2       write, two-stage pointer synchronizer
   refetch decision to count     5       read, capture, transport, gather, count
   amplitude read to accumulate  6       delays, pins, capture, select, sums, add
   output stage, per pixel       9       lookups, accumulator read, CF, products, FIFO
   ============================  ======  ==============================================

5.4 Outline
-----------

The core is sized so that standard cells, taps and macros fill 45% of the
L-shaped core at the first synthesis. With 2,845,385 um2 of macros, 328,775 um2
of cells and taps at 1.64% of the row area, the L-shaped core is
7,216,659 um2. An L whose bounding box is W x H with H = W / 1.5 and a notch of
W/2 x H/2 has three quarters of the box's area, so with a core margin of 10 um
the die is 3833.64 x 2556.80 um and the notch 1916.82 x 1278.40 um, on the
site and row grid. The outline is fixed at RTL freeze.

5.5 Macro placement
-------------------

The four sign banks form a 2 x 2 cluster across y = H/2 left of the notch,
each with its port 0 corner toward the centre (R180, MX, MY and R0 from the
lower left). Two banks and the centre arm must fit the half-width of
1916.82 um: 2 x 683.1 + 380 leaves 2 x 75.2 um for the outer channels, which
hold the port 1 capture registers, address drivers and clock taps. The delay
table sits below the cluster, the transmit buffer above the notch and the
three accumulator banks along the top row of the upper band. Every macro keeps
40 um from the core edge and 60 um from its neighbours, its top edge lies
0.8 um above a multiple of 6.9 um, and channels of 100 um or less carry soft
blockages so that the placer leaves them to the port registers and the
router.

5.6 Power grid
--------------

The grid has met1 rails, met4 vertical straps of 4.8 um at a 40.48 um pitch
and met5 horizontal straps of 3.2 um at a 54.4 um pitch, which also cross
every SRAM to reach its met4 supply rails. Power enters only through two
20 um met5 trunks along the top edge. At about 110 mW per rail, the met4
straps carry the lower block's current 2.5 mm down from the trunks; at
0.047 ohm per square they were widened from 3.2 to 4.8 um after the first
analysis read 2.9% of drop. The sign-off check, at 140.5 mW over the
workload with 6 mW for each SRAM, gives 1.71% on ``VDD`` and 1.86% on
``VSS`` (run R01). The
3% limit is the block's own; the chip-level grid above it is outside this
block.

6 RTL freeze
============

The RTL is frozen at commit ``d55b5271a40363140b57f5c8b295a373e8b04c20``,
with the outline below. From this commit on, every RTL change needs a reason
from a report, a review or a failing test, and the zone-width revision is
made as a functional ECO on the routed base database.

.. table::

   ==========================  ==========================================
   Item                        Value
   ==========================  ==========================================
   Bounding box                3833.64 x 2556.80 um (3:2)
   Notch, lower right          1916.82 x 1278.40 um
   Die area                    7,351,388 um2
   Core                        L-shaped, 10 um inside the die, 7,216,659 um2
   Pixel lanes                 16
   ==========================  ==========================================

The last changes before the freeze came from the four-state reset
simulation of the placed netlist, which left ``s_acq_tready``, the AXI4-Lite
ready signals and the image stream's marks unknown after a reset from
power-up. The FIFO's read-side stop count became a shift register, the
engine's registers in the ``cfg_clk`` domain took the core reset
asynchronously, ``m_img_tuser`` and ``m_img_tlast`` got a reset, and no
table request starts while a configuration reset is seen on ``core_clk``.
The beat trace of the base RTL was matched after these changes.

One change followed the freeze, at commit ``fe644ee``, for two faults
that the bench tests ``disabled_cut`` and ``abort_flag`` show, in the
handling of a frame mark while ``CTRL.enable`` is 0 and in
``STATUS.aborted`` (interface document, section 4). The base revision is
laid out again from that commit on the same outline, and the zone-width
ECO is taken on its database.
