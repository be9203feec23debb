Release 1.4: the electrical stage on release 1.3's routed base
==============================================================

Release 1.4 is commit 6b1ce0a: release 1.3's design, with a stage after the hold stage that judges slew,
capacitance and fanout on the routed layout with sign-off's extraction and splits the load of every net near
its limit (``flow/electrical_eco.tcl``, ``flow/electrical_check.tcl``; ``doc/plan.rst``, Clock tree). The RTL,
constraints and every flow input up to the hold stage are release 1.3's.

The build continued release 1.3's (commit 6fcb7db, built from a clean checkout with an empty build folder):
a copy of its build folder, in a clone of 6b1ce0a at the path where release 1.3 had been built, so that every
stage from synthesis to the hold stage kept its key and its result, and the flow ran from the new stage on.
The thread counts are those that the Makefile pins (8 for the flow, 14 for the router). The commits after
6b1ce0a add a test, documents, records and the pending list, and change no stage's key.

**Neither revision is signed off.** Both whole ``signoff run`` configurations, run in a clean checkout of
commit e68b755, end SIGNOFF OPEN: 27 checks pass in each, and ``goals`` is open on the listed die area alone.
``electrical`` passes in both revisions (worst slew 0.2929 ns at SS and 0.2853 ns at FF in the base, against
0.32 ns), and so does ``clocks`` (43.4 ps of clock slew at TT at most). Both revisions draw 83.4 mW on the
workload at TT (base 83.43 mW, change order 83.44 mW). The release bars and the DRC ``--seed`` draws were not
run.

The electrical stage
--------------------

In release 1.3 both whole runs failed ``electrical`` at FF: 18 input pins of ``net7153`` (lane 5's FIFO read
pointer bit 1, behind one ``BUFx10`` with 108 mux and select pins) read up to 0.3225 ns of slew against the
0.32 ns Liberty limit (``runs/release_1_3.rst``). The flow repairs slew and capacitance after placement and
after global routing, 20% under the limits with estimated parasitics, and judged neither again after routing
and the hold stage. Two trials on release 1.3's final base, with the SPEF that sign-off had extracted, read
the net at 0.3225 ns (FF), 0.3153 ns (SS) and 0.3102 ns (TT), as sign-off did, and found the cause in the
wire: the driver's own output slew is 127 ps at SS against 315 ps at the far pins, with 54 to 75 fF of pin
and 14.5 fF of wire capacitance. With the driver moved to SLVT the worst pin still read 0.3195 ns at FF.

The new stage reads the hold stage's database, extracts it in a session of its own with the platform's rules
(as sign-off does; the SPEF of the hold stage's extraction and sign-off's agree on this net's 14.48 fF), and
reads the one SPEF at SS, TT and FF. It found 85 pins above 95% of a limit, all on ``net7153``, and split it:

.. code-block:: text

   Electrical ECO: 85 pins on 1 nets above 95.0% of a limit
   Electrical ECO: net7153 split: 54 of 108 loads to electrical_buf_0 (BUFx10_ASAP7_75t_L) at (181.58, 37.41) um, for _081336_/A1  slew  fast  322.55 of 320.00 (100.8%)
   Electrical ECO: 24 cells within 1 um of the new buffers
   Electrical ECO: 48 nets routed again

The router needed one attempt and converged to 0 markers in four iterations (146, 36, 19, 0) in 1 h 20 min
on 14 threads (peak 33.9 GB). The check then extracted the result in a session of its own:

.. code-block:: text

   Electrical check: worst of its kind at its corner: u_ring.stat[58]$_SDFF_PN0_/D   slew         slow  292.93 of 320.00 ( 91.5%)
   Electrical check: worst of its kind at its corner: _068962_/A2                    slew         fast  285.32 of 320.00 ( 89.2%)
   Electrical check: worst of its kind at its corner: _068962_/A2                    slew         typ   275.22 of 320.00 ( 86.0%)
   Electrical check: worst of its kind at its corner: _083360_/Y                     capacitance  fast   13.98 of  23.04 ( 60.7%)
   Electrical check: 0 pins within 5.0% of a limit, 0 over a limit, at corners slow typ fast
   CHECK PASS electrical: no pin over its slew, capacitance or fanout limit at corners slow typ fast, 0 within 5.0%

With the flow's own constraints it read setup +35.35 ps and hold +8.03 ps (the hold stage's figures were
+35.37 and +8.03 ps). ``tests/checks/electrical`` (in ``make checks-selftest``) holds the check to a bad
input: on this build the stage's database passes, and the hold stage's database, from
before the split, fails with the 18 pins that sign-off had failed in release 1.3:

.. code-block:: text

   electrical_as_built: passed as it must: CHECK PASS electrical: no pin over its slew, capacitance or fanout limit at corners slow typ fast, 0 within 5.0%
   electrical_before_split: failed as it must: CHECK FAIL electrical: 18 pins over a limit, worst _081336_/A1  slew  fast  322.55 of 320.00 (100.8%)

The check's ``PROBE_WEAKEN`` path, which makes a buffer that drives the worst pin weaker, is not used: on this
layout the worst pin's driver is no buffer, and the probe stops there (FLW-1104).

Steps and times
---------------

=========================================== ============== ================================================
command, in the checkout                    time (UTC)     what ran
=========================================== ============== ================================================
``make electrical`` (at 6b1ce0a)            06:02 to 07:32 synthesis to the hold stage kept their keys; the
                                                           electrical stage: extraction, the split of
                                                           ``net7153``, its router (one attempt, 1 h 20 min
                                                           on 14 threads, 0 markers after four iterations:
                                                           146, 36, 19, 0; peak 33.9 GB), and the check
                                                           in a session of its own
``make finish``                             07:32 to 07:39 the finish steps and GDS
``make eco``                                07:39 to 09:22 the metal-only edit, its router (one attempt,
                                                           1 h 26 min on 14 threads, 0 markers after five
                                                           iterations: 3,130, 174, 102, 2, 0; peak
                                                           34.2 GB), the electrical check of the revision,
                                                           report and GDS
``make handoff-base``,                      07:39 to 07:46 beside the revision's router: the base's hand-off
``make layout-image``,                                     views, the layout picture, and the check's test
``tests/checks/electrical``                                (its first version, which weakened a buffer,
                                                           stopped on this layout; the test above is the
                                                           second, run at 07:52)
``make signoff-base`` and                   09:22 to 10:09 both whole runs side by side, in a clean
``make signoff-eco`` (7 threads each,                      checkout of e68b755; every stage kept its key
``--record``), then ``make handoff-eco``
=========================================== ============== ================================================

The continuous-integration script (``.ci/run``) passed on a clean clone of commit f85b6ee with an empty home
folder, niced beside the electrical stage's router, in 45.8 minutes, and again on commit 406d9df, which holds
this record, in 29.4 minutes on an otherwise idle machine.

Verdicts
--------

The tables below are written by ``scripts/release_record.py`` from the two runs' ``report.json`` files:

.. code-block:: text

   scripts/release_record.py --run base=build/signoff/colusa_bpd \
       --run "change order=build/signoff/colusa_bpd_eco"

.. code-block:: text

   ============ ============== ========= ============ ====================== =========================
   run          configuration  --release verdict      checks                 items not passed
   ============ ============== ========= ============ ====================== =========================
   base         colusa_bpd     no        SIGNOFF OPEN 6 n/a, 1 open, 27 pass goals:die_area_um2 (fail)
   change order colusa_bpd_eco no        SIGNOFF OPEN 6 n/a, 1 open, 27 pass goals:die_area_um2 (fail)
   ============ ============== ========= ============ ====================== =========================

   =========== ==== ============
   check       base change order
   =========== ==== ============
   lock        pass n/a
   design      pass pass
   bench       pass pass
   coverage    pass pass
   mutants     pass pass
   gatesim     pass pass
   size        pass pass
   equiv       pass pass
   rtl         pass pass
   structure   pass pass
   crossings   pass pass
   frozen      n/a  pass
   placement   pass pass
   macros      pass pass
   grid        pass pass
   routing     pass pass
   antenna     n/a  n/a
   power       pass pass
   ir          pass pass
   drc         pass pass
   lvs         pass pass
   corners     pass pass
   parasitics  pass pass
   slack       pass pass
   clocks      pass pass
   electrical  pass pass
   sdc         pass pass
   constrained pass pass
   exceptions  pass pass
   rebuilt     n/a  n/a
   levels      n/a  n/a
   goals       open open
   faults      n/a  n/a
   record      n/a  n/a
   =========== ==== ============

   =========================== ======= ============
   figure                      base    change order
   =========================== ======= ============
   synthesized cells           64,155  64,373
   placed instances            68,141  68,141
   registers                   13,794  13,797
   die area (um2)              41,024  41,024
   utilization (%)             49.9    49.9
   wire length (um)            506,424 508,264
   router violations           0       0
   DRC violations              0       0
   setup slack, func, SS (ns)  +0.0546 +0.0543
   setup slack, func, TT (ns)  +0.2201 +0.2197
   setup slack, func, FF (ns)  +0.3100 +0.3096
   hold slack, func, SS (ns)   +0.0188 +0.0188
   hold slack, func, TT (ns)   +0.0152 +0.0152
   hold slack, func, FF (ns)   +0.0080 +0.0080
   setup slack, shift, SS (ns) +4.9546 +4.9543
   hold slack, shift, FF (ns)  +0.0080 +0.0080
   power on the workload (mW)  83.4    83.4
   leakage (mW)                2.97    2.97
   static IR drop (%)          0.51    0.51
   line coverage (%)           99.4    99.4
   mutants killed (%)          93.3    93.3
   =========================== ======= ============

Slew and capacitance
--------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 517 s        (base)
   PASS  electrical   13 of 13 items passed, 358 s        (change order)

Sign-off's worst pins equal the electrical stage's own figures: in the base, slew 0.2929 ns at SS
(``u_ring.stat[58]``'s D pin), 0.2752 ns at TT and 0.2853 ns at FF (``_068962_/A2``), against 0.32 ns, and
capacitance 13.98 fF against 23.04 fF (``_083360_/Y``, FF). In the change order the worst slew is 0.2920 ns
at SS (``scan_port_buffer_scan_out_7_/A``) and 0.2855 ns at FF. Sign-off notes that neither Liberty nor the
SDC limits fanout.

What the runs say
-----------------

- Base, whole run: SIGNOFF OPEN, 27 checks pass, ``lock``, ``electrical``, ``clocks``, ``equiv`` (6 of 6),
  ``rtl`` (7 of 7), ``routing``, ``drc`` and ``lvs`` among them; ``goals`` is open on the listed die area.
  Setup +54.6 ps at SS, hold +8.03 ps at FF, +18.8 ps at SS and +15.2 ps at TT, in both modes; IR 0.51%; power
  83.43 mW; clock slew 43.4 ps. ``record`` is not applicable with ``--record``, which wrote the base's figures
  into ``runs/signoff.csv``.
- Change order, whole run: SIGNOFF OPEN, 27 checks pass, ``frozen`` (7 of 7 items with ``base_layers``, no
  exception), ``electrical``, ``clocks``, ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``crossings`` and ``routing``
  among them; ``goals`` is open on the same listed die area. Setup +54.3 ps at SS with no swap, hold +8.00 ps
  at FF; power 83.44 mW. Its figures replaced the revision's rows in ``runs/signoff.csv``.
- DRC: on each final GDS the command's default draw judged 87 of the die's 432 windows, with no judged
  marker, and the other 345 windows were not judged.

Our own checks in the same runs: ``check-layout`` passes its six items and lists utilization as open;
``make checks``: xcheck (no unknown control output), slvt_share (10.0%), sram_count (22), pin_access (0) and
clock_report (75.0 ps) pass, and the utilization check fails on the listed starting utilization of 45.1%;
``check-scan`` passes through the base's 16 chains (13,738 flops, 1,760 shift cycles); ``spare-pool`` passes
(822 free spares); ``eco-count`` passes with nothing added, moved, removed or resized, fill included (146
spares used, 602 pins on 307 nets rewired); ``eco-scan`` passes through the revision's 16 chains; and the miter
proof (``make eco-prove``) passes (28,546 outputs and 14,065 inputs compared). ``make signoff-base`` ended with
make's exit status 2, on the listed utilization miss; ``make signoff-eco`` with 0. ``scripts/gds_diff.py`` on
the two final GDS files finds via references ``VIA_VIA12`` to ``VIA_VIA67`` and top-level shapes on layers
20/0 to 70/0 (M2 to M7) only.

==================================== ================= ================= =================
figure                               release 1.3 base  release 1.4 base  release 1.4 change
                                                                         order
==================================== ================= ================= =================
synthesized cells                    64,155            64,155            64,373
placed instances                     68,140            68,141            68,141
setup at SS                          +55.1 ps          +54.6 ps          +54.3 ps
hold at FF                           +8.03 ps          +8.03 ps          +8.00 ps
power on the workload, TT            83.43 mW          83.43 mW          83.44 mW
clock slew at TT                     43.4 ps           43.4 ps           43.4 ps
worst slew at FF, any pin            0.3225 ns         0.2853 ns         0.2855 ns
worst slew at SS, any pin            0.3153 ns         0.2929 ns         0.2920 ns
SLVT share of cells                  10.0%             10.0%             not measured
starting utilization                 45.1%             45.1%             not measured
==================================== ================= ================= =================

What was not run
----------------

- The release bars (``make release-check``) and the six DRC ``--seed`` draws (``make drc-draws``), for time.
- A build of release 1.4 from an empty build folder: every stage up to the hold stage is release 1.3's, with
  the same keys.
- The all-layer fallback, which is built only if the metal-only revision misses a target that the edit
  causes.
- The power split by unit, made for release 1.1 only.

