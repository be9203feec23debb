Release 1.0: rebuild from a clean checkout of commit 22da0bb
============================================================

Release 1.0 is commit 22da0bb. Both revisions were rebuilt from a fresh clone of that commit into a folder
of its own, with an empty build folder (a plain folder of the checkout, not a link to
earlier results), on the thread counts that the Makefile pins (8 for the flow, 14 for detailed routing,
7 for each of the two sign-off runs).

**Neither revision is signed off.** Both whole ``signoff run`` configurations end SIGNOFF OPEN, each on
its listed misses only, and under the release bars (``signoff run --release``) both end SIGNOFF FAIL,
since nothing may be open there.

Steps and times
---------------

=========================================== ============== ================================================
command, in the checkout                    time (UTC)     what ran
=========================================== ============== ================================================
``make finish`` and ``make eco-synth``,     15:57 to 18:31 the base flow from synthesis to GDS (detailed
side by side                                               routing 2 h 1 min on 14 threads) and the
                                                           revision's synthesis (2 min). Both are
                                                           prerequisites of ``make signoff``, started
                                                           first so that the revision's synthesis used
                                                           the cores that the base flow left free
``make signoff SIGNOFF_FLAGS=--record``     18:31 to 20:53 the base stages kept (keys unchanged); the ECO
                                                           on the base database (its router stopped once
                                                           on DRT-1231 and its retry routed in 1 h 15 min),
                                                           setup swaps, finish and GDS by 20:13; then the
                                                           two whole sign-off runs side by side (ended
                                                           20:45 and 20:48) and our own checks
``make release-check``                      20:53 to 21:27 ``signoff run --release`` on both layouts
=========================================== ============== ================================================

The whole chain took 4 h 56 min to the two verdicts. The selected log lines are in
``runs/release_1_0_report.txt``.

The rebuilt layouts are those of the earlier records: ``6_final.odb`` and ``6_final.v`` of both revisions
are byte for byte those of the final base (``runs/final_signoff.rst``) and of the revision's second run
(``runs/eco_signoff.rst``), and their ``6_final.gds`` files differ from those only in the date fields of
the library and structure headers (compared with the dates set to zero). The recorded figures in
``runs/signoff.csv`` came out unchanged.

Verdicts
--------

The tables below are written by ``scripts/release_record.py`` from the four runs' ``report.json`` files:

.. code-block:: text

   scripts/release_record.py --run base=build/signoff/colusa_bpd \
       --run "change order=build/signoff/colusa_bpd_eco" \
       --run "base --release=build/signoff/release_colusa_bpd" \
       --run "change order --release=build/signoff/release_colusa_bpd_eco"

.. code-block:: text

   ====================== ============== ========= ============ =============================== ==================================================
   run                    configuration  --release verdict      checks                          items not passed
   ====================== ============== ========= ============ =============================== ==================================================
   base                   colusa_bpd     no        SIGNOFF OPEN 7 n/a, 1 open, 26 pass          goals:die_area_um2 (fail)
   change order           colusa_bpd_eco no        SIGNOFF OPEN 6 n/a, 2 open, 26 pass          equiv:registers (error); goals:die_area_um2 (fail)
   base --release         colusa_bpd     yes       SIGNOFF FAIL 1 fail, 6 n/a, 27 pass          goals:die_area_um2 (fail)
   change order --release colusa_bpd_eco yes       SIGNOFF FAIL 1 error, 1 fail, 5 n/a, 27 pass equiv:registers (error); goals:die_area_um2 (fail)
   ====================== ============== ========= ============ =============================== ==================================================

   =========== ==== ============ ============== ======================
   check       base change order base --release change order --release
   =========== ==== ============ ============== ======================
   lock        n/a  n/a          n/a            n/a
   design      pass pass         pass           pass
   bench       pass pass         pass           pass
   coverage    pass pass         pass           pass
   mutants     pass pass         pass           pass
   gatesim     pass pass         pass           pass
   size        pass pass         pass           pass
   equiv       pass open         pass           error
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
   synthesized cells           63,511  63,799       63,511         63,799
   placed instances            66,952  67,187       66,952         67,187
   registers                   13,793  13,796       13,793         13,796
   die area (um2)              41,024  41,024       41,024         41,024
   utilization (%)             49.6    49.7         49.6           49.7
   wire length (um)            495,398 497,982      495,398        497,982
   router violations           0       0            0              0
   DRC violations              0       0            0              0
   setup slack, func, SS (ns)  +0.0509 +0.0323      +0.0509        +0.0323
   setup slack, func, TT (ns)  +0.2280 +0.2281      +0.2280        +0.2281
   setup slack, func, FF (ns)  +0.3155 +0.3163      +0.3155        +0.3163
   hold slack, func, SS (ns)   +0.0126 +0.0125      +0.0126        +0.0125
   hold slack, func, TT (ns)   +0.0122 +0.0122      +0.0122        +0.0122
   hold slack, func, FF (ns)   +0.0067 +0.0068      +0.0067        +0.0068
   setup slack, shift, SS (ns) +4.9670 +4.9669      +4.9670        +4.9669
   hold slack, shift, FF (ns)  +0.0067 +0.0068      +0.0067        +0.0068
   power on the workload (mW)  156.4   156.4        156.4          156.4
   leakage (mW)                2.95    2.95         2.95           2.95
   static IR drop (%)          1.07    1.07         1.07           1.07
   line coverage (%)           99.2    99.2         99.2           99.2
   mutants killed (%)          93.3    93.3         93.3           93.3
   =========================== ======= ============ ============== ======================

Hand-off views
--------------

After the release bars, ``make handoff`` in the same checkout (21:39 to 21:42, no flow stage redone) wrote
both revisions' views into ``build/flow/handoff/base`` and ``build/flow/handoff/eco``. Each file equals the
one written earlier from the working build, byte for byte: database, netlist, LEF, the slow and fast
Liberty models, the three SDC files and the pin order. The two SPEF files differ only in their ``*DATE``
line, and the GDS files are the flow's, compared above with their dates set to zero.

What the runs say
-----------------

- Base, whole run: SIGNOFF OPEN, 26 checks pass; ``goals`` is open on the die-area goal alone
  (``colusa_bpd:goals:die_area_um2``, 41,024 um2 against 36,900 um2). Setup +50.9 ps at SS and hold
  +6.65 ps at FF in both modes, as in ``runs/final_signoff.rst``.
- Change order, whole run: SIGNOFF OPEN, 26 checks pass, ``frozen`` among them (no change outside the
  listed exceptions); open are ``goals`` on the same die area (``colusa_bpd_eco:goals:die_area_um2``) and
  ``equiv`` on the 32 ``u_repair.solution`` next states that the command leaves undecided (914 s;
  ``colusa_bpd_eco:equiv:registers``, a ``tool:`` row). This run was the row's retry under signoff 1.6d,
  with the same result; ``doc/eco.rst`` gives why a longer time-out would not decide it.
- Under the release bars: base SIGNOFF FAIL, 27 passed, failed ``goals`` (the die area); change order
  SIGNOFF FAIL, 27 passed, failed ``equiv`` and ``goals`` (the same two items). ``record`` passes in both,
  comparing the figures with ``runs/signoff.csv``. Every other check gave the result of the whole runs.
- ``lock`` is not applicable in either run: the checkout has no locked copy beside it, so the command
  compared nothing. In the project's working folder, whose ``signoff/`` files and locked limits are those of
  commit 22da0bb, ``signoff run ... --only lock`` passes for both configurations (2 of 2 items for the base, 1 of 1
  for the revision). ``record`` is not applicable with ``--record``, which writes the figures.

Our own checks in the same run: ``check-layout`` 6 items pass and utilization is open (listed);
``make checks``: xcheck, slvt_share (6.7%), sram_count (22), pin_access (0) and clock_report (59.3 ps)
pass, and the utilization check fails on the listed starting utilization of 44.9%; ``check-scan`` passes
through 16 chains of the base (13,689 flops); ``eco-count`` passes at 245 of 400 (240 added, 0 moved, 5
removed, fill not counted), ``eco-prove`` passes (``RESULT eco_equivalence: PASS``), and ``eco-scan``
passes through 16 chains of the revision (13,692 flops).

``make signoff`` ended with make's exit status 2, for two failures: the utilization check above, a listed
miss, and ``make eco-lock``, whose run judges only the lock check and so fails where that check has
nothing to compare (SIGNOFF FAIL, "a run that judges nothing fails"). Both are listed; neither is a
check that the rebuilt layouts failed.

``make release-check`` ended with make's exit status 2, since both runs failed under the bars.

Found in this run, and left as they are in commit 22da0bb:

- ``make eco-lock`` fails in any checkout that has no locked copy beside it, as above.
- ``make -O`` does not group the output of recipe lines that call make again, so the two sign-off runs'
  lines interleave in the log of ``make signoff``; each run's ``report.json`` is whole.


Figures as the README gave them
-------------------------------

The README gave release 1.0's targets and results in the section below until it was cut down to the
current release's figures. The section is kept here as it stood, with the table in reStructuredText. Paths
are from the repository's root.

Targets and results of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from release 1.0's rebuild (commit 22da0bb, ``runs/release_1_0.rst``), whose whole ``signoff run``
gave the same figures as the run on the working build (``runs/final_signoff.rst``, ``runs/final_signoff_report.txt``),
except where the table names another run. ``runs/signoff.csv`` now holds both revisions' figures from release 1.1's rebuild.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - where
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
     - setup +50.9 ps, extracted, both modes
     - ``signoff run`` (slack)
   * - hold at FF
     - no violation; 6 ps kept for flat timing in the controller
     - +6.65 ps, extracted, both modes (``ring_in_data[12]`` to ``u_ring.in_data[12]``)
     - ``signoff run`` (slack, goals)
   * - min-sum iteration, full graph
     - at most 640 cycles
     - 592 on the workload graph; legal graphs that compile above 640 are a listed limitation
     - bench ``+test=workload``, ``model/selftest.py``
   * - peeling, per popped check
     - at most 8 cycles
     - 8
     - bench ``+test=workload``
   * - size
     - about 50,000 cells (estimate), ceiling 100,000
     - 63,511 synthesized, 66,952 in the final database, LANES = 8
     - ``runs/unit_cells.rst``
   * - SRAM macros
     - 22
     - 22, upright, pins facing as planned
     - ``scripts/sram_count.py``, ``scripts/check_floorplan.py``
   * - outline
     - 1.4:1, long side north
     - 239.652 x 171.180 um, 1.400
     - ``scripts/check_floorplan.py``
   * - die area (goal at RTL freeze)
     - at most 36,900 um2
     - **41,024 um2, open**: the upright check-list RAM sets the core height
     - ``signoff run`` (goals)
   * - starting utilization
     - 50%
     - **44.9%, open**, same cause (49.2% in the final database, not judged)
     - ``scripts/check_floorplan.py``
   * - signal layers
     - M1 to M7, nothing on M8/M9
     - M2 to M7
     - ``signoff run`` (routing)
   * - SLVT share
     - at most 32% of cells
     - 6.7%
     - ``scripts/slvt_share.py``
   * - scan
     - 16 chains, none mixing domains
     - 15 core chains of 868 or 869 flops, one ring chain of 664, ordered by clock leaf; shift simulation
       passes on the final netlist
     - ``scripts/scan_shift.py``
   * - four-state reset
     - no control output unknown after reset
     - none unknown
     - ``scripts/xcheck.py``
   * - clock skew
     - (no limit of its own)
     - 59.3 ps over registers and SRAM clock pins, placement parasitics
     - ``scripts/clock_report.py``
   * - clock slew
     - at most 60 ps
     - 36.2 ps (typical corner)
     - ``signoff run`` (clocks)
   * - power
     - (reported)
     - 156.4 mW on the workload at the typical corner. It includes both the specification's memory
       estimates (52.0 mW) and the internal power of the kit's placeholder memory views (86.3 mW, almost
       all on their clock pins), so it and the figures that rest on it, such as the IR drop, are estimates
     - ``signoff run`` (power)
   * - static IR drop
     - at most 2% per rail
     - 1.07% (7.5 mV), measured with ideal supplies at the M7 pins
     - ``signoff run`` (ir)
   * - pin access at macros and boundary
     - no violation
     - none
     - ``scripts/pin_access.py``
   * - routing
     - no violation
     - router: 0 markers; sign-off: no rule violation, short or open
     - ``signoff run`` (routing)
   * - DRC
     - no violation
     - no judged marker in the 87 of the die's 432 windows that the command's default draw judged on the
       final GDS. The other 345 were not judged on it. The ``--seed`` draws judged 161 of them, with no
       judged marker, but on full pass 7's GDS, a different GDS, so they do not count for this one
     - ``signoff run`` (drc)
   * - LVS
     - no violation
     - no short or open traced in the GDS
     - ``signoff run`` (lvs)
   * - bench
     - every run passes
     - 12 of 12 on RTL, and on the synthesized and final netlists from four starts each
     - ``signoff run`` (bench, gatesim)
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 93% (28 of 30), 80% (16 of 20)
     - ``signoff run`` (mutants), ``tb/README.rst``
   * - coverage
     - 90% of lines and branches
     - 99.2% lines, 97.3% branches
     - ``signoff run`` (coverage)
