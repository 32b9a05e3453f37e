======================================================
R07: seventh pass, both routed rounds run to their end
======================================================

R07 is ``RECORD=1 make signoff`` in a clean clone of commit ``3b5cc72`` (the
clock gates at the centre of their registers, C04; the bounded antenna round
of ``2ce2762``) at 8 threads. Its build folder began with R06's stages from
synthesis to detailed placement, whose inputs are the same files and
settings (each stage's stamp hashes them), so R07 ran from the clock trees
on. R06 had taken 20 minutes from an empty folder to the end of detailed
placement. R07's layout took 8,512 s (2 h 22 min) from the trees to the
GDS, the views 179 s and the sign-off run 1,759 s at ``-j 15``; the own
checks followed. It is the first pass since R03 whose routed repairs both
ran to their end.

1 Stages
========

.. table::

   ===============================================  ========  ========  ==============  ==============
   Stage                                            WNS ns    TNS ns    Hold ns         Slew pins (ss)
   ===============================================  ========  ========  ==============  ==============
   clock trees, after setup repair                  +0.11     0.00      n/a             n/a
   hold repair (ff alone), 602 buffers              n/a       n/a       -0.27 -> +0.09  n/a
   global route, after its repairs                  +0.06     0.00      -0.09 (ss)      898
   detailed route, before its repair                -0.59     -10.91    n/a             898
   detailed route, after its repair                 +0.12     0.00      n/a             74
   slow round, before repair (maximum RC)           -0.39     -0.91     -0.18 (ss)      317
   fast round, before repair (minimum RC, ff)       n/a       n/a       -0.17 (ff)      n/a
   ===============================================  ========  ========  ==============  ==============

The figures after the slow and fast rounds' repairs are not given: after the
whole-block route the session's parasitics no longer fit the wires, and
sign-off extracts afresh.

- Detailed route: 45,559 violations to none in 38 passes, 25 of them at a
  single violation. 137 nets then broke the antenna rule; the stage left
  them to the next round's whole-block route (``3b5cc72``).
- Slow round (``route_setup``): 328 cells resized and 43 buffers for slew
  and capacitance, 8 cells sized for setup, 13 hold buffers. 53,201 nets
  routed again: global route without overflow, antenna repair on its
  routes with 2,467 diodes and 906 jumpers, and the router from 57,569
  violations to none in 13 passes (43 min for the stage). 160 nets left
  over the antenna rule, for the next round.
- Fast round (``route_hold``): 153 endpoints below 0 at ff (worst -0.174
  ns, TNS -4.93 ns) repaired to +0.05 ns with 23 hold buffers. 54,237 nets
  routed again with 972 new diodes; the router went from 58,144 to none in
  30 passes. 146 nets broke the antenna rule; the antenna round went 5,989,
  1,674, 1,490, 421, 177, 102, 77, 77, 16 and 11 in its 10 passes, and the
  stage kept its database from before that round's 465 diodes, as
  ``route_clean.tcl`` does.

2 Sign-off
==========

``signoff run --record``: SIGNOFF FAIL, 25 checks passed; failed slack,
clocks and electrical; antenna open. DRC 0 markers and LVS clean.

.. table::

   ==============================  =========================================================  ==========================
   Item                            R07                                                        R05a
   ==============================  =========================================================  ==========================
   setup, ss                       -1.14 ns, 17 endpoints, TNS -4.11 ns                       -0.62 ns, 4, TNS -1.79
   hold, ss / tt / ff              +0.235 / +0.026 / -0.005 ns (1 endpoint)                   -0.28 / -0.25 / -0.19
   removal                         met at every corner                                        -0.37 ns at ss
   core_clk port skew, ss          0.63 ns (48 of 64 over 0.5)                                0.90 ns (4 of 64)
   clock-pin slew at tt            124 ps, met                                                373 ps on 1 pin
   latency / skew (sign-off)       4.88 ns / 2.36 ns                                          n/a
   slew pins at ss / tt / ff       588 / 92 / 23, worst 2.77 ns                               289 at ss, worst 1.01
   capacitance pins at ss          95, worst 208 fF on sign_bank_3 ``dout1[21]``              met
   antenna nets                    146                                                        11
   IR drop, worst rail             1.84% (33.1 mV)                                            1.84% (VSS)
   power at tt                     138.8 mW                                                   138.6 mW
   cell area, placed cells         586,615 um2, 63,226                                        575,501 um2
   signal wire                     3,867 mm                                                   3,819 mm
   ==============================  =========================================================  ==========================

Own checks on R07's routed database: floorplan, clock report, SRAM pin
report, scan shift (every bit of the eight chains) and four-state reset
passed. The clock report at ss: core_clk registers 4.680 to 5.914 ns
(skew 1.235), SRAM clock pins +0.463 ns after their mean, the refetch loop
4.785 to 5.608, port registers 4.759 to 5.914, acq_clk 2.885 to 3.509 and
cfg_clk 5.019 to 5.139 ns. Three SRAM pin groups exceed 0.15 ns at ss
(``sign_bank_3`` addr1 0.188, ``tx_bank_0`` addr1 0.192, ``tx_bank_1`` wmask0
0.328 ns), estimates on the macro's typical view.

3 Causes
========

- Setup: the fast-corner round loads the fast corner alone (so that cfg_clk
  does not take the slow latency at the fast corner). Its hold repair mended
  the removal miss on the reset synchronizer with a ``dlygate4sd3_1``
  (``hold34948``) right at ``u_reset_core.u_sync.q``, which costs 1.14 ns at ss
  on every path from that register, and that round could not see the
  setup it broke at ss. The 17 failing endpoints all start there.
- Capacitance and slew: each whole-block route repaired antennas on its own
  routes and kept the diodes of the earlier routes, so diodes piled up on
  the same nets: 30 on ``sign_bank_3.dout1[21]``. 404 of the 789 slew rows at
  ss are diode pins. A further 31 rows are ``wire34502`` to ``wire34907``,
  buffers that the slow round's repair put on nets it read without
  parasitics (EST-0027), among them ``clkbuf_1`` cells driving 470 um.
- Antennas: the fast round's antenna round, in the same session as its
  whole-block route, did not converge in 10 passes. The same round on the
  kept database in a session of its own (trial at 6 threads) went 3,329,
  669, 460, 49 and 0 in five passes and left 4 antenna nets.
- Port skew: core_clk's port registers lie between 4.76 and 5.91 ns at ss,
  and the worst, ``u_image_fifo.credit[1]``, is 0.63 ns after their mean.

4 Changes after R07
===================

- ``dd048da``: the last antenna round runs in a stage of its own,
  ``route_antennas``, on the fast round's database, and the final database
  comes from it.
- ``d4bd6e7``: before each whole-block route the earlier diodes are taken
  out with the wires, and the routed rounds leave their antenna round to a
  session of their own.

- ``93c08ba``: the fast round loads the slow corner too, with both
  corners' extractions, so that setup at ss bounds its hold buffers, and
  the routed repairs leave ``buf_1``, ``clkbuf_1``, ``buf_2`` and ``clkbuf_2``
  out (``ROUTE_REPAIR_DONT_USE``).

The port skew has no change yet.

5 The ECO stage of R07
======================

``make signoff`` went on to the zone-width ECO on R07's final database. The
patch added its 291 cells; placement estimates read -0.80 ns before the
patch (a database with diodes and repairs that the estimate does not fit)
and -6.12 ns after it, and the repair of 42 cells left -6.12 ns (TNS
-209.77 ns). The stage was stopped there, before its route, to free the
cores for the passes with the changes above, so R07's ``make signoff``
did not print its closing line. Its whole-block route would also have
repaired antennas with new diodes, which count against the ECO's limit of
300 cells added or moved.
