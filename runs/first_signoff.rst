First whole sign-off run
========================

This run (commit 64d2004) took ``colusa_bpd`` from RTL to GDS with ``make signoff`` and then ran the
whole ``signoff run`` in both modes at every corner. Synthesis through global routing ran on 8 threads
and detailed routing on 12. The router was stopped after two iterations (``DETAILED_ROUTE_END_ITERATION``
of 1 runs iterations 0 and 1), so the layout still holds router markers, and the run shows every class
of violation that is left. Timing, power, IR drop and the logic checks pass on it.

Flow
----

Global routing again had no overflow and met setup (+5.9 ps with global-route parasitics). The repair
after the tree added 7,118 hold buffers. Detailed routing took 105 minutes and 32 GB at its peak:

============ ========== ======== =========
iteration    violations minutes  peak (GB)
============ ========== ======== =========
0            40,393     39       28.5
1            6,932      59       31.4
============ ========== ======== =========

The second iteration cut the markers by 83%, so the router is converging. An earlier attempt of this
run, set to six iterations, was stopped in its second iteration, since at about 70 minutes an iteration
it could not have finished in the session. Markers after iteration 1, by rule and layer
(``scripts/drc_summary.py`` on the router's report)::

  rule                          M1      M2      M3      M4      M5      M6      V2      V3      V4      V5
  Cut Short                      0       0       0       0       0       0       4       0       0       0
  Lef58CutSpacingTable           0       0       0       0       0       0       0     138      60      14
  Lef58EolKeepOut                0    1929     194     184       0       3       0       0       0       0
  Lef58SpacingEndOfLine          0     320      35      46       0       1       0       0       0       0
  Metal Spacing                  9    1119    1968     132      33       5       0       0       0       0
  Recheck                        9     206     140      18       1       0       0       0       0       0
  Short                          0     299      28      35       2       0       0       0       0       0
  within 2.0 um of a macro: 30

The markers are spread over 270 of the die's 408 tiles of 10 um, with at most 126 in one tile, and only
30 lie within 2 um of a memory. They are ordinary standard-cell congestion on M2 and M3, not a
memory-pin problem. Post-route antenna repair was off in this run; ASAP7 has no antenna rules, and
the sign-off command says so.

Sign-off
--------

The first whole run (verdict FAIL) failed only on pending rows that named checks which now pass. With
the pending list brought up to date, the same database gives SIGNOFF OPEN: every check passes but
the six below, which stand in ``signoff/pending``.

============ ======= ===============================================================================
check        result  figure and class
============ ======= ===============================================================================
slack        pass    setup +7.8 ps (slow), hold +2.5 ps (fast), both modes, extracted parasitics
power        pass    155.0 mW on the workload at 1.0 GHz, 138.3 mW of it the memories' stated figures
ir           pass    1.07% (7.5 mV) static drop, against 2% per rail
gatesim      pass    24 of 24 runs on the synthesized and the final netlist, four starts each
equiv        pass    final netlist equal to the synthesized one, with ``scan_en`` = 0
coverage     pass    99.2% of lines, 97.3% of branches
mutants      pass    28 of 30, and 16 of 20 in control logic
rtl          open    7,259 of 13,285 registers not proved; synthesis merges registers (below)
routing      open    4,592 rule violations and 311 shorts in the checker's recheck, no open net
drc          open    80 violations in the 87 of 432 windows the deck ran on: M4 spacing (46), M4 bends
                     (10), V4 spacing (17), V5 spacing (7)
lvs          open    272 shorts traced in the GDS
clocks       open    clock slew 68.5 ps against 60 ps at 16 register clock pins at the typical corner
electrical   open    slew over 0.32 ns at 3 pins, worst 0.368 ns at ``u_array.syn_data_q[75]/SI``;
                     8 scan ports reach logic with no buffer
============ ======= ===============================================================================

Our own checks on the final database and netlist:

======================== ==========================================================================
check                    result
======================== ==========================================================================
``check_floorplan.py``   pass: outline 239.652 x 171.180 um (1.400), 49.9% utilization, 22 memories,
                         halos, 200 north pins in order, layers M1 to M7, 16 chains traced
``xcheck.py``            pass: no control output unknown after reset (Icarus, four-state)
``slvt_share.py``        pass: 6.8% (4,818 of 70,763 standard cells)
``sram_count.py``        pass: 22
``pin_access.py``        fail: no pin without an access point, but 4 router shorts at a pin of lane 6's
                         message RAM
``clock_report.py``      pass: clk skew 70.1 ps (slow) and 39.6 ps (fast), SRAM clock pins 274 to
                         297 ps against registers 227 to 297 ps at the slow corner
``scan_shift.py``        pass: all 16 chains shift on the final netlist (13,275 flops, longest 841)
======================== ==========================================================================

``runs/unit_cells.rst`` gives the final cells per unit: 70,763 standard cells, of which 149 hold cells
drive an SRAM input and 7,218 other hold cells sit almost all in scan links.

Causes and first fixes
----------------------

Routing, DRC and LVS have one cause, the router stopped after two iterations. Iteration 1 took the
markers from 40,393 to 6,932, so the next pass lets the router run to convergence, with nothing else
large beside it. How long the later iterations take is not known yet. The shorts at lane 6's message
RAM pin and the DRC spots are rechecked then.

The ``rtl`` comparison fails because synthesis folds equal registers together. Every lane receives the
same window, layer and sweep controls, so ``opt_merge`` keeps lane 0's copies of ``window_start_q``,
``sweep``, ``check_valid``, ``chk_layer_q`` and the control tags, and drops those of lanes 1 to 7; the
counters of those lanes then read lane 0's registers, and their RTL registers have no partner. Small
unpacked register arrays (``bpd_sync.stage``, ``bpd_repair.selection``, ``bpd_output.return_word``)
are also widened into one word by ``memory_share``. A trial synthesis that maps those arrays to flops
first and sets ``keep`` on every flop (``SYNTH_CANONICALIZE_TCL``) passes ``rtl`` on its database after
global routing, and passes ``equiv`` and ``gatesim`` there too. It costs 518 flops and 1.1% of the
synthesized area, and reached global routing with setup +1.4 ps and no overflow. This is the first fix
of the next pass; the flow needs no RTL change for it.

The clock slew misses (worst at ``u_array.g_bank[1].u_bank.rd_slot_q[1]``) appear only at the typical
corner, and the worst data slew miss is at a scan input. The next pass gives the repair after the tree
a slew margin and looks at the leaf that drives those 16 clock pins. The 8 scan ports without a buffer
are wired by the scan stitch after the flow buffered the ports, so the stitch will put a buffer at each
scan port it connects.

The hold repair still puts about 7,200 buffers into scan links, where most short links miss the
flow's hold margin of 10 ps. This costs area but no timing.
