# Colusa-BPD

Colusa-BPD is the erasure-aware belief-propagation decoder of a neutral-atom qubit controller. For each
decoding window it takes syndrome bits and leakage-erasure flags on a 128-bit stream, peels erased
variables through degree-one checks, runs layered normalized min-sum on eight lanes, repairs what min-sum
leaves unconverged by GF(2) elimination, and returns one correction bit per fault mechanism on a 64-bit
stream. The graph and its lane schedule are loaded over a 100 MHz register ring. The block is one flat
level, `colusa_bpd`, in ASAP7 at 1.0 GHz with 22 SRAM macros.

![Layout](runs/colusa_bpd.png)

The picture is the final database of the first whole sign-off run (`runs/first_signoff.rst`), built at commit 64d2004.

**State of the flow at HEAD.** The flow of commit 31a8643 (full pass 5, `runs/second_signoff.rst`) keeps
every RTL register in synthesis, hangs each SRAM clock pin on a buffer of its own, buffers the scan ports,
repairs with a 20% slew margin and keeps the clock nets' double spacing on M4 to M7. Its router, stopped
after two iterations like the first run's, left 2,728 markers against 6,932. The whole `signoff run` on its
layout ended SIGNOFF FAIL: rtl, clocks and electrical now pass, setup is +62.7 ps and hold +0.9 ps, LVS
finds 65 shorts (272 before), but two new faults fail structure (the scan input port buffers' inner nets
print as the port bits in the netlist) and crossings (a kept binary count bit is read across the domains),
and our utilization check reads 50.4% against the plan's 50%. The table below still gives the first whole
run, built at 64d2004 with an earlier flow; `make` at HEAD builds the layout of full pass 5.

## Targets and results

Figures are from the layout built at commit 64d2004 with `make signoff` and from the whole `signoff run` on it
(verdict SIGNOFF OPEN, `runs/first_signoff_report.txt`); later commits change only documents, comments in the
router settings and the list of open items. The router was stopped after its second iteration, so the layout
still holds router markers, and nothing here is signed off.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +7.8 ps, extracted, both modes | `signoff run` (slack) |
| hold at FF | no violation | +2.5 ps, extracted, both modes | `signoff run` (slack) |
| min-sum iteration, full graph | at most 640 cycles | 592 | bench `+test=workload` |
| peeling, per popped check | at most 8 cycles | 8 | bench `+test=workload` |
| size | about 50,000 cells (estimate), ceiling 100,000 | 62,593 synthesized, 70,763 in the final database, LANES = 8 | `runs/unit_cells.rst` |
| SRAM macros | 22 | 22, upright, pins facing as planned | `scripts/sram_count.py`, `scripts/check_floorplan.py` |
| outline | 1.4:1, long side north | 239.652 x 171.180 um, 1.400 | `scripts/check_floorplan.py` |
| starting utilization | 50% | 44.4% from synthesis (the check-list RAM sets the height), 49.9% final | `doc/plan.rst` |
| signal layers | M1 to M7, nothing on M8/M9 | M2 to M7 | `signoff run` (routing) |
| SLVT share | at most 32% of cells | 6.8% (4,818 of 70,763) | `scripts/slvt_share.py` |
| scan | 16 chains, none mixing domains | 15 core chains of 840 or 841 flops, one ring chain of 663; shift simulation passes on the final netlist | `scripts/scan_shift.py` |
| four-state reset | no control output unknown after reset | none unknown | `scripts/xcheck.py` |
| clock skew | (no limit of its own) | 70.1 ps (slow), 39.6 ps (fast) over registers and SRAM clock pins | `scripts/clock_report.py` |
| clock slew | at most 60 ps | 68.5 ps at 16 register clock pins (typical corner) | `signoff run` (clocks) |
| power | (reported) | 155.0 mW on the workload, 138.3 mW of it the memories' stated figures | `signoff run` (power) |
| static IR drop | at most 2% per rail | 1.07% (7.5 mV) | `signoff run` (ir) |
| pin access at macros and boundary | no violation | every pin has an access point; 4 router shorts at one pin of lane 6's message RAM | `scripts/pin_access.py` |
| routing | no violation | 6,932 router markers after two iterations; the recheck finds 4,592 rule violations and 311 shorts, no open net | `runs/first_signoff.rst` |
| DRC, LVS | no violation | 80 deck violations in the windows checked; 272 shorts traced in the GDS | `signoff run` (drc, lvs) |
| bench | every run passes | 12 of 12 on RTL, and on the synthesized and final netlists from four starts each | `signoff run` (bench, gatesim) |
| mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 80% (16 of 20), every survivor proven equivalent or explained | `tb/README.rst` |
| coverage | 90% of lines and branches | 99.2% lines, 97.3% branches | `signoff run` (coverage) |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`), the
reference model, the whole RTL at full size, the twelve-run bench, coverage and mutants above their bars, both SDC
modes, scan (swap after the floorplan, 16 chains stitched after global placement), the clock trees with the SRAM
clock pins fed from the register tree, and the flow to a routed and streamed layout that `make signoff` rebuilds. On that
layout the whole `signoff run` passes 23 checks, among them slack at every corner in both modes, power, IR drop,
equiv, gatesim, crossings, structure, grid, placement and macros. Our own checks pass: four-state reset, SLVT share,
utilization, outline and pins, SRAM count, chains, clock report and the scan shift simulation on the final netlist.

Open, in `signoff/pending` (`runs/first_signoff.rst` gives causes and first fixes):
- routing, DRC and LVS: the router runs two iterations and is stopped (first run: 40,393 and then 6,932 markers;
  HEAD: 25,694 and then 2,728). Left to converge with the clock rule on every layer, it still had 5,578 markers
  after three iterations (114 minutes), so the next pass lets it converge with the rule on M4 and above from the
  tree on. Our pin-access check failed on the first run on 4 router shorts at one message-RAM pin.
- rtl: on the first run, 7,259 registers were not proved, because synthesis folded the lanes' equal registers
  into lane 0's. The flow at HEAD keeps every register, and rtl passes on its database after global routing, so
  the pending row is gone; the whole run on its final database passes rtl.
- clocks: clock slew of 68.5 ps at 16 register clock pins at the typical corner on the first run, at leaves that
  also drove an SRAM clock pin of 25 fF; HEAD gives each SRAM clock pin a buffer of its own, and clocks passes on its layout.
- electrical: 3 pins over the 0.32 ns slew limit, and 8 scan ports with no port buffer because the scan stitch wires
  them after the flow buffers the ports (first run). HEAD buffers every scan port and repairs with a 20% slew
  margin, and electrical passes on its layout.

Also open: hold repair puts about 7,200 cells into scan links, against 149 at SRAM inputs. The first synthesis is 26%
above the planned size; we keep eight lanes because the 640-cycle iteration needs them. Some legal graphs cannot meet
the 640-cycle iteration on this architecture (for example graphs whose degree-12 checks cannot be separated by
layering); the specification lists them as a limitation. The counter bypass is reached only by a check list that
names one check twice, and its peeling half is untested. The optional placement-improvement step of the flow crashes
on this floorplan and is switched off (`runs/first_placement.rst`). The target `make handoff` has not run as a
whole. Its timing models are now written by `flow/handoff_views.tcl`, one corner a session, from the functional
constraints without `set_driving_cell`; run on the final database of 64d2004, the fast model gives `cor_valid` a
clock-to-output of 263 ps, against 274 ps with the driving cell.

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
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, constraints and pin order in `build/flow/handoff` (not run whole yet) |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run` alone |
| `make checks-selftest`, `make check-scan-selftest` | the bad-input tests of our own checks |
| `make drc-summary` | the router's markers by rule, layer and place |
| `make cases` | regenerate `tests/cases` from the model |
