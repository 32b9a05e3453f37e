==========================================================
R21 Abort fixes: the base laid out again, the ECO on it
==========================================================

R21 is the base revision built from an empty build folder after the RTL
change of commit ``fe644ee``, and the zone-width ECO taken on its routed
database. Synthesis and the stages up to the detailed route ran at
``fe644ee``; the routed stages ran on the flow fixes of ``9ca4100`` and
``9670570`` (section 2), which came while the run stood at them. No stage
before the one that failed ran again.

1 RTL and constraints
=====================

Two faults in the ingest and the register block, each shown by a new bench
test written from the interface document, section 4:

- ``disabled_cut``: with ``CTRL.enable`` at 0, a frame cut by the next
  frame's first beat lost that frame. The ingest took the beat from the
  acquisition FIFO, aborted the running frame and dropped the start. The
  beat now aborts the frame and waits in the FIFO until enable is set.
- ``abort_flag``: ``STATUS.aborted`` stayed clear when ``ABORTS`` rose by
  two in one cycle (a frame mark inside a frame), or by an even count in
  one ``cfg_clk`` period (marks taken on consecutive ``core_clk`` cycles).
  The register block compared bit 0 of ``ABORTS`` with its copy of the
  previous ``cfg_clk`` edge; it now compares bits 2:0, since ``ABORTS``
  rises by at most four in that period.

The tests were run with Verilator against the RTL before and after the
change; the lines below are theirs.

.. table::

   ==============  ==========================================  ======================================
   Test            RTL before ``fe644ee``                      RTL at ``fe644ee``
   ==============  ==========================================  ======================================
   disabled_cut    3 errors: 9 beats taken with enable clear,  0 errors: 8 beats taken, frame B exact
                   watchdog, 32 image beats never came         after 2, 512, 4,001 and 8,001 beats
   abort_flag      16 errors: STATUS reads 0 after a mark      0 errors: STATUS 2 after every abort,
                   inside a frame, and after 2, 4, 6 and 8     96 image beats of the frame after
                   held marks
   ==============  ==========================================  ======================================

To fit the bench's twelve runs, ``steep``, ``extreme`` and ``refetch`` run as
one run (``cases``). ``signoff run --only lock,design,bench,coverage,mutants``
at ``fe644ee`` passed all five, with the three mutant survivors of the B01
record. The ECO bench's own list is at twelve runs and does not hold the two
tests; they pass on the patched RTL when run by hand (``+test=disabled_cut``,
``+test=abort_flag``) and fail on the patched RTL before ``fe644ee``.

The shift mode held the three reset pins constant, for a reason that did
not hold: no mode timed the path from a reset pin through the test-mode
bypass to the registers. The shift mode now leaves them free and times
their recovery and removal from the port constraints' input delays (0 to
10 ns after the domain's clock at its registers). The flow gives the reset
pins the same earliest input delay, so that its hold repair covers those
paths; the functional mode and the views keep the hold exception on them.
On the hold stage's placement estimate, removal from ``core_rst_n`` read
+0.27 ns at ff and recovery +26.1 ns.

2 Layout
========

Synthesis gave 37,628 cells, and the floorplan the frozen outline (die
3833.64 x 2556.80 um). The stages to the detailed route ran through at
``fe644ee`` without change. Three routed stages then stopped on the new
database, each at a case that the previous layouts had not met:

- ``route_setup``: the whole-block global route after the repair
  overflowed by 116 on met2 to met4, every overflow at a
  ``sign_bank_3.dout1`` pin. Those pins reach 0.26 um below a gcell edge,
  and after a detailed route the global router takes a pin at the
  detailed router's access point, which there lies in the gcell inside
  the macro. The same route on the hold stage's database, before any
  detailed route, had none, and with the SRAMs' access points cleared
  neither had the routed one (probes on both). Allowing the overflow
  instead led the antenna repair to 1,160 jumpers and 3,369 diodes, and
  then GRT-0232. The round now clears the SRAMs' access points before
  that route (``9ca4100``); its router then went from 52,859 to 0
  violations in 37 passes.
- ``route_touchup``: the incremental route stopped with DRT-1231 on
  ``u_frame_control.coh_cycles[28]`` ``RESET_B``, a cell that had not
  moved. A wrapper of the router now takes the wires of a net on such a pin
  off and routes again (``9670570``). The route then held at 375 markers
  from its first pass, in untouched wires about the sign banks, and a
  round of the 194 nets in them left the same 375. Since the fast-corner
  round takes every wire off and routes the block again, the touch-up now
  goes on with them, keeping its port-register taps (``core_clk`` port
  registers 0.672 ns from the mean of all its registers before, 0.253 ns
  after).
- ``route_antennas``: its third round repaired 4 nets and the router then
  stopped at once with DRT-0352 (guides saved as congested), which ended
  the stage. Such a round now keeps the last round's database, as one
  that leaves router violations does (``a9aaa0f``).

The stages' own figures at ss on extracted parasitics:

.. table::

   ================  ===============  ==============  =================
   Stage             Setup (ns)       Slew pins       Router violations
   ================  ===============  ==============  =================
   detail_route      +0.25            not read        0
   route_setup       +0.48 (est.)     7               0
   route_touchup     +0.13            95              375, routed again
   route_hold        -0.62 (both)     2               0
   route_electrical  -0.66 before     47 before       0
   route_timing      -0.20 to +0.10   0               0
   ================  ===============  ==============  =================

The fast-corner round loads both corners, in which ``cfg_clk`` takes the
slow latency up to its divider at the fast corner too; its hold figures
(-3.21 ns before, -1.47 ns after) are of that kind, as in every run since
R09, and sign-off reads one corner at a time.

3 Base sign-off
===============

``signoff run signoff/nakusp_tfm.toml -j 7 --record`` on the final
database (about 30 minutes) gave ``SIGNOFF FAIL nakusp_tfm (not signed
off): 27 passed; failed: clocks, electrical; not applicable: frozen,
rebuilt, levels, faults, record``. Its lines for the two failed checks:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 22 pins over; worst place23706/A 1.187 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 2 pins over; worst place23706/A 0.8123 ns (at most 0.75)
   FAIL  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 179.91 ps (at most 150), u_image_fifo.m_img_tdata[8]$_DFFE_PP_/CLK; 3 of 8123 pins over

The slew pins sit on ``net28739``, a ``buf_16`` above ``sign_bank_3`` that
drives two buffers 0.5 mm down and 0.35 mm across and carries 12 antenna
diodes; the closing stage read the same 22 pins and, sizing drivers only,
had no larger cell for it. The clock pins are on ``clknet_port_12_0``, a
``clkbuf_4`` port tap that the touch-up placed 115 um from
``m_img_tdata[8]``. Both stand in ``signoff/pending``.

The base's figures against release 1.1 (R16's database):

.. table::

   ==============================  ================  ================
   Figure                          R16 (rel. 1.1)    R21
   ==============================  ================  ================
   setup at ss, func               +0.087 ns         +0.108 ns
   hold, worst corner              +0.040 ns         +0.049 ns
   removal, shift, ff              not timed         +0.665 ns
   recovery, shift, ss             not timed         +18.84 ns
   slew pins over at ss            0                 22
   clock pins over 150 ps at tt    0                 3
   antenna nets                    0                 0
   DRC, LVS                        clean             clean
   power at tt                     138.78 mW         139.24 mW
   cells synthesized               37,636            37,618
   cell area                       586,180 um2       559,623 um2
   wire                            3,851 mm          3,835 mm
   ==============================  ================  ================

Passed: lock, design, size, structure, equivalence, bench (16 items),
coverage, crossings (the shift mode was not searched, as the tool notes),
antenna, grid, placement, gate simulation (24), parasitics, corners,
slack (48 items), power, macros, exceptions, constraints, SDC, routing,
IR, RTL, mutants (survivors 4, 7, 13 and 105, as in the B01 record), LVS,
DRC and goals. The scan shift simulation on the routed netlist passed: all
eight chains shift every bit.

4 Zone-width ECO on the new base (R21b)
=======================================

The ECO stage's patch stopped on the new base netlist: bit 4 of the image
FIFO's credit adder is now a ``nand2`` of a ``nand3`` and an ``a21o`` on
``credit[3]``, the low carry and X4, so no single net carries the carry
into bit 4. The patch now takes the low carry and X4 from the cone of
``credit[4]``'s D input and builds that carry from the low carry and
``credit[3]``, one ``and2`` more (``1cfc76a``). ``make eco`` then ran in 23
minutes: 298 cells added and 5 swept, 537 patched nets (499 on the box of
their pins, 17 on the base's guides), 35 new cells sized, no router
violation, 31 antenna nets after the router and 58 diodes, 7 nets left.

``signoff run signoff/nakusp_tfm_eco.toml -j 7 --record``, beside the
base's, gave ``SIGNOFF FAIL nakusp_tfm_eco (not signed off): 26 passed; failed: slack, clocks; open: antenna, electrical``. The slack check failed only on the pending row of R20's setup miss, which nothing breaks any more (the row is removed); setup and hold pass at every corner. DRC, LVS, IR, equivalence, RTL, bench, gate simulation (24), coverage, mutants, frozen and goals pass. Against R20, on the previous base:

.. table::

   ===============================  ================  ================
   Figure                           R20               R21b
   ===============================  ================  ================
   setup at ss                      -1.43 ns          +0.078 ns
   hold, worst corner               +0.041 ns         +0.046 ns
   slew pins over at ss             490               427
   worst slew, lane select pins     4.41 ns           4.965 ns
   capacitance pins over at ss      10                3
   clock pins over 150 ps at tt     0                 20
   antenna nets                     6                 7
   worst antenna ratio              7,266             1,466
   cells added, removed, diodes     297, 3, 96        298, 5, 58
   ===============================  ================  ================

The ECO's views were rebuilt (``make eco-views``), and its scan shift
simulation passed on the routed netlist (all eight chains). The bench's
two abort tests are not in the ECO's twelve runs; on the patched RTL they
passed by hand (``+test=disabled_cut``: 5 CHECK lines, ``+test=abort_flag``:
13, 0 errors each).

5 Cycle comparison
==================

``make cycle-compare`` on both routed netlists printed ``cycle-compare: 15
passed, 0 failed`` (``runs/r21_cycle_compare.txt``). At width 0 the base
and the ECO, on RTL and on their netlists from four starts, put every one
of the 1,536 beats on the base trace's cycle with 925 refetches; at width
17 the ECO sends 816 beats, the last 901 cycles early, with 24 refetches,
as in R20.

6 Not run, open
===============

- The base's two misses (section 3) need a buffer on one routed net and a
  larger port-tap driver; no scripted ECO on the routed base was run, so
  the base is not signed off at ``fe644ee``.
- The touch-up's 375 markers (section 2) were left to the fast-corner
  round; their cause in the router was not found.
- No release run (``signoff run --release``) and no ``make signoff`` ran at
  these commits. Release 1.1 (``d1afa28``) remains the last release.
- The own SRAM pin report reads one pin group over its 0.15 ns target
  (``tx_bank_1`` ``wmask0`` at 0.201 ns, on the typical view).
