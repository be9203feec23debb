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
