Runs
====

One line per flow run that decided something, failed ones included. Slack is at the slow corner in
``func`` mode (setup) and the fast corner (hold), with ideal clocks before the clock tree. Area is
standard cells and macros. Records with the tool's own lines are beside this file.

======================  ==========================  ========  =======  ==========  =========  ======  ===========  ======  =================
run                     stage reached               WNS (ps)  TNS      hold WNS    overflow   DRC     area (um2)   cells   record
======================  ==========================  ========  =======  ==========  =========  ======  ===========  ======  =================
first synthesis         synthesis                   n/a       n/a      n/a         n/a        n/a     17,170       62,282  first_synthesis
placement 1 and 2       detailed placement, failed  n/a       n/a      n/a         n/a        n/a     n/a          n/a     first_placement
placement 3             improve_placement, crashed  n/a       n/a      n/a         n/a        n/a     n/a          n/a     first_placement
placement 4             detailed placement          +116      0        -15.5       0 (trial)  n/a     17,404       62,978  first_placement
CI run of e5693c2       detailed placement          +133      0        -13.9       n/a        n/a     17,465       60,167  first_placement
full pass 1 (1eeac94)   global route, pin access    +19.4     0        -44.7       n/a        n/a     n/a          n/a     first_full_pass
full pass 2 (d0bc62b)   global route, pin access    +32.6     0        +9.8        n/a        n/a     n/a          n/a     first_full_pass
full pass 3 (c27446e)   detailed route, stopped     +6.6      0        +10.0       0          50,471  19,759       70,895  first_route
trial of the fixes      detailed route, stopped     +9.0      0        +10.0       0          41,212  n/a          n/a     first_route
full pass 4 (64d2004)   GDS, whole sign-off run     +7.8      0        +2.5        0          6,932   19,594       70,763  first_signoff
register-keeping trial  global route                +1.4      0        n/a         0          n/a     19,965       n/a     first_signoff
full pass 5 (31a8643)   GDS, whole sign-off run     +62.7     0        +0.9        0          2,728   n/a          n/a     second_signoff
full pass 6 (2dea4ee)   GDS, SIGNOFF PASS           +64.0     0        +1.0        0          0       19,806       71,705  third_signoff
scan restitch trial     global route                +6.8      0        +9.6        0          n/a     n/a          n/a     third_signoff
pass 6 repeated         global route                +23.9     0        +8.9        0          n/a     n/a          n/a     restitch_signoff
nearest-unit restitch   global route                +5.0      0        +9.5        0          n/a     n/a          n/a     restitch_signoff
full pass 7 (ad815e5)   GDS, whole sign-off run     +50.9     0        +4.2        0          0       19,327       66,952  restitch_signoff
hold stage on pass 7    detailed route, stopped     n/a       n/a      +4.2        n/a        n/a     n/a          n/a     restitch_signoff
hold, delay cells       detailed route, 36 left     +50.9     0        +3.8        n/a        36      n/a          n/a     hold_eco
final base (96a505b)    GDS, whole sign-off run     +50.9     0        +6.7        0          0       19,327       66,952  final_signoff
change-order ECO        GDS, whole sign-off run     +32.3     0        +6.8        n/a        0       19,358       67,187  eco_signoff
release 1.0 base        clean rebuild, sign-off     +50.9     0        +6.7        0          0       19,327       66,952  release_1_0
release 1.0 ECO         clean rebuild, sign-off     +32.3     0        +6.8        n/a        0       19,358       67,187  release_1_0
1.1 trial A             clock tree                  +7.9      0        +9.9        n/a        n/a     n/a          n/a     power_recovery
1.1 trial B             clock tree                  +11.9     0        +9.8        n/a        n/a     n/a          n/a     power_recovery
1.1 trial C             clock tree                  +12.4     0        +10.0       n/a        n/a     n/a          n/a     power_recovery
1.1 trial D             global route                +35.3     0        n/a         0          n/a     n/a          n/a     power_recovery
1.1 run E               global route                +35.0     0        n/a         0          n/a     n/a          n/a     power_recovery
1.1 run F               clock tree                  +37.4     0        +9.8        n/a        n/a     n/a          n/a     power_recovery
1.1 run G               global route                +44.9     0        n/a         0          n/a     n/a          n/a     power_recovery
1.1 run G final         GDS, whole sign-off run     +59.2     0        +2.0        0          0       19,147       65,776  power_recovery
1.1 run H               global route                +31.0     0        +8.3        0          n/a     n/a          n/a     power_recovery
1.1 trial H2            global route                +31.0     0        +9.6        0          n/a     n/a          n/a     power_recovery
1.1 run H final         GDS, whole sign-off run     +34.3     0        +8.0        0          0       n/a          66,637  power_recovery
1.1 ECO on run H        GDS, whole sign-off run     +10.3     0        +7.5        n/a        0       19,285       66,928  eco_signoff_1_1
release 1.1 base        clean rebuild, sign-off     +34.3     0        +8.0        0          0       19,245       66,637  release_1_1
release 1.1 ECO         clean rebuild, sign-off     +10.3     0        +7.5        n/a        0       19,285       66,928  release_1_1
1.2 spare trial on 1.1  global route, no router     +167.7    n/a      -32.2       n/a        n/a     n/a          n/a     spare_trial
1.2 base                global route                +30.9     0        n/a         0          n/a     n/a          n/a     spare_trial
1.2 trial at grt        global route, no router     +168.9    n/a      -49.9       n/a        n/a     n/a          n/a     spare_trial
1.2 base final          GDS, whole sign-off run     +37.3     0        +7.6        0          0       19,350       67,694  base_1_2
1.2 metal-only ECO      GDS, whole sign-off run     +38.6     0        +7.6        n/a        0       19,350       67,694  base_1_2
release 1.2 base        clean rebuild, sign-off     +38.7     0        +8.1        0          0       19,423       68,169  release_1_2
release 1.2 ECO         clean rebuild, sign-off     +33.8     0        +7.3        n/a        0       19,423       68,169  release_1_2
release 1.3 base        clean rebuild, sign-off     +55.1     0        +8.0        0          0       19,420       68,140  release_1_3
release 1.3 ECO         clean rebuild, sign-off     +54.3     0        +8.0        n/a        0       19,420       68,140  release_1_3
release 1.4 base        electrical stage, sign-off  +54.6     0        +8.0        0          0       19,420       68,141  release_1_4
release 1.4 ECO         metal-only edit, sign-off   +54.3     0        +8.0        n/a        0       19,420       68,141  release_1_4
======================  ==========================  ========  =======  ==========  =========  ======  ===========  ======  =================

Full passes 1 and 2 give the slack after the repair that follows the clock tree (placement parasitics,
with the hold margin of the flow), full pass 3 after the repair at global route, and its DRC count is the
router's after its first iteration. Full pass 4 gives the sign-off command's slack with extracted
parasitics and the router's markers after its second iteration; its area is standard cells (fill, taps
and decap left out) and macros. The register-keeping trial is the synthesis change that
``runs/first_signoff.rst`` proposes, taken to global routing only; its area is the flow's figure, taps
included, which is 19,752 um2 for full pass 4. Full pass 5 gives the sign-off command's slack and the
router's markers after its second iteration. Full pass 6 gives the sign-off command's slack, the router's
markers once it converged (iteration 16), and standard cells (fill, taps and decap left out) and macros.
The scan restitch trial gives the flow's slack after the repair at global routing, as full pass 3 does, and
so do the two runs beside full pass 7 that compared it with full pass 6 (the repeat took full pass 6's flow on
3 threads, the nearest-unit run full pass 7's restitch with one-step hold repair). Full pass 7 gives the
sign-off command's slack, the router's markers once it converged, and standard cells (fill, taps and decap
left out) and macros. The hold stage's router was stopped at 30% of its first iteration with 802,702 markers
counted, and its hold is the extracted figure it started from. The delay-cell hold stage gives its own
script's slack with its own extraction, and the router's markers when it gave up. The final base is full
pass 7 with the hold stage of threshold-voltage swaps, and the change-order ECO is the revision on it after
its setup swaps; both give the sign-off command's slack. The two release 1.0 rows are both revisions rebuilt from a clean checkout of commit
22da0bb; their databases equal the final base's and the change-order ECO's byte for byte. The 1.1 rows are the power recovery's trials:
at the clock tree they give the slack after the tree's repair with placement parasitics, and at global
route the flow's slack after its repair there. Run G's final row gives the sign-off command's slack, the
router's markers once it converged, and standard cells (fill and taps left out, 10,095 um2) and macros. Run H's final row gives the sign-off command's slack (SIGNOFF OPEN on the die area only) and the router's markers once it converged; its area was not taken. The ECO on run H is the change-order revision made on run H's final base, with its setup swaps: the sign-off command's slack (SIGNOFF FAIL on its configuration, ``eco_signoff_1_1.rst``), the router's markers at the end of its one run, and standard cells (fill and taps left out) and macros. The two release 1.1 rows are both revisions rebuilt from a clean checkout of commit e89c0ab; their databases equal run H's final base and the ECO on it byte for byte, and their area is standard cells (fill and taps left out) and macros.

The 1.2 rows: the metal-only trial of the change order on release 1.1's final base, with global-route
parasitics (whole block); the 1.2 base with its spare pool at global routing (the flow's slack after its
repair there); the same trial on that database, before the base's hold stage; and the working build's final
base and metal-only revision, with the sign-off command's slack, the router's markers at its end, and
standard cells (fill and taps left out, 10,298 um2) and macros. The release 1.2 rows are the rebuild of commit
99753dc, likewise (10,371 um2 of standard cells); their DRC column counts judged markers in the default draw.

The release 1.3 rows are the build of commit 6fcb7db, with the sign-off command's slack from the whole runs
at commit 94a5373, the router's markers at its end, and standard cells (fill and taps left out, 10,369 um2)
and macros; their DRC column counts judged markers in the default draw.

The release 1.4 rows are the build of commit 6b1ce0a, which continued release 1.3's from its hold stage, with
the sign-off command's slack from the whole runs at commit e68b755, the router's markers at its end, and
standard cells (fill and taps left out, 10,369 um2) and macros; their DRC column counts judged markers in the
default draw.

Report excerpts kept here: ``release_1_4.rst`` and ``release_1_4_report.txt`` (release 1.4's build, both whole runs), ``release_1_3.rst`` and ``release_1_3_report.txt`` (release 1.3's build, both whole runs), ``release_1_2.rst`` and ``release_1_2_report.txt`` (release 1.2's rebuild, both whole runs), ``release_1_1.rst`` and ``release_1_1_report.txt`` (release 1.1's rebuild, both verdicts and the release bars), ``release_1_0.rst`` and ``release_1_0_report.txt`` (release 1.0's rebuild, likewise), ``eco_signoff_1_1.rst`` (the change order's first whole run on the 1.1 working build), ``final_signoff_report.txt`` (the sign-off command's output on the final base), ``eco_signoff_report.txt`` (its output on the change-order revision, second whole run, with our own ECO checks), ``release_check.rst`` (both revisions under the release bars, on the working build), ``unit_cells.rst`` (cells per unit and hold cells at the SRAM inputs, full
pass 7, final database), ``first_signoff_report.txt`` and ``third_signoff_report.txt`` (the sign-off
command's output on full passes 4 and 6), ``restitch_signoff_report.txt`` (the same on full pass 7), ``signoff.csv``
(the main figures written by ``signoff run --record``: both revisions' from release 1.4's build), ``colusa_bpd_1_4.png`` (release 1.4's final base database), ``colusa_bpd_1_3.png`` (release 1.3's final base database), ``colusa_bpd_1_2.png`` (release 1.2's final base database) and ``colusa_bpd.png`` (an earlier final base database).
