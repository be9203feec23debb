========================================================================
Release 1.2 working build: base with spares, and the metal-only revision
========================================================================

The 1.2 base is release 1.1's RTL, synthesis and floorplan (the synthesized netlist and the floorplan
database equal release 1.1's, byte for byte but for the netlist's source paths) with the spare pool added
after global placement (``flow/spares.tcl``), built with ``make finish`` on main in a working build folder,
with the flow as it stands from commit 1fc6218 (no flow file changed after it). The change order was then made as a metal-only revision of its final
database with ``make eco``.

Base
====

Placement put 968 spare cells (tie cells included) around their anchors, and the scan stitch took the 24
spare flop pairs into the chains: the core chains grew to 871 or 872 flops, and the ring chain to 668.
After the tree every spare flop sat on a free leaf (``BUFx12`` leaf buffers, no clock gate), and the
restitch kept every pair together (``make spare-pool`` on the tree's database: 822 free cells, 146 tie cells,
no fault).

The router converged to 0 markers in seven iterations (26,695, 3,003, 1,705, 51, 3, 3, 0) in 1 h 42 min on
14 threads, with a peak of 32.3 GB, against release 1.1's 1 h 56 min. The hold stage swapped 18 cells for 275
endpoints and ended at +37.35 ps of setup and +8.04 ps of hold with its own extraction, and the spare guard
held with room to spare:

.. code-block:: text

   Spare tie nets renamed: 146; every spare's supply pins are tied
   Hold ECO: after, setup 37.35 ps, hold 8.04 ps
   Spare guard: spine write registers, setup 743.2 ps (guard 65.0 ps)
   Spare guard: ring read data, setup 5089.5 ps (guard 65.0 ps)
   Spare guard: window prior, setup 117.7 ps (guard 65.0 ps)

The first finish of this base had the spares' supply pins open (review row Q2): the whole ``signoff run``
on it failed ``grid`` on 1,840 pins and was stopped. The hold stage now ties them, and the hold and finish
steps ran again on the same routed database. The hold stage also ran twice at once in that attempt: its
input list in the Makefile had grown while the first ``make`` was running, so two later ``make`` calls
found its key changed and both ran it. Both gave the result above.

The whole ``signoff run`` of the second finish (``make signoff-base`` on 3 threads, beside the revision's
router) ends SIGNOFF OPEN with 28 checks passed, open only on the listed die-area goal
(``base_1_2_report.txt``):

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
   figures: ... cell_area_um2=10298 ... power_mw=83.302 period_ns=1 setup_slack_ns=0.037346 hold_slack_ns=0.007636 ...
   SIGNOFF OPEN colusa_bpd (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK PASS xcheck 0
   CHECK PASS slvt_share 7.8%
   CHECK FAIL utilization 44.9% starting utilization 44.9% is not 50% within 1 point
   CHECK PASS pin_access 0
   CHECK PASS clock_report 77.9ps
   CHECK PASS scan_shift 16 chains, 13737 flops, longest 872, 1760 shift cycles
   CHECK PASS spare_pool 822/822

``equiv`` and ``rtl`` of the base pass as in release 1.1 (6 of 6 and 7 of 7 items), so the spares hold none
of the rule. The utilization miss is the listed one.

Cost of the pool
----------------

================================ ================ ================= =================================
figure                           release 1.1      1.2 base          change
================================ ================ ================= =================================
standard cells, final database   66,637           67,694            +1,057 (968 spares, the rest
                                                                    clock and hold cells)
standard-cell area               10,193.7 um2     10,298 um2        +104 um2 (+1.0%), spares 92.3 um2
utilization of the final core    not judged       not judged        +0.3 points of the 39,267 um2 core
SLVT share of cells              6.8%             7.8%              +1.0 point (the SLVT spare gates)
power on the workload, TT        83.16 mW         83.30 mW          +0.14 mW
setup at SS                      +34.3 ps         +37.3 ps          +3.0 ps
hold at FF                       +8.02 ps         +7.64 ps          -0.38 ps
hold at SS and TT                +11.3, +9.4 ps   +11.6, +11.9 ps
clock slew at TT                 46.5 ps          45.9 ps
static IR drop                   0.51%            0.51%
================================ ================ ================= =================================

Release 1.1's figures are from its rebuild (``release_1_1.rst``), the 1.2 base's from the run above. The
starting utilization is that of the synthesized cells and is unchanged (44.9%, listed), since the pool comes
in after it.

Metal-only revision
===================

``make eco`` took the final base database through ``eco/metal_change.tcl``: 146 spares (143 gates, 3 flops),
the prior forced at 29 pins, the nets of the cells within 1 um of the used spares cleared except 136 pins on
memory and port nets, 1,820 nets routed again. The router needed one attempt and converged to 0 markers in
six iterations (3,378, 155, 92, 4, 4, 0) in about 80 minutes, beside the base's sign-off run.

Its first finish stopped: the flow's step that writes ``6_final.sdc`` copies ``5_route.sdc``, which this
variant has not got. The finish now copies the edit's constraints (commit 10af563), and the edit did not run
again.

=============================== ======================= ========================= =========================
figure                          release 1.1 change      1.2 base                  1.2 metal-only revision
                                order (all-layer)
=============================== ======================= ========================= =========================
cells added, removed, resized   297, 6, 21              does not apply            0, 0, 0 (146 spares wired)
fill added and removed          1,018 and 853           does not apply            0 and 0
setup at SS                     +10.3 ps after swaps    +37.3 ps                  +38.6 ps, no swap
hold at FF                      +7.51 ps                +7.64 ps                  +7.60 ps
hold at SS and TT               +11.3, +10.9 ps         +11.6, +11.9 ps           +9.19, +11.8 ps
clock slew at TT                46.5 ps                 45.9 ps                   46.3 ps
static IR drop                  0.51%                   0.51%                     0.51%
power on the workload, TT       83.19 mW                83.30 mW                  83.31 mW
whole ``signoff run``           SIGNOFF OPEN            SIGNOFF OPEN, 28 passed   SIGNOFF FAIL on ``record``,
                                                                                  26 passed
=============================== ======================= ========================= =========================

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 154 s
   PASS  crossings    10 of 10 items passed, 128 s
   OPEN  equiv        5 of 6 items passed, 1015 s
           error registers: 32 of 13746 registers' next states are undecided: u_repair.solution[0], ...
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.038596, recorded as 0.010339 (within 0.02)
   SIGNOFF FAIL colusa_bpd_eco (not signed off): 26 passed; failed: record; open: equiv, goals; not applicable: lock, antenna, rebuilt, levels, faults
   CHECK PASS eco_count 0 (0 added, 0 moved, 0 removed, 0 resized; fill 0 added, 0 moved, 0 removed; 146 spares used, 602 pins on 307 nets rewired)
   CHECK PASS scan_shift 16 chains, 13737 flops, longest 872, 1760 shift cycles
   RESULT eco_equivalence: PASS, the netlists are equivalent

``record`` fails because ``runs/signoff.csv`` holds release 1.1's figures, and the revision's setup moved from
+10.3 ps to +38.6 ps; the base's moved less than the check's tolerance. The record was not renewed for this
working build, since it stands for the last release; the release rebuild renews it with ``--record``.
``equiv`` is open on its ``tool:`` row (``spare_trial.rst``), and the miter proof that stands in for it passes
on the final netlist. The revision's worst setup path is the base's (``u_peel.state[3]`` to bank 4's
``raddr_in[2]``), so the rule costs no setup, and its worst hold path at FF (``u_ingest.syn_wr_data[16]``)
is the base's too.

The two final GDS files differ only in via references and in shapes on M2 to M7 (``doc/eco.rst``), so the
revision changes the M2 to M7 and V1 to V6 masks and keeps every other.

What was not run
================

- Neither revision was rebuilt from a clean checkout, so nothing here is a release verdict, and the release
  bars (``make release-check``) were not run.
- DRC: the six ``--seed`` draws ran on the base's final GDS (``make drc-draws-base``): with the whole run's
  default draw they judged 247 of the die's 432 windows with no judged marker (87, then 57, 41, 23, 25, 10 and
  4 new windows a draw), and the other 185 were not judged. On the revision's final GDS the
  same six draws (``make drc-draws-eco``) and its whole run's default draw judged 246 windows with no judged
  marker (87, 57, 41, 23, 25, 10, 3 new windows a draw), and the other 186 were not judged.
- The all-layer fallback was not built; it was tried only at global routing (``spare_trial.rst``).
- The hand-off views (``make handoff``) were not made for 1.2.
- The base's sign-off run shared the machine with the revision's router, and the revision's with the base's
  DRC draws, so their times are not those of a quiet machine.
