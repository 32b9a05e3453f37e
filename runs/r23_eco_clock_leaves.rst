================================================================
R23 Zone-width ECO: clock leaves by slew, antenna rounds
================================================================

R23 is the base revision's sign-off again on R22's database, after the
views' constraints gained the written reason of their reset-pin hold
exception (``7d59565``), which changes no layout. R23b is the zone-width
ECO taken again on R22's base with the ECO stage of ``3584fea``: its new
flops are placed near their clock leaves and join a leaf on its predicted
slew at the typical corner, and its antenna repair runs in rounds. The base
database of R22 did not change.

1 Cause
=======

R22b, the ECO on R22's base, missed two sign-off items that R20, the ECO on
the previous base, had met or come closer on (R22 record, section 4):

- 17 clock pins over 150 ps at tt, worst 184.96 ps at
  ``u_frame_control.last_column[3]/CLK``. The five new ``last_column``
  flops are clocked through the frame control's zone gate, whose branch of
  the tree has a single leaf, ``clknet_tree_24_leaf``, on a ``clkbuf_8``
  with twelve registers, driven by the gate's ``sdlclkp_4``. The ECO
  stage placed the flops, by their data nets, about 150 to 250 um from
  that leaf's pins, and no rule that chose among leaves could help: the
  domain offered no other. The R22 record's reading, that the nearest-pin
  rule kept choosing that leaf over others, was wrong.
  Their branches took the leaf's wire from 15.2 fF to 71.2 fF and its
  driver's output slew from 78.0 ps to 182.9 ps at tt, on the typical SPEF
  of the views (the kit's nominal extraction rules).
- 7 antenna nets, one of them the base net ``u_coherence_unit.offset[5]``
  (ratio 581.5 against 400 on met2). An antenna check of R22b's
  ``routed_bare.odb`` found 28 nets after the router, without
  ``offset[5]``: the antenna round's router, which moves nets near the
  diodes, took it over the limit, and the round ran once.

2 Clock leaves
==============

The ECO stage (``eco.tcl``) now does two things before a new flop joins a
leaf:

- A new flop farther than ``ECO_CLOCK_REACH`` (25 um) from every pin of
  its domain's leaves is set at the nearest such pin before the new cells
  are legalized. In R23b all twelve were moved, by 91 to 246 um.
- The leaves' figures at the typical corner come from the start database:
  ``extract.tcl`` with the kit's nominal rules, then ``eco_leaves.tcl`` in
  a typical-corner session of its own, which writes for each leaf its
  driver's cell, the slew at the driver's clock input, the leaf's load and
  its worst register clock-pin slew. ``eco_leaves.py`` predicts a leaf's
  slew with the new flops on it: the driver's output transition from its
  Liberty table at the new load, plus the larger of the wire's share of the
  leaf's slew before and an RC term for each new branch. Each flop joins,
  of the leaves whose prediction stays within ``ECO_CLOCK_SLEW_TARGET``
  (140 ps), the one with the nearest pin; none within it stops the stage.

The prediction was held against R22b, whose flops were placed and routed
without the reach rule. Slews are at tt, read by an own STA session on the
typical SPEF of the views (R22's for before, R22b's for after), which
sign-off's report matches on the worst pin (184.96 ps):

.. table::

   ======================  ===========  =====  ========  ========  ============  ============
   Leaf                    Driver       New    R22       R22b      Predicted,    Predicted,
                                        flops                      0.13 fF/um    0.15 fF/um
   ======================  ===========  =====  ========  ========  ============  ============
   clknet_tree_24_leaf     clkbuf_8     5      78.0 ps   184.9 ps  186.6 ps      200.8 ps
   clknet_tree_2_8_b_a     clkbuf_16    4      75.7 ps   106.7 ps  112.0 ps      116.1 ps
   clknet_tree_2_11        clkbuf_16    2      92.3 ps   121.1 ps  127.8 ps      132.5 ps
   clknet_tree_63_504_b    clkbuf_16    1      60.1 ps   72.8 ps   76.3 ps       78.1 ps
   ======================  ===========  =====  ========  ========  ============  ============

At 0.13 fF of wire per um of branch the prediction came 1.7 to 6.7 ps
above what was read; the stage uses 0.15 fF per um and a 140 ps target.
The placement estimate of the repair stages is no guide here: it leaves
clock nets without wire, and read 71.1 ps on R22b's worst leaf.

In R23b the leaves' predictions were 65.0 to 118.2 ps; the five
``last_column`` flops, 10.0 to 32.5 um from that leaf's pins, predicted
86.0 to 118.2 ps on it. On R23b's routed database, read the same way on
its views' typical SPEF, the four leaves with new flops gave:

.. table::

   ======================  =====  ==========  ==========
   Leaf                    New    Predicted   Read
                           flops
   ======================  =====  ==========  ==========
   clknet_tree_24_leaf     5      118.2 ps    118.3 ps
   clknet_tree_2_8_b_a     4      90.5 ps     93.8 ps
   clknet_tree_2_11        2      101.5 ps    98.1 ps
   clknet_tree_63_504_b    1      65.0 ps     60.9 ps
   ======================  =====  ==========  ==========

Sign-off's clocks check passed (section 5). The flops' data nets grew
with the moves: the stage's placement estimate at ss read -0.26 ns after
its repair (R22b: -0.13 ns) and -0.27 ns after the route (R22b: -0.27 ns),
on an estimate that reads -0.33 ns on the base, which sign-off finds at
+0.108 ns.

3 Antenna rounds
================

``eco_antenna_rounds.tcl`` runs ``eco_antennas.tcl`` once a round, in a
session of its own, on ``routed.odb`` (a copy of ``routed_bare.odb`` at
first), up to ``ECO_ANTENNA_ROUNDS`` (3):

- Each gate over the rule gets the diodes that its ratio needs, from the
  kit's side-area rule for metal with a margin of 1.15, up to
  ``ECO_DIODES_PER_GATE`` (10); the nets with diodes lose their wires and
  are routed again.
- The router stops at its third pass (``ECO_ANTENNA_ROUTE_ITERATIONS``),
  and the nets at its markers are routed again once. In R22b one worker
  ran alone for 19 and 46 minutes in later passes.
- A round that leaves markers is taken again from the same database
  without diodes on the marked nets that got them, up to
  ``ECO_ANTENNA_ATTEMPTS`` (2); a round that still leaves markers is
  undone and ends the rounds. A round writes ``routed.odb`` only when it
  leaves no marker.
- ``eco_finish.tcl`` lists the antenna nets left and names the base nets
  among them (a base net is one whose pins the patch left as they were).

In R23b the router left 32 antenna nets (67 gates). Round 1's first attempt
left one marker (``eco_net_71`` against ``VDD`` on met2); its second, without
``eco_net_71``'s diodes, put 70 diodes with no marker. Round 2 found 6 nets
and put 7 diodes; round 3 found 2 nets, which no number of diodes up to 10
mends, and the rounds ended with 77 diodes: ``eco_net_71`` (worst ratio
1,962.7 on met3, no diodes after the marker) and ``eco_net_80`` (5,571.1
against 2,773.9 on met3 with its diode), both lane selects; no base net.

A trial of the same rounds on R22b's ``routed_bare.odb`` (scratch folder)
ended otherwise: round 1 put 80 diodes with no marker, round 2's attempts
left 8 and then 3 markers on base nets and ``eco_net_77``, and the round
was undone, with 4 nets left, two of them base nets (``offset[5]`` and
``net24058``). The rounds do not assure that no base net is left over the
rule; ``eco_finish.tcl`` names any that are.

The make run of R23b started at ``f77b40e`` and was stopped in its first
antenna session by a kill meant for that trial. ``eco.tcl`` at
``3584fea`` differs from ``f77b40e``'s only in the antenna script that it
runs, so the make run's ``routed_bare.odb`` stands for ``3584fea``'s. The
antenna rounds and ``eco_finish.tcl`` of ``3584fea`` were then run by hand
on it, with make's environment and 8 threads, followed by the stream to
GDS; the ECO's log in the build folder joins both parts.

4 Base sign-off (R23)
=====================

``signoff run signoff/nakusp_tfm.toml -j 6`` on R22's database, after
``make views``, gave ``SIGNOFF PASS nakusp_tfm: 30 passed``: R22's 29 and the record
item, which compares the figures with ``runs/signoff.csv`` and passed 21 of
21 (R22 ran with ``--record``, which writes the figures in place of
comparing them). Its figures are R22's.

5 Zone-width ECO (R23b)
=======================

``make eco`` at ``3584fea``'s ECO stage (leaf choice and route as in
section 2; the antenna part as in section 3) on R22's final database: 298
cells added and 5 swept, 42 cells added or resized by the repair (the
stage's count), 539 patched
nets routed again (499 on the box of their pins, 17 on the base's
guides), and no router violation after the first detailed route. The
ECO's views were rebuilt (``make eco-views``) and its scan shift
simulation passed on the routed netlist (all eight chains, 1,502 cycles).

``signoff run signoff/nakusp_tfm_eco.toml -j 7 --record``, with the
pending rows of R23b's figures and without the clocks row, gave
``SIGNOFF OPEN nakusp_tfm_eco (not signed off): 28 passed; open: antenna,
electrical`` (``runs/r23b_eco_signoff_excerpt.txt``). A first sign-off
with R22b's rows was stopped after its clocks check failed only on the
clocks row, under which nothing failed. Against R22b:

.. table::

   ===============================  ================  ================
   Figure                           R22b              R23b
   ===============================  ================  ================
   setup at ss                      +0.079 ns         +0.085 ns
   hold, worst corner               +0.050 ns         +0.050 ns
   clock pins over 150 ps at tt     17                0
   worst clock pin at tt            184.96 ps         132.0 ps
   antenna nets                     7                 2
   base nets among them             1                 0
   slew pins over at ss             384               387
   worst slew, lane select pins     4.338 ns          4.472 ns
   capacitance pins over at ss      3                 4
   cells added, removed, diodes     298, 5, 54        298, 5, 77
   cell area                        563,651 um2       563,726 um2
   power at tt                      139.31 mW         139.30 mW
   ===============================  ================  ================

Frozen, goals, DRC, LVS, IR (1.86% worst rail), equivalence, RTL, bench
(16 items), gate simulation (24), coverage, mutants and routing pass. The
slew and capacitance misses are the lane selects' and the credit
adder's, as in R22b; no change of this run was aimed at them.

6 Cycle comparison
==================

``make cycle-compare`` on R22's and R23b's routed netlists printed
``cycle-compare: 15 passed, 0 failed`` (``runs/r23_cycle_compare.txt``): at
width 0 the base and the ECO, on RTL and on their netlists from four
starts, put every one of the 1,536 beats on the base trace's cycle with 925
refetches; at width 17 the ECO sends 816 beats, the last 901 cycles early,
with 24 refetches, as in R22b.

7 Not run, open
===============

- The zone-width revision is not signed off: 2 antenna nets, 387 slew
  pins and 4 capacitance pins, each on a row of ``signoff/pending``.
- The antenna rounds can leave a base net over the rule (section 3, the
  trial on R22b's database); ``eco_finish.tcl`` names such nets, and
  R23b has none.
- The clock-leaf prediction was held against four leaves of R22b and four
  of R23b only; its wire figure (0.15 fF per um) and the 140 ps target
  are margins on those eight readings, not a bound.
- No release run: ``make signoff`` from an empty build folder was not run
  at this state. R23b's make run was completed by hand from its antenna
  rounds on (section 3).
- No script or patch of the ECO became unused: the leaf rule and the
  single antenna round that this run replaced were parts of ``eco.tcl``
  and ``eco_antennas.tcl``, whose versions at ``86558f3`` hold them.
