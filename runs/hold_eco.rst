Hold repair on the routed layout of full pass 7
===============================================

Full pass 7 left +4.2 ps of hold at FF with extracted parasitics (``cl_wr_data[36]`` into the check-list
RAM's ``wd_in[36]``), under the 6 ps that flat timing in the controller needs. The repair after global
routing aims at 10 ps with global-route parasitics, and those put about 20 ps more delay on clock and data
paths than extraction does (``runs/restitch_signoff.rst``). On register paths the two errors cancel, but
port paths and a few SRAM inputs keep less than the margin. We therefore repair hold on the routed
database, judged with extracted parasitics, as a stage of the flow (``make hold``, ``flow/hold_eco.tcl``)
between detailed routing and the finish steps. Three runs decided how.

Delay cells, extraction in the same session
-------------------------------------------

The first version extracted parasitics, put a ``BUFx2`` at each of the 11 endpoints under 8 ps, and routed
the changed nets again. The router read the layout back with 802,702 markers at 30% of its first
iteration, and was stopped. Run from the base's ``6_final.odb`` without extraction, the change-order ECO
showed only 504 markers at the same point, so the extraction was the difference. Extraction now runs in a
session of its own (``flow/extract_spef.tcl``) that writes a SPEF for the repair to read. With that the
router counted 36 markers at 30% of its first iteration.

Delay cells, extraction apart
-----------------------------

This run selected the 88 endpoints under 10 ps and placed one ``BUFx2`` at each (predicted +13 to
+32 ps). The router stopped once with DRT-1231, a pin without an access point on a net that was not
changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingest.syndrome_mask\[69\]$_DFF_P_/SE does not have access point

The same pin had stopped the change-order ECO twice before. The script then clears that net's wires and
routes again, as the kit's notes advise, and the second attempt got past it. The router then took 31
minutes for its second iteration and stopped improving at 36 markers, 22 of them shorts, several against
clock nets and the new cells' nets. It skipped iterations up to its limit of 64:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 253.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 61.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 36.      (iteration 3, and every later one)

Hold after routing was +3.82 ps, with 2 endpoints under 6 ps, so the new wires also cost more than the
prediction allowed for. We did not keep this database.

Threshold-voltage swaps
-----------------------

The kit draws the SLVT, LVT and RVT flavours of a cell alike except for the implant layers, so a swap
to a slower flavour changes no placement and no wire, and the extracted parasitics stay valid. The repair
now walks each short path back from its endpoint and moves its cells one flavour slower (SLVT to LVT to
RVT) until the endpoint has 8 ps. A swap stays only where every path through the cell keeps 60 ps of setup.
On the 88 endpoints under 10 ps it swapped 10 cells, eight of them the launching flops (``SDFHx1`` from LVT
to RVT, about 10 ps more clock-to-output at FF):

.. code-block:: text

   Hold ECO: u_peel.u_list.u_macro/wd_in[36]      hold  +4.17 -> +14.74 ps
   Hold ECO: u_peel.u_counter.u_macro/waddr_in[1] hold  +5.09 -> +13.75 ps
   Hold ECO: 10 cells swapped for 88 endpoints, 0 endpoints left under 6.0 ps
   Hold ECO: after, setup 50.86 ps, hold 8.04 ps

=============================== ============== ============ =========================
run                             hold at FF     setup at SS  router markers
=============================== ============== ============ =========================
full pass 7                     +4.17 ps       +50.86 ps    0
delay cells, extraction apart   +3.82 ps       +50.89 ps    36, not cleared
threshold-voltage swaps         +8.04 ps       +50.86 ps    0 (no wire changed)
=============================== ============== ============ =========================

The figures are the repair script's own, with the SPEF of its extraction. The sign-off figures of the
final layout are in ``runs/final_signoff.rst``.

What this leaves open: the router's behaviour on an incremental route of this block (36 markers it could
not clear) is not understood, and the change-order ECO has to route new cells on the same layout. The
recovery from DRT-1231 and the clearing of the new cells' neighbours in ``eco/apply_change.tcl`` follow from
these runs.
