=====================================
Nakusp-TFM Interface
=====================================

Nakusp-TFM forms a 32 x 48 pixel image from one full-matrix capture of a
16-element array. It takes the capture on a 64-bit AXI4-Stream, returns the
image on a 32-bit AXI4-Stream and is set up through a 32-bit AXI4-Lite port.
This document gives everything that is seen at the ports and registers, and is
complete enough to verify the block from.

1 Ports
=======

The ports are grouped by interface in the table below. Directions are seen
from the block.

.. table::

   ==================  =====  =====  ===============  =========================================
   Port                Dir    Width  Clock            Function
   ==================  =====  =====  ===============  =========================================
   ``core_clk``        in     1                       core clock, 80 MHz
   ``core_rst_n``      in     1      async            core reset, active low
   ``acq_clk``         in     1                       acquisition clock, 40 MHz
   ``acq_rst_n``       in     1      async            acquisition reset, active low
   ``cfg_rst_n``       in     1      async            configuration reset, active low
   ``s_axil_aclk``     out    1                       AXI4-Lite clock, ``core_clk`` / 2
   ``s_acq_tdata``     in     64     ``acq_clk``      four samples of one channel
   ``s_acq_tuser``     in     2      ``acq_clk``      bit 0 first beat of a transmit, bit 1 first beat of a frame
   ``s_acq_tlast``     in     1      ``acq_clk``      last beat of a transmit
   ``s_acq_tvalid``    in     1      ``acq_clk``
   ``s_acq_tready``    out    1      ``acq_clk``
   ``m_img_tdata``     out    32     ``core_clk``     one pixel
   ``m_img_tuser``     out    1      ``core_clk``     first beat of a frame
   ``m_img_tlast``     out    1      ``core_clk``     last beat of a row
   ``m_img_tvalid``    out    1      ``core_clk``
   ``m_img_tready``    in     1      ``core_clk``
   ``s_axil_awaddr``   in     12     ``s_axil_aclk``
   ``s_axil_awvalid``  in     1      ``s_axil_aclk``
   ``s_axil_awready``  out    1      ``s_axil_aclk``
   ``s_axil_wdata``    in     32     ``s_axil_aclk``
   ``s_axil_wstrb``    in     4      ``s_axil_aclk``
   ``s_axil_wvalid``   in     1      ``s_axil_aclk``
   ``s_axil_wready``   out    1      ``s_axil_aclk``
   ``s_axil_bresp``    out    2      ``s_axil_aclk``
   ``s_axil_bvalid``   out    1      ``s_axil_aclk``
   ``s_axil_bready``   in     1      ``s_axil_aclk``
   ``s_axil_araddr``   in     12     ``s_axil_aclk``
   ``s_axil_arvalid``  in     1      ``s_axil_aclk``
   ``s_axil_arready``  out    1      ``s_axil_aclk``
   ``s_axil_rdata``    out    32     ``s_axil_aclk``
   ``s_axil_rresp``    out    2      ``s_axil_aclk``
   ``s_axil_rvalid``   out    1      ``s_axil_aclk``
   ``s_axil_rready``   in     1      ``s_axil_aclk``
   ``scan_in``         in     8      test clocks      scan chain inputs
   ``scan_out``        out    8      test clocks      scan chain outputs
   ``scan_en``         in     1      test clocks      scan shift enable
   ``test_mode``       in     1      static           test mode
   ==================  =====  =====  ===============  =========================================

In functional use ``test_mode`` and ``scan_en`` are held at 0. ``scan_out`` is
0 in functional use only after scan insertion has connected it; in the RTL it
is tied to 0.

The AXI4-Lite port is timed against ``s_axil_aclk`` at its pin. It is
``core_clk`` divided by two inside the block, high for 6.25 ns, one
``core_clk`` high phase, and low for 18.75 ns. The AXI4-Lite master must be
clocked by it. The master's ``s_axil_aclk`` is the only clock of that
interface; there is no ``s_axil_aresetn`` pin, and ``cfg_rst_n`` takes its
place.

2 Stream formats
================

2.1 Acquisition stream
----------------------

A frame is 16 transmits. Each transmit carries 16 channels of 128 complex
samples in 512 beats, channel 0 first, 32 beats per channel. The fields of a
beat are given below.

.. table::

   ============================  ======================================================
   Field                         Content
   ============================  ======================================================
   ``tdata[16k+7:16k]``          I of sample 4j + k of the channel, two's complement (k = 0..3)
   ``tdata[16k+15:16k+8]``       Q of sample 4j + k, two's complement
   ``tuser[0]``                  1 on beat 0 of every transmit
   ``tuser[1]``                  1 on beat 0 of transmit 0 (with ``tuser[0]``)
   ``tlast``                     1 on beat 511 of every transmit
   ============================  ======================================================

Here j is the beat number within the channel (0 to 31). A sample counts as
negative when its sign bit is 1, so a sample of 0 is positive.

2.2 Image stream
----------------

The image is sent in raster order, row by row from the zone's first row, and
columns 0 to 31 within a row. Each beat carries one pixel.

.. table::

   ==================  ===========================================================
   Field               Content
   ==================  ===========================================================
   ``tdata[15:0]``     I amplitude times coherence factor, two's complement
   ``tdata[31:16]``    Q amplitude times coherence factor, two's complement
   ``tuser``           1 on the first beat of the image
   ``tlast``           1 on column 31 of every row
   ==================  ===========================================================

``m_img_tvalid`` stays high once raised until the beat is taken, and the beat
does not change meanwhile. A core reset is the only exception (section 6).
``m_img_tuser`` and ``m_img_tlast`` are low from at most 3 ``core_clk`` edges
after ``core_rst_n`` falls until the first beat after its release.

3 Image computation
===================

3.1 Geometry and delays
-----------------------

Column c (0 to 31) lies over lateral position c and element e over position
e, both in element pitches. The delay table gives the one-way delay
D(o, y) in half-sample units (0 to 255) for lateral offset o = 0..31 and row
y = 0..47. The pair delay of transmit t, receive r and pixel (c, y) is, in
samples::

   p(t, r, c, y) = min(127, (D(|c - t|, y) + D(|c - r|, y) + 1) >> 1)

3.2 Amplitude
-------------

The amplitude of a pixel is the complex sum, over all 256 pairs, of the sample
of receive channel r during transmit t at sample index p(t, r, c, y)::

   A(c, y) = sum over t, r of x(t, r, p(t, r, c, y))

I and Q are summed separately as 16-bit two's complement numbers. The sum
cannot overflow, since 256 samples of -128 give exactly -32768.

3.3 Coherence factor
--------------------

nI(c, y) is the number of the same 256 samples whose I part is negative, and
nQ the number whose Q part is negative. The exponent table E holds 129
unsigned bytes, where a byte e stands for e / 256. The coherence factor is the
16-bit product::

   CF = E[|nI - 128|] * E[|nQ - 128|]

so that index 128 stands for full sign agreement and index 0 for none. Each
output component is rounded half up and shifted arithmetically::

   out = (A * CF + 32768) >>> 16

with A the signed 16-bit I or Q amplitude. The result always fits 16 bits.

3.4 Window fetch and refetch count
----------------------------------

The coherence pass reads every sign in 32-sample windows, and its length
depends on the delays. This rule is part of the interface because the
``COH_CYCLES`` and ``REFETCHES`` registers report it.

The zone's pixels are handled in lane groups of ``LANES`` adjacent columns of
one row, starting at columns 0, ``LANES``, 2 ``LANES`` and so on, rows in zone
order. Each group takes 64 steps. Step k (0 to 63) handles s = k >> 4 and
r = k & 15, and in step k sign bank b (0 to 3) serves the pair of transmit
t = 4b + s and receive r for every lane.

For each bank, the lanes of a step are pending at first. In each fetch cycle a
bank with pending lanes reads the window of words w and w + 1 of its A-scan,
where w is the lowest value of p >> 4 among its pending lanes. Every pending
lane whose p >> 4 is w or w + 1 is counted and stops pending. If any bank still
has a pending lane the step takes another fetch cycle (a refetch); otherwise
the next cycle fetches the next step. The number of fetch cycles of a step is
therefore the largest number of windows that any bank needs.

The coherence pass of a zone of R rows takes exactly
R x (32 / ``LANES``) x 64 + refetches fetch cycles, counted from the first
sign-bank fetch to the last. At 8 and 16 lanes, with ``m_img_tready`` held
high, it has no other cycle. A group whose pixels would not fit in the image
FIFO waits before its first fetch, and those waiting cycles are counted in
``COH_CYCLES`` but not in ``REFETCHES``.

3.5 Amplitude pass
------------------

After each transmit the amplitude unit adds that transmit's 16 delayed samples
into every pixel of the zone, taking 4 cycles per pixel: 128 R cycles for R
rows, 6144 for the full zone, from its first transmit-buffer read to its last.

4 Frame sequence
================

The engine is idle after a core reset, and starts a frame on a beat with
``tuser[1]`` set while ``CTRL.enable`` is 1. It copies the ``ZONE`` register
when it takes that beat from the acquisition FIFO and uses the copy for the
whole frame, so a ``ZONE`` write during a frame takes effect at the next
frame.

For each transmit the 512 beats are stored. The acquisition FIFO then takes
up to 8 beats of the next transmit, and ``s_acq_tready`` stays low until the
amplitude pass has ended. After transmit 15 the coherence pass runs and the
image is sent. With ``m_img_tready`` high the first image beat is offered at
most 128 N + G + 80 ``core_clk`` cycles after the last beat of transmit 15 is
accepted, N being the zone's rows and G the first lane group's fetch cycles
(section 3.4). Beats of the next frame wait in the acquisition FIFO, which
takes up to 8 of them, and ``s_acq_tready`` then stays low until the last
beat of the image has been taken. ``FRAMES``, ``STATUS.busy`` and the pass
figures then change within 4 ``core_clk`` cycles (section 9.2 for a narrow
frame).

A beat is out of order when its ``tuser[0]`` is not 1 on beat 0 of a
transmit, or is 1 elsewhere; when ``tuser[1]`` is 1 on any beat other than
beat 0 of transmit 0, or 0 there; or when ``tlast`` is not 1 exactly on beat
511. An out-of-order beat aborts the frame: it counts in ``ABORTS``, sets
``STATUS.aborted``, and the frame gives no image. Beats are then dropped until
one with ``tuser[1]`` set, which starts a new frame if it is a valid first
beat (``tuser`` 3, ``tlast`` 0), and the aborting beat itself starts one on
the same terms. A beat with ``tuser[1]`` that is not a valid first beat starts
no frame and counts one abort of its own, so inside a frame it counts two.
With ``CTRL.enable`` at 0, a beat with ``tuser[1]`` that arrives inside a
frame aborts the frame and waits in the acquisition FIFO until
``CTRL.enable`` is set, when it starts its frame or counts its own abort.
While the engine is idle, beats without ``tuser[1]`` are dropped without
counting.

Once the last beat of transmit 15 has been stored, nothing aborts the frame
but a core reset: the remaining passes finish and the whole image is sent.

With ``CTRL.enable`` at 0 the engine finishes a frame in progress and then
starts no new one. Beats then wait in the FIFO.

5 Registers
===========

5.1 Map
-------

The AXI4-Lite port decodes 12 address bits. Bits 1:0 of an address are
ignored. Every access gets an OKAY response except those in section 6.3. The
register map is given below; an address not listed reads 0 and ignores
writes.

.. table::

   ==============  ==============  ======  ====================================================
   Address         Name            Access  Content
   ==============  ==============  ======  ====================================================
   0x000           ``ID``          RO      [7:0] ``LANES``, [15:8] revision (0), [31:16] 0x4E54
   0x004           ``CTRL``        RW      [0] enable, reset value 0
   0x008           ``STATUS``      RO/W1C  [0] busy, [1] aborted (write 1 to clear)
   0x00C           ``ZONE``        RW      [5:0] first row, [13:8] row count, [21:16] reserved
   0x010           ``FRAMES``      RO      frames completed since the core reset, modulo 2^32
   0x014           ``ABORTS``      RO      aborts since the core reset (section 4), modulo 2^32
   0x018           ``AMP_CYCLES``  RO      longest amplitude pass of the last completed frame
   0x01C           ``COH_CYCLES``  RO      coherence pass of the last completed frame
   0x020           ``REFETCHES``   RO      refetches of the last completed frame
   0x800 to 0xFFC  table           RW      delay-table words 0 to 511, word = address[10:2]
   ==============  ==============  ======  ====================================================

A register access is answered on the second ``s_axil_aclk`` edge after its
acceptance, a table access on the fifth, plus the wait of section 7.

Register writes take the whole word and ignore ``s_axil_wstrb``; table writes
use it as a byte mask. Fields that are not listed read 0 and ignore writes.
``STATUS.busy`` is 1 from the first beat of a frame until the frame completes
or aborts. The three pass figures are 0 until the first frame completes.

``ZONE`` resets to first row 0 and row count 48. The frame uses first row
F = min(first, 47) and row count N = min(max(count, 1), 48 - F), so every
frame has at least one row. Bits 21:16 are reserved and read 0 in this
revision. The zone-width revision gives them a meaning (section 9).

5.2 Table layout
----------------

The delay table and the exponent table share the 512-word table. Their
layout is given below.

.. table::

   ============  ========================================================
   Word          Content
   ============  ========================================================
   0 to 383      D(o, y) for row y = word >> 3 and o = 4 (word & 7) + byte lane
   384 to 416    E[i] for i = 4 (word - 384) + byte lane, i = 0..128
   417 to 511    not used by the engine, readable and writable
   ============  ========================================================

Byte lane n of a word is bits 8n+7:8n. Table contents are not initialized by
any reset and survive every reset.

6 Resets
========

6.1 Effect of each reset
------------------------

Each reset pin is synchronized to its own clock for both assertion and
release, so every register changes on a clock edge. Clocks must run during a
reset. ``acq_clk`` may stop between beats at other times. The effect of each
reset alone is given below.

.. table::

   ==============  =================  ================================================================
   Reset           Minimum length     Effect
   ==============  =================  ================================================================
   ``core_rst_n``  16 ``core_clk``    engine, ingest, output stage, image FIFO, ``CTRL``, ``ZONE`` and
                   and 8 ``acq_clk``  counters to reset values; acquisition FIFO emptied;
                                      ``m_img_tvalid`` low; AXI4-Lite port accepts nothing
   ``acq_rst_n``   8 ``acq_clk``      acquisition FIFO emptied; a frame before the end of its
                                      transmit 15 is aborted without counting in ``ABORTS`` or
                                      setting ``STATUS.aborted``
   ``cfg_rst_n``   4 ``s_axil_aclk``  AXI4-Lite transfer in progress abandoned; registers, engine and
                                      tables unchanged
   ==============  =================  ================================================================

``s_axil_aclk`` keeps running through every reset. A core reset may lengthen
one of its periods by one ``core_clk`` period at its start and one at its
release, and never shortens one. From the fifth ``core_clk`` rising edge after
``core_rst_n`` is released, ``s_axil_aclk`` rises on every second edge (the
fifth, seventh and so on), so its phase after every core reset is the same.

6.2 Ready signals during and after reset
----------------------------------------

No port accepts a transfer while the logic behind it is in reset.

- ``s_acq_tready`` is low from at most 3 ``acq_clk`` edges after either
  ``core_rst_n`` or ``acq_rst_n`` falls, until both have been released and
  8 ``acq_clk`` edges have passed. It changes only on ``acq_clk`` edges.
- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low from
  at most 3 ``s_axil_aclk`` edges after either ``cfg_rst_n`` or
  ``core_rst_n`` falls, until both have been released for 4 ``s_axil_aclk``
  edges. ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from at most 3
  ``s_axil_aclk`` edges after ``cfg_rst_n`` falls until its release.
- ``m_img_tvalid`` is low from at most 3 ``core_clk`` edges after
  ``core_rst_n`` falls.

A transfer offered in the first cycle after these times is accepted
normally.

6.3 Transfers cut by a reset
----------------------------

A table access accepted before a core reset and not finished when it
arrives gets a SLVERR response; a read returns 0, and a write changes no
word or the whole addressed word. A configuration reset drops the response of
a transfer in progress; its table write, if any, is done whole or not at all.
An acquisition beat accepted before ``s_acq_tready`` falls in a reset is
lost with the FIFO.

7 Requests on one resource
==========================

The cases where requests meet on one address or resource, and their outcome,
are listed below.

.. table::

   ===================================================  =================================================
   Case                                                 Outcome
   ===================================================  =================================================
   read and write accepted on the same edge             the read is served first, whichever was offered
                                                        first
   transfers accepted on different edges                served in the order of acceptance, so a read
                                                        sees every write accepted before it
   AXI4-Lite write address before its data, or after    both orders are accepted
   table access while the engine reads the table        the engine reads first; the access waits at
                                                        most 16 ``core_clk`` cycles
   table write during a frame                           the frame uses old or new values of that word,
                                                        and which is not specified; write tables
                                                        between frames
   ``ZONE`` write during a frame                        takes effect at the next frame
   ``CTRL.enable`` cleared during a frame               the frame completes
   ``STATUS`` write of 1 to bit 1 as an abort occurs    the flag stays set
   ``m_img_tready`` low for any time                    no pixel is lost; the coherence pass waits
                                                        before a lane group that would not fit
   ===================================================  =================================================

A write is accepted once both its address and its data have been accepted.

8 Test mode
===========

With ``test_mode`` at 1, ``s_axil_aclk`` and the AXI4-Lite clock equal
``core_clk``, each reset comes straight from its pin, and ``scan_en``
enables every clock gate and shifts the eight scan chains. Each chain holds
registers of one clock domain only. The chains are listed in the
specification, section on test.

9 Zone-width revision
=====================

The zone-width revision masks the columns of the zone from a programmed
width on. It is made as a functional ECO of the base revision and has the
same ports, clocks and register map. Sections 1 to 8 hold for it except where
this section says otherwise. At the reset width of 0 its ports behave as
those of the base revision, cycle for cycle.

9.1 Register field
------------------

The revision adds one field to ``ZONE``, as listed below. The field resets
to 0 with the core reset, like the other ``ZONE`` fields, and reads back as
written. ``ID`` is the same in both revisions, so software that needs to
know the revision writes a width and reads it back.

.. table::

   ===============  ==========  =====  ======================================
   Bits             Field       Reset  Content
   ===============  ==========  =====  ======================================
   [5:0]            first row   0      as in section 5.1
   [13:8]           row count   48     as in section 5.1
   [21:16]          width       0      image columns, W in the table below
   ===============  ==========  =====  ======================================

The width W selects the columns of the image as follows.

.. table::

   ============  ===============  ============  =========================
   W             Columns sent     Beats a row   Beats a frame of N rows
   ============  ===============  ============  =========================
   0             0 to 31          32            32 N
   1 to 31       0 to W - 1       W             W N
   32 to 63      0 to 31          32            32 N
   ============  ===============  ============  =========================

9.2 Frame with a width
----------------------

The width is copied with the other ``ZONE`` fields on the beat that starts
a frame, and the copy holds for the whole frame. A width written during a
frame therefore takes effect at the next frame.

The image is sent in raster order over the columns sent. ``m_img_tlast`` is 1
on the last of them in every row (column W - 1, or 31 at the full width), and
``m_img_tuser`` is 1 on the first beat of the frame, column 0 of the zone's
first row.

The amplitude pass covers all 32 columns and is unchanged. In the coherence
pass a lane whose column is W or more adds nothing to any bank's window, so
it never causes a refetch. The window rule
of section 3.4 applies to the other lanes unchanged, and a step in which no
lane of any bank is pending takes one fetch cycle. A zone of R rows still
takes R x (32 / ``LANES``) x 64 fetch cycles plus the refetches of its
unmasked lanes, and ``COH_CYCLES`` and ``REFETCHES`` report these.

A lane group whose columns all lie at W or beyond (at 16 lanes, columns 16
to 31 for W from 1 to 16) still runs its 64 fetch cycles, never refetches,
takes and returns its image FIFO entries, and sends no beat.

The frame ends as in section 4, when the coherence pass has ended and the
last beat has been taken. Beats of masked columns are not waited for, but
the fetch cycles of masked lanes are, so ``FRAMES``, ``STATUS.busy`` and the
pass figures can change up to one lane group's pass and output after the
last beat of a narrow frame.

9.3 Width changes and extremes
------------------------------

The cases below follow from the copy at the frame's start and from the
frame's end being set by the passes rather than by a count of beats.

.. table::

   ===================================================  =================================================
   Case                                                 Outcome
   ===================================================  =================================================
   width written during a frame                         the frame keeps the width of its start, and no
                                                        lane of it is left short of pairs
   width 0, or 32 to 63                                 full zone, the base revision's image and timing
   width 1                                              one beat a row, each with ``m_img_tlast`` and
                                                        the first also with ``m_img_tuser``
   width written with the other ``ZONE`` fields         one write sets all three, each copied at the
                                                        next frame's start
   ===================================================  =================================================
