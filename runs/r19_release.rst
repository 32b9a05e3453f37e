=============================================
R19 Release 1.1: both revisions, one command
=============================================

R19 is ``RECORD=1 make signoff`` in a clean clone of commit ``d1afa28``,
whose build folder held the base's stages of R18 (R16's database, rerun
from route_timing after the stamp fix, E14 record section 8) and the
base's hand-off views of R17. Its layout step ran no stage again, and the
base's views step found its views up to date. Every other step ran in
full: the base's sign-off and own checks side by side with the zone-width
ECO, its views, sign-off and scan shift simulation (one sign-off at a
time), then the cycle comparison on both routed netlists, then ``signoff
run --release`` on both configurations, one after the other.

The changes against release 1.0 (``d473093``, R17) are the views' settings
name (no layout change), and the ECO's antenna round, which now counts the
cells added as sign-off does and spends the cells left on one diode each
for the nets that one diode mends.

1 Steps
=======

.. table::

   ===============  ======  ========================================================
   Step             Result  Figures
   ===============  ======  ========================================================
   layout           pass    2 s, no stage ran again
   views            pass    2 s, views up to date
   signoff          pass    2,386 s: SIGNOFF PASS nakusp_tfm, 28 passed
   own checks       pass    floorplan, clock groups, SRAM pins, scan shift (164 s),
                            four-state reset (59 s)
   eco              pass    924 s: 282 cells added and 3 removed by the patch, 519
                            nets routed again, 0 router violations; 84 antenna
                            nets, 18 diodes, 70 left, router clean
   eco-views        pass    330 s, the same views as the base
   eco-signoff      open    3,742 s with the wait for the base's sign-off: SIGNOFF
                            OPEN nakusp_tfm_eco, 26 passed (section 2)
   eco-scan-sim     pass    153 s: all eight chains shift every bit (1,502 cycles)
   cycle-compare    pass    1,560 s: 15 runs pass, as in R17 (section 3)
   release-base     pass    2,502 s: SIGNOFF PASS nakusp_tfm, 29 passed
   release-eco      stopped at its start; the same command had run beside the
                            cycle comparison (R19c, section 4)
   ===============  ======  ========================================================

2 Sign-off verdicts
===================

The base revision's sign-off gave ``SIGNOFF PASS nakusp_tfm: 28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record``, and the
figures it wrote to ``signoff.csv`` equal R16's and R17's (setup +0.087 ns
at ss, hold +0.040 ns at ff, no antenna, slew or capacitance miss, DRC 0,
LVS clean, 138.78 mW).

The ECO's sign-off gave ``SIGNOFF OPEN nakusp_tfm_eco (not signed off): 26
passed; open: antenna, slack, electrical; not applicable: lock, rebuilt,
levels, faults, record`` (``runs/r19b_eco_signoff_excerpt.txt``). Its
antenna round found 84 nets over after the router, as R17's database had,
placed one diode on each of 18 of the 55 nets that one diode mends (the 18
cells left within the limit), routed those nets again with the router
clean, and left 70 nets over. Setup at ss reads -8.60 ns on 219 endpoints
(R17b: -8.59), 801 slew pins and 59 capacitance pins miss at ss (R17b: 787
and 59); hold (+0.040 ns), tt and ff setup, DRC, LVS, IR drop, equivalence,
the gate simulations (24 of 24), frozen and the goals pass. Sign-off counts
282 cells added and 0 moved, and leaves the 18 diodes out of that count (E14
record, section 6); 1,071 nets rerouted; 138.88 mW at tt.

3 Cycle comparison
==================

``make cycle-compare`` ran the workload on the RTL of both revisions and on
both routed netlists, from zeros and from random starts 2, 3 and 4
(``runs/r19_cycle_compare.txt``), with R17's result: at width 0 the ECO
revision's 1,536 beats fall on the base trace's cycles, on RTL and on its
routed netlist, with the base's 925 refetches; at width 17 it sends the 816
beats of columns 0 to 16, the first on the base's cycle and the last 901
cycles earlier, with 24 refetches, as the model gives.

4 Release runs
==============

The base's release run gave ``SIGNOFF PASS nakusp_tfm: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``, its record check
passing against the figures that R19 wrote
(``runs/r19_release_base_excerpt.txt``).

The ECO's release run was started on its own once the ECO's sign-off had
written its figures, beside the cycle comparison and the base's release
run, with the command of ``make signoff`` at 7 cores and its own output
folder (R19c, 2,600 s): ``SIGNOFF FAIL nakusp_tfm_eco (not signed off): 27
passed; failed: antenna, slack, electrical; not applicable: lock, rebuilt,
levels, faults``, since open items fail under the release bars; its record
check passed (``runs/r19c_eco_release_excerpt.txt``). ``make signoff`` was
then stopped when it began the same run, to land within the session, so it
printed no closing line; every step before it passed (15 steps, the ECO's
sign-off step counted as passed since an open verdict exits 0). Its run
time to the end of the base's release run was about 155 minutes.
