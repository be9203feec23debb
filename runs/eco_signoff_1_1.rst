Whole sign-off run of the change-order revision on the 1.1 working build
========================================================================

The run judges the revision's final layout: the ECO of ``doc/eco.rst`` made by ``make eco`` on the final
base database of the 1.1 working build (run H, flow of commit 28fd12c), in a working tree whose files
were those of commit f740b2d. ``make eco-signoff-run`` ran the whole ``signoff run`` of
``signoff/colusa_bpd_eco.toml`` from the patched tree, without ``--record``.

Verdict: SIGNOFF FAIL
---------------------

The table is written by ``scripts/release_record.py`` from the run's ``report.json``:

.. code-block:: text

   =========================== ============== ========= ============ ====================== =============================================================================================================================================================
   run                         configuration  --release verdict      checks                 items not passed
   =========================== ============== ========= ============ ====================== =============================================================================================================================================================
   change order, working build colusa_bpd_eco no        SIGNOFF FAIL 3 fail, 5 n/a, 26 pass frozen:placement (fail); frozen:listed (fail); goals:die_area_um2 (fail); goals:pending/power_mw (fail); record:power_mw (fail); record:setup_slack_ns (fail)
   =========================== ============== ========= ============ ====================== =============================================================================================================================================================

Each failed check failed on the configuration, not on the layout:

=========== ================================================================================================
check       cause
=========== ================================================================================================
frozen      ``frozen.except`` still named release 1.0's removed gates (``_062178_`` to ``_062182_``). On the
            1.1 base the patch removes ``_062558_`` to ``_062562_`` and the placement buffer
            ``place5301``: the six placement changes were not excepted, and the five listed names matched
            no change. ``signoff/colusa_bpd_eco.toml`` now names the six.
goals       the revision draws 83.19 mW on the workload, under the 120 mW goal, so its pending power row
            had to go (it has); the die area stays open on its row, as in the base
record      the revision's figures had not been recorded: ``runs/signoff.csv`` still held release 1.0's
            (power 156.41 mW, setup +32.3 ps); a run with ``--record`` writes them
=========== ================================================================================================

Everything else passed. ``equiv`` proved all six items (100 outputs, 13,723 next states, 13,692 clocks and
resets, 1,947 macro inputs, with ``scan_en`` at 0), so the ``tool:`` row that release 1.0 carried
(``colusa_bpd_eco:equiv:registers``) left ``signoff/pending``. ``slack``: setup +10.3 ps at SS
(``u_repair.state[0]`` to bank 4's ``wdata_in[3]``), hold +7.51 ps at FF, +11.31 at SS and +10.91 at TT
(``scan_in[12]`` to ``g_lane[3].u_lane.fifo[323]``), in both modes. ``power``: 83.19 mW on the workload at
TT. ``clocks``: slew 46.5 ps at TT. ``ir``: 0.51% on VSS. ``routing`` and ``drc`` (the command's default
draw): no violation. ``lock`` is not applicable from the patched tree, which has no locked copy beside it.

Our own checks of the same layout: ``make eco-count`` CHECK PASS at 303 of 400 (297 added, 0 moved, 6
removed; fill 1,018 added and 853 removed, not counted), and ``make eco-scan`` CHECK PASS through all 16
chains (13,692 flops, the longest 871, 1,758 shift cycles).
