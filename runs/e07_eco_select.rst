======================================================
E07 ECO revision with the lane mask at the next step
======================================================

E07 is the revision's RTL of commit ``fb6a93c`` and its mapping of commit
``3b94d35``, tried with ``make eco THREADS=4 ECO_ROUTE=0`` on R13c's final
database (the patch and the timing repair, without the route).

1 Cause
=======

In E04 (section 4) the new logic missed setup by about 4 ns on two groups
of paths. The lane select of the refetch decision ran from the width copy
and the step counter through five levels of gates, each driving 12 to 19
lane multiplexers, and the skip of a masked column came from the output
stage about 1 mm away into the image FIFO's credit adder.

2 Fix
=====

- The lane mask is decoded from the terms' group counter where the
  next-step pair delays are loaded. A masked lane takes lane 0's word bits,
  so it adds nothing to any bank's window and the refetch decision is the
  base design's again. Lane 0 is never masked, which removes the gates that
  cleared an all-masked step: such a group takes one fetch cycle a step, as
  before, and its pixels are dropped at the output stage.
- The frame copy holds the last column sent (5 bits) in place of the width.
  A width of 0 wraps to 31, the same as 32 or more.
- The skip is registered from the output stage's Q lookup one cycle early.
  No pixel is finished in that cycle, so each credit returns on the same
  cycle as before.
- ``flow/scripts/eco_patch.py`` maps the new logic onto placed cells (the
  lane multiplexers on the next-step registers' word inputs, the
  last-column copy, the skip flop and the credit incrementer with buffered
  adder bits).

3 Figures
=========

The table compares the ECO's size and its slack at ss on placement
parasitics, before and after the repair of the new cells.

.. table::

   ======================================  ===========  ===========
   Figure                                  E04          E07
   ======================================  ===========  ===========
   Cells placed by the patch               291          284
   Flops among them                        12           12
   Synthesized cells (base 37,646)         38,278       37,985
   Setup after the patch                   -5.70 ns     -2.04 ns
   Setup after resizing                    -4.10 ns     -0.88 ns
   Endpoints missing after resizing        74           4
   ======================================  ===========  ===========

The four endpoints left are ``credit[2]`` to ``credit[5]`` of the image
FIFO (TNS -3.06 ns). Their late input is the base credit adder's own
output, which carries the image port's 6.8 ns input delay and reaches bits
2 to 5 at about 10.3 ns; bits 0 and 1 lie about 1 mm from them. The refetch
decision reads +3.43 ns and the next-step registers +2.10 ns on the same
database. Three earlier mappings of the incrementer read -5.75, -2.41 and
-1.06 ns after resizing.

The bench (``make eco-src eco-model eco-bench``) passes its 12 runs. At
width 0 the workload's 1,536 beats match the base trace with 925
refetches; at width 17, 816 beats match the model with 24 refetches. The
model checks pass, and the cases of ``eco/make_cases.py --check`` are
unchanged.

4 Open
======

- The credit endpoints miss by 0.88 ns. Moving the base adder's cells
  counts against the limit of 300 cells, and a change to the credit check
  would put the skip on the ``advance`` path.
- Each lane-0 word bit now also drives 15 multiplexers across the lane
  array. This meets timing on placement parasitics and has not been routed.
- No routed ECO database, gate simulation, scan simulation or cycle
  comparison of this revision exists. The bench covers 16 lanes only.
- Inside the block, lane 0 of an all-masked group is counted and its pixel
  dropped. The interface description states the behaviour at the ports.
