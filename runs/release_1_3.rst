Release 1.3: rebuild of commit 6fcb7db
======================================

Release 1.3 is commit 6fcb7db: release 1.2's design (the base with its pool of 968 spare cells, the change
order as a metal-only revision wired from those spares), with a step in the clock tree stage that keeps every
sink within 25 um of its leaf buffer (``flow/clock_leaves.tcl``). The RTL, constraints and every flow input
before the clock tree are those of release 1.2.

Both revisions were built in a fresh clone with an empty build folder (a link to a new, empty folder under
/var/cache), on the thread counts that the Makefile pins (8 for the flow, 14 for detailed routing), with the
locked limits and bench beside the checkout. The clone was made at commit ef26f5c, and ``make place`` ran
there; the clone was then brought to 6fcb7db, whose synthesis, floorplan and placement inputs are the same
files with the same content, so those three stages kept their keys and results, and the flow ran from the
clock tree on. The commits after 6fcb7db add a test, documents and records, and change no stage's key.

**Neither revision is signed off.** Both whole ``signoff run`` configurations, run at commit 94a5373, end
SIGNOFF OPEN: 26 checks pass in each, and two are open on listed misses. Every clock pin of both revisions is
within the 60 ps clock-slew limit at TT (43.4 ps at most), so ``clocks`` passes in both. ``electrical`` is open
on one net of the base whose slew at FF is 2.5 ps over its limit at 18 pins (below), and ``goals`` on the die
area. Both revisions draw 83.4 mW on the workload at TT (base 83.43 mW, change order 83.44 mW). The release
bars and the DRC ``--seed`` draws were not run.

The clock tree step
-------------------

In release 1.2 both whole runs failed ``clocks`` on one pin: the tree builder had hung
``u_array.g_bank[6].u_bank.rd_slot_q[1]`` on ``clknet_leaf_37_clk_regs``, whose ``BUFx12`` and 19 other sinks
stood together 30.6 um from it, and the routed leg gave that pin 74.9 ps of slew at TT (75.3 ps in the change
order), against a limit of 60 ps (``runs/release_1_2.rst``). The tree builder's clusters may span 50 um, and
nothing bounded how far a sink lay from the buffer that drives it.

``flow/clock_leaves.tcl`` now runs first in ``flow/cts_post.tcl``, before the memory clock gates join the
tree, before the scan chains are stitched again by leaf and before timing repair. A sink whose clock pin lies
more than 25 um (half the cluster diameter) from its leaf buffer moves to the nearest leaf of the same tree
and depth within 25 um that has fewer than 22 sinks. A far sink with no such leaf gets a new leaf buffer of
the same type beside it, on the leaf buffer's input net, which nearby far sinks of the same leaf share. A
leaf buffer that drives no other buffer and lies beyond 25 um of all its sinks moves to their middle. The
stage stops if any sink is left more than 27 um from its leaf buffer. On this build:

.. code-block:: text

   Clock leaves: 83 sinks beyond 25.0 um of their leaf buffer moved, 24 new leaf buffers, 1 leaf buffers moved; farthest sink before 44.3 um
   Clock leaves: farthest sink after the move 25.0 um from its leaf buffer (u_ctrl.u_config.cl_wr_data\[23\]$_DFF_P_ on clknet_leaf_116_clk_regs)

The placement was release 1.2's, so the far sinks were the same ones, the flop above among them. After the
tree stage's repair the flow's own figures were setup +34.5 ps and hold +8.0 ps with placement parasitics
(release 1.2: +35.9 and +8.9). ``tests/checks/clock_leaves`` (in ``make checks-selftest``) holds the bound to
a bad input: on this build's tree database it passes as built (25.0 um), fails once one register is hung on
the farthest leaf of its tree (330.0 um), and passes again after ``mend_far_clock_sinks`` (25.0 um).
Release 1.2's final database, built without the step, fails it at 44.3 um.

Steps and times
---------------

=========================================== ============== ================================================
command, in the checkout                    time (UTC)     what ran
=========================================== ============== ================================================
``make place`` (at ef26f5c)                 22:12 to 22:26 synthesis, floorplan and placement
``make finish`` (at 6fcb7db)                22:28 to 01:16 clock tree (5 min 17 s, with the leaf step
                                                           above), global routing (9 min 19 s, no
                                                           overflow), detailed routing (2 h 23 min on 14
                                                           threads, 0 markers after seven iterations:
                                                           26,777, 3,190, 1,939, 55, 6, 6, 0; peak
                                                           31.7 GB), hold stage (27 cells swapped for 340
                                                           endpoints; setup +35.37 ps and hold +8.03 ps
                                                           with its own extraction; spare guards at 738.6
                                                           and 5,041.6 ps against 65 ps), finish and GDS
``make eco``                                01:16 to 03:08 the metal-only edit, its router (one attempt,
                                                           1 h 32 min on 14 threads, 0 markers after five
                                                           iterations: 3,170, 182, 104, 5, 0; peak
                                                           34.7 GB), report and GDS
``make signoff-base`` (1 thread,            01:16 to 01:49 beside the revision's router; stopped after 8
``--record``)                                              checks had passed, with 8 GB of memory left
                                                           beside the router's 32.6 GB, so that no check
                                                           would be killed for memory
``make handoff-base`` and                   01:49 to 01:53 the base's hand-off views and layout picture,
``make layout-image``                                      beside the router
``make signoff-base`` and                   03:08 to 03:43 both whole runs side by side once the router
``make signoff-eco`` (7 threads each,                      had ended; stopped after ``clocks`` and
``--record``)                                              ``electrical`` had failed in both (below), with
                                                           ``drc``, ``mutants`` and the revision's
                                                           ``gatesim`` still running
``make signoff-base`` and                   03:43 to 04:36 both whole runs again at commit 94a5373, whose
``make signoff-eco`` (7 threads each,                      ``signoff/pending`` differs (below); every stage
``--record``), ``make handoff-eco``                        kept its key; then the revision's hand-off views
=========================================== ============== ================================================

The first pair of whole runs passed every clock pin in both revisions, and the ``clocks`` check then failed
on the four clock-slew rows that ``signoff/pending`` still held, since a row under which nothing fails must
be removed:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 841 s
           fail pending/slew/func/TT: nothing fails under the pending row colusa_bpd:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row colusa_bpd:clocks:slew/shift/TT: remove the row

The same runs failed ``electrical`` on a net that release 1.2 had kept within its limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 236 s
           fail slew/func/FF: 18 pins over; worst _081336_/A1 0.3225 ns (at most 0.32), _080775_/A1 0.3225 ns (at most 0.32)
           fail slew/shift/FF: 18 pins over; worst _081336_/A1 0.3225 ns (at most 0.32), _080775_/A1 0.3225 ns (at most 0.32)

All 18 pins are on ``net7153``: lane 5's FIFO read pointer bit 1 (``u_array.g_lane[5].u_lane.read_pointer[1]``)
behind one ``BUFx10`` (``place7154``, added by the placement stage's repair) at (182.7, 47.9) um, driving 108
mux and select pins within x 175.1 to 187.0 um and y 33.1 to 49.0 um. Its worst pin reads 0.3225 ns at FF,
0.3153 ns at SS and 0.3102 ns at TT, against the Liberty limit of 0.32 ns; in release 1.2 the worst pin of the
design at FF read 0.2962 ns. The placement was the same as release 1.2's, so the tree step's moves and the
repairs after it changed this net's routing or its neighbours'. Commit 94a5373 removed the four clock rows
from ``signoff/pending`` and listed the slew rows of both revisions, with that cause; its fix, splitting the
load in the base and making the change order again, needs another router run of each revision and was not
made here. The runs were stopped and run again whole at that commit.


Verdicts
--------

The tables below are written by ``scripts/release_record.py`` from the two runs' ``report.json`` files:

.. code-block:: text

   scripts/release_record.py --run base=build/signoff/colusa_bpd \
       --run "change order=build/signoff/colusa_bpd_eco"

.. code-block:: text

   ============ ============== ========= ============ ====================== ==========================================================================================
   run          configuration  --release verdict      checks                 items not passed
   ============ ============== ========= ============ ====================== ==========================================================================================
   base         colusa_bpd     no        SIGNOFF OPEN 6 n/a, 2 open, 26 pass electrical:slew/func/FF (fail); electrical:slew/shift/FF (fail); goals:die_area_um2 (fail)
   change order colusa_bpd_eco no        SIGNOFF OPEN 6 n/a, 2 open, 26 pass electrical:slew/func/FF (fail); electrical:slew/shift/FF (fail); goals:die_area_um2 (fail)
   ============ ============== ========= ============ ====================== ==========================================================================================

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
   electrical  open open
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
   placed instances            68,140  68,140
   registers                   13,794  13,797
   die area (um2)              41,024  41,024
   utilization (%)             49.9    49.9
   wire length (um)            506,418 508,271
   router violations           0       0
   DRC violations              0       0
   setup slack, func, SS (ns)  +0.0551 +0.0543
   setup slack, func, TT (ns)  +0.2204 +0.2198
   setup slack, func, FF (ns)  +0.3100 +0.3099
   hold slack, func, SS (ns)   +0.0187 +0.0187
   hold slack, func, TT (ns)   +0.0152 +0.0152
   hold slack, func, FF (ns)   +0.0080 +0.0080
   setup slack, shift, SS (ns) +4.9551 +4.9543
   hold slack, shift, FF (ns)  +0.0080 +0.0080
   power on the workload (mW)  83.4    83.4
   leakage (mW)                2.97    2.97
   static IR drop (%)          0.51    0.51
   line coverage (%)           99.4    99.4
   mutants killed (%)          93.3    93.3
   =========================== ======= ============

Clock slew
----------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 716 s        (base)
   PASS  clocks       16 of 16 items passed, 776 s        (change order)

The sign-off figure ``clock_slew_ps`` is 43.42 ps in the base and 43.42 ps in the change order, against 74.9
and 75.3 ps in release 1.2. ``u_array.g_bank[6].u_bank.rd_slot_q[1]`` now hangs on a leaf whose buffer is
within 25 um. An own reading of the base's TT parasitics that sign-off extracted (the ``slew_max`` property of every
``CLK`` pin, registers and clock gates, in an openroad session of its own) found the worst pin,
``u_array.g_lane[4].u_lane.fifo[286]``, at 43.4 ps, on a leaf 7.8 um from its buffer. Clock skew over registers
and SRAM clock pins (``make checks``, ``clock_report``) is 75.0 ps (79.0 ps in release 1.2), and sign-off's
``clock_skew_ns`` is 81.8 ps in the base.

Hand-off views
--------------

``make handoff-base`` (01:49 to 01:53) and ``make handoff-eco`` (04:34 to 04:36) wrote both revisions' views into
``build/flow/handoff/base`` and ``build/flow/handoff/eco``: GDS, routed database, netlist, SPEF, LEF, the slow
and fast Liberty models (each written in a session with only its own corner loaded), the three SDC files and
the pin order.

What the runs say
-----------------

- Base, whole run: SIGNOFF OPEN, 26 checks pass, ``lock``, ``clocks``, ``equiv`` (6 of 6), ``rtl`` (7 of 7),
  ``routing``, ``drc`` and ``lvs`` among them; ``electrical`` is open on the listed slew at FF and ``goals`` on
  the listed die area. Setup +55.1 ps at SS, hold +8.03 ps at FF, +18.7 ps at SS and +15.3 ps at TT, in both
  modes; IR 0.51%; power 83.43 mW. ``record`` is not applicable with ``--record``, which wrote the base's
  figures into ``runs/signoff.csv``.
- Change order, whole run: SIGNOFF OPEN, 26 checks pass, ``frozen`` (7 of 7 items with ``base_layers``, no
  exception), ``clocks``, ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``crossings`` and ``routing`` among them;
  ``electrical`` and ``goals`` are open on the same listed misses. Setup +54.3 ps at SS with no swap, hold
  +7.99 ps at FF; power 83.44 mW. Its figures replaced the revision's rows in ``runs/signoff.csv``.
- DRC: on each final GDS the command's default draw judged 87 of the die's 432 windows, with no judged
  marker, and the other 345 windows were not judged.

Our own checks in the same runs: ``check-layout`` passes its six items and lists utilization as open;
``make checks``: xcheck (no unknown control output), slvt_share (10.0%), sram_count (22), pin_access (0) and
clock_report (75.0 ps) pass, and the utilization check fails on the listed starting utilization of 45.1%;
``check-scan`` passes through the base's 16 chains (13,738 flops, 1,760 shift cycles); ``spare-pool`` passes
(822 free spares); ``eco-count`` passes with nothing added, moved, removed or resized, fill included (146
spares used, 602 pins on 307 nets rewired); ``eco-scan`` passes through the revision's 16 chains; and the miter
proof (``make eco-prove``) passes (28,546 outputs and 14,065 inputs compared). ``make signoff-base`` ended with make's exit status 2, on the listed
utilization miss; ``make signoff-eco`` with 0, the listed misses being open.

==================================== ================= ================= =================
figure                               release 1.2 base  release 1.3 base  release 1.3 change
                                                                         order
==================================== ================= ================= =================
synthesized cells                    64,155            64,155            64,373
placed instances                     68,169            68,140            68,140
setup at SS                          +38.7 ps          +55.1 ps          +54.3 ps
hold at FF                           +8.14 ps          +8.03 ps          +7.99 ps
power on the workload, TT            83.37 mW          83.43 mW          83.44 mW
clock slew at TT                     74.9 ps           43.4 ps           43.4 ps
worst slew at FF, any pin            0.296 ns          0.3225 ns         0.3225 ns
SLVT share of cells                  10.0%             10.0%             not measured
starting utilization                 45.1%             45.1%             not measured
==================================== ================= ================= =================

What was not run
----------------

- The release bars (``make release-check``) and the six DRC ``--seed`` draws (``make drc-draws``), for time.
- The fix of the slew at FF on ``net7153``, which needs the base built again and the change order made again
  on it, each with a router run (2 h 23 min and 1 h 32 min here).
- The all-layer fallback, which is built only if the metal-only revision misses a target that the edit
  causes; the slew miss is the base's.
- The power split by unit, made for release 1.1 only.
