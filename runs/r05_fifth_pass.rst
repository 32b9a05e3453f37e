=====================================
R05 Fifth full pass
=====================================

R05 is a clean clone of commit ``1e5ad4c`` at 8 threads, built stage by
stage into an empty build folder. It carries R04's fixes and two more:

- The routed repairs extract with the kit's own OpenRCX rules at maximum RC
  for the slow corner and minimum RC for the fast one, which is what
  sign-off reads, in place of the nominal rules scaled by 1.11 in
  resistance and capacitance alike (1.23 on each wire's RC).
- The detailed-route stage repairs setup once more on its incremental
  routes, after the diodes and the second global route, before the router
  starts.

Its detailed-route database was signed off on its own (``make final
FINAL_INPUT=detail_route``, then ``make views`` and ``signoff run --record``
at ``-j 6`` in a copy of the build folder, same commit), while the
slow-corner repair round of the same pass was still routing. That sign-off
run is R05a below. It judges every fix after R03 that lies before the
routed repairs.

1 Stages
========

Each stage's own figures at ss follow: placement parasitics up to the clock
trees, global-route parasitics at global route and before detailed routing,
and the kit's maximum-RC extraction on the routed database.

.. table::

   ====================================  ========  ========  ========  ==================================
   Stage                                 WNS ns    TNS ns    Hold ns   Other
   ====================================  ========  ========  ========  ==================================
   repair (ideal clocks)                 +0.12     0.00      n/a
   clock trees                           +0.18     0.00      n/a       8 port-register delay buffers
   hold (ff)                             n/a       n/a       +0.10     508 hold buffers
   global route, after diodes            -0.43     -10.46    -0.36     overflow 0, 1,007 slew pins
   detailed route, before its repair     -0.34     -6.78     n/a       1,007 slew pins
   detailed route, after its repair      +0.11     0.00      n/a       119 slew pins
   routed repair (ss), before            -0.59     -1.72     -0.37     288 slew pins
   ====================================  ========  ========  ========  ==================================

The stages up to the global route repeat R04 exactly, as they should at a
pinned thread count. The setup repair that the detailed-route stage now
runs took the global-route estimate from -0.34 ns to +0.11 ns with 5
buffers and 8 resized cells. The slow-corner round then read -0.59 ns, TNS
-1.72 ns and 288 slew pins on the maximum-RC extraction, against -1.40 ns,
-21.20 ns and 501 in R04 on the scaled nominal one.

Global route's five antenna iterations put in 888 jumpers and 5,746
diodes (3,849, 1,277, 420, 160 and 40) and left 14 violations; R03's first
iteration had put in 846 jumpers on 746 nets. The first detailed route went
from 46,037 violations to none. 147 nets then broke the antenna rule; their
round went from 6,677 violations to none in 17 passes and left 11 nets over,
the 11 that sign-off reports below.

2 Sign-off of the detailed-route database (R05a)
================================================

``signoff run`` took 2,065 s at ``-j 6``. Verdict: SIGNOFF FAIL, 23 checks
passed; failed grid, ir, slack and electrical; open antenna and clocks.
Grid, IR and one electrical item fail only because their pending rows no
longer match a miss: the supplies of the SRAM pin buffers are connected,
every switching port has its buffer, and the IR analysis ran.

.. table::

   ==================  ==============================================================  ==========================
   Item                R05a (detailed-route database, no routed repair)                R03 (after slow round)
   ==================  ==============================================================  ==========================
   setup, ss           -0.62 ns, 4 endpoints, ``upper_pending`` to ``sign_csb0[1]``      -0.35 ns, 16 endpoints
   hold, ss/tt/ff      -0.28 (55) / -0.25 (100) / -0.19 ns (122), same in shift          met / -0.09 / -0.09
   removal             -0.37 / -0.25 / -0.15 ns, reset synchronizer to ``aborts``         met
   port skew           ``core_clk`` 0.90 ns at ss (4 of 64), 0.48 at tt, 0.28 at ff       0.93 ns at ss
                       ``acq_clk`` 0.48 ns, ``cfg_clk`` 0.01 ns at ss
   clock-pin slew      373 ps at tt on 1 of 8,121 pins                                    290 ps on 877 pins
   slew, ss            289 pins over 0.75 ns, worst 1.01 ns                               439 pins, worst 1.25 ns
   antenna             11 nets, worst 987.8 (``accum_data[28]`` on met1)                   1 clock net at 401.6
   port buffers        met                                                              80 ports
   grid                met                                                              780 pins open
   IR drop             1.69% VDD, 1.84% VSS (at most 3%)                                not counted
   power, tt           138.6 mW                                                         136.9 mW
   cell area           575,501 um2                                                      572,100 um2
   DRC / LVS           0 / clean                                                        0 / clean
   ==================  ==============================================================  ==========================

Hold, removal, slew, the setup path and the antenna nets are what the routed
repair rounds exist for, and R05a skipped them. The items that no routed
repair touches are judged here as they will stand:

- Clock-pin slew. Of R03's 877 pins, one is left:
  ``u_amplitude_unit.accum_data[62]`` at 373 ps. The tree stage moved it,
  as a late port register, to the input of its leaf buffer, and that net
  is a trunk of ``clknet_tree_63_939``: 17 buffer inputs and two diodes
  over about 470 x 720 um. Raising a register onto a trunk net trades the
  port skew for the slew limit.
- Port skew. ``core_clk`` misses at ss only. Its 64 port registers arrive
  at a mean of 5.07 ns, and ``u_delay_unit.u_coherence_terms.next_delay[250]``
  at 5.98 ns, behind a compact leaf (``clknet_tree_6_246``, 17 registers
  within about 100 um). The lateness is in the branch above the leaf: at
  the tree stage this register sat inside the window on placement
  parasitics, and the routed branch is about 0.6 ns slower.
- The tree's inner nets. On the worst setup path the launch clock passes
  ``clkbuf_16`` stages with 0.44 to 0.51 pF of routed load at 0.67 to
  0.77 ns of slew, 0.9 to 1.1 ns a stage, against the tree's own budget of
  0.35 pF a net on estimates. The launch register clocks at 6.23 ns and
  the capture register at 4.79 ns, so 1.44 ns of the path is skew between
  the ingest corner's branch and the coherence unit's.

The project's own checks on the same database: the floorplan check passes,
the scan shift simulation shifts every bit of the eight chains as sent (1,498
cycles), and the four-state reset simulation leaves no control output
unknown. The SRAM pin report (an estimate on the typical-only view) holds
every address and mask pin within 0.15 ns at ss but three: ``tx_bank_0``
``addr1`` at 0.587 ns and ``tx_bank_1`` ``addr1`` at 0.223 ns and
``wmask0`` at 0.573 ns. The clock-group report at ss (``make clock-report``,
one corner a session):

.. code-block:: text

   Group                  Clock     Corner  Pins      Min     Mean      Max     Skew   Offset
   core_clk registers     core_clk  slow   7447    4.828    5.136    6.073    1.245   +0.000
   SRAM clock pins        core_clk  slow     20    5.240    5.660    5.944    0.704   +0.523
   refetch loop           core_clk  slow    536    4.838    5.121    5.706    0.868   -0.015
   port registers         core_clk  slow    583    4.994    5.589    6.050    1.057   +0.452
   acq_clk registers      acq_clk   slow    556    2.889    3.065    3.513    0.624   +0.000
   cfg_clk registers      cfg_clk   slow    118    5.280    5.291    5.311    0.030   +0.000

``cfg_clk`` lands 0.16 ns after the mean of ``core_clk`` at ss, against
0.2 ns in R04. 42 of the 289 slew misses are inputs of clock buffers, at up
to 1.01 ns.

3 Routed repair with a whole-block route (R05b)
================================================

R05b ran the slow-corner round again on R05's detailed-route database, in a
clone of commit ``30f970c`` with the tree stage of ``1e5ad4c`` so that no
earlier stage changed. The repair was R05's (-0.59 ns, TNS -1.72 ns, hold
-0.37 ns and 288 slew pins before it); after it, all 53,145 signal nets
lost their wires and the block was routed again from a fresh global route.

- Global route with the base's adjustments overflowed by 122, which was
  allowed.
- The router went 41,796, 18,569, 17,293, 2,086, 303, 162, 125, 33, 16 and
  0 in ten passes, about 25 minutes, where the incremental round of R05
  had needed 24 passes to reach 14.
- 542 nets then broke the antenna rule (601 pins), and their repair put in
  2,521 diodes and 35 jumpers.
- The router call after the diodes stopped at once with DRT-0352, because
  the antenna repair had saved the guides of an overflowed route as
  congested.

The whole-block reroute now keeps back less capacity
(``REROUTE_ADJUSTMENTS``), which routed the ECO trial E05 without overflow,
and repairs antennas on the global routes before the router. A second trial
of the round with both (R05c) was started at 02:00; section 4 gives how
far it got.

R05c, the second trial, from the same clone after a pull of commit
``6eb9ed3`` (same tree stage), at 8 threads under ``nice``: the global route
had no overflow and its antenna repair put in 2,431 diodes before the
router. The router went 56,271, 34,250, 31,884, 4,795, 1,085, 446, 208, 167,
109, 99, 48, 22, 10, 5, 5, 4, 4, 7, 3, 3, 2, 2 and 0 in 23 passes, about 45
minutes beside two other runs. 94 nets then broke the antenna rule
(against 542 in R05b), and the router round after their diodes started at
3,413 without DRT-0352. It was still running at landing, so R05c reached
neither its fast-corner round nor sign-off.

4 Open
======

- The slow-corner repair round of R05 rerouted 1,260 nets (325 cells
  resized for slew, 47 buffers, 36 hold buffers, 15 sized for setup) and
  its router went 27,336, 11,418, 9,763, 4,538, 2,664, 1,973, 1,314,
  1,185, 1,161, 1,020, 386, 267, 206, 117, 117, 116, 116, 116, 44, 29 and
  28 in its passes, and ended its bound of 24 at 14. Each pass near the
  end took about 9 minutes at about 1.6 cores, because the leftovers sat
  in a few tiles. 58 nets then broke the antenna rule; their repair put in
  263 diodes, and the router round after it went 3,345, 933, 627, 355, 245,
  225, 220, 202, 194, 191, 189, 189, 185 (five times) and 851 in 18
  passes. The pass was stopped there, 2 h 17 min into the stage, as R04's
  had stalled in the same way; its fast-corner round, GDS and sign-off
  were not reached.
- The 14 violations left by that round's first router call (its DRC
  report) all lie within about 25 x 15 um, at x 1,135 to 1,158 um and y 1,461
  to 1,476 um, in the coherence terms, where E04's ECO trials also left
  their leftovers. Counted on R05a's database without fill, the cells
  there cover only 28% of a 50 x 40 um window round the spot and 34% of a
  300 x 250 um window round that, but the larger window holds 517 antenna
  diodes and 636 repair buffers beside 232 cells of the coherence terms
  themselves. The routed repairs stall in that one spot of dense wiring and
  pin access, so the next pass needs fewer diodes and wires there (jumpers
  or buffers before diodes, more room over the coherence terms) more than
  a higher bound on the router's passes.
- The next tree needs a lower load per inner net, so that the inner slews
  and the branch delays hold after routing, and no register raised onto a
  trunk net.
