============================
Colusa-BPD integration notes
============================

The controller carries four copies of ``colusa_bpd``, each placed as one hard block. The north edge of
every copy abuts the feedforward hub and carries both streams on ``clk``. The west edge carries the
register ring on ``ring_clk``, taking frames from the block upstream and passing them to the block
downstream, and below it the scan ports. The south and east edges have no pins. The block takes its supply
on M7 straps, and M8 and M9 above it belong to the controller. The block comes in two revisions, the base
and the change-order revision with the peeled-variable rule (see `Change-order revision`_), with the same
outline, pins, clocks and constraints. ``make handoff`` writes every view that the controller needs from
each revision's final database (see `Timing models and views`_).

Figures that depend on a layout run are kept in one table at the end (`Figures of the final base
layout`_), each with the run it comes from. The rest is fixed by the frozen netlist, the floorplan scripts
and the constraints.


Outline
=======

The outline is a rectangle with the long side north. ``flow/floorplan.tcl`` sizes it from the synthesized
netlist, and since the check-list RAM sets its height, it stays the same from run to run.

==== =================== ========== =====
     width x height (um) area (um2) ratio
==== =================== ========== =====
die  239.652 x 171.180   41,024     1.400
core 235.332 x 166.860   39,267     1.410
==== =================== ========== =====

The core lies 2.16 um (8 rows) inside each die edge. The block must be placed unrotated (R0), because a
mirrored copy would reverse the north order, which must match the hub's from west to east. Signals use M1
to M7, and the abstract LEF blocks each of these layers over the whole outline, so the controller routes
across the block on M8 and M9 only.

The outline misses the die-area goal of the limits (36,900 um2, which is 50% starting utilization of the
synthesized cells and macros at 1.4:1). The check-list RAM (``fakeram7_2048x39``, 20.33 x 166.6 um)
stands upright along the east edge and sets the core height at 166.6 um, and a 1.4:1 core of that height
needs about 40,900 um2 of die. On its side the RAM would allow a lower core, but then 35 of its signal pins
(``wd_in[0]``, ``addr_in[0]``, ``addr_in[8]`` and ``ce_in`` among them) have no legal access, because each
lies 24 nm from the end of a 96 nm M4 supply strip, so no choice of connected bits lets it turn. For the
same reason the starting utilization stays under the 50% that the outline was to be sized for. Both misses
stand in ``signoff/pending``.


Pins
====

``flow/pin_order.txt`` is the authority for the north edge. It names one port per line from west to east,
the hub follows the same file, and the hand-off carries a copy. The pin script (``flow/pins.tcl``) stops
with an error when the file names something that is not a port, or when it does not run through the
syndrome group, then ``clk`` and ``rst_n``, then the correction group. The west edge is placed by group.
The table gives the groups in order and the positions that the script computes from the outline, with x
from the die's west edge and y from its south edge.

===== ====================================================== ===== ==============================
edge  pins, in placement order                               layer position
===== ====================================================== ===== ==============================
north ``syn_data[0]`` to ``syn_data[127]``, ``syn_valid``,   M5    x = 9.59 to 117.83 um, about
      ``syn_last``, ``syn_ready``, from west to east               0.83 um apart
north ``clk``, ``rst_n``                                     M5    x = 119.33 and 120.33 um
north ``cor_ready``, ``cor_valid``, ``cor_last``,            M5    x = 121.83 to 230.07 um, about
      ``cor_data[0]`` to ``cor_data[63]``, from west to east       1.64 um apart
west  ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,       M4    y = 167.76 down to 147.21 um,
      ``ring_in_data[0]`` to ``[31]``, ``ring_out_valid``,         about 0.31 um apart
      ``ring_out_data[0]`` to ``[31]``, from north to south
west  ``scan_en``, ``scan_in[0]`` to ``[15]``,               M4    y = 23.97 down to 3.42 um,
      ``scan_out[0]`` to ``[15]``, from north to south             about 0.64 um apart
===== ====================================================== ===== ==============================

That makes 200 pins on the north edge and 101 on the west edge. Each pin is 24 nm wide and reaches 192 nm
into the die. It is snapped to its routing track (48 nm on M4 and M5), so two neighbours can sit a track
closer or further apart than the table says. The LEF gives every shape exactly.

VDD and VSS are M7 straps that run north to south across the whole block. They are 0.288 um wide, each net
repeats every 5.4 um, and the two nets alternate 2.7 um apart. These straps are the block's supply pins
(43 for VDD and 44 for VSS in full passes 6 and 7).


Clocks, resets and modes
========================

============ ======== ========= ===================================================
clock port   ``func`` ``shift`` clocks
============ ======== ========= ===================================================
``clk``      1.0 ns   10 ns     the core, the north streams and scan chains 0 to 14
``ring_clk`` 10 ns    10 ns     the ring side and scan chain 15
============ ======== ========= ===================================================

The two clocks are asynchronous. Every crossing inside the block goes through a synchronizer, the Gray
config FIFO or a held word behind a synchronized toggle, so the controller can take the clocks from
unrelated sources. The block was timed with 30 ps of setup and 8 ps of hold uncertainty on both.

Both resets are active low and asynchronous at the pins, and each is synchronized inside the block. They
can be asserted and released at any time and in either order. The constraints bound the wire from each
reset pin to its first synchronizer stage to 1,000 ps (10,000 ps in ``shift``) and time no hold on it, so
the controller owes the resets no timing beyond their minimum lengths. These come from `interface.rst
<interface.rst>`_ (Minimum lengths), which also gives the full effect of each reset.

============== ============================= =========================================================
reset          minimum low time              effect
============== ============================= =========================================================
``rst_n``      4 ``clk`` cycles              abandons the current window, and keeps the configuration,
                                             the config FIFO, the graph and the SRAM contents
``ring_rst_n`` 4 ``ring_clk`` cycles (40 ns) clears the ring side, the config FIFO and the core's
                                             configuration, and lets the core finish its window
============== ============================= =========================================================

There are two modes. In ``func`` the controller holds ``scan_en`` at 0. In ``shift`` it holds ``scan_en``
at 1 and runs both clocks at 10 ns, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. No chain
mixes the two clocks. Every link leaves from the scan flop's QN output, so a chain of odd length returns
its input inverted. Both resets must be applied after a shift, before functional use.


Port budgets
============

A budget is the part of the cycle that belongs to the outside of the block. The north and west budgets
are the specification's, and the minimum delay of every port is 0.

======================================================== ============ =========== ============ =====
ports                                                    clock        input delay output delay load
======================================================== ============ =========== ============ =====
``syn_data``, ``syn_valid``, ``syn_last``, ``cor_ready`` ``clk``      400 ps
``syn_ready``, ``cor_data``, ``cor_valid``, ``cor_last`` ``clk``                  400 ps       5 fF
``ring_in_valid``, ``ring_in_data``                      ``ring_clk`` 4.5 ns
``ring_out_valid``, ``ring_out_data``                    ``ring_clk``             4.5 ns       10 fF
``scan_in``, ``scan_out``, in ``shift``                  its chain's  4.5 ns      4.5 ns       10 fF
======================================================== ============ =========== ============ =====

In ``shift`` the stream and ring ports take 4.5 ns as well, and every output is loaded with 10 fF. In
``func`` the scan ports carry no data, but they are still bounded, chains 0 to 14 with the north budget on
``clk`` and chain 15 with the ring budget on ``ring_clk``. Every input was timed as driven by
``BUFx4_ASAP7_75t_R``, and every port meets a buffer of its own inside the block. A weaker driver or a
larger load changes the port timing, and the models show by how much.

The budgets count from the mean clock arrival at the block's registers, not from the clock pin. Each delay
is set against the register whose clock arrival is nearest the block's mean at every corner, and the
registers on port paths stay close to that mean (port skew in the table). At the top the hub's clock must
therefore be balanced to the block's insertion delay. For example, the hub's clock-to-output and the wire
into ``syn_data`` must together land within 400 ps after ``clk`` reaches the block's registers, and
``cor_data`` is ready 400 ps before the next such arrival. An input that changes before that arrival takes
the difference out of the hold margin (see `Hold margin for flat timing`_).

On the ring, the 4.5 ns of one block's outputs and the 4.5 ns of the next block's inputs are separate
assumptions and do not add up to one path. The connection between two blocks is timed at the top from the
models.


Timing models and views
=======================

``make handoff`` brings both revisions up to date and writes these files into ``build/flow/handoff/base``
and ``build/flow/handoff/eco``.

======================== ===========================================================================
file                     content
======================== ===========================================================================
``6_final.gds``          layout, with the 22 memories as empty cells, because the kit has no
                         layout for them
``6_final.odb``          routed database
``colusa_bpd.lef``       abstract with the pins and supply straps, M1 to M7 blocked over the outline
``colusa_bpd_slow.lib``  timing model at the slow corner (SS)
``colusa_bpd_fast.lib``  timing model at the fast corner (FF)
``colusa_bpd_views.sdc`` the constraints that both models are written from
``6_final.v``            final netlist
``6_final.spef``         parasitics extracted from the final database
``colusa_bpd_func.sdc``  constraints of the functional mode
``colusa_bpd_shift.sdc`` constraints of the shift mode
``pin_order.txt``        north pin order, a copy of ``flow/pin_order.txt``
======================== ===========================================================================

The models are written by ``flow/handoff_views.tcl`` under these conditions:

- Each corner's model comes from a session of its own with only that corner loaded. With both corners in
  one session the fast model took the slow corner's clock-to-output, which would hide hold misses at the
  top.
- They are written from the functional constraints with the ``set_driving_cell`` line taken out, which
  gives ``colusa_bpd_views.sdc``. With a driving cell on the clock port ``write_timing_model`` counts that
  driver's delay into every arc. Without it the controller's own drivers are timed against the model's
  pin capacitances.
- They hold the ``func`` mode only, with ``scan_en`` at 0. The shift mode is timed at the top from the
  netlist, the SPEF and ``colusa_bpd_shift.sdc``.
- The clocks are propagated through the built tree with a source latency of 0, so every arc counts from
  the clock pin and includes the block's insertion delay.
- The memories have typical-only Liberty views. Their arcs carry a 10% derate (0.90 early and 1.10 late)
  in place of the 5% of every other cell and net, and every arc through a memory is an estimate.
- ASAP7 has one set of RC rules, so one SPEF serves both corners.

The abstract LEF is written in the slow session. Flat timing at the top reads the netlist and the SPEF
with ``colusa_bpd_func.sdc`` or ``colusa_bpd_shift.sdc``, and it relies on the hold margin below.


Power and IR drop
=================

Power is measured on the testbench's workload (``+test=workload``) on the final netlist at the typical
corner (0.70 V), with extracted parasitics, and it leaves out glitches. The figure has two parts that rest
on the memories' placeholder views and so are estimates. The limits add the requirements' estimates to
each memory instance (2 mW for each 64-word macro, 3 mW for the 128- and 256-word ones and 5 mW for the
2048x39, 52 mW in all). On top of that the kit's memory views charge their own internal power, almost all
of it 1.345 pJ for every edge on a memory clock pin. A real memory draws little with its select low, and
in release 1.1 every memory clock is gated by the memory's select, so this part follows the workload's
accesses.

The split of the workload power, by the sign-off power check's ``power/instances.tsv``:

=========================================== =================== =====================
part                                        release 1.0 (mW)    release 1.1 (mW)
=========================================== =================== =====================
memories, the requirements' estimates       52.0                52.0
memories, the kit's views' internal power   86.3                17.2
clock tree buffers and inverters            7.6                 5.1
clock tree dummy loads                      0.8                 0
flops                                       6.9                 6.3
logic, clock gates, hold and delay cells    2.8                 2.6
total                                       156.4               83.2
=========================================== =================== =====================

Release 1.4 (commit 6b1ce0a, ``runs/release_1_4.rst``) draws 83.43 mW (base)
and 83.44 mW (change order) on this workload, under the 120 mW goal, so the controller's budget for four
decoders is about 334 mW on this workload, against 626 mW for release 1.0 (commit 22da0bb). The split above
is from release 1.1's working build, run H (``runs/power_breakdown_1_1.rst``); later releases add the spare
pool and its leakage and were not split again. No release is signed off.

The static drop limit of 2% per rail covers the whole path from the controller's supply down to the
cells, and the drops of the two levels add. The block's own drop is measured at that power with ideal
supplies at its M7 pins, so it covers M7 down to the cells and nothing above. The controller's M8 and M9
grid gets the rest, and the rule for the integrator is:

   At the block's current, the drop of the controller's grid from its supply to the M7 pins of each copy
   must stay within 2% less the block's worst rail, on VDD and on VSS alike.

The table gives the share that this leaves. The block's figure assumes that every M7 strap is held at
the supply, so the controller's M8 straps must cross and contact every M7 strap of each copy. A strap
left without vias raises the block's own drop above its measured figure.


Hold margin for flat timing
===========================

The controller times its four blocks flat, and hold inside a block then reads a few picoseconds worse
than in the block alone (4 to 6 ps on this kit). The block therefore leaves at least 6 ps of hold at FF
with extracted parasitics on every path, port paths included, on top of the 8 ps hold uncertainty. The
repair after global routing aims at 10 ps with estimated parasitics, and extraction takes up to 16 ps of
that from port paths and SRAM inputs. After detailed routing, ``flow/hold_eco.tcl`` therefore judges hold
with extracted parasitics and moves the cells of each path under 10 ps to a slower threshold voltage, which
changes no wire. The figure that is left is in the tables at the end.

Change-order revision
=====================

The second revision adds the peeled-variable rule of the change order, selected by CTRL[4] (PEEL_FORCE).
Its own ``doc/interface.rst`` (in the patched tree that ``make eco-tree`` writes) states the rule and its
timing. It is an ECO on the final base layout, with the macros, pins, power grid and clock tree frozen, so
it has the same outline, pins, clocks, resets, port budgets and constraints as the base revision. Its
views come from its own database into ``build/flow/handoff/eco``, and ``doc/eco.rst`` gives what the ECO
changed, its slack before and after, and the result of its sign-off run.

From release 1.2 on, the base carries a pool of 968 spare cells (about 1.5% of its standard cells, SLVT
gates, LVT flops in pairs, RVT delay cells and tie cells), and the change order is a metal-only revision
that wires 146 of them, so the two revisions share every base-layer mask. The spares are generic cells with
their inputs tied low and their outputs open, in the base's scan chains where they are flops, and they add
only their leakage and the flops' clock load to the base's power. A later functional change can use the
rest of the pool in the same way (``doc/plan.rst``, Spare cells).

Open items and what the passes rest on
======================================

The misses in ``signoff/pending`` have one cause: the die area of both revisions and the starting
utilization come from the upright check-list RAM (see `Outline`_).

============================================ ==================================================================
key                                          miss
============================================ ==================================================================
``colusa_bpd:goals:die_area_um2``            die of 41,024 um2 against the goal of 36,900 um2
``utilization``                              starting utilization of 45.1% under the specification's 50%
``colusa_bpd_eco:goals:die_area_um2``        the same die in the change-order revision
============================================ ==================================================================

Neither revision is signed off. Releases are named by commit: release 1.0 is commit 22da0bb, release 1.1 is
commit e89c0ab, release 1.2 is commit 99753dc, release 1.3 is commit 6fcb7db and release 1.4 is commit
6b1ce0a. In release 1.4 every pin of both revisions is within its slew and capacitance limits and every clock
pin within the 60 ps clock-slew limit, and both whole runs end SIGNOFF OPEN on the listed die area alone
(``runs/release_1_4.rst``). The release bars were run on releases 1.0 and 1.1, where both revisions fail on
their open items (``runs/release_1_1.rst``, ``runs/release_1_0.rst``), and not on releases 1.2 to 1.4.

The sign-off passes rest on the following, as the sign-off command notes them:

- The 22 memories are black boxes. The kit has no layout for them, so DRC and LVS take them as their LEF
  pins. Their timing views are typical only, so paths through them are estimates, and their power is
  only what their views and the limits state.
- ASAP7 has no LVS deck. The GDS's metal and vias are traced to the cells' pins, and no device is
  extracted.
- The DRC deck runs on a sample of the die's windows, and markers in the rules that stock blocks also
  break are not judged.
- The routing check holds the clock nets to the LEF's spacing, not to their double-spacing rule.
- The RTL and equivalence comparisons run with ``scan_en`` at 0 and leave out ``scan_out``, and a few RTL
  compare points rest on random cycles rather than a proof.
- The crossing check judges structure only, and it leaves Gray coding and the stability of held words to
  the testbench.
- The power activity comes from a run without cell delays, and one set of RC rules serves both the slow
  and the fast corner.


Figures of the final base layout
================================

The table holds the figures of the final base layout (``runs/final_signoff.rst``, flow of commit 96a505b):
full pass 7 with the hold stage, from the whole ``signoff run`` and our own checks on it, and from the
hand-off views that ``make handoff`` wrote from it. Slack is taken with extracted parasitics.

================================= =================================================================== ===========
figure                            value                                                               run
================================= =================================================================== ===========
setup slack, SS, both modes       +50.9 ps                                                            final base
hold slack, FF, both modes        +6.65 ps (``ring_in_data[12]`` to ``u_ring.in_data[12]``), against  final base
                                  at least +6 ps required
port skew, ``clk``                26.5 ps                                                             final base
clock slew, typical corner        36.2 ps at most                                                     final base
``cor_valid`` clock-to-output     261 to 366 ps (fast model) and 450 to 682 ps (slow model)           final base
                                  over its load range
power on the workload             156.4 mW at 0.70 V, about 223 mA (estimate)                         final base
static drop of the block          1.07% (7.5 mV) on VSS, 1.03% (7.2 mV) on VDD                        final base
controller's share of the drop    0.93% (6.5 mV), 2% less the block's worst rail                      final base
cells in the final database       66,952, of which 6.7% SLVT                                          final base
starting utilization              44.9% against the specification's 50%, a listed miss                final base
utilization of the final database 49.2%, not judged                                                   final base
scan chains                       15 core chains of 868 or 869 flops and a ring chain of 664, ordered final base
                                  by clock leaf
DRC sample                        87 of the die's 432 windows a draw, 54,578 markers not judged in    final base
                                  rules that stock blocks also break
================================= =================================================================== ===========


Figures of the change-order revision
====================================

The table holds the figures of the change-order revision's final layout (the ECO of ``doc/eco.rst`` on the
final base), from its second whole ``signoff run`` (``runs/eco_signoff.rst``, commit 3719a96) and from the
hand-off views that ``make handoff-eco`` wrote from it. Outline, pins, clocks, resets, port budgets and
constraints are the base's.

================================= =================================================================== ===========
figure                            value                                                               run
================================= =================================================================== ===========
setup slack, SS, both modes       +32.3 ps (bank 0 write data through the new multiplexers)           ECO second
hold slack, FF, both modes        +6.80 ps (``ring_in_data[12]`` to ``u_ring.in_data[12]``), against  ECO second
                                  at least +6 ps required
port skew, ``clk``                26.5 ps                                                             ECO second
clock slew, typical corner        36.2 ps at most                                                     ECO second
``cor_valid`` timing arcs         every delay and transition table of ``cor_valid`` within 0.4 ps of  ECO views
                                  the base's, at both corners, at its smallest and largest entry
power on the workload             156.4 mW at 0.70 V (estimate)                                       ECO second
static drop of the block          1.07% (7.5 mV) on VSS, 1.03% (7.2 mV) on VDD                        ECO second
controller's share of the drop    0.93% (6.5 mV), 2% less the block's worst rail                      ECO second
cells in the final database       67,187                                                              ECO second
scan chains                       the base's 16, with chain 12 at 871 flops and the ring chain at 665 ECO second
DRC sample                        87 of the die's 432 windows, 54,561 markers not judged in rules     ECO second
                                  that stock blocks also break
================================= =================================================================== ===========
