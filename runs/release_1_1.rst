Release 1.1: rebuild from a clean checkout of commit e89c0ab
============================================================

Release 1.1 is commit e89c0ab. Both revisions were rebuilt from a fresh clone of that commit into a folder
of its own, with an empty build folder (a plain folder of the checkout, not a link to earlier results), on
the thread counts that the Makefile pins (8 for the flow, 14 for detailed routing, 7 for each of the two
sign-off runs). The locked limits and bench stood beside the checkout, so the ``lock`` check had something
to compare, unlike in release 1.0's rebuild.

**Neither revision is signed off.** Both whole ``signoff run`` configurations end SIGNOFF OPEN with 27 checks
passed, each open only on the die-area goal that ``signoff/pending`` lists, and under the release bars
(``signoff run --release``) both end SIGNOFF FAIL, since nothing may be open there. Both revisions draw
83.2 mW on the workload at the typical corner (base 83.16 mW, change order 83.19 mW), under the 120 mW goal.

Steps and times
---------------

=========================================== ============== ================================================
command, in the checkout                    time (UTC)     what ran
=========================================== ============== ================================================
``make finish`` and ``make eco-synth``,     18:34 to 20:42 the base flow from synthesis to GDS (detailed
side by side                                               routing 1 h 40 min on 14 threads, 0 markers
                                                           after seven iterations, peak 31.4 GB) and the
                                                           revision's synthesis (2 min)
``make signoff SIGNOFF_FLAGS=--record``     20:42 to 22:22 the base stages kept (keys unchanged); the ECO
                                                           on the base database (one attempt: its router
                                                           did not stop, and converged to 0 markers in
                                                           five iterations, 1 h 2 min, peak 32.9 GB),
                                                           setup swaps, finish and GDS by 21:54; the lock
                                                           check of the revision; then the two whole
                                                           sign-off runs side by side (ended 22:19 and
                                                           22:20) and our own checks
``make release-check``                      22:22 to 22:49 ``signoff run --release`` on both layouts
=========================================== ============== ================================================

The whole chain took 4 h 15 min to the two verdicts. The selected log lines are in
``runs/release_1_1_report.txt``.

The rebuilt layouts are those of the working build: ``6_final.odb`` and ``6_final.v`` of the base are byte
for byte those of run H (``runs/power_recovery.rst``), and those of the change order are byte for byte the
ones that ``make eco`` made on run H (``runs/eco_signoff_1_1.rst``); ``4_cts.odb``, ``5_1_grt.odb`` and
``5_4_hold.odb`` of the base match as well. The recorded base figures in ``runs/signoff.csv`` came out
unchanged; the change order's rows now hold release 1.1's figures in place of release 1.0's.

Verdicts
--------

The tables below are written by ``scripts/release_record.py`` from the four runs' ``report.json`` files:

.. code-block:: text

   scripts/release_record.py --run base=build/signoff/colusa_bpd \
       --run "change order=build/signoff/colusa_bpd_eco" \
       --run "base --release=build/signoff/release_colusa_bpd" \
       --run "change order --release=build/signoff/release_colusa_bpd_eco"

.. code-block:: text

   ====================== ============== ========= ============ ====================== =========================
   run                    configuration  --release verdict      checks                 items not passed
   ====================== ============== ========= ============ ====================== =========================
   base                   colusa_bpd     no        SIGNOFF OPEN 6 n/a, 1 open, 27 pass goals:die_area_um2 (fail)
   change order           colusa_bpd_eco no        SIGNOFF OPEN 6 n/a, 1 open, 27 pass goals:die_area_um2 (fail)
   base --release         colusa_bpd     yes       SIGNOFF FAIL 1 fail, 5 n/a, 28 pass goals:die_area_um2 (fail)
   change order --release colusa_bpd_eco yes       SIGNOFF FAIL 1 fail, 5 n/a, 28 pass goals:die_area_um2 (fail)
   ====================== ============== ========= ============ ====================== =========================

   =========== ==== ============ ============== ======================
   check       base change order base --release change order --release
   =========== ==== ============ ============== ======================
   lock        pass n/a          pass           n/a
   design      pass pass         pass           pass
   bench       pass pass         pass           pass
   coverage    pass pass         pass           pass
   mutants     pass pass         pass           pass
   gatesim     pass pass         pass           pass
   size        pass pass         pass           pass
   equiv       pass pass         pass           pass
   rtl         pass pass         pass           pass
   structure   pass pass         pass           pass
   crossings   pass pass         pass           pass
   frozen      n/a  pass         n/a            pass
   placement   pass pass         pass           pass
   macros      pass pass         pass           pass
   grid        pass pass         pass           pass
   routing     pass pass         pass           pass
   antenna     n/a  n/a          n/a            n/a
   power       pass pass         pass           pass
   ir          pass pass         pass           pass
   drc         pass pass         pass           pass
   lvs         pass pass         pass           pass
   corners     pass pass         pass           pass
   parasitics  pass pass         pass           pass
   slack       pass pass         pass           pass
   clocks      pass pass         pass           pass
   electrical  pass pass         pass           pass
   sdc         pass pass         pass           pass
   constrained pass pass         pass           pass
   exceptions  pass pass         pass           pass
   rebuilt     n/a  n/a          n/a            n/a
   levels      n/a  n/a          n/a            n/a
   goals       open open         fail           fail
   faults      n/a  n/a          n/a            n/a
   record      n/a  n/a          pass           pass
   =========== ==== ============ ============== ======================

   =========================== ======= ============ ============== ======================
   figure                      base    change order base --release change order --release
   =========================== ======= ============ ============== ======================
   synthesized cells           63,822  63,641       63,822         63,641
   placed instances            66,637  66,928       66,637         66,928
   registers                   13,793  13,796       13,793         13,796
   die area (um2)              41,024  41,024       41,024         41,024
   utilization (%)             49.4    49.5         49.4           49.5
   wire length (um)            496,444 499,777      496,444        499,777
   router violations           0       0            0              0
   DRC violations              0       0            0              0
   setup slack, func, SS (ns)  +0.0343 +0.0103      +0.0343        +0.0103
   setup slack, func, TT (ns)  +0.2496 +0.2510      +0.2496        +0.2510
   setup slack, func, FF (ns)  +0.3340 +0.3330      +0.3340        +0.3330
   hold slack, func, SS (ns)   +0.0113 +0.0113      +0.0113        +0.0113
   hold slack, func, TT (ns)   +0.0094 +0.0109      +0.0094        +0.0109
   hold slack, func, FF (ns)   +0.0080 +0.0075      +0.0080        +0.0075
   setup slack, shift, SS (ns) +4.9980 +4.9980      +4.9980        +4.9980
   hold slack, shift, FF (ns)  +0.0080 +0.0075      +0.0080        +0.0075
   power on the workload (mW)  83.2    83.2         83.2           83.2
   leakage (mW)                2.95    2.95         2.95           2.95
   static IR drop (%)          0.51    0.51         0.51           0.51
   line coverage (%)           99.2    99.2         99.2           99.2
   mutants killed (%)          93.3    93.3         93.3           93.3
   =========================== ======= ============ ============== ======================

Hand-off views
--------------

After the release bars, ``make handoff`` in the same checkout (22:53 to 22:56, no flow stage redone) wrote
both revisions' views into ``build/flow/handoff/base`` and ``build/flow/handoff/eco``: GDS, routed database,
netlist, SPEF, LEF, the slow and fast Liberty models (each written in a session with only its own corner
loaded), the three SDC files and the pin order. In the base's models the clock-to-output of ``cor_valid``
at the smallest load reads 500.5 ps slow and 284.5 ps fast.

What the runs say
-----------------

- Base, whole run: SIGNOFF OPEN, 27 checks pass, ``lock`` among them; ``goals`` is open on the die-area goal
  alone (``colusa_bpd:goals:die_area_um2``, 41,024 um2 against 36,900 um2). Power 83.16 mW on the workload
  at TT, under the 120 mW goal. Setup +34.3 ps at SS (``u_peel.state[2]`` to bank 7's write-clock gate
  enable), hold +8.02 ps at FF, +11.3 ps at SS and +9.4 ps at TT, in both modes; clock slew 46.5 ps at TT;
  IR 0.51%.
- Change order, whole run: SIGNOFF OPEN, 27 checks pass, ``frozen`` (7 of 7 items, no change outside the
  three new registers and the six removed cells) and ``equiv`` (6 of 6 items) among them; ``goals`` is open
  on the same die area (``colusa_bpd_eco:goals:die_area_um2``). Power 83.19 mW. Setup +10.3 ps at SS
  (``u_repair.state[0]`` to bank 4's ``wdata_in[3]``), hold +7.51 ps at FF. ``make eco-lock``, the lock
  check of the revision's configuration from the project's root, passes (2 of 2 items); from the patched
  tree, where the whole run goes, ``lock`` is not applicable, since no locked copy stands beside that tree.
- Under the release bars: both SIGNOFF FAIL, 28 passed, failed ``goals`` (the die area). ``record`` passes
  in both, comparing the figures with ``runs/signoff.csv``; every other check gave the result of the whole
  runs. ``record`` is not applicable with ``--record``, which writes the figures.
- DRC: on each final GDS the command's default draw judged 87 of the die's 432 windows, with no judged
  marker, and the other 345 windows were not judged. 55,336 (base) and 55,216 (change order) markers lie in
  the 15 rules that stock blocks also break, and are not judged.

Our own checks in the same run: ``check-layout`` passes its six items (outline, memories, halos, pins,
layers, scan) and lists utilization as open; ``make checks``: xcheck (no unknown control output),
slvt_share (6.8%), sram_count (22), pin_access (0) and clock_report (77.9 ps) pass, and the utilization
check fails on the listed starting utilization of 44.9%; ``check-scan`` passes through the base's 16
chains (13,689 flops, 1,754 shift cycles); ``eco-count`` passes at 303 of 400 (297 added, 0 moved, 6
removed; fill 1,018 added and 853 removed, not counted), and ``eco-scan`` passes through the revision's
16 chains (13,692 flops, 1,758 shift cycles).

``make signoff`` ended with make's exit status 2, for one failure: the utilization check above, a listed
miss. ``make release-check`` ended with make's exit status 2, since both runs failed under the bars.


Figures as the README gave them
-------------------------------

The sections below stood in the README when release 1.1 was recorded. They are kept here as they were,
with the tables in reStructuredText. Paths are from the repository's root.

State
~~~~~

State: release 1.1 is commit e89c0ab, rebuilt from a clean checkout with an empty build folder
(``runs/release_1_1.rst``). Neither revision is signed off. Both whole ``signoff run`` configurations end
SIGNOFF OPEN with 27 checks passed, open only on the die-area goal, which ``signoff/pending`` lists; under the
release bars (``make release-check``) both end SIGNOFF FAIL on that item. Release 1.1 brings the block's
workload power down at the same function, outline and targets: release 1.0 draws 156.4 mW on the workload at
the typical corner, over the new 120 mW goal, and 86.3 mW of it is the kit's placeholder memory views
charging every clock edge on memory clock pins that toggled in every cycle. In 1.1 every memory clock is
gated by the memory's select, the clock tree has no dummy loads, and five idle register groups are gated
(``runs/power_recovery.rst``; the clocking change broken by a separate review, ``doc/design_review.rst``, rows
G1 to G14). Both revisions draw 83.2 mW (base 83.16, change order 83.19), under the goal.

Release 1.1 (commit e89c0ab)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from the whole ``signoff run`` of release 1.1's base revision, rebuilt from a clean checkout
(``runs/release_1_1.rst``), our own checks on it, and our own power split (``runs/power_breakdown_1_1.rst``,
made on run H's identical database). Targets that did not move from release 1.0 are in the next section.
The working builds before it, runs G and H, are in ``runs/power_recovery.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - release 1.1
     - where
   * - power on the workload, TT
     - at most 120 mW (goal)
     - 156.4 mW
     - **83.2 mW, met**
     - ``signoff run`` (power, goals)
   * - memory views' own power
     - (estimate)
     - 86.3 mW
     - 17.2 mW
     - ``scripts/power_breakdown.py``
   * - clock tree
     - (reported)
     - 7.6 mW, 0.8 mW in 934 dummy loads
     - 5.1 mW, no dummy loads
     - ``scripts/power_breakdown.py``
   * - setup at SS
     - 1.0 GHz
     - +50.9 ps
     - +34.3 ps, both modes
     - ``signoff run`` (slack)
   * - hold at FF
     - 6 ps goal
     - +6.65 ps
     - **+8.02 ps, met**, both modes (``check_unsat`` to ``g_unsat[1].bits[0]`` scan input, lane 3)
     - ``signoff run`` (slack, goals)
   * - hold at SS and TT
     - no violation
     - met
     - met: +11.3 ps at SS, +9.4 ps at TT (``scan_in[12]`` to the chain head
       ``g_lane[3].u_lane.fifo[323]``)
     - ``signoff run`` (slack)
   * - clock slew at TT
     - at most 60 ps
     - 36.2 ps
     - 46.5 ps (``u_array.u_sched.host_rd_data[0]``)
     - ``signoff run`` (clocks)
   * - static IR drop
     - at most 2%
     - 1.07%
     - 0.51%
     - ``signoff run`` (ir)
   * - routing, LVS, DRC draw
     - no violation
     - none
     - none (87 of 432 windows judged by the default draw, the other 345 not judged)
     - ``signoff run``
   * - bench, gate-level runs, mutants, coverage
     - as in release 1.0
     - pass
     - pass (mutants 28 of 30, 15 of 20 in control; lines 99.2%, branches 97.3%)
     - ``signoff run``
   * - scan, four-state, SLVT share, pin access
     - as in release 1.0
     - pass
     - pass: 16 chains shift on the final netlist, no unknown control output, 6.8% SLVT, 0 pin-access
       violations
     - ``make check-scan checks``
   * - clock skew over registers and SRAM pins
     - (reported)
     - 59.3 ps
     - 77.9 ps
     - ``scripts/clock_report.py``
   * - cells in the final database
     - (estimate)
     - 66,952
     - 66,637 (hold cells: 390 at SRAM inputs, 2,911 elsewhere)
     - ``scripts/unit_cells.py``

Change-order revision
~~~~~~~~~~~~~~~~~~~~~

The customer's change order (CTRL[4], PEEL_FORCE, the peeled-variable rule) is a second revision: its RTL,
model, bench and specification are ``eco/change_order.patch``, and ``make eco`` applies it as an ECO script on the
final base database (``doc/eco.rst``). Figures of release 1.1's change order, from the revision's whole
``signoff run`` in the rebuild of commit e89c0ab (``runs/release_1_1.rst``), and our own checks; the rebuilt
revision is byte for byte the one first made on run H (``runs/eco_signoff_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - release 1.1
     - where
   * - disturbance
     - at most 400 instances added or moved
     - 245 (240 added, 5 removed)
     - 303 (297 added, 0 moved, 6 removed); fill apart: 1,018 added, 853 removed, which counted would
       exceed 400
     - ``eco/count_changes.py``, ``signoff run`` (frozen)
   * - frozen base
     - macros, pins, clock tree, placement
     - unchanged but for the listed cells
     - ports, pins, pin order, outline, clock tree and placement unchanged but for the three new registers
       and six removed cells (7 of 7 items)
     - ``signoff run`` (frozen)
   * - new flops
     - on existing clock leaves and scan chains
     - 3, chains 12 and 15
     - 3, on existing leaf nets, in chains 12 and 15; no clock buffer added; shift passes through all 16
       chains
     - ``eco/apply_change.tcl``, ``make eco-scan``
   * - router
     - no marker, one converging run
     - stopped on DRT-1231; its second run kept 1,326 markers
     - **one run, 0 markers** after five iterations (1 h 2 min)
     - ``eco/apply_change.tcl`` log
   * - equivalence
     - proved equal to the synthesized revision
     - 32 next states undecided (``tool:`` row)
     - ``equiv`` **proves all six items**; ``rtl`` passes
     - ``signoff run`` (equiv, rtl)
   * - setup, SS
     - 1.0 GHz
     - +32.3 ps
     - +10.3 ps after 30 threshold-voltage swaps on 21 cells (-187.5 ps as routed)
     - ``signoff run`` (slack)
   * - hold, FF
     - 6 ps goal
     - +6.80 ps
     - +7.51 ps
     - ``signoff run`` (slack, goals)
   * - power on the workload, TT
     - at most 120 mW (goal)
     - 156.4 mW
     - **83.19 mW, met**
     - ``signoff run`` (power, goals)
   * - bench
     - every run passes
     - 16 of 16 items
     - 16 of 16 items, with ``+test=peel_force``
     - ``signoff run`` (bench)

The revision's whole run ends SIGNOFF OPEN: 27 checks pass, ``frozen`` and ``equiv`` among them, and ``goals``
is open on the die area alone (``colusa_bpd_eco:goals:die_area_um2``); the DRC draw judged 87 of the die's
432 windows on the revision's final GDS, and the other 345 were not judged. Its first whole run, on run H,
had failed on its configuration (``runs/eco_signoff_1_1.rst``). Release 1.0's change-order figures are in
``doc/eco.rst`` and ``runs/release_1_0.rst``.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the specification (``doc/plan.rst``, ``doc/interface.rst``), the integration notes (``doc/integration.rst``),
the review table (``doc/design_review.rst``), the reference model, the whole RTL at full size, the twelve-run bench,
coverage and mutants above their bars, both SDC modes, scan (swap after the floorplan, 16 chains stitched after
global placement and again by clock leaf after the tree, port buffers), the clock trees with the memory clock
gates fed from the register tree, the flow to a routed and streamed layout that ``make`` rebuilds, and the
6 ps hold margin, repaired on the extracted layout (``runs/hold_eco.rst``). ``make handoff`` writes both revisions'
hand-off views (``build/flow/handoff/base`` and ``build/flow/handoff/eco``), one session for each corner's model.

Open:

- Release 1.1 (``runs/power_recovery.rst``, ``runs/release_1_1.rst``): release 1.0's split of power by unit is
  not done; it needs a rebuild of release 1.0 through sign-off, and the one started here was ended in its
  router by memory exhaustion. Setup at SS is +34.3 ps in the base against release 1.0's +50.9 ps (repair
  after global routing aims at a 30 ps margin), and +10.3 ps in the change order, whose multiplexers sit
  ahead of the base's hold cells on the memory inputs. Run H's worst path runs from peeling's state register
  ``u_peel.state[2]`` to the enable of bank 7's write-clock gate (a clock-gating check), the same route as
  release 1.0's worst path to bank 7's write data, now ending at the gate beside the bank's pin. Run G's
  worst path, read against the floorplan, is a counter regfile write address that crosses the regfile three
  times and carries a hold delay cell. The hold cells on functional paths come from skew between the free
  and the gated branches of the tree and were not addressed; ordering scan leaves by clock arrival removed
  565 scan-link hold cells but cost 1,106 slew buffers and was dropped.
- Port hold: the flow chooses one port-budget reference register for all corners, in the hold stage before
  its clock-buffer swaps, where sign-off chooses one at each corner on the final layout. In run H's second
  whole run that made the flow read ``ring_in_data[27]`` 4.2 ps better than sign-off at FF; the extraction was
  the same. The hold stage's 6 ps guard on port paths covers it; judging port paths one corner at a time
  after the swaps would remove the need (``runs/power_recovery.rst``, "Port hold").
- Die area and starting utilization (``signoff/pending``): the upright check-list RAM sets the core height.
  Turned, it has no legal access to 35 of its signal pins (among them ``wd_in[0]``, ``addr_in[0]``, ``addr_in[8]``
  and ``ce_in``), which lie 24 nm from the end of a 96 nm supply strip on M4 in its LEF, so no choice of
  connected bits lets the RAM turn. The pin-access trials of ``runs/first_full_pass.rst`` each reported one
  DRT-0073 per memory, an error that ends pin access, so they show nothing about the other pins.
- The change-order revision: fill is left out of the ECO's count of 400, a reading of the limit that
  ``doc/eco.rst`` states. Its setup at SS is +10.3 ps, against the base's +34.3 ps: the patch's multiplexers
  sit ahead of the base's hold cells on the memory inputs.
- DRC: on each final GDS of release 1.1 (base and change order) the command's default draw judged 87 of the
  die's 432 windows, and the other 345 were not judged (``runs/release_1_1.rst``); so it was on each final GDS
  of release 1.0 (``runs/final_signoff.rst``, ``runs/eco_signoff.rst``). The base's ``--seed`` draws
  judged 161 more windows, but on full pass 7's GDS, which differs from the final one in ten cell
  references, so they do not count for the final GDS. Two scripts that ran the platform's deck on the
  remaining windows outside the sign-off command were removed from the project, and their results are no
  sign-off claim.
- Release 1.0's setup at sign-off is +50.9 ps, 13 ps under full pass 6, on the bank 7 write-data path; the
  cause is not traced beyond the path itself (``runs/restitch_signoff.rst``).
- The router's incremental runs on this block are slow (about 30 minutes an iteration) and, with delay cells,
  kept 36 markers that it could not clear (``runs/hold_eco.rst``); the cause is not understood.
- Release 1.0 (commit 22da0bb) is rebuilt from a clean checkout, and both revisions end SIGNOFF OPEN on the listed
  misses above and SIGNOFF FAIL under the release bars (``runs/release_1_0.rst``); the design is not signed off.
  In that rebuild ``make signoff`` exits with status 2: the utilization check fails on its listed miss, and
  ``make eco-lock`` fails in a checkout that has no locked copy beside it, since its run then judges nothing.
  Release 1.1's rebuild ran with the locked copy beside the checkout, so ``lock`` passed there; its
  ``make signoff`` exits with status 2 on the listed utilization miss alone. The two sign-off runs' lines
  interleave in both logs (``make -O`` does not group recipes that call make).

What the passes rest on, in the sign-off command's own notes: the memories are black boxes taken as their LEF
pins in DRC and LVS, with typical-only timing views (paths through them are estimates), and their power is their placeholder Liberty power plus the specification's estimates;
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the
DRC deck runs on 87 of the die's 432 windows a draw, and markers in the rules that stock blocks also break are not
judged; the routing check holds the clock nets to the LEF's spacing, not to their double-spacing rule; rtl and
equiv compare with ``scan_en`` = 0, and a few rtl compare points rest on random cycles rather than a proof.

Also open: the first synthesis is 26% above the planned size; we keep eight lanes because the 640-cycle iteration
needs them. The counter bypass is reached only by a check list that names one check twice, and its peeling half is
untested. The optional placement-improvement step of the flow crashes on this floorplan and is switched off
(``runs/first_placement.rst``).

RTL freeze is declared at commit a8b75f2. The frozen outline is a die of 239.652 x 171.180 um (41,024 um2)
and a core of 235.332 x 166.860 um (39,267 um2), set by the height of the upright check-list RAM; the
synthesized cells and macros fill 44.4% of that core (``doc/plan.rst``, RTL freeze). From here an RTL change
needs a reason from a report, a review or a failing test.
