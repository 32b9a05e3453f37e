# Nakusp-TFM

Nakusp-TFM is the sign-coherence total-focusing imaging engine of a 16-element
phased-array flaw detector ASIC. From one full-matrix capture (16 transmits of
16 channels of 128 complex samples) it forms a 32 x 48 pixel image, weighting
each pixel's delay-and-sum amplitude by the sign coherence of all 256
transmit-receive pairs. It is one flat block, `nakusp_tfm`, in sky130hd at
80 MHz with 16 pixel lanes and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros,
on an L-shaped outline whose lower-right quarter is left to the receive
front-end.

<img src="runs/routed.png" width="480" alt="Routed layout of run R21">

## Run R21: abort fixes, the base laid out again

The RTL changed after the freeze at commit `fe644ee`, for two faults that
the new bench tests `disabled_cut` and `abort_flag` show (a frame mark that
cuts a frame while `CTRL.enable` is 0 lost its frame; `STATUS.aborted`
missed an even step of `ABORTS`). The shift mode now times the reset pins
through the test-mode bypass instead of holding them constant. Run R21
laid the base revision out again from an empty build folder on the same
outline and took the zone-width ECO on its database (R21 record).
The base revision of R21 is **not signed off**: its sign-off gives
SIGNOFF FAIL with 27 checks passed, on 22 data pins over the slew limit
at ss (worst 1.187 ns, one long net behind a `buf_16`) and 3 clock pins
over the 150 ps clock-pin slew at tt (worst 179.91 ps, a port-register
tap). Setup, hold, antennas, DRC, LVS, IR, equivalence, the bench (16
items), gate simulation (24), coverage, mutants and crossings pass, and
the shift mode now times removal and recovery from the reset pins. The
two misses stand in `signoff/pending`; release 1.1 was the last base
that passed, on the RTL before `fe644ee`. Three routed stages had to be
mended during the run (R21 record, section 2).
The zone-width ECO on R21's database (R21b) meets setup for the first
time (+0.078 ns at ss, against -1.43 ns in R20) and keeps its goals (298
cells added, 5 removed, frozen base), but is **not signed off**: its
sign-off gives SIGNOFF FAIL with 26 checks passed, on 427 slew pins at ss
(the lane selects, worst 4.965 ns), 3 capacitance pins, 7 antenna nets and
20 clock pins over 150 ps at tt; its slack check failed only on the
pending row of R20's setup miss, now removed. The cycle comparison passes
15 of 15 on both revisions.

| Target (specification) | Base revision, measured | Zone-width revision, measured | Run |
|---|---|---|---|
| Core clock 80 MHz at ss, hold at every corner | met: setup +0.108 ns, hold +0.049 ns, both modes; shift mode times the reset pins (removal and recovery) | met: setup +0.078 ns at ss, hold +0.046 ns | R21 |
| Slew, capacitance, antennas | **missed**: 22 slew pins at ss (worst 1.187 ns), 2 at tt; capacitance and antennas met | **missed**: 427 slew pins at ss (worst 4.965 ns, lane selects), 3 capacitance pins, 7 antenna nets (R20: 490, 10, 6) | R21 |
| Clock-pin slew 150 ps at tt | **missed**: 3 pins, worst 179.91 ps | **missed**: 20 pins, worst 186.64 ps on a new register | R21 |
| DRC, LVS, IR, power | pass; 139.24 mW at tt | LVS and IR pass; DRC passes; 139.31 mW at tt | R21 |
| Equivalence, bench, gate simulation, coverage, mutants | pass; bench 16 items, gate simulation 24 | pass; bench 16 items, gate simulation 24; the two abort tests pass on the patched RTL by hand | R21 |
| Scan shift on the routed netlist | all eight chains shift every bit | all eight chains shift every bit | R21 |
| At most 300 cells added or moved, frozen base | n/a | 298 added, 0 moved, 5 removed, 58 antenna diodes apart; frozen passes; goals pass | R21 |
| Width 0 cycle for cycle as the base | 1,536 of 1,536 beats on the trace's cycles, RTL and routed netlist from four starts, 925 refetches | width 0 the same; width 17: 816 beats, the last 901 cycles early, 24 refetches | R21 |
| About 36,000 cells | 37,618 synthesized; 559,623 um2 of cells | n/a | R21 |

Release 1.1 (`d1afa28`) and release 1.0 (`d473093`) hold the RTL before
`fe644ee`; the sections below describe them and the runs up to R20 on that
RTL, whose layouts R21 replaces.

## Before the abort fixes

The base revision was **signed off**: the closing run R16 gives SIGNOFF PASS
for `nakusp_tfm` (28 checks passed; lock, frozen, rebuilt, levels, faults
and record not applicable), as do release run R17 on the same database
at `d473093` (28 passed, and 29 under the release bars) and release run R19
at `d1afa28` (28 passed, with the same figures), and the project's own checks on its routed
database pass (floorplan, clock groups, SRAM pin report, scan shift
simulation, four-state reset). R16 is `RECORD=1 make signoff` in a clean
clone of commit `4bd7cab`, brought to `6d43d56` (the emptied pending
list) before its sign-off step; its build folder held the stages of trial
T16, which are those of R15, a rebuild from an empty build folder at
`9487064`, with the new closing stage (`route_closing`) on top. The layout
scripts of `6d43d56` are those of `4bd7cab`, so no layout stage ran again.
A rebuild of every stage from an empty folder at `6d43d56` was not run
(about 4.2 hours for the layout step in R15). Against R13c, the previous
closing run, the T15 steps and the closing stage took slew misses from 99
pins to none, capacitance misses from 19 to none, and setup at ss from
+0.001 to +0.087 ns (T15 record). The zone-width ECO revision is **not
signed off** (below).
The RTL is
frozen at commit `d55b527` with a die of 3833.64 x 2556.80 um (7,351,388 um2
over the L). The zone-width revision exists as patches, a bench and an ECO stage
(`make eco`) that patches R16's routed database, places the new cells
beside the registers they feed, sizes them for timing and slew, and routes
the patched nets again, each on the box of its pins or on its base guides
where the global router would send it round the sign banks. On its
database of run R20 (297 cells added, 3 removed, 96 antenna diodes, no
router violation) the routed netlist is equivalent to the resynthesized
netlist and to the patched RTL, the gate simulations and the scan shift
simulation pass, and the base is frozen as required; but 6 nets break the
antenna rule, 490 pins miss the slew limit and 10 the capacitance limit,
and setup misses by 1.43 ns at ss on 41 endpoints (R19: 70 nets, 801 and
59 pins, and -8.60 ns on 219 endpoints). The misses come from the 15 lane
selects, which cross the sign banks and are still routed round them, and
from the column compare's nets to the image FIFO (E23 record). R21b's
misses have replaced them in `signoff/pending`.

## Zone-width ECO, run R20

Run R20 is the ECO stage of commit `84cd00c` on the base's release 1.1
database (`make eco`, `make eco-views`, the ECO's `signoff` run with
`--record`, its scan shift simulation and `make cycle-compare`; E23
record, section 4). The base was not run again, since no base stage
changed after `d1afa28`. R20 is no release run, since `make signoff` was
not run at `84cd00c`, and release 1.1 remains the last release. The ECO's
sign-off gives SIGNOFF OPEN with 27 checks passed; its release run was not
repeated, since its bars fail every open item.

| Target (specification) | Zone-width revision, measured | Run |
|---|---|---|
| At most 300 cells added or moved; clock tree frozen; new flops on existing clock leaves and scan chains | 297 added, 0 moved (goal passes); 3 removed, 0 resized, 1,081 nets rerouted; 96 antenna diodes, which the goal leaves out; frozen check passes; all eight chains shift every bit | R20 |
| Equivalent to the changed RTL | equiv and rtl pass; 24 of 24 gate simulations pass | R20 |
| Width 0 cycle for cycle as the base | 1,536 of 1,536 beats on the base trace's cycles, RTL and routed netlist, 925 refetches; width 17: 816 beats, 24 refetches, as the model gives | R20 |
| Core clock 80 MHz at ss, hold at every corner | **missed**: setup -1.43 ns at ss on 41 endpoints; tt, ff and hold met (+0.041 ns) | R20 |
| Slew, capacitance, antennas | **missed**: 490 slew pins, 10 capacitance pins at ss, 6 antenna nets | R20 |
| DRC and LVS, grid, IR, power | pass; 138.85 mW at tt | R20 |

The goal on cells added and moved is sign-off's count, which leaves
antenna diodes out, as it does fill and taps. The ECO stage counted the
diodes against the limit up to R19; it now counts them apart, and places
one diode at each gate over the rule that one diode mends.

## Release 1.1

Release 1.1 is commit `d1afa28`, as built and judged by run R19
(`RECORD=1 make signoff` in a clean clone whose build folder held the
base's stages of R18, R19 record). Against release 1.0 it renames the views'
settings list (no layout change) and changes the ECO's antenna round. The
base revision `nakusp_tfm` is signed off again: SIGNOFF PASS with 28 checks
passed, with R16's figures, and its own checks pass. The zone-width revision
`nakusp_tfm_eco` is delivered with its GDS, views and scan simulation from
the same run, but is **not signed off**: its sign-off gives SIGNOFF OPEN
with 26 checks passed (R19b), and its release run fails on the three open
checks (R19c). The base's release run gives SIGNOFF PASS with 29 checks.
`make signoff` ran every step to the base's release run (15 steps passed,
about 155 minutes). The ECO's release run had already run beside it as a
separate invocation of the same command (R19c), so `make signoff` was
stopped when it began that run, to land within the session, and printed no
closing line (R19 record, section 4). Its misses stand in
`signoff/pending`.

| Target (specification) | Zone-width revision, measured | Run |
|---|---|---|
| At most 300 cells added or moved; clock tree frozen; new flops on existing clock leaves and scan chains | sign-off's count: 282 cells added, 0 moved (goal passes); the database holds 18 antenna diodes more, which that count leaves out (300 new instances); 3 removed, 0 resized, 1,071 nets rerouted; frozen check passes; all eight chains shift every bit | R19 |
| Equivalent to the changed RTL | equiv and rtl pass; 24 of 24 gate simulations pass | R19 |
| Width 0 cycle for cycle as the base | 1,536 of 1,536 beats on the base trace's cycles, RTL and routed netlist, 925 refetches; width 17: 816 beats, 24 refetches, as the model gives | R19 |
| Core clock 80 MHz at ss, hold at every corner | **missed**: setup -8.60 ns at ss on 219 endpoints; tt, ff and hold met (+0.040 ns) | R19 |
| Slew, capacitance, antennas | **missed**: 801 slew pins, 59 capacitance pins at ss, 70 antenna nets (84 before the 18 diodes) | R19 |
| DRC and LVS, grid, IR, power | pass; 138.88 mW at tt | R19 |

R19's ECO database holds 300 new instances, 282 logic cells and 18
antenna diodes, and sign-off's `cells_added` counts the 282. The ECO stage
of release 1.1 kept its own limit on all 300; from R20 on it counts the
diodes apart, as sign-off does (above).

## Release 1.0

Release 1.0 is commit `d473093`, as built and judged by run R17
(`RECORD=1 make signoff` in a clean clone, R17 record). The base revision
`nakusp_tfm` is signed off there: SIGNOFF PASS with 28 checks passed, and
its own checks pass. The zone-width revision `nakusp_tfm_eco` is delivered
with its GDS, views, scan simulation and cycle comparison from the same
run, but is **not signed off**: its sign-off gives SIGNOFF OPEN with 26
checks passed (R17b), and its release run fails on the three open checks
(R17c). Its misses stand in `signoff/pending` (table below).

| Target (specification) | Zone-width revision, measured | Run |
|---|---|---|
| At most 300 cells added or moved; clock tree frozen; new flops on existing clock leaves and scan chains | 282 added, 0 moved, 3 removed, 0 resized; frozen check passes; all eight chains shift every bit | R17 |
| Equivalent to the changed RTL | equiv and rtl pass; 24 of 24 gate simulations pass | R17b |
| Width 0 cycle for cycle as the base | 1,536 of 1,536 beats on the base trace's cycles, RTL and routed netlist, 925 refetches | R17 |
| Core clock 80 MHz at ss, hold at every corner | **missed**: setup -8.59 ns at ss on 219 endpoints; tt, ff and hold met | R17b |
| Slew, capacitance, antennas | **missed**: 787 slew pins, 59 capacitance pins at ss, 84 antenna nets | R17b |
| DRC and LVS, grid, IR, power | pass | R17b |

## Targets and results of R16, before the abort fixes

The figures come from sign-off run R16 (records in `runs/`; release runs R17
and R19 read the same on the same database), at the slow
corner (ss, 1.60 V, 100 C) for setup and at every corner for hold, with
extracted parasitics (maximum RC at ss, minimum at ff, nominal at tt) and 5%
OCV, unless stated otherwise.

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 80 MHz at ss with OCV, 375 ps setup uncertainty | met: func WNS +0.087 ns, TNS 0, worst `u_acq_fifo.rd_gray[3]` to `u_ingest.transmit[3]`; shift WNS +2.21 ns | R16 |
| Hold met at every corner, 50 ps uncertainty | met in both modes: +0.040 ns at ff, +0.094 ns at tt, +0.315 ns at ss; removal +0.064 ns at ff, +0.101 ns at tt, +0.316 ns at ss | R16 |
| AXI4-Lite clock 40 MHz, divided, synchronous | `cfg_clk` from the divider's gate, forwarded on `s_axil_aclk`; its registers' mean 4.726 ns at ss, port registers within 0.045 ns of it | R16 |
| Acquisition clock 40 MHz, asynchronous | Gray-pointer FIFO; crossings pass | R16 |
| Port delays 8.75 ns (acq), 6.8 ns (image), 11.25 ns (AXI4-Lite) | in the SDC of both modes; every switching port buffered; port skew met at ss: `core_clk` 0.372 ns (at most 0.5) about the mean of all its registers (4.833 ns), `acq_clk` 0.365 ns (at most 0.75), `cfg_clk` 0.045 ns | R16 |
| Modes func and shift at 25 MHz | both timed at three corners | R16 |
| Full scan, clock gating | 8,121 scan flops in eight chains of one domain each; 62 test-enabled clock gates; scan shift simulation passes on the routed netlist | R16 |
| Clock trees (specification, section 2.3) | own recursive-bisection trees, clock gates at the centre of their registers, port-register taps on the routed database, clock nets over the slew limit split among twin drivers; clock-pin slew 143.6 ps at tt (at most 150), met; core_clk mean 4.833 ns at ss, clock skew 1.636 ns (sign-off's figures), acq_clk mean 2.706 ns; own clock-group report in `runs/r16_clock_groups.txt` | R16 |
| L outline, bounding box 3:2, notch lower right, 45% start | die 3833.64 x 2556.80 um, 7,351,388 um2 over the L; 44.94% at floorplan | P06 |
| Pins: acquisition on notch edges, image left, AXI4-Lite and clocks top | floorplan check passes | R16 |
| Signals on met1 to met4, grid on met4 and met5 | routing check passes, 0 router violations, 0 opens of 55,579 nets, 3,851 mm of wire | R16 |
| Slew, capacitance, antennas | met at every corner in both modes: 0 antenna nets; slew worst 0.597 ns at ss (`tx_bank_1` `wmask0[1]`, at most 0.75); capacitance worst 11.02 fF at tt on `sign_bank_3` `dout0[0]` (at most 27.56) | R16 |
| Static IR drop within 3% per rail, 6 mW per SRAM | 1.84% worst rail (33.2 mV, VSS at `delay_table`); every supply pin connected | R16 |
| DRC and LVS | kit's KLayout deck: 0 markers; LVS with Magic: clean (SRAMs as the kit's black boxes) | R16 |
| Power, sustained workload | 138.78 mW at tt | R16 |
| Amplitude pass 4 cycles per pixel per transmit (at most 6144) | 6144 cycles | R16 |
| Coherence pass 4 cycles per pixel without refetches (at most 98,304 lane-cycles) | (7069 - 925) x 16 = 98,304 | R16 |
| Every output beat on the base RTL's cycle | RTL and both netlists match the trace in the gate simulations | R16 |
| Bench, coverage, mutants | 12 of 12 runs; coverage and mutant bars pass; survivors listed in B01 and R01 | R16 |
| About 36,000 cells | 37,636 synthesized, 35,528 logic cells after layout; 586,180 um2 of cells placed | R16 |

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, the sky130A PDK with its SRAM macros (`$PDK_ROOT`), Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off. `build/`
holds every result and is made afresh by the commands below.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model checks, `signoff` on lock, design, bench, coverage and mutants, the flow to the placed database, the floorplan check and the early sign-off run; ends with `CI: N passed, N failed` |
| `make signoff` | every stage to GDS; then, side by side and with one `signoff` run at a time, the base's hand-off views, routed picture, whole `signoff` run and own checks on the routed database, and the zone-width ECO with its views, `signoff` run and scan shift simulation; then the cycle comparison of both revisions on their routed netlists, and `signoff run --release` on both configurations (`RELEASE=0` leaves that out; `RECORD=1` renews `runs/signoff.csv`); ends with `make signoff: N passed, N failed in M min` |
| `make synth` | synthesis through OpenROAD-flow-scripts (`build/nakusp_tfm/synth/1_synth.v`) |
| `make floorplan` | floorplan, macros, pins, taps and power grid |
| `make place` | through detailed placement, with `build/nakusp_tfm/reports/place.txt` |
| `make cts`, `make global-route`, `make route` | clock trees and fast-corner hold repair, global route with antenna repair, detailed route |
| `make final` | setup, slew and hold repair on the routed database at the slow corner (`route_setup`), a touch-up that moves late port registers onto taps higher in their clock branch and repairs setup and hold at ss with an incremental route of the changed nets (`route_touchup`), hold at the fast corner (`route_hold`), a slew and capacitance stage on extracted parasitics in up to three rounds that routes SRAM read outputs again on guides of their own, splits the loads of a clock net over the limit among twins of its driver, buffers long data nets by length and routes detoured ones again (`route_electrical`), a last setup and hold repair at ss and hold repair at ff on extracted parasitics (`route_timing`, `TIMING_STAGE=1`), the antenna stage in sessions of its own, whose later rounds route the nets left again bare (`route_antennas`, up to `ANTENNA_ROUNDS=4`), a closing stage that sizes up drivers over the slew limit, puts a buffer halfway along a net whose driver is already the largest of its family, sizes up the driver of a clock net whose registers see more than `TOUCHUP_CLOCK_SLEW` at ss, repairs setup by sizing and pin swaps alone, and routes the changed nets again on their old routes' guides (`route_closing`, `CLOSING_STAGE=1`), fill cells, and the GDS (`build/nakusp_tfm/nakusp_tfm.gds`); `HOLD_INPUT=route_setup` leaves the touch-up out, `FINAL_INPUT=route_setup` skips the touch-up and every stage after the slow-corner round, `FINAL_INPUT=detail_route` every routed round; after each repair the rounds route the whole block again (`ROUTE_REPAIR_SCOPE=all`, or `changed` for the repaired nets only) |
| `make views` | LEF abstract, Liberty at ss and ff, netlist, SPEF at ss, ff and tt (maximum, minimum and nominal RC), and the SDC of both modes in `build/nakusp_tfm/views/` |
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
`fe644ee` with an empty HOME printed `CI: 6 passed, 0 failed` in 29 min
at low priority beside R21's layout step (30 min at `f136923` beside trial E33, 38.1 min at `d1afa28` beside R19's sign-off steps, 26.2 min alone at `d24d28b`, 28.8 min at `d473093` beside R17b's ECO sign-off, 28.1 min at `001b991` beside R16's ECO step, 25.0 min at `9487064` at low priority beside R15's layout step, 22.2 min alone at `7920540`, 26.0 min at `6b301bf` at low priority beside R13b's sign-off step, 29.7 min at `19567f7` beside
R12b's ECO route, 28.1 min at
`1afb070` beside R12's fast-corner round, 29.9 min at `ec435ba`, about 23 min alone at
`38eeced`, 33 min at R01). The zone-width revision and the
reports have commands of their own.

| Command | What it does |
|---|---|
| `make eco-src`, `make eco-bench`, `make eco-synth` | the zone-width revision: patched copy under `build/eco/src`, its 12 bench runs, its synthesis |
| `make eco` | the zone-width ECO on the base's final database (`ECO_START=`): patch, placement, timing and slew sizing of the new cells, and a route of the patched nets alone (`ECO_ROUTE_SCOPE=changed`, the default, or `all` for the whole block), each on the box of its pins, on its base guides where that box holds a macro, and otherwise on the incremental global route's guides (`ECO_ROUTE_GUIDES=incremental`, the default; `ECO_ALONE_GUIDES=1` routes those globally on their own), or in a session of their own (`held`, or `alone` for a global route that sees no other net; `ECO_ROUTE_ADJUSTMENT=`), then an antenna round that puts one diode at each gate over the rule that one diode mends |
| `make eco-views` | the hand-off views of the zone-width revision in `build/nakusp_tfm_eco/views/` |
| `make cycle-compare` | the workload's beat cycles of both revisions against the base trace, on RTL and on netlists given by `NETLIST=` and `ECO_NETLIST=` |
| `make macro-pin-report` | worst slew at ss on every SRAM's address and mask pins |

## Status

Closed: the specification, interface and integration documents, the
reference model, the RTL at 16 lanes (frozen at `d55b527`, changed once at `fe644ee`), the
self-checking bench (12 runs), the coverage and mutant bars, the
constraints of both modes, and a flow from synthesis to GDS with the
hand-off views. In sign-off run R16, design, bench, coverage, mutants,
gate simulation, size, equivalence, RTL, structure, crossings, placement,
macros, grid, routing, antenna, power, IR, DRC, LVS, corners, parasitics,
slack, clocks, electrical, SDC, constraints, exceptions and goals pass.
Lock is not applicable there, since the run's clone has no locked copy
beside it to compare with. On R16's routed netlist the eight scan chains
shift every bit, the four-state reset simulation leaves no control output
unknown, and the floorplan check passes.

Since R01 (records C02 to C05, R02 to R19, T14, T15, E01 to E21):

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

Open (`signoff/pending` lists the base revision's two misses of R21 and the zone-width revision's):

- R21's base misses 22 data slew pins at ss on one long net behind a
  `buf_16` with 12 antenna diodes, and 3 clock pins of a port-register tap
  over 150 ps at tt. The closing stage sizes drivers only; a buffer on the
  long net and a larger tap driver, by a scripted ECO on the routed
  database, were not run.
- The touch-up's incremental route on R21's database held at 375 markers
  in untouched wires, and the stage now leaves them to the fast-corner
  round's whole-block route; the cause in the router was not found.
- The zone-width ECO's bench list is at sign-off's twelve runs, so the two
  abort tests run on the patched RTL only by hand (R21 record, section 1).

- The zone-width ECO (E23 record): the global router had sent the base
  nets that a lane multiplexer cuts round the sign banks (0.45 mm in the
  base, 3.9 mm in R19). On box or base guides, with a buffer on each lane
  select and the new cells sized for slew, R20 misses setup by 1.43 ns on
  41 endpoints and 490 slew pins, 10 capacitance pins and 6 antenna nets.
  The lane selects, the donors and the column nets still cross the banks
  on the global route's guides; a route of their own (E27) halves them or
  better but has not converged in the detailed router, and the base
  registers that feed the column compare drive long wires that the ECO
  may not size.
- T15 and R15 (T15 record): the procedure that routes short nets on
  guides of their own had cleared every other net's guides (85 of 55,557
  nets kept any), so that each later router run held at 5 to 11 markers;
  it now edits its own nets' guides alone. With that, the T14 steps
  became the defaults: SRAM read outputs on their own guides, clock nets
  over the slew limit split among twins of their driver, violating data
  nets routed again on their own guides, a timing stage on extracted
  parasitics, and the antenna stage last, in up to four rounds. R15
  rebuilt the block from an empty build folder with them: capacitance
  misses 19 to none and slew misses 99 to 23 against R13c, antennas, hold,
  port skew and clock slew met, and setup -0.083 ns at ss, because the
  antenna stage's diodes, last, load two nets and the path to
  `sign_csb0[0]` after the timing stage had read +0.10 ns. The closing
  stage (`route_closing`) sizes up drivers and repairs setup by sizing and
  pin swaps alone on that database; on R15's stages (T16) it read setup
  +0.15 ns and no slew pin, with four cells changed and no router
  violation or antenna net. R16 signed it off: setup +0.087 ns at ss, no
  slew or capacitance miss, no antenna net (T15 record, section 6).
- R14 (T15 record, section 3), on T15a's stages, failed antenna on two
  nets and missed 5 slew pins and one capacitance pin; its excerpt was
  lost with the machine it ran on.

- R13c's misses, before T15 (R13 record, sections 3 and 5): 99 slew misses at ss (tt
  and ff met), 79 of them on five clock-tree nets whose `clkbuf_16`
  drivers carry 2 mm or more of wire (0.78 to 0.95 ns), the rest on
  detoured or weakly driven data nets; 19 capacitance misses on SRAM read
  outputs at every corner. Routed again on their own, those outputs keep
  their detours of 270 to 760 um around the rows above the macros' top
  edges, where their capture registers stand 15 to 25 um from the pins:
  the fix is room above that edge, or the registers off the pin row, at
  the floorplan. The clock nets need the tree stage (a trunk that ends
  within the slew limit). Setup is met by 1 ps and the clock-pin slew at
  tt by 0.7 ps; three SRAM pin groups exceed the 0.15 ns pin target of
  the own SRAM pin report at ss (`tx_bank_0` `addr1` 0.597 ns,
  `tx_bank_1` `addr1` 0.213 ns and `wmask0` 0.694 ns, estimates on the
  typical view), as since R05.
- R13 (R13 record) added the electrical stage after the fast-corner round
  and a second antenna round that routes the nets left again bare, each
  in sessions of their own: slew misses 283 to 99, capacitance 83 to 19,
  antenna nets 10 to 0 against R12b, with setup +0.063 to +0.001 ns and
  hold at ff +0.026 to +0.022 ns. The antenna repair crashed on a diode
  name left free by a removal, and the detailed router on diodes renamed
  within its session; the diodes are numbered again after each removal,
  and the second round runs in a session of its own.
- R12 (R12 record) put the touch-up stage between the slow- and
  fast-corner rounds, so that the fast round's hold repair and
  whole-block route follow its edits. It balances port registers about
  the mean of every register of their clock, as sign-off counts them
  (R10 record, section 3), with taps fed from higher in their branch, and
  repairs setup and hold at ss without a slew repair on stale wires. Setup
  went from -0.26 to +0.063 ns and port skew from 0.62 to 0.42 ns for
  `core_clk`; slew at tt is met; capacitance and antenna counts rose (71 to
  83, 3 to 10).
- R10 (commit `9ba8f52`) tried the touch-up after the fast-corner round,
  aimed at the port registers' own mean, with a slew repair on the edited
  nets' old wires: setup -1.34 ns, hold -0.10 ns at ff, port skew 0.70 ns,
  45 antenna nets (R10 record).
- The tree stage still balances port registers about their own mean. The
  fix at the cause (C05, branch `tree-port-mean`) took the latest
  `core_clk` port register at the tree stage from up to 0.87 to 0.40 ns
  after the clock's mean; it is not in the main flow, since it sends the
  closing run back to the tree (about five hours with sign-off).
- From R07 to R09: diodes taken out before each whole-block route (146 to
  3 antenna nets), the last antenna round in a stage of its own, the fast
  round with both corners loaded (setup -1.14 to -0.26 ns, hold met), weak
  buffers left out of the routed repairs (worst slew 2.77 to 1.28 ns).
- R09 is the first `make signoff` to print its closing line; its ECO stage
  stopped in its whole-block global route with congestion (GRT-0116), as
  R11's did. In R12b, on R12's database, the ECO's whole-block route had no
  overflow and routed from 62,936 to 0 router violations in 17 passes;
  its global route's antenna repair put in 1,653 diodes, which count
  against the 300-cell limit, and 109 antenna nets were left after the
  router. The run was stopped in the ECO's antenna round (R12 record,
  section 5). On R13b's database the whole-block global route stopped with
  congestion again (GRT-0116, overflow 120, 4.5 minutes into the stage),
  so no ECO database, views, sign-off or scan simulation exist.
- The zone-width ECO (E08 record): the skip now enters the credit adder's
  low bits ahead of it, and its bits 4 and 5 keep the base's late gate
  last, which took the credit paths from -0.88 to +0.08 ns on placement
  parasitics. The route of the patched nets alone converged in E08 to E11
  (8 passes each), after E02 to E06 never had. E09's sign-off found the
  scan stitch had moved an output port buffer onto a new flop (fixed in
  E11). E11 misses antenna (84 nets), slew (787 pins), capacitance (59
  pins) and setup (-8.59 ns at ss) on the lane mask's select nets; a mask
  decoded in each bank group would keep those nets local, but with the
  180 lane multiplexers it exceeds the 300-cell limit, and the ECO's RTL
  would change. Routing the patched nets on guides of their own (E12, all
  519; E13, the 30 longest) did not converge. The ECO is not signed off.
- The lane mask decoded beside each pair of banks (E14 to E22 record): two
  decoders of 19 cells, each select reaching six multiplexers, with the
  masked lanes' words taken from a nearer lane (E14 to E20, RTL patch
  changed to match) or from lane 0 through a `buf_8` (E21). The patched
  nets were routed in a session of their own, on a global route of only
  them (226 mm of wire for 86 mm of pin span in E15, against 253 mm on
  the incremental guides in E14), and with `mux2_4` lane multiplexers the
  antenna nets fell from 90 to 49 (E18), 38 after 12 diodes within the
  limit. But setup at ss got worse (E18 -18.33 ns, E20 -15.87, E21
  -17.72, against R17b's -8.59): the pair decoders need the width copy's
  bits in both places, and each patched net through the coherence terms,
  which the base's wires fill, is routed 2 to 3 times its pins' span. The
  default ECO stage is back to R17's lane mask, and keeps the antenna
  round's cell count as sign-off counts it and its diodes within the
  limit. Closing the ECO needs routing room or spare cells beside the
  next-step registers in the base floorplan, or a post-route resizing
  round; neither was run.
- Until commit 4d9158c the route_timing stage's stamp listed the view
  settings instead of its own, because `views.mk` reused the name
  `TIMING_SETTINGS`, so a change of that stage's margins would not have
  rerun it. The views' list is now `VIEW_TIMING_SETTINGS`. The base rerun
  from route_timing with the fix (run R18, 36 minutes at 8 threads) gave a
  final DEF identical byte for byte to R16's.
- SRAM timing at the slow and fast corners rests on the kit's typical view
  with a 10% derate, so every SRAM figure is an estimate; three SRAM pin
  groups exceed the 0.15 ns pin target on that view (R13b).
- The bench takes 33 to 43 s under the sign-off command depending on load,
  against its 40 s budget; it took 50 s in a CI run beside a layout run.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (with the RTL freeze), interface, integration notes, design review |
| `eco/` | the zone-width revision's RTL, model and bench patches, its design file, bench script and make rules |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking bench, SRAM simulation model, trace script |
| `model/` | reference model, case generator, model checks |
| `tests/cases/` | generated test cases, the beat trace and the netlist benches |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis settings, the Tcl stages from floorplan to GDS, the view scripts |
| `scripts/` | floorplan check, clock report, netlist simulations, CI and sign-off drivers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, report excerpts, layout pictures, `signoff.csv` |
