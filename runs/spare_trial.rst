=======================================================
Metal-only trial of the change order on release 1.1
=======================================================

Before the 1.2 base was built, the change order was tried as a metal-only revision on release 1.1's final
base database (run H, the database of release 1.1's rebuild byte for byte). The question was how much a
revision that may only wire spare cells loses at the pins it changes, with no threshold-voltage swap, and
how big the pool must be.

How it ran
==========

``eco/metal_change.tcl`` with ``ECO_TRIAL=1``, on 4 threads, in the flow variant ``trial11`` of run H's build
folder:

1. fill taken out, the pool created as ``flow/spares.tcl`` places it and legalized with two sites of padding
   beside the locked base (961 cells, largest move 4.6 um),
2. each spare flop's clock pin moved to the nearest free leaf of its domain's tree,
3. the revision wired from the pool with no swap (148 spares: 145 gates and 3 flops),
4. the wires of every changed net and of every signal net of a cell within 1 um of a used spare removed
   (1,445 cells, 2,019 nets), and those nets routed again globally,
5. timing of every changed pin at SS and FF with global-route parasitics (``eco_trial_pins.tsv``).

The first runs found three faults in the script, each fixed before the figures below:

- The pool's clock check wanted the ports' nets to reach registers directly, which is true at placement but
  not on a routed base. The trial now names leaf nets.
- The prior's loads were classified with hold cells (``HB4xp67``) taken as loads, so the first figures had
  the forcing ``AND2`` ahead of the base's hold cell ``hold8755`` on ``win_prior``'s path (setup -61.2 ps,
  from the synchronizer through that hold cell). Hold cells are now followed like buffers.
- The second bit's classification then saw the first bit's new gate in its support and found no load.
  Every bit is now classified before any edit.

A 1.2 base without the last two fixes would have wired the prior wrongly or stopped; the sign-off ``equiv``
check of the revision is what would have caught the first.

Results
=======

================ ================= ================ ====================================================
region           worst setup, SS   worst hold, FF   worst path
================ ================= ================ ====================================================
prior            +197.6 ps         +29.6 ps         ``u_ctrl.win_prior[1]`` to bank 5 ``wdata_in``
lanes            +568.6            +18.5            synchronizer to ``entry_q[86]`` (lane 5)
synchronizer     +829.7            +32.3            first to second stage
ring             +829.7            +59.4
whole block      +167.7            -32.2            a path that the edit does not touch
================ ================= ================ ====================================================

The delay that the edit adds on the base's own paths is one gate: an ``AO21`` with its wire, 50.8 ps, on a
lane, and an ``AND2``, 42.3 ps, on the prior. Release 1.1's extracted slack at those places was 675.1 ps into
the spine write registers and 128.6 ps from ``win_prior`` (sign-off's SS parasitics), so the guard that the
1.2 base keeps there is 65 ps (``flow/spare_guard.tcl``).

Lines from the trial's log:

.. code-block:: text

   Spares: 961 cells, tie cells included (62 NAND2, 62 NOR2, 94 AND2, 66 OR2, 190 AO21, 72 INV, 58 BUF, 74 HOLD, 8 BUF4, 48 FLOP, 42 AO22, 40 OA21)
   ECO: the prior of the peeling engine forced at 29 pins
   ECO: 148 spares used (3 SDFHx1_ASAP7_75t_L, 10 NOR2x1_ASAP7_75t_SL, 73 AO21x1_ASAP7_75t_SL, 5 INVx2_ASAP7_75t_SL, 29 AND2x2_ASAP7_75t_SL, 9 OR2x2_ASAP7_75t_SL, 1 AO22x1_ASAP7_75t_SL, 2 BUFx4_ASAP7_75t_SL, 8 BUFx2_ASAP7_75t_SL, 8 NAND2x1_ASAP7_75t_SL)
   ECO: 1445 cells within 1 um of the used spares
   ECO: 2019 nets routed again
   ECO trial: setup 167.7 ps, hold -32.2 ps over the whole block

The prior took 11 ``AND2`` where the first estimate had 9, because some of its loads sit behind the base's
hold cells on separate nets. The prior region was raised from 18 to 24 ``AND2`` before the 1.2 base's
placement.

Trial on the 1.2 base at global routing
=======================================

The same script with ``ECO_TRIAL=2`` ran on the 1.2 base's globally routed database (``5_1_grt.odb``), whose
pool the flow placed, on one thread beside the base's router, after the review's two fixes to the edit
(``doc/design_review.rst``, S1 and S2): memory and port nets keep their wires, and spares are taken in name
order.

.. code-block:: text

   ECO: the prior of the peeling engine forced at 29 pins
   ECO: 146 spares used (3 SDFHx1_ASAP7_75t_L, 10 NOR2x1_ASAP7_75t_SL, 73 AO21x1_ASAP7_75t_SL, 5 INVx2_ASAP7_75t_SL, 27 AND2x2_ASAP7_75t_SL, 9 OR2x2_ASAP7_75t_SL, 1 AO22x1_ASAP7_75t_SL, 2 BUFx4_ASAP7_75t_SL, 8 BUFx2_ASAP7_75t_SL, 8 NAND2x1_ASAP7_75t_SL)
   ECO: 1333 cells within 1 um of the used spares, 136 of their pins on memory or port nets keep their wires
   ECO: 1820 nets routed again
   ECO trial: setup 168.9 ps, hold -49.9 ps over the whole block

================ ================= ================ ====================================================
region           worst setup, SS   worst hold, FF   worst path
================ ================= ================ ====================================================
prior            +200.3 ps         +6.7 ps          ``u_ctrl.win_prior[0]`` to bank 3 ``wdata_in``
lanes            +557.9            +25.7
synchronizer     +832.3            +12.9
ring             +832.3            +13.0
whole block      +168.9            -49.9            before the base's hold stage
================ ================= ================ ====================================================

The prior's 9 ``AND2`` (two fewer than on release 1.1, since the 1.2 base's hold cells on ``win_prior`` sit
differently) hold 200.3 ps of setup, so the base's 65 ps guard is not near. Hold here is the base's before
its hold stage, with global-route parasitics: the worst prior path (+6.7 ps, and +2.2 ps at one ``AND2``
input) ends at a memory input, whose hold the base's own hold stage sets after routing, and the edit's gate
only adds delay to it.

Sign-off's logic checks on the trial's netlist
==============================================

The trial's edited database was given to ``signoff run --only equiv,crossings,structure`` with the revision's
configuration, from the patched tree, before the base's router had finished.

The first run stopped in ``equiv``: the Verilog netlist held a cell and a wire of one name, since
``flow/spares.tcl`` names each tie cell's net after the cell (``spare_ctrl_tie_0``), and Yosys does not read
that back. The base's own ``equiv``, ``rtl`` and ``gatesim`` would have stopped the same way. The hold stage
now renames those nets (``flow/spare_nets.tcl``), the last of our steps before the netlist is written, so the
base that was already placed needed no new run, and the trial does the same.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 22 s
   PASS  crossings    10 of 10 items passed, 46 s
   ERROR equiv        5 of 6 items passed, 657 s
           error registers: 32 of 13746 registers' next states are undecided: u_repair.solution[0], u_repair.solution[10], u_repair.solution[11], u_repair.solution[12], u_repair.solution[13] and 27 more

``crossings`` accepts the synchronizer built from spares, with the entry that names them. ``equiv`` proves the
ports, outputs, clocks, resets and macro inputs but leaves the 32 next states of ``u_repair.solution``
undecided, as release 1.0's did: the GF(2) elimination, which the revision does not touch, and which
synthesis built differently in the base's netlist and in the revision's. Release 1.1's revision had been
proved whole, on a revision netlist in which synthesis happened to build it alike. ``signoff/pending`` lists
it with a reason that starts with ``tool:``, and the project's miter proof (``eco/prove_eco.tcl``, taken back
from release 1.0 with two changes: the used spare flops take the names of their registers, and Yosys's
register-kind suffixes are dropped on both sides) stands in:

.. code-block:: text

   ECO proof: 28544 outputs and 14064 inputs compared, 135 points in one netlist only
   RESULT eco_equivalence: PASS, the netlists are equivalent

The 135 one-sided points are the unused spare flops' state, which drives nothing but scan. With the two
synchronizer stages' names swapped in the rename list, the same proof fails:

.. code-block:: text

   ERROR: TCL interpreter returned an error: RESULT eco_equivalence: FAIL, the miter of the two netlists is not proved constant

What was not checked
====================

The trial ran no detailed routing and no extraction, so its figures are estimates, and the router's behaviour
next to the spares (DRT-1231) was not tried. The whole block's hold of -32.2 ps was not traced: it is on no
changed pin, and release 1.1's own extracted hold is +8.02 ps. The edit was not proved equivalent to the
revision on this database.
