=====================================
C02 Clock trees by bisection
=====================================

Run R01 left ``core_clk`` with 7.19 to 9.41 ns of insertion delay at ss on
the routed database (placement parasitics, 2.2 ns of skew), ``cfg_clk``
2.4 ns after it, and port skew over the limit on every clock. The tool's
tree explained most of it. A register's clock path read::

   core_clk (in)                     0.191
   wire, clktrunk x4, wire x5        3.119   (trunk, with repair buffers)
   clkbuf_0 .. clkbuf_5_29_0         3.526   (8 levels, 2 of them wire buffers)
   clkdelay_28, _29, _1              0.806   (delay padding)
   clkbuf_leaf_202                   0.312
   register CLK                      8.277

Each stage of ``clkbuf_16`` cost about 0.3 ns with a light load, and the
trunk's repeaters every 450 um plus the 400 um wire limit doubled the
stages. The stage script now builds every tree itself (specification,
section 2.3): recursive bisection of the sinks to about 16 a leaf, levels
buffered where the net load needs it, heavy leaves and nodes split, gated
branches built first and each gate fed as many levels up as its branch is
deep.

Each variant ran ``cts.tcl`` on a copy of the R01 ``detail_place.odb`` at
4 threads. Figures are the stage's own report of the latest rising arrival
at the ``core_clk`` registers at ss with placement parasitics, after the
balance passes.

.. table::

   ==============================================================  ======  ======  ======
   Variant                                                         min ns  mean    max
   ==============================================================  ======  ======  ======
   tool tree, trunk every 1000 um, wire limit 1200 um              5.32    6.18    7.13
   bisection, buffers at every second level and long spans         5.73    6.31    7.33
   levels chosen by net load (0.35 pF), trunk buffer at the pin    4.51    5.62    6.49
   same, heavy leaves and nodes split                              4.51    5.44    6.13
   same, leaf buffers moved up as well (3 passes)                  4.46    5.90    8.04
   same, gates moved to any branch, target 85th percentile         5.18    6.06    8.12
   gates moved up their own branch only, within 600 um             3.62    5.62    7.16
   gates fed by level from their branch depth                      4.38    5.40    6.50
   same, target the median of every register                       4.70    5.43    6.42
   same, gates moved within 1000 um, three passes                  5.11    5.46    6.05
   same, every gate drives one clkbuf_16 (committed)               5.09    5.40    6.13
   ==============================================================  ======  ======  ======

Gates moved to other branches loaded those branches' upper nets and made
their registers up to 2 ns late, so gates now move only up their own
branch. Feeding each gate from the level that matches its own branch
depth (0.5 ns for the gate and for each level) put most gated registers
within 0.3 ns of the free ones before any balance pass. On the committed
variant ``cfg_clk`` arrives at 5.39 ns against a ``core_clk`` mean of 5.40 ns,
and ``acq_clk`` at 2.86 to 3.49 ns. On the variant before it the port
registers of ``core_clk`` lay at 5.07 to 5.89 ns around a mean of 5.35 ns.

A global-route trial of the first bisection variant (``make global-route``
on the rebuilt placement) showed the clock gates driving their branches
with a 2.26 ns edge, because a gate drove several buffers across its whole
branch. Every gate now drives one ``clkbuf_16``. The same trial had 1,422
pins over the 0.75 ns slew limit after the antenna diodes; a design-rule
repair with an incremental route cut them to 84, and is now part of the
global-route stage.

The release pass R02 was started on that committed variant. Its global
route showed that a gate driving one buffer at the centre of its registers
still took the delay gate's branch to a 1.9 ns edge after the design-rule
repair that opens the detailed-route stage, with 74 clock pins over the
limit. The gate's buffer now sits beside the gate, so that the
``clkbuf_16`` drives the long wire. On the same placement, after the tree
and the global-route stage (run at 4 threads on a copy):

.. table::

   ===========================================  ===========  ===========
   Figure                                       gate buffer  gate buffer
                                                at centre    at gate
   ===========================================  ===========  ===========
   ``core_clk`` registers at ss, placement ns   5.09 - 6.13  4.74 - 5.88
   ``core_clk`` mean, ns                        5.40         5.08
   ``cfg_clk`` mean, ns                         5.39         5.08
   WNS at global route, ss, ns                  -0.34        -0.30
   hold at global route, ss, ns                 -0.73        -0.14
   pins over 0.75 ns after the repair that      74           55
   opens the detailed route
   worst clock pin slew there, ns               1.90         0.90
   ===========================================  ===========  ===========

That change landed after R02 had started, so R02 carries the earlier tree.
Not measured: the trees on extracted parasitics other than in R02, and the
fast corner.
