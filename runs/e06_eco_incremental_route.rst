============================================
E06 ECO with the incremental route, on R09
============================================

E06 is ``make eco`` on R09's final database (``ECO_START`` set to a copy of
it), at 8 threads, with the ECO stage of commit ``9ba8f52`` and
``ECO_ROUTE_SCOPE=changed ECO_ROUTE_ITERATIONS=30`` on the command line.

1 Why
=====

In R09 the ECO stage stopped in its whole-block global route with
congestion (GRT-0116, an overflow of 85), and a whole-block route's diodes
count against the limit of 300 cells added or moved in any case. R10's
touch-up stage routed 831 changed nets on a routed database from 13,170
violations to none in 23 passes (R10 record), so the ECO's incremental
route was given more passes than the 8 to 20 of E02 and E04.

2 Figures
=========

The patch added the same 291 cells (12 flops, 279 gates), 232 of them
outside the ECO rooms; the repair resized 45 new cells. Setup at ss on
placement parasitics read -0.78 ns before the patch, -6.10 ns after it and
after the resizing (TNS -206.44 ns); hold +0.29 ns. 737 nets lost their
wires.

The router went 23,611, 11,030, 9,942, 5,540, 4,254, 3,463, 2,840, 2,666,
2,446 and 2,063 violations in its first ten passes; the first seven ran at
low priority beside two layout runs, and later passes took up to 19
minutes each. The run was stopped in its eleventh pass (1,605 violations at
90%) to free the cores for the closing run R11.

3 Open
======

- The incremental ECO route falls as E04's did (24,347 to 3,565 in nine
  passes) and has not been seen to converge; no routed ECO database exists.
- The setup miss of the patch stands (E04, section 4).
- The stage's default stays ``ECO_ROUTE_SCOPE = all``, which failed in
  R09 (GRT-0116).
