==============================================
C05 Port registers about the clock's mean, tree stage
==============================================

C05 is ``make cts THREADS=6`` in a clone of commit ``13da6a6`` (branch
``tree-port-mean``), whose build folder began with R09's stages up to
detailed placement. It ran at six threads beside the closing run, so it
is a stage trial: its figures are the tree stage's own, on placement
parasitics at ss, not sign-off figures, and the main flow does not hold
the change (section 3).

1 Cause
=======

The sign-off command holds each register on a port path within 3% of the
period or 0.5 ns of the mean clock arrival of every register of its clock.
C03 read that mean as the port registers' own, and the tree stage has
balanced them about it since then. At R09's tree stage the 64 ``core_clk``
port registers had a mean of 5.547 ns and the 7,447 registers of the clock
one of 5.010 ns; at R09's sign-off the same two means were 5.31 and 4.84 ns,
and the image FIFO's output registers missed at 5.38 to 5.46 ns (R10
record, section 3).

2 Change and figures
====================

In the port-register section of ``flow/scripts/cts.tcl`` the target became
the mean of every register of the clock, taken from the branch balance's
own list of registers. A late group of port registers on one leaf net gets
a tap of the leaf's master at the centre of the group, fed from the net up
to ``CTS_PORT_RAISE_LEVELS`` (3) above the leaf, through buffers only,
whose arrival plus the leaf's own delay comes nearest the target. Early
registers keep their delay buffer.

.. code-block:: text

   Port registers core_clk    64  own mean  5.547 ns, mean of every register  5.010 ns, 2 early, 51 late
     clknet_tree_63_451               13 registers, tap from clknet_tree_63_446 (2 up), expected 5.069 ns
     clknet_tree_63_450               13 registers, tap from clknet_tree_63_446 (2 up), expected 5.092 ns
     ... (12 taps, nine of them on clknet_tree_63_446)
   Port register taps: 12
   Port registers core_clk  after: min  4.722 max  5.418 ns, mean of every register  5.021 ns, widest from it 0.397 ns
   Port registers acq_clk   after: min  2.880 max  3.483 ns, mean of every register  3.055 ns, widest from it 0.428 ns

.. table::

   ===============================================  ==============  ==============
   Tree stage, placement parasitics at ss           R09             C05
   ===============================================  ==============  ==============
   core_clk port registers later than mean + 0.3    51 of 64        not counted
   core_clk port registers, latest after the mean   0.872 ns or     0.397 ns
                                                    less (a)
   setup after the stage's repair                   +0.11 ns        +0.18 ns
   hold at ss before the hold stage                 -3.19 ns        -3.19 ns
   ===============================================  ==============  ==============

(a) R09's stage printed the spread of every register (up to 5.882 ns
against the mean of 5.010) and the port registers' own mean, not their
latest; C05's tree up to the port section is R09's (the same spread line),
and 51 of its 64 port registers stood more than 0.3 ns after the mean.

The taps came out later than expected: their own delay was read from the
leaf's, and nine of them were hung on one net, whose load grew. The latest
port register stands 0.397 ns after the mean, inside sign-off's 0.5 ns but
outside the stage's window of 0.3 ns; a second pass on the new arrivals is
not written.

3 Outcome
=========

The change is right at the cause but is not in the main flow: any change
to the tree stage sends the closing run back to the tree, and the routed
rounds after it (about five hours with sign-off) do not fit beside a
closing run in one working window. The routed touch-up of R12 moves the
same registers onto taps on the routed database instead. The branch keeps
the change for a full pass from the tree.
