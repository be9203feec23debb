================
Change-order ECO
================

The change order adds the peeled-variable rule, selected by CTRL[4] (PEEL_FORCE). The base revision ships
without it. From release 1.2 on, the second revision is a metal-only revision of the base's final routed
database: the rule is wired from the base's spare cells, and every base-layer mask stays. The RTL, model,
bench, cases and specification of the revision are ``eco/change_order.patch``, which ``make eco-tree``
applies to a copy of the repository in ``build/eco/tree``. The revision's plan and interface (in that copy)
give the rule, its timing and its review, and the base's plan gives the pool (`plan.rst <plan.rst>`_,
Spare cells).

Release 1.1's change order was an all-layer ECO, with new cells, new fill and threshold-voltage swaps. Its
sections follow the metal-only ones, and release 1.0's come at the end. Their scripts (``eco/apply_change.tcl``,
``eco/logic_patch.py`` and ``eco/setup_swaps.tcl``) are in release 1.1's commit e89c0ab. With the rule placed
as release 1.2 places it, their logic patch grew to 370 added and 269 removed cells on release 1.1's base, over
the limit of 400, because it copies the revision's gates wherever synthesis built a cone differently. The
fallback is therefore the metal-only edit itself with new cells (``make eco-all``, flow variant ``eco_all``,
``signoff/colusa_bpd_eco_all.toml``): each cell that the edit would take from the pool is a new cell of the
same kind in the spare's place, legalized beside the locked base, the three new flops join the clock leaves
and chains of their spare pairs, and fill is placed again. It is built only if the metal-only revision misses
a target.

Metal-only revision
===================

``make eco`` synthesizes the patched RTL with the flow's own settings (the netlist that ``equiv`` compares
with), runs ``eco/metal_change.tcl`` on the base's final database in the flow variant ``eco``, and then the
flow's report and GDS steps. The script changes connections and wires only. Every instance, fill, taps, tie
cells and spares included, keeps its name, master, place and orientation, and fill is not placed again.

1. It finds what it connects to by query, from registers and nets that synthesis names:
   ``u_ring.ctrl_load`` and the terms of its next state, ``u_ring.ring_out_data[4]`` and the read mux ahead
   of it, ``u_ring.in_data[4]``, ``ring_rst``, ``u_ingest.window_start``, the spine write registers
   ``u_array.u_xbar_wr.entry_q``, and the loads of ``u_ctrl.win_prior``. It stops where the base's structure
   is not what the edit expects (the gate kinds of ``ctrl_load``'s next state and of the read mux).
2. It takes each gate from its region in name order, takes its inputs off the tie net and clears its
   ``dont_touch``, and wires it.
3. The wires of every net that gained or lost a pin are removed, and so are the wires of every signal net of
   a cell within 1 um of a used spare, so the router finds access to the spares' pins. Clock nets keep theirs.
4. Global routing and the router run once on those nets. If the router stops on a pin without an access
   point (DRT-1231), the attempt ends, its nets are named in ``eco_access_nets.txt``, and the next attempt,
   at most three in all, clears them too before its only router run.
5. The result is written as the variant's ``6_1_fill.odb`` with the base's constraints and scan order.

=============================== ========================================= ===========================================
part                            spares                                    wiring
=============================== ========================================= ===========================================
ring-side bit                   ``spare_ring_0_sync.stage[0]``, 2 NOR2,   next state ``NOT ring_rst AND (write ?
                                1 AO21, 1 INV, 1 AND2                     in_data[4] : bit)``, with the write term of
                                                                          ``ctrl_load``
CTRL read-back                  1 OR2, 1 AND2                             a term of the inverted read mux ahead of
                                                                          ``ring_out_data[4]``, low at address 1 with
                                                                          the bit set
synchronizer                    ``spare_ctrl_0_sync.stage[0]`` and        first stage from the ring-side bit, second
                                ``[1]``, 1 AO22, 3 INV                    stage loaded on ``window_start``
``peel_force``                  1 INV, 2 BUF4, 1 BUF in each lane         to the lanes, and its inverse to the prior
lane, each of eight             1 NAND2, 2 AND2, 1 NOR2, 1 OR2, 9 AO21    LLR bits 0 to 9 of the spine write
                                                                          registers at full scale when bit 11 is set
prior                           9 AND2 (11 on release 1.1's base)         the peeling engine's loads of
                                                                          ``win_prior``, AND NOT ``peel_force`` (the
                                                                          register's output is inverted)
=============================== ========================================= ===========================================

On the bases of releases 1.2 to 1.4 that is 146 spares: 143 gates and 3 flops. The prior's loads are told apart from the window register's
own enable, the scan chain and the banks' init data by the registers behind their other inputs: a load of
the peeling engine sees only ``win_prior`` bits and registers of ``u_peel``. The edit's trial on release
1.1's base is ``runs/spare_trial.rst``.

The revision in release 1.4
---------------------------

The figures are from the build of release 1.4, commit 6b1ce0a (``runs/release_1_4.rst``), whose base has one
buffer more than release 1.3's (the electrical stage's split of one net). The script took 146 spares, forced
the peeling engine's prior at 29 pins, cleared the nets of the 3,506 cells within 1 um of the used spares
except 109 pins on memory and port nets, and routed 1,892 nets again. The router needed one attempt, met no
pin without an access point, and converged to 0 markers in five iterations (3,130, 174, 102, 2, 0) in 1 h 26
min on 14 threads (peak 34.2 GB). The electrical check then passed on the revision's routed database (worst
slew 291.97 ps at SS and 285.52 ps at FF, against 320 ps).

.. code-block:: text

   ECO: 146 spares used (3 SDFHx1_ASAP7_75t_L, 10 NOR2x1_ASAP7_75t_SL, 73 AO21x1_ASAP7_75t_SL, 5 INVx2_ASAP7_75t_SL, 27 AND2x2_ASAP7_75t_SL, ...)
   ECO: 1892 nets routed again
   CHECK PASS electrical: no pin over its slew, capacitance or fanout limit at corners slow typ fast, 0 within 5.0%
   CHECK PASS eco_count 0 (0 added, 0 moved, 0 removed, 0 resized; fill 0 added, 0 moved, 0 removed; 146 spares used, 602 pins on 307 nets rewired)

``eco/count_changes.py --metal`` fails on any instance added, moved, removed or resized, fill included, and
was seen to fail on a copy of the base with 401 cells moved (``make eco-count-selftest``).

The two GDS files differ in no cell reference but vias: 19,170 via references only in the base's and
21,316 only in the revision's (``VIA_VIA12`` to ``VIA_VIA67``), and top-level shapes on layers 20/0 to
70/0, M2 to M7, only. So the revision changes the masks of M2 to M7 and of the vias V1 to V6, and keeps
every base-layer mask and M1 (``scripts/gds_diff.py`` on the two final GDS files):

.. code-block:: text

   cell references: 19170 only in the first, 21316 only in the second
     only in the first, by cell or layer: VIA_VIA12 2592, VIA_VIA23 12019, VIA_VIA34 3372, VIA_VIA45 912, VIA_VIA56 260, VIA_VIA67 15
     only in the second, by cell or layer: VIA_VIA12 2703, VIA_VIA23 12796, VIA_VIA34 4313, VIA_VIA45 1132, VIA_VIA56 339, VIA_VIA67 33
   top-level shapes: 24652 only in the first, 26807 only in the second
     only in the first, by cell or layer: 20/0 10089, 30/0 10582, 40/0 2948, 50/0 835, 60/0 187, 70/0 11
     only in the second, by cell or layer: 20/0 10522, 30/0 11500, 40/0 3561, 50/0 968, 60/0 236, 70/0 20

The revision's whole ``signoff run`` (``make signoff-eco`` on 7 threads, from the patched tree, in a clean
checkout of commit e68b755) passes 27 checks, among them ``frozen`` with 7 of 7 items (``base_layers`` among
them, no exception), ``equiv`` with 6 of 6, ``electrical``, ``clocks`` (43.4 ps of clock slew at TT at most),
``crossings`` (the spare synchronizer under its entry), ``rtl``, ``routing``, ``drc``, ``lvs`` and the timing,
and ends SIGNOFF OPEN on one listed miss of the base that the edit keeps, the die area
(``signoff/pending``). Our own checks pass: the change count above, the scan shift through all 16 chains of
the final netlist, and the miter proof (``make eco-prove``), which is kept as a second, independent proof.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 358 s
   PASS  frozen       7 of 7 items passed, 424 s
   PASS  clocks       16 of 16 items passed, 871 s
   PASS  equiv        6 of 6 items passed, 1244 s
   SIGNOFF OPEN colusa_bpd_eco (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   CHECK PASS scan_shift 16 chains, 13738 flops, longest 872, 1760 shift cycles
   ECO proof: 28546 outputs and 14065 inputs compared, 135 points in one netlist only
   RESULT eco_equivalence: PASS, the netlists are equivalent

============================ ============================= =============================
figure                       release 1.1, all-layer        release 1.4, metal-only
============================ ============================= =============================
cells added                  297 (294 gates, 3 flops)      0 (146 spares wired)
cells removed                6                             0
cells resized                21 (setup swaps)              0
fill added and removed       1,018 and 853                 0 and 0
nets routed again            4,683                         1,892
router                       one run, 0 markers, 62 min    one run, 0 markers, 86 min
setup at SS, signed          +10.3 ps after 30 swaps       +54.3 ps, no swap
hold at FF                   +7.51 ps                      +8.00 ps
power on the workload        83.19 mW                      83.44 mW
masks changed                every mask                    M2 to M7 and V1 to V6
``frozen``                   7 of 7, with ``except``       7 of 7, ``base_layers``, no ``except``
``equiv``                    6 of 6                        6 of 6
============================ ============================= =============================

Release 1.1's all-layer change order
====================================

How the ECO is made
-------------------

``make eco`` synthesizes the patched RTL with the flow's own settings, patches the base's final database
with ``eco/apply_change.tcl``, and runs the flow's finish and GDS steps on the result as the flow variant
``eco``. No tool computes a functional patch, so the script works in four steps.

1. ``eco/logic_patch.py`` compares the base's final netlist with the revision's synthesized netlist.
   Registers, macros and ports keep their names from one synthesis to the next, but gates and nets do
   not, so both netlists are simulated on the same 2,560 random register, macro and port values, and nets
   with equal values stand for each other. From each register or macro input whose function changed, it
   follows the base's gates down while the revision has a gate of the same function, and changes the logic
   at the lowest such point, with a multiplexer where the change depends on one new register and with a
   copy of the revision's gates otherwise. The simulation only guides these choices.
2. The new cells start at the centre of the placed cells that they connect to, and are legalized with
   every cell of the base locked, so that only new cells move.
3. Each new register joins the nearest leaf net of its own clock tree, and goes into the scan chain of its
   clock next to a register of that leaf. The two stages of the synchronizer go in together and in order,
   so a first stage never ends a chain.
4. The nets whose pins changed lose their wires, and so do the signal nets of every cell within 1 um of a
   new cell. Without that, the router met pins crowded by old wires and kept markers that it could not
   clear (``runs/hold_eco.rst``). The router then routes those nets and keeps every other wire. Fill is
   placed again, and wherever a base filler fits back in its old place it keeps its old name.
5. If the router stops on a pin without an access point (DRT-1231), the attempt ends there, and the nets of
   the named pins are written to ``eco_access_nets.txt``. ``make eco-apply`` then starts the next attempt,
   at most three in all, from the base's database, and those nets lose their wires with the others before
   the attempt's only router run. A router run that stopped gives no result: in release 1.0 the script ran
   the router a second time in the same session, and that run kept the first run's 1,326 markers to its
   end. The stopped attempts' logs stay as ``5_eco_stopped_N.log``.

The patch is larger than the plan's estimate of 90 to 125 logic cells. The base's write-data multiplexers
were merged by synthesis into the bank logic, and their gates cannot be matched one by one with the
revision's, so the patch multiplexes each of the 321 changed macro and register inputs at the lowest
point that it can match, with strong select gates that each serve two multiplexers.

What the ECO changed (release 1.1)
----------------------------------

The logic patch changes 321 of the 16,490 register, macro and port inputs (the banks' write data and
enables, as in 1.0): 294 gates and 3 registers added, 309 pins rewired and 6 cells removed, and every
register, macro and port input agrees with the revision's netlist on the 2,560 value patterns. The script
changed the base's final database as follows (``make eco-count``, ``eco/count_changes.py``, which fails
above 400 and was seen to fail on a copy with 401 cells moved):

================================== ========= ===================================================
instances                          count     which
================================== ========= ===================================================
added                              297       294 gates (``eco_*``) and 3 registers
moved                              0
removed                            6         ``_062558_`` to ``_062562_``, gates that the patch no
                                             longer needs, and ``place5301``, a buffer from
                                             placement on a net that the patch rebuilds
counted against the limit of 400   303       added, moved and removed together
resized (threshold voltage)        21        the setup swaps below; same place, same footprint
fill added and removed             1,018,    not counted (see below)
                                   853
nets routed again                  4,683     sign-off's ``frozen`` figure
================================== ========= ===================================================

The removed cells carry the base netlist's generated names, which change with every base synthesis, so
``frozen.except`` in ``signoff/colusa_bpd_eco.toml`` names them for the 1.1 base; the check's ``listed`` item
fails on a listed name that matches no change, as it did on 1.0's names in this revision's first whole run.

Fill is counted apart, as in 1.0: 853 of the base's 137,581 fill cells were taken out where new cells went,
and 1,018 new ones filled the gaps beside them. Sign-off's ``frozen`` check agrees on the logic (297 added,
6 removed, 0 moved) and does not count fill.

The three new registers joined existing leaf nets of the clock trees and existing chains of their own
clock, so no clock buffer was added and the chain count stays 16:

============================================ =================================== ======= =====================================
register                                     leaf net                            chain   after
============================================ =================================== ======= =====================================
``u_peel_force_sync.stage[0]``, ``stage[1]`` ``clknet_leaf_82_clk_regs``         12      ``u_array.g_lane[2].u_lane.``
                                                                                         ``chk_layer_q[0]``
``u_ring.ctrl_peel_force``                   ``clknet_4_9__leaf_ring_clk_regs``  15      ``u_ring.sched_error``
============================================ =================================== ======= =====================================

The synchronizer's two stages sit together and in order, 9.4 um from the leaf's driver.

Routing and timing (release 1.1)
--------------------------------

3,553 nets lost their wires: those whose pins changed and the signal nets of the 2,352 cells within 1 um of
a new cell. The router's single run routed them and kept every other wire. It did not stop on a pin without
an access point, so ``make eco-apply`` needed one attempt, and it converged to 0 markers in five
iterations (4,322, 312, 180, 5, 0) in 1 h 2 min on 14 threads, with a peak of 32.8 GB.

With its own extraction the routed ECO had -187.5 ps of setup (TNS -6,402 ps, 135 endpoints under 10 ps),
all on the banks' write data. The patch's multiplexers sit ahead of the hold cells that the base put on the
memories' inputs (1.1 keeps 20 ps of hold margin there, ``runs/power_recovery.rst``), and the worst paths,
into bank 5 and bank 4, are repair's and peeling's state registers through those cells.
``eco/setup_swaps.tcl`` moved the cells of each path under 10 ps to a faster threshold voltage, keeping
10 ps of hold through each swapped cell: 30 swaps on 21 cells (registers ``u_peel.state[2]``,
``u_repair.state[0]`` and ``u_repair.selection[0][2]`` from LVT to SLVT; hold cells from RVT to LVT;
gates and placement buffers one flavour faster, a few cells a second time) took setup to +10.34 ps and left hold at +7.77 ps, with the
same extraction. No cell moved and no wire changed.

The table compares the whole sign-off runs of the base and of the revision, with extracted parasitics
(run H's third whole run, ``runs/power_recovery.rst``, and ``runs/eco_signoff_1_1.rst``):

====== ====== ================== ==================
mode   corner setup, base -> ECO hold, base -> ECO
====== ====== ================== ==================
func   SS     +34.3 -> +10.3 ps  +11.27 -> +11.31 ps
func   TT     +249.6 -> +251.0   +9.44 -> +10.91
func   FF     +334.0 -> +333.0   +8.02 -> +7.51
shift  SS     +4,998 -> +4,998   +11.27 -> +11.31
shift  TT     +5,150 -> +5,151   +9.44 -> +10.91
shift  FF     +5,234 -> +5,233   +8.02 -> +7.51
====== ====== ================== ==================

The revision's worst setup path runs from repair's ``u_repair.state[0]`` into bank 4's ``wdata_in[3]``
through the new multiplexers; its worst hold path at every corner is ``scan_in[12]`` to the chain head
``g_lane[3].u_lane.fifo[323]``. Hold at FF stays above the 6 ps goal. Setup at SS is met with 10 ps to
spare, less than the base's 34 ps: the ECO keeps the base's hold cells on the memory inputs, and the
swaps stop at their 10 ps target.

Equivalence (release 1.1)
-------------------------

Sign-off's ``equiv`` check holds the ECO's final netlist to the revision's synthesized netlist and proves
all six of its items: 100 outputs, the next states of 13,723 registers, 13,692 clocks and resets, and 1,947
macro inputs, with ``scan_en`` at 0. Its ``rtl`` check holds the netlist to the patched RTL and passes. The
``tool:`` row that release 1.0 carried for 32 undecided next states (below) left ``signoff/pending`` with
this run, and the project's own miter proof that stood in for it was taken out.

Scan and checks
---------------

The scan shift simulation passes through all 16 chains of the ECO's final netlist with the chain order
that the script wrote (``make eco-scan``). The crossing check finds the new crossing, the PEEL_FORCE bit
into its synchronizer, and passes it as listed in ``signoff/colusa_bpd_eco.toml``.

Sign-off (release 1.1)
----------------------

The revision's whole ``signoff run`` on the 1.1 working build (``runs/eco_signoff_1_1.rst``) ended SIGNOFF
FAIL with 26 checks passed and three failed, each on the configuration rather than the layout: ``frozen``
(``frozen.except`` still named 1.0's removed gates), ``goals`` (the pending power row for the revision, which
now meets the goal at 83.19 mW, had to go) and ``record`` (the figures had not been recorded). The
configuration and ``signoff/pending`` were corrected for the release rebuild; ``goals`` stays open on the
die area, which ``signoff/pending`` lists.

Release 1.1's rebuild from a clean checkout of commit e89c0ab (``runs/release_1_1.rst``) produced the same
final database and netlist of the revision byte for byte, with the same router history (one attempt, 0
markers) and the same setup swaps. Its whole run ends SIGNOFF OPEN: 27 checks pass, ``frozen`` with 7 of 7
items and ``equiv`` with 6 of 6 among them, and ``goals`` is open on the die area alone. Under the release
bars (``make release-check``) that open item fails the run.

Release 1.0's change order
==========================

The figures of this section are release 1.0's (commit 22da0bb), from the change order on release 1.0's
base.

What the ECO changed (release 1.0)
----------------------------------

The script changed the base's final database as follows (``make eco-count``, ``eco/count_changes.py``,
which fails above 400 and was seen to fail on a copy with 401 cells moved):

================================== ========= ===================================================
instances                          count     which
================================== ========= ===================================================
added                              240       237 gates (``eco_*``) and 3 registers
moved                              0
removed                            5         ``_062178_`` to ``_062182_``, gates that the patch no
                                             longer needs
counted against the limit of 400   245       added, moved and removed together
resized (threshold voltage)        7         the setup repair below; same place, same footprint
fill added and removed             643, 526  not counted (see below)
nets routed again                  4,732     sign-off's ``frozen`` figure
================================== ========= ===================================================

Fill is counted apart. The new cells take the place of fill, and the gaps beside them are filled again:
526 of the base's 137,726 fill cells were taken out, and 643 new ones went in. Counted as added instances,
fill would take the ECO to 883 added, over the limit of 400, so the figure of 245 rests on reading the limit
as one on logic instances. Sign-off's ``frozen`` check agrees on the logic (240 added, 5 removed, 0 moved,
7 resized) and does not count fill.

The three new registers joined existing leaf nets of the clock trees and existing chains of their own
clock, so no clock buffer was added and the chain count stays 16:

============================================ =================================== ======= ========
register                                     leaf net                            chain   position
============================================ =================================== ======= ========
``u_peel_force_sync.stage[0]``               ``clknet_leaf_170_clk_regs``        12      268
``u_peel_force_sync.stage[1]``               ``clknet_leaf_170_clk_regs``        12      269
``u_ring.ctrl_peel_force``                   ``clknet_4_9__leaf_ring_clk_regs``  15      88
============================================ =================================== ======= ========

Chain 12 follows ``u_ctrl.u_config.serve_tag[0]`` (position 267) and grows to 871 flops, and chain 15
follows ``u_ring.refused[3]`` (position 87) and grows to 665. The synchronizer's two stages sit together
and in order.

Routing and timing (release 1.0)
--------------------------------

The router routed the 3,268 nets that lost their wires and kept every other one. Like the hold stage of the
base, it stopped once on DRT-1231 at ``u_ingest.syndrome_mask[69]``'s scan enable pin, a net that the ECO
did not touch; the script cleared that net's wires and ran the router again. The second run began with the
1,326 markers that the first had counted before it stopped, and ended with exactly those 1,326 after 64
iterations, all new violations cleared. We read these as markers left from the stopped run, which no later
iteration matched to a shape; the sign-off routing check judges the layout itself (see the table below).

With its own extraction the routed ECO had -32.6 ps of setup (TNS -1,509 ps) on the banks' write data,
where the new multiplexers sit at the end of the peeling engine's and repair's paths. ``eco/setup_swaps.tcl``
then moved the cells of each path under 10 ps to a faster threshold voltage, keeping 10 ps of hold through
each swapped cell. The kit draws the flavours of a cell alike except for the implant layers, so no cell moved
and no wire changed. Seven swaps on the two shared paths took setup to +32.3 ps and left hold at +7.9 ps,
with the same extraction: the state registers of the peeling engine (``u_peel.state[3]``) and of repair
(``u_repair.state[1]``) from LVT to SLVT, and five gates after them from RVT to LVT.

The table compares the whole sign-off runs of the base and of the revision, with extracted parasitics
(``runs/final_signoff.rst``, ``runs/eco_signoff.rst``).

====== ====== ================== ==================
mode   corner setup, base -> ECO hold, base -> ECO
====== ====== ================== ==================
func   SS     +50.9 -> +32.3 ps  +12.61 -> +12.51 ps
func   TT     +228.0 -> +228.1   +12.23 -> +12.18
func   FF     +315.5 -> +316.3   +6.65 -> +6.80
shift  SS     +4,967 -> +4,967   +12.61 -> +12.51
shift  TT     +5,128 -> +5,128   +12.23 -> +12.18
shift  FF     +5,216 -> +5,216   +6.65 -> +6.80
====== ====== ================== ==================

The revision's worst setup path runs from the write crossbar's ``valid_q[1]`` into bank 0's
``wdata_in[4]``, through the new multiplexers; its worst hold path is the base's, ``ring_in_data[12]``.

Equivalence (release 1.0)
-------------------------

Sign-off's ``rtl`` check held release 1.0's ECO netlist to the patched RTL and passed. Its ``equiv`` check
held it to the revision's synthesized netlist and proved the outputs, clocks, resets and the 1,947 macro
inputs, but left the next states of the 32 ``u_repair.solution`` registers undecided, the GF(2)
elimination, which the ECO did not touch and which synthesis built differently in the two netlists. The row
stood in ``signoff/pending`` with a reason that started with ``tool:``, and a combinational miter of the two
netlists, registers cut and matched by name, proved by ABC, stood in for it (``RESULT eco_equivalence:
PASS``); that stand-in was taken out in release 1.1, whose netlists ``equiv`` proves whole.

A longer time-out would not have decided them. The command leaves its remaining cases as an AIG in its run
folder (``equiv/abc.aig``: 14,819 inputs, 14,331 outputs, 1,632 AND nodes) with the ABC script it ran on
them (``&st; &fraig -x -C 50000; &sat -a -z -C 50000``). That script, run alone on the AIG of the retry
under signoff 1.6d without the command's time-out, ended after 36 min 30 s on one thread with the AIG
unchanged: no output proved, no counterexample written.

Sign-off (release 1.0)
----------------------

The revision's second whole ``signoff run`` (commit 3719a96, ``runs/eco_signoff.rst``) ends SIGNOFF OPEN:
26 checks pass, ``frozen`` among them with 7 of 7 items, and two are open on rows of ``signoff/pending``,
``goals`` on the base's die area and ``equiv`` on the 32 undecided next states above. Under the release bars
(``make release-check``, ``runs/release_check.rst``) those two open items fail the run.

Release 1.0's rebuild from a clean checkout of commit 22da0bb (``runs/release_1_0.rst``) produced
the same final database and netlist byte for byte, and its whole run ended SIGNOFF OPEN on the same two items.
