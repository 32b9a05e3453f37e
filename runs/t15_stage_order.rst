======================================================================
T15 and T16: own guides beside the global route's, stage order
electrical, timing, antennas, a closing stage, and the sign-off runs
R14, R15 and R16
======================================================================

T15 is a series of trials on the stages of R13c up to the fast-corner
round (``route_hold``), each running the stages after it at 8 threads with
the scripts of its time, trial T16 of a closing stage on R15's stages,
and three sign-off runs, R14, R15 and R16.

1 Cause of the T14 router stalls
================================

In T14 every router run on the routed database after the first run that
used guides of its own held at 5 to 11 markers, and some markers named no
net. ``route_on_own_guides`` cleared every guide of the block
(``grt::clear_route_guides``) and read a guide file of its own nets back
in. On the database after it, 85 of the 55,557 nets had guides: the global
route's guides of every other net were gone, so that the next detailed
route could not reroute a net that an edit had touched, and nets that only
lost their wires stayed open.

The procedure (``flow/scripts/guides.tcl``) now destroys and creates the
``dbGuide`` objects of its own nets alone and leaves every other net's
guides as the global route left them. With this, no router run of T15a to
T15e held at a marker that names no net.

2 Trials
========

The figures of T15a and T15e are the own reading of the R13 record
(maximum-RC extraction at ss, minimum at ff, one corner a session, the flow
SDC), not sign-off's. Slew and capacitance are pins over the limit at ss,
antenna the nets that the stages' own check leaves.

.. table::

   =====  ====================================================  =======  =======  =====  =====  =======
   Trial  Change                                                Setup    Hold ff  Slew   Cap    Antenna
   =====  ====================================================  =======  =======  =====  =====  =======
   T14j   T14 settings, antenna stage first (reference)         -0.02    -0.06    25     0      24
   T15a   T14j with the guides fixed                            +0.14    +0.05    5      0      2
   T15e   order electrical, timing, antennas; three electrical  +0.10    +0.05    n/a    n/a    1
          rounds; timing stage with the SDC after the SPEF
   =====  ====================================================  =======  =======  =====  =====  =======

- T15a (commit ``804a819``): the antenna stage, the electrical stage with
  clock-net twins and its two rounds, and the timing stage all ran with no
  router marker left. The timing stage's repairs reached the final
  database this time.
- T15b to T15d (the working tree after ``804a819``, electrical stage on the
  fast round's database): the electrical stage's first round routed 127
  SRAM read outputs again, 34 of them carrying antenna diodes, gave the five
  clock nets over the limit twins and placed 18 buffers; its second round,
  with violating data nets routed on their own guides, took the slew pins
  from 25 to 0 with no capacitance miss, and its third round found nothing
  to do. Its own reading after it was setup -0.15 to -0.18 ns, with the SDC
  read before the SPEF, so that port budgets counted from the register
  picked on placement estimates. In T15b the timing stage's resizer found
  no global-route tree for ``net23083`` (``RSZ-0074``); holding the net did
  not help, and routing it again on fresh guides did.
- T15e (commit ``6542467``): the timing stage, now reading the SDC again
  after the SPEF, took slow-corner setup from -0.12 ns to +0.10 ns (one
  resize, one pin swap) and fast-corner hold from -0.01 ns to +0.05 ns
  (20 cells), with no router violation left. The antenna stage, last,
  found 167 antenna nets; its first round held at 1 marker (a short at a
  new diode of ``_00521_``), stripped that net and routed it again, left 9
  nets, and its second round left 1 (``pixel[23]``, met3 side-area ratio
  1,305 against 400, with no diode on it). Its slew and capacitance after
  the antenna stage were not read: the own measurement of T15e was cut off
  with the machine.
- T15f: a third antenna round on T15e's database, with the code of
  commit ``9487064``, was cut off with the machine; its result is not
  known. R15 ran that code (section 4).

3 Sign-off run R14
==================

R14 is ``RECORD=1 make signoff`` in a clean clone of ``804a819``, whose
build folder was seeded with T15a's stages. Its ``signoff run`` printed
SIGNOFF FAIL for ``nakusp_tfm``: 26 checks passed, antenna failed on two
nets (``net33088`` and ``net33013``, met2 side-area ratio 547.6 against
400), and electrical stayed open on 5 slew pins (worst ``_46363_/A``,
0.846 ns; nets ``_16822_``, a ``nor2_8`` whose route detours round the
corner of ``sign_bank_3``, and ``wire36130``'s input net) and one
capacitance pin (``sign_bank_3`` ``dout1[8]``, 28.16 fF against 27.56 fF,
with 18 antenna diodes on the net). Setup was +0.134 ns at ss, hold
+0.053 ns at ff, power 138.74 mW; slack, clocks, DRC, LVS and IR drop
passed, and so did the floorplan, clock-report, SRAM-pin, scan shift and
reset checks. ``runs/signoff.csv`` was not renewed from R14, and its
sign-off excerpt was lost with the machine before it was committed. The
run was cut off in the ECO step, in the whole-block detailed route after
the ECO's global route had passed.

R14's two misses led to the commit ``6542467``: the antenna stage moved to
the end, behind the timing stage, so that no later stage reroutes its nets,
and the electrical stage routes SRAM read outputs that carry diodes again.

4 Sign-off run R15
==================

R15 is ``RECORD=1 make signoff`` in a clean clone of ``9487064`` with an
empty build folder, after the machine had been replaced: every stage from
synthesis on ran at 8 threads, and the layout step took 15,130 s (4.2 h).
The stages up to the fast-corner round are those of R13 and T15; the
electrical and timing stages repeated T15e's figures on their own reading
(electrical rounds of 18 and 2 buffers and a third with nothing to repair,
timing stage setup -0.12 to +0.10 ns at ss, 1 resize, and hold +0.05 ns at
ff, 16 buffers). The antenna stage found 167 antenna nets; its first round
left 9 with no router violation, its second 1 (``pixel[23]``, which had
no diode), and its third, new in ``9487064``, routed that net again bare,
gave it a diode and left none.

Its ``signoff run`` (``runs/r15_signoff_excerpt.txt``) printed SIGNOFF
FAIL for ``nakusp_tfm``: 26 checks passed, antenna, DRC and LVS among
them, and two failed:

- slack: setup -0.083 ns at ss in functional mode, 2 of 19,043 endpoints,
  TNS -0.160 ns; ``u_acq_fifo.rd_gray[3]`` to
  ``u_coherence_unit.sign_csb0[0]``, captured through a clock-net twin of
  the electrical stage (``clktree_63_446_twin1_2``). The timing stage had
  read +0.10 ns on the same path before the antenna stage's diodes.
- electrical: 23 pins over 0.75 ns of slew at ss in both modes, on two
  nets whose drivers the antenna stage had loaded with new diodes:
  ``place31807`` (``buf_2``) with 16 diodes and the D pin of
  ``u_coherence_unit.transport[240]``, 0.827 ns, and ``_32968_``
  (``nand3_1``) with a diode and ``place18732``, 0.787 ns. Slew at tt and
  ff and capacitance at every corner were met (worst capacitance 11.02 fF
  at tt on ``sign_bank_3`` ``dout0[0]``, against 27.56 fF); the check also
  failed the capacitance row of ``signoff/pending``, which no miss used
  any more.

Hold was met at every corner in both modes (+0.040 ns at ff, +0.093 ns at
tt, +0.315 ns at ss; removal +0.064 ns at ff), port skew at ss 0.372 ns for
``core_clk`` (at most 0.5), 0.365 ns for ``acq_clk`` and 0.045 ns for
``cfg_clk``, clock-pin slew 143.6 ps at tt (at most 150), IR drop 1.84 %
(33.2 mV) on VSS, power 138.78 mW at tt, cell area 586,170 um2 and wire
3,851 mm. The sign-off step took 3,043 s beside trial T16. The floorplan
check passed after it.

5 Closing stage and trial T16
=============================

Both R15 misses sat on nets that the antenna stage, last, had loaded. The
new closing stage (``route_closing``, commit ``4bd7cab``) runs on the
antenna stage's database: on extracted parasitics at ss with the SDC read
after them, it sizes up the driver of each net over the slew limit within
its family (clock nets and held cells excluded), repairs setup by sizing
and pin swaps alone (no buffer, no clone, no removal), legalizes the
changed cells with every other cell locked, routes the nets of moved,
resized or pin-swapped cells again, and runs the bounded antenna round.

Trial T16 ran it on R15's stages. Its own reading before repair equalled
sign-off's (setup -0.08 ns, 23 slew pins); it sized ``_32968_`` to
``nand3_2`` and ``place31807`` and ``place25606`` to ``buf_4`` (slew pins
23 to 0), and one pin swap took setup to +0.15 ns. Four cells changed, 11
nets were routed again with no router violation, and no antenna net was
left. The first try crashed in the pin swap (``GlobalRouter::addDirtyNet``),
because the incremental global route was opened only after the repairs;
it is now opened before them. The first version also routed only the nets
of moved or resized cells, which misses the nets of a pin swap; the stage
now compares each cell's pin connections as well.

6 Sign-off run R16
==================

R16 is ``RECORD=1 make signoff`` in a clean clone of ``4bd7cab``, brought
to ``6d43d56`` (the emptied pending list) before its sign-off step, whose
build folder was seeded with T16's stages, so that the layout step ran
synthesis again (unchanged netlist) and no layout stage.

Its ``signoff run`` (``runs/r16_signoff_excerpt.txt``) printed SIGNOFF
PASS for ``nakusp_tfm``: 28 checks passed, and lock, frozen, rebuilt,
levels, faults and record were not applicable. The figures:

.. table::

   ==================================  ==========================  ==========================
   Figure                              R15                         R16
   ==================================  ==========================  ==========================
   Setup at ss, func                   -0.083 ns, TNS -0.160 ns    +0.087 ns, TNS 0
   Setup at ss, shift                  +1.99 ns                    +2.21 ns
   Hold at ff, tt, ss (both modes)     +0.040, +0.093, +0.315 ns   +0.040, +0.094, +0.315 ns
   Slew pins over 0.75 ns at ss        23 (worst 0.827 ns)         0 (worst 0.597 ns)
   Capacitance pins over               0                           0
   Antenna nets                        0                           0
   Port skew at ss, core_clk           0.372 ns                    0.372 ns
   Clock-pin slew at tt                143.6 ps                    143.6 ps
   IR drop, worst rail                 1.84 %                      1.84 %
   Power at tt                         138.78 mW                   138.78 mW
   Cell area                           586,170 um2                 586,180 um2
   DRC markers, LVS                    0, clean                    0, clean
   ==================================  ==========================  ==========================

The worst setup path is now ``u_acq_fifo.rd_gray[3]`` to
``u_ingest.transmit[3]``, as in R13c. The own checks after it passed:
floorplan, clock groups (``runs/r16_clock_groups.txt``), the SRAM pin
report (three pin groups over the own 0.15 ns target on the typical view,
``tx_bank_0`` ``addr1`` 0.517 ns, ``tx_bank_1`` ``addr1`` 0.212 ns and
``wmask0`` 0.597 ns, as since R05), the scan shift simulation and the
four-state reset simulation. The sign-off step took 2,543 s. The ECO steps
of the same ``make signoff`` were still running when this record was
written; R16's closing line is not recorded.

7 Defaults
==========

The flow's defaults are R16's chain: ``route_hold``, ``route_electrical``
(``ELECTRICAL_CLOCK_NETS=2``, ``ELECTRICAL_GUIDE_SPAN=60``,
``ELECTRICAL_DETOUR_SPAN=400``, ``ELECTRICAL_ROUNDS=3``), ``route_timing``
(``TIMING_STAGE=1``), ``route_antennas`` (``ANTENNA_STAGE_ITERATIONS=20``,
``ANTENNA_ROUNDS=4``), ``route_closing`` (``CLOSING_STAGE=1``,
``CLOSING_SETUP_MARGIN=0.1``), ``final``, with ``REROUTE_RETRIES=2``.

8 Open
======

- The capture path of ``sign_csb0[0]`` runs through a clock-net twin of
  the electrical stage, and every stage after the timing stage moves its
  slack; it was the worst setup path in R15.
- R16's database was not rebuilt from an empty build folder at its own
  commit; R15 was, at ``9487064``, and R16 added only the closing stage
  on its stages.
- The closing stage sizes drivers only; a net over the slew limit whose
  driver family has no larger cell stays over, and is named in its log.
