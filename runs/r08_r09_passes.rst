====================================================
R08 and R09: routed repairs after R07's diagnosis
====================================================

Both are ``RECORD=1 make signoff`` in clean clones at 8 threads, whose build
folders began with R07's stages up to the detailed route (the same inputs,
by the stages' content stamps), so both ran from the slow-corner round on.
They ran side by side, with CI at low priority beside them.

- R08: commit ``d4bd6e7``. The earlier diodes go with the wires before each
  whole-block route, and the last antenna round runs in a stage of its own
  (``route_antennas``).
- R09: commit ``93c08ba``. As R08, and the fast round loads the slow corner
  too (both corners extracted), and ``buf_1``, ``clkbuf_1``, ``buf_2`` and
  ``clkbuf_2`` are left out of the routed repairs.

1 Stages
========

.. table::

   ==========================================  ==============================  ==============================
   Stage                                       R08                             R09
   ==========================================  ==============================  ==============================
   slow round, before repair (max RC, ss)      -0.39 / TNS -0.91, hold -0.18   the same
   slow round: diodes taken out, then put in   5,967 out, 5,470 in             5,967 out, 5,635 in
   slow round: router passes to none           37 (from 58,965)                38 (from 58,969)
   fast round, before repair                   hold -0.118 ns at ff, 74 ends   setup -0.36 at ss; hold -3.33
   fast round: hold buffers                    1                               2 (16 resized), RSZ-0064
   fast round: router passes to none           22 (from 58,414)                30 (from 59,525)
   route_antennas: nets, passes, nets left     173, 9 passes, 5 left           169, 8 passes, 3 left
   ==========================================  ==============================  ==============================

In R09's fast round, the worst hold figures (-3.33 ns, 546 endpoints) were
on the AXI4-Lite outputs against the forwarded clock ``s_axil_aclk``: with
both corners loaded, cfg_clk takes the slow latency up to its divider at the
fast corner too, so these misses exist only in that session. The repair,
bounded by setup at ss, put in 2 buffers and resized 16 cells and stopped
(RSZ-0064), as intended; sign-off, one corner at a time, found hold met.
Both antenna stages converged, where R07's in-session round had not.

2 Sign-off
==========

Both: SIGNOFF FAIL, 25 checks passed; failed slack, clocks and electrical;
antenna open; DRC 0 markers, LVS clean.

.. table::

   ===============================  =====================  =====================  =====================
   Item                             R07                    R08                    R09
   ===============================  =====================  =====================  =====================
   setup at ss                      -1.14 ns, 17 ends      -0.74 ns, 26 ends      -0.26 ns, 23 ends
   hold at ff / tt / ss, ns         -0.005/+0.026/+0.235   -0.019/+0.010/+0.165   +0.028/+0.047/+0.185
   core_clk port skew at ss         0.63 ns                0.62 ns                0.62 ns
   clock-pin slew at tt             124 ps                 120 ps                 117 ps
   slew pins at ss / tt / ff        588 / 92 / 23          315 / 35 / 23          240 / 35 / 0
   worst slew at ss                 2.77 ns                2.73 ns                1.28 ns
   capacitance pins at ss           95                     84                     71
   antenna nets                     146                    5                      3
   IR drop, worst rail              1.84%                  1.84%                  1.84%
   power at tt                      138.8 mW               138.7 mW               138.7 mW
   cell area                        586,615 um2            577,481 um2            588,105 um2
   signal wire                      3,867 mm               3,846 mm               3,877 mm
   ===============================  =====================  =====================  =====================

R08's setup miss still starts at the reset synchronizer (``u_reset_core.u_sync.q``
to ``u_ingest.transmit[3]``); R09's starts at ``u_acq_fifo.rd_gray[3]``, with
TNS -1.08 ns. Own checks on both routed databases pass: floorplan, clock
report, scan shift (every bit of the eight chains) and four-state reset.
R09's clock report at ss: core_clk 4.679 to 5.900 ns (skew 1.221), port
registers 4.748 to 5.900, acq_clk 2.887 to 3.526, cfg_clk 5.017 to
5.137 ns; four SRAM pin groups exceed 0.15 ns on the typical-only view.

R09's ``make signoff`` ran to its closing line in 141 min from the slow
round on: ``make signoff: 8 passed, 5 failed``. Failed: the base sign-off,
and the four ECO steps. The ECO stage stopped in its whole-block global
route with congestion (GRT-0116), so its views, sign-off (SIGNOFF FAIL, 6
checks passed, with no ECO database to read) and scan shift simulation had
nothing to work on. R08's ECO stage was stopped, as R07's was.

3 Causes left
=============

- Capacitance and slew: the worst pins are SRAM outputs and diodes on long
  nets. Each whole-block route puts in about 5,500 diodes after the slow
  round's slew repair, and no repair follows them.
- Setup: the slow round repairs on the extraction of the database before
  its whole-block route; the route after it changes every wire, and the
  fast round only repairs hold.
- Port skew: the tree balances the port registers on estimated wires;
  routed, the scan chain ends and the image FIFO's credit registers sit up
  to 0.62 ns from the mean.
- ECO: its whole-block global route reads the base's REROUTE adjustments
  but the patch's placement, and congests.
