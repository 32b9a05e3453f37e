=====================================
R01 First full pass and sign-off
=====================================

The frozen RTL (commit ``d55b527``) was built by ``make final`` from
synthesis to GDS in ``build/``, with eight threads, and the whole
``signoff`` run followed on the routed database. This is the block's first
complete pass, and its misses are the closure work that follows.

1 Flow
======

Placement (run P06) met setup and hold with ideal clocks. The clock trees
are those of run C01, with the trunks moved down a column clear of the
macros and every clock wire over 400 um buffered. The stages below are in
the order of the flow, each reading the database of the one before.

.. table::

   ================  =========================================================
   Stage             Tool's own lines and figures
   ================  =========================================================
   placement         WNS +0.14 ns, TNS 0, hold +0.07 ns, 49,360 cells,
                     47.41% over the L
   clock trees       trunks of 4 (``core_clk``) and 6 (``acq_clk``) buffers;
                     ``core_clk`` registers 7.16 to 9.34 ns, ``cfg_clk``
                     10.47 ns (slow, placement parasitics); WNS +0.20 ns
                     after setup repair
   hold (fast)       1,622 endpoints, 861 hold buffers, hold +0.09 ns
   global route      overflow 0; WNS -2.36 ns, TNS -39.90 ns on the routes,
                     -0.99 ns and -4.96 ns after repair; 7,601 diodes and
                     974 jumpers; 1,253 slews over 0.75 ns
   detailed route    violations per pass 43,032, 22,276, 20,298, 2,898, 164,
                     2, 1 and then 0 after the antenna round; 5 antenna nets
                     left
   repair (slow)     on extracted parasitics: WNS -1.04 ns, TNS -6.05 ns,
                     hold -1.07 ns at ss, 1,665 slews; 26 setup and 339
                     hold endpoints repaired, 1,641 nets routed again; the
                     detailed route had not finished when R01 began
   fill and stream   482,043 filler cells on the detailed-route database
                     (``FINAL_INPUT=detail_route``), a 129 MB stream
   ================  =========================================================

Three stages failed on the way and were changed before this run:

- The first global route overflowed by 857 (``GRT-0116``) with 0.45 and
  0.35 of met1 and met2 held back, at the edges of the upper sign banks and
  in the centre arm between them, where 331 of the 706 overflowing cells had
  no capacity at all. With 0.3 and 0.25 the route had no overflow.
- Slew repair after the antenna diodes went in stopped with ``EST-0104``
  (inconsistent parasitics), so slews are repaired on the routed database.
- Repair on the routed database stopped the detailed router with
  ``DRT-1010`` (non-orthogonal wires) when the parasitics were extracted in
  the same session. They are now extracted in a session of their own and
  read back as SPEF.

On the routes the clock tree is much worse than its placement estimate. The
branch nets that the router takes around the sign banks carry up to 0.7 pF
(``clknet_3_3_1``, nine sinks), and one branch arrives 3 ns after another,
so that a reset-synchronizer path missed recovery by 2.6 ns at global route.
The tree builder places its branch points without regard to the macros,
which block every signal layer. This is the first closure item.

2 Sign-off
==========

The whole run, ``signoff run signoff/nakusp_tfm.toml -D layout=build/r01
--record``, took 33 min 39 s on seven cores, DRC (2,001 s) and LVS
(1,146 s) the longest. Its verdict line::

   SIGNOFF FAIL nakusp_tfm (not signed off): 23 passed; failed: gatesim,
   crossings, antenna, slack, clocks, electrical

The figures below are the run's own. Setup and hold are in ns, in the
functional mode unless stated.

.. table::

   =============================  ============  ============  ============
   Figure                         ss            tt            ff
   =============================  ============  ============  ============
   setup WNS                      -1.460        +2.448        +3.602
   hold WNS                       -0.834        -0.526        -0.296
   setup WNS, shift               +1.217        +6.444        +8.695
   hold WNS, shift                -2.701        -1.550        -1.065
   =============================  ============  ============  ============

Passed: lock, design, size (35,528 of 72,000 cells), structure,
equivalence, bench, placement, coverage, grid, parasitics, corners, macros,
power (140.5 mW at tt, 104.4 mW of it in the SRAMs), constraints,
exceptions, SDC, IR drop (1.71% on VDD and 1.86% on VSS from the met5
trunks), routing (0 router violations, 3,888 mm of signal wire), RTL,
mutants, LVS, DRC (0 markers) and the two throughput goals.

Failed, with the figure of each, all listed in ``signoff/pending``:

- slack: setup -1.46 ns at ss on 65 endpoints (TNS -24.2 ns), mostly from
  ``cfg_clk`` registers, whose clock arrives about 2.4 ns after
  ``core_clk``. Hold fails at every corner in both modes; in the shift mode
  the reset pins miss hold and removal by up to 2.7 ns against the late
  registers of their domains.
- clocks: port registers spread 0.68 ns about the mean on ``core_clk``
  (bar 0.5 ns with macros) and 0.92 ns on ``acq_clk`` (bar 0.75 ns); nine
  clock pins behind delay buffers see 349 ps of slew at tt (bar 150 ps).
- electrical: 2,402 pins over the 0.75 ns slew limit at ss, the worst on
  antenna diodes of long nets, and five over their capacitance limit.
- antenna: five nets over the ratio on met3, the worst at 992 against 400.
- gatesim: the workload's beats come two cycles early from some random
  starts, on both netlists. The divider runs through the power-on reset at
  the phase of its start state, which moves the bench's first AXI4-Lite
  access by one ``s_axil_aclk`` period; the interface document allows this,
  and the bench is changed to start its first access on a fixed cycle.
- crossings: the shift-mode entry named ``cfg_rst_n``, which that mode
  times as a synchronous input. The entry is corrected; the check has not
  run again.

Not run on this database: the routed-database repair rounds, so the slews
and the slow-corner hold misses above are before that repair.


3 Own checks
============

The project's own scripts ran on the same routed database (``build/r01``).

.. table::

   ===========================  ==================================================
   Check                        Result
   ===========================  ==================================================
   floorplan and scan targets   pass: L die 3833.64 x 2556.80 um, 44.94% at
                                floorplan, 48.52% routed, macros 40.02 um from the
                                core edge and 60.26 um apart, pins on their edges,
                                8,121 registers in eight single-domain chains,
                                signals up to met4
   clock groups (slow)          ``core_clk`` registers 7.19 to 9.41 ns, SRAM clock
                                pins +0.05 ns and the refetch loop +0.13 ns about
                                their mean, ``cfg_clk`` 10.56 ns
                                (``r01_clock_groups.txt``, placement parasitics)
   scan shift simulation        first run: 512 bits differ in chains 0, 3, 4 and 5;
                                with a 1 ns delay on the flip-flops, so that the
                                zero-delay tree buffers cannot race them, every bit
                                of all eight chains is as sent
   four-state reset simulation  pass: no control output unknown in 400 cycles
   beat trace                   the bench's workload run: 1536 of 1536 beats on the
                                base RTL's cycles
   ===========================  ==================================================

``make signoff`` has not run from a clean checkout in one piece. The stages
of this pass took 5 min for synthesis, 26 min to detailed placement, 4 min
for the trees and hold repair, 6 min for global route, 31 min for detailed
route, 2 min for fill and stream, 2 min for the views and 34 min for the
sign-off run, about 1 h 50 min with the own checks. The slow-corner repair
round that the default flow adds had run 95 minutes, most of it in the
detailed router's antenna round, with 614 violations left, when it was
stopped.

The synthesis of this pass ran with ``THREADS=4``, the later stages with
eight. ``.ci/run`` in a clean clone, which synthesizes with eight, placed
with WNS +0.38 ns against +0.14 ns here and passed in 33 min ("CI: 6
passed, 0 failed"), so a rebuild at the default thread count does not
repeat R01's figures exactly.
