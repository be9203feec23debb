# Colusa-BPD

Colusa-BPD is the erasure-aware belief-propagation decoder of a neutral-atom qubit controller. For each
decoding window it takes syndrome bits and leakage-erasure flags on a 128-bit stream, peels erased
variables through degree-one checks, runs layered normalized min-sum on eight lanes, repairs what min-sum
leaves unconverged by GF(2) elimination, and returns one correction bit per fault mechanism on a 64-bit
stream. The graph and its lane schedule are loaded over a 100 MHz register ring. The block is one flat
level, `colusa_bpd`, in ASAP7 at 1.0 GHz with 22 SRAM macros.

![Layout](runs/colusa_bpd.png)

The picture is the final database of full pass 7 (`runs/restitch_signoff.rst`), built with the flow of commit ad815e5.

**State.** The flow of commit ad815e5 (full pass 7) takes the full-size design from RTL to GDS, with the scan
links stitched again by clock leaf after the tree and hold repaired in two steps; the detailed router reached no
marker after 7 iterations. **The design is not signed off.** The whole `signoff run` on that layout passes every
check but `goals`, whose two misses are listed in `signoff/pending`: hold at the fast corner is +4.2 ps against
the 6 ps that flat timing in the controller needs, and the die is 41,024 um2 against the 36,900 um2 goal. Our own
checks pass, with the starting utilization (44.9%) open for the same cause as the die area. The change order is
ready as a patch (`eco/change_order.patch`) with its bench runs and review; its ECO on the routed base is not yet
part of the flow.

## Targets and results

Figures are from the layout of full pass 7 (flow of commit ad815e5), built with `make signoff`, and from the
whole `signoff run` on it (`runs/restitch_signoff_report.txt`, `runs/signoff.csv`).

| target | specification | measured | where |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +50.9 ps, extracted, both modes | `signoff run` (slack) |
| hold at FF | no violation; 6 ps kept for flat timing in the controller | +4.2 ps, extracted, both modes (`cl_wr_data[36]` to the check-list RAM): **6 ps goal missed, open** | `signoff run` (slack, goals) |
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
| power | (reported) | 156.4 mW on the workload at the typical corner; the memories count only with their stated figures (an estimate) | `signoff run` (power) |
| static IR drop | at most 2% per rail | 1.07% (7.5 mV), measured with ideal supplies at the M7 pins | `signoff run` (ir) |
| pin access at macros and boundary | no violation | none | `scripts/pin_access.py` |
| routing | no violation | router: 0 markers; sign-off: no rule violation, short or open | `signoff run` (routing) |
| DRC, LVS | no violation | no judged deck marker in 248 of the die's 432 windows, judged over seven draws; 184 windows not yet judged (`runs/restitch_signoff.rst`, DRC windows); no short or open traced in the GDS | `signoff run` (drc, lvs) |
| bench | every run passes | 12 of 12 on RTL, and on the synthesized and final netlists from four starts each | `signoff run` (bench, gatesim) |
| mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 80% (16 of 20) | `signoff run` (mutants), `tb/README.rst` |
| coverage | 90% of lines and branches | 99.2% lines, 97.3% branches | `signoff run` (coverage) |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the integration notes (`doc/integration.rst`),
the review table (`doc/design_review.rst`), the reference model, the whole RTL at full size, the twelve-run bench,
coverage and mutants above their bars, both SDC modes, scan (swap after the floorplan, 16 chains stitched after
global placement and again by clock leaf after the tree, port buffers), the clock trees with the SRAM clock pins
on buffers fed from the register tree, and the flow to a routed and streamed layout that `make signoff` rebuilds.
`make handoff` writes the hand-off views of the base (`build/flow/handoff`), one session for each corner's model.

Open:
- Hold margin (`signoff/pending`): +4.2 ps at FF against the 6 ps goal. The global-route estimate puts about 20 ps
  more delay on clock and data paths than extraction; that cancels on register paths but costs port paths and a
  few SRAM inputs up to 16 ps of the repair's 10 ps margin. The repair on the routed layout
  (`flow/hold_eco.tcl`) placed its 11 cells, but its incremental routing took up every net and was stopped, so
  the fix goes before detailed routing next.
- Die area and starting utilization (`signoff/pending`): the upright check-list RAM sets the core height, and
  turned it has no legal pin access (five trials, `runs/first_full_pass.rst`).
- Setup at sign-off is +50.9 ps, 13 ps under full pass 6, on the bank 7 write-data path; the cause is not traced
  beyond the path itself (`runs/restitch_signoff.rst`).
- DRC has judged 248 of the die's 432 windows on this layout, in the whole run and six further draws, with no
  marker in a judged rule; each draw adds fewer new windows (5 in the last), and the other 184 are not judged.
- The change order's ECO on the routed base, its sign-off configuration, the revision's hand-off views and the
  release are not done. The ECO scripts in `eco/` (`apply_change.tcl`, `logic_patch.py`, `prove_eco.tcl`,
  `count_changes.py`) and the `make eco` targets are unfinished: on a copy of the full pass 7 database the
  patch was placed (240 cells added, 5 removed, none moved, fill left out of the count), its netlist was
  proved equal to the revision's synthesized netlist by `eco/prove_eco.tcl`, and the scan shift passed on all
  16 chains; but the router took up every net again, and stopped after 37 minutes with DRT-1231 (a pin of an
  untouched flop without an access point), so no routed revision layout, routed slack or GDS exists yet. At
  placement estimates the revision's setup margin is about 0 ps, on the banks' write data. The revision's RTL, model, bench, cases and specification are in `eco/change_order.patch`
  (`make eco-tree` applies it to a copy); on the revision the bench passes 12 of 12 runs, including the new
  `+test=peel_force`.

What the passes rest on, in the sign-off command's own notes: the memories are black boxes taken as their LEF
pins in DRC and LVS, with typical-only timing views (paths through them are estimates) and their stated power;
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the
DRC deck runs on 87 of the die's 432 windows a draw, and markers in 14 rules that stock blocks also break are not
judged; the routing check holds the clock nets to the LEF's spacing, not to their double-spacing rule; rtl and
equiv compare with `scan_en` = 0, and 13 of 43,341 rtl compare points rest on random cycles rather than a proof.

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
| `make ci` | the test command: model self-test, bench, coverage, mutants, flow through placement, early sign-off, floorplan check |
| `make` | the flow to the final database and GDS (`build/flow`), each stage redone only when its inputs change |
| `make grt` | the flow through global routing, where ideas are judged |
| `make signoff` | the flow, then the whole `signoff run` and our own checks (`make checks`, `make check-scan`, `make check-layout`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, constraints and pin order in `build/flow/handoff` |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run` alone |
| `make checks-selftest`, `make check-scan-selftest` | the bad-input tests of our own checks |
| `make drc-summary` | the router's markers by rule, layer and place |
| `make cases` | regenerate `tests/cases` from the model |
| `make eco-tree` | a copy of the tracked files with `eco/change_order.patch` applied, in `build/eco/tree` |
