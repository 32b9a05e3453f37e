=============================================
E14 to E22 ECO lane mask, route and antennas
=============================================

E14 to E21 are ``make eco`` on the base's final database at 8 threads
(``make -o build/nakusp_tfm/final.odb ECO_LAYOUT_DIR=build/NAME
build/NAME/final.odb``), with working states of the ECO stage between
commits ``4d9158c`` and the commit that carries this record. E16 and E17
ran only the route session on E15's unrouted database (E17 at 6 threads).
E18 was judged by ``signoff run signoff/nakusp_tfm_eco.toml -D
layout=build/eco_e18`` at 8 cores, E20 and E21 by the same command with
``--only slack,electrical`` at 6 cores, which is no sign-off. E22 ran
only the antenna round on R19's routed database. R18 is the
base's rerun from route_timing after the stamp fix of commit ``4d9158c``.

1 Why R17's ECO missed
======================

In R17 one decoder drove each of the 15 lane selects to the 12 multiplexers
of its lane, which stand beside their next-step registers in four places,
one for each bank; lane 0's word went to all 15 lanes of a bank through a
``buf_8`` for each of the 12 word bits. Those 27 nets span 0.8 to 1.0 mm of
pins, and the worst of them were routed 4 to 5 mm long (1,025 fF on a
select decoder). The next-step registers sit in the coherence terms, which
fill the channel between the sign banks of banks 2 and 3 and the band below
them; the base's own wires fill that area, so every route of a patched net
through it takes detours.

2 Lane mask beside each pair of banks
=====================================

The registers of banks 0 and 2 stand side by side (x 755 to 1,062 um), and
so do those of banks 1 and 3 (x 1,095 to 1,490 um). Each pair now has a
decoder of its own, written as cells so that the mapper cannot share them:
m, the last open lane of the group, is the majority of ``last_column[4]``,
``last_column[i]`` and the inverted group for each of its four bits, and
each lane's select is one gate of m (lane 8's is m[3] itself). 19 cells a
pair. Each select reaches six multiplexers of one pair.

In E14 to E20 a masked lane also took its word from lane l & (l - 1), the
lane less its lowest set bit, in place of lane 0, which made each donor net
local to its bank (the patched RTL changed with it; ``make eco-bench``: 12
passed). E21 goes back to lane 0's word through a ``buf_8`` a bit (R17's
RTL; ``make eco-bench``: 12 passed) and keeps the decoders. The cell counts:

.. table::

   ====  =========================================  =====
   Run   Lane mask                                  Cells
   ====  =========================================  =====
   R17   one decoder, lane 0 donors with buf_8      282
   E14   pair decoders, donors from lane l & (l-1)  288
   E21   pair decoders, lane 0 donors with buf_8    300
   ====  =========================================  =====

3 Route of the patched nets
===========================

The patched nets (525 to 530) lose their wires and are routed with every
other net kept; the router then retries the nets at its markers. Wire is
the routed length of the patched nets, against the half-perimeter of their
pins (86 to 98 mm):

.. table::

   =====  ===========================================  ==========  ===========  =====================  ========
   Run    Guides of the patched nets                   Global rt   Wire         Router violations      Antenna
   =====  ===========================================  ==========  ===========  =====================  ========
   E14    incremental global route (R17's way)         n/a         253 mm       0 after 8 passes       100
   E15    global route of the unwired nets, in a       280 mm      226 mm       0 after 9 passes       90
          session of their own (held)
   E16    global route with every other net's wires    111 mm      n/a          1,211 after 7 passes,  n/a
          taken off (alone)                                                     stopped
   E17    held, layer adjustments 0                    202 mm      161 mm       0 after 8 passes       85
   E18    held, mux2_4 lane multiplexers               294 mm      239 mm       0 after 8 passes       49
   E19    held, mux2_8 lane multiplexers               n/a         249 mm       0                      49
   E20    E18, high-fanout gates at their loads        292 mm      n/a          0                      57
   E21    E20's placement, lane 0 donors               294 mm      n/a          0                      59
   =====  ===========================================  ==========  ===========  =====================  ========

The global route sees the other nets' wires as obstacles, so in the held
mode it still goes round the sign banks: a two-pin net of 0.36 mm between
pins took guides across 1.1 by 0.8 mm in E15 and was routed 3.55 mm long.
With those wires taken off (E16) the guides follow the pins, but the
detailed router then holds met1 and met2 shorts among the new cells below
the sign bank of bank 3 and does not converge. E16's mode stays in the
route script as ``ECO_ROUTE_GUIDES = alone``; ``held`` is the default.

4 Antennas
==========

In E15, 65 of the 90 antenna nets broke the rule at a ``mux2_1`` input
(0.126 um2 of gate), 45 of them by less than twice the ratio, almost all on
met3 pieces that reach the driver only over met4. ``mux2_4`` doubles the
gate area and took E18 to 49 nets; ``mux2_8`` (E19) left 49 as well, with
fewer at the multiplexers and more at other gates. The rest are the new
flops' scan inputs, the decoders' inputs, and base nets that the router
moved.

The antenna round now counts the cells added as sign-off does (E14 counted
the three swept cells back and took 15 cells as left for 12). With more
antenna nets than cells left, each cell left takes one diode, beside the
worst gate of a net with one gate over whose excess is at most
``ECO_DIODE_REACH`` (6, since one diode raises a piece's limit from 400 to
about 2,770), and those nets are routed again. On E18's database 12 diodes
took the count from 49 to 38 with the router clean (a first try that kept
the nets' wires left the diodes unconnected and mended nothing); E20 went
from 57 to 47. E21 has no cell left.

5 Sign-off figures
==================

.. table::

   ====  ==========================  ===========================  ===============  ==========
   Run   Setup at ss                 Slew at ss                   Capacitance      Antenna
   ====  ==========================  ===========================  ===============  ==========
   R17b  -8.59 ns, 219 endpoints     787 pins, worst 6.86 ns      59 pins          84 nets
   E18   -18.33 ns, 253 endpoints    674 pins, worst 15.71 ns     58 pins          49 nets
   E20   -15.87 ns, 756 endpoints    764 pins, worst 13.82 ns     62 pins          47 nets
   E21   -17.72 ns, 744 endpoints    821 pins, worst 14.49 ns     60 pins          59 nets
   ====  ==========================  ===========================  ===============  ==========

E18's worst path runs from ``receive_term[0]`` through lane 0's bank-3 word
bit 5 (its base gate ``_43486_``, an ``o21ai_2``, loaded with 874 fF) and
the multiplexers of lanes 4 and 6, whose outputs carry 795 and 834 fF, to
``next_delay[222]``: each donor hop is a routed net of 3 to 4 mm. The
decoders' input gates stood by the width copy, 500 um from their loads, and
their outputs carried up to 1,223 fF. E20 put a new gate that drives eight
pins or more at the centre of its loads: the width copy's outputs then
carried the length instead (``last_column[2]`` 921 fF on an ``sdfxtp``
output limited to 102 fF). E21's worst path runs from ``last_column[2]`` to
``u_image_fifo.fill[3]``, on the same nets. E18 otherwise passed equivalence
to the patched RTL, the gate simulation (24 of 24), frozen, goals (288
cells added, 0 moved, 3 removed, 0 resized; 1,079 nets rerouted), DRC, LVS
and IR drop.

6 Diodes and the cell count
===========================

R19's sign-off counts 282 cells added (``eco_cells_changed``), while its
database holds 300 new instances: the 18 antenna diodes are left out of
sign-off's ``cells_added``. The ECO stage holds all 300 to the limit. E22
tested what the kit's full repair would give on R19's routed database
(its antenna round alone, run with a budget of 1,000 cells, 6 threads): the
repair put in 587 diodes in three iterations, and the router then left 85
violations after 10 passes (3,761 after the first), among the new cells of
the coherence terms, so the round kept the database without them. The
diodes would not close the antenna item here even where the count allows
them.

7 What stays open
=================

No trial closes the ECO, and none beats R17's timing: the pair decoders
need the width copy's bits in both places and the lane words more wire,
where R17 ran the selects long. The patched nets cross a channel that the
base's wires fill, so they are routed 2 to 3 times their pins' span, which
breaks slew, capacitance and setup on the long nets, and leaves 38 to 59
antenna nets where at most 12 cells are left for diodes. Closing it needs
either routing room or spare cells kept beside the next-step registers in
the base floorplan, or a post-route repair round on extracted parasitics
that resizes within the limit; neither was run.

The default ECO stage therefore goes back to R17's lane mask (one
decoder, lane 0's word through a ``buf_8`` a bit, ``mux2_1``, the
incremental guides; ``eco_patch.py`` and the patched RTL as at
``d473093``), and keeps from these trials the antenna round's count of
cells added and its diodes within the limit, the route session's two modes
(``ECO_ROUTE_GUIDES = held`` or ``alone``) and the base's stamp fix.

8 R18: base rerun from route_timing
===================================

``views.mk`` had reused the name ``TIMING_SETTINGS``, so the route_timing
stage's stamp listed the views' settings in place of its own. With the
name changed (commit ``4d9158c``), ``make build/nakusp_tfm/final.odb`` on a
clone seeded with R16's stages reran route_timing, route_antennas,
route_closing and final in 36 minutes at 8 threads; the final DEF is
identical byte for byte to R16's.
