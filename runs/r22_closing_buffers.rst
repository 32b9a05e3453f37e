==========================================================
R22 Closing stage with buffers: the base signed off again
==========================================================

R22 is R21's base with its closing stage (``route_closing``) run again on
R21's antenna-stage database, after the stage learned to put a buffer on a
data net whose driver is already the largest of its family, to split such
a clock net between its driver and a twin, and to size up the driver of a
clock net whose registers see too much slew. Every stage before it is
R21's. R22a is the same with the stage of commit ``69ea356``, which did not
yet split clock nets. The zone-width ECO was then taken again on R22's
base (R22b).

1 Cause
=======

R21's base sign-off failed on two items (R21 record, section 3):

- 22 data pins over the 0.75 ns slew limit at ss, on three nets from the
  amplitude delays above ``sign_bank_3`` to the rows below it. Each is
  driven by a ``buf_16`` and goes round the macro: ``net28739`` carried
  372 fF of wire for loads 0.5 mm and 0.85 mm away and gave 1.187 ns,
  ``net28508`` and ``net28936`` 369 fF and 271 fF (0.828 and 0.783 ns).
  The closing stage only sized drivers, and ``buf_16`` has no larger cell.
- 3 clock pins over 150 ps at tt (worst 179.91 ps) on
  ``clknet_port_12_0``, a ``clkbuf_4`` port tap 115 um from
  ``m_img_tdata[8]``, which gave 0.305 ns at ss.

2 Closing stage
===============

The stage now does four things more, in this order after its sizing:

- A net still over the slew limit whose driver has no larger cell gets a
  buffer of the driver's cell halfway along its route. The route is read
  from the net's guide boxes as a graph (touching boxes joined, at the
  distance between their centres); the path to the load farthest along it
  is cut at half its length, at the nearest box outside the SRAMs, and the
  loads whose path passes the cut move to the buffer (``insert_buffer``).
- A clock net whose register pins see more than ``TOUCHUP_CLOCK_SLEW``
  (0.22 ns at ss, for 150 ps at tt) gets its driver sized up within its
  family. Clock gates and tree buffers are left to the tree.
- A clock net over the slew limit whose driver is the largest of its
  family is split at the same level of the tree: its loads are cut in two
  at the widest gap along the longer side of their spread, and the group
  farther from the driver moves to a twin of the driver beside it. A
  buffer halfway along it would have put one stage more in that branch
  alone.
- Every net routed again goes back on its old route's guides, with boxes
  on every routing layer round its changed cells' old and new places; the
  two halves of a split net both take the whole net's old guides.

Five trials ran in a scratch build folder on R21's ``route_antennas``
database, each read on the stage's own extraction at ss:

.. table::

   =====  =========================================  ===============================================
   Trial  Stage as run                               Result
   =====  =========================================  ===============================================
   1      buffers, incremental global route guides   router clean; the antenna round's router stopped
                                                     at once (DRT-0352) on 38 diodes' guides, which
                                                     ``repair_antennas`` saved flagged as congested
   2      1, flags cleared after the antenna repair  router clean, 1 antenna net (met3 side ratio
                                                     412.71); 4 slew pins, worst ``_38374_/Y``
                                                     0.87 ns and the buffer on ``net28739`` 0.83 ns
   3      2, split nets on their old guides,         0 antenna nets; ``_38374_/Y`` still 0.87 ns
          second antenna round
   4      3, every changed net on its old guides     setup +0.11 ns; no data pin over 0.75 ns; port
          (R22a)                                     tap registers 0.185 ns; 4 clock buffer inputs
                                                     and 2 diodes at 0.75 to 0.76 ns
   5      4, clock nets split between twins (R22)    setup +0.11 ns, hold +0.05 ns at ff; no pin
                                                     over 0.75 ns, the split clock net 0.56 to
                                                     0.62 ns
   =====  =========================================  ===============================================

In trial 2 the driver half of ``net28739`` took 409 fF of wire on its new
global route, which wandered through the channel left of ``sign_bank_3``
(the whole net had 372 fF before), and the net of ``_38374_``, an
``o21ai_4`` that the sizing had chosen, took 74 fF for loads 115 um away in
the same channel. On the old guides the three split nets' halves gave 0.29
to 0.48 ns and ``_38374_/Y`` 0.50 ns. The clock pins at 0.75 to 0.76 ns
left after trial 4 were R21's too (6 of its 22 slew pins), on
``clknet_tree_59_408_twin1_1``: one of four ``clkbuf_16`` twins beside
``u_output_stage.u_factor_gate``, with 384 fF of wire to clock buffers 1.2
to 1.3 mm away.

``make final`` ran the stage of trial 4 (commit ``69ea356``) in the build
folder in 12 minutes, and its sign-off (R22a, section 3) failed on those
six pins alone. The stage of trial 5 (commit ``d2467d7``) then ran in the
build folder on the same input. Commit ``88153f4`` later gathered the
stage's three copies of one pin lookup into a helper; run again with it in
the scratch folder, the stage printed the same log and wrote a DEF equal
to R22's byte for byte. The stage's own lines in R22:

.. code-block:: text

   Closing repair: net28739 gets closing_buffer_131681 (sky130_fd_sc_hd__buf_16) at 1259.2 1466.2 for 14 of its 14 loads
   Closing repair: net28508 gets closing_buffer_231682 (sky130_fd_sc_hd__buf_16) at 1024.7 1524.9 for 1 of its 1 loads
   Closing repair: net28936 gets closing_buffer_331683 (sky130_fd_sc_hd__buf_16) at 1880.2 1487.0 for 1 of its 1 loads
   Closing repair: clkport_12_0 sized up from sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_8 for clock pins at 0.305 ns
   Closing repair: cells moved, resized or pin-swapped: 27; nets routed again: 30
   Closing repair: nets back on their old routes' guides: 30 of 30
   Router violations left: 0
   Antenna nets after the router: 10
   Nets whose guides were flagged congested, laid again: 20
   Antenna round: no router violations, 0 antenna nets left

3 Base sign-off
===============

R22a's sign-off (``signoff run signoff/nakusp_tfm.toml -j 7 --record`` on
the final database of the ``69ea356`` stage) gave ``SIGNOFF FAIL
nakusp_tfm (not signed off): 27 passed; failed: clocks; open:
electrical``. Clocks failed only on the pending row of R21's clock-pin
miss, which nothing broke any more; electrical was open on 6 pins of
``clknet_tree_59_408_twin1_1`` (worst ``clktree_59_410_a_a_a/A`` 0.7621 ns
at ss), the rest of R21's 22 being gone. DRC and LVS passed on it.

On R22's final database the first sign-off failed only on the two pending
rows of R21, since nothing broke them (``fail pending/slew/*: nothing fails
under the pending row``); it was stopped, the rows were removed, and the
run again with ``--record`` gave (``runs/r22_signoff_excerpt.txt``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 500 s
   PASS  slack        48 of 48 items passed, 505 s
   PASS  clocks       22 of 22 items passed, 604 s
   PASS  lvs          10 of 10 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 2092 s
   SIGNOFF PASS nakusp_tfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against R21:

.. table::

   ==============================  ================  ================
   Figure                          R21               R22
   ==============================  ================  ================
   setup at ss, func               +0.108 ns         +0.108 ns
   hold, worst corner (ff)         +0.049 ns         +0.050 ns
   removal, shift, ff              +0.665 ns         +0.666 ns
   slew pins over at ss            22                0
   clock pins over 150 ps at tt    3                 0
   clock-pin slew, worst at tt     179.91 ps         132.0 ps
   antenna nets                    0                 0
   DRC, LVS                        clean             clean
   IR drop, worst rail             1.86%             1.86%
   power at tt                     139.24 mW         139.24 mW
   cell area                       559,623 um2       559,807 um2
   ==============================  ================  ================

Passed: lock, design, size, structure, equivalence, bench (16 items),
coverage, crossings, antenna, grid, placement, gate simulation (24),
parasitics, electrical, corners, slack (48 items), power, macros,
exceptions, constraints, clocks, SDC, routing, IR, RTL, mutants (survivors
4, 7, 13 and 105, as in R21), LVS, DRC and goals. The project's own checks
on R22's final database: the scan shift simulation passed (all eight
chains, 1,498 cycles), the floorplan check met every target, the
four-state reset simulation left no control output unknown, and the SRAM
pin report found one pin group over its 0.15 ns target (``tx_bank_1``
``wmask0`` at 0.201 ns, an estimate on the typical view, as in R21). The
views were rebuilt (``make views``) and the clock groups are in
``runs/r22_clock_groups.txt``.

4 Zone-width ECO on R22's base (R22b)
=====================================

``make eco`` on R22's final database ran for 96 minutes beside the base's
sign-off and the CI run (R21: 23 minutes): 298 cells added and 5 swept, 537
patched nets (499 on the box of their pins, 17 on the base's guides), 35
new cells sized, no router violation, 28 antenna nets after the router and
54 diodes, 7 nets left. Its antenna round took about 70 minutes of that, much of
it with one router worker running while the others waited (two backtraces
40 minutes in showed the main thread in one net's maze search); its
router passes went 1,046, 106, 32, 9, 2, 2 and 0. The new
flops joined their clock leaves by the nearest pin (commit ``86558f3``);
eleven of the twelve took the same leaves as in R21b, and
``u_output_stage.pixel_skip`` another.

``signoff run signoff/nakusp_tfm_eco.toml -j 7 --record`` gave
``SIGNOFF OPEN nakusp_tfm_eco (not signed off): 27 passed; open: antenna,
clocks, electrical`` (``runs/r22b_eco_signoff_excerpt.txt``). Setup, hold,
DRC, LVS, IR, equivalence, RTL, bench (16 items), gate simulation (24),
coverage, mutants, frozen and goals pass. Against R21b:

.. table::

   ===============================  ================  ================
   Figure                           R21b              R22b
   ===============================  ================  ================
   setup at ss                      +0.078 ns         +0.079 ns
   hold, worst corner               +0.046 ns         +0.050 ns
   slew pins over at ss             427               384
   worst slew, lane select pins     4.965 ns          4.338 ns
   capacitance pins over at ss      3                 3
   clock pins over 150 ps at tt     20                17
   antenna nets                     7                 7
   worst antenna ratio              1,466             3,764.7
   cells added, removed, diodes     298, 5, 58        298, 5, 54
   ===============================  ================  ================

R21b's 20 clock pins held the base's 3, which R22 mended, so the ECO's own
count is 17 in both. The nearest-pin rule changed nothing there: the five
``last_column`` flops still reach one leaf, because for each of them twice
or more its distance to that leaf's nearest pin stayed below the distance
to any other leaf of the domain. The ECO's views were rebuilt (``make
eco-views``), and its scan shift simulation passed on the routed netlist
(all eight chains).

5 Cycle comparison
==================

``make cycle-compare`` on R22's and R22b's routed netlists printed
``cycle-compare: 15 passed, 0 failed`` (``runs/r22_cycle_compare.txt``): at
width 0 the base and the ECO, on RTL and on their netlists from four
starts, put every one of the 1,536 beats on the base trace's cycle with 925
refetches; at width 17 the ECO sends 816 beats, the last 901 cycles early,
with 24 refetches, as in R21.

6 Not run, open
===============

- No release run: ``make signoff`` from an empty build folder was not run
  at this state. R22 ran the closing stage and every later step on R21's
  stages, which R21 built from an empty folder.
- The zone-width revision is not signed off: its lane selects still cross
  the sign banks (E23 record), and its four misses stand in
  ``signoff/pending`` with R22b's figures.
- The five trials of section 2 ran in a scratch build folder, and their
  figures are the stage's own readings; only R22a and R22 were signed off.
