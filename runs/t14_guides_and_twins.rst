======================================================================
T14: SRAM read outputs on their own guides, clock nets split among
twin drivers, and a last timing stage
======================================================================

T14 is a series of trials on the stages of R13c up to the fast-corner
round (``route_hold``), each running the stages after it at 8 threads with
the scripts of its time. No ``make signoff`` or ``signoff run`` was made of
them, so R13c stays the closing run of the block (section 4).

1 Cause of R13c's misses
========================

R13c missed the capacitance limit on 19 SRAM read outputs and the slew
limit on 99 pins at ss. Both were traced on R13c's final database with
sign-off's own parasitics.

- Capacitance. The route of ``tx_bank_0`` ``dout1[10]`` leaves its met4 pin
  at the macro's top edge, runs 271 um west on met1 along that edge, rises
  to the register row and comes back 250 um east to its register, 16 um
  above the pin. In a 25 x 23 um box over the pin the wires of all nets
  held 252 um of met1 but only 72 um of met2, 30 um of met3 and 3 um of
  met4, and no strap or blockage lay over the pin. The detour came from the
  global route's guides, not from a lack of room. Given one guide of the
  gcells that hold its two pins, on met1 to met4, the detailed router alone
  routed each of the 21 outputs left over the limit in T14a in 16 to 27 um,
  with no violation (2.6 minutes at 4 threads).
- Slew on clock nets. A ``clkbuf_16`` at ss reaches 0.29 ns of transition
  at 0.18 pF and 1.17 ns at 0.79 pF (its Liberty table). The five nets ran
  from one such driver to two groups of buffers 1 to 1.5 mm apart.
- Slew on data nets. Two-pin nets whose drivers stand 200 to 450 um from
  their load (``wire36143``, ``place19266``, ``_49753_``) read 0.9 to 1.5 ns,
  because their routes detour round the SRAM cluster on the left. Buffering
  by placement length does not see this.

2 What changed
==============

Each step is a setting of the flow, off by default (section 4).

- ``route_electrical`` runs in two rounds, each in a session of its own on
  the last database and its extracted parasitics at ss.
- A clock net over the limit has its loads split in two by place, and
  again while a group has more than ``ELECTRICAL_CLOCK_FANOUT`` (8) loads.
  The group nearest the driver stays, and each other group gets a twin of
  the driver beside it.
- Nets whose pins span at most ``ELECTRICAL_GUIDE_SPAN`` (60 um) are routed
  last on guides of their own (``flow/scripts/guides.tcl``), after the
  incremental global and detailed route of the other nets.
- After a bounded router run that leaves markers, the nets at the markers
  are routed again, up to ``REROUTE_RETRIES`` (2) times.
- A new stage, ``route_timing``, repairs setup and hold at ss and then hold
  at ff, each on extracted parasitics in a session of its own, repairs the
  antennas of the nets it touched, and feeds ``final``.
- The antenna stage allows 20 router passes a round, strips the diodes of
  the antenna nets at any markers left and routes them again, and runs its
  second round after a failed first one too.
- The antenna stage now runs ahead of the electrical stage (``route_hold``,
  ``route_antennas``, ``route_electrical``, ``route_timing``, ``final``).

3 Trials
========

The figures are the own reading of the R13 record (maximum-RC extraction
at ss, minimum at ff, one corner a session, the flow SDC), not sign-off's.
Slew and capacitance are pins over the limit at ss, antenna the nets that
the stages' own check leaves.

.. table::

   =====  ====================================================  =======  =======  =====  =====  =======
   Trial  Change                                                Setup    Hold ff  Slew   Cap    Antenna
   =====  ====================================================  =======  =======  =====  =====  =======
   R13c   final database (reference)                            +0.01    +0.02    99     19     0
   T14a   one twin a clock net, nets round SRAM outputs         -0.07    -0.05    17     21     0
          routed again with them, two rounds
   T14b   T14a and the timing stage                             +0.14    +0.06    17     20     0
   T14c   SRAM outputs on their own guides                      +0.03    -0.10    37     0      167
   T14j   T14 settings, antenna stage first                     -0.02    -0.06    25     0      24
   =====  ====================================================  =======  =======  =====  =====  =======

The trials between them failed or were stopped:

- T14a's rip-up of the nets round each SRAM output (every data net with
  wire within 5 um of the output's pins, 325 nets) did not shorten the
  outputs, and was dropped.
- In T14c the antenna stage's first round held at 4 router markers after
  10 passes and kept its database from before the diodes, with 167 antenna
  nets, and both sessions of the timing stage fell back to their input.
- T14d routed every net of the electrical stage on its own guide. The
  router went from 1,563 violations to 649 in eight passes and was
  stopped.
- In T14e to T14i the antenna stage's first round held at 4 to 6 markers,
  shorts at the new diodes of two nets (``_00521_``, ``net22865``), with 20
  passes too. Stripping those two nets of their diodes and routing them
  again left 6 markers (T14i). The second round, which routes the nets
  left again bare, left 170 of 171 nets unrouted (``ODB-0232``), because
  the incremental global route takes only nets whose connections changed,
  and these had no diode to take off. Connecting one pin of each net again
  (``mark_for_route``) did not change this (T14h), and failed on a
  ``dont_touch`` SRAM pin buffer (``ODB-0370``, T14g) until the hold was
  lifted around it.
- The electrical stage's second round fell back to the first round's
  database in T14c, T14e, T14g and T14h: once with one router marker, once
  with seven after two retries, and twice with no marker but nets left
  unrouted.
- T14g's electrical stage alone read setup -0.03 ns, hold -0.23 ns at ss and
  -0.14 ns at ff, 20 slew pins (all but one on nine data nets) and no
  capacitance miss. The clock nets met the slew limit.

In T14j the stages ran in the order route_hold, route_antennas,
route_electrical, route_timing, final. The antenna stage on the fast
round's database went from 157 antenna nets to 2 in its two rounds, with
no router violation. The electrical stage's first round then gave the five
clock nets 8 twins, routed 85 short nets on their own guides and 70 others
through the global route, with no router violation, and left 24 antenna
nets; its second round fell back with 5 markers that name no net. Both
sessions of the timing stage fell back as well, with 7 and 11 markers left
after two retries, so neither its repairs (setup +0.11 ns at ss and hold
+0.05 ns at ff on their own estimates) nor its antenna round reached the
final database. Of T14j's 25 slew pins, two clock pins read 0.75 and
0.76 ns and the rest lie on eleven detoured data nets, up to 1.29 ns.

4 Defaults
==========

The flow's defaults keep the stages and settings of R13c:
``ELECTRICAL_CLOCK_NETS`` = 0, ``ELECTRICAL_GUIDE_SPAN`` = 0,
``ELECTRICAL_ROUNDS`` = 1, ``REROUTE_RETRIES`` = 0,
``ANTENNA_STAGE_ITERATIONS`` = 10, ``TIMING_STAGE`` = 0, and the antenna
stage after the electrical stage. T14j's settings are
``ELECTRICAL_CLOCK_NETS=2 ELECTRICAL_GUIDE_SPAN=60 ELECTRICAL_ROUNDS=2
REROUTE_RETRIES=2 ANTENNA_STAGE_ITERATIONS=20 TIMING_STAGE=1
ANTENNA_INPUT=route_hold ELECTRICAL_INPUT=route_antennas
TIMING_INPUT=route_electrical``. The scripts of the electrical and antenna
stages changed with these steps (the antenna stage's first round is its
own code now, and a net routed again has one pin connected again), so a
rebuild with the defaults runs them again from the electrical stage. That
rebuild was not made, and no ``make signoff`` or ``signoff run`` was made
at this commit: R13c, at ``79e9165``, stays the closing run.

5 Open
======

- Router runs on the routed database hold at a few markers after the T14
  edits: the electrical stage's second round (T14c, T14e, T14g, T14h,
  T14j), both timing sessions in T14j, and the antenna round behind the
  electrical stage (T14c to T14i). Markers that name no net are not
  touched by the retries.
- The incremental global route does not take a net that only lost its
  wires. Connecting a pin again did not change that in T14h, so the
  antenna stage's second round routes nothing in the case where the first
  kept its database from before the diodes.
- The twins move clock arrivals by up to 0.1 ns (setup -0.02 to -0.07 ns,
  hold -0.23 ns at ss in T14g before repair), so they need the timing stage
  to converge.
- About 20 slew pins lie on data nets whose routes detour round the SRAM
  cluster; the electrical stage's buffering by placement length does not
  mend them.
