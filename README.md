# Nakusp-TFM

Nakusp-TFM is the sign-coherence total-focusing imaging engine of a 16-element
phased-array flaw detector ASIC. From one full-matrix capture (16 transmits of
16 channels of 128 complex samples) it forms a 32 x 48 pixel image, weighting
each pixel's delay-and-sum amplitude by the sign coherence of all 256
transmit-receive pairs. It is one flat block, `nakusp_tfm`, in sky130hd at
80 MHz with 16 pixel lanes and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros,
on an L-shaped outline whose lower-right quarter is left to the receive
front-end.

<img src="runs/routed.png" width="480" alt="Routed layout of run R09 (R11 is the same)">

The block is routed to GDS but **not signed off**. The last sign-off run,
R11 (`RECORD=1 make signoff` in a clean clone of commit `ec435ba`, whose
build folder held R09's identical stages up to the fast-corner round),
gives SIGNOFF OPEN: 25 of its checks pass, and slack, clocks, electrical
and antenna are open, each miss with its figure and cause in
`signoff/pending`. Its figures equal R09's (commit `93c08ba`), from which
the table below is taken; R09 was the first `make signoff` to print its
closing line (`8 passed, 5 failed in 141 min`, from the slow-corner round
on). R11's closing line: `make signoff: 9 passed, 4 failed in 60 min` (from the last antenna stage on), the four being the ECO steps. The RTL is
frozen at commit `d55b527` with a die of 3833.64 x 2556.80 um (7,351,388 um2
over the L). The zone-width revision exists as patches, a bench and an ECO
stage whose patch passes equivalence; its route has not converged (E04,
E06), and in R09 and R11 its whole-block global route stopped with
congestion.

## Targets and results

The figures come from sign-off run R09 (records in `runs/`; R11 gave the
same), at the slow
corner (ss, 1.60 V, 100 C) for setup and at every corner for hold, with
extracted parasitics (maximum RC at ss, minimum at ff, nominal at tt) and 5%
OCV, unless stated otherwise.

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 80 MHz at ss with OCV, 375 ps setup uncertainty | **missed**: func WNS -0.26 ns, 23 endpoints, TNS -1.08 ns, worst `u_acq_fifo.rd_gray[3]` to `u_ingest.transmit[3]` | R09 |
| Hold met at every corner, 50 ps uncertainty | met in both modes: +0.028 ns at ff, +0.047 ns at tt, +0.185 ns at ss; removal met at every corner | R09 |
| AXI4-Lite clock 40 MHz, divided, synchronous | `cfg_clk` from the divider's gate, forwarded on `s_axil_aclk`; its registers 5.017 to 5.137 ns at ss | R09 |
| Acquisition clock 40 MHz, asynchronous | Gray-pointer FIFO; crossings pass | R09 |
| Port delays 8.75 ns (acq), 6.8 ns (image), 11.25 ns (AXI4-Lite) | in the SDC of both modes; every switching port buffered; **missed** port skew: `core_clk` port registers up to 0.62 ns (image FIFO outputs, 5.46 ns) from the mean of all `core_clk` registers (4.84 ns) at ss, at most 0.5 | R09 |
| Modes func and shift at 25 MHz | both timed at three corners | R09 |
| Full scan, clock gating | 8,121 scan flops in eight chains of one domain each; 62 test-enabled clock gates; scan shift simulation passes on the routed netlist | R09 |
| Clock trees (specification, section 2.3) | own recursive-bisection trees, clock gates at the centre of their registers; clock-pin slew 117 ps at tt (at most 150), met; core_clk 4.679 to 5.900 ns at ss (skew 1.221 ns) | R09 |
| L outline, bounding box 3:2, notch lower right, 45% start | die 3833.64 x 2556.80 um, 7,351,388 um2 over the L; 44.94% at floorplan | P06 |
| Pins: acquisition on notch edges, image left, AXI4-Lite and clocks top | floorplan check passes | R09 |
| Signals on met1 to met4, grid on met4 and met5 | routing check passes, 0 router violations, 3,877 mm of signal wire | R09 |
| Slew, capacitance, antennas | **missed**: 240 pins over 0.75 ns at ss (worst 1.28 ns, on antenna diodes of long nets), 35 at tt, none at ff; 71 capacitance misses at ss (worst 183.5 fF on `sign_bank_3` `dout1[17]`, against 27.56 fF); 3 nets over the antenna ratio | R09 |
| Static IR drop within 3% per rail, 6 mW per SRAM | 1.84% worst rail (33.1 mV); every supply pin connected | R09 |
| DRC and LVS | kit's KLayout deck: 0 markers; LVS with Magic: clean (SRAMs as the kit's black boxes) | R09 |
| Power, sustained workload | 138.7 mW at tt | R09 |
| Amplitude pass 4 cycles per pixel per transmit (at most 6144) | 6144 cycles | R09 |
| Coherence pass 4 cycles per pixel without refetches (at most 98,304 lane-cycles) | (7069 - 925) x 16 = 98,304 | R09 |
| Every output beat on the base RTL's cycle | RTL and both netlists match the trace in the gate simulations | R09 |
| Bench, coverage, mutants | 12 of 12 runs; coverage and mutant bars pass; survivors listed in B01 and R01 | R09 |
| About 36,000 cells | 37,636 synthesized, 35,528 logic cells after layout, 61,063 placed cells in all; 588,105 um2 of cells placed | R09 |

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, the sky130A PDK with its SRAM macros (`$PDK_ROOT`), Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off. `build/`
holds every result and is made afresh by the commands below.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model checks, `signoff` on lock, design, bench, coverage and mutants, the flow to the placed database, the floorplan check and the early sign-off run; ends with `CI: N passed, N failed` |
| `make signoff` | every stage to GDS, the hand-off views, the routed picture, the whole `signoff` run (`RECORD=1` renews `runs/signoff.csv`) and the project's own checks on the routed database, then the zone-width ECO, its views, its `signoff` run and its scan shift simulation; ends with `make signoff: N passed, N failed in M min` |
| `make synth` | synthesis through OpenROAD-flow-scripts (`build/nakusp_tfm/synth/1_synth.v`) |
| `make floorplan` | floorplan, macros, pins, taps and power grid |
| `make place` | through detailed placement, with `build/nakusp_tfm/reports/place.txt` |
| `make cts`, `make global-route`, `make route` | clock trees and fast-corner hold repair, global route with antenna repair, detailed route |
| `make final` | setup, slew and hold repair on the routed database at the slow corner (`route_setup`), a touch-up that moves late port registers onto taps higher in their clock branch and repairs setup and hold at ss with an incremental route of the changed nets (`route_touchup`), hold at the fast corner (`route_hold`), a last antenna round in a session of its own (`route_antennas`), fill cells, and the GDS (`build/nakusp_tfm/nakusp_tfm.gds`); `HOLD_INPUT=route_setup` leaves the touch-up out, `FINAL_INPUT=route_setup` skips the touch-up, the fast-corner round and the antenna stage, `FINAL_INPUT=detail_route` every routed round; after each repair the rounds route the whole block again (`ROUTE_REPAIR_SCOPE=all`, or `changed` for the repaired nets only) |
| `make views` | LEF abstract, Liberty at ss and ff, netlist, SPEF at ss, ff and tt (maximum, minimum and nominal RC), and SDC in `build/nakusp_tfm/views/` |
| `make clock-report CLOCK_STAGE=final` | insertion delay and skew by sink group, one corner a session |
| `make check-floorplan` | holds a placed or routed database (`PLACED_DB=`) to the floorplan and scan targets |
| `make scan-sim`, `make reset-xsim` | scan shift through the eight chains, and four-state reset from X, on the netlist of `PLACED_DB` |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `make routed-picture` | layout pictures of the placed and routed databases |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |
| `tb/make_beat_trace.sh` | records the workload's beat trace (only from the base RTL) |

Every stage, synthesis included, runs at 8 threads (`THREADS` in the
Makefile), because the placer and the repairs give other results at another
count. Run R01 was synthesized with 4 and laid out with 8, so it does not
repeat exactly from a clean checkout. `make ci` runs the sign-off checks
beside the flow to the placed database; `.ci/run` in a clean clone of commit
`ec435ba` with an empty HOME printed `CI: 6 passed, 0 failed` in 29.9 min at
low priority beside the sign-off command of R10 and the layout of R11 (22.9
min at `ffda1d0` beside two routed repair runs, about 23 min alone at
`38eeced`, 33 min at R01). The zone-width revision and the
reports have commands of their own.

| Command | What it does |
|---|---|
| `make eco-src`, `make eco-bench`, `make eco-synth` | the zone-width revision: patched copy under `build/eco/src`, its 12 bench runs, its synthesis |
| `make eco` | the zone-width ECO on the base's final database (`ECO_START=`); `ECO_ROUTE_SCOPE=all` (the default) routes the block again after the patch, `changed` only the patched nets |
| `make eco-views` | the hand-off views of the zone-width revision in `build/nakusp_tfm_eco/views/` |
| `make cycle-compare` | the workload's beat cycles of both revisions against the base trace, on RTL and on netlists given by `NETLIST=` and `ECO_NETLIST=` |
| `make macro-pin-report` | worst slew at ss on every SRAM's address and mask pins |

## Status

Closed: the specification, interface and integration documents, the
reference model, the RTL at 16 lanes (frozen at `d55b527`), the
self-checking bench (12 runs), the coverage and mutant bars, the
constraints of both modes, and a flow from synthesis to GDS with the
hand-off views. In sign-off runs R09 and R11, lock, design, bench, coverage,
mutants, gate simulation, size, equivalence, RTL, structure, crossings,
placement, macros, grid, routing, power, IR, DRC, LVS, corners,
parasitics, SDC, constraints, exceptions and goals pass. On R09's routed
netlist the eight scan chains shift every bit, the four-state reset
simulation leaves no control output unknown, and the floorplan check
passes.

Since R01 (records C02 to C04, R02 to R11, E01 to E06):

- The clock trees are built by the flow's own script: recursive bisection
  of the sinks, buffered levels chosen by net load, each clock gate fed as
  many levels up as its own branch is deep, and its first buffer beside it
  (specification, section 2.3). After R03, the leaves are lighter, small
  gated branches get a leaf buffer, and the port registers are balanced
  about their own mean (C03). After R06, each clock gate with at least 100
  registers moves to the centre of their box before the trees: at global
  route that took setup from -0.40 to +0.06 ns and hold at ss from -0.49
  to -0.09 ns (C04). R07's clock-pin slew passes (124 ps at tt).
- The shift constraints hold the resets inactive, as the scan protocol and
  the scan shift simulation do (integration notes, section 5). Removal
  passes at every corner in R07, after its routed repair.
- Long nets are buffered before routing, the design rules are repaired again
  after the antenna diodes, each SRAM address and mask pin gets a `buf_8`
  beside it, every switching port gets a `buf_4`, and the SRAM pin buffers
  get their supplies before dont_touch; port buffers, grid and IR drop pass.
- The routed repairs and the SPEF views extract with the kit's OpenRCX
  rules at maximum RC for ss, minimum for ff and nominal for tt, as
  sign-off does. The detailed-route stage repairs setup once more on its
  incremental routes after the diodes (-0.59 to +0.12 ns in R07).
- The routed repair rounds route the whole block again after their repairs
  (`ROUTE_REPAIR_SCOPE=all`), with antenna repair on their global routes. In
  R07 both rounds converged (13 and 30 router passes, about 45 minutes a
  round), where R04 and R05 had stalled in one corner of an SRAM halo. The
  antenna round that follows is bounded to 10 passes and keeps the
  database from before its diodes if router violations are left
  (`route_clean.tcl`); in R07 it did so, with 146 antenna nets.
- The floorplan check lists the registers on SRAM pins and fails on an
  asynchronous reset (finding R12). The timing models carry the AXI4-Lite
  arcs, counted from `core_clk`, and a script fails a model that lacks an
  arc on a timed port.
- The zone-width revision: interface section, RTL, model and bench patches
  (12 runs pass), cycle comparison (width 0 matches the base trace on all
  1536 beats on RTL; the R01 routed netlist matches too), and the ECO stage,
  whose patch of 291 cells passes sign-off's equivalence and frozen checks
  on R01's database and is placed by its nets (E04).

Open, each sign-off miss with its figure in `signoff/pending`:

- R09's misses (R08 and R09 record, section 3): setup -0.26 ns at ss on
  23 endpoints, `core_clk` port skew 0.62 ns, 240 slew and 71 capacitance
  misses at ss on SRAM outputs and antenna diodes of long nets, and 3
  antenna nets. The diodes of each whole-block route come after the slow
  round's slew repair, and its setup repair reads the wires that the route
  then replaces. Sign-off counts port skew from the mean of all registers
  of the clock (4.84 ns for `core_clk` in R09), while the tree stage
  balances the port registers about their own mean (5.31 ns), on estimated
  wires; the late image FIFO outputs (5.38 to 5.46 ns) are the misses.
- R10 (commit `9ba8f52`) tried a touch-up stage on the routed database
  (`route_touchup`): port-register clock delays, slew, capacitance, setup
  and slow-corner hold repair on extracted parasitics, and an incremental
  route of its 831 nets, which converged in 23 passes. Sign-off was worse
  than R09's: setup -1.34 ns, hold -0.10 ns at ff, port skew 0.70 ns, 45
  antenna nets (R10 record). The stage aimed at the wrong port-skew mean,
  its slew repair read the edited nets on their old wires, and its
  in-session antenna round did not converge. It is left out of the default
  chain (`ANTENNA_INPUT=route_touchup` puts it back).
- From R07 to R09: diodes taken out before each whole-block route (146 to
  3 antenna nets), the last antenna round in a stage of its own, the fast
  round with both corners loaded (setup -1.14 to -0.26 ns, hold met), weak
  buffers left out of the routed repairs (worst slew 2.77 to 1.28 ns).
- R09 is the first `make signoff` to print its closing line; its ECO stage
  stopped in its whole-block global route with congestion (GRT-0116), so
  the ECO's views, sign-off and scan simulation failed for want of a
  database.
- The zone-width ECO's incremental route never converged (E04; in E06, on
  R09's database with 30 passes allowed, it went from 23,611 to 2,063
  violations in ten passes and was stopped). The stage
  routes the whole block again after the patch (E05), which converged on
  R05a's database, but each whole-block route also repairs antennas, and
  its diodes are new cells against the ECO's limit of 300 cells added or
  moved. The new logic misses setup by 4.4 ns after resizing, for causes
  that the 300-cell limit leaves no room to mend (E04, section 4). The
  ECO's GDS, views, sign-off and release are not made.
- SRAM timing at the slow and fast corners rests on the kit's typical view
  with a 10% derate, so every SRAM figure is an estimate; four SRAM pin
  groups exceed the 0.15 ns pin limit on that view (R09).
- The bench takes 33 to 43 s under the sign-off command depending on load,
  against its 40 s budget; it took 50 s in a CI run beside a layout run.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (with the RTL freeze), interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking bench, SRAM simulation model, trace script |
| `model/` | reference model, case generator, model checks |
| `tests/cases/` | generated test cases, the beat trace and the netlist benches |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis settings, the Tcl stages from floorplan to GDS, the view scripts |
| `scripts/` | floorplan check, clock report, netlist simulations, CI and sign-off drivers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, report excerpts, layout pictures, `signoff.csv` |
