=====================================
Nakusp-TFM Runs
=====================================

Each run below decided something, and each has a record of its own in this
folder. Timing is in functional mode at the slow corner (ss, 1.60 V, 100 C)
for setup and the fast corner (ff, 1.95 V, -40 C) for hold, with 5% derates
and the specification's uncertainty; up to P06 the clocks are ideal.
Overflow is the global-route figure. The DRC count is the router's own up to
T01 and the kit's KLayout deck from R01 on.

.. table::

   =====  ================================  ===========  =======  =======  =======  ========  =====  ============
   Run    What                              Stage        WNS ns   TNS ns   Hold ns  Overflow  DRC    Cell area
   =====  ================================  ===========  =======  =======  =======  ========  =====  ============
   S01    first synthesis, LANES choice     synthesis    n/a      n/a      n/a      n/a       n/a    328,775 um2
   P01    first placement                   placement    -0.21    -0.21    +0.06    not run   n/a    legalization failed
   P02    SRAM port registers at pins       placement    -0.03    -0.04    +0.07    crashed   n/a    not recorded
   P03    ties, margins, met4 straps        placement    +0.05    0.00     +0.06    0         n/a    not recorded
   P04    clean rebuild, restructured RTL   placement    +0.12    0.00     +0.06    0         n/a    523,961 um2
   P05    scan chains stitched              placement    +0.12    0.00     +0.06    0         n/a    not recorded
   T01    tree and routing trial, P04 copy  detailed rt  -0.28    -0.55    -0.22    0         0      not recorded
   P06    placement of the frozen RTL       placement    +0.14    0.00     +0.07    0         n/a    506,626 um2
   C01    clock trees from the pins         clock tree   see C01  see C01  n/a      n/a       n/a    n/a
   R01    first full pass and sign-off      sign-off     -1.46    -24.24   -0.30    0         0      586,688 um2
   E01    zone-width revision, RTL only     synthesis    n/a      n/a      n/a      n/a       n/a    331,474 um2
   C02    clock trees by bisection          clock tree   see C02  see C02  n/a      n/a       n/a    n/a
   R02    second full pass, stopped         detailed rt  -0.50    -2.60    -0.38    0         n/a    not recorded
   E02    zone-width ECO on R01's database  placement    -11.83   n/a      -0.66    n/a       n/a    291 cells added
   E03    cycle comparison, both revisions  simulation   n/a      n/a      n/a      n/a       n/a    n/a
   R03    third full pass and sign-off      sign-off     -0.35    -1.02    -0.09    0         0      572,100 um2
   C03    port registers and leaf loads     clock tree   see C03  see C03  n/a      n/a       n/a    n/a
   E04    ECO placement and route trials    detailed rt  -4.80    n/a      n/a      n/a       n/a    291 cells added
   R04    fourth full pass, R03's fixes     routed rep.  -1.40    -21.20   -0.58    0         n/a    not recorded
   R05    fifth pass, RC rules, pre-route   routed rep.  -0.59    -1.72    -0.37    0         n/a    not recorded
   R05a   sign-off of R05's detailed route  sign-off     -0.62    -1.79    -0.19    0         0      575,501 um2
   E05    ECO, whole-block route, R05a      detailed rt  -4.37    -174.87  n/a      194/0     n/a    291 cells added
   R05b   routed repair, whole-block route  detailed rt  -0.59    -1.72    -0.37    122       n/a    not recorded
   R05c   R05b, fewer diodes after router   detailed rt  -0.59    -1.72    -0.37    0         n/a    not recorded
   R06    sixth pass, stopped               detailed rt  -0.40    -3.59    -0.49    0         n/a    not recorded
   C04    clock gates at register centres   global rt    +0.06    0.00     -0.09    0         n/a    not recorded
   R07    seventh pass, both routed rounds  sign-off     -1.14    -4.11    -0.005   0         0      586,615 um2
   R08    R07 with diodes out, own antenna  sign-off     -0.74    n/a      -0.019   0         0      577,481 um2
   R09    R08 with two-corner fast round    sign-off     -0.26    -1.08    +0.028   0         0      588,105 um2
   R10    R09 with a routed touch-up stage  sign-off     -1.34    -2.89    -0.099   0         0      592,602 um2
   E06    ECO, incremental route, on R09    detailed rt  -6.10    -206.44  n/a      n/a       n/a    291 cells added
   R11    R09's chain at the landed flow    sign-off     -0.26    -1.08    +0.028   0         0      588,105 um2
   C05    tree-stage port taps, branch      clock tree   +0.18    0.00     n/a      n/a       n/a    not recorded
   R12    touch-up between routed rounds    sign-off     +0.063   0.00     +0.026   0         0      588,329 um2
   T13    electrical stage trials a to c    routed rep.  +0.01    0.00     +0.02    n/a       n/a    not recorded
   R13    electrical stage, antenna rounds  sign-off     +0.001   0.00     +0.022   0         0      586,205 um2
   E07    ECO, lane mask at next step       ECO place    -0.88    -3.06    n/a      n/a       n/a    284 cells added
   T14    guides, twin drivers, timing      routed rep.  -0.02    -0.02    -0.06    n/a       n/a    not recorded
   T15    own guides kept, stage order      routed rep.  +0.10    0.00     +0.05    n/a       n/a    not recorded
   R14    T15a's chain, sign-off            sign-off     +0.134   0.00     +0.053   0         0      not recorded
   R15    clean rebuild, T15e's chain       sign-off     -0.083   -0.160   +0.040   0         0      586,170 um2
   T16    closing stage on R15's stages     routed rep.  +0.15    0.00     n/a      n/a       n/a    not recorded
   R16    closing stage, sign-off PASS      sign-off     +0.087   0.00     +0.040   0         0      586,180 um2
   E08    ECO credit path, patched route    detailed rt  +0.08    0.00     n/a      n/a       n/a    267 cells added
   E09    E08 on met1 to met3, sign-off     sign-off     -14.38   -950.1   n/a      n/a       n/a    270 cells added
   E10    lane multiplexers at registers    detailed rt  +0.09    0.00     n/a      n/a       n/a    270 cells added
   E11    donor buffers, scan fix           sign-off     -8.59    -621.6   n/a      n/a       n/a    282 cells added
   E12    patched nets on own guides        detailed rt  +0.09    0.00     n/a      n/a       n/a    282 cells added
   E13    long patched nets on own guides   detailed rt  +0.09    0.00     n/a      n/a       n/a    282 cells added
   R17    release 1.0, both revisions       sign-off     +0.087   0.00     +0.040   0         0      586,180 um2
   R18    base rerun from route_timing      detailed rt  n/a      n/a      n/a      n/a       n/a    DEF as R16
   E14    ECO, pair decoders, lane donors   detailed rt  +0.08    0.00     n/a      n/a       n/a    288 cells added
   E15    ECO, patched nets routed alone    detailed rt  +0.08    0.00     n/a      n/a       n/a    288 cells added
   E16    E15, other wires out of the GR    detailed rt  n/a      n/a      n/a      n/a       n/a    288 cells added
   E17    E15, layer adjustments 0          detailed rt  n/a      n/a      n/a      n/a       n/a    288 cells added
   E18    E15, mux2_4 lane multiplexers     sign-off     -18.33   -1522    n/a      n/a       0      288 cells added
   E19    E15, mux2_8 lane multiplexers     detailed rt  +0.08    0.00     n/a      n/a       n/a    288 cells added
   E20    E18, fanout gates at their loads  slack only   -15.87   -3862    n/a      n/a       n/a    300 cells added
   E21    E20, lane 0 donors with buf_8     slack only   -17.72   -3979    n/a      n/a       n/a    300 cells added
   R19    release 1.1, both revisions       sign-off     +0.087   0.00     +0.040   0         0      586,180 um2
   E22    R19's ECO, the kit's diodes       detailed rt  n/a      n/a      n/a      n/a       n/a    282 cells, 587 diodes
   E23    ECO, neighbours routed again      slack only   -8.85    -641.7   +0.040   n/a       0      282 cells added
   E24    E23 at a reach of 50 um           detailed rt  n/a      n/a      n/a      n/a       0      282 cells added
   E25    ECO, box guides, diode a gate     slack only   -4.17    -221.0   +0.040   n/a       0      282 cells, 93 diodes
   E26    E25 and the base's guides         slack only   -4.01    -206.8   +0.040   n/a       0      282 cells, 76 diodes
   E27    E26, open nets routed alone       detailed rt  n/a      n/a      n/a      n/a       5      282 cells added
   E28    E27 with select buffers           detailed rt  n/a      n/a      n/a      n/a       n/a    297 cells added
   E29    E26, select buffers, sizing       slack only   -1.43    -23.35   +0.041   n/a       0      297 cells, 96 diodes
   E30    E29, open nets routed alone       detailed rt  n/a      n/a      n/a      n/a       n/a    297 cells added
   E31    E30, gates pulled to base         detailed rt  n/a      n/a      n/a      n/a       n/a    297 cells added
   E32    E29, gates pulled to base         slack only   -3.07    -99.01   +0.040   n/a       0      297 cells, 92 diodes
   R20    ECO of 84cd00c, sign-off          sign-off     -1.43    -23.35   +0.041   n/a       0      590,130 um2
   E33    R20, open nets routed alone       detailed rt  n/a      n/a      n/a      n/a       161    297 cells added
   R21    abort fixes, base laid out again  sign-off     +0.108   0.00     +0.049   0         0      559,623 um2
   R21b   ECO of R21's base, sign-off       sign-off     +0.078   0.00     +0.046   n/a       0      563,480 um2
   R22a   R21, closing stage with buffers   sign-off     +0.108   0.00     +0.049   0         0      559,740 um2
   R22    R22a with a clock net split       sign-off     +0.108   0.00     +0.050   0         0      559,807 um2
   R22b   ECO of R22's base, sign-off       sign-off     +0.079   0.00     +0.050   n/a       0      563,651 um2
   R23    R22's base, sign-off again        sign-off     +0.108   0.00     +0.050   0         0      559,807 um2
   R23b   ECO, leaves by slew, antennas     sign-off     +0.085   0.00     +0.050   n/a       0      563,726 um2
   =====  ================================  ===========  =======  =======  =======  ========  =====  ============

The bench, coverage and mutant checks are recorded in B01, and the zone-width
revision's patches, bench and synthesis in E01. R02's figures are the
global-route stage's own at ss (hold at ss too), because the pass was
stopped in detailed route; E02's are placement estimates of the patched
database, whose route did not converge, and E04's the same for the net-pull
trial on R01's database. R04's are its routed repair's own reading before
repair, at ss on the scaled extraction (hold at ss too), since the pass had
not reached sign-off; R05's likewise, on the kit's maximum-RC extraction.
R05a signed off R05's detailed-route database, which had no routed repair. E05's figures
are the ECO's placement estimates after resizing, its overflow that of the
first and the second trial; R05b's are its repair's reading before repair,
as R05's, and its overflow that of its whole-block global route. R06's and
C04's are their global-route stages' own estimates at ss, hold at ss too;
C04 ran at 6 threads. E06's are the ECO's placement estimates after
resizing; its route was stopped at 2,063 violations after ten passes.
From R01 on the
figures are the sign-off command's, with extracted parasitics, and the hold
column is the fast corner's; R01 also misses hold by 0.83 ns at the slow
corner. Up to R11, ``signoff.csv`` held R09's figures. R10's touch-up
stage made setup, hold, port skew and antennas worse and is left out of the
default flow (R10 record). R11 is ``RECORD=1 make signoff`` at ``ec435ba``
from R09's stages up to the fast-corner round; its final DEF is identical to
R09's, and so are its figures (``r11_signoff_excerpt.txt``). C05's figures
are its tree stage's own after repair, at 6 threads, on a branch that the
main flow does not hold (C05 record). R12's are R12b's sign-off, the closing
run at ``19567f7`` on the database of R12's third attempt, whose touch-up now
runs between the slow- and fast-corner rounds; setup and port skew pass
there (R12 record). T13's figures are trial T13c's own reading (the kit's
extraction at ss and ff, one corner a session, flow SDC) on R12's stages;
T13a and T13b are in the R13 record, section 3. R13's are the sign-off of
R13b and of the closing run R13c at ``79e9165``, on T13c's database, which
equal each other; antenna passes there, and ``signoff.csv`` holds R13c's
figures (R13 record).
E07's figures are the ECO's placement estimates after resizing on R13c's
database, at 4 threads, without its route (E07 record). T14's are trial
T14j's own reading (the kit's extraction at ss and ff, one corner a
session, flow SDC); the other trials are in the T14 record, section 3. T14
has no sign-off run, and ``signoff.csv`` still holds R13c's figures.
T15's figures are trial T15e's own reading (the same extraction); the
other trials are in the T15 record, section 2. R14's are its sign-off
command's, at ``804a819`` on T15a's stages; it was cut off in its ECO step,
``signoff.csv`` was not renewed from it, and its excerpt was lost with the
machine (T15 record, section 3).
R15 is ``RECORD=1 make signoff`` at ``9487064`` from an empty build
folder; it fails slack and electrical (T15 record, section 4), and
``runs/r15_signoff_excerpt.txt`` holds its lines. T16's figures are its
closing stage's own reading at ss after repair (T15 record, section 5).
R16 is ``RECORD=1 make signoff`` at ``6d43d56`` on T16's stages; it gives
SIGNOFF PASS for the base revision, and ``signoff.csv`` holds its figures
(T15 record, section 6).
E08's and E10's figures are the ECO's own placement estimates at ss after
the repair of the new cells; both routed to 0 router violations. E09's and
E11's are their sign-off runs' (E08 record); hold passes in both, and
E11's worst tt and ff setup pass.
E12's and E13's figures are their placement estimates; their routes were
stopped at 981 and 221 violations (E08 record, section 5). R17's are the base
revision's sign-off, at ``d473093`` on R16's stages; the zone-width
revision's figures of the same run are in the R17 record.
R18 is ``make build/nakusp_tfm/final.odb`` at ``4d9158c`` on R16's stages,
which reran route_timing and the stages after it; its final DEF equals
R16's (E14 record, section 8). E14, E15 and E19's figures are the ECO's own
placement estimates at ss after the repair of the new cells; E16 and E17
ran only the route session on E15's database. E18's are its sign-off run's
(SIGNOFF FAIL: antenna, slack and electrical open; the record check fails
against R17b's figures). E20's and E21's are ``signoff run --only
slack,electrical``, which is no sign-off. E22 ran only the ECO's antenna
round on R19's routed database; its router was left with 85 violations
(E14 record, section 6). R19's are the base revision's sign-off at
``d1afa28`` on R18's stages; the zone-width revision's figures of the same
run are in the R19 record.
E23 to E32 are trials of the ECO stage on R18's database; the figures of
E23, E25, E26, E29 and E32 are ``signoff run --only
slack,electrical,antenna``, which is no sign-off, and the DRC column is the
router's own count. E24, E28, E30 and E31 were stopped in the antenna round
or the detailed route, and E27 kept five router markers; E33 was stopped
at 161 after 15 passes (E23 record).
R20 is ``make eco``, ``make eco-views``, ``signoff run
signoff/nakusp_tfm_eco.toml -j 8 --record``, the scan shift simulation and
``make cycle-compare`` at ``84cd00c`` on R18's stages; its figures are the
zone-width revision's (SIGNOFF OPEN: antenna, slack and electrical open),
its final DEF equals E29's, and ``signoff.csv`` holds them for that
revision (E23 record, section 4).
R21 is ``make final`` from an empty build folder after the RTL change of
``fe644ee``, with the routed stages' fixes of ``9ca4100``, ``9670570`` and
``a9aaa0f``, and the base's sign-off with ``--record``; its figures are the
base revision's (SIGNOFF FAIL: clocks and electrical). R21b is ``make
eco`` (with ``1cfc76a``), ``make eco-views``, the scan shift simulation and
the ECO's sign-off with ``--record`` on R21's database (R21 record).
R22a and R22 are ``make final`` on R21's stages with the closing stage of
``69ea356`` and of ``d2467d7``, each followed by the base's sign-off; R22's
with ``--record`` gives SIGNOFF PASS (R22 record). R22b is ``make eco``,
``make eco-views``, the scan shift simulation and the ECO's sign-off with
``--record`` on R22's database.
R23 is the base's sign-off on R22's database after ``make views`` at
``7d59565`` (SIGNOFF PASS). R23b is ``make eco`` at ``3584fea`` on R22's
database, its antenna rounds and finish run by hand on the make run's
routed database, then ``make eco-views``, the scan shift simulation, the
ECO's sign-off with ``--record`` and ``make cycle-compare`` (R23
record).
