# Colusa-BPD

Colusa-BPD is the erasure-aware belief-propagation decoder of a neutral-atom qubit controller. For each
decoding window it takes syndrome bits and leakage-erasure flags on a 128-bit stream, peels erased
variables through degree-one checks, runs layered normalized min-sum on eight lanes, repairs what min-sum
leaves unconverged by GF(2) elimination, and returns one correction bit per fault mechanism on a 64-bit
stream. The graph and its lane schedule are loaded over a 100 MHz register ring. The block is one flat
level, `colusa_bpd`, in ASAP7 at 1.0 GHz with 22 SRAM macros.

![Layout of release 1.4, base revision, spare cells in orange](runs/colusa_bpd_1_4.png)

The current release is 1.4, commit 6b1ce0a ([runs/release_1_4.rst](runs/release_1_4.rst)), and the picture
is its base layout. **Neither revision is signed off.** Both whole `signoff run` configurations end SIGNOFF
OPEN on one listed miss, the die-area goal ([signoff/pending](signoff/pending)); every other check passes,
`electrical` and `clocks` among them. The flow judges slew, capacitance and fanout once more after routing,
with sign-off's extraction at SS, TT and FF, and splits the load of any net above 95% of a limit (the
electrical stage; [doc/plan.rst](doc/plan.rst), Clock tree). The clock tree stage keeps every sink within
25 um of its leaf buffer. The base carries a pool of 968 spare cells, and the change order is a metal-only
revision that wires 146 of them and keeps every base-layer mask ([doc/plan.rst](doc/plan.rst), Spare cells;
[doc/eco.rst](doc/eco.rst)). Release 1.4's build continued release 1.3's, which was built from a clean
checkout with an empty build folder: every stage up to the hold stage kept its key and its result, and the
flow ran from the electrical stage on. Each whole `signoff run` judged every check in a clean checkout of
commit e68b755. The commits after 6b1ce0a add a test, documents, records and the pending list, and change no
stage's key.

## Releases

A release is named by its commit, because a clone of main carries no tags.

| release | commit | whole `signoff run`, both revisions | release bars | workload power, TT | signed off | record |
|---|---|---|---|---|---|---|
| 1.0 | 22da0bb | SIGNOFF OPEN on listed misses (die area, and the change order's `equiv`) | SIGNOFF FAIL | 156.4 mW | no | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | e89c0ab | SIGNOFF OPEN on the die area only (listed) | SIGNOFF FAIL | 83.2 mW | no | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 99753dc | SIGNOFF FAIL on one clock pin's slew (both) and a stopped `routing` check (base), die area open | not run | 83.4 mW | no | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 6fcb7db | SIGNOFF OPEN on listed misses (die area, and one net's slew at FF) | not run | 83.4 mW | no | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | 6b1ce0a | SIGNOFF OPEN on the die area only (listed) | not run | 83.4 mW | no | [runs/release_1_4.rst](runs/release_1_4.rst) |

## Release 1.4 against the targets

The figures come from the whole `signoff run` of each revision in the build of commit 6b1ce0a and from our
own checks in the same build ([runs/release_1_4.rst](runs/release_1_4.rst)). Earlier releases' figures are in
their records.

| target | specification | base | change order | run |
|---|---|---|---|---|
| whole `signoff run` | SIGNOFF PASS | **SIGNOFF OPEN**, 27 passed: `goals` open on the listed die area | **SIGNOFF OPEN**, 27 passed: `goals` open on the listed die area | [release_1_4](runs/release_1_4.rst) |
| setup at SS | 1.0 GHz at SS, 0.63 V, 100 C | +54.6 ps, both modes | +54.3 ps, both modes, no swap | `signoff run` slack |
| hold at FF | no violation, 6 ps goal | **+8.03 ps, met** | **+8.00 ps, met** | `signoff run` slack, goals |
| hold at SS and TT | no violation | +18.8 ps, +15.2 ps | +18.8 ps, +15.2 ps | `signoff run` slack |
| power on the workload, TT | at most 120 mW (goal) | **83.43 mW, met** | **83.44 mW, met** | `signoff run` power, goals |
| min-sum iteration, full graph | at most 640 cycles | 592 on the workload graph | 592 on the workload graph | bench `+test=workload` |
| peeling, per popped check | at most 8 cycles | 8 | 8 | bench `+test=workload` |
| size | about 50,000 cells (estimate), ceiling 100,000 | 64,155 synthesized, 68,141 placed (968 spares among them) | 64,373 synthesized, 68,141 placed (the base's cells, 146 spares wired) | `signoff run` size |
| SRAM macros | 22 | 22, pins facing as planned | unchanged from the base | `scripts/sram_count.py`, `make check-layout` |
| outline | 1.4:1, long side north | 239.652 x 171.180 um, ratio 1.4000, long side north | unchanged from the base | `make check-layout`, `signoff run` frozen |
| die area | at most 36,900 um2 (goal) | **41,024 um2, open** | **41,024 um2, open** | `signoff run` goals, [signoff/pending](signoff/pending) |
| starting utilization | 50% | **45.1%, open** | not measured | `make checks`, [signoff/pending](signoff/pending) |
| signal layers | M1 to M7, nothing on M8 and M9 | signals and supplies within M1 to M7 | M2 to M7 and V1 to V6 changed only | `make check-layout`, `scripts/gds_diff.py` |
| SLVT share | at most 32% of cells | 10.0% | not measured | `scripts/slvt_share.py` |
| scan | 16 chains, none mixing domains | 16 chains (13,738 flops) shift on the final netlist | 16 chains (13,738 flops) shift on the final netlist | `make check-scan`, `make eco-scan` |
| four-state reset | no control output unknown after reset | none unknown | not measured | `scripts/xcheck.py` |
| clock slew at TT | at most 60 ps | **43.4 ps at most, met** | **43.4 ps at most, met** | `signoff run` clocks |
| slew, capacitance and fanout | within the Liberty and SDC limits | **met**: worst slew 0.2929 ns at SS, 0.2853 ns at FF (0.32 ns limit), capacitance 13.98 of 23.04 fF | **met**: worst slew 0.2920 ns at SS, 0.2855 ns at FF | `signoff run` electrical |
| static IR drop | at most 2% per rail | 0.51% | 0.51% | `signoff run` ir |
| pin access at macros and boundary | no violation | 0 violations | not measured | `scripts/pin_access.py` |
| routing | no violation | router 0 markers, no violation at sign-off | router 0 markers in one run, no violation at sign-off | `signoff run` routing |
| DRC | no violation | no judged marker in the 87 of 432 windows judged, the other 345 not judged | no judged marker in the 87 of 432 windows judged, the other 345 not judged | `signoff run` drc |
| LVS | no violation | pass | pass | `signoff run` lvs |
| bench | every run passes | 16 of 16 items, gate-level runs (24 items) pass | 16 of 16 items with `+test=peel_force`, gate-level runs (24 items) pass | `signoff run` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 75% in control | 93.3%, 75% in control | `signoff run` mutants |
| coverage | 90% of lines and branches | 99.4% lines, 97.7% branches | 99.4% lines, 97.7% branches | `signoff run` coverage |
| equivalence | proved equal to the synthesized revision | `equiv` 6 of 6, `rtl` 7 of 7 | `equiv` 6 of 6, `rtl` 7 of 7 | `signoff run` equiv, rtl |
| spare pool | twice what the change takes, clocks never gated | 968 cells, 822 free gates and flops, no fault | 146 used: 143 gates, 3 flops | `make spare-pool`, `make eco-count` |
| ECO disturbance | at most 400 instances added or moved | does not apply | 0 added, moved, removed or resized, fill included (146 spares wired, 602 pins on 307 nets) | `make eco-count` |
| ECO frozen base | macros, pins, clock tree, placement | does not apply | 7 of 7 items, with `base_layers` and no exception | `signoff run` frozen |

The `frozen` check holds the change order's ports, pins, outline, clock tree, placement and base-layer masks
to the base's. Our own checks of SRAM count, layers, SLVT share, four-state reset and pin access run on the
base only. The memories have typical-only timing views and placeholder power, so the timing through them, the
power and the IR drop are estimates.

## What is open

- The electrical stage has one repair, a split of the load; a net that a split cannot serve (a clock net, a
  port, a single load) stops the flow with its name, and no other repair is tried
  ([doc/plan.rst](doc/plan.rst), Clock tree). It judged one layout, release 1.4's, where it split one net.
- The electrical check's bad-input test (`tests/checks/electrical`) uses this build's hold-stage database,
  which holds the net that failed in release 1.3; a build whose electrical stage splits nothing gives it no
  failing input. The check's `PROBE_WEAKEN` path (a weaker buffer on the worst pin) is not exercised: on
  release 1.4's layout the worst pin's driver is no buffer.
- `make signoff-base` exits with status 2, on the listed starting utilization (our own check); both whole
  runs end SIGNOFF OPEN on their listed misses.
- The release bars (`make release-check`) and the six DRC `--seed` draws were not run on releases 1.2 to 1.4. The
  default draw of each whole run judged 87 of the die's 432 windows with no judged marker, and
  the other windows were not judged. The draws on the 1.2 working build judged 247 and 246 windows
  ([runs/base_1_2.rst](runs/base_1_2.rst)).
- The all-layer fallback (`make eco-all`) has been tried only at global routing, not built.
- The die area (both revisions) and the starting utilization (45.1%) miss their targets because the upright
  check-list RAM sets the core height. Turned, it has no legal access to 35 of its signal pins
  ([signoff/pending](signoff/pending), [runs/first_full_pass.rst](runs/first_full_pass.rst)).
- Clock skew over registers and SRAM clock pins is 75.0 ps. The hold cells on functional paths come from
  skew between the free and the gated branches of the tree, which was not addressed. Ordering scan leaves by
  clock arrival removed 565 scan-link hold cells but cost 1,106 slew buffers, and was dropped
  ([runs/power_recovery.rst](runs/power_recovery.rst)).
- The clock tree stage's leaf step judges distance, not slew: a sink within 25 um of its leaf buffer can
  still see more slew once routed if its leg takes a long detour. The sign-off `clocks` check is what
  judges it ([doc/plan.rst](doc/plan.rst), Clock tree).
- The flow chooses the port budget's reference register once for all corners, in the hold stage before its
  clock-buffer swaps, where sign-off chooses one at each corner. The hold stage's 6 ps guard on port paths
  covers the difference (4.2 ps at FF on run H). Judging port paths one corner at a time after the swaps
  would remove the guard ([runs/power_recovery.rst](runs/power_recovery.rst), "Port hold").
- The power split by unit was made for release 1.1 only ([runs/power_breakdown_1_1.rst](runs/power_breakdown_1_1.rst)).
- Some legal full graphs exceed 640 cycles per iteration on this architecture
  ([doc/interface.rst](doc/interface.rst), Limitations).
- Release 1.0's setup at sign-off is +50.9 ps, 13 ps under full pass 6, and the cause is not traced beyond
  the path ([runs/restitch_signoff.rst](runs/restitch_signoff.rst)).
- The router's incremental runs are slow (about 30 minutes an iteration), and with delay cells they kept 36
  markers for a cause not understood ([runs/hold_eco.rst](runs/hold_eco.rst)).
- `make eco-lock` fails in a checkout without the locked copy beside it, and `make -O` lets the two sign-off
  runs' lines interleave in the log ([runs/release_1_0.rst](runs/release_1_0.rst)).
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
coverage, mutants, both SDC modes, scan, the flow to GDS that `make` rebuilds, the 6 ps hold margin
([runs/hold_eco.rst](runs/hold_eco.rst)) and both revisions' hand-off views (`make handoff`, made for release 1.4). RTL freeze is commit
a8b75f2, and from there an RTL change needs a reason from a report, a review or a failing test.

## Change-order revision

The customer's change order (CTRL[4], PEEL_FORCE, the peeled-variable rule) is a second revision. Its RTL,
model, bench and specification are `eco/change_order.patch`. `make eco` wires it from the base's spare cells
as a metal-only revision of the final base database; releases 1.0 and 1.1 added new cells
([doc/eco.rst](doc/eco.rst)). Release 1.4's figures stand beside the base's above, and those of earlier
releases are in [doc/eco.rst](doc/eco.rst) and their records.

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
| `make eco-count`, `make eco-scan`, `make eco-prove` | the revision's change count (nothing added, moved, removed or resized), scan shift, and the miter proof beside `equiv` |
| `make eco-all`, `make signoff-eco-all` | the fallback: the same edit with new cells in the spares' places, an all-layer ECO, and its sign-off run |
| `make spare-pool` | every spare cell with its kind, place, clock leaf and chain; fails on a spare flop below a clock gate, a split pair or lost padding |
| `make drc-draws` | six `--seed` draws of `drc` on each revision's final GDS and the count of windows judged |
| `make hold` | the hold stage on the routed base (threshold-voltage swaps) |
| `make electrical` | the electrical stage on the routed base: extraction as sign-off does it, a split of each net above 95% of a slew, capacitance or fanout limit, and the check that fails on any pin over its limit |
