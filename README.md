# Nakusp-TFM

Nakusp-TFM is the sign-coherence total-focusing imaging engine of a 16-element
phased-array flaw detector ASIC. From one full-matrix capture (16 transmits of
16 channels of 128 complex samples) it forms a 32 x 48 pixel image, weighting
each pixel's delay-and-sum amplitude by the sign coherence of all 256
transmit-receive pairs. It is one flat block, `nakusp_tfm`, in sky130hd at
80 MHz with 16 pixel lanes and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros,
on an L-shaped outline whose lower-right quarter is left to the receive
front-end.

<img src="runs/routed.png" width="480" alt="Routed layout of run R22">

## Results of run R22

The base revision `nakusp_tfm` is **signed off**: run R22 gives
`SIGNOFF PASS nakusp_tfm: 29 passed` on its routed database, and the
project's own checks on that database pass (floorplan, scan shift through
all eight chains, four-state reset). R22 holds the RTL of commit `fe644ee`,
the one change after the RTL freeze, whose two faults the bench tests
`disabled_cut` and `abort_flag` show. Its layout is run R21's, rebuilt from
an empty build folder at that commit, with the closing stage run again at
`d2467d7`: three long nets round `sign_bank_3` got a buffer halfway along
their old routes, a clock net 1.2 mm long was split between its driver and
a twin, and a port tap was sized up (R22 record). Run R23 signed the same
database off again after a comment in the views' constraints
(`SIGNOFF PASS nakusp_tfm: 30 passed`, R23 record). The zone-width
revision `nakusp_tfm_eco` is **not signed off** (run R23b, below). No
release run was made of this state: release 1.1 (`d1afa28`) is the last,
and it holds the RTL before `fe644ee`.

The figures below come from sign-off run R22 at the slow corner (ss,
1.60 V, 100 C) for setup and at every corner for hold, with the kit's
extraction (maximum RC at ss, minimum at ff, nominal at tt) and 5% OCV.

| Target (specification) | Base revision, R22 |
|---|---|
| Core clock 80 MHz at ss with OCV, 375 ps setup uncertainty | met: WNS +0.108 ns, TNS 0 in the functional mode; shift mode +2.57 ns |
| Hold at every corner, 50 ps uncertainty | met in both modes: +0.050 ns at ff, +0.126 ns at tt, +0.339 ns at ss |
| Reset pins in test mode | timed in the shift mode: removal +0.666 ns at ff, recovery +18.84 ns at ss |
| AXI4-Lite clock 40 MHz, divided, synchronous; acquisition clock 40 MHz, asynchronous | `cfg_clk` from the divider's gate, forwarded on `s_axil_aclk`; crossings pass |
| Port delays 8.75 ns (acq), 6.8 ns (image), 11.25 ns (AXI4-Lite) | in the SDC of both modes; port budgets and port skew pass (sign-off's port skew figure 0.636 ns) |
| Modes func and shift at 25 MHz; full scan, clock gating | both modes timed at three corners; 8,123 scan registers in eight chains; scan shift simulation passes on the routed netlist |
| Clock-pin slew 150 ps at tt | met: 132.0 ps worst; clock skew 1.49 ns (sign-off's figure) |
| Slew, capacitance, antennas | met at every corner in both modes; 0 antenna nets |
| L outline, 3:2 bounding box, notch lower right, 45% start; pins by edge | die 3833.64 x 2556.80 um; floorplan check passes |
| Signals on met1 to met4, grid on met4 and met5 | routing check passes, 0 router violations, 3,836 mm of wire |
| Static IR drop within 3% per rail, 6 mW per SRAM | 1.86% worst rail (33.4 mV) |
| DRC and LVS | kit's KLayout deck: 0 markers; LVS with Magic clean (SRAMs as the kit's black boxes) |
| Power, sustained workload | 139.24 mW at tt |
| Amplitude pass 4 cycles per pixel per transmit; coherence pass 4 cycles per pixel without refetches | 6,144 cycles; (7,069 - 925) x 16 = 98,304 lane-cycles |
| Equivalence, bench, gate simulation, coverage, mutants | pass; bench 16 items, gate simulation 24 |
| About 36,000 cells | 37,618 synthesized, 35,515 logic cells after layout, 559,807 um2 of cells |

## Zone-width revision

The zone-width revision is the ECO of the specification's late change,
taken by `make eco` on the base's routed database: the RTL and bench
patches in `eco/`, 298 new cells (12 flops on existing clock leaves and
scan chains, 286 gates placed beside the registers they feed), and a route
of the patched nets alone. A new flop farther than 25 um from its
domain's clock leaves is placed at the nearest leaf pin, and each joins a
leaf whose clock-pin slew at tt, as the stage predicts it from the start
database's wires, stays within 140 ps; the antenna repair runs in rounds. On R22's database (run R23b, at
`3584fea`) it is **not signed off**: its sign-off gives SIGNOFF OPEN with
28 checks passed, open on antenna and electrical, each on a row of
`signoff/pending`.

| Target (specification) | Zone-width revision, R23b |
|---|---|
| At most 300 cells added or moved; clock tree frozen; new flops on existing clock leaves and scan chains | 298 added, 0 moved, 5 removed, 77 antenna diodes apart; frozen and goals pass; all eight chains shift every bit |
| Equivalent to the changed RTL | equiv and rtl pass; 24 of 24 gate simulations pass |
| Width 0 cycle for cycle as the base | 1,536 of 1,536 beats on the base trace's cycles, RTL and routed netlist from four starts, 925 refetches; width 17: 816 beats, the last 901 cycles early, 24 refetches |
| Core clock 80 MHz at ss, hold at every corner | met: setup +0.085 ns at ss, hold +0.050 ns at ff |
| Clock-pin slew 150 ps at tt | met: 132.0 ps worst, on a base port tap; the leaf of the five new `last_column` flops reads 118.3 ps on the views' SPEF (R23 record) |
| Slew, capacitance, antennas | **missed**: 387 slew pins at ss (the lane selects, worst 4.472 ns), 4 capacitance pins (worst 198.2 fF on `u_image_fifo.credit[0]`), 2 antenna nets (`eco_net_71` and `eco_net_80`, lane selects; no base net) |
| DRC, LVS, IR, power | pass; IR drop 1.86% worst rail; 139.30 mW at tt |

The lane selects cross the sign banks, and the global router sends them
round the banks, so each carries millimetres of wire behind its `buf_12`
(0.84 to 0.87 pF on three of them in R21b); the 300-cell limit leaves no
room for more buffers (E23 and R22 records). Of the two antenna nets,
`eco_net_80` needs more diodes than the repair gives a gate (ten), and the
router could not finish `eco_net_71` with its diodes (R23 record).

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
| `make final` | setup, slew and hold repair on the routed database at the slow corner (`route_setup`), a touch-up that moves late port registers onto taps higher in their clock branch and repairs setup and hold at ss with an incremental route of the changed nets (`route_touchup`), hold at the fast corner (`route_hold`), a slew and capacitance stage on extracted parasitics in up to three rounds that routes SRAM read outputs again on guides of their own, splits the loads of a clock net over the limit among twins of its driver, buffers long data nets by length and routes detoured ones again (`route_electrical`), a last setup and hold repair at ss and hold repair at ff on extracted parasitics (`route_timing`, `TIMING_STAGE=1`), the antenna stage in sessions of its own, whose later rounds route the nets left again bare (`route_antennas`, up to `ANTENNA_ROUNDS=4`), a closing stage that sizes up drivers over the slew limit, puts a buffer halfway along a data net whose driver is already the largest of its family, splits such a clock net between its driver and a twin, sizes up the driver of a clock net whose registers see more than `TOUCHUP_CLOCK_SLEW` at ss, repairs setup by sizing and pin swaps alone, and routes the changed nets again on their old routes' guides (`route_closing`, `CLOSING_STAGE=1`), fill cells, and the GDS (`build/nakusp_tfm/nakusp_tfm.gds`); `HOLD_INPUT=route_setup` leaves the touch-up out, `FINAL_INPUT=route_setup` skips the touch-up and every stage after the slow-corner round, `FINAL_INPUT=detail_route` every routed round; after each repair the rounds route the whole block again (`ROUTE_REPAIR_SCOPE=all`, or `changed` for the repaired nets only) |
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
`18bc79f` with an empty HOME printed `CI: 6 passed, 0 failed` in 28 min
alone (30 min at `3d53eba` at low priority beside R22b's ECO step, 26.2
min alone at `d24d28b`). The zone-width revision and the
reports have commands of their own.

| Command | What it does |
|---|---|
| `make eco-src`, `make eco-bench`, `make eco-synth` | the zone-width revision: patched copy under `build/eco/src`, its 12 bench runs, its synthesis |
| `make eco` | the zone-width ECO on the base's final database (`ECO_START=`): patch, placement, timing and slew sizing of the new cells, and a route of the patched nets alone (`ECO_ROUTE_SCOPE=changed`, the default, or `all` for the whole block), each on the box of its pins, on its base guides where that box holds a macro, and otherwise on the incremental global route's guides (`ECO_ROUTE_GUIDES=incremental`, the default; `ECO_ALONE_GUIDES=1` routes those globally on their own), or in a session of their own (`held`, or `alone` for a global route that sees no other net; `ECO_ROUTE_ADJUSTMENT=`). A new flop farther than `ECO_CLOCK_REACH` from its domain's clock leaves is placed at the nearest leaf pin, and joins the nearest leaf whose clock-pin slew at tt, predicted from the start database's extracted wires and the driver's Liberty table, stays within `ECO_CLOCK_SLEW_TARGET`. Then up to `ECO_ANTENNA_ROUNDS` antenna rounds put at each gate over the rule the diodes that its ratio needs, and take them out again from a net that the router cannot finish |
| `make eco-views` | the hand-off views of the zone-width revision in `build/nakusp_tfm_eco/views/` |
| `make cycle-compare` | the workload's beat cycles of both revisions against the base trace, on RTL and on netlists given by `NETLIST=` and `ECO_NETLIST=` |
| `make macro-pin-report` | worst slew at ss on every SRAM's address and mask pins |

## Status

Closed: the specification, interface and integration documents, the
reference model, the RTL at 16 lanes (frozen at `d55b527`, changed once at
`fe644ee`), the self-checking bench (12 runs), the coverage and mutant bars,
the constraints of both modes, the flow from synthesis to GDS with the
hand-off views, and the base revision's sign-off (R22, again in R23).
Lock passes in R23, which ran in the working checkout beside the locked
copy.

Open (`signoff/pending` lists each miss with its figure):

- The zone-width revision is not signed off (above, and the E23, R21, R22
  and R23 records).
- The ECO's antenna rounds can leave a base net over the rule: in a trial
  on R22b's routed database a round whose router kept markers on base
  nets was undone with two base nets over (R23 record, section 3). In
  R23b no base net is over.
- No release run of the current state was made. `make signoff` rebuilds
  every stage from an empty build folder and takes about six hours with
  both revisions; R21 ran its layout step from an empty folder, and R22
  ran the closing stage and every later step on R21's stages.
- The own SRAM pin report reads `tx_bank_1` `wmask0` at 0.201 ns at ss
  against the flow's 0.15 ns pin target, on the kit's typical view with a
  10% derate, so the figure is an estimate; sign-off's limit on those pins
  is met.
- The touch-up's incremental route on R21's database held at 375 markers
  in untouched wires, and the stage leaves them to the fast-corner round's
  whole-block route; the cause in the router was not found.
- The zone-width ECO's bench list is at sign-off's twelve runs, so the two
  abort tests run on the patched RTL only by hand (R21 record, section 1).
- SRAM timing at ss and ff rests on the kit's typical view with a 10%
  derate, so every SRAM figure is an estimate.
- The bench takes 33 to 43 s under the sign-off command depending on load,
  against its 40 s budget; it took 50 s in a CI run beside a layout run.

The history of the flow, from the first full pass R01 to R23, is in
`runs/index.rst` and the run records there.

## Releases

Release 1.0 is commit `d473093` (run R17) and release 1.1 is commit
`d1afa28` (run R19); each is `RECORD=1 make signoff` in a clean clone. In
both, the base revision gives SIGNOFF PASS with 28 checks passed, on the
RTL before `fe644ee`, and the zone-width revision is delivered with its
GDS, views and scan simulation but not signed off (SIGNOFF OPEN with 26
checks passed). The R17 and R19 records hold their figures.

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
