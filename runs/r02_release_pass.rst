=====================================
R02 Second full pass, stopped in route
=====================================

R02 was meant as the closing pass: ``RECORD=1 make signoff`` in a clean
clone, at 8 threads for every stage, synthesis included. The first attempt
was a clone of commit ``556eae1``, brought to ``511dd20`` and started again
from its repair stage before the tree; the second a fresh clone of
``d33f905``. Neither reached sign-off.

The first attempt carried the 0.15 ns SRAM pin limit in the flow's view of
the SRAM. Its timing-driven placement came out with 9,875 slew and 213
capacitance misses and 891 setup endpoints at -4.8 ns before repair,
against 1,407, 19 and none on the same netlist with the kit's limit simply
dropped; repair took 40 minutes instead of 8 and added 5.6% of area. The
placer's virtual repairs read the view, so a small change in the SRAM
view changed the whole placement. The attempt was stopped, the limit left
the view and went into the global-route stage as a ``buf_8`` beside each
SRAM address and mask pin (commit ``d33f905``), and the clone was made
again. The post-diode design-rule repair that stopped with EST-0104 in the
global-route session moved to the start of the detailed-route stage
(commit ``9f3d45a``, pulled into the clone before that stage).

Stage figures of the second attempt, each from the stage's own report at ss
with the stage's parasitics (placement estimate, then global route):

.. table::

   ===========================  ========  ========  ========  =================
   Stage                        WNS ns    TNS ns    Hold ns   Other
   ===========================  ========  ========  ========  =================
   repair (placement)           +0.35     0.00      n/a       ideal clocks
   clock trees                  +0.13     0.00      n/a       core 5.09 to 6.13 ns
   hold (ff, placement)         n/a       n/a       +0.09
   global route, after repair   -0.50     -2.60     -0.38     1,089 slew pins
   detailed route, first        n/a       n/a       n/a       50 slew pins
   ===========================  ========  ========  ========  =================

The clock trees were those of C02's committed variant at the time: trunks
of three (``core_clk``) and four (``acq_clk``) buffers, ``core_clk`` at 5.09
to 6.13 ns, ``cfg_clk`` at 5.39 ns and ``acq_clk`` at 2.86 to 3.49 ns at ss.
Global route had no overflow. The design-rule repair at the start of the
detailed-route stage took the pins over 0.75 ns from 1,089 to 50.

The first detailed route converged in 20 iterations (43,905 violations in
the first, 0 in the last). The antenna check then found violations, and
after the diodes the second route started at 10,432 and fell to 245 by its
twelfth iteration, stayed there for five, and crept down to 2 over the next
forty. Its iterations slowed from under a minute to 16 minutes, and after
3 h 20 min in the stage the pass was stopped with 2 violations left, so no
routed database, GDS or sign-off came of R02. The router's own lines::

   [INFO DRT-0199]   Number of violations = 245.   (iterations 12 to 16)
   [INFO DRT-0199]   Number of violations = 7.     (iterations 36 to 43)
   Completing 30% with 2 violations.
   elapsed time = 00:16:52

Since then, every router round that follows a repair stops at 24 iterations
(``ROUTE_REROUTE_ITERATIONS``), and what it leaves goes to the repair round
on the routed database. That setting, the gate buffers beside the gates
(C02) and the routed-database repair with unchanged cells locked have not
yet run in a full pass. A trial of that repair on the routed database of R01
at 4 threads rerouted 758 nets in place of 1,641, and its router went from
13,492 violations to 0 in twelve iterations.

The sign-off figures of the block therefore remain those of R01.
