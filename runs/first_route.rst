First route: upright memories, chains after placement, detailed routing stopped
===============================================================================

This run (commit c27446e, 8 cores) took the upright floorplan through placement, scan stitching after
global placement, the clock tree and global routing, and into detailed routing. Detailed routing was
stopped early in its second iteration, so there is no routed database, GDS or whole sign-off run yet.
The checks that a database after global routing can serve were run on it instead.

Clock tree and global route
---------------------------

With the chains now following placement, most scan links join neighbouring flops, and the repair after
the tree found more hold violations than on the arbitrary chains of ``runs/first_full_pass.rst``::

  [INFO RSZ-0046] Found 8015 endpoints with hold violations.
  final |  2 |  7254 |  0 |  +3.9% |  10.001 |  0.000 | u_array.g_lane[0].u_lane.u_message_ram.u_macro/addr_in[2]

Global routing had no overflow, and the repair that follows it closed setup and hold:

============================================ ===================================
figure                                       value
============================================ ===================================
overflow                                     0 (18.4% of the resources used)
wire length (global route)                   605,721 um
setup WNS, TNS at the slow corner            +6.6 ps, 0
hold WNS at the fast corner                  at least +10.0 ps (the margin)
cells (taps and fill not counted)            70,895
standard cells and macros                    19,759 um2, 50.3% of the core
clock insertion, clk, slow / fast corner     234 to 294 ps / 136 to 170 ps
skew over all clk sinks, slow / fast corner  59.5 ps / 34.1 ps
SRAM clock pins against the flop mean        +21 ps (slow), +12 ps (fast)
============================================ ===================================

The clock figures come from ``scripts/clock_report.py`` with placement parasitics, one corner a session.
``runs/unit_cells.rst`` gives the cells per unit and the hold cells at the SRAM inputs: 107 of the 7,690
hold cells drive an SRAM input (102 of them at the message RAMs), against the plan's estimate of about
5,000. Nearly all the rest sit in scan links.

Detailed routing
----------------

The first iteration took 58 minutes on 8 threads, at a peak of 27.9 GB, and left 50,471 violations,
almost all on M2 and M3::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0   1517      0    354      0    238      0     25
  Metal Spacing       31   6971      0   9693      0    967      0    213
  Short                0   3764    132   2051     75    410     41    123
  eolKeepOut           0  10560      0   1801      0   1217      0     87

The second iteration had covered a tenth of the die after 15 minutes. At that pace the router, the
finishing stages and a whole sign-off run could not end within the session, so the run was stopped.

The layout picture (``runs/colusa_bpd.png``, this run after global routing) shows why M2 is crowded: at a
placement density of 0.58 the placer packs the logic into the middle of the die at that density and
leaves the east side, the south-west corner and the channels beside the memories nearly empty. The first
fixes for the next run are:

- a placement density close to the utilization (about 0.52), so the logic spreads over the whole core,
- one site of padding on each side of every cell in detailed placement, for pin access on M2,
- global-route adjustments on M2 and M3 that match what the detailed router can use, judged at global
  route by the congestion map before detailed routing starts,
- 14 threads for detailed routing when nothing else runs, and its marker report every 5 iterations read
  for the hot spots.

Trial of the first fixes
------------------------

A trial from the same floorplan took the first three fixes (placement density 0.50, one site of padding,
global-route adjustments of 0.50 on M2, 0.40 on M3 and 0.15 above) through global routing and the
router's first iteration on 14 threads. The logic spread further over the core, and global routing moved
wire from M2 to M4 and M5:

======================================== ================ ================
figure                                   this run         trial
======================================== ================ ================
M2 demand at global route                241,917          201,553
M4 and M5 demand at global route         236,631          314,009
global route wire length                 605,721 um       619,230 um
setup WNS after repair at global route   +6.6 ps          +9.0 ps
router violations after iteration 0      50,471           41,212
first iteration, time and threads        58 min on 8      33 min on 14
======================================== ================ ================

The count fell by a fifth, mostly on M2 and M3 (``eolKeepOut`` on M2 from 10,560 to 8,496, metal spacing
on M3 from 9,693 to 7,328). The settings are in the flow for the next run. The trial was stopped after
its first iteration, because the router could not finish in the time left.

Checks on the database after global routing
-------------------------------------------

``signoff run`` took a configuration of its own for this (the committed one with ``files.odb`` on
``5_1_grt.odb``) and ``--only`` the checks that do not need routed wires:

============ ====== ========================================================================================
check        result notes
============ ====== ========================================================================================
equiv        pass   compared with ``scan_en`` = 0, scan outputs left out
structure    pass
size         pass
placement    pass
macros       pass
crossings    fail   two crossings without an entry, both fixed and then passing: ``scan_out[15]`` was timed
                    on ``clk`` though chain 15 ends on a ring register, and synthesis had merged the top bit
                    of the FIFO's Gray write pointer with the top bit of its binary count (``write_bin[3]``)
grid         fail   26,490 supply pins of cells added by the tree and by repair are on no net, because the
                    flow connects them only in its final stage
sdc          error  no routed net to extract, as expected on this database
constrained  error  the same
exceptions   error  the same
gatesim      fail   23 of 24 items: every run passes on the synthesized netlist from all four starts, and every run
                    but ``reset_both`` on this netlist; that one fails from all four starts with
                    ``ring_out_valid is 1 two cycles after an idle input cycle`` at 9,243 ns, before the
                    first reset of its first round. Cause (found later, see below): the bench drives
                    ``scan_en`` at random in that phase, which on this netlist shifts the scan chains, and
                    ``ring_out_valid`` loads its chain neighbour ``u_ring.ring_out_data[18]``. The bench's
                    ring monitor still judged idle frames then
rtl          fail   7,262 of 13,285 registers and 308 of 1,947 memory inputs not proved equal to the RTL;
                    893 RTL registers and 464 netlist registers have no partner by name (for example
                    ``u_output.stored`` and ``u_array.g_bank[0].u_bank.rd_slot_q``), so synthesis renames or
                    merges registers that the comparison pairs by name; not yet run on the synthesized
                    netlist alone
============ ====== ========================================================================================

Our own checks on the same database:

============================ ======================================================================
check                        result
============================ ======================================================================
``xcheck.py`` (RTL)          pass: no control output unknown in 1,037 core and 100 ring cycles
``slvt_share.py``            pass: 6.8% (4,829 of 70,895 standard cells)
``check_floorplan.py``       pass: outline, 49.9% utilization, memories, halos, pins, layers, chains
``sram_count.py``            pass: 22
``scan_shift.py``            pass: all 16 chains on the netlist written from this database
``clock_report.py``          pass (figures above)
``pin_access.py``            not run: no detailed route
============================ ======================================================================

The gate-level failure of ``reset_both`` was traced after this run by probing both netlists from the
same bench state. The two simulations part at the ``ring_clk`` edge of 9,195 ns, the step in which the
bench sets ``scan_en`` to a random 1. On the synthesized netlist ``scan_en`` only opens clock gates,
while on this netlist it is the SE pin of every SDFHx1, so chain 15 shifts and ``ring_out_valid``
(position 653) takes the inverted value of ``ring_out_data[18]`` (position 652). The zero-delay
simulation sees no clock-tree depth, since the flattened netlist folds the tree's buffers into the clock
nets, so no race is involved. The interface says that both resets must follow a scan shift, so the
bench now leaves random and idle ring frames unjudged from the first sample with ``scan_en`` at 1 until
the ring reset. With that change, and with ``scan_en`` held at 0 as a second probe, ``reset_both``
passes on this netlist from all four starts. One weakness of the bench stays: ``scan_en`` changes at a
falling ``clk`` edge that coincides with a rising ``ring_clk`` edge, which decides only whether the shift
starts one ring cycle earlier or later.
