====================================================================
R12: the touch-up between the routed rounds, and the closing run
====================================================================

R12 is ``RECORD=1 make signoff`` in a clean clone at 8 threads. Its build
folder began with R09's stages up to the slow-corner round
(``route_setup``; the same inputs, by the stages' content stamps), so it
ran the touch-up stage and every stage after it. It took three attempts,
each in the same clone and folder after a commit; the closing run R12b
then signed off the routed database of the third at the commit that
updated ``signoff/pending``.

1 What changed against R09 and R10
==================================

- The touch-up stage (``flow/scripts/route_touchup.tcl``) now runs between
  the slow-corner round and the fast-corner round: ``route_hold`` reads its
  database (``HOLD_INPUT = route_touchup``), so the fast-corner hold repair
  and its whole-block route follow every edit of the touch-up. In R10 it
  came after the fast-corner round, and hold missed at ff and tt.
- Port registers are balanced about the mean clock arrival of every
  register of their clock, as sign-off counts them (R10 record, section 3),
  read in the session on the extracted wires. A late group of port
  registers on one leaf net gets a tap of its own at the centre of the
  group, fed from a net up to three levels higher in its branch; the net
  and the tap's size (``clkbuf_4``, ``_8``, ``_16``) are chosen by the
  arrival they give, aimed at the mean plus 0.1 ns, with the clock pins'
  slew at most 0.22 ns at ss.
- No slew repair in the touch-up (``TOUCHUP_REPAIR_DESIGN = 0``): in R10
  it read the edited nets on their old wires and stacked buffers on them.
- Setup repair without gate cloning, and a new buffer that the repairs
  left driving only antenna diodes gives them back to its input net and
  goes (section 2).
- The fast-corner round's incremental global route, which the whole-block
  route replaces at once, may end congested (section 2).

2 Attempts
==========

.. table::

   =======  ========  ============================================================
   Attempt  Commit    Outcome
   =======  ========  ============================================================
   1        3786fa4   touch-up passed; the fast-corner round's router stopped with
                      DRT-0222 on ``clone34921/X``: a gate clone of the touch-up's
                      setup repair was left driving only six antenna diodes, and
                      the round takes the diodes out before its whole-block route
   2        23b6993   setup repair with ``-skip_gate_cloning``, and a stop on any
                      new cell that drives no load; the stop fired on a buffer
                      named ``split`` (a load split of the setup repair) driving
                      only diodes, so the check was seen to fail on a bad case
   3        f040294,  the buffer gives its six diodes back to ``net25656`` and
            1afb070   goes; the fast-corner round's incremental global route
                      stopped with GRT-0116 before the whole-block route, and was
                      let end congested (1afb070); then every stage passed
   =======  ========  ============================================================

The third attempt's stages, with their own figures (flow SDC, extracted
parasitics of their input, one corner a session as in the earlier rounds):

.. table::

   ===========================================  =============================================
   Stage                                        Figures
   ===========================================  =============================================
   touch-up, before (ss, max RC)                setup -0.36 ns, hold -0.43 ns at ss;
                                                core_clk port registers 4.994 to 5.765 ns,
                                                mean of every register 5.117 ns
   port-register taps                           54 late registers on 15 leaf nets, 15 taps
                                                (9 fed from ``clknet_tree_63_446``, two
                                                levels up); widest from the mean 0.648 to
                                                0.219 ns in the session
   setup repair                                 -0.36 to +0.05 ns (4 resized, 1 buffer
                                                that drove only diodes, removed)
   hold repair at ss (margin 0.1)               57 endpoints, -0.43 to +0.10 ns, 53 buffers
   incremental route                            70 cells new, moved or resized, 148 nets,
                                                0 router violations; 181 antenna nets left
                                                for the next round
   fast-corner round (both corners loaded)      21 resized, 3 hold buffers; 5,635 diodes out,
                                                whole-block route 0 overflow, router
                                                59,611 to 0 violations in 22 passes
                                                (53 min in all)
   last antenna round                           157 antenna nets after the router, 580
                                                diodes, router 4,578 to 0 in 8 passes,
                                                10 antenna nets left (9 min)
   ===========================================  =============================================

3 Sign-off
==========

The first attempt's sign-off was not reached, and the third's ran up to its
DRC step and was stopped once its verdict was clear: it failed slack and
clocks only because ``signoff/pending`` still held R09's setup and
port-skew rows, and sign-off asks for a row with nothing under it to be
removed. Those rows were removed and the others given R12's figures
(commit ``19567f7``).

R12b is ``RECORD=1 make signoff`` in a clean clone of ``19567f7`` whose
build folder held the third attempt's stages (the same inputs, by their
content stamps), so no layout stage ran again. Its sign-off step took
1,936 s at ``-j 15`` (``r12_signoff_excerpt.txt``; ``runs/signoff.csv`` was
rewritten with its figures).

SIGNOFF OPEN, 27 checks passed; antenna and electrical open, each under its
pending row. Slack and clocks pass for the first time.

.. table::

   ===============================  ========================  ========================
   Item                             R09 (R11)                 R12b
   ===============================  ========================  ========================
   setup at ss                      -0.26 ns, 23 ends         +0.063 ns, met
   hold at ff / tt / ss, ns         +0.028/+0.047/+0.185      +0.026/+0.042/+0.214
   shift mode, setup / hold         met                       +2.057 ns at ss /
                                                              +0.026 ns at ff
   core_clk at ss, ns               4.679 to 5.900,           4.341 to 5.847,
                                    skew 1.221, mean 4.840    skew 1.506, mean 4.810
   acq_clk / cfg_clk at ss, mean    2.887 to 3.526 /          2.715 to 3.310, 2.850 /
                                    5.017 to 5.137            4.664 to 4.752, 4.709
   port skew (worst clock)          0.62 ns core_clk, fail    0.436 ns, met (core_clk
                                                              0.419 at ss, limit 0.5)
   clock-pin slew at tt             117 ps                    149 ps (at most 150)
   slew pins at ss / tt, worst      240 / 35, 1.28 ns         283 / 0, 1.154 ns
   capacitance pins ss/tt/ff        71/69/63, 183.5 fF        83/80/78, 217.1 fF
   antenna nets                     3                         10
   DRC, LVS                         0 markers, clean          0 markers, clean
   router violations, overflow      0, 0                      0, 0
   IR drop, power at tt             1.84%, 138.7 mW           1.84%, 138.8 mW
   placed cells, cell area          61,063, 588,105 um2       61,064, 588,329 um2
   ===============================  ========================  ========================

The port-skew figure is sign-off's own (``port_skew_ns``); the per-clock
ranges and means are read from its timing facts (``sta.tsv``, clock-pin
arrivals at ss). The clock-pin slew at tt rose to 149 ps, 1 ps inside the
limit; the taps' leaf nets are the likely cause and are not yet checked
pin by pin. The own checks passed on the routed netlist: floorplan and SRAM
pin registers, clock groups, SRAM pin slews, the scan shift simulation
through the eight chains, and the four-state reset simulation.

4 Diagnosis of what is open
===========================

Slew. The pins over 0.75 ns at ss are antenna diodes of long nets and
their drivers' loads, as in R09; tt and ff are now met. The whole-block
routes of the two rounds put their diodes in after the repairs that judged
the nets' slews. A slew repair on the routed database that reads the new
wires (extracted again, or estimated for the edited nets) before it
judges them is not written.

Capacitance. The misses are SRAM read outputs (``dout1``) whose capture
register stands beside the pin, yet whose routes are long: R11's
``sign_bank_3.dout1[17]``, 16 um from its register, left the pin on met4,
ran 166 um east on met3, 180 um on met1, and came back over 300 um on met3
to the register, with 24 antenna diodes on the way (R11's final DEF). The
band above the sign banks' top edge, where their pins, pin buffers,
capture registers and diodes all sit, is too crowded for the router to
reach pins a few microns apart. Room above that edge, or the capture
registers moved off the pin row, is the next step; neither is tried.

Antenna. Ten nets are left after the last round converged with no router
violations (three in R09). The round repairs on the router's wires and
stops at its pass limit.

5 The ECO steps of R12b
=======================

The zone-width ECO stage ran on R12's final database after the nine base
steps of ``make signoff`` had passed (37 min). The patch added its 291
cells (12 flops, 279 gates, 232 outside the ECO rooms). On placement
estimates setup read +0.15 ns before the patch, -5.75 ns after it, and
-4.18 ns after the repair resized 80 cells (46 counted as added or
resized). The whole-block global route had no overflow this time (GRT-0116
in R09 and R11), and its antenna repair inserted 1,653 diodes. The router
went 62,936, 39,198, 37,005, 6,862, 1,783, 1,196, 728, 565, 194, 132, 49,
19, 4, 4, 1, 1 and 0 violations in 17 passes. The antenna round after it
found 109 antenna nets and was inserting diodes when the run was stopped,
about 65 minutes into the ECO stage, to land. No ECO database was saved,
and ``make signoff`` printed no closing line. Even with a converged route,
the diodes alone exceed the ECO's limit of 300 cells added or moved, and
the setup miss of the new logic stands (E04, section 4).
