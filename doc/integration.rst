=====================================
Nakusp-TFM Integration Notes
=====================================

Nakusp-TFM is delivered as one hard block, ``nakusp_tfm``, for the chip's
top level in sky130hd. This document gives what the chip team needs to place,
power, route, time and test it. The ports and their behaviour are in the
interface document.

1 Views
=======

``make views`` writes the hand-off views from the final routed database into
``build/nakusp_tfm/views/``, and ``make final`` writes the GDS beside the
database. Each view is listed below.

.. table::

   ======================================  ==========================================================
   File                                    Contents
   ======================================  ==========================================================
   ``nakusp_tfm.gds``                      the block's layout with the kit's cell and SRAM layouts,
                                           filler cells, no metal fill
   ``views/nakusp_tfm.lef``                abstract: L-shaped outline as two blockage rectangles on
                                           every layer, signal pins on met2 and met3, supply pins on
                                           met5
   ``views/nakusp_tfm.v``                  final netlist without supply pins, tap and filler cells
                                           left out
   ``views/nakusp_tfm__*.spef``            parasitics extracted with the kit's OpenRCX rules, one file
                                           a corner: maximum RC for ``ss_100C_1v60``, minimum for
                                           ``ff_n40C_1v95``, nominal for ``tt_025C_1v80``
   ``views/nakusp_tfm.sdc``                functional-mode constraints as read on the routed block
   ``views/nakusp_tfm__shift.sdc``         shift-mode constraints, the same way
   ``views/nakusp_tfm__ss_100C_1v60.lib``  timing model at the slow corner, on maximum RC
   ``views/nakusp_tfm__ff_n40C_1v95.lib``  timing model at the fast corner, on minimum RC
   ======================================  ==========================================================

The technology LEF has no overlap layer, so the abstract cannot carry the L as
a polygon. Its size is the bounding box, 3833.64 x 2556.80 um, and its
blockages leave the notch (x above 1916.82 um and y below 1278.40 um) free on
every layer. The notch is for the receive front-end, and the ``s_acq_*`` pins
on its two edges face it.

Each timing model is written in a session with only its corner loaded. The
model writer keeps only arcs whose clock starts on a port, so the models are
written without ``cfg_clk`` and ``s_axil_aclk``. ``core_clk`` then reaches
the ``cfg_clk`` registers through the divider's gate, and every arc of the
models refers to the ``core_clk`` or ``acq_clk`` pin. ``s_axil_aclk`` is a
clock-to-output arc from ``core_clk``. Only every second ``core_clk`` rising
edge passes the gate, which a model cannot express, so at the top the
AXI4-Lite paths to and from the block take a multicycle of two ``core_clk``
periods for setup and one for hold. The port bits without arcs are the
supplies, ``scan_en`` and ``test_mode``, the byte address bits
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``, and bit 0 of both
responses, which is constant. The SDC view keeps the generated clocks and the
specification's budgets.

2 Floorplan and pins
====================

The block's outline is fixed at RTL freeze (specification, section 6). The
pins lie on the edges below, and every pin is on met2 (top and notch
horizontal edges) or met3 (left and notch vertical edges).

.. table::

   =====================  =================================================
   Edge                   Pins
   =====================  =================================================
   top, left of centre    clocks, resets, AXI4-Lite, ``scan_*``,
                          ``test_mode``, ``s_axil_aclk``
   left                   ``m_img_*``
   notch, both edges      ``s_acq_*``, within 600 um of the notch corner
   =====================  =================================================

Signals inside the block use met1 to met4. met5 carries only the block's
supply straps and its two trunks, so the top level can route met5 over the
block away from the trunks, but no signal layer crosses it.

3 Power
=======

The supply pins are two met5 trunks, 20 um wide, along the top edge of the
core: ``VSS`` at the top and ``VDD`` below it. The block's grid is fed only
there, and every SRAM's ``vccd1`` and ``vssd1`` are on ``VDD`` and ``VSS``.
The block's static drop, with 6 mW charged to each SRAM, is held within 3%
per rail from the trunks. The chip grid's own drop down to the trunks comes on
top of it and must be budgeted at the top level. Power at the typical corner
over the sustained workload is given by the sign-off run in the run records.

4 Clocks and resets
===================

``core_clk`` and ``acq_clk`` enter on the top edge, each into a trunk of
buffers inside the block (specification, section 2.3). ``s_axil_aclk`` is an
output that clocks the AXI4-Lite master. It is ``core_clk`` divided by two,
high for 6.25 ns, one ``core_clk`` high phase, and low for 18.75 ns. The port
budgets count from the mean clock arrival at the block's registers, and
the AXI4-Lite budgets from ``s_axil_aclk`` at its pin. ``acq_clk`` is
asynchronous to ``core_clk``. The three resets are asynchronous inputs, each
synchronized inside the block, and their minimum lengths are in the
interface document, section 6.

5 Test
======

Every register is a scan flop in one of eight chains, each of one clock
domain (specification, section 3). In the shift mode ``test_mode`` and
``scan_en`` are 1 and every clock runs at 25 MHz, with 5 ns input and output
budgets on the scan ports. ``test_mode`` takes each reset straight from its
pin to every register of its domains, so the tester controls every reset in
capture. The shift mode times recovery and removal on those paths, with
each reset pin changing from 0 to 10 ns after the rising edge of its own
domain's test clock (``core_clk`` for ``core_rst_n``, ``acq_clk`` for
``acq_rst_n``, ``cfg_clk`` for ``cfg_rst_n``), counted from the clock's
mean arrival at the domain's registers. The tester must keep its reset
edges in that window. The three resets must be held inactive (high)
for the whole of shift, because a reset edge during shift would clear the
chains. The scan shift simulation applies the same protocol.

6 Antennas and fill
===================

Antenna diodes are inserted on the block's own nets, and the SRAM inputs are
protected as though each had a gate area of 0.06 um2, which the kit's SRAM
LEF does not state. The block's input pins carry no diode, so a top-level
net longer than the antenna rule allows must be protected at the top. Metal
fill is left to the chip, whose fill sees the neighbours' density.

7 Revisions
===========

Two revisions of the block are delivered, with the same outline, pins,
clock tree and constraints. The base revision, ``nakusp_tfm``, keeps bits
21:16 of ``ZONE`` reserved. The zone-width revision adds the ``width`` field
there (interface document, section 9). It is a functional change made on the
base revision's routed database, so its GDS and netlist differ from the
base's only in the cells of the change, their wires and the nets rerouted
around them. Software written for the base revision runs unchanged on the
zone-width revision, because the field resets to 0, which selects the full
zone.

.. table::

   ===============  ==================================  ====================================
   Revision         Built by                            Layout and views
   ===============  ==================================  ====================================
   base             ``make final``, ``make views``      ``build/nakusp_tfm/``
   zone width       ``make eco``, ``make eco-views``    ``build/nakusp_tfm_eco/``
   ===============  ==================================  ====================================

The chip takes one of the two GDS files as the block's layout. The pins and
outline are frozen by the change, so either revision's LEF abstract serves
both. ``make eco-views`` writes the zone-width revision's own abstract,
timing models, netlist, SPEF and SDC of both modes from its routed database
into ``build/nakusp_tfm_eco/views/``, with the same scripts as the base.

The zone-width revision is not signed off. Its routed database of run
R23b meets setup, hold and the clock-pin slew limit, but breaks the
antenna rule on 2 nets and misses the slew limit on 387 pins at ss,
mostly on the lane selects, which cross the sign banks, and the
capacitance limit on 4 (run records E23 and R23), so it is not yet fit
for tape-out. Until it is, the base revision's timing
models serve it only as an estimate, since the change adds logic on paths
from the register block and into the next-step delay registers.
