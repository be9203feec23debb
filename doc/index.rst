==========
Colusa-BPD
==========

Colusa-BPD is the erasure-aware belief-propagation decoder block of the neutral-atom qubit controller, one
flat level in ASAP7 at 1.0 GHz with 22 SRAM macros. `The specification <plan.rst>`_ describes how a window is
decoded, the units and memories, the floorplan, power grid, clock tree and timing budget, and the readiness
for the change order. `The interface <interface.rst>`_ gives everything seen at the ports and registers, fully
enough to verify the block from. `The integration notes <integration.rst>`_ give the controller what it
needs to place four copies of the block: outline, pins, clocks and resets, port budgets, hand-off views,
the IR-drop share and the hold margin for flat timing, with the open items. `The design review
<design_review.rst>`_ lists every fault found in the plan and in the later changes to the architecture,
with its fix and the test or run that covers it. `The change-order ECO <eco.rst>`_ gives how the second revision is made on the routed base, what
it changed, its slack before and after, and its equivalence result.
