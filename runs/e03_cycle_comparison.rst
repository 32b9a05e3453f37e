=====================================
E03 Beat cycles of both revisions
=====================================

The zone-width revision must behave cycle for cycle as the base revision at
width 0 (Nakusp-TFM Interface, section 9). Run E03 holds the cycle of every
image beat of the sustained workload against the base RTL's beat trace, on
the RTL of both revisions and on gate-level netlists, and reports a narrow
frame at width 17 against the base beats of the same pixels. The figures
were taken at commit ``56e6238`` with the patched sources of
``make eco-src``.

The commands, in order::

   make eco-src
   make cycle-compare                                     # RTL rows alone
   make cycle-compare NETLIST=build/r01/netlist/nakusp_tfm.v \
                      ECO_NETLIST=build/eco/synth/1_synth.v

``make cycle-compare`` runs ``scripts/compare_cycles.sh``, which writes the
table to ``build/cycles/compare.txt`` and prints it. It fails when a width-0
row has a beat off the trace, when a bench run fails, and when a run can't
be made (a missing netlist, a failed build, a time-out).

1 Method
========

Each bench is built with Verilator and the options of the trace script, so
cycle 0 is the first ``core_clk`` edge after the power-on reset release, as
in the trace. A wrapper top (``tests/cases/cycles/beat_cycles_tb.sv``)
instantiates the unchanged bench and lists its beat cycles when the run
finishes. The base bench runs ``+test=workload`` and the ECO bench runs
``+test=workload`` at width 0 and ``+test=narrow_zone`` at width 17. Both
benches still check every beat's data, the pass figures and ``FRAMES``
against the model, and ``+print_beats`` leaves the beat timing to the
comparison.

Beat i of a frame of width W is pixel (i / W, i mod W), and is compared with
base beat 32 (i / W) + (i mod W). A width-0 row passes when all 1536 beats
fall on the trace's cycle. A narrow row passes when the bench passes and
exactly 17 x 48 = 816 beats come, and its offsets are reported.

A netlist run uses the kit's cell models and the SRAM model of the bench,
with the bench's ties on ``scan_in``, ``scan_en`` and ``test_mode``. The
routed netlist of R01 has the same ports as the RTL, scan included. Each
netlist runs from a start of zeros and from random starts 2, 3 and 4
(``+verilator+rand+reset+2``), which fill every register, SRAM word and
bench variable.

2 Results
=========

The table below gives every run of the second command. The netlists are
the routed netlist of R01 and the synthesized netlist of the ECO revision
from E01, since no routed ECO netlist exists yet. Offsets are beat cycle
minus base cycle, and the base refetch count is 925.

.. table::

   ==============  ========  =====  ===================  =====  ========  ==========  =========  ===================  =========  =======
   Run             Revision  Width  Source               Beats  On base   First beat  Last beat  Offset first / last  Refetches  Verdict
                                                                cycle                            / mean
   ==============  ========  =====  ===================  =====  ========  ==========  =========  ===================  =========  =======
   base_rtl_w0     base      0      RTL                  1536   1536      121265      128300     0 / 0 / 0            925        pass
   eco_rtl_w0      ECO       0      RTL                  1536   1536      121265      128300     0 / 0 / 0            925        pass
   eco_rtl_w17     ECO       17     RTL                  816    16        121265      127369     0 / -901 / -746.77   24         pass
   base_net_w0     base      0      R01 routed, zeros    1536   1536      121265      128300     0 / 0 / 0            925        pass
   base_net_w0_s2  base      0      R01 routed, start 2  1536   1536      121265      128300     0 / 0 / 0            925        pass
   base_net_w0_s3  base      0      R01 routed, start 3  1536   1536      121265      128300     0 / 0 / 0            925        pass
   base_net_w0_s4  base      0      R01 routed, start 4  1536   1536      121265      128300     0 / 0 / 0            925        pass
   eco_net_w0      ECO       0      synthesized, zeros   1536   1536      121265      128300     0 / 0 / 0            925        pass
   eco_net_w17     ECO       17     synthesized, zeros   816    16        121265      127369     0 / -901 / -746.77   24         pass
   eco_net_w0_s2   ECO       0      synthesized, st. 2   1536   1536      121265      128300     0 / 0 / 0            925        pass
   eco_net_w17_s2  ECO       17     synthesized, st. 2   816    16        121265      127369     0 / -901 / -746.77   24         pass
   eco_net_w0_s3   ECO       0      synthesized, st. 3   1536   1536      121265      128300     0 / 0 / 0            925        pass
   eco_net_w17_s3  ECO       17     synthesized, st. 3   816    16        121265      127369     0 / -901 / -746.77   24         pass
   eco_net_w0_s4   ECO       0      synthesized, st. 4   1536   1536      121265      128300     0 / 0 / 0            925        pass
   eco_net_w17_s4  ECO       17     synthesized, st. 4   816    16        121265      127369     0 / -901 / -746.77   24         pass
   ==============  ========  =====  ===================  =====  ========  ==========  =========  ===================  =========  =======

The last line was ``cycle-compare: 15 passed, 0 failed``. At width 17 the
16 beats of row 0, columns 0 to 15, fall on the base cycle. Column 16 of
row 0 comes 64 cycles early, each later row starts earlier by the refetches
that the masked lanes no longer take, and the last beat comes 901 cycles
early, which equals 925 - 24 refetches. No narrow beat comes later than the
base beat of its pixel.

The RTL benches built in 120 s (base) and 169 s (ECO), the netlist benches
in 198 s (R01 routed) and 188 s (ECO synthesized), each at 4 jobs. An RTL
run takes 1 to 2 s, a routed-netlist run 21 to 22 s and a run on the
synthesized netlist 3 to 4 s. With the benches built, the second command
took 118 s.

3 Netlist primitives
====================

The first netlist build took the kit's flip-flop and latch primitives as
they are. The bench then failed on the R01 netlist from the zero start and
from random start 2, the two starts that were run, with the same first
error::

   ERROR 1516743.8 ns: image beat 0 (row 0, column 0 of the zone): got tuser 1 tlast 0 tdata 00040002, expected tuser 1 tlast 0 tdata fffdfffe

None of the 1536 beats fell on its base cycle. The first came 50 cycles
and the last 200 cycles late (177.7 on average), and ``REFETCHES`` read
1125 against 925.

Verilator turns the sequential primitive tables into blocking updates, so
a flip-flop can take a neighbour's new value on the same edge. A build with
``UNIT_DELAY=#1`` gave the same result, because the delay on a primitive
instance is ignored. The netlist builds now define the include guards of
``udp_dff$P``, ``udp_dff$PR``, ``udp_dff$PS`` and ``udp_dlatch$P`` and take
modules of the same names with nonblocking updates from
``tests/cases/cycles/sequential_primitives.v``. The RTL builds keep the
kit's primitives, as the trace script does.

4 Checks seen to fail
=====================

A copy of the trace with beat 700 one cycle later
(``build/cycles/broken_beat_cycles.hex``) was given through ``BASE_TRACE``.
Both width-0 rows failed and the command exited with an error::

   base_rtl_w0  base      0      RTL     1536   1535           121265      128300     +0 / +0 / -0.00             -1 to +0      925 (925)         FAIL: 1 of 1536 off the trace
   eco_rtl_w0   eco       0      RTL     1536   1535           121265      128300     +0 / +0 / -0.00             -1 to +0      925 (925)         FAIL: 1 of 1536 off the trace
   eco_rtl_w17  eco       17     RTL     816    16             121265      127369     +0 / -901 / -746.77         -901 to +0    24 (925)          pass
   cycle-compare: 1 passed, 2 failed

The width-17 row passed there, since beat 700 is column 28 of row 21,
which that width masks.

With ``ECO_NETLIST=build/nakusp_tfm_eco/netlist/nakusp_tfm.v``, which does
not exist yet, both ECO netlist rows read ``not run: no netlist`` and the
command failed with ``cycle-compare: 3 passed, 2 failed``.

5 Not checked
=============

The routed netlist of the ECO revision does not exist, so the ECO rows on a
netlist are from its synthesized netlist, without scan, clock trees or
repair buffers. ``ECO_NETLIST`` takes the routed netlist when the ECO
layout writes one. Every netlist run is a zero-delay simulation, and the
start of all ones and the sign-off command's gate simulation were not run.
Only width 17 was run on a narrow frame.
