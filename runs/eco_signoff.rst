Whole sign-off run of the change-order revision
===============================================

``make signoff-eco SIGNOFF_JOBS=9 SIGNOFF_FLAGS=--record`` ran the whole ``signoff run`` of
``signoff/colusa_bpd_eco.toml`` from the patched tree on the revision's final layout (the ECO of
``doc/eco.rst`` with its setup swaps), and wrote its figures to ``runs/signoff.csv``
(``runs/eco_signoff_report.txt``). It ended SIGNOFF FAIL: 25 checks passed, and three failed.

=========== ================================================================================================
check       what failed, and what followed
=========== ================================================================================================
frozen      the exception ``FILLER_*`` matched no change, because the check does not count fill. The other
            six items passed: ports, pins, pin order, outline, clock tree and placement, with 240 cells
            added, 5 removed, 7 resized and none moved. The exception is taken out.
goals       the die area, 41,024 um2 against 36,900 um2, as in the base. The row
            ``colusa_bpd_eco:goals:die_area_um2`` is added to ``signoff/pending``, since the base's row does
            not cover another configuration's name.
equiv       32 next states of ``u_repair.solution`` undecided against the revision's synthesized netlist.
            Listed with a ``tool:`` reason; ``eco/prove_eco.tcl`` proves the netlists equal.
=========== ================================================================================================

Everything else passed, among it slack (setup +32.3 ps at SS, hold +6.80 ps at FF, both modes), routing
(no open, short or rule violation), drc on the default draw, lvs, crossings with the new PEEL_FORCE
synchronizer, rtl against the patched RTL, the bench (16 of 16 items), gatesim, coverage and mutants. The
lock check is not applicable from the patched tree, which has no locked copy beside it; ``make eco-lock``
runs it from the project's root, where it passes.

A whole run with the corrected exception and pending rows has not been made, so the revision's verdict
under them is not shown. On the same layout ``make eco-count`` gives 245 of 400 (fill apart),
``make eco-prove`` PASS, and ``make eco-scan`` passes the shift through all 16 chains (13,692 flops, the
longest 871, 1,758 shift cycles). The step of ``make signoff-eco`` that was to run those three started in
the patched tree by mistake, since the sign-off line before it had changed directory, and began a
synthesis of the revision into the base's results; it was stopped, the base's synthesis was redone from its
own RTL, and the three checks were run by hand from the project's root. The Makefile now runs the tree's
sign-off in a subshell.
