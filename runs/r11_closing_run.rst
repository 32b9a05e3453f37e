===========================================
R11: the closing run of the landed flow
===========================================

R11 is ``RECORD=1 make signoff`` in a clean clone of commit ``ec435ba`` at
8 threads, after the touch-up stage of R10 was taken out of the default
chain. Its build folder began with R09's stages up to the fast-corner
round (``route_hold``; the same inputs, by the stages' content stamps). The
last antenna stage ran again, because its script and settings had changed
(it now reads ``ANTENNA_INPUT``), and so did everything after it.

- ``route_antennas``: 169 antenna nets after the router, no router
  violations after the round, 3 antenna nets left, as in R09.
- The final DEF is byte for byte R09's, and so is the routed picture.
- Sign-off: SIGNOFF OPEN, 25 checks passed; slack, clocks, electrical and
  antenna open, each under its pending row; DRC 0 markers, LVS clean. Every
  figure equals R09's (``r11_signoff_excerpt.txt``; ``runs/signoff.csv``
  was rewritten with the same figures). The sign-off step took 1,892 s at
  ``-j 15``, beside CI at low priority.
- The own checks (floorplan, clock groups, SRAM pins, scan shift and
  four-state reset simulations) passed on the routed netlist.
- ECO steps: The ECO stage stopped in its whole-block global route with
  congestion (GRT-0116, an overflow of 85 after the patch), as in R09, so
  the ECO's views, sign-off and scan simulation failed for want of a
  database.
- Closing line: ``make signoff: 9 passed, 4 failed in 60 min``; the four
  failures are the ECO steps. The base sign-off step passes, since every
  miss stands under its pending row.
