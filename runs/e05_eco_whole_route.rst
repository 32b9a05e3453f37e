=====================================
E05 ECO route of the whole block
=====================================

E05 is ``make eco`` on R05a's final database (``ECO_START`` set to it), at
8 threads, with the ECO stage of commit ``3dfa1a0`` (the
whole-block route, ``ECO_ROUTE_SCOPE = all``).

1 Why
=====

The incremental route of the changed nets never converged in E02 and E04;
the best went from 22,923 violations to 2,134 in eight passes, and the
leftovers sat in one patch of the coherence terms, the same spot where
R05's own routed repair stalled (R05 record, section 3). The base's own
first detailed route, which starts from nothing, converged each time. The
stage therefore takes every signal net's wires off after the patch and the
repair, and routes the block again from a fresh global route with the
base's bound of 64 passes. ``ECO_ROUTE_SCOPE = changed`` keeps the
incremental route.

2 Figures
=========

The patch found its hookup nets by function, as on R01's and R03's
databases, and added the same 291 cells (12 flops, 279 gates); 228 of them
landed outside the ECO rooms, pulled to their nets. Setup at ss on
placement parasitics read -5.67 ns after the patch and -4.37 ns (TNS
-174.87 ns) after resizing 45 new cells; hold stayed at +0.21 ns.

The first global route of the whole block overflowed by 194 (27 on met2, 76
on met3, 91 on met4) and stopped with GRT-0116. The stage now allows that
congestion and leaves it to the detailed router. With it, 53,830 nets were
routed again, and the router went 45,055, 20,664, 18,397, 2,254, 236, 45,
39, 39 and 0 in nine passes. 582 nets then broke the antenna rule (657
pins), and global route's antenna repair cleared its own count in eight
iterations.

The router call after the diodes then stopped at once with DRT-0352
("Input route guides are congested"): the antenna repair had saved the
guides of the nets it touched as congested, because the global route
before it had overflowed. The trial ended there without a database.

3 Second trial
==============

The whole-block route now keeps back less capacity (``REROUTE_ADJUSTMENTS``
of 0.15, 0.1, 0.05 and 0.05 on met1 to met4, against the base's 0.3, 0.25,
0.1 and 0.1) and no longer allows overflow, so that it stops at once
rather than after the router if it overflows. The routed repairs' own
whole-block route (R05b) takes the same setting.

The second trial's global route had no overflow (17.3% of the capacity
used). Its router went 58,799, 35,571 and 32,368 in its first three passes,
slower than the first trial's, and it was stopped there for a third trial,
since R05b had shown in the meantime that the antenna round after a
whole-block route starts from more than 500 nets.

4 Third trial
=============

The whole-block route now also repairs antennas on its global routes
before the router, as the global-route stage does. The third trial (commit
``6eb9ed3``, from 02:00) routed globally without overflow, put in 2,537
diodes before the router, and the router went 60,091, 37,334, 33,889,
5,961, 1,343, 527, 257, 202, 175, 58, 12, 12 and 1 (sixteen times) to 0 in
30 passes. 129 nets then broke the antenna rule (against 582 in the first
trial), and the router round after their diodes went 14,105, 5,217 and
4,537 in its first passes without DRT-0352. It was still running at
landing, so the ECO's database, GDS, views and sign-off were not reached.

