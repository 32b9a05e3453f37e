=====================================
E02 Zone-width ECO on the routed base
=====================================

The zone-width revision was brought into the routed database of run R01
(``build/r01/final.odb``) by the ECO stage (``make eco``) with four
threads, and the ECO's sign-off configuration was run on the result. The
patch is equivalent to the resynthesized revision and stays inside the
specification's limit of 300 cells, but the stage did not reach a routed
database: the detailed route did not converge, and the new logic misses
setup by up to 11.8 ns on placement parasitics.

1 Patch
=======

The registers whose next state differs between the R01 netlist and the
resynthesized revision were found by random simulation of both netlists
from the same register values: 153 registers (occupancy, window, mask and
active flags of the refetch decision, the image FIFO's pointers, fill,
credit, row marks and entry gates), plus the 12 new registers. A copy of
their fan-in cones would have been far over the limit, so the patch is
mapped by hand onto the base logic:

- A masked lane feeds the word decoders of the occupancy vectors with the
  word of lane 0, through one multiplexer per word bit (180 in all), so it
  adds nothing to the vector. With every lane masked, lane 0 is forced to
  word 0 (12 gates) and the word-0 occupancy bit and active flag of each
  bank are cleared at their registers.
- The FIFO's write enable, skip, credit return and row mark, the ``ZONE``
  write and read path, and the lane selects are synthesized by Yosys with
  every cell at unit area, so that the mapper counts cells.
- The hookup nets (lane bits, word-0 vector bits, ``advance``, the FIFO
  write, the row mark, the ``ZONE`` write select and read decode) are found
  by their function in simulation, not by name, so the same stage runs on
  any routed base.

The stage's own check simulates the patched netlist against the
resynthesized one before any layout work. It reports 153 differing
registers on the unpatched R01 netlist and none after the patch.

The patch holds the cells below.

.. table::

   ===========================  =====
   Cells                        Count
   ===========================  =====
   lane multiplexers (mux2_1)   180
   lane-0 gates (and2_1)        12
   other gates                  87
   new flops                    12
   total added                  291
   ===========================  =====

2 Layout
========

The new cells went into the three ECO rooms after 8,235 filler cells were
taken out of them, and were legalized with every other cell locked; 16 of
291 landed just outside a room. The zone-width flops joined the
``s_axil_aclk`` leaf ``clknet_4_6_0_s_axil_aclk`` (about 110 um from the
leaf buffer) and chain 6 after ``s_axil_rdata[24]``. The frame-width flops
joined the zone gate's leaf ``clknet_1_0__leaf_u_frame_control.u_zone_gate.gated_clk``,
about 505 um from its buffer, and a ``core_clk`` chain after
``last_row[3]``.

732 nets lost their wires. The incremental global route ran for about ten
minutes, and the detailed route then worked on the whole block, as a full
route does. The violation count per pass fell slowly and was still 11,346
after nine passes of about ten minutes each, so the run was stopped.

.. code-block:: text

   passes 0-8: 38115, 22626, 20610, 15649, 13570, 12855, 12181, 11605, 11346

3 Sign-off checks
=================

The logic checks ran on the placed database that the stage writes ahead of
routing (``signoff run signoff/nakusp_tfm_eco.toml --only frozen,equiv,goals
-D layout=build/nakusp_tfm_eco -D start=build/r01/final.odb -D
database=placed``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 36 s
   PASS  frozen       6 of 6 items passed, 83 s
           note: clock_tree: frozen.except allows 12 changes
   figures: cells_added 291, cells_moved 0, cells_removed 0,
            cells_resized 0, nets_rerouted 0, eco_cells_changed 291

The goals check failed only on the locked goals whose figures come from the
bench and the layout checks, which ``--only`` left out. ``nets_rerouted``
is 0 because the placed database keeps the base's wires.

4 Timing
========

On placement parasitics at the slow corner the worst setup slack was
-0.36 ns before the patch and -15.56 ns after it, on
``occupancy[24]``. The mapper had chosen the weakest drive of each
function, and the lane selects (fanout 12 to 19, about 0.27 pF) reached
slews of 3.5 to 6 ns. With the drive-4 version on every new cell of more
than four loads, the worst slack was -11.83 ns, now on ``credit[1]``, whose
adder sits in a room far from the two groups of credit flops (0.17 pF,
5.9 ns slew). Hold stayed at -0.66 ns, the base's figure.

5 Open
======

- The scan shift simulation of the placed database failed: chain 4 read
  742 flops instead of 1,241, because the split of the lane-bit loads moved
  an ``SCD`` pin onto a lane multiplexer. Chains 0 and 6 grew by six as
  intended. Scan pins are no longer moved, which has not been rerun.
- The detailed route must be bounded to the changed nets, or the block
  rerouted with its guides kept, before the stage can finish. The GDS, the
  antenna check and the sign-off timing run were not reached.
- Setup on the new paths needs the patch cells placed by their loads, or
  buffers, within the nine cells the budget leaves.
- Every figure here comes from R01's database. The stage has not run on
  the base's own final database.
