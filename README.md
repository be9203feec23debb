# Colusa-BPD

Colusa-BPD is the erasure-aware belief-propagation decoder of a neutral-atom qubit controller. For each
decoding window it takes syndrome bits and leakage-erasure flags on a 128-bit stream, peels erased
variables through degree-one checks, runs layered normalized min-sum on eight lanes, repairs what min-sum
leaves unconverged by GF(2) elimination, and returns one correction bit per fault mechanism on a 64-bit
stream. The graph and its lane schedule are loaded over a 100 MHz register ring. The block is one flat
level, `colusa_bpd`, in ASAP7 at 1.0 GHz with 22 SRAM macros.

![Layout of release 1.1, base revision](runs/colusa_bpd_1_1.png)

The current release is 1.1, commit e89c0ab ([runs/release_1_1.rst](runs/release_1_1.rst)), and the picture
is its base layout. **Neither revision is signed off.** The base and the change order both end their whole
`signoff run` SIGNOFF OPEN with 27 checks passed, open only on the die-area goal that
[signoff/pending](signoff/pending) lists, and under the release bars (`make release-check`) both end
SIGNOFF FAIL on that item.

Release 1.2 is under way on main and is not released. Its base carries a pool of 968 spare cells, placed
from global placement on, and its change order is a metal-only revision that wires 146 of them and keeps
every base-layer mask ([doc/plan.rst](doc/plan.rst), Spare cells; [doc/eco.rst](doc/eco.rst)). What has run
is listed under [Release 1.2 so far](#release-12-so-far).

## Releases

A release is named by its commit, because a clone of main carries no tags.

| release | commit | whole `signoff run`, both revisions | release bars | workload power, TT | signed off | record |
|---|---|---|---|---|---|---|
| 1.0 | 22da0bb | SIGNOFF OPEN on listed misses (die area, and the change order's `equiv`) | SIGNOFF FAIL | 156.4 mW | no | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | e89c0ab | SIGNOFF OPEN on the die area only (listed) | SIGNOFF FAIL | 83.2 mW | no | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | not released | not run on a rebuild (working build: base SIGNOFF OPEN, change order SIGNOFF FAIL on `record`) | not run | 83.3 mW on the working build | no | [runs/base_1_2.rst](runs/base_1_2.rst) |

## Release 1.1 against the targets

The figures come from the whole `signoff run` of each revision in the rebuild of commit e89c0ab and from
our own checks in the same run. The rebuilt change order is byte for byte the one first made on run H, so
the change order's clock slew is taken from that run. Older releases' figures are in their records.

| target | specification | base | change order | run |
|---|---|---|---|---|
| setup at SS | 1.0 GHz at SS, 0.63 V, 100 C | +34.3 ps, both modes | +10.3 ps, after 30 threshold-voltage swaps on 21 cells | `signoff run` slack, [release_1_1](runs/release_1_1.rst) |
| hold at FF | no violation, 6 ps goal | **+8.02 ps, met** | **+7.51 ps, met** | `signoff run` slack and goals, [release_1_1](runs/release_1_1.rst) |
| hold at SS and TT | no violation | +11.3 ps at SS, +9.4 ps at TT | +11.3 ps at SS, +10.9 ps at TT | `signoff run` slack, [release_1_1](runs/release_1_1.rst) |
| power on the workload, TT | at most 120 mW (goal) | **83.16 mW, met** | **83.19 mW, met** | `signoff run` power and goals, [signoff.csv](runs/signoff.csv) |
| min-sum iteration, full graph | at most 640 cycles | 592 on the workload graph | 592 on the workload graph | bench `+test=workload`, [signoff.csv](runs/signoff.csv) |
| peeling, per popped check | at most 8 cycles | 8 | 8 | bench `+test=workload`, [signoff.csv](runs/signoff.csv) |
| size | about 50,000 cells (estimate), ceiling 100,000 | 63,822 synthesized, 66,637 placed | 63,641 synthesized, 66,928 placed | `signoff run` size, [release_1_1](runs/release_1_1.rst) |
| SRAM macros | 22 | 22, pins facing as planned | not measured | `scripts/sram_count.py`, `make check-layout`, [release_1_1](runs/release_1_1.rst) |
| outline | 1.4:1, long side north | 239.652 x 171.180 um, ratio 1.4000, long side north | unchanged from the base | `make check-layout`, `signoff run` frozen, [release_1_1](runs/release_1_1.rst) |
| die area | at most 36,900 um2 (goal) | **41,024 um2, open** | **41,024 um2, open** | `signoff run` goals, [signoff/pending](signoff/pending) |
| starting utilization | 50% | **44.9%, open** | not measured | `make checks`, [signoff/pending](signoff/pending) |
| signal layers | M1 to M7, nothing on M8 and M9 | signals and supplies within M1 to M7 | not measured | `make check-layout`, [release_1_1](runs/release_1_1.rst) |
| SLVT share | at most 32% of cells | 6.8% | not measured | `scripts/slvt_share.py`, [release_1_1](runs/release_1_1.rst) |
| scan | 16 chains, none mixing domains | 16 chains (13,689 flops) shift on the final netlist | 16 chains (13,692 flops) shift on the final netlist | `make check-scan`, `make eco-scan`, [release_1_1](runs/release_1_1.rst) |
| four-state reset | no control output unknown after reset | none unknown | not measured | `scripts/xcheck.py`, [release_1_1](runs/release_1_1.rst) |
| clock slew at TT | at most 60 ps | 46.5 ps | 46.5 ps | `signoff run` clocks, [release_1_1](runs/release_1_1.rst), [eco_signoff_1_1](runs/eco_signoff_1_1.rst) |
| static IR drop | at most 2% per rail | 0.51% | 0.51% | `signoff run` ir, [release_1_1](runs/release_1_1.rst) |
| pin access at macros and boundary | no violation | 0 violations | not measured | `scripts/pin_access.py`, [release_1_1](runs/release_1_1.rst) |
| routing | no violation | router 0 markers, no violation at sign-off | router 0 markers in one run, no violation at sign-off | `signoff run` routing, [release_1_1](runs/release_1_1.rst) |
| DRC | no violation | no judged marker in the 87 of 432 windows judged, the other 345 not judged | no judged marker in the 87 of 432 windows judged, the other 345 not judged | `signoff run` drc, [release_1_1](runs/release_1_1.rst) |
| LVS | no violation | pass | pass | `signoff run` lvs, [release_1_1](runs/release_1_1.rst) |
| bench | every run passes | pass, gate-level runs included | 16 of 16 items with `+test=peel_force`, gate-level runs pass | `signoff run` bench and gatesim, [release_1_1](runs/release_1_1.rst) |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 15 of 20 in control | 93.3%, control share not recorded | `signoff run` mutants, [release_1_1](runs/release_1_1.rst) |
| coverage | 90% of lines and branches | 99.2% lines, 97.3% branches | 99.2% lines, branches not recorded (check passes) | `signoff run` coverage, [release_1_1](runs/release_1_1.rst) |
| equivalence | proved equal to the synthesized revision | pass | 6 of 6 items proved | `signoff run` equiv, [release_1_1](runs/release_1_1.rst) |
| ECO disturbance | at most 400 instances added or moved | does not apply | 303 (297 added, 0 moved, 6 removed), fill not counted | `make eco-count`, [release_1_1](runs/release_1_1.rst) |
| ECO frozen base | macros, pins, clock tree, placement | does not apply | 7 of 7 items, changed only by the three new registers and six removed cells | `signoff run` frozen, [doc/eco.rst](doc/eco.rst) |
| ECO new flops | on existing clock leaves and scan chains | does not apply | 3, on existing leaf nets, in chains 12 and 15, no clock buffer added | `eco/apply_change.tcl`, [doc/eco.rst](doc/eco.rst) |

The `frozen` check holds the change order's ports, pins, outline, clock tree and placement to the base's.
Our own checks of SRAM count, layers, SLVT share, four-state reset and pin access run on the base only.
The memories have typical-only timing views and placeholder power, so the timing through them, the power
and the IR drop are estimates.

## Release 1.2 so far

![Layout of the 1.2 working base, spare cells in orange](runs/colusa_bpd_1_2.png)

The 1.2 working build (flow of commit 1fc6218) is not a release: it was built once in a working folder, not
rebuilt from a clean checkout.

| target | specification | 1.2 base | metal-only revision | run |
|---|---|---|---|---|
| whole `signoff run` | SIGNOFF PASS | **SIGNOFF OPEN**, 28 passed, open only on the listed die area | **SIGNOFF FAIL** on `record` alone, whose recorded figures are release 1.1's (setup moved from +10.3 to +38.6 ps); 26 passed, open on the listed `equiv` and die area | [runs/base_1_2.rst](runs/base_1_2.rst) |
| setup at SS | 1.0 GHz | +37.3 ps, both modes | +38.6 ps, no swap; the worst path is the base's | `signoff run` slack |
| hold at FF | 6 ps goal | **+7.64 ps, met** (`ring_in_data[24]`) | **+7.60 ps, met** | `signoff run` slack, goals |
| hold at SS and TT | no violation | +11.6 ps, +11.9 ps | +9.19 ps, +11.8 ps | `signoff run` slack |
| power on the workload, TT | at most 120 mW | 83.30 mW | 83.31 mW | `signoff run` power |
| clock slew at TT | at most 60 ps | 45.9 ps | 46.3 ps | `signoff run` clocks |
| static IR drop | at most 2% | 0.51% | 0.51% | `signoff run` ir |
| SLVT share | at most 32% | 7.8% | not measured | `make checks` |
| equivalence | proved | `equiv` 6 of 6, `rtl` 7 of 7 | `equiv` 5 of 6: 32 next states of `u_repair.solution`, logic the revision does not touch, undecided (listed); the miter proof passes; `rtl` 7 of 7 | `signoff run` equiv, rtl |
| scan | 16 chains by clock leaf | 16 chains, 13,737 flops shift on the final netlist | 16 chains, 13,737 flops shift on the final netlist | `make check-scan`, `make eco-scan` |
| spare pool | twice what the change takes, clocks never gated, pairs kept | 968 cells, 822 free gates and flops, no fault | 146 used: 143 gates, 3 flops | `make spare-pool`, `make eco-count` |
| change | metal only | does not apply | 0 cells added, moved, removed or resized, fill included; `frozen` 7 of 7 with `base_layers` and no exception; masks M2 to M7 and V1 to V6 | `signoff run` frozen, `make eco-count` |
| DRC draws | six `--seed` draws on each final GDS | 247 of 432 windows judged over the default draw and six seeds, no judged marker; 185 not judged | 246 of 432 judged the same way, no judged marker; 186 not judged | `make drc-draws` |

The change order is a metal-only revision of that base: `make eco` wired 146 spares (143 gates and 3 flops),
rewired 602 pins on 307 nets, and the router converged to 0 markers in one run. `eco/count_changes.py`
counts 0 instances added, moved, removed or resized, fill included, the two GDS files differ only on M2 to M7
and the vias V1 to V6, and sign-off's `frozen` check passes with `base_layers` and no exception
([doc/eco.rst](doc/eco.rst)).

The pool costs the base 1,057 cells (+1.6%), 104 um2 of cell area (+1.0%) and 0.14 mW, and setup and hold stay
within a few picoseconds of release 1.1's ([runs/base_1_2.rst](runs/base_1_2.rst)). Before the base was built,
a trial of the edit on release 1.1's routed base with no threshold-voltage swap kept +197.6 ps of setup at the
changed pins, where release 1.1's all-layer patch had lost 198 ps and needed swaps
([runs/spare_trial.rst](runs/spare_trial.rst)).

## What is open

- Release 1.2 has not been rebuilt from a clean checkout, so it has no release verdicts and is not
  released; the figures above are the working build's ([runs/base_1_2.rst](runs/base_1_2.rst)).
- The metal-only revision's whole run fails `record` alone: `runs/signoff.csv` holds release 1.1's figures,
  and its setup moved from +10.3 to +38.6 ps. The release rebuild renews the record with `--record`.
- The metal-only revision's `equiv` leaves the 32 next states of `u_repair.solution` undecided, logic that
  the revision does not touch, as release 1.0's did; the miter proof `make eco-prove` stands in
  ([signoff/pending](signoff/pending), [runs/spare_trial.rst](runs/spare_trial.rst)).
- The six DRC `--seed` draws on the working build's GDS judged 247 of 432 windows of the base and 246 of the revision, and the other windows were not judged ([runs/base_1_2.rst](runs/base_1_2.rst)).
- The all-layer fallback (`make eco-all`) has been tried only at global routing, not built.

- The die area (both revisions) and the starting utilization miss their targets because the upright
  check-list RAM sets the core height. Turned, it has no legal access to 35 of its signal pins
  ([signoff/pending](signoff/pending), [runs/first_full_pass.rst](runs/first_full_pass.rst)).
- `make signoff` exits with status 2 on the listed utilization miss, and on nothing else
  ([runs/release_1_1.rst](runs/release_1_1.rst)).
- Setup at SS is +34.3 ps in the base, against release 1.0's +50.9 ps (repair after global routing aims at a
  30 ps margin), and +10.3 ps in the change order, because the patch's multiplexers sit ahead of the base's
  hold cells on the memory inputs ([doc/eco.rst](doc/eco.rst),
  [runs/eco_signoff_1_1.rst](runs/eco_signoff_1_1.rst)).
- Clock skew over registers and SRAM clock pins is 77.9 ps, and 2,911 hold cells sit outside the SRAM
  inputs. The hold cells on functional paths come from skew between the free and the gated branches of the
  tree, which was not addressed. Ordering scan leaves by clock arrival removed 565 scan-link hold cells but
  cost 1,106 slew buffers, and was dropped ([runs/power_recovery.rst](runs/power_recovery.rst)).
- The flow chooses the port budget's reference register once for all corners, in the hold stage before its
  clock-buffer swaps, where sign-off chooses one at each corner. The hold stage's 6 ps guard on port paths
  covers the difference (4.2 ps at FF on run H). Judging port paths one corner at a time after the swaps
  would remove the guard ([runs/power_recovery.rst](runs/power_recovery.rst), "Port hold").
- Release 1.0's power split by unit was no longer needed and was not made. Release 1.1's split by unit is
  [runs/power_breakdown_1_1.rst](runs/power_breakdown_1_1.rst).
- Fill is left out of the change order's count of 400, a reading of the limit that [doc/eco.rst](doc/eco.rst)
  states.
- DRC on each final GDS judged 87 of the die's 432 windows, and the other 345 were not judged
  ([runs/release_1_1.rst](runs/release_1_1.rst)). The `--seed` draws that judged 161 more ran on full pass
  7's GDS, so they do not count for the final one ([runs/final_signoff.rst](runs/final_signoff.rst)).
- Some legal full graphs exceed 640 cycles per iteration on this architecture
  ([doc/interface.rst](doc/interface.rst), Limitations).
- Release 1.0's setup at sign-off is +50.9 ps, 13 ps under full pass 6, and the cause is not traced beyond
  the path
  ([runs/restitch_signoff.rst](runs/restitch_signoff.rst)).
- The router's incremental runs are slow (about 30 minutes an iteration), and with delay cells they kept 36
  markers for a cause not understood ([runs/hold_eco.rst](runs/hold_eco.rst)).
- `make eco-lock` fails in a checkout without the locked copy beside it, and `make -O` lets the two sign-off
  runs' lines interleave in the log ([runs/release_1_0.rst](runs/release_1_0.rst)).
- Older records name the `make eco-prove` target, which was removed in release 1.1 when `equiv` came to prove
  the change order whole ([runs/eco_signoff.rst](runs/eco_signoff.rst),
  [runs/release_1_0.rst](runs/release_1_0.rst), [doc/eco.rst](doc/eco.rst)).
- The first synthesis is 26% above the planned size, and eight lanes are kept because the 640-cycle
  iteration needs them ([runs/first_synthesis.rst](runs/first_synthesis.rst)).
- The counter bypass is reached only by a check list that names one check twice, and its peeling half is
  untested ([tb/README.rst](tb/README.rst)).
- The flow's optional placement-improvement step crashes on this floorplan and is switched off
  ([runs/first_placement.rst](runs/first_placement.rst)).

The passes rest on what the sign-off command itself notes. The memories are black boxes, taken as their LEF
pins in DRC and LVS. ASAP7 has no LVS deck, so metal and vias are traced to the cells' pins and no device is
extracted. Markers in the rules that stock blocks also break are not judged. The routing check holds clock
nets to the LEF's spacing, not their double-spacing rule. `rtl` and `equiv` compare with `scan_en` at 0, and
a few `rtl` compare points rest on random cycles rather than a proof.

Closed: the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the
integration notes ([doc/integration.rst](doc/integration.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the reference model, the RTL at full size, the bench,
coverage, mutants, both SDC modes, scan, the clock trees, the flow to GDS that `make` rebuilds, the 6 ps hold
margin ([runs/hold_eco.rst](runs/hold_eco.rst)) and both revisions' hand-off views. RTL freeze is commit
a8b75f2, and from there an RTL change needs a reason from a report, a review or a failing test.

## Change-order revision

The customer's change order (CTRL[4], PEEL_FORCE, the peeled-variable rule) is a second revision. Its RTL,
model, bench and specification are `eco/change_order.patch`. From release 1.2 on, `make eco` wires it from the
base's spare cells as a metal-only revision of the final base database; releases 1.0 and 1.1 added new cells
([doc/eco.rst](doc/eco.rst)). Release 1.1's figures stand beside the base's above, and release 1.0's are in
[doc/eco.rst](doc/eco.rst) and [runs/release_1_0.rst](runs/release_1_0.rst).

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
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`), change order (`eco.rst`) |
| `eco/` | the change order as a patch of RTL, model, bench, cases and specification, the metal-only edit, its change count and the miter proof |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is the sign-off (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), the ASAP7 platform in `$FLOW_HOME`, KLayout,
Verilator 5, Icarus Verilog (four-state check), Python 3 and GNU make.

## Commands

The test command, as CI runs it (`.ci/run`):

```
make ci
```

| command | what it does |
|---|---|
| `make ci` | model self-test, bench, the revision's lock, design and bench, coverage, mutants, flow through placement, early sign-off, floorplan check |
| `make` | the flow to the final database and GDS (`build/flow`), each stage redone only when its inputs change |
| `make grt` | the flow through global routing, where ideas are judged |
| `make signoff` | both revisions to GDS, then the whole `signoff run` of each and our own checks, side by side on 7 threads each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release-check` | `signoff run --release` on both revisions' layouts as built (nothing may be open) |
| `make handoff` | for each revision: GDS, routed database, LEF, Liberty for each corner, netlist, SPEF, constraints and pin order in `build/flow/handoff/base` and `build/flow/handoff/eco` |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run` alone |
| `make checks-selftest`, `make check-scan-selftest` | the bad-input tests of our own checks |
| `make drc-summary` | the router's markers by rule, layer and place |
| `make power-breakdown` | the whole sign-off run's power by kind of cell, unit and register group (`scripts/power_breakdown.py`) |
| `make cases` | regenerate `tests/cases` from the model |
| `make eco-tree` | a copy of the tracked files with `eco/change_order.patch` applied, in `build/eco/tree` |
| `make eco` | the change-order revision: synthesis of the tree, the metal-only edit of the base database from its spares (`eco/metal_change.tcl`), report and GDS |
| `make eco-trial` | the metal-only edit on the base's globally routed database, with the timing of every changed pin and no router |
| `make eco-count`, `make eco-scan`, `make eco-prove` | the revision's change count (nothing added, moved, removed or resized), scan shift, and the miter proof that stands in for `equiv` |
| `make eco-all`, `make signoff-eco-all` | the fallback: the same edit with new cells in the spares' places, an all-layer ECO, and its sign-off run |
| `make spare-pool` | every spare cell with its kind, place, clock leaf and chain; fails on a spare flop below a clock gate, a split pair or lost padding |
| `make drc-draws` | six `--seed` draws of `drc` on each revision's final GDS and the count of windows judged |
| `make hold` | the hold stage on the routed base (threshold-voltage swaps) |
