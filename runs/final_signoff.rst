Fifth whole sign-off run: the final base layout
===============================================

The final base layout is full pass 7 (``runs/restitch_signoff.rst``) with the hold stage of
``runs/hold_eco.rst``: ten cells moved to a slower threshold voltage, with no cell moved and no wire
changed. ``scripts/gds_diff.py`` on the two GDS files finds the ten cell references swapped and nothing
else:

.. code-block:: text

   cell references: 10 only in the first, 10 only in the second
   top-level shapes: 0 only in the first, 0 only in the second

Whole sign-off run
------------------

``make signoff-base SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` ran the whole ``signoff run`` and our own
checks, beside the change-order ECO's router on 14 threads. Every check
of the command passed but ``goals``, which failed on one item only: the hold goal was met, so the pending
row for it had nothing under it and had to go.

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
           fail pending/hold_slack_ns: nothing fails under the pending row colusa_bpd:goals:hold_slack_ns: remove the row
   SIGNOFF FAIL colusa_bpd (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row is removed from ``signoff/pending``, and a second whole run (``signoff run -j 4``, no record,
``runs/final_signoff_report.txt``) ends SIGNOFF OPEN: 28 checks pass, ``record`` among them, and ``goals``
is open on the listed die-area goal alone.

=============== ======= ============================================================================
check           result  figure
=============== ======= ============================================================================
slack           pass    setup +50.9 ps (SS, ``u_peel.state[3]`` to the bank 7 regfile's
                        ``wdata_in[58]``); hold +6.65 ps (FF, ``ring_in_data[12]`` to
                        ``u_ring.in_data[12]``), both modes, extracted
goals           see     hold +6.65 ps, over the 6 ps goal; die 41,024 um2 over the 36,900 um2 goal
                above   (listed)
clocks          pass    clock slew 36.2 ps (TT), port skew 26.5 ps
power, ir       pass    156.4 mW on the workload; static drop 1.07% (7.5 mV) on VSS, 1.03% on VDD
routing         pass    no open, short or rule violation; 495,398 um of wire, nothing above M7
drc             pass    no judged marker in the 87 windows of the default draw; 54,578 markers in
                        rules that stock blocks also break are not judged
lvs             pass    no short or open; metal and vias traced, no device extracted (no deck)
equiv, rtl      pass    rtl compared with ``scan_en`` = 0
bench, gatesim  pass    16 of 16 bench items on RTL, 24 of 24 gate-level items
mutants         pass    as in ``tb/README.rst``
=============== ======= ============================================================================

Hold at FF rose from +4.17 to +6.65 ps. The worst path is now a ring input port (``ring_in_data[12]``),
which the repair script saw at 8.5 ps with the flow's constraints; sign-off's own constraints and
extraction give 1.9 ps less there, which the 2 ps guard of the script absorbed. The four swapped check-list
and counter RAM inputs of full pass 7's list are no longer among the worst.

Our own checks: ``xcheck.py``, ``sram_count.py`` (22), ``pin_access.py`` (0), ``clock_report.py``
(59.3 ps), ``slvt_share.py`` (6.7%) and ``scan_shift.py`` (16 chains, 13,689 flops, 1,754 shift cycles on
the final netlist) pass, and ``check_floorplan.py`` passes six items with utilization open: the starting
utilization is 44.9%, listed with the die-area goal.

DRC windows
-----------

The command's default draw on this layout judged the same 87 windows as on full pass 7, with no judged
marker. Its six further draws (``--seed 1`` to ``6``) were made on full pass 7, whose GDS differs from this
one in the ten swapped cell references alone; the windows that hold those cells were not judged again.
Together the draws reach 248 of the 432 windows and no more.

Note that the two scripts below, a window script and a latch-up script of ours, ran the platform's deck
outside the sign-off command. They were removed from the project, and their results are no sign-off claim.
On the final base GDS the sign-off command judged only the 87 windows of its default draw.

The window script ran the platform's KLayout deck on the other
184 windows of the final GDS, each clipped with 1 um of margin, two at a time (about 70 minutes). It fails:
73 markers of ``ACTIVE.LUP.1`` in 37 windows along the die's edges and beside memories, and no marker in
any other rule that the command judges (the rest, 62,284 markers in 14 rules, are rules that the command's
own draws show as unjudged). Each ``ACTIVE.LUP.1`` marker covers its whole clip. The rule looks for a
substrate contact within 30 um of every device, and a clip with 1 um of margin holds none of the taps
beyond it, so we read these markers as an effect of the clip. A second run on those 37 windows with 31 um
of margin took about 20 minutes a window; of the five it finished, none had a judged marker, and it was
stopped for time.

The latch-up script then judged ``ACTIVE.LUP.1`` on the whole die at
once, which a clip cannot do. It takes the rule's two lines and their layers from the deck when it runs,
and first removes from the die every point within 30 um of a contact of each kind; no device reaches what is
left (nothing is left), which implies that the deck's own form of the rule has no marker either. On the
final base GDS (83 s) and on the change-order revision's GDS
(86 s): CHECK PASS, 0 markers. Its test passes a device with a contact 10 um away and fails one with the
contact 40 um away and one with none. The deck's own form, run first on the whole die, had not ended after
40 minutes on one thread and was stopped.

With that, every one of the 432 windows of the final base layout has been judged once: 248 by the
command's draws (161 of them on full pass 7's GDS, which differs from the final one in ten cell references
alone) and 184 by the stand-in, with the latch-up rule judged on the whole die. Apart from the clips' latch-up
markers, which the whole-die run replaces, the stand-in found no judged marker.

Probes of the stand-in also showed that the deck finds no M2 or M3 spacing error even where one is drawn,
and that the memories are empty in the GDS, so shapes beside their pins go unchecked by the stand-in. The
command's own drc check adds their LEF pins.
