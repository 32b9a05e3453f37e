==========================================
E23 to E31 ECO guides, sizing and diodes
==========================================

E23 to E31 run the ECO stage on the base's final database (R16's DEF, as
rebuilt in R18) with make's environment, each from a copy of the stage's
scripts in its own build folder, at the thread counts named below. They
were judged by ``signoff run signoff/nakusp_tfm_eco.toml -D
layout=build/eco_eNN --only slack,electrical,antenna -j 4``, which is no
sign-off. The figures are sign-off's, in functional mode at ss.

1 Cause
=======

In R19 a base net that a lane multiplexer cut came back from the ECO's
route about eight times as long as in the base, although its pins hardly
moved:

.. table::

   ===============  ===============================  ========  ========
   Net              Pins                             Base      R19
   ===============  ===============================  ========  ========
   ``net20482``     buf_6 at y 1,738, mux at 1,381   447 um    3,984 um
   ``net32639``     buf_8, mux and 11 diodes         515 um    3,937 um
   ``_00565_``      nand2_8, mux and 5 diodes        486 um    3,833 um
   ``eco_net_28``   lane 10's select, 13 pins        (new)     4,941 um
   ===============  ===============================  ========  ========

The incremental global route gave ``net20482`` guides over x 821 to 1,918
um and y 1,255 to 2,042 um. The global router counts the channels between
the sign banks as full, and sends every net that it routes again round the
banks, though the detailed router would find the net's own track free again
once its wires are gone. 316 of the 383 nets over the slew limit in R19
were such base nets.

2 Trials
========

.. table::

   ====  =====================================================  ======  =========  =====  ===  =======
   Run   Change                                                 Setup   Endpoints  Slew   Cap  Antenna
   ====  =====================================================  ======  =========  =====  ===  =======
   R19   release 1.1                                            -8.60   219        801    59   70
   E23   every signal net with a pin within 20 um of a new      -8.85   230        777    60   81
         cell routed again too (8,087 nets)
   E25   box guides for the 466 nets whose pins' box holds no   -4.17   104        690    42   27
         macro; one diode at each gate that one diode mends
   E26   E25, and the base's guides for 22 more                 -4.01   101        567    33   10
   E29   E26, a buf_12 on each lane select, new cells sized up  -1.43   41         490    10   6
         for slew on the placement estimate
   ====  =====================================================  ======  =========  =====  ===  =======

E23 (7 threads) routed clean, but the patched nets' guides were unchanged,
since the channels stay full of nets that pass through them. E24, with a
reach of 50 um (15,794 nets), was stopped in its antenna round.

E25 (8 threads) gave a net whose pins' box holds no macro that box as its
guide on met1 to met4. ``net20482`` came back at 384 um. A box over a macro
had given shorts with it (E13), so the nets across the banks kept their
detours. E26 (7 threads) gave a base net whose box holds a macro its guides
from the base's database, with a box from each pin outside them to the
nearest guide (22 nets). Both routed clean.

The kit's antenna repair, on E25's routed database, read 72 violations on
the global routes, inserted 433 diodes and jumpers on four nets, and left
the router at 1,180 violations after three passes (stopped). The round now
puts one diode beside each gate over the limit whose excess one diode
mends (E25: 93 diodes for 51 nets, 27 left; E26: 76 diodes, 10 left).

E29 (4 threads) adds a ``buf_12`` after each of the 15 lane-select
decoders (297 cells) and sizes up each new cell that drives a net over a
slew of 0.5 ns or over its capacitance limit on the placement estimate, up
to three steps (27, 11 and 1 cells). The selects were still routed 1.6 to
4.4 mm long, on the global route's guides round the banks, and their
multiplexers' select pins read up to 4.41 ns of slew.

E27 (7 threads) took the 31 nets still on those guides (lane selects,
donors and column nets) onto guides from a global route of the patched nets
alone, as in E16 but for those nets only. Lane 10's select came back at
1,259 um and a donor at 688 um, but the detailed router kept five markers
within 15 um of (1,136, 1,466) um after 20 passes and two retries. E28,
E27 with the select buffers, was stopped at 80 markers after its ninth
pass.

E30 is E29 with those 31 nets on their own route, and E31 adds a pull of
each new gate towards the base cell that drives its input, so that a new
gate, sized up, drives the long wire in place of a base register
(``sdfrtp_1`` outputs of ``write_column`` carried 291 fF in E29, limit 115
fF). Both were still at 72 to 417 router markers after 12 to 14 passes, 45
minutes in, and were stopped. E32 is E29 with the pull alone (6 threads):
setup -3.07 ns at ss on 46 endpoints, 481 slew pins, 12 capacitance pins
and 7 antenna nets. The pull moved the long wires onto the column
compare's own ``nor3b`` gate, whose largest size takes 89 fF, and did not
help, so it is not kept.

3 What the stage keeps
======================

The default stage is E29's: box guides, the base's guides where a box holds
a macro, the incremental global route's guides for the rest
(``ECO_ALONE_GUIDES=1`` gives those nets a route of their own, as in E27),
a ``buf_12`` on each lane select, sizing of the new cells for slew and
capacitance, and one diode at each gate that one diode mends. If the router
keeps markers after its retries, every signal net with a pin within 10 um
of a marker is routed again with them, in up to two rounds (written after
E27; no kept run has needed it). 297 cells are added, as sign-off counts
them, and the diodes are counted apart, since sign-off's goal leaves them
out, as it does fill and taps.

4 Sign-off of R20
=================

R20 is ``make eco`` at commit ``84cd00c`` on R18's stages (8 threads; the
ECO synthesis ran again on unchanged sources), then ``make eco-views``,
``signoff run signoff/nakusp_tfm_eco.toml -j 8 --record``, the scan shift
simulation on the ECO's netlist and ``make cycle-compare``. Its final DEF
equals E29's, which ran at 4 threads. The base was not run again: no base
stage's script or setting changed since ``d1afa28``, and its database is
R18's.

.. table::

   =============  =================================  =================================
   Check          R19                                R20
   =============  =================================  =================================
   antenna        70 nets (18 diodes)                6 nets (96 diodes)
   slack          setup -8.60 ns at ss,              setup -1.43 ns at ss,
                  219 endpoints                      41 endpoints, 23.35 ns in all
   electrical     801 slew pins, 59 capacitance      490 slew pins, 10 capacitance
                  pins at ss                         pins at ss
   goals          282 added, 0 moved, 3 removed,     297 added, 0 moved, 3 removed,
                  0 resized, 1,071 nets rerouted     0 resized, 1,081 nets rerouted
   equiv, rtl     pass                               pass
   gatesim        24 of 24                           24 of 24
   frozen         pass                               pass (12 new flops excepted)
   drc, lvs       pass                               pass
   power          138.88 mW                          138.85 mW
   =============  =================================  =================================

The run ends ``SIGNOFF OPEN nakusp_tfm_eco (not signed off): 27 passed;
open: antenna, slack, electrical`` (``r20_eco_signoff_excerpt.txt``). The
scan shift simulation passes on all eight chains (1,502 cycles, every bit as
sent), and the cycle comparison passes 15 of 15 runs: width 0 gives all
1,536 beats on the base trace's cycles on RTL and on the routed netlist
from four starts, with 925 refetches, and width 17 gives 816 beats, the
last 901 cycles early, with 24 refetches (``r20_cycle_compare.txt``). The
release run of the zone-width revision was not run again, since its bars
fail every open item, as R19c did.

The worst setup path runs from ``u_output_stage.write_column[2]`` through
the column compare to ``u_image_fifo.fill[3]``; the compare stands 0.35 mm
from the ``write_column`` registers, whose ``sdfrtp_1`` outputs carry up to
291 fF (limit 115 fF). The worst slew pins are the multiplexers' select
pins of two lanes (4.41 ns), whose selects, each now behind a ``buf_12``,
are still routed round the sign banks.

E33 is R20's stage with ``ECO_ALONE_GUIDES=1`` at 8 threads, beside the
CI run of ``f136923``: the same 31 nets on a route of their own, the marker
rounds in place. Its detailed router went 7,636, 2,862, 2,362 ... 417 ...
163, 161 markers over 15 passes in about 42 minutes, the same sequence as
E30, and was stopped there, before its retries and marker rounds.

5 Open
======

- The lane selects, the donors and the column nets cross the sign banks.
  A route of their own (E27) shortens them to their span, but the detailed
  router has not converged on it within 20 passes; routing room beside the
  next-step registers in the base floorplan would serve.
- The base registers that the column compare and the decoders read
  (``write_column``, ``last_group``, ``credit``) drive the new gates' long
  wires, and the ECO does not size base registers. Pulling the gates to
  them (E32) moved the length onto the compare's own gates; a buffer on
  each needs cells beyond the 3 left.
- Six antenna nets are left after one diode round; a second round on the
  nets left is not written.
