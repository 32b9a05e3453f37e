=====================================
E01 Zone-width revision: RTL, model and bench
=====================================

The zone-width revision was written as three patches on the frozen sources
(``eco/rtl.patch``, ``eco/model.patch``, ``eco/bench.patch``), which
``make eco-src`` applies with no fuzz to a copy in ``build/eco/src``. The
base RTL, bench, model and cases are unchanged, so ``make`` still builds the
base database. No layout was made in this run.

The commands, in order::

   make eco-src          # copy rtl/, tb/, model/ and apply the patches
   make eco-model        # model checks of the revision, cases held to the model
   make eco-cases        # regenerates tests/cases/eco_width/ (eco/make_cases.py)
   make eco-bench        # Verilator build and the 12 runs of eco/design.json
   make eco-synth THREADS=4

1 Change
========

The ``ZONE`` register gains the 6-bit width in bits 21:16, and the frame
control copies it on the zone clock gate at the frame mark, beside the first
and last rows. The coherence terms unit drops lanes at or beyond the width
from the occupancy vectors of the next step, which the refetch decision loads
on ``advance``. ``nakusp_refetch_decision`` is not changed, so the width
reaches the loop registers only on the data input of the ``advance`` arm. The
output stage still issues every pixel and moves the raster position on each,
but a pixel of a masked column skips the image FIFO and returns its credit at
once, and ``m_img_tlast`` compares against the last unmasked column.

The first bench run read ``FRAMES`` 16 cycles after the last beat and failed
every narrow frame on ``FRAMES``, ``AMP_CYCLES`` and ``STATUS``. A narrow
frame still runs the fetch cycles of its masked lane groups after its last
beat, so the bench now polls ``FRAMES`` for up to 200 cycles after the last
beat of a narrow frame and prints the delay. The interface document gives
this in its zone-width section.

2 Bench
=======

The ECO bench has 12 runs, the sign-off command's maximum. Four are new:
``widths`` (band at widths 0, 1, 15, 16, 17, 31, 32 and 63, then the
worst-case refetch rows at widths 5 and 20), ``width_switch`` (a width
written during the amplitude passes and another during the image),
``narrow_zone`` (the workload at width 17) and ``cases`` (the steep, extreme
and refetch cases in one run). ``registers`` now expects the width to read
back. ``reset_sweep`` was left out to stay within 12 runs, because the
acquisition FIFO is not changed.

.. table::

   ====================  ======  ==========================================================
   Run                   Time    Result
   ====================  ======  ==========================================================
   ``workload``          1.4 s   1536 of 1536 beats on the base trace, 925 refetches
   ``narrow_zone``       1.5 s   816 beats matched, COH_CYCLES 6168, REFETCHES 24
   ``widths``            2.6 s   10 frames, every beat and figure as the model
   ``width_switch``      1.0 s   3 frames, each at the width of its start
   ``registers``         1.2 s   pass
   ``malformed``         1.5 s   pass
   ``backpressure``      1.4 s   pass
   ``reset_core``        3.5 s   pass
   ``reset_acq``         2.1 s   pass
   ``reset_cfg``         1.0 s   pass
   ``reset_all``         0.8 s   pass
   ``cases``             1.1 s   pass
   ====================  ======  ==========================================================

The last lines of ``make eco-bench``::

   FIGURE narrow_coherence_cycles 6168
   FIGURE narrow_coherence_refetches 24
   FIGURE narrow_frame_cycles 121196
   eco-bench: 12 passed, 0 failed, 19.1 s of simulation in 6 s

The Verilator build takes 178 s. The refetch counts of the RTL equal the
model's at every width, as listed below for 16 lanes.

.. table::

   ==================  =====  =========  ==========  =========================
   Case                Width  Beats      REFETCHES   FRAMES after last beat
   ==================  =====  =========  ==========  =========================
   band                0      96         29          within 16 cycles
   band                1      3          0           97 cycles
   band                15     45         0           73 cycles
   band                16     48         0           67 cycles
   band                17     51         0           37 cycles
   band                31     93         7           8 cycles
   band                32     96         29          within 16 cycles
   band                63     96         29          within 16 cycles
   refetch             5      20         716         91 cycles
   refetch             20     80         1394        31 cycles
   workload            0      1536       925         within 16 cycles
   workload            17     816        24          37 cycles
   ==================  =====  =========  ==========  =========================

The workload frame at width 17 takes 121,196 cycles from its first accepted
beat to its last beat, against 122,127 at width 0. The 901 refetches of the
masked columns go, and the last beat is column 16 of the last row rather
than column 31.

3 Checks seen to fail
=====================

With ``ECO_BENCH_RTL=rtl`` the ECO bench runs on the frozen RTL. Four of the
12 runs fail and the other eight pass, which shows that the revision keeps
the base behaviour at width 0 and that the new runs tell the revisions
apart::

   FAIL test=narrow_zone 1.5 s
   FAIL test=registers 1.1 s
   FAIL test=width_switch 0.9 s
   FAIL test=widths 2.5 s
   ERROR 8006.2 ns: ZONE after a write of ones: 0x00c reads 0x00003f3f, expected 0x003f3f3f
   ERROR 656268.8 ns: image beat 0 (row 0, column 0 of the zone): got tuser 1 tlast 0 tdata 00090000, expected tuser 1 tlast 1 tdata 00090000
   eco-bench: 8 passed, 4 failed, 20.8 s of simulation in 8 s

With the patched model's column count made one too large (width + 1),
``make eco-model`` failed: ``test_zone_width`` failed (12 of 13 checks pass)
and ``eco/make_cases.py --check`` found 12 case files different from the
model. Both pass again on the model as patched.

4 Synthesis
===========

``make eco-synth THREADS=4`` ran with the settings of ``flow/config.mk`` on
the patched sources, and the frozen RTL was synthesized the same way for the
comparison below. Yosys runs on one thread, so the thread count sets only
the OpenROAD steps.

.. table::

   ========================  ==============  ==============
   Figure                    Base            ECO revision
   ========================  ==============  ==============
   cells                     37,646          38,278
   flip-flops                8,121           8,133
   clock gates               62              62
   cell area                 328,232 um2     331,474 um2
   ========================  ==============  ==============

The 12 new flip-flops are the width field (6 ``dfrtp`` on ``cfg_clk``, with
the reset of the other ``ZONE`` fields) and its copy (6 ``dfxtp`` on the zone
clock gate). The difference of 632 cells is mostly ABC mapping the whole
design afresh and is not the size of the ECO. Counted from the added logic
alone, the ECO needs about 12 cells for the field's write and read, 41 for
the lane mask, 35 for the output stage and the credit, and the gating of 64
lane and bank inputs of the occupancy vectors. In the base netlist each word
bit of a pair delay drives two to eight decode cells and an inverter, with no
single node per lane and bank, so that gating takes two or three cells at
each input, about 130 to 190. The estimate of about 230 to 290 cells is close
to the specification's limit of 300, and the occupancy gating is the part to
plan first in the ECO script.

In a static timing run on the two unbuffered netlists (ss corner, ideal
clocks) the worst path from loop register to loop register has the same
form in both, through the miss OR, the ``advance`` select and its buffer of
905 loads, with 12 cells in the base and 14 in the ECO netlist from the
different ABC mapping. The worst path from the width copy ends on an
``above`` register through the ``advance`` arm with 5.70 ns of slack.

5 Not checked
=============

The gate-level simulation, coverage and mutants were not run on the
revision, and neither was the sign-off command with ``eco/design.json``,
which needs the revision's own sign-off configuration. The base bench's
``registers`` run fails on the ECO RTL by design, because the width reads
back. The cell count of the ECO is an estimate until the ECO script places
it on the routed database.
