Release 1.2: rebuild from a clean checkout of commit 99753dc
============================================================

Release 1.2 is commit 99753dc: the base with its pool of 968 spare cells, the change order as a metal-only
revision wired from those spares, and the two design faults below mended in the RTL of both. Both revisions
were rebuilt from a fresh clone of that commit, with an empty build folder (a link to a new, empty folder
under /var/cache), on the thread counts that the Makefile pins (8 for the flow, 14 for detailed routing).
The locked limits and bench stood beside the checkout, so the ``lock`` check had something to compare.

**Neither revision is signed off.** Both whole ``signoff run`` configurations end SIGNOFF FAIL. In both, one
clock pin of the base's tree (``u_array.g_bank[6].u_bank.rd_slot_q[1]``) sees 74.9 ps (base) and 75.3 ps
(change order) of slew at TT, over the 60 ps limit. In the base's run the ``routing`` check also ended in an
error, because one of its tile runs was killed for memory beside the revision's router. Run again on its
own on the same GDS it passes 6 of 6 items. Everything else passes but the listed die-area goal, and
``equiv`` of the metal-only revision now proves all six items, so its ``tool:`` row left
``signoff/pending``. Both revisions draw 83.4 mW on the workload at TT (base 83.37 mW, change order
83.38 mW). The release bars and the DRC ``--seed`` draws were not run.

Two design faults mended
------------------------

Both faults were in RTL that the change order's patch does not touch, so both revisions carried them. The
mends change the RTL of both, so the base was built again from synthesis, and the revision was made again
on the new base by the same metal-only edit.

*Repair and a list that names a check twice.* The interface lets a check list name one check twice, and the
parity sweep then counts the variable twice, so it cancels in that check's parity. The row build
(``rtl/bpd_repair.sv``) wrote a coefficient of 1 for every entry, so the second entry set the bit again
instead of clearing it, and repair solved a system that the sweep had not measured. The row build now
writes, at the first entry of a check, the parity of that check's entries in the list, and skips the later
entries. The row count does not change. The model toggles the coefficient the same way. The repair case has
a new window (``doubled_gadget`` in ``model/graph.py``: check A = {x, y} and B = {y, z}, x's list names A
twice, all three erased, errors on y and z), which must flip y and z. On the RTL before the mend it flips x
alone:

.. code-block:: text

   fail run/test=repair: BENCH FAIL repair: window 6 beat 2: cor_data 0000400000000000, expected 0001800000000000,
   first differing bit 46 (variable 174)

*A core reset in the last cycle of a read-back serve.* In ``ServeDone`` a core reset withholds the hand-over
toggle, but ``readback_pending`` was cleared without regard to the reset (``rtl/bpd_config.sv``), so the
read-back was dropped and STATUS.RB_VALID never rose. The clear now waits for the reset to be low, as the
toggle does, and the request is served after the reset. The locked bench's ``reset_core`` sweeps a 4-cycle
core reset in quarter cycles across a read-back (160 resets). Before the mend:

.. code-block:: text

   fail run/test=reset_core: BENCH FAIL reset_core: read-back pending across a core reset 36.75 ns after its
   RB_ADDR write was never served

With both mends ``signoff run --only lock,design,bench`` passes 16 of 16 bench items, and the other cases'
files are unchanged by the model's change. ``.ci/run`` on a clean clone of the commit, with an empty HOME,
passed in 22 min 16 s (beside the flow's placement).

Steps and times
---------------

=========================================== ============== ================================================
command, in the checkout                    time (UTC)     what ran
=========================================== ============== ================================================
``make -j2 finish eco-synth``               15:28 to 18:03 synthesis to detailed routing (router 2 h 4 min
                                                           on 14 threads, 0 markers after eight
                                                           iterations: 27,032, 3,116, 2,071, 44, 9, 6, 6,
                                                           0; peak 31.3 GB), stopped at the fill step
                                                           (below); the revision's synthesis (2 min)
the route stage's last three steps          18:26          fill, ``5_route.odb`` and its constraints
``make finish``                             18:28 to 18:37 hold stage (80 cells swapped for 491
                                                           endpoints; setup +38.73 ps and hold +8.14 ps
                                                           with its own extraction; the three spare guards
                                                           at 699.4, 5,048.7 and 211.7 ps against 65 ps),
                                                           finish and GDS
``make eco``                                18:37 to 20:28 the metal-only edit, its router (one attempt,
                                                           1 h 37 min on 14 threads, 0 markers, peak
                                                           33.8 GB), report and GDS
``make signoff-base`` (4 threads,           18:37 to 19:52 the base's whole ``signoff run`` beside the
``--record``)                                              revision's router, then our own checks
``make handoff-base``                       19:04 to 19:07 the base's hand-off views
``signoff run --only routing`` (base, 4     20:28 to 20:40 the routing check again, in a folder of its own
threads)
``make signoff-eco`` (10 threads,           20:28 to 21:06 the revision's whole ``signoff run``, the merge of
``--record``) and ``make handoff-eco``                     its figures, our own ECO checks, its hand-off
                                                           views
=========================================== ============== ================================================

A fault of our own command line cost no run but needs telling. The flow and the revision's synthesis were
started as ``make -j2 finish eco-synth``. The job slots reached the flow's own make, which has no order
between its routing steps, so it started the fill step beside the router. The fill step stopped at once for
want of ``5_2_route.odb`` (ORD-0007), and make then waited for the router, which ran alone to its end, and
failed the stage. The stage's other three steps (fill, ``5_route.odb`` and its constraints, 20 s) were then
run in that order with the stage's own command, and the stage's key was written as ``scripts/stage.sh``
writes it. The top-level make must be run without ``-j``.

Verdicts
--------

The tables below are written by ``scripts/release_record.py`` from the two runs' ``report.json`` files. The
script exits with status 1 here, because the base's report has no router-violation figure, its ``routing``
check having stopped:

.. code-block:: text

   scripts/release_record.py --run base=build/signoff/colusa_bpd \
       --run "change order=build/signoff/colusa_bpd_eco"

.. code-block:: text

   ============ ============== ========= ============ ======================================= =========================================================================================================
   run          configuration  --release verdict      checks                                  items not passed
   ============ ============== ========= ============ ======================================= =========================================================================================================
   base         colusa_bpd     no        SIGNOFF FAIL 1 error, 1 fail, 6 n/a, 1 open, 25 pass routing:rules (error); clocks:slew/func/TT (fail); clocks:slew/shift/TT (fail); goals:die_area_um2 (fail)
   change order colusa_bpd_eco no        SIGNOFF FAIL 1 fail, 6 n/a, 1 open, 26 pass          clocks:slew/func/TT (fail); clocks:slew/shift/TT (fail); goals:die_area_um2 (fail)
   ============ ============== ========= ============ ======================================= =========================================================================================================

   =========== ===== ============
   check       base  change order
   =========== ===== ============
   lock        pass  n/a
   design      pass  pass
   bench       pass  pass
   coverage    pass  pass
   mutants     pass  pass
   gatesim     pass  pass
   size        pass  pass
   equiv       pass  pass
   rtl         pass  pass
   structure   pass  pass
   crossings   pass  pass
   frozen      n/a   pass
   placement   pass  pass
   macros      pass  pass
   grid        pass  pass
   routing     error pass
   antenna     n/a   n/a
   power       pass  pass
   ir          pass  pass
   drc         pass  pass
   lvs         pass  pass
   corners     pass  pass
   parasitics  pass  pass
   slack       pass  pass
   clocks      fail  fail
   electrical  pass  pass
   sdc         pass  pass
   constrained pass  pass
   exceptions  pass  pass
   rebuilt     n/a   n/a
   levels      n/a   n/a
   goals       open  open
   faults      n/a   n/a
   record      n/a   n/a
   =========== ===== ============

   =========================== ======= ============
   figure                      base    change order
   =========================== ======= ============
   synthesized cells           64,155  64,373
   placed instances            68,169  68,169
   registers                   13,794  13,797
   die area (um2)              41,024  41,024
   utilization (%)             49.9    49.9
   wire length (um)            512,228 513,686
   router violations           absent  0
   DRC violations              0       0
   setup slack, func, SS (ns)  +0.0387 +0.0338
   setup slack, func, TT (ns)  +0.2183 +0.2181
   setup slack, func, FF (ns)  +0.3083 +0.3083
   hold slack, func, SS (ns)   +0.0238 +0.0235
   hold slack, func, TT (ns)   +0.0147 +0.0147
   hold slack, func, FF (ns)   +0.0081 +0.0073
   setup slack, shift, SS (ns) +4.9518 +4.9519
   hold slack, shift, FF (ns)  +0.0081 +0.0073
   power on the workload (mW)  83.4    83.4
   leakage (mW)                2.97    2.97
   static IR drop (%)          0.51    0.51
   line coverage (%)           99.4    99.4
   mutants killed (%)          93.3    93.3
   =========================== ======= ============

The base's ``routing`` check, run again on its own (``signoff run -j 4 --only routing --out
build/signoff/colusa_bpd_routing``) on the same GDS while the revision's run went on:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 733 s

Clock slew at one pin
---------------------

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2155 s
           fail slew/func/TT: 74.904 ps (at most 60), u_array.g_bank[6].u_bank.rd_slot_q[1]$_DFF_P_/CLK; 1 of 13738 pins over
           fail slew/shift/TT: 74.904 ps (at most 60), u_array.g_bank[6].u_bank.rd_slot_q[1]$_DFF_P_/CLK; 1 of 13738 pins over

The flop sits at (111.7, 91.3) um, where placement put it. The clock tree builder hung it on
``clknet_leaf_37_clk_regs``, whose ``BUFx12`` driver stands at (81.1, 90.7) um with the other 19 sinks of the
leaf within 4 um of it, so 30.6 um of leaf wire feed the one pin. Every other clock pin is within the limit,
and the 1.2 working build, whose netlist differed only in the repair unit, ended at 45.9 ps. The change order
keeps the tree, so it fails at the same pin. The fix is a step after the tree is built that moves a sink to
the nearest leaf of the same branch when its own leaf's driver is far, and it needs the base built again from
the tree on and the change order made again on it. The miss is listed in ``signoff/pending`` for later runs.

Hand-off views
--------------

``make handoff-base`` (19:04 to 19:07) and ``make handoff-eco`` (21:04 to 21:06) wrote both
revisions' views into ``build/flow/handoff/base`` and ``build/flow/handoff/eco``: GDS, routed database,
netlist, SPEF, LEF, the slow and fast Liberty models (each written in a session with only its own corner
loaded), the three SDC files and the pin order.

What the runs say
-----------------

- Base, whole run: SIGNOFF FAIL, 25 checks pass, ``lock``, ``equiv`` (6 of 6) and ``rtl`` (7 of 7) among
  them; ``clocks`` fails on the pin above, ``routing`` stopped, ``goals`` is open on the listed die area.
  Setup +38.7 ps at SS, hold +8.14 ps at FF, +23.8 ps at SS and +14.7 ps at TT, in both modes; IR 0.51%;
  power 83.37 mW. ``record`` is not applicable with ``--record``, which wrote the base's figures into
  ``runs/signoff.csv``.
- Change order, whole run: SIGNOFF FAIL, 26 checks pass, ``frozen`` (7 of 7 items with ``base_layers``, no
  exception), ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``crossings`` and ``routing`` among them; ``clocks`` fails
  on the same pin (75.3 ps), ``goals`` is open on the die area. Setup +33.8 ps at SS with no swap, hold
  +7.33 ps at FF; power 83.38 mW. Its figures replaced the revision's rows in ``runs/signoff.csv``.
- DRC: on each final GDS the command's default draw judged 87 of the die's 432 windows, with no judged
  marker, and the other 345 windows were not judged.

Our own checks in the same run: ``check-layout`` passes its six items and lists utilization as open;
``make checks``: xcheck (no unknown control output), slvt_share (10.0%), sram_count (22), pin_access (0) and
clock_report (79.0 ps) pass, and the utilization check fails on the listed starting utilization of 45.1%;
``check-scan`` passes through the base's 16 chains (13,738 flops, 1,760 shift cycles); ``spare-pool`` passes
(822 free spares); ``eco-count`` passes with nothing added, moved, removed or resized, fill included (146
spares used, 602 pins on 307 nets rewired); ``eco-scan`` passes through the revision's 16 chains; and the miter
proof (``make eco-prove``) passes (28,546 outputs and 14,065 inputs compared). ``make signoff-eco`` ended with make's exit
status 2 and ``make signoff-base`` with 2, on the failed checks above and the listed utilization miss.

==================================== ================= ================= =================
figure                               release 1.1 base  release 1.2 base  release 1.2 change
                                                                         order
==================================== ================= ================= =================
synthesized cells                    63,822            64,155            64,373
placed instances                     66,637            68,169            68,169
setup at SS                          +34.3 ps          +38.7 ps          +33.8 ps
hold at FF                           +8.02 ps          +8.14 ps          +7.33 ps
power on the workload, TT            83.16 mW          83.37 mW          83.38 mW
clock slew at TT                     46.5 ps           74.9 ps           75.3 ps
SLVT share of cells                  6.8%              10.0%             not measured
starting utilization                 44.9%             45.1%             not measured
==================================== ================= ================= =================

What was not run
----------------

- The release bars (``make release-check``) and the six DRC ``--seed`` draws (``make drc-draws``), for time.
- The all-layer fallback, which is built only if the metal-only revision misses a target that the edit
  causes; the clock-slew miss is the base's.
- The base's sign-off run shared the machine with the revision's router, so its times are not those of a
  quiet machine, and its ``routing`` check was the casualty.

