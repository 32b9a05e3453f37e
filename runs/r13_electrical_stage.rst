====================================================================
R13: slew and capacitance on the routed database, and a second
antenna round
====================================================================

R13 is ``RECORD=1 make signoff`` in a clean clone of commit ``fbbe3b8`` at
8 threads. Its build folder held the stages of R12 up to the fast-corner
round (``route_hold``; the same inputs, by the stages' content stamps) and
the three stages after it from trial T13a below, made by the same scripts
and settings, so that only the GDS stream, the views and the checks ran
again in R13 itself. R13b is the same at commit ``6b301bf``, on the stages
of trial T13c, and R13c the same again at commit ``79e9165``, whose only
change is ``signoff/pending``, on R13b's stages and views: R13c is the
closing run (section 5).

1 Cause of R12's misses
=======================

R12b missed the slew limit (0.75 ns) on 283 pins and the capacitance limit
on 83 pins at ss, and left 10 antenna nets. The pins were read from R12b's
own violator reports and traced to their nets in the routed database, with
the routed length of each net summed from the DEF (figures of this section
come from R12's stages, read so):

- Capacitance: all 83 pins are SRAM read outputs (``dout1`` of
  ``sign_bank_2``, ``sign_bank_3``, ``tx_bank_0`` and ``tx_bank_1``), each
  with one load, its capture register 15 to 25 um above the pin. The 83
  nets had 1,549 um of wire in all after the detailed route, 26,212 um after
  the slow-corner round's whole-block route and 34,042 um in the final
  database (up to 923 um on one net, mostly on met1 and met3), with up to 32
  antenna diodes each that the longer wires called for. A typical route
  leaves the met4 pin, runs along the halo above the macro's top edge on
  met1 for 200 um or more, rises past the rows of capture registers and
  comes back above them: the rows just above each of these macros are full
  for vertical wires (the crowded band named in the R11 and R12 records).
- Slew: 176 pins on nets of repair buffers (``wire*``, ``place*``,
  ``load_slew*``) and other long nets of 1.1 to 1.5 mm of routed wire,
  largely met1, most of the pins being antenna diodes (up to 32 on one net);
  79 pins on five clock-tree nets and the 14 port-register taps fed from
  them (0.75 to 0.93 ns, ``clkbuf_16`` drivers with 2 mm of wire); 28 other
  pins.
- Antenna: the last round's repair passes over a net that already has a
  diode (GRT-0243, "Unable to repair antennas on net with diodes"); nine of
  the ten nets left had at most one diode.

2 What changed
==============

- A stage ``route_electrical`` (``flow/scripts/route_electrical.tcl``)
  between the fast-corner round and the antenna stage. On the extracted
  parasitics of its input at ss (maximum RC) it lists every pin over the
  slew or capacitance limit, and by the net of each pin:

  - an SRAM output net loses its diodes and its wires and is routed again
    on its own;
  - another data net loses its diodes and is buffered by length
    (``ELECTRICAL_WIRE_LENGTH`` = 400 um, ``repair_design`` on placement
    estimates with every other net held by ``dont_touch``);
  - a clock net is listed, and routed again only with
    ``ELECTRICAL_CLOCK_NETS`` = 1 (off).

  New and resized cells are legalized with the rest locked, and only the
  changed nets are routed again (incremental global route, which may cross
  full cells here, and bounded detailed-route passes that keep the input
  database if they leave violations).
- The antenna stage (``route_antennas.tcl``) runs a second round in a
  session of its own when nets are left: their diodes and wires go, they
  are routed again bare, and the repair gives them diodes where the new
  wires need them. If either step leaves router violations, the first
  round's database goes on.
- ``flow/scripts/diodes.tcl``: after diodes are taken out, the remaining
  ``ANTENNA_<n>`` are numbered again without gaps. The antenna repair
  counts new names up from the first free number without looking again,
  and a taken name crashed it (signal 11 in its diode placement, first run
  of T13a's antenna stage). In one session the detailed router keeps the
  instance names of its first run, and renumbered diodes then stopped it
  (DRT-0297, second attempt); hence the second round's own session.
- The timing models' SDC (``constraints/views.sdc``) sets the ports' loads
  without the driving cell, since the model writer counts a clock port's
  driving cell into every arc, which makes hold at the chip's top read
  better than on the flat netlist.

3 Trials on R12's fast-round database
=====================================

Each trial ran the stages from ``route_electrical`` to ``final`` on a copy
of R12's stages. The figures are an own reading, not sign-off's: the kit's
maximum-RC extraction at ss and minimum at ff, each in a session of its own
with the flow SDC; on R12's final database this reading gave the same slew
and capacitance counts as sign-off (283 and 83 at ss, 78 at ff), setup
+0.07 ns (sign-off +0.063) and hold at ff +0.03 ns (+0.026).

.. table::

   =====  ==========================================  =======  =======  =====  =====  =======
   Trial  Change                                      Setup    Hold ff  Slew   Cap    Antenna
   =====  ==========================================  =======  =======  =====  =====  =======
   R12    final database (reference)                  +0.07    +0.03    283    83     10
   T13a   electrical stage, two antenna rounds        +0.06    +0.01    103    21     3
   T13b   T13a and the five clock nets routed again   -0.00    +0.04    85     20     3
   T13c   T13a with the stage's fix (section 3)       +0.01    +0.02    99     19     0
   =====  ==========================================  =======  =======  =====  =====  =======

Slew and capacitance are pins at ss; antenna is the nets that the stage's
own check leaves. T13a took four attempts: the first electrical stage
stopped in its incremental global route with GRT-0232 (congestion too high,
after 8 minutes), and the route is since let end congested; the first
antenna stage crashed on a diode name (signal 11) and the second stopped
with DRT-0297 (section 2); the fourth passed. In T13a the electrical stage listed 360 pins: 93 SRAM
output nets to route again, 25 data nets to buffer and 5 clock nets. It took
945 diodes out, added 18 buffers, resized 2 cells, and its router left no
violation. Its first antenna round went from 177 nets to 12; the second
routed the 12 again bare (2 left) and repaired them (3 left), each without
router violations. T13b fixed the 14 port-register taps (their feed nets are
among the five clock nets) but its setup read 0.00 ns.

In the stage as T13a ran it, the cells' places and masters were taken
before the diodes were numbered again, so the renamed diodes counted as new
cells, and 840 nets were routed again where 140 needed it (4,430 cells
counted as changed). The router still ended with no violation. The stage was
then changed to take them after (commit ``6b301bf``). Its run on R12's
stages, trial T13c, listed the same 360 pins and took out the same 945
diodes, added the same 18 buffers and counted 20 cells as changed, so 140
nets were routed again, with no router violation left (4 minutes). The
antenna stage went from 181 nets to 10 in its first round, routed the 10
again bare (8 diodes out) and left none after its second round, each round
without router violations (12.5 minutes for the stage). R13 signs T13a's
database, and R13b and R13c T13c's.

What is left, read on T13a's final database (T13c's is alike):

- 21 SRAM output nets over the capacitance limit at ss (up to 0.14 pF):
  routed again on their own, they took the same detours of 270 to 760 um,
  mostly met1, as before. The crowding above the macros' top edges is the
  cause, and it is a floorplan and placement matter (room above the edge,
  or capture registers off the pin row), not one of routing order.
- Slew: about 50 pins on the five clock nets and the taps fed from them;
  23 antenna diodes that the last antenna round put on long nets; a few
  data nets whose routes detour (``net19265``, one load, 89 x 179 um apart,
  1.18 ns) or whose drivers are weak (``_01297_``, ``nand2_1``, 1.09 ns).

4 Sign-off of R13 (T13a's database, commit fbbe3b8)
===================================================

The sign-off step took 1,900 s and gave SIGNOFF OPEN: 26 checks pass, and
antenna and electrical are open.

- Setup at ss: +0.059 ns in functional mode, +2.05 ns in shift mode.
- Hold in both modes: +0.015 ns at ff, +0.016 ns at tt, +0.168 ns at ss.
- Clocks: core_clk mean 4.831 ns at ss, clock skew 1.677 ns; port skew
  0.444 ns; clock-pin slew 149.1 ps at tt.
- Antenna: 3 nets (``u_coherence_unit.offset_stage[819]`` 599.9 on met2,
  ``u_coherence_unit.transport[50]`` 463.3 on met1, ``net29831`` 513.8 on
  met3; at most 400).
- Slew: 103 pins over at ss, worst ``wire36128/A`` 1.185 ns; tt and ff met.
- Capacitance: 21 pins at every corner, worst ``sign_bank_3``
  ``dout1[15]`` 137.2 fF at ss (at most 27.56).
- DRC 0, LVS clean, router violations 0, IR drop 1.84% (33.1 mV), power
  138.7 mW, 60,107 placed cells, 586,107 um2 of cell area.

The floorplan check, the clock report, the SRAM pin report, the scan shift
simulation and the four-state reset simulation then passed. The run was
stopped at the start of the ECO stage, once the fix of section 3 was in,
so that R13b could take its place; it printed no closing line.

5 Sign-off of R13b and R13c (T13c's database)
=============================================

R13b (commit ``6b301bf``) ran the nine base steps; its sign-off step took
1,833 s and gave SIGNOFF FAIL, for one reason: antenna found no antenna
net, and so failed the pending row that still listed R12's ten ("nothing
fails under the pending row ...: remove the row"). Its ECO stage stopped in
its whole-block global route with congestion (GRT-0116, overflow 120, after
4.5 minutes; the patch read -4.18 ns of setup after its repair on
placement estimates), as R09's and R11's had, and the run was stopped in
the step after. ``signoff/pending`` was then brought to R13b's figures
(commit ``79e9165``) and R13c ran ``make signoff`` again on the same
stages.

R13c's verdict is SIGNOFF OPEN, with electrical open and 27 checks passing
(``r13_signoff_excerpt.txt``; section 6 has its closing line and run
times). Its figures equal R13b's,
since the database, views and parasitics are the same:

.. table::

   ==========================================  ====================  ====================
   Figure                                      R12b                  R13b and R13c
   ==========================================  ====================  ====================
   Setup at ss, func (shift)                   +0.063 (+2.06) ns     +0.001 (+2.00) ns
   Hold at ff, tt, ss (both modes)             +0.026, +0.042,       +0.022, +0.033,
                                               +0.214 ns             +0.196 ns
   core_clk mean at ss, clock skew             4.810, 1.506 ns       4.817, 1.588 ns
   Port skew                                   0.436 ns              0.437 ns
   Clock-pin slew at tt                        149 ps                149.3 ps
   Slew pins over at ss (tt, ff)               283 (0, 0)            99 (0, 0)
   Capacitance pins over at ss, tt, ff         83, 80, 78            19, 19, 19
   Antenna nets                                10                    0
   DRC markers, LVS                            0, clean              0, clean
   IR drop                                     1.84%                 1.84% (33.1 mV)
   Power                                       138.8 mW              138.6 mW
   Placed cells, cell area                     61,064, 588,329 um2   60,146, 586,205 um2
   ==========================================  ====================  ====================

Setup is met by 1 ps. Its worst path is still ``u_acq_fifo.rd_gray[3]`` to
``u_ingest.transmit[3]`` (T13c's own reading: +0.01 ns there, +0.12 ns at
``u_coherence_unit.sign_csb0[1]``). The electrical stage left that path's
cells alone; its slack moves with the wires of the nets that the two
antenna rounds and the stage routed again around it (+0.06 ns in T13a).

The clock-group report at ss (``make clock-report CLOCK_STAGE=final``) is
unchanged from R13, since no clock net was touched: core_clk registers
4.672 to 6.089 ns (mean 5.030 on the report's own count), SRAM clock pins
+0.489 ns after that mean, port registers +0.429 ns, acq_clk 2.887 to
3.522 ns, cfg_clk 5.010 to 5.130 ns. The SRAM pin report (an estimate on
the typical-only view) holds every address and mask pin within 0.15 ns at
ss but three groups: ``tx_bank_0`` ``addr1`` 0.597 ns, ``tx_bank_1``
``addr1`` 0.213 ns and ``wmask0`` 0.694 ns. The floorplan check, the scan
shift simulation (every bit of the eight chains as sent, 1,498 cycles) and
the four-state reset simulation pass.

6 Run times and what is open
============================

- T13c's three stages took 17 minutes (electrical 4, antenna 12.5, fill
  and DEF 0.3). R13b's nine base steps took 39 minutes, its sign-off step
  1,833 s. R13c printed ``make signoff: 9 passed, 4 failed in 48 min``:
  its nine base steps passed (sign-off step 1,900 s, then the floorplan,
  clock, SRAM-pin, scan and reset checks), and the four ECO steps failed.
  The ECO stage stopped in its whole-block global route with GRT-0116 after
  293 s; ``make eco-views`` tried the stage again and stopped the same way
  (229 s); the ECO sign-off gave SIGNOFF FAIL (5 checks pass, those that
  need the ECO's layout fail, 184 s); the ECO scan simulation found no
  database.
- ``.ci/run`` in a clean clone of ``6b301bf`` with an empty HOME printed
  ``CI: 6 passed, 0 failed`` in 26.0 minutes, at low priority beside R13b's
  sign-off step; in a clean clone of ``7920540`` (records only after
  ``79e9165``) it printed the same in 22.2 minutes, alone.
- Open in ``signoff/pending``: slew (99 pins at ss, 79 on five clock-tree
  nets) and capacitance (19 SRAM read outputs at every corner). The clock
  nets need a tree whose upper nets end within the slew limit on extracted
  wires at ss; the read outputs need room above the macros' top edges or
  capture registers off the pin row. Both send the closing run back to the
  floorplan or the tree stage.
- Setup is met by 1 ps and the clock-pin slew at tt by 0.7 ps: any later
  edit of this database has no margin to spend.
- The zone-width ECO stopped in its whole-block global route with
  congestion on R13b's database (section 5); no ECO database exists.
