Third whole sign-off run (full pass 6)
======================================

This pass (flow of commit 2dea4ee) takes ``colusa_bpd`` from the placed database to GDS with the fixes that
``runs/second_signoff.rst`` named, and lets the detailed router run to convergence for the first time.
Synthesis and the floorplan were kept from full pass 5, since their inputs did not change; placement
through global routing ran on 8 threads and detailed routing on 14. The whole ``signoff run`` on its layout
ends SIGNOFF PASS. Our own utilization check still fails (50.4%).

Changes
-------

- ``flow/scan_ports.tcl``: a scan port keeps its own net, and the logic behind its buffer moves to a new
  net ``scan_port_net_*``. Full pass 5 had moved the port to a new net instead, so the netlist writer
  printed the old net, which was then the buffer's inner side, as the port bit (``structure`` failed on 16
  ``scan_in`` bits with two drivers).
- ``flow/cts_post.tcl``: the clock nets' double-spacing rule is made after the tree with the layer's own
  spacing on M1 to M3, so global routing plans with the rule that the router meets. ``flow/route_ndr.tcl``,
  which narrowed the rule just before the router, is gone.
- ``flow/detail_route.mk``: no end iteration; the router runs until it has no marker left.
- ``signoff/colusa_bpd.toml``: the ``[[crossing]]`` entry of the FIFO pointers no longer names
  ``u_ring.u_fifo.write_bin[3]``.

Correction to the second record: ``crossings`` did not fail because a binary bit crossed the domains. In
the synthesized netlist of full pass 5 the write pointer's synchronizer reads ``write_gray[3]`` (through
an inverter), and the check's item says that the pattern ``u_ring.u_fifo.write_bin[3]`` "matches no
crossing that an earlier entry has not taken". The pattern dated from the synthesis that merged the two
equal top bits; with every register kept it named nothing, and the stale pattern failed the entry.

Flow
----

The placement, the chains (868 or 869 flops in each core chain, 664 in the ring chain) and the repair after
the tree came out as in full pass 5: setup +45.6 ps and hold +8.1 ps with placement parasitics, and 7,088
hold buffers. The 32 scan port buffers were added at the stitch and none after repair. The clock rule reads
0.018 um on M1 to M3, 0.048 um on M4 and M5 and 0.064 um on M6 and M7. Global routing had no overflow; its
repair added 246 hold buffers (212 in full pass 5) and left setup at +23.9 ps.

Detailed routing reached no marker after 16 iterations, in 97 minutes on 14 threads, with a peak of 31 GB
(the router's own lines, ``5_2_route.log``):

============================ ========== ========
iteration                    violations minutes
============================ ========== ========
0                            26,468     24.9
1                            2,997      34.5
2                            1,714      20.8
3                            41         10.4
4 to 15 (guides, stubborn)   4 to 1     5.6
16                           0          0.6
============================ ========== ========

Our ``pin_access.py`` then finds no pin-access failure and no router marker on any macro or boundary pin.

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` ran the flow (every stage kept), the whole ``signoff
run`` and our own checks. The first run of the command on this layout passed every item but the pending
rows of routing, drc, lvs, structure and crossings, which it failed because nothing failed under them. With
those rows removed, the second run ended SIGNOFF PASS, 28 checks passed and six not applicable
(``runs/third_signoff_report.txt``; figures in ``runs/signoff.csv``):

============ ======= ===============================================================================
check        result  figure
============ ======= ===============================================================================
slack        pass    setup +64.0 ps (SS, ``u_repair.column[4]`` to the counter regfile's write
                     address); hold +0.98 ps (FF, ``scan_in[0]`` to the SI pin of
                     ``u_peel.pending[368]``), both modes, every corner, extracted parasitics
clocks       pass    clock slew 41.0 ps at most (TT); port skew 25.8 ps (clk, SS)
electrical   pass    no slew or capacitance over its limit; every port meets a buffer
power, ir    pass    156.4 mW on the workload; static drop 1.07% (VSS) and 1.03% (VDD)
structure    pass    no undriven net, no net with fighting drivers
crossings    pass    552 crossings, each under its entry
routing      pass    no open among 72,051 signal nets, no rule violation, no short, nothing above M7
drc          pass    no marker in the rules it judges; the deck ran on 87 of the die's 432 windows,
                     and 54,569 markers in 14 rules that stock blocks also break are not judged
lvs          pass    no short, no open among 72,053 nets; the kit has no LVS deck, so the GDS's metal
                     and vias were traced to the cells' pins and no device was extracted
rtl, equiv   pass    compared with ``scan_en`` = 0; 32 of 43,341 rtl compare points rest on 20,000
                     random cycles rather than a proof (``u_repair.solution``)
gatesim      pass    24 of 24
============ ======= ===============================================================================

What these passes do not cover, in the command's own notes: the fakeregfiles and fakerams are black boxes
taken as their LEF pins in drc and lvs, their timing views are typical only (paths through them are
estimates), and their power is what Liberty states; the routing check holds nets with a non-default rule to
the LEF's spacing, not to the rule's double spacing; crossings leaves Gray coding and data stability to the
bench.

Our own checks after it: ``xcheck.py`` passes (no control output unknown after reset), ``slvt_share.py``
6.3% (4,508 of 71,705 cells), ``sram_count.py`` 22, ``pin_access.py`` 0, ``clock_report.py`` largest skew
59.3 ps (clk, slow corner, registers and SRAM clock pins), ``scan_shift.py`` passes all 16 chains on the
final netlist (13,689 flops, 1,754 shift cycles), and ``check_floorplan.py`` passes six of seven items.
It fails utilization: standard cells 10,754 um2 and macros 9,052 um2 over a core of 39,267 um2 give 50.4%,
over the 50% that the outline was sized for (fill, decap and taps left out). The 7,334 hold cells (741 um2),
7,225 of them outside the SRAM inputs and mostly in scan links, are 1.9 points of it. The row stays in
``signoff/pending``.

Weaknesses left
---------------

- Hold at the fast corner is +0.98 ps, on the path from ``scan_in[0]`` to the first flop of its chain: the
  repair's 10 ps margin, judged with estimated parasitics, shrank to about 1 ps once extracted.
- Utilization is 50.4% against the 50% figure (above).

Hand-off views
--------------

``make handoff`` ran whole on this layout for the first time, one corner a session: GDS, netlist, SPEF, an
abstract LEF, Liberty models at the slow and the fast corner written from the functional constraints
without ``set_driving_cell``, the constraints of both modes and the pin order. The fast model gives
``cor_valid`` a clock-to-output of 260 to 365 ps over its load range, the slow model 448 to 680 ps.

Next
----

The hold cells are the one part of the 50.4% that the flow adds on purpose. The chains are stitched by
location at global placement, before the tree exists, so a link often joins flops on different leaves of
the tree, and 7,596 of 13,689 endpoints missed the 10 ps hold margin after the tree. On the final database,
a trace of each scan flop's SI pin back through hold cells to the flop that drives it
(``scripts/scan_link_leaves.py``, a report that judges nothing) finds 3,444 links between flops on one leaf net, none of them with a hold cell, and 10,225 links
between flops on different leaf nets, 6,398 of them with hold cells; 20 scan inputs trace to a port or other logic rather than a flop. Stitching the links again after the
tree, leaf by leaf, would leave most links on one leaf; by these counts that is where the hold cells
outside the SRAM inputs would go. That change reruns the flow from the tree on, and detailed
routing alone takes about 100 minutes.

Trial: scan links stitched again by leaf after the tree
--------------------------------------------------------

``flow/scan_restitch.tcl`` reorders each chain's stitching units by leaf net (leaves in the order in which
the chain first meets them, units in their old order within a leaf; a synchronizer's stages stay together),
keeps each chain's flops and its port buffers, rewrites ``scan_chains.tsv`` and removes the buffers that
only fed a scan input before. A scratch copy of the flow sourced it from ``flow/cts_post.tcl`` right after
the SRAM clock pins were hung, and ran the tree step and global routing on the placed database of full pass
6 (8 threads). The flow of record does not source it yet.

=========================================== ============== ==============
figure                                      full pass 6    trial
=========================================== ============== ==============
units joined across leaf nets, 16 chains    10,221         2,116
endpoints under the 10 ps hold margin       7,596          2,395
hold buffers, repair after the tree         7,088          2,210
hold buffers, repair after global routing   246            116
setup, placement parasitics                 +45.6 ps       +37.6 ps
setup, global-route parasitics              +23.9 ps       +6.8 ps
global-route overflow                       0              0
utilization after global routing            50.4%          49.1%
=========================================== ============== ==============

On the trial's database after the tree, ``check_floorplan.py`` passes all seven items (the scan item traces
16 chains of 664 to 869 flops, one clock each, none ending on a synchronizer's first stage), and
``scan_link_leaves.py`` finds 11,546 links on one leaf net, none with a hold cell, and 2,127 across leaf
nets, 993 with hold cells. The trial was not routed in detail, signed off or simulated through its chains;
the full pass that adopts it reruns the flow from the tree on (detailed routing alone took 97 minutes
here), and its setup at global routing is 17 ps below full pass 6's.
