=====================================================
R06 and C04: the sixth pass and the clock-gate trial
=====================================================

R06 is ``make signoff`` in a clean clone of commit ``b46889e`` at 8 threads,
started from an empty build folder. It was stopped in the detailed-route
stage's antenna round, for the changes below; its figures up to there come
from its stage logs. C04 is a trial of one change to the tree stage on R06's
detailed placement, run to global route at 6 threads (so its figures are
near, not equal, to what the same change gives at 8). The full pass with
both changes is R07 (its own record).

1 R06 up to the detailed route
==============================

.. table::

   ======================================  ========  ========  ==============  ==================
   Stage (R06, commit ``b46889e``)         WNS ns    TNS ns    Hold ns (ss)    Slew pins (ss)
   ======================================  ========  ========  ==============  ==================
   clock trees, after setup repair         +0.18     0.00      n/a             n/a
   hold repair (ff alone)                  n/a       n/a       -0.22 -> +0.10  n/a
   global route, after its repairs         -0.40     -3.59     -0.49           1,256
   detailed route, before its repair       -0.13     -0.66     n/a             n/a
   detailed route, after its repair        +0.11     0.00      n/a             n/a
   ======================================  ========  ========  ==============  ==================

The tree stage's own report (slow corner, estimated wires) gave core_clk
4.794 to 5.965 ns (mean 5.071) over 7,447 registers, acq_clk 2.880 to
3.500 ns and cfg_clk 5.265 to 5.297 ns; no port register was raised onto a
bigger net (``CTS_RAISE_FANOUT``), 11 early core_clk port registers got
8 delay buffers. Hold repair put in 508 buffers. Global route had no
overflow; its five antenna iterations put in 3,919, 1,414, 431, 194 and 68
diodes and 897 jumpers.

The detailed route went 46,453, 25,681, 24,036, 3,275, 486, 165, 81, 65,
51, 51, 41, 41, 2 and 2, then held at 1 for seven passes, and reached none
in its 22nd pass. 158 nets
then broke the antenna rule; the stage's antenna round went 6,769, 1,847,
1,600, 556, 405, 356 and 356 in its first passes, and the pass was stopped
there. That round's wires would have been taken off again by the next
round's whole-block route (``ROUTE_REPAIR_SCOPE=all``), which repairs
antennas on its own global routes, so the stage now leaves the round out
in that case (commit ``3b5cc72``).

2 The antenna round on a routed database
========================================

The routed repair rounds' antenna rounds never ended in R04, R05 and R05c
(14 to 185 router violations held for many passes). In R05 the 14 that its
first router call left lay at the lower left corner of the halo of the SRAM
``sign_bank_3`` (macro at x 1,149.08, y 1,474.86 um, its left rows ending at
x 1,138.96 and the rows below it at y 1,463.36), where the wires to the
macro's left-edge pins (``csb0``, ``clk0``, ``web0``, ``addr0[2..8]``) and its
bottom-edge pins turn; 9 of the 14 were met1 shorts inside the halo.

Two remedies were tried on R05's detailed-route database (7 threads):

- Rip-up and reroute: the wires of the 14 markers' nets and of every net
  whose route guides pass within 5 um of a marker (151 nets) were taken off
  and the router run again. It went 2,115, 524, 389, 187, 151, 123, 114,
  114, 79, 72 and 41 in eleven passes, at 1 to 4 minutes a pass, and was
  stopped. This was not taken into the flow.
- A bounded round with a fallback (``route_clean.tcl``, commit ``2ce2762``):
  the database is written before the diodes, the router gets
  ``ROUTE_ANTENNA_ITERATIONS`` (10) passes for their wires, and if any
  violation is left, the database before the diodes is kept, with its
  antenna nets, which sign-off's antenna check then names. On R05's
  database with a bound of one pass, the 11 antenna nets' diodes left 516
  violations after that pass and the round kept the earlier database, as designed. The
  report parser stops on a line it does not know and on a missing report
  (seen on a broken copy of a report).

The round runs only where its database is kept: after the last repair round
or after an incremental route. The ECO uses the same round, and its fill,
reports and final database are made in a session of their own
(``eco_finish.tcl``) from the database that the round keeps.

3 C04: clock gates at the centre of their registers
===================================================

On R06's detailed placement, six clock gates with more than 100 registers
stood far from those registers: the placer leaves a gate beside its enable
logic. The tree of a gated branch starts at the gate, so those branches
ran up to 700 um before their first split.

.. table::

   ===============================================  =========  =====================  ===================
   Gate (R06 placement)                             Registers  Placed at (um)         Centre of registers
   ===============================================  =========  =====================  ===================
   ``u_delay_unit.u_coherence_terms.u_term_gate``   1,088      (1247, 2007)           (1135, 1606)
   ``u_coherence_unit.u_refetch_decision``          448        (1247, 2013)           (1273, 1461)
   ``u_coherence_unit.u_lane_counters``             288        (1171, 1259)           (1038, 1118)
   ``u_output_stage.u_hold_gate``                   288        (1129, 1246)           (1042, 1118)
   ``u_delay_unit.u_amplitude_delays.u_term_gate``  136        (1280, 2013)           (1219, 1976)
   ``u_clock_divider.u_gate`` (cfg_clk)             119        (896, 2519)            (994, 2322)
   ===============================================  =========  =====================  ===================

The centre is that of the registers' box, moved clear of the macros as tree
buffers are (``CTS_GATE_MOVE_SINKS`` = 100). The late register of R05a's
port skew miss, ``next_delay[250]`` at the end of scan chain 4, sits under
the first gate: its clock went from the trunk near it at (1297, 1404) up to
the gate at (1247, 2007) and back down through four tree levels.

.. table::

   ===================================  =================  =================
   Figure                               R06 (8 threads)    C04 (6 threads)
   ===================================  =================  =================
   core_clk at the tree stage, ns       4.794 to 5.965     4.660 to 5.882
   cfg_clk at the tree stage, ns        5.265 to 5.297     5.001 to 5.120
   hold buffers                         508                602
   global route: setup WNS / TNS, ns    -0.40 / -3.59      +0.06 / 0.00
   global route: hold at ss, ns         -0.49              -0.09
   global route: slew pins at ss        1,256              898
   global route: overflow               0                  0
   ===================================  =================  =================

The gates' enables get longer wires, which the repairs buffer; the setup
gain at global route is the clock's. The change is in commit ``3b5cc72``
and R07 runs it at 8 threads.

4 Open
======

- The port skew miss of R05a comes from scan chain ends (``next_delay[250]``
  drives ``scan_out[4]``, ``capture0[58]`` drives ``scan_out[3]``,
  ``transport[123]`` takes ``scan_in[4]``), which the specification holds to
  the port limits in every mode. On R05's routed database with maximum-RC
  extraction the nets above their leaves have 13 to 24 pins, so none can be
  raised onto them within ``CTS_RAISE_FANOUT``; R07 shows what the gate
  move does to them.
