Fourth whole sign-off run (full pass 7): scan links by clock leaf
=================================================================

This pass takes ``colusa_bpd`` from RTL to GDS with the scan links stitched again by clock leaf after the
tree, hold repaired in two steps, and a hold stage on the routed database. The machine was new, so the flow
ran from synthesis (8 threads; detailed routing and the hold stage on 14). It is the final layout of the
base revision.

Setup at global routing
-----------------------

The trial of the restitch (``runs/third_signoff.rst``) lost 17 ps of setup at global routing. To find
why, we ran the tree step and global routing three more times from the same placed database and read the
worst paths side by side:

======================== =============== ============ ================ =============== ==============================
run                      order in a leaf hold repair  hold cells after setup after the setup at global worst endpoint at global
                                                      the tree         tree            routing         routing
======================== =============== ============ ================ =============== ==============================
full pass 6, repeated    no restitch     one step     7,088            +45.6 ps        +23.9 ps        ``g_bank[7]`` ``wdata_in[26]``
trial, repeated          old order       one step     2,210            +37.6 ps        +6.8 ps         ``g_bank[3]`` ``wdata_in[58]``
nearest unit             nearest unit    one step     2,493            +34.8 ps        +5.0 ps         ``g_bank[3]`` ``wdata_in[58]``
full pass 7              nearest unit    two steps    2,493            +45.2 ps        +18.4 ps        ``g_bank[7]`` ``wdata_in[26]``
======================== =============== ============ ================ =============== ==============================

The repeat of full pass 6 on 3 threads gave exactly its figures (+45.64 and +8.06 ps after the tree,
7,088 hold cells, +23.86 ps at global routing), so the comparison is not blurred by the thread count.

In the trial and the nearest-unit run, the two worst endpoints are SRAM inputs that full pass 6 left
without a hold cell: ``u_array.g_bank[3].u_bank.u_regfile.u_macro/wdata_in[58]`` (+5.0 ps, against
+122.4 ps in full pass 6) and the counter regfile's ``waddr_in[2]`` (+22.5 ps, against +196.0 ps). Each
now ends in an ``HB4xp67`` from the repair after the tree:

.. code-block:: text

        1    5.6  109.9  162.9 1317.7 v hold8529/Y (HB4xp67_ASAP7_75t_R)
                  82.4    0.9 1318.6 v u_array.g_bank[3].u_bank.u_regfile.u_macro/wdata_in[58] (fakeregfile_64x64)
                                 5.0   slack (MET)

and at the fast corner the same cell gives that input 49.5 ps of hold, where the 10 ps margin was the aim.
With the links restitched, the shortest path into ``wdata_in[58]`` (from
``u_ingest.host_init_erased[27]``, whose output also drives a scan link) came out 28 ps faster than in full
pass 6 at the fast corner, a hold miss of about 9 ps, and repair closed it with the one hold cell it uses
everywhere. We did not trace which part of the 28 ps the new link caused. Repair picks a single cell by delay over
area (``HB4xp67`` once the HB cells are freed) and inserts it wherever setup stays above zero, so a miss of
a few picoseconds costs 163 ps of setup at the slow corner. On a scan link that is free, on an SRAM input
it is most of the slack. Which SRAM inputs get one is a matter of a few picoseconds of hold, so the setup at
global routing moved with the restitch by chance rather than by the links themselves.

The fix is in ``flow/cts_post.tcl``: hold is repaired first with ``HB4xp67`` only where 60 ps of setup
stay beside it (``-setup_margin 60``), then with ``BUFx2`` for the rest. In full pass 7 the first step
repaired every endpoint (2,493 cells) and the second found none, the two SRAM inputs carry no hold cell,
and the worst paths at global routing are the same bank 7 write-data paths as in full pass 6, with no hold
cell on them.

Within a leaf the trial kept the units in their old order. Full pass 7 goes to the nearest unit left
instead, which shortens the links from 49,925 um to 40,002 um in all (33,543 um before the restitch). It
added 283 hold cells after the tree against the trial, and did not change the worst paths.

Flow
----

The restitch joined 2,116 links across leaf nets (10,221 before) and removed 24 buffers that only fed a
scan input. Repair after the tree inserted 2,493 ``HB4xp67`` and no ``BUFx2``, and left setup at +45.2 ps
and hold at +10.0 ps with placement parasitics. Global routing had no overflow; its repair added 59
buffers on 26 nets and 79 hold buffers, and left setup at +18.4 ps.

Detailed routing reached no marker after 7 iterations (27,501, 2,917, 1,849, 36, 1, 1, 0), in 128 minutes
on 14 threads with a peak of 32.3 GB. It shared the machine with other work for most of that time, so the
minutes are not comparable with full pass 6's 97.

Hold on the routed layout
-------------------------

We extracted the routed layout (OpenRCX, the platform's rules, one SPEF read for both corners) and timed
hold at FF with the flow's constraints, then timed the same endpoints with the global-route estimate on
the database of that stage (``scripts/hold_paths.tcl``). Of the 312 endpoints under 12 ps extracted:

==================== ========= ==================== ============== ============== ==================
endpoint kind        endpoints slack change, median  worst change   data arrival   required time
==================== ========= ==================== ============== ============== ==================
SRAM input           29        -2.5 ps              -16.4 ps       -24.8 ps       -22.6 ps
port to register     9         -8.1 ps              -12.5 ps       -26.5 ps       -19.5 ps
register to register 129       -2.7 ps              -8.4 ps        -23.0 ps       -20.1 ps
scan link            145       -0.9 ps              -5.9 ps        -19.6 ps       -18.6 ps
==================== ========= ==================== ============== ============== ==================

The estimate puts about 20 ps more delay on both the clock and the data paths than extraction finds. On
register paths and scan links the two cancel to within a few picoseconds. A port path's launch counts from
the mean clock arrival, so it falls less than the data does, and those paths lose 8 ps of the margin in the
median. A few SRAM inputs whose data wires the estimate overrates lose up to 16 ps. That is where the 10 ps
margin goes, and scan links are not the problem any more.

``flow/hold_eco.tcl`` repairs the endpoints under 8 ps on the extracted layout. It found 11 (worst +4.17
ps, ``u_peel.u_list.u_macro/wd_in[36]``), gave each one ``BUFx2`` at its pin (predicted +13 to +27 ps, with
setup still above +148 ps) and legalized the 11 cells alone. The router then read 717,268 guides, one set
for every net, and counted 802,702 markers at 30% of its first iteration, so it was ripping up the whole
layout. We stopped it after 10 minutes and took the hold stage out of the flow. The layout below is the
router's, without those 11 cells. Next time the fix goes before detailed routing: the 11 endpoints are
known, and a hold margin for port paths and SRAM inputs that allows for the estimate's 20 ps would have
caught them (``signoff/pending``).

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` ran the whole ``signoff run`` and our own checks.
Every check of the command passed but ``goals``: the die-area goal (listed) and the 6 ps hold goal
(+4.2 ps, not yet listed), so the verdict was SIGNOFF FAIL. With the hold row added to
``signoff/pending``, the second run (``signoff run -j 8 --record``, ``runs/restitch_signoff_report.txt``)
ends SIGNOFF OPEN: 27 checks pass, ``goals`` is open on the two listed misses, and six checks do not apply.

=============== ======= ============================================================================
check           result  figure
=============== ======= ============================================================================
slack           pass    setup +50.9 ps (SS, ``u_peel.state[3]`` to the bank 7 regfile's
                        ``wdata_in[58]``); hold +4.2 ps (FF, ``u_ctrl.u_config.cl_wr_data[36]`` to the
                        check-list RAM's ``wd_in[36]``), both modes, extracted
goals           open    hold +4.2 ps under the 6 ps goal; die 41,024 um2 over the 36,900 um2 goal
clocks          pass    clock slew 36.2 ps (TT), port skew 26.5 ps
power, ir       pass    156.4 mW on the workload; static drop 1.07% (7.5 mV)
routing         pass    no open, short or rule violation; 495,398 um of wire, nothing above M7
drc             pass    no judged marker in the 87 windows of the default draw; 54,578 markers in 14
                        rules that stock blocks also break are not judged
lvs             pass    no short or open; metal and vias traced, no device extracted (no deck)
equiv, rtl      pass    13 of 43,341 rtl compare points rest on 20,000 random cycles
bench, gatesim  pass    12 of 12 runs on RTL, 24 of 24 on the netlists
=============== ======= ============================================================================

Setup is 13 ps under full pass 6's +64.0 ps. The worst path is the bank 7 write-data path from the
peeling engine's state register, which was also the worst at global routing in full pass 6 (+23.9 ps
there, +18.4 ps here) but not at its sign-off, where ``u_repair.column[4]`` led with +64.0 ps. The path
carries no hold cell, and its logic (ten stages and a ``BUFx2`` of fanout 21) is the flow's own; we did
not trace which part of the 13 ps came from the new placement of the repair buffers and which from the
router.

Our own checks: ``xcheck.py``, ``sram_count.py`` (22), ``pin_access.py`` (0), ``clock_report.py``
(59.3 ps), ``slvt_share.py`` (6.7%) and ``scan_shift.py`` (16 chains, 13,689 flops, 1,754 shift cycles on
the final netlist with ``scan_chains_leaf.tsv``) pass, and ``check_floorplan.py`` passes six items with
utilization open: the starting utilization is 44.9%, listed with the die-area goal.

Hold cells and power
--------------------

================================== ============== ==============
figure                             full pass 6    full pass 7
================================== ============== ==============
hold cells at SRAM inputs          109            124
hold cells elsewhere               7,225          2,448
scan links across leaf nets        10,225         2,128
of those with hold cells           6,398          1,298
standard cells, final database     71,705         66,952
standard-cell area                 10,754 um2     10,275 um2
utilization of the final database  50.4%          49.2%
power on the workload              156.4 mW       156.4 mW
================================== ============== ==============

Hold cells fall by two thirds, as the trial promised, but power falls by only 0.04 mW (156.43 to 156.39
mW), because the macros take 138.3 mW of it and a hold cell's share is small. The counts come from
``scripts/unit_cells.py`` (``runs/unit_cells.rst``) and ``scripts/scan_link_leaves.py`` on the final
database.

DRC windows
-----------

The drc check runs the deck on 87 of the die's 432 windows of 10 um, drawn anew for each ``--seed``. We ran
it on the final layout with further seeds, each with its own ``--out``, and counted the windows judged with
a window script (since removed), which placed each window by the shapes in the file that the check left:

====================== ============ ============== ================ ==============================
run                    windows      not judged     judged so far    markers in judged rules
                                    before
====================== ============ ============== ================ ==============================
whole run (no seed)    87           87             87               0
``--seed 1``           87           55             142              0
``--seed 2``           87           40             182              0
``--seed 3``           87           27             209              0
``--seed 4``           87           23             232              0
``--seed 5``           87           11             243              0
``--seed 6``           87           5              248              0
====================== ============ ============== ================ ==============================

No draw found a marker in a judged rule; the markers in rules that stock blocks also break (52,569 to 54,702
a draw) are not judged. Each draw brings fewer new windows than the one before, and after seven draws 184
windows are still unjudged, so the draw seems to come from a subset of the die that we have not
identified (the 22 memories, black boxes here, cover about 90 windows' worth of area). Judging every window
on this layout stays open.
