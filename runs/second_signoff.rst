Second full pass
================

This pass (flow of commit 31a8643) takes ``colusa_bpd`` from RTL through detailed routing with the first
fixes that ``runs/first_signoff.rst`` named. Synthesis through global routing ran on 8 threads and
detailed routing on 14. The router was again stopped after iterations 0 and 1. The whole ``signoff run`` on
its layout is recorded at the end.

Changes
-------

- Synthesis keeps every RTL register (``flow/synth_keep.tcl``): small register arrays become flops
  before ``memory_share``, and every flop has ``keep``, so ``opt_merge`` no longer folds the control
  registers of lanes 1 to 7 into lane 0's. Synthesis gives 63,533 cells, 17,384 um2, 13,793 flops.
- Each of the 31 SRAM clock pins (25 fF each) hangs on a ``BUFx12`` of its own, fed from the branch
  that feeds its nearest leaf buffer, in place of the leaf net itself (``flow/cts_post.tcl``).
- A buffer at every scan port after the stitch (32 added), and again after repair where one is missing
  (none was) (``flow/scan_ports.tcl``).
- Repair of slew and capacitance aims 20% under the Liberty limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
- The clock nets' double spacing is kept on M4 to M7 only, before detailed routing
  (``flow/route_ndr.tcl``).

Flow
----

After the tree, setup was +45.6 ps and hold +8.1 ps with placement parasitics; the repair there added
7,088 hold buffers, and 212 more after global routing. Global routing had no overflow, with setup +25.6 ps
(it was +5.9 ps in the first whole run).

The chains hold 868 or 869 flops in each of the 15 core chains and 664 in the ring chain.

Detailed routing, first with the double spacing on every layer and no iteration limit, was stopped in its
fourth iteration (iteration 3), since at the rate below it could not converge in the session:

============ ========== ======== =========
iteration    violations minutes  peak (GB)
============ ========== ======== =========
0            41,205     31       29.3
1            7,065      44       32.1
2            5,578      39       32.1
============ ========== ======== =========

In the router's report of the first whole run, 2,532 of the 6,932 markers involved a clock net, among
them 1,036 of the 1,119 M2 spacing markers and 831 of the 1,968 M3 spacing markers: the double spacing
held the router back where the clock nets drop to the flops' pins. With the rule kept on M4 to M7, the
router, stopped after iterations 0 and 1, took 58 minutes in all:

============ ========== ======== =========
iteration    violations minutes  peak (GB)
============ ========== ======== =========
0            25,694     23       29.0
1            2,728      34       31.5
============ ========== ======== =========

Markers after iteration 1, by rule and layer (the router's own table)::

  rule             M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
  Corner Spacing    0      0      0      0      1      0      0      0      0      0
  CutSpcTbl         0      0      0     78      0     39      0     13      0      2
  EOL               0    150     13      0     34      0      1      0      0      0
  Metal Spacing    18     28    578      0     70      0     24      0      4      0
  Recheck          23    380    217      0     22      0      0      0      0      0
  Short             0     56      3      0      8      0      1      0      3      0
  eolKeepOut        0    729     88      0    136      0      6      0      3      0

That is 61% fewer markers than after the same two iterations of the first whole run, and 96% fewer M2
spacing markers.

Sign-off checks after global routing
------------------------------------

``signoff run --only rtl,equiv,gatesim`` on the database after global routing (``[files] odb`` pointed at
``5_1_grt.odb`` in a scratch copy of the configuration):

- ``rtl``: every item passes but the pending row, which now names a check that passes. 32 of 43,341
  compare points rest on 20,000 random cycles rather than a proof (``u_repair.solution``).
- ``equiv``: 6 of 6, with ``scan_en`` = 0.
- ``gatesim``: 24 of 24.

``signoff run --early`` on the placed database passes lock, sdc, constrained, exceptions and taps, and
``scripts/check_floorplan.py`` passes all seven items there.

Next
----

Routing, DRC and LVS stay open while the router is stopped after two iterations; the next pass lets it
converge, with the clock rule on M4 and above from the tree on.

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=14`` then ran the whole ``signoff run`` on the final database of 31a8643. It
ended SIGNOFF FAIL: 21 checks pass, ``clocks`` and ``electrical`` pass every item but the pending row that
named their old misses (the rows are now removed), and ``structure`` and ``crossings`` fail on two faults
that this pass brought in.

============ ======= ===============================================================================
check        result  figure and class
============ ======= ===============================================================================
slack        pass    setup +62.7 ps, hold +0.9 ps, both modes, every corner, extracted parasitics
rtl          pass    every register paired; proved with ``scan_en`` = 0
clocks       pass    no clock slew over 60 ps (the first run had 68.5 ps at 16 pins)
electrical   pass    no slew or capacitance over its limit, every scan port buffered
power, ir    pass    156.4 mW on the workload
gatesim      pass    24 of 24
structure    fail    16 scan_in bits with two drivers and 16 hold buffers with an undriven input in
                     the final netlist: the inner net of each input port buffer keeps the name
                     ``scan_in[k]``, which the netlist writer prints as the port bit (``BUFx4 ...
                     (.A(\scan_in[0]_port ), .Y(scan_in[0]))``). The database is right; the netlist
                     is not. Fix: keep the port on its own net and move the loads to a new one.
crossings    fail    ``u_ring.u_fifo.write_bin[3]`` reaches the read side: the top bits of the binary
                     and Gray write counts are equal, and synthesis now keeps both registers but reads
                     the binary one across the domains
routing      open    some 1,900 rule violations and 70 shorts after two router iterations
drc          open    44 deck violations (M4 spacing 28, M4 bends 2, V4 12, V5 1, V6 1)
lvs          open    65 shorts (272 in the first run)
============ ======= ===============================================================================

Our own checks after it (``make signoff``): ``check_floorplan.py`` on the final database fails utilization
(50.4%, just over the plan's band of 35 to 50%; the first run gave 49.9%) and passes the other six items;
``slvt_share.py`` passes (6.3%); ``sram_count.py`` passes (22); ``clock_report.py`` gives a largest skew of
59.3 ps (clk, slow corner); ``pin_access.py`` fails on 9 router markers at macro or boundary pins, with no
pin lacking an access point; ``scan_shift.py`` cannot build the final netlist, which assigns the 16
``scan_in`` input bits (Verilator ASSIGNIN), the same netlist fault that fails ``structure``.

Correction (``runs/third_signoff.rst``): the crossings row above misreads the item. The synchronizer reads
``write_gray[3]``; the check failed because the entry still named ``write_bin[3]``, which no crossing
matched once synthesis kept both registers.
