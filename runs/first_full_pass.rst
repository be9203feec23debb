First full pass: scan, clock tree and the stop at pin access
=============================================================

This run took the placed design of ``runs/first_placement.rst`` with the new scan and clock tree stages
(commit 74e685d and the hook fix of 1eeac94) on 8 cores. It reached global routing and stopped in the
router's pin access. It decided three things: the post-tree repair margin, the delay cells for hold, and
the orientation of every memory.

Scan
----

The swap after the floorplan turned all 13,275 ``DFFHQNx1`` into ``SDFHx1``, and the stitcher built 15
core chains of 840 or 841 flops and a ring chain of 663. The check of unconstrained endpoints after
stitching was clean, and ``scripts/check_floorplan.py`` traced all 16 chains on the placed database.
The scan shift simulation passed all 16 chains on netlists written from the placed and the clock tree
databases.

The stitcher ran in the hook after the placement without pins, which the flow skips when the pins are
already placed (``All pins are placed. Skipping global placement without IOs``). Every flop still stood
at the origin, so the bands and their order were arbitrary, and repair later put 14 to 146 buffers into
the links of each chain. The stitcher now runs after global placement and stops on a flop without a
location.

Clock tree
----------

In the first try the post-tree hook followed only buffers named ``clk*``, so it missed the tree builder's
``delaybuf_*`` cells and hung 14 of the 31 SRAM clock pins on the root net, up to 150 um from their
driver::

  Clock tree: u_peel.u_list.u_macro clk on clknet_leaf_70_clk, driver 149.4 um away
  Clock tree: u_array.u_sched.g_ram\[3\].u_ram.u_macro clk on clk, driver 126.6 um away

The hook now follows every buffer and inverter of the tree and takes only leaf nets that clock flops.
Every SRAM clock pin then landed 5 to 46 um from its leaf driver.

With a hold margin of 20 ps the repair after the tree found 12,208 endpoints with hold violations and
stopped with them half done::

  [INFO RSZ-0046] Found 12208 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 12860 hold buffers.
  worst slack min -44.66

9,813 of those buffers drove a scan data pin: most scan links had between 10 and 20 ps of hold slack
before repair, so the margin alone put a buffer on three quarters of them. These links were the
arbitrary ones described above, and the trial below had the same. The rest sat at the SRAM
inputs, where the macros' 50 ps hold meets a clock that arrives about 30 ps after the launching flops
behind clock gates. Our clock report (``scripts/clock_report.py``, placement parasitics) gave:

========= ======= ========================= =========================
corner    sinks   registers, min/mean/max   SRAM clock pins, min/max
========= ======= ========================= =========================
slow      12,665  228.8 / 267.0 / 308.5 ps  274.7 / 296.9 ps
fast      12,665  133.3 / 156.0 / 180.7 ps  160.3 / 171.9 ps
========= ======= ========================= =========================

A trial of the clock tree stage alone with a margin of 10 ps and the HB delay cells freed for that
repair (they are barred with every other xp-size cell) found 2,277 endpoints and left 2,280 hold cells,
almost all of them HB delay cells, in the database, with setup at +35.9 ps and hold at +9.6 ps after
repair. (The repair's own summary line counts 742 inserted buffers; the count here is of the database.)
A trial with ``-balance_levels`` gave the same tree, 1,794 buffers, 907 dummy loads and 45 delay buffers
in both, so it was dropped. Both changes are in ``flow/cts.mk`` and ``flow/cts_post.tcl``.

Pin access
----------

Global routing stopped in pin access before any route::

  [ERROR DRT-0073] No access point for u_peel.u_counter.u_macro/rdata_out[0] (fakeregfile_128x64).
  [ERROR DRT-0073] No access point for u_peel.u_list.u_macro/rd_out[0] (fakeram7_2048x39).

Both memories lay turned by 90 degrees, and both failing pins are the first read-data pin, 48 nm from the
memory's corner. In the LEF that pin (``RECT 0.000 0.048 0.024 0.072`` on M4) sits beside the first VSS
strip (``RECT 0.048 0.000 20.282 0.096``). Unturned, the router reaches it along M4 from outside. Turned,
the only way in is a via to M5, and the M4 pad of ``VIA45`` (46 x 24 nm) ends 24 nm from the 96 nm wide
strip, where the technology asks 72 nm from wide metal. We tried the pin access step alone on the clock
tree database:

=============================================== =====================================
trial                                           result
=============================================== =====================================
as placed                                       DRT-0073 on both pins
mirrored, so the first pin is at the other end  DRT-0073 on both pins
moved so that an M4 track crosses the pins      DRT-0073 on both pins
moved by half an M5 pitch                       DRT-0073 on both pins
via in pin allowed on M4 and M5                 DRT-0073 on both pins
both memories upright                           no DRT-0073 on any memory pin
=============================================== =====================================

Note that DRT-0073 ends pin access, so each trial reported one pin per memory and could not show whether
the other pins had access. The failing pin is not the only one. In the check-list RAM's LEF, 35 of the 92
signal pins (among them ``wd_in[0]``, ``addr_in[0]``, ``addr_in[8]`` and ``ce_in``) lie 24 nm from the end
of a 96 nm supply strip on M4, so no choice of connected bits lets that RAM turn.

The fix is in the floorplan: every memory stands upright. The check-list RAM stands along the east edge
and sets the core height (166.65 um with room for track snapping), the counter regfile stands in the
south band under lane 4's message RAM, and the rest is laid out symmetrically about the spine west of the
check-list RAM. The outline grows from 238.518 x 170.370 um to 239.652 x 171.180 um. The floorplan check
now fails a turned memory.

West pins
---------

With the memories upright, the next run (commit d0bc62b) met the clock tree stage at +32.6 ps setup and
+9.8 ps hold after repair (2,205 hold endpoints, 2,231 hold cells), and global routing stopped in pin
access again, now on all 102 west-edge ports::

  [ERROR DRT-0074] No access point for PIN/ring_in_data[13].
  [ERROR DRT-0074] No access point for PIN/ring_clk.

The pin script gave every port the north pins' shape, 24 nm wide and 192 nm tall. On the west edge that
is a rectangle across the horizontal M4 tracks, which the technology's right-way rule leaves without
access. West pins are now 192 nm long into the die and 24 nm tall, on an M4 track; with that change made
in the database, pin access finished with no error on any of the 6,323 pins. The floorplan check now
fails a pin that does not reach into the die.

Not run
-------

Detailed routing, GDS, extraction and sign-off did not run on this floorplan.
