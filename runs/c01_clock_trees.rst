=====================================
C01 Clock trees from the pins
=====================================

The clock-tree stage was rebuilt on the placement of the frozen RTL after
run T01 had left 2 to 3 ns of skew. Each variant below ran the committed
``cts.tcl`` on a copy of ``detail_place.odb`` with one setting changed, and
the figures are the stage's own report of the latest rising arrival at every
``core_clk`` register, at the slow corner with placement parasitics, before
timing repair.

The tool's tree was read path by path. Three causes stood out::

   core_clk (in)          0.533 pF  slew 2.251  delay 1.761   (2 mm wire from the pin)
   clkbuf_0_core_clk/X              slew 0.301  delay 1.077
   clkbuf_3_0_1_core_clk/X  36 sinks 0.440 pF   delay 0.751   (unclustered sinks)
   free leaves  (depth 12)  278 leaves  mean 5.87 ns
   gated leaves (depth 14-15) 339 leaves  mean 6.77 to 6.89 ns

The wire from the top-edge pin to the tree's root, 2 mm long, was driven by
the port alone. The wire buffers that ``repair_clock_nets`` added inside the
branches went on some branches and not on their siblings, and every gated
register sat a gate and two buffers below its free neighbours. The stage now
drives each pin through a trunk of ``clkbuf_16`` buffers, one every 450 um,
down and across to the centre of the clock's sinks, builds the tree below the
trunk end and below every gate without wire repair, and moves each late gate
up its own branch.

.. table::

   ==========================================  =======  =======  =======  =======
   Variant                                     min ns   mean ns  max ns   spread
   ==========================================  =======  =======  =======  =======
   trunk and tool tree, no balance             5.219    6.664    8.198    2.98
   gates raised against the mean of all        5.219    6.427    7.203    1.98
   gates raised against the free mean          5.219    6.136    6.869    1.65
   same, clusters of 16 within 60 um           5.435    6.534    7.215    1.78
   leaf buffers raised too, delays of up to 4  6.631    8.618    11.571   4.94
   gates raised, early leaves delayed (2)      5.913    6.749    8.090    2.18
   gates and the divider's gate raised         5.219    6.293    7.189    1.97
   same, then early leaves delayed             5.564    6.361    7.167    1.60
   ==========================================  =======  =======  =======  =======

Raising leaf buffers as well as gates loaded the upper buffers, so that every
branch below them slowed. Delay buffers in front of early leaves raised the
minimum but, placed in the same pass as the gate moves, held back most gates
(a leaf under a moved buffer waits a pass), and the spread grew. The stage
therefore raises gates only, against the mean of the registers on free
branches. With that target ``cfg_clk`` came out 2.2 ns after ``core_clk``
(8.35 ns against 6.14 ns), because its divider gate had no free registers of
its own, so the divider's gate is balanced against the ``core_clk`` target.
That put ``cfg_clk`` at 6.30 ns against a ``core_clk`` mean of 6.29 ns, but
loaded the upper buffers too, and the ``core_clk`` spread grew from 1.65 to
1.97 ns. Delay buffers inserted in a second pass, once the gates had moved,
narrowed it to 1.60 ns and improved the slack after setup repair from
-0.76 to -0.56 ns (TNS -39.7 to -35.7 ns). Two passes with up to two delay
buffers a leaf are the committed setting (last row).

Still open: 17 of the tool's branch buffers drive one to three registers
directly and arrive 0.5 to 0.7 ns before the free leaves, and the free leaves
themselves spread over 0.7 ns. The 1.60 ns that remains is far more than the
sign-off bar on port registers (0.3 ns, or 0.5 ns next to a macro).
