=====================================
Nakusp-TFM Design Review
=====================================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. A second
reading of the plan added the cases S1 to S6. Each row below gives the failing
case, its severity, the fix now in the plan, and the test or run that covers
it. A cover marked planned has not been run yet.

1 Findings
==========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Hits judged on returned read data issue a refetch two cycles late,
       and the next step's window is then checked against the old delays.
     - high
     - A lane hits when its delay lies in the window addressed in the same
       cycle. Hit masks and offsets travel down the fetch pipeline
       (specification, section 1.6).
     - ``refetch`` and ``extreme`` runs with refetches in every bank;
       workload refetch count equal to the model's.
   * - R2
     - A lane that hit in an earlier window is counted again when a
       refetch window overlaps it, and its count can pass 256.
     - high
     - Windows of one step start at the lowest pending word, so they never
       overlap. A bank with nothing pending repeats its address and counts
       nothing.
     - ``refetch`` run checked pixel by pixel; RTL assertion that no count
       exceeds 256.
   * - R3
     - Shifting whole pair-delay sums across lanes gives lane 15 the
       transmit term of lane 0.
     - medium
     - Only receive terms shift at each step; transmit terms stay with
       their column and shift only when s steps.
     - ``steep`` run, every pixel against the model.
   * - R4
     - A refetch window started at the lowest-numbered pending lane misses
       lower delays and needs more fetches.
     - medium
     - The window starts at the lowest word that holds a pending delay
       (interface document, section 3.4).
     - Refetch count equal to the model's on the workload and the
       worst-case table.
   * - R5
     - Port 1 faces away from the cluster's centre, and a macro flush with
       the core edge buries pins.
     - high
     - 40 um from the core edge, 60 um outer channels in the sign-bank
       cluster; the transport register may move to the address side.
     - Floorplan check in CI; placed timing report of the loop.
   * - R6
     - The delay table, two banks and a channel do not fit the half-width
       in one row; a macro turned by 90 degrees loses its supply straps.
     - high
     - The delay table sits below the cluster; macros in R0, MX, MY or R180
       only; centre arm at most about 380 um.
     - First floorplan and placement run; floorplan check of orientation
       and spacing.
   * - R7
     - SRAM address and mask pins allow 40 ps of slew, which no cell meets
       at the slow corner, so repair stops.
     - high
     - A ``buf_8`` beside each pin, which holds it to 0.15 ns at ss, an
       SDC transition limit, the pins listed as macro pins, and a run-time
       copy of the view without the limit for repair.
     - Electrical check of sign-off run R01: the SRAM pins are listed as
       macro pins and held to the SDC's 0.75 ns; the check fails on
       2,402 other pins over that limit (listed in the pending file).
   * - R8
     - ``refetch`` on clock-gate enables costs 0.7 to 1 ns of enable setup
       at the gate's early clock pin.
     - medium
     - ``refetch`` drives recirculating multiplexers only.
     - Placed timing report of the loop shows no gate enable as endpoint.
   * - R9
     - An acquisition reset alone lets the core sample a half-changed Gray
       pointer and pop stale beats.
     - high
     - Both halves stop before either pointer clears; ``s_acq_tready``
       waits for the synchronizers to settle; the reset aborts the frame.
     - Reset runs: each reset alone in mid-transmit at minimum length,
       swept over a FIFO transfer, then a clean frame.
   * - R10
     - A reset synchronizer in a scan chain resets the chains during
       shift.
     - high
     - In test mode each reset comes from its pin after the synchronizer;
       no chain ends on a synchronizer's first stage.
     - Scan shift simulation of the routed netlist of run R01 shifts
       random patterns through all eight chains (``make scan-sim``).
   * - R11
     - A zone width of 0 masks every lane and the frame never ends; a width
       changed in mid-frame leaves some lanes short of pairs.
     - high
     - A frame ends when the pass ends and the image FIFO drains; width is
       shadowed at the frame mark; 0 and 32 or more select the full zone.
     - ECO revision bench (run E01): widths 0, 1, 15, 16, 17, 31, 32 and
       63, a width written in mid-frame taking effect at the next frame,
       and the workload at widths 0 and 17.
   * - R12
     - A reset during a table write clears address flops inside the
       macro's setup window and overwrites another word.
     - medium
     - Registers on macro pins have a synchronous reset or none.
     - Reset runs during table writes with full read-back; the floorplan
       check lists every register on a macro pin with its reset and fails
       on an asynchronous one (229 registers on the routed database of
       R01, none asynchronous).
   * - R13
     - Full frames are too long for the reset matrix, gate simulation and
       mutants.
     - medium
     - The ``ZONE`` row range gives short bands for every run but the
       workload.
     - Bench run time recorded with the first passing bench.

2 Second reading
================

The cases of the second reading are listed below with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - With ``m_img_tready`` low for 1,000 cycles in a full-zone frame the
       coherence pass overruns a small image FIFO; short bands never show
       it.
     - high
     - A lane group starts only when a registered credit count shows room
       for all its pixels, outside the refetch decision.
     - ``backpressure`` run over a full zone with long stalls.
   * - S2
     - An asynchronous reset assertion reaches registers that another,
       live domain samples, so the core can take a half-cleared table
       request, and ``s_acq_tready`` can change between clock edges.
     - high
     - Every reset is synchronized for assertion as well as release, and
       the FIFO stops before it clears its pointers.
     - Reset runs during table writes with read-back; ``s_acq_tready``
       checked to change only on its clock edge.
   * - S3
     - A core reset clears the divider in mid-phase and cuts a
       ``cfg_clk`` pulse short, then stops the AXI4-Lite clock.
     - high
     - The divider has no reset and runs through a core reset; one
       synchronous pulse sets its phase, which can only lengthen a period.
     - ``reset_core`` run with AXI4-Lite traffic; the clock keeps running.
   * - S4
     - An acquisition reset during image output drops ``m_img_tvalid``
       without a handshake and cuts a row.
     - high
     - The abort acts only until the last beat of transmit 15 is stored;
       later the image completes.
     - ``reset_acq`` run during image output, whole image checked.
   * - S5
     - A ``ZONE`` write during a frame mixes two row ranges in one image.
     - medium
     - Every ``ZONE`` field is copied at the frame mark and the copy is
       used for the whole frame.
     - ``registers`` run with a ``ZONE`` write in mid-frame.
   * - S6
     - The coherence factor formula, the table scale and the rounding were
       not defined, so model, hardware and software could disagree.
     - medium
     - CF is the product of the I and Q entries at index
       ``|n - 128|``, each byte in units of 1/256, and the output is rounded
       half up (interface document, section 3.3).
     - Every image run, checked bit for bit against the model.
