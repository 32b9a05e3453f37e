# Nakusp-TFM

Nakusp-TFM is the sign-coherence total-focusing imaging engine of a 16-element
phased-array flaw detector ASIC. From one full-matrix capture (16 transmits of
16 channels of 128 complex samples) it forms a 32 x 48 pixel image, weighting
each pixel's delay-and-sum amplitude by the sign coherence of all 256
transmit-receive pairs. It is one flat block, `nakusp_tfm`, in sky130hd at
80 MHz with 16 pixel lanes and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros,
on an L-shaped outline whose lower-right quarter is left to the receive
front-end.

<img src="runs/routed.png" width="480" alt="Routed layout of run R05">

The block is routed to GDS but **not signed off**. The last sign-off run
(R05a, the detailed-route database of a clean clone of commit `1e5ad4c`,
signed off before its routed repairs) passes 23 of its 29 checks, and every
miss stands in `signoff/pending` with its figure. No `make signoff` has run
to its closing line. The RTL is frozen at commit `d55b527` with a die of 3833.64 x 2556.80 um
(7,351,388 um2 over the L). The zone-width revision exists as patches, a
bench and an ECO stage whose patch passes equivalence, but its route has
not converged and it misses setup.

## Targets and results

The figures come from sign-off run R05a on the detailed-route database of
the frozen RTL, with no routed-database repair (records in `runs/`), at the
slow corner (ss, 1.60 V, 100 C) for
setup and at every corner for hold, with extracted parasitics and 5% OCV,
unless stated otherwise.

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 80 MHz at ss with OCV, 375 ps setup uncertainty | **missed**: func WNS -0.62 ns, 4 endpoints, TNS -1.79 ns (`u_ingest.upper_pending` to `sign_csb0[1]`); the slow-corner routed repair reads +0.07 ns on maximum RC but has not reached sign-off (R05) | R05a |
| Hold met at every corner, 50 ps uncertainty | **missed** without the routed repairs: -0.28 ns at ss (55 endpoints), -0.25 ns at tt (100), -0.19 ns at ff (122); removal -0.37 ns at ss on the reset synchronizer to `aborts` | R05a |
| AXI4-Lite clock 40 MHz, divided, synchronous | `cfg_clk` from the divider's gate, forwarded on `s_axil_aclk`; its port registers within 0.014 ns of their mean at ss | R05a |
| Acquisition clock 40 MHz, asynchronous | Gray-pointer FIFO; crossings pass | R05a |
| Port delays 8.75 ns (acq), 6.8 ns (image), 11.25 ns (AXI4-Lite) | in the SDC of both modes; every switching port buffered; **missed** port skew: `core_clk` port registers 0.90 ns from their mean at ss (at most 0.5; 0.48 at tt, 0.28 at ff); `acq_clk` 0.48 ns (at most 0.75) | R05a |
| Modes func and shift at 25 MHz | both timed at three corners | R05a |
| Full scan, clock gating | 8,121 scan flops in eight chains of one domain each; 62 test-enabled clock gates; scan shift simulation passes on the routed netlist | R05a |
| Clock trees (specification, section 2.3) | own recursive-bisection trees; **missed** clock-pin slew: 373 ps at tt on 1 of 8,121 pins (at most 150), where R03 had 877 pins over | R05a |
| L outline, bounding box 3:2, notch lower right, 45% start | die 3833.64 x 2556.80 um, 7,351,388 um2 over the L; 44.94% at floorplan | P06 |
| Pins: acquisition on notch edges, image left, AXI4-Lite and clocks top | floorplan check passes | R05a |
| Signals on met1 to met4, grid on met4 and met5 | routing check passes, 0 router violations, 3,819 mm of signal wire | R05a |
| Slew, capacitance, antennas | **missed** without the routed repairs: 289 pins over 0.75 ns at ss (worst 1.01 ns, 42 of them clock-buffer inputs); capacitance met; 11 nets over the antenna ratio (worst 987.8 against 400) | R05a |
| Static IR drop within 3% per rail, 6 mW per SRAM | 1.69% on VDD, 1.84% on VSS; every supply pin connected | R05a |
| DRC and LVS | kit's KLayout deck: 0 markers; LVS with Magic: clean (SRAMs as the kit's black boxes) | R05a |
| Power, sustained workload | 138.6 mW at tt | R05a |
| Amplitude pass 4 cycles per pixel per transmit (at most 6144) | 6144 cycles | R05a |
| Coherence pass 4 cycles per pixel without refetches (at most 98,304 lane-cycles) | (7069 - 925) x 16 = 98,304 | R05a |
| Every output beat on the base RTL's cycle | RTL and both netlists match the trace in the gate simulations | R05a |
| Bench, coverage, mutants | 12 of 12 runs; coverage and mutant bars pass; survivors listed in B01 and R01 | R05a |
| About 36,000 cells | 37,636 synthesized; 575,501 um2 of cells placed | R05a |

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
| `make final` | setup, slew and hold repair on the routed database at the slow corner (`route_setup`) and hold at the fast corner (`route_hold`), fill cells, and the GDS (`build/nakusp_tfm/nakusp_tfm.gds`); `FINAL_INPUT=route_setup` skips the fast-corner round, `FINAL_INPUT=detail_route` both; after each repair the rounds route the whole block again (`ROUTE_REPAIR_SCOPE=all`, or `changed` for the repaired nets only) |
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
`7befe49` with an empty HOME printed `CI: 6 passed, 0 failed` in 26.5 min,
while two layout runs ran beside it (about 23 min alone at `38eeced`,
33 min at R01). The zone-width revision and the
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
hand-off views. In sign-off run R05a, lock, design, size, structure,
equivalence, bench, crossings, coverage, placement, parasitics, corners,
macros, power, mutants, constraints, exceptions, SDC, routing, RTL, LVS,
DRC and goals pass, and so do the gate simulations of the workload on the
synthesized and routed netlists. Grid and IR pass except that their pending
rows from R03 no longer match a miss. On R05a's routed netlist the eight
scan chains shift every bit, the four-state reset simulation leaves no
control output unknown, and the floorplan check passes.

Since R01 (records C02, R02 to R05, C03, E01 to E04):

- The clock trees are built by the flow's own script: recursive bisection
  of the sinks, buffered levels chosen by net load, each clock gate fed as
  many levels up as its own branch is deep, and its first buffer beside it
  (specification, section 2.3). In R03, `core_clk` arrives at 4.76 to
  5.96 ns at ss against 7.19 to 9.41 ns in R01. After R03, the leaves are
  lighter, small gated branches get a leaf buffer, and the port registers
  are balanced about their own mean (C03).
- The shift constraints hold the resets inactive, as the scan protocol and
  the scan shift simulation do (integration notes, section 5). Removal
  passed in both modes in R03, after its routed repair.
- Long nets are buffered before routing, the design rules are repaired again
  after the antenna diodes, each SRAM address and mask pin gets a `buf_8`
  beside it, and the routed-database repair locks the cells it leaves
  alone. R03's routes converged in every round.
- After R03, every switching port gets a `buf_4`, the SRAM pin buffers get
  their supplies before dont_touch, and the routed repairs run at both
  corners. Sign-off run R05a confirms the first two: port buffers, grid and
  IR drop pass.
- The routed repairs and the SPEF views extract with the kit's OpenRCX
  rules at maximum RC for ss, minimum for ff and nominal for tt, as
  sign-off does. R04's nominal rules scaled by 1.11 read -1.40 ns before
  repair; R05's maximum-RC rules read -0.59 ns (R05 record).
- The detailed-route stage repairs setup once more on its incremental
  routes after the diodes: -0.34 ns to +0.11 ns on the global-route
  estimate in R05.
- Clock-pin slew: 1 pin over in R05a against 877 in R03. That pin is a
  late port register that the tree raised onto a trunk net; the tree now
  raises registers only onto nets of at most 8 pins (checked at the tree
  stage on R05's placement, not yet signed off).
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

- R05a's misses: setup -0.62 ns at ss on 4 endpoints, hold and removal at
  every corner, 289 slew pins and 11 antenna nets, all on a database that
  had no routed repair, and two that no routed repair touches: `core_clk`
  port skew 0.90 ns at ss and one clock pin at 373 ps.
- The routed repair rounds converge too slowly to fit a working day. R05's
  slow-corner round rerouted 1,260 nets and its router needed all 24
  passes to reach 14 violations, the last ones about 9 minutes each on
  about 1.6 cores, all within 25 x 15 um of the coherence terms; its
  antenna round went from 3,345 to 185 and stuck there, and the pass was
  stopped. R04's stalled the same way, so no pass since R03 has finished
  its routed repairs, and no `make signoff` has given its closing line.
  The rounds now route the whole block again after their repairs
  (`ROUTE_REPAIR_SCOPE=all`): in R05b that route converged from 41,796
  violations to none in ten passes, but its antenna round stopped on
  congested guides (DRT-0352). The reroute now keeps back less capacity
  and repairs antennas before the router: in R05c that route converged to
  none in 23 passes and left 94 antenna nets, whose router round was
  still running at landing (R05 record, section 3).
- The clock trees' inner nets carry 0.44 to 0.51 pF after routing against
  the 0.35 pF the tree builds for, so their stages take 0.9 to 1.1 ns at
  ss and 42 of the 289 slew misses are clock-buffer inputs. On the worst
  setup path the launch clock arrives 1.44 ns after the capture clock.
- The zone-width ECO's incremental route never converged (E04). The stage
  now routes the whole block again after the patch (E05): on R05a's
  database that route went from 45,055 violations to none in nine passes,
  but the antenna round after it stopped on congested guides. With the
  fixes named above, the third trial's route converged to none in 30
  passes and left 129 antenna nets, whose router round was still running
  at landing. The new logic misses setup by 4.4 ns after
  resizing, for causes that the 300-cell limit leaves no room to mend
  (E04, section 4). The ECO's GDS, views, sign-off and release are not
  made.
- SRAM timing at the slow and fast corners rests on the kit's typical view
  with a 10% derate, so every SRAM figure is an estimate.
- The bench takes 33 to 43 s under the sign-off command depending on load,
  against its 40 s budget.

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
