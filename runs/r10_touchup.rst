=====================================================
R10: a touch-up stage on the routed database (failed)
=====================================================

R10 is ``RECORD=1 make signoff`` in a clean clone of commit ``9ba8f52`` at 8
threads. Its build folder began with R09's stages up to the last antenna
round (the same inputs, by the stages' content stamps), so it ran the new
stage ``route_touchup`` and everything after it. The ``make signoff`` driver
was stopped once the base sign-off had printed its verdict, before its ECO
steps, so R10 has no closing line; the sign-off command itself ran to its
end (its DRC step took 2,011 s). It wrote its figures into the clone's
``runs/signoff.csv``; the committed file holds R09's, and the table below
gives R10's.

1 What the stage does
=====================

``flow/scripts/route_touchup.tcl``, on the extracted parasitics of the
routed database (maximum RC, slow corner only):

- each ``core_clk`` port register that arrives more than 0.25 ns before the
  mean of the port registers gets one or two delay cells on its clock pin,
  chosen by the arrival that they give;
- ``repair_design`` (slew and capacitance), ``repair_timing -setup``, and
  ``repair_timing -hold`` at the slow corner with a 0.1 ns margin;
- the unchanged cells are locked, the new and resized ones legalized, and
  only the nets on changed cells lose their wires; incremental global and
  detailed route, bounded to 24 passes, with the input database kept if the
  router leaves violations;
- in R10, an antenna round in the same session.

Both corners were loaded in the first trial of the stage, on R09's
database. There, cfg_clk took the slow latency up to its divider at the fast
corner too, and the session read -2.58 ns of setup and -2.08 ns of hold on
``s_axil_awready`` and ``s_axil_arready``, which sign-off, one corner at a
time, does not see; the repairs spent their passes there. The stage loads
the slow corner alone since then. The second trial (slow corner, no hold
repair) routed its 821 nets from 13,944 violations to 27 in eleven passes
and was stopped there to free the cores for R10.

2 The stage in R10
==================

.. table::

   =========================================  ===========================================
   Step                                       R10
   =========================================  ===========================================
   before (flow SDC, slow corner, max RC)     setup -0.80 ns, hold +0.18 ns at ss,
                                              237 slew and 71 capacitance misses
   port registers, core_clk                   10 early, 11 delay cells on 6 leaf nets;
                                              in-session widest from their mean 0.63 to
                                              0.30 ns
   repair_design                              100 resized, 386 buffers in 172 nets
   repair_timing -setup                       21 resized, 4 pin swaps; -0.61 to +0.06 ns
   repair_timing -hold (ss, margin 0.1)       5 buffers; -0.12 to +0.13 ns
   incremental route                          520 cells changed, 831 nets; 23 passes,
                                              13,170 to 0 violations
   antenna round, same session                45 nets; 10 passes, 3,160 to 11 violations;
                                              database before the diodes kept
   =========================================  ===========================================

3 Sign-off and diagnosis
========================

SIGNOFF FAIL, 25 checks passed; slack failed; antenna, clocks and electrical
open (their rows in ``signoff/pending`` are R09's). DRC passed with 0
markers and LVS was clean.

.. table::

   ===============================  ========================  ========================
   Item                             R09                       R10
   ===============================  ========================  ========================
   setup at ss                      -0.26 ns, 23 ends         -1.34 ns, 4 ends
   hold at ff / tt / ss, ns         +0.028/+0.047/+0.185      -0.099/-0.103/-0.047
   core_clk port skew at ss         0.62 ns                   0.70 ns
   clock-pin slew at tt             117 ps                    117 ps
   slew pins at ss, worst           240, 1.28 ns              222, 1.17 ns
   capacitance pins at ss, worst    71, 183.5 fF              66, 179.7 fF
   antenna nets                     3                         45
   placed cells, cell area          61,063, 588,105 um2       61,465, 592,602 um2
   power at tt, IR drop             138.7 mW, 1.84%           139.0 mW, 1.84%
   ===============================  ========================  ========================

Port skew. Sign-off counts each port register from the mean clock arrival
of all registers of its clock, not of the port registers alone. In R09 the
7,447 ``core_clk`` registers had a mean of 4.840 ns at ss (read from the
sign-off's timing facts), and the 64 port registers a mean of 5.31 ns. The
early port registers (scan chain ends and ``u_image_fifo.credit[2..5]``,
4.71 to 4.77 ns) were within 0.13 ns of 4.84; the late ones, the image FIFO
outputs at 5.38 to 5.46 ns, were the misses. The stage delayed the early
ones towards 5.4 ns, and the skew grew to 0.70 ns
(``receive_term[16]`` at 5.54 ns). The tree stage's port balancing takes
the same wrong mean (``cts.tcl``, port registers section), which is the
cause of this miss since C03. The fix is to balance about the mean of all
registers of the clock and to move the image FIFO's output leaf earlier;
it is not made.

Setup. The worst path, ``u_ingest.upper_pending`` to
``u_ingest.transmit[3]``, now runs through buffers that the stage's
``repair_design`` put in (for example ``wire36190``, a ``buf_6`` driving 23
pins and 277 fF with 0.85 ns of slew at ss). The edited nets keep the
parasitics of their old wires in that session (EST-0027), so the repair
read every split net as still long and buffered again; sign-off, on the new
wires, found the result slower. Launch and capture also differ by 0.65 ns
of clock arrival on this path.

Hold. The delay cells came late on the scan link into
``u_image_fifo.credit[2]`` (from ``u_refetch_decision.step[0]``): hold
read -0.10 ns at ff and tt and -0.05 ns at ss. The slow-corner hold repair
with 0.1 ns of margin did not stand in for the fast corner.

Antennas. The antenna round in the session of the incremental route did
not converge in its ten passes, as R07's in-session round had not, so the
stage kept its database with 45 antenna nets.

4 Outcome
=========

The stage stays in the flow as an option (``ANTENNA_INPUT=route_touchup``
puts it between the fast-corner round and the last antenna round, which
then runs in a session of its own), and the default chain is R09's again:
``route_hold``, ``route_antennas``, ``final``. What the stage showed:

- an incremental route of about 800 nets on the routed database converges
  (23 passes to none), where R04's and R05's routed rounds had stalled;
- ``repair_design`` on extracted parasitics needs the edited nets
  re-estimated or re-extracted before it can judge them;
- the port-skew target is the clock's mean, which the tree stage has to
  take too.
