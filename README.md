# Colusa-BPD

Colusa-BPD is the erasure-aware belief-propagation decoder of a neutral-atom qubit controller. For each
decoding window it takes syndrome bits and leakage-erasure flags on a 128-bit stream, peels erased
variables through degree-one checks, runs layered normalized min-sum on eight lanes, repairs what min-sum
leaves unconverged by GF(2) elimination, and returns one correction bit per fault mechanism on a 64-bit
stream. The graph and its lane schedule are loaded over a 100 MHz register ring. The block is one flat
level, `colusa_bpd`, in ASAP7 at 1.0 GHz with 22 SRAM macros.

![Layout](runs/colusa_bpd_1_1.png)

The picture is the final base database of release 1.1 (commit e89c0ab), which is byte for byte that of its
working build, run H (`runs/power_recovery.rst`). Release 1.0's is `runs/colusa_bpd.png`.

**State: release 1.1 is commit e89c0ab, rebuilt from a clean checkout with an empty build folder
(`runs/release_1_1.rst`). Neither revision is signed off.** Both whole `signoff run` configurations end
SIGNOFF OPEN with 27 checks passed, open only on the die-area goal, which `signoff/pending` lists; under the
release bars (`make release-check`) both end SIGNOFF FAIL on that item. Release 1.1 brings the block's
workload power down at the same function, outline and targets: release 1.0 draws 156.4 mW on the workload at
the typical corner, over the new 120 mW goal, and 86.3 mW of it is the kit's placeholder memory views
charging every clock edge on memory clock pins that toggled in every cycle. In 1.1 every memory clock is
gated by the memory's select, the clock tree has no dummy loads, and five idle register groups are gated
(`runs/power_recovery.rst`; the clocking change broken by a separate review, `doc/design_review.rst`, rows
G1 to G14). Both revisions draw 83.2 mW (base 83.16, change order 83.19), under the goal.

## Release 1.1 (commit e89c0ab)

Figures from the whole `signoff run` of release 1.1's base revision, rebuilt from a clean checkout
(`runs/release_1_1.rst`), our own checks on it, and our own power split (`runs/power_breakdown_1_1.rst`,
made on run H's identical database). Targets that did not move from release 1.0 are in the next section.
The working builds before it, runs G and H, are in `runs/power_recovery.rst`.

| target | specification | release 1.0 | release 1.1 | where |
|---|---|---|---|---|
| power on the workload, TT | at most 120 mW (goal) | 156.4 mW | **83.2 mW, met** | `signoff run` (power, goals) |
| memory views' own power | (estimate) | 86.3 mW | 17.2 mW | `scripts/power_breakdown.py` |
| clock tree | (reported) | 7.6 mW, 0.8 mW in 934 dummy loads | 5.1 mW, no dummy loads | `scripts/power_breakdown.py` |
| setup at SS | 1.0 GHz | +50.9 ps | +34.3 ps, both modes | `signoff run` (slack) |
| hold at FF | 6 ps goal | +6.65 ps | **+8.02 ps, met**, both modes (`check_unsat` to `g_unsat[1].bits[0]` scan input, lane 3) | `signoff run` (slack, goals) |
| hold at SS and TT | no violation | met | met: +11.3 ps at SS, +9.4 ps at TT (`scan_in[12]` to the chain head `g_lane[3].u_lane.fifo[323]`) | `signoff run` (slack) |
| clock slew at TT | at most 60 ps | 36.2 ps | 46.5 ps (`u_array.u_sched.host_rd_data[0]`) | `signoff run` (clocks) |
| static IR drop | at most 2% | 1.07% | 0.51% | `signoff run` (ir) |
| routing, LVS, DRC draw | no violation | none | none (87 of 432 windows judged by the default draw, the other 345 not judged) | `signoff run` |
| bench, gate-level runs, mutants, coverage | as in release 1.0 | pass | pass (mutants 28 of 30, 15 of 20 in control; lines 99.2%, branches 97.3%) | `signoff run` |
| scan, four-state, SLVT share, pin access | as in release 1.0 | pass | pass: 16 chains shift on the final netlist, no unknown control output, 6.8% SLVT, 0 pin-access violations | `make check-scan checks` |
| clock skew over registers and SRAM pins | (reported) | 59.3 ps | 77.9 ps | `scripts/clock_report.py` |
| cells in the final database | (estimate) | 66,952 | 66,637 (hold cells: 390 at SRAM inputs, 2,911 elsewhere) | `scripts/unit_cells.py` |

## Targets and results of release 1.0

Figures are from release 1.0's rebuild (commit 22da0bb, `runs/release_1_0.rst`), whose whole `signoff run`
gave the same figures as the run on the working build (`runs/final_signoff.rst`, `runs/final_signoff_report.txt`),
except where the table names another run. `runs/signoff.csv` now holds both revisions' figures from release 1.1's rebuild.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +50.9 ps, extracted, both modes | `signoff run` (slack) |
| hold at FF | no violation; 6 ps kept for flat timing in the controller | +6.65 ps, extracted, both modes (`ring_in_data[12]` to `u_ring.in_data[12]`) | `signoff run` (slack, goals) |
| min-sum iteration, full graph | at most 640 cycles | 592 on the workload graph; legal graphs that compile above 640 are a listed limitation | bench `+test=workload`, `model/selftest.py` |
| peeling, per popped check | at most 8 cycles | 8 | bench `+test=workload` |
| size | about 50,000 cells (estimate), ceiling 100,000 | 63,511 synthesized, 66,952 in the final database, LANES = 8 | `runs/unit_cells.rst` |
| SRAM macros | 22 | 22, upright, pins facing as planned | `scripts/sram_count.py`, `scripts/check_floorplan.py` |
| outline | 1.4:1, long side north | 239.652 x 171.180 um, 1.400 | `scripts/check_floorplan.py` |
| die area (goal at RTL freeze) | at most 36,900 um2 | **41,024 um2, open**: the upright check-list RAM sets the core height | `signoff run` (goals) |
| starting utilization | 50% | **44.9%, open**, same cause (49.2% in the final database, not judged) | `scripts/check_floorplan.py` |
| signal layers | M1 to M7, nothing on M8/M9 | M2 to M7 | `signoff run` (routing) |
| SLVT share | at most 32% of cells | 6.7% | `scripts/slvt_share.py` |
| scan | 16 chains, none mixing domains | 15 core chains of 868 or 869 flops, one ring chain of 664, ordered by clock leaf; shift simulation passes on the final netlist | `scripts/scan_shift.py` |
| four-state reset | no control output unknown after reset | none unknown | `scripts/xcheck.py` |
| clock skew | (no limit of its own) | 59.3 ps over registers and SRAM clock pins, placement parasitics | `scripts/clock_report.py` |
| clock slew | at most 60 ps | 36.2 ps (typical corner) | `signoff run` (clocks) |
| power | (reported) | 156.4 mW on the workload at the typical corner. It includes both the specification's memory estimates (52.0 mW) and the internal power of the kit's placeholder memory views (86.3 mW, almost all on their clock pins), so it and the figures that rest on it, such as the IR drop, are estimates | `signoff run` (power) |
| static IR drop | at most 2% per rail | 1.07% (7.5 mV), measured with ideal supplies at the M7 pins | `signoff run` (ir) |
| pin access at macros and boundary | no violation | none | `scripts/pin_access.py` |
| routing | no violation | router: 0 markers; sign-off: no rule violation, short or open | `signoff run` (routing) |
| DRC | no violation | no judged marker in the 87 of the die's 432 windows that the command's default draw judged on the final GDS. The other 345 were not judged on it. The `--seed` draws judged 161 of them, with no judged marker, but on full pass 7's GDS, a different GDS, so they do not count for this one | `signoff run` (drc) |
| LVS | no violation | no short or open traced in the GDS | `signoff run` (lvs) |
| bench | every run passes | 12 of 12 on RTL, and on the synthesized and final netlists from four starts each | `signoff run` (bench, gatesim) |
| mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 80% (16 of 20) | `signoff run` (mutants), `tb/README.rst` |
| coverage | 90% of lines and branches | 99.2% lines, 97.3% branches | `signoff run` (coverage) |

## Change-order revision

The customer's change order (CTRL[4], PEEL_FORCE, the peeled-variable rule) is a second revision: its RTL,
model, bench and specification are `eco/change_order.patch`, and `make eco` applies it as an ECO script on the
final base database (`doc/eco.rst`). Figures of release 1.1's change order, from the revision's whole
`signoff run` in the rebuild of commit e89c0ab (`runs/release_1_1.rst`), and our own checks; the rebuilt
revision is byte for byte the one first made on run H (`runs/eco_signoff_1_1.rst`):

| target | specification | release 1.0 | release 1.1 | where |
|---|---|---|---|---|
| disturbance | at most 400 instances added or moved | 245 (240 added, 5 removed) | 303 (297 added, 0 moved, 6 removed); fill apart: 1,018 added, 853 removed, which counted would exceed 400 | `eco/count_changes.py`, `signoff run` (frozen) |
| frozen base | macros, pins, clock tree, placement | unchanged but for the listed cells | ports, pins, pin order, outline, clock tree and placement unchanged but for the three new registers and six removed cells (7 of 7 items) | `signoff run` (frozen) |
| new flops | on existing clock leaves and scan chains | 3, chains 12 and 15 | 3, on existing leaf nets, in chains 12 and 15; no clock buffer added; shift passes through all 16 chains | `eco/apply_change.tcl`, `make eco-scan` |
| router | no marker, one converging run | stopped on DRT-1231; its second run kept 1,326 markers | **one run, 0 markers** after five iterations (1 h 2 min) | `eco/apply_change.tcl` log |
| equivalence | proved equal to the synthesized revision | 32 next states undecided (`tool:` row) | **`equiv` proves all six items**; `rtl` passes | `signoff run` (equiv, rtl) |
| setup, SS | 1.0 GHz | +32.3 ps | +10.3 ps after 30 threshold-voltage swaps on 21 cells (-187.5 ps as routed) | `signoff run` (slack) |
| hold, FF | 6 ps goal | +6.80 ps | +7.51 ps | `signoff run` (slack, goals) |
| power on the workload, TT | at most 120 mW (goal) | 156.4 mW | **83.19 mW, met** | `signoff run` (power, goals) |
| bench | every run passes | 16 of 16 items | 16 of 16 items, with `+test=peel_force` | `signoff run` (bench) |

The revision's whole run ends SIGNOFF OPEN: 27 checks pass, `frozen` and `equiv` among them, and `goals`
is open on the die area alone (`colusa_bpd_eco:goals:die_area_um2`); the DRC draw judged 87 of the die's
432 windows on the revision's final GDS, and the other 345 were not judged. Its first whole run, on run H,
had failed on its configuration (`runs/eco_signoff_1_1.rst`). Release 1.0's change-order figures are in
`doc/eco.rst` and `runs/release_1_0.rst`.

## Releases

A release is named by its commit, because a clone of main carries no tags.

| release | commit | state | record |
|---|---|---|---|
| 1.0 | 22da0bb | both revisions SIGNOFF OPEN on listed misses, not signed off | `runs/release_1_0.rst` |
| 1.1 | e89c0ab | both revisions SIGNOFF OPEN on the die area only (listed), SIGNOFF FAIL under the release bars; not signed off; 83.2 mW on the workload | `runs/release_1_1.rst` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the integration notes (`doc/integration.rst`),
the review table (`doc/design_review.rst`), the reference model, the whole RTL at full size, the twelve-run bench,
coverage and mutants above their bars, both SDC modes, scan (swap after the floorplan, 16 chains stitched after
global placement and again by clock leaf after the tree, port buffers), the clock trees with the memory clock
gates fed from the register tree, the flow to a routed and streamed layout that `make` rebuilds, and the
6 ps hold margin, repaired on the extracted layout (`runs/hold_eco.rst`). `make handoff` writes both revisions'
hand-off views (`build/flow/handoff/base` and `build/flow/handoff/eco`), one session for each corner's model.

Open:
- Release 1.1 (`runs/power_recovery.rst`, `runs/release_1_1.rst`): release 1.0's split of power by unit is
  not done; it needs a rebuild of release 1.0 through sign-off, and the one started here was ended in its
  router by memory exhaustion. Setup at SS is +34.3 ps in the base against release 1.0's +50.9 ps (repair
  after global routing aims at a 30 ps margin), and +10.3 ps in the change order, whose multiplexers sit
  ahead of the base's hold cells on the memory inputs. Run H's worst path runs from peeling's state register
  `u_peel.state[2]` to the enable of bank 7's write-clock gate (a clock-gating check), the same route as
  release 1.0's worst path to bank 7's write data, now ending at the gate beside the bank's pin. Run G's
  worst path, read against the floorplan, is a counter regfile write address that crosses the regfile three
  times and carries a hold delay cell. The hold cells on functional paths come from skew between the free
  and the gated branches of the tree and were not addressed; ordering scan leaves by clock arrival removed
  565 scan-link hold cells but cost 1,106 slew buffers and was dropped.
- Port hold: the flow chooses one port-budget reference register for all corners, in the hold stage before
  its clock-buffer swaps, where sign-off chooses one at each corner on the final layout. In run H's second
  whole run that made the flow read `ring_in_data[27]` 4.2 ps better than sign-off at FF; the extraction was
  the same. The hold stage's 6 ps guard on port paths covers it; judging port paths one corner at a time
  after the swaps would remove the need (`runs/power_recovery.rst`, "Port hold").
- Die area and starting utilization (`signoff/pending`): the upright check-list RAM sets the core height.
  Turned, it has no legal access to 35 of its signal pins (among them `wd_in[0]`, `addr_in[0]`, `addr_in[8]`
  and `ce_in`), which lie 24 nm from the end of a 96 nm supply strip on M4 in its LEF, so no choice of
  connected bits lets the RAM turn. The pin-access trials of `runs/first_full_pass.rst` each reported one
  DRT-0073 per memory, an error that ends pin access, so they show nothing about the other pins.
- The change-order revision: fill is left out of the ECO's count of 400, a reading of the limit that
  `doc/eco.rst` states. Its setup at SS is +10.3 ps, against the base's +34.3 ps: the patch's multiplexers
  sit ahead of the base's hold cells on the memory inputs.
- DRC: on each final GDS of release 1.1 (base and change order) the command's default draw judged 87 of the
  die's 432 windows, and the other 345 were not judged (`runs/release_1_1.rst`); so it was on each final GDS
  of release 1.0 (`runs/final_signoff.rst`, `runs/eco_signoff.rst`). The base's `--seed` draws
  judged 161 more windows, but on full pass 7's GDS, which differs from the final one in ten cell
  references, so they do not count for the final GDS. Two scripts that ran the platform's deck on the
  remaining windows outside the sign-off command were removed from the project, and their results are no
  sign-off claim.
- Release 1.0's setup at sign-off is +50.9 ps, 13 ps under full pass 6, on the bank 7 write-data path; the
  cause is not traced beyond the path itself (`runs/restitch_signoff.rst`).
- The router's incremental runs on this block are slow (about 30 minutes an iteration) and, with delay cells,
  kept 36 markers that it could not clear (`runs/hold_eco.rst`); the cause is not understood.
- Release 1.0 (commit 22da0bb) is rebuilt from a clean checkout, and both revisions end SIGNOFF OPEN on the listed
  misses above and SIGNOFF FAIL under the release bars (`runs/release_1_0.rst`); the design is not signed off.
  In that rebuild `make signoff` exits with status 2: the utilization check fails on its listed miss, and
  `make eco-lock` fails in a checkout that has no locked copy beside it, since its run then judges nothing.
  Release 1.1's rebuild ran with the locked copy beside the checkout, so `lock` passed there; its
  `make signoff` exits with status 2 on the listed utilization miss alone. The two sign-off runs' lines
  interleave in both logs (`make -O` does not group recipes that call make).

What the passes rest on, in the sign-off command's own notes: the memories are black boxes taken as their LEF
pins in DRC and LVS, with typical-only timing views (paths through them are estimates), and their power is their placeholder Liberty power plus the specification's estimates;
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the
DRC deck runs on 87 of the die's 432 windows a draw, and markers in the rules that stock blocks also break are not
judged; the routing check holds the clock nets to the LEF's spacing, not to their double-spacing rule; rtl and
equiv compare with `scan_en` = 0, and a few rtl compare points rest on random cycles rather than a proof.

Also open: the first synthesis is 26% above the planned size; we keep eight lanes because the 640-cycle iteration
needs them. The counter bypass is reached only by a check list that names one check twice, and its peeling half is
untested. The optional placement-improvement step of the flow crashes on this floorplan and is switched off
(`runs/first_placement.rst`).

RTL freeze is declared at commit a8b75f2. The frozen outline is a die of 239.652 x 171.180 um (41,024 um2)
and a core of 235.332 x 166.860 um (39,267 um2), set by the height of the upright check-list RAM; the
synthesized cells and macros fill 44.4% of that core (`doc/plan.rst`, RTL freeze). From here an RTL change
needs a reason from a report, a review or a failing test.

Test command (as CI runs it): `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the five kit macros |
| `tb/` | the self-checking top-level bench (twelve runs), the four-state bench and the scan shift bench |
| `model/` | bit-exact reference model, graph generator, schedule compiler and verifier |
| `tests/cases/` | bench inputs written by `model/make_cases.py` |
| `tests/checks/`, `tests/check_floorplan/`, `tests/mutants/` | bad-input tests of our own checks, equivalence proofs of surviving mutants |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, our floorplan, macro, pin, power-grid, scan, clock tree and placement hooks, the flow's SDC, the north pin order |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `scripts/` | our own checks and reports, the stage runner and the layout picture |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `eco/` | the change order as a patch of RTL, model, bench, cases and specification |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), the ASAP7 platform in `$FLOW_HOME`,
KLayout, Verilator 5, Icarus Verilog (four-state check), Python 3 and GNU make.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, bench, the revision's lock, design and bench, coverage, mutants, flow through placement, early sign-off, floorplan check |
| `make` | the flow to the final database and GDS (`build/flow`), each stage redone only when its inputs change |
| `make grt` | the flow through global routing, where ideas are judged |
| `make signoff` | both revisions to GDS, then the whole `signoff run` of each and our own checks, the two revisions side by side on 7 threads each (`signoff-base`: `make checks`, `make check-scan`, `make check-layout`; `signoff-eco`: `make eco-lock`, `make eco-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release-check` | `signoff run --release` on both revisions' layouts as built (nothing may be open) |
| `make handoff` | for each revision: GDS, routed database, LEF, Liberty for each corner, netlist, SPEF, constraints and pin order in `build/flow/handoff/base` and `build/flow/handoff/eco` |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run` alone |
| `make checks-selftest`, `make check-scan-selftest` | the bad-input tests of our own checks |
| `make drc-summary` | the router's markers by rule, layer and place |
| `make power-breakdown` | the whole sign-off run's power by kind of cell, unit and register group (`scripts/power_breakdown.py`) |
| `make cases` | regenerate `tests/cases` from the model |
| `make eco-tree` | a copy of the tracked files with `eco/change_order.patch` applied, in `build/eco/tree` |
| `make eco` | the change-order revision: synthesis of the tree, the ECO on the base database, setup swaps, finish and GDS |
| `make eco-count`, `make eco-scan` | the ECO's disturbance count and scan shift |
| `make hold` | the hold stage on the routed base (threshold-voltage swaps) |
