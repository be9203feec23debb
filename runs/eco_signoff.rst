Whole sign-off runs of the change-order revision
================================================

Both runs judge the revision's final layout: the ECO of ``doc/eco.rst`` on the final base database, with
its seven setup swaps (``build/flow/results/asap7/colusa_bpd/eco``). The layout did not change between them.

Second run: SIGNOFF OPEN (commit 3719a96)
-----------------------------------------

``make signoff-eco SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran the lock check from the project's root,
the whole ``signoff run`` of ``signoff/colusa_bpd_eco.toml`` from the patched tree, and our own checks of
the revision (``runs/eco_signoff_report.txt``). Every flow stage kept its result (inputs unchanged).

The run ended **SIGNOFF OPEN**: 26 checks passed, and two are open on rows of ``signoff/pending``:

=========== ================================================================================================
check       open item
=========== ================================================================================================
goals       the die area, 41,024 um2 against 36,900 um2, the base's outline, which the ECO keeps
            (``colusa_bpd_eco:goals:die_area_um2``)
equiv       32 next states of ``u_repair.solution`` undecided against the revision's synthesized netlist
            (``colusa_bpd_eco:equiv:registers``, a ``tool:`` row). ``eco/prove_eco.tcl`` stands in: ABC
            proves the combinational miter of the two netlists UNSATISFIABLE in 17 s (``RESULT
            eco_equivalence: PASS``), and ``rtl`` passes on the ECO netlist
=========== ================================================================================================

``frozen`` passed 7 of 7 items with the exception list that names only the three new registers and the
five removed gates. Everything else passed: slack (setup +32.3 ps at SS, hold +6.80 ps at FF, both
modes), routing (no open, short or rule violation), drc on the command's default draw of 87 windows (0
judged markers; 54,561 markers in the 14 rules that stock blocks also break are not judged), lvs, ir
(1.07% on VSS, 1.03% on VDD), crossings with the PEEL_FORCE synchronizer, rtl against the patched RTL, bench
(16 of 16 items), gatesim, coverage and mutants. Lock and record are not applicable from the tree: lock
compares nothing without a locked copy beside it, and ``make eco-lock`` runs it from the project's root,
where it passes; record wrote the 16 figures, which equal those of the first run.

Our own checks of the same target: ``make eco-count`` CHECK PASS at 245 of 400 (240 added, 0 moved, 5
removed; fill 643 added and 526 removed, not counted), ``make eco-prove`` PASS, and ``make eco-scan``
CHECK PASS through all 16 chains (13,692 flops, the longest 871, 1,758 shift cycles).

The same layout under the release bars (``make release-check``) is in ``runs/release_check.rst``.

First run: SIGNOFF FAIL (commit 86551b4's configuration)
--------------------------------------------------------

The first whole run failed on three checks: ``frozen``, because the exception ``FILLER_*`` matched no
change (the check does not count fill); ``goals``, the die area, whose row did not yet cover the revision's
configuration name; and ``equiv``, the undecided ``u_repair.solution`` next states, not yet listed. The
row ``colusa_bpd_eco:goals:die_area_um2`` and the ``tool:`` row were added with that run's record; the
exception was meant to go in the same commit, but only its reason changed, and it went in 3719a96. A retry
of ``equiv`` alone (``--only equiv``) under the same command gave the same 32 undecided next states.
