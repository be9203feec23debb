The release bars on both revisions
==================================

``make release-check`` ran ``signoff run --release`` on both revisions' final layouts as they stand in the
build folder, each into a folder of its own: the base from the project's root (commit 3719a96) and the
change-order revision from the patched tree. Nothing was rebuilt for it, and it is not the rebuild of a
release from a clean checkout of its commit, which had not been run then.

Under the release bars nothing may be open, so every row of ``signoff/pending`` becomes a failure:

=============== ===================================================================================
revision        what ``signoff run --release`` says
=============== ===================================================================================
base            SIGNOFF FAIL colusa_bpd (not signed off): 28 passed; failed: goals. The one failure
                is the die area, 41,024 um2 against 36,900 um2 (``colusa_bpd:goals:die_area_um2``)
change order    SIGNOFF FAIL colusa_bpd_eco (not signed off): 27 passed; failed: equiv, goals. The
                failures are the same die area (``colusa_bpd_eco:goals:die_area_um2``) and the 32
                undecided ``u_repair.solution`` next states (``colusa_bpd_eco:equiv:registers``, a
                ``tool:`` row); ``record`` passes here, comparing the figures of ``runs/signoff.csv``
=============== ===================================================================================

Every other check gave the same result as in the revisions' whole runs without the release bars
(``runs/final_signoff.rst``, ``runs/eco_signoff.rst``).
