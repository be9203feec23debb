=====================================
Power recovery for release 1.1
=====================================

Release 1.0 (commit 22da0bb) draws 156.4 mW on the workload at the typical corner, by the sign-off power
check of its rebuild from a clean checkout. The controller carries four of these decoders, and the
limits now hold a goal of at most 120 mW. This record splits release 1.0's figure, names the shares that
the design decides, and follows each fix from the clock tree or global routing to the full run.

Where release 1.0's power goes
==============================

The split below is the sign-off power check's own, from ``power/instances.tsv`` of release 1.0's rebuild
(whole ``signoff run`` of commit 22da0bb). The command adds the specification's memory estimates
(``power.macro_mw``) to each memory instance on top of its Liberty power.

============================================================= ==========
part                                                          power (mW)
============================================================= ==========
memories, the specification's estimates (``power.macro_mw``)  52.0
memories, the kit's views' own internal power                 86.3
clock tree buffers and inverters                              7.6
clock tree dummy loads (934)                                  0.8
flops (13,689)                                                6.9
logic, clock gates, hold and delay cells                      2.8
total                                                         156.4
============================================================= ==========

The split by unit and by register group that ``scripts/power_breakdown.py`` writes from a sign-off run was
not made for release 1.0: its rebuild on this machine was ended by memory exhaustion in detailed routing
(the kernel stopped the router at 31 GB while another job grew), and the router's time went to release 1.1.
The same split of release 1.1 is below.

The memory views' power sits almost all on their clock pins: 1.345 pJ for every clock edge, whether or not
the memory is selected, and every memory clock pin toggled in every cycle. On the workload the banks' read
enable is high in 28% of the cycles and their write enable in 25%, the message RAMs are selected in 6.9%
and the schedule RAMs in 11%. The specification's estimates are fixed figures, and the workload decides
how often the selects are high. The three largest shares that the design decides are therefore:

1. the memories' clock edges in cycles that do not access them (most of the 86.3 mW),
2. the clock tree, its 934 dummy loads included (8.4 mW),
3. the flops' clock pins, 4,835 of them on the free clock (most of the 6.9 mW).

Logic, clock gates and hold cells share the remaining 2.8 mW.

Memory clocks
=============

Each memory wrapper now gates its macro's clock through ``bpd_clock_gate``, enabled by the macro's select
(``ce``, or ``ren`` and ``wen`` for a regfile's two clocks), so a memory sees a clock edge only in a cycle
that accesses it. The testbench passes unchanged (16 of 16 items), since a memory with its select low keeps
its output in the models as in the specification. The change was broken on purpose before it went in, and
its findings are rows G1 onwards of ``doc/design_review.rst``.

In the flow the 31 memory clock gates are taken off the clock net before the tree is built and hung on the
register tree after it (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), where release 1.0 hung a ``BUFx12``
beside each memory clock pin. Judged at the clock tree, with placement parasitics:

===== ============================= ================ ============ =============== =============
trial gate and its place            memory clock     memory pin   worst gate      setup after
                                    against 1.0 (ps) slew, SS     clock pin slew, the tree's
                                                     (ps)         TT (ps)         repair (ps)
===== ============================= ================ ============ =============== =============
1.0   (``BUFx12`` beside the pin)   0                28.6         (no gate)       +45.2
A     ``ICGx4`` beside the pin      +18 to +22       63           not measured    +7.9
B     ``ICGx8DC`` beside the pin    -11 (-30 to +7)  35.6         95.9            +11.9
F     ``ICGx8DC`` beside the leaf   not measured     up to 113.7  81.0            +37.4
      buffer
G     ``BUFx12``, then ``ICGx8DC``, +34 (+18 to +47) 34.7         13.5            +41.2
      both beside the pin
===== ============================= ================ ============ =============== =============

The ``ICGx4`` clocked the memories about 20 ps late with twice the slew, and the counter regfile's read
into the peeling count fell to +7.9 ps. The ``ICGx8DC`` is faster than the buffer it replaces, but its
6 fF clock pin, hung on a branch that the tree builder had sized without it, took 22 of the 31 gate clock
pins over the 60 ps limit at the typical corner (B's arrival and pin slew were read on trial C, which has
the same gates, and the gate slew on run E). Moving the gate to the leaf buffer (F) left 19 over the limit
and put 114 ps on the check-list RAM's pin, 62 um away. In G each gate is fed through a ``BUFx12`` of its
own from the branch, so the branch carries exactly release 1.0's load. The memories are then clocked about
34 ps later than in release 1.0, so 210 hold cells sit at memory inputs after the tree against 121, and the
enables get that much more time to reach their gates. The +11.9 ps of trial B is the counter read path,
which synthesis of the new RTL mapped about 70 ps slower than in release 1.0 (the logic of that cone is
unchanged). From trial D on, setup is repaired to a 30 ps margin.

Clock tree
==========

Release 1.0's tree had 1,927 buffers and 934 dummy loads. The tree builder chose clusters of 20 sinks
within 50 um, about 10 flops a leaf buffer, and the dummy loads only evened out the leaves' loads. Trial C
asks for clusters of up to 30 sinks within 80 um and no dummy loads. With the static power of OpenSTA at
the typical corner and the same default activity for both (every clock toggling in every cycle, so the
figures compare trees and are not the workload's power):

=========================== ================ ============ ============ ==============
tree at the clock tree step clock buffers    buffer power dummy loads  worst clock
                                             (mW)         (mW)         slew, TT (ps)
=========================== ================ ============ ============ ==============
release 1.0                 1,927            11.05        1.00         38.3
trial B (memory gates)      1,927            10.62        1.06         39.9
trial C (B, new clusters)   1,497            7.41         0            43.4
=========================== ================ ============ ============ ==============

Trial C also needed fewer hold cells after the tree (2,312 against 2,527 in B, by the repair's own count), since fewer scan links
cross leaves (1,742 against 2,131), and its setup was +12.4 ps. It was kept.

Hold cells in scan links
========================

Release 1.0's final database had 2,448 hold cells outside the SRAM inputs. After the tree of trial C,
995 hold cells sat in scan links (a chain of hold cells ending on a scan input), 1,166 on functional
inputs and 75 at SRAM inputs. Trial D stitched each chain's leaves from the latest clock arrival to the
earliest, so that no link between leaves is captured later than it is launched. The scan-link hold cells
fell to 430, but the links grew from 40 to 93 mm. At global routing the wire grew from 627,511 to
706,574 um, and repair then put 1,106 buffers on 407 nets for slew, against 59 in release 1.0. The order was
dropped, and the chains keep release 1.0's leaf order. The hold cells on functional paths, about 1,100
after the tree in every trial, come from skew between the free and the gated branches of the tree, and
were not addressed.

Flops
=====

4,835 flops sit on the free clock. ``tests/flop_gating/activity.rst`` gives, for each register group on
the free clock, the share of the workload's cycles in which it changes. Most of the large groups load in
every cycle (the lanes' pipeline registers), so a gate on their load condition would never close. Five
groups in the configuration and the controller (463 flops) load in under 3% of the cycles. They now sit
behind gates whose enable is exactly their load condition, and ``tests/flop_gating/run.sh`` proves each
module equal to the ungated RTL, with ``scan_en`` held at 0 and free, and fails as it must on a wrong
enable.

Global routing
==============

Run E is trial C with the flop gating and setup repair to a 30 ps margin, and run G is E with the memory
clock buffers, taken to global routing:

============================== ============ ============ ============
figure                         release 1.0  run E        run G
============================== ============ ============ ============
clock buffers (tree builder)   1,927        1,526        1,526
dummy loads                    934          0            0
hold cells after the tree      2,493        not counted  2,443
setup after global route (ps)  +18.4        +35.0        +44.9
overflow                       0            0            0
wire length (um)               627,511      619,413      620,986
slew repairs at global route   59 buffers   40 buffers   35 buffers
============================== ============ ============ ============

Hold cells are counted in the clock tree database. Release 1.0 and run G also carry 31 memory clock
buffers each, beside the tree builder's. Run G went on to detailed routing.

Full run
========

Run G went through detailed routing (0 markers after seven iterations), the hold stage and the
finish steps, and the whole ``signoff run`` judged it (25 checks passed). Its verdict is SIGNOFF FAIL on
three checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 464 s
           fail slew/func/TT: 85.554 ps (at most 60), u_array.u_xbar_wr.entry_q[73]$_DFF_P_/CLK; 6 of 13689 pins over
   PASS  power        4 of 4 items passed, 664 s
   PASS  ir           2 of 2 items passed, 862 s
   FAIL  goals        2 of 4 items passed, 0 s
           fail hold_slack_ns: 0.001993 (at least 0.006)
           fail die_area_um2: 41024 (at most 36900) [open: ...]
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 82.611, recorded as 156.39 (within 3.13)
   SIGNOFF FAIL colusa_bpd (not signed off): 25 passed; failed: clocks, goals, record

================================ ============== ==============
figure                           release 1.0    run G
================================ ============== ==============
power on the workload (mW)       156.4          82.6
memories, Liberty power (mW)     86.3           17.2
clock buffers and inverters (mW) 7.6 and 0.8    4.55
flops (mW)                       6.9            6.30
setup at SS (ps)                 +50.9          +59.2
hold at FF (ps)                  +6.65          +1.99
static IR drop                   1.07%          0.51%
worst clock slew at TT (ps)      36.2           85.6
cells in the final database      66,952         65,776
hold cells at SRAM inputs        124            210
other hold cells                 2,448          2,336
================================ ============== ==============

The power goal of 120 mW is met with 37 mW to spare, and ``runs/power_breakdown_1_1.rst`` splits the
82.6 mW. The specification's memory estimates are now 63% of it. The flops on the free clock (4,266 of
13,689) draw 5.6 of the flops' 6.3 mW, and the largest of their groups are the lanes' pipeline registers,
which load in every cycle. The record check fails only because ``runs/signoff.csv`` still holds release
1.0's figure, which a ``--record`` run renews.

Two targets of release 1.0 are missed, so this layout is not a release candidate:

- Clock slew. Six register clock pins see up to 85.6 ps at the typical corner, where the placement
  estimate after the tree gave at most 47.9 ps. The cause is the clusters of up to 80 um: a routed leaf
  net of that span carries the slew over the limit. The next run returns the cluster diameter to 50 um
  and keeps 30 sinks and no dummy loads.
- Hold at FF. The hold stage left the check-list RAM's ``wd_in[33]`` at +2.0 ps against the 6 ps goal
  (from -8.7 ps; 14 threshold-voltage swaps for 91 endpoints). The memories are clocked 34 ps later than
  in release 1.0, and the tree's hold repair, judged with estimated parasitics, leaves SRAM inputs up to
  16 ps short once extracted (``doc/plan.rst``, Clock tree). The next run repairs hold at memory inputs to
  a larger margin after the tree.

Not done in this run: our own checks (scan shift, four-state, SLVT share, pin access, clock report) on the
final database, and the change order on the 1.1 base.

Worst setup path of run G against the floorplan
================================================

Read from the sign-off run's ``timing/func/SS/setup.rpt`` and from the cells' places in run G's final
database. The worst path at SS (+59.2 ps) runs from repair's state register ``u_repair.state[0]`` to the
counter regfile's write address ``waddr_in[3]``:

============================ =================== ============== ==========
cell                         kind                place (um)     delay (ps)
============================ =================== ============== ==========
``u_repair.state[0]``        SDFHx1, LVT         150.2, 34.3    76.3
``place6774``                BUFx2, fanout 29    152.1, 34.8    75.5
``_063422_``, ``place6445``  INVx1, BUFx2        143.4 to 145.0 128.8
``_064085_`` to ``_064088_`` AND3, OR3, AO32     151.6 to 152.1 129.5
``_064347_``                 NAND2x1, fanout 8   167.2, 28.9    96.5
``_066362_`` to ``_066364_`` OR3, AO21, OA211    143.4 to 143.6 158.9
``hold8807``                 HB4xp67 (hold cell) 144.0, 22.7    114.1
``_066365_``                 AOI21x1, 10 fF      143.7, 22.9    88.5
``waddr_in[3]``              memory pin          164.1, 23.1
============================ =================== ============== ==========

The counter regfile stands at x 155.8 to 164.2 um with its pins facing east, as the plan places it, so that
peeling's logic sits between it and the check-list RAM (``doc/plan.rst``, Floorplan). Repair reuses that
regfile, and the placer put repair's logic and the write-address multiplexer west of the regfile, beside
repair's registers. The path therefore crosses the regfile's width three times (west to the NAND2 at
x 167.2, back west to x 143.4, and east again to the pin), and its last gate drives 10 fF over the regfile.
On top of that, the hold repair after the tree put an HB4xp67 on it, 114 ps at SS: its first step takes the
delay cells wherever setup keeps 60 ps beside them, so the worst setup slack of the layout sits at that
step's floor. Release 1.0's worst path (bank 7's write data, +50.9 ps) carried no hold cell; its
13 ps loss from full pass 6 to 7 is not traced further (``runs/restitch_signoff.rst``).

Run H: the clock slew and the memory-input hold of run G
========================================================

Clock slew
----------

The six register clock pins over the limit in run G share one leaf net, ``clknet_leaf_128_clk_regs``: 30
flops driven by a ``BUFx12``, 24 of them within 7 um of it and six 25 to 32 um east (``u_array.u_xbar_rd``
and ``u_array.u_xbar_wr`` registers), a net 38 by 25 um across. Its extracted wire reaches those six with
2.6 kohm, mostly in short M2 to M4 pieces and 17.2 ohm vias, and 15.8 fF. That is about 27 ps of Elmore
delay and 85.6 ps of slew at TT. The tree builder and the repair after the tree estimate clock wires on M5
at 19 ohm/um (``flow/cts_pre.tcl``), and read 48 ps. The estimate after global routing, from the routed
layers, read 95.9 ps at SS on the same six pins, so global routing is the stage at which to judge the
tree, and that is how the trials below were judged. The net is smaller than the 80 um that run G allowed,
so the diameter alone is no sure cure; the number of sinks in a cluster sets how far a leaf reaches.

Hold at memory inputs
---------------------

Repair after the tree and after global routing judged the check-list RAM's ``wd_in[33]`` at +10 ps or
more, and the extracted layout read -8.7 ps before the hold stage. The path has no hold cell: a flop
(``u_ctrl.u_config.cl_wr_data[33]``) on a leaf at 187 ps and an inverter, against the RAM's clock at 237 ps
through its buffer and gate. ``flow/cts_post.tcl`` now puts a minimum delay of 20 ps
(``MEMORY_HOLD_MARGIN``) on the 1,916 memory input pins other than the clocks, which adds 20 ps to the hold
requirement there for the repairs after the tree and after global routing, and ``flow/hold_eco.tcl`` takes
it off before it judges the 6 ps goal. Sign-off reads only ``constraints/``. Repair's second hold step, with
``BUFx2``, now also keeps the 30 ps setup margin, which it did not have before.

Judged at global routing
------------------------

Run H clusters 20 sinks within 50 um, as release 1.0 did, still without dummy loads. Trial H2 is the same
flow with 30 sinks within 50 um, run beside it from the same placement on 6 threads. Clock slews are
OpenSTA's at SS with the global-route parasitics (``estimate_parasitics -global_routing``); sign-off judges
the limit at TT, where run G read 0.89 times its estimate at SS.

=============================================== ============ ============ ============
figure at global routing                        run G        run H        trial H2
=============================================== ============ ============ ============
clusters (sinks, diameter)                      30, 80 um    20, 50 um    30, 50 um
tree builder's buffers                          1,526        1,613        1,527
worst register clock pin slew, SS (ps)          95.9         64.4         60.8
register clock pins over 55 ps, SS              not counted  13           21
scan links across leaves after the restitch     not counted  1,870        1,764
hold cells in the database                      not counted  3,301        3,141
setup (ps)                                      +44.9        +31.0        +31.0
hold (ps)                                       not counted  +8.3         +9.6
hold at memory inputs without the margin (ps)   not counted  +30.0        +30.1
slew repairs                                    35 buffers   51 buffers   39 buffers
wire length (um)                                620,986      626,610      622,461
overflow                                        0            0            0
=============================================== ============ ============ ============

In both the worst clock pins are the 13 flops of ``u_array.u_sched.host_rd_data`` behind their gate, on
a leaf net that a ``BUFx8`` drives from its west end across 30 um; the cluster settings do not touch it.
H2's tree is 86 buffers smaller with a lower worst slew, but run H had already gone on with the make
flow; the difference was not worth the 45 minutes of a new tree. Setup at global routing is 14 ps lower
than run G's, at the repair's 30 ps margin; the path was not read. Run G's hold cell count after the
tree was 2,443, so the margin and the smaller clusters cost about 850 hold cells, an estimate since the
counts were taken at different stages.

The change order on run G's base
--------------------------------

Before run H's router started, the change order was applied to run G's final database as a trial
(``eco/apply_change.tcl`` from commit f182ac3, 8 threads): 296 cells added, 3 of them registers, 3,498
nets to route again. The router's first iteration reached 80% in 39 minutes at 28.7 GB with 2,932
markers counted and had not stopped on a pin without an access point; it was then ended, since the base's
router needs the memory. In release 1.0 the ECO's router had stopped on DRT-1231 after about 25 minutes.
The ECO script now ends an attempt whose router stops so, and the next attempt starts from the base's
database with the named nets' wires cleared before its only router run (``doc/eco.rst``).

Run H to the end
----------------

Run H went on from global routing (commit 10a506d's tree and routing settings). The router converged to 0
markers in seven iterations (27,043 markers after the first), in 1 h 56 min on 14 threads with a peak of
31.5 GB.

The hold stage of the original script then left one endpoint short: the chain head
``u_array.g_lane[3].u_lane.fifo[323]`` behind ``scan_in[12]``, whose path is the port buffer (already the
slowest flavour) and 30 um of wire, against a capture clock that arrives 69 ps after the port's reference
register through its lane's gated FIFO row. The whole ``signoff run`` on that layout failed ``slack`` on it
alone (-2.9 ps at SS, -0.3 ps at TT, +1.5 ps at FF) and ``goals`` on the FF figure; everything else passed,
the clock slew at 46.5 ps. The hold stage (``flow/hold_eco.tcl``) now also repairs endpoints that are short at
SS and, where the data path has no slower flavour left, moves the endpoint's register to a slower flavour and
the clock buffers below its clock gate to faster ones, each swap kept only if setup does not fall and no other
endpoint falls short. That fixed the chain head, and the second whole run passed ``slack`` in every mode and
corner, but read the hold goal at 5.59 ps (``ring_in_data[27]`` to ``u_ring.in_data[27]``) where the
stage's own extraction read 9.79 ps. The stage now keeps 6 ps of guard, not 2, on paths from input ports.

While the flow files were being changed, ``make hold`` started the tree stage again, because
``flow/memory_inputs.tcl``, one of that stage's inputs, had gained a procedure; it was stopped during global
routing. The file was restored byte for byte (the procedure moved to ``flow/check_sdc.tcl``), and the stage
keys of the tree and global-routing stages were set back to the values that the restored inputs give, which
the stage script's own key computation confirmed. ``4_cts.odb`` is the stopped rerun's, from the same
commands and inputs but for that procedure; the rerun inserted the same 1,799 hold buffers. Global routing,
the router and all later stages are run H's.

The third whole ``signoff run`` (``signoff run -j 10 --record``, hold stage of commit 28fd12c) ends:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 328 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 913 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 87 of the die's 432 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1072 s
   FAIL  goals        3 of 5 items passed, 0 s
           fail die_area_um2: 41024 (at most 36900) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN colusa_bpd (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The ``lock`` check was not applicable in the working tree of the run, which has no locked limits beside it;
the release rebuild from a clean checkout ran it and it passed there. That rebuild (commit e89c0ab,
``runs/release_1_1.rst``) produced run H's final database byte for byte, and the change order on it, so
the figures below are release 1.1's. The hold stage swapped 27 cells for 204 endpoints.

================================= ============== ============== ==============
figure                            release 1.0    run G          run H
================================= ============== ============== ==============
power on the workload (mW)        156.4          82.6           83.2
memories, Liberty power (mW)      86.3           17.2           17.2
clock buffers and inverters (mW)  7.6 and 0.8    4.55           5.13
flops (mW)                        6.9            6.30           6.27
setup at SS (ps)                  +50.9          +59.2          +34.3
hold at FF (ps)                   +6.65          +1.99          +8.02
hold at SS (ps)                   met            +10.5          +11.3
static IR drop                    1.07%          0.51%          0.51%
worst clock slew at TT (ps)       36.2           85.6           46.5
clock skew, registers and SRAMs   59.3 ps        not run        77.9 ps
cells in the final database       66,952         65,776         66,637
hold cells at SRAM inputs         124            210            390
other hold cells                  2,448          2,336          2,911
================================= ============== ============== ==============

Our own checks on run H's final database pass: scan shift (16 chains, 13,689 flops, 1,754 shift cycles on
the final netlist), four-state reset (no unknown control output), SLVT share 6.8%, 22 SRAMs, pin access (0),
the layout check (outline, memories, halos, pins, layers, chains) and the clock report (77.9 ps of skew
over registers and SRAM clock pins, placement parasitics). The utilization check fails as listed in
``signoff/pending`` (44.9%). ``tests/checks/memory_inputs/run.sh`` passed on this layout and failed as it
must on its two bad inputs. ``runs/power_breakdown_1_1.rst`` splits run H's power; the smaller clusters
cost 0.6 mW of clock buffers against run G.

Run H's worst setup path at SS (+34.3 ps) runs from peeling's state register ``u_peel.state[2]`` to the
enable of bank 7's write-clock gate, a clock-gating check. It follows release 1.0's worst path to bank 7's
write data from the same engine, and now ends at the gate beside the bank's pin, which checks its enable
against the gate's own clock edge. Repair after global routing aims at a 30 ps margin, so setup at SS sits
near it; release 1.0 ended at +50.9 ps. No setup target is missed.

Port hold: the flow's figure against sign-off's
-----------------------------------------------

Run H's second whole run read ``ring_in_data[27]`` to ``u_ring.in_data[27]`` at +5.59 ps at FF, where an
OpenROAD session on the same layout with the flow's final constraints (``6_final.sdc``) and the flow's
extraction read +9.79 ps. The extraction is not the cause: the flow's ``6_final.spef`` of run H's final
layout equals the sign-off command's ``FF.spef`` byte for byte but for its date line, and one-corner and
two-corner sessions on that layout, with the command's libraries or the platform's, with the functional or
the flow's constraints, all read +8.72 to +8.76 ps for the path, against sign-off's +8.72.

The cause is the register that the port's budget refers to. Input and output delays refer to the clock
pin of the register nearest the clock's mean arrival (``at_mean_arrival``, ``signoff help timing``). The
sign-off command chooses it at each corner on the extracted layout: ``u_ring.u_fifo.g_entry[6].word[16]``
at FF, ``g_entry[0].word[2]`` at TT and ``g_entry[0].word[19]`` at SS. The flow chooses one register for
every corner, and the hold stage chose it in its two-corner session before its own swaps, which make some
clock buffers below clock gates faster; the constraints that it writes (``5_4_hold.sdc``, then
``5_route.sdc`` and ``6_final.sdc``) keep ``g_entry[1].word[10]``. At FF that register's clock arrived at
113.4 ps and sign-off's at 109.2 ps, so the flow launched the port's data 4.2 ps later and read hold 4.2 ps
better. On the final layout the flow's constraints, read again, choose ``g_entry[4].word[7]``, whose FF
arrival is within 0.1 ps of sign-off's choice.

The hold stage's 6 ps guard on paths from input ports covers this. The fix that would remove the guard, not
made in this release, is to judge port paths in the hold stage one corner at a time, with the reference
chosen again after the swaps, as sign-off does.
