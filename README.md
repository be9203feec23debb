# Colusa-BPD

Colusa-BPD is the erasure-aware belief-propagation decoder of a neutral-atom qubit controller. For each
decoding window it takes syndrome bits and leakage-erasure flags on a 128-bit stream, peels erased
variables through degree-one checks, runs layered normalized min-sum on eight lanes, repairs what min-sum
leaves unconverged by GF(2) elimination, and returns one correction bit per fault mechanism on a 64-bit
stream. The graph and its lane schedule are loaded over a 100 MHz register ring. The block is one flat
level, `colusa_bpd`, in ASAP7 at 1.0 GHz with 22 SRAM macros.

![Layout](runs/colusa_bpd.png)

The picture is the final database of full pass 6 (`runs/third_signoff.rst`), built with the flow of commit 2dea4ee.

**State.** The flow of commit 2dea4ee (full pass 6) takes the full-size design from RTL to GDS, with the
detailed router run to convergence (no marker left after 16 iterations, 97 minutes on 14 threads). The
whole `signoff run` on that layout, in both modes at every corner, ends **SIGNOFF PASS** (28 checks pass,
six do not apply). One of our own checks fails: utilization reads 50.4% against the 50% that the outline
was sized for, and stays open in `signoff/pending`. Later commits change documents and add a report (`scripts/scan_link_leaves.py`) and a trial hook that the flow does not source (`flow/scan_restitch.tcl`), so `make` at HEAD builds the same layout.

## Targets and results

Figures are from the layout of full pass 6 (flow of commit 2dea4ee), built with `make signoff`, and from the
whole `signoff run` on it (verdict SIGNOFF PASS, `runs/third_signoff_report.txt`, `runs/signoff.csv`).

| target | specification | measured | where |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +64.0 ps, extracted, both modes | `signoff run` (slack) |
| hold at FF | no violation | +0.98 ps, extracted, both modes (`scan_in[0]` to its chain's first flop) | `signoff run` (slack) |
| min-sum iteration, full graph | at most 640 cycles | 592 | bench `+test=workload` |
| peeling, per popped check | at most 8 cycles | 8 | bench `+test=workload` |
| size | about 50,000 cells (estimate), ceiling 100,000 | 63,511 synthesized, 71,705 in the final database, LANES = 8 | `runs/unit_cells.rst` |
| SRAM macros | 22 | 22, upright, pins facing as planned | `scripts/sram_count.py`, `scripts/check_floorplan.py` |
| outline | 1.4:1, long side north | 239.652 x 171.180 um, 1.400 | `scripts/check_floorplan.py` |
| starting utilization | 50% | 44.4% from synthesis (the check-list RAM sets the height); **50.4% final, over 50%: open** | `scripts/check_floorplan.py` |
| signal layers | M1 to M7, nothing on M8/M9 | M2 to M7 | `signoff run` (routing) |
| SLVT share | at most 32% of cells | 6.3% (4,508 of 71,705) | `scripts/slvt_share.py` |
| scan | 16 chains, none mixing domains | 15 core chains of 868 or 869 flops, one ring chain of 664; shift simulation passes on the final netlist | `scripts/scan_shift.py` |
| four-state reset | no control output unknown after reset | none unknown | `scripts/xcheck.py` |
| clock skew | (no limit of its own) | 59.3 ps (slow), 34.9 ps (fast) over registers and SRAM clock pins, placement parasitics | `scripts/clock_report.py` |
| clock slew | at most 60 ps | 41.0 ps (typical corner) | `signoff run` (clocks) |
| power | (reported) | 156.4 mW on the workload at the typical corner; the memories count only with their stated figures (an estimate) | `signoff run` (power) |
| static IR drop | at most 2% per rail | 1.07% (7.5 mV) | `signoff run` (ir) |
| pin access at macros and boundary | no violation | none, and no router marker at any macro or boundary pin | `scripts/pin_access.py` |
| routing | no violation | router: 0 markers; sign-off: no rule violation, short or open | `signoff run` (routing) |
| DRC, LVS | no violation | no judged deck marker in the 87 of 432 windows that the deck ran on; no short or open traced in the GDS | `signoff run` (drc, lvs) |
| bench | every run passes | 12 of 12 on RTL, and on the synthesized and final netlists from four starts each | `signoff run` (bench, gatesim) |
| mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 80% (16 of 20), every survivor proven equivalent or explained | `tb/README.rst` |
| coverage | 90% of lines and branches | 99.2% lines, 97.3% branches | `signoff run` (coverage) |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`), the
reference model, the whole RTL at full size, the twelve-run bench, coverage and mutants above their bars, both SDC
modes, scan (swap after the floorplan, 16 chains stitched after global placement, port buffers), the clock trees
with the SRAM clock pins on buffers fed from the register tree, and the flow to a routed and streamed layout that
`make signoff` rebuilds. On that layout the whole `signoff run` ends SIGNOFF PASS, and our own checks pass but
one: four-state reset, SLVT share, outline, memories, halos, pins, layers, chains, SRAM count, pin access, clock
report and the scan shift simulation on the final netlist. `make handoff` writes the hand-off views
(`build/flow/handoff`), with one session for each corner's timing model.

Open:
- utilization (`signoff/pending`): 50.4% on the final database against the 50% that the outline was sized for.
  Hold cells, 7,334 of them and mostly in scan links, make 1.9 points of it. Every scan link with a hold cell
  joins flops on different clock leaves (`scripts/scan_link_leaves.py`), so the next fix is to stitch the
  links again, leaf by leaf, after the tree. A trial of `flow/scan_restitch.tcl` to global routing took the
  hold buffers after the tree from 7,088 to 2,210 and utilization to 49.1%, with setup at +6.8 ps there
  (+23.9 ps in full pass 6); the flow does not use it yet (`runs/third_signoff.rst`, Trial).

What the passes rest on, in the sign-off command's own notes (`runs/third_signoff.rst`): the memories are
black boxes taken as their LEF pins in DRC and LVS, with typical-only timing views (paths through them are
estimates) and their stated power; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins and no device was extracted; the DRC deck ran on 87 of the die's 432 windows, and markers in 14 rules that
stock blocks also break are not judged; the routing check holds the clock nets to the LEF's spacing, not to their
double-spacing rule; rtl and equiv compare with `scan_en` = 0, and 32 of 43,341 rtl compare points rest on random
cycles rather than a proof.

Also open: hold at the fast corner is +0.98 ps on the path from `scan_in[0]` to its chain's first flop (the
repair's 10 ps margin, judged with estimated parasitics, shrank once extracted). Hold repair puts about 7,200 cells
into scan links, against 109 at SRAM inputs. The first synthesis is 26% above the planned size; we keep eight
lanes because the 640-cycle iteration needs them. Some legal graphs cannot meet the 640-cycle iteration on this
architecture (for example graphs whose degree-12 checks cannot be separated by layering); the specification
lists them as a limitation. The counter bypass is reached only by a check list that names one check twice, and
its peeling half is untested. The optional placement-improvement step of the flow crashes on this floorplan and is
switched off (`runs/first_placement.rst`). The hand-off timing models are written from the functional constraints
without `set_driving_cell`; on this layout the fast model gives `cor_valid` a clock-to-output of 260 to 365 ps
over its load range.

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
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), the ASAP7 platform in `$FLOW_HOME`,
KLayout, Verilator 5, Icarus Verilog (four-state check), Python 3 and GNU make.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, bench, coverage, mutants, flow through placement, early sign-off, floorplan check |
| `make` | the flow to the final database and GDS (`build/flow`), each stage redone only when its inputs change |
| `make grt` | the flow through global routing, where ideas are judged |
| `make signoff` | the flow, then the whole `signoff run` and our own checks (`make checks`, `make check-scan`, `make check-layout`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, constraints and pin order in `build/flow/handoff` |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run` alone |
| `make checks-selftest`, `make check-scan-selftest` | the bad-input tests of our own checks |
| `make drc-summary` | the router's markers by rule, layer and place |
| `make cases` | regenerate `tests/cases` from the model |
