=========================
Colusa-BPD design review
=========================

The plan was reviewed before any design work, by reading only the requirements and the plan and working
concrete cases through them: area and pin counts against the floorplan, timing budgets, the clock and
power plans, and the design's own hazards. Every finding below comes with its failing case. A second round
of the plan review, found the same way, added the four cases S1 to S4. The changes that the architecture
took after the plan review were then reviewed as a third round, in the second table. The specification
in `plan.rst <plan.rst>`_ and `interface.rst <interface.rst>`_ carries every fix.


Plan review
===========

+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| id  | failing case                                                              | severity | fix, or reason for none                                                  | covered by                       |
+=====+===========================================================================+==========+==========================================================================+==================================+
| R1  | A graph of 504 degree-8, four degree-12 and four degree-4 checks needs    | high     | 12-bit entries, five per word and one lane per word, so a lane pair      | ``+test=r1``, self-tests         |
|     | 516 slots per lane, but 16-bit entries with stored padding gave 512.      |          | holds 1,280 entries. Padding comes from the 64-entry layer length table. | ``r1_graph_fits`` and            |
|     |                                                                           |          |                                                                          | ``compiler_rejects_full_pair``   |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R2  | Two checks of one layer share v and the second pass-2 write overwrites    | high     | Schedule rules with the hazard distance of 9 slots, met by the           | ``+test=collision``, self-tests  |
|     | the first. Across layers, v is read by layer L+1 before the write of      |          | compiler and checked by its verifier. The hardware checks only bank      | ``verifier_rule1`` to            |
|     | layer L lands.                                                            |          | collisions, because a scoreboard would cost about 5,000 cells, and       | ``verifier_rule6``               |
|     |                                                                           |          | other breaks are a stated limitation.                                    |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R3  | Nothing mapped graph check 5 to its lane and layer, so with layers        | high     | Check c runs in lane ``c[2:0]`` at layer ``c[8:3]``, and that numbering  | ``+test=workload``, every window |
|     | sorted by degree it ran against another check's syndrome bit.             |          | is the graph order of the hub.                                           | against the model                |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R4  | In the last iteration a later layer flips a shared variable, so repair    | high     | A read-only parity sweep recomputes every flag from the final            | ``+test=repair``, self-test      |
|     | on the stale flags flips the wrong variable and reports success.          |          | decisions before repair.                                                 | ``stale_flags_r4``               |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R5  | ``CTRL[4]`` written in iteration 4 forces peeled variables from then on,  | medium   | The last synchronizer stage of the bit loads on the window-start         | ``+test=ring`` (bit 4 reads 0    |
|     | so the window matches neither revision.                                   |          | strobe, so the rule applies from the next window.                        | and does nothing), and in        |
|     |                                                                           |          |                                                                          | the change-order revision the    |
|     |                                                                           |          |                                                                          | bit written in every phase of a  |
|     |                                                                           |          |                                                                          | window, added with that change   |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R6  | A check-list write 6 ns after the first beat still saw a synchronized     | high     | ``CTRL.LOAD`` opens loading, the core acknowledges only when idle and    | ``+test=ring``,                  |
|     | idle and was accepted, then dropped or written under a running window.    |          | starts no window while it does, and the ring side accepts graph writes   | ``+test=reset_core``,            |
|     |                                                                           |          | only while it sees the acknowledgement.                                  | ``+test=reset_ring``             |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R7  | ``syn_last`` on beat 21 of a 20-beat window shifted every later window    | medium   | Framing follows ``syn_last``. A misframed window returns zero beats and  | ``+test=misframe``, self-test    |
|     | by one beat until reset.                                                  |          | is counted, and the next window starts after its ``syn_last``.           | ``framing``                      |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R8  | The rotated 2048x39 and a bank column left 21.7 um of a 154 um core for   | high     | Peeling, repair and the counter regfile sit beside the lower ends of     | ``runs/first_placement.rst``,    |
|     | peeling, repair, halos and the north registers.                           |          | the bank columns, and the outline is set by the larger of the area       | all 22 macros placed legally     |
|     |                                                                           |          | height and the stack height (165.81 um).                                 |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R9  | 512 degree-8 checks with two variables each in bank 0 put 1,024 edges on  | high     | The 640-cycle figure is stated with its conditions (at most 512 edges    | ``+test=workload`` (``FIGURE     |
|     | one bank, so an iteration takes at least 1,024 cycles.                    |          | per bank, no bank's edges gathered in a few checks, rules met), and the  | iteration_cycles``, 592          |
|     |                                                                           |          | compiler reports the worst bank load and ``T_iter``. Legal graphs        | measured), self-tests            |
|     |                                                                           |          | outside the conditions are a listed limitation against the requirement:  | ``workload_meets_goal``,         |
|     |                                                                           |          | 42 degree-12 checks with all variables in bank 0 need at least 682       | ``r9_unbalanced_graph`` (1,052)  |
|     |                                                                           |          | cycles with 512 edges on every bank.                                     | and ``crowded_bank_over_640``    |
|     |                                                                           |          |                                                                          | (738 compiled, a listed miss)    |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R10 | A flop-held row store needed 15,000 to 17,500 cells, and the hold buffers | medium   | Rows and the check-to-row map live in the counter regfile (repair about  | ``runs/first_synthesis.rst``,    |
|     | of the 1,916 SRAM input pins were missing from the budget.                |          | 2,500 cells), and 5,000 cells are budgeted for hold buffers.             | cells per unit;                  |
|     |                                                                           |          |                                                                          | ``runs/unit_cells.rst``, hold    |
|     |                                                                           |          |                                                                          | cells at SRAM inputs             |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| S1  | On a ring of four decoders the addressed block left hop 0, so every       | high     | Every block decrements the hop of every header, the addressed one        | ``+test=ring`` (hop count and    |
|     | later block served the packet again and the host got the last one's data. |          | included, and the 8-bit hop meets 0 once per trip on up to 256 blocks.   | packets for other hops)          |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| S2  | In an erasure loop of six checks with syndrome 1 at checks 0 and 3, the   | high     | Selection grows from the unsatisfied checks through shared checks,       | ``+test=repair``, self-test      |
|     | inner variables touch no unsatisfied check, were not selected, and the    |          | satisfied ones included, up to 32 variables.                             | ``erasure_loop``                 |
|     | system became inconsistent.                                               |          |                                                                          |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| S3  | A layer with nine of its 64 variables in bank 0 cannot avoid a            | high     | Idle entries in a second word form, counted in the schedule capacity and | ``+test=r1``, self-tests         |
|     | collision in eight slots, and an unused check shifted its lane's later    |          | in ``T_iter``. An unused check is one idle entry with last set.          | ``formats`` and                  |
|     | checks by one layer.                                                      |          |                                                                          | ``r1_graph_fits``                |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| S4  | With ``rst_n`` held low, a ninth core-bound write found the FIFO full but | medium   | The ring side refuses a core-bound write when it sees the FIFO full and  | ``+test=ring``,                  |
|     | was still marked accepted, and was lost.                                  |          | counts it in REFUSED.                                                    | ``+test=reset_core``             |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+

Review of the architecture changes
==================================

The third round reviewed the changes made after the plan review in the same way, by working cases through
the specification. It covered the idle-entry word format and the hazard rule, the selection as first
changed to grow from the unsatisfied checks, the hop rule and the refusal on a full FIFO, the load epoch
and the read-back tag, and the configuration reset. F1 to F4 are faults, and L1 to L4 are gaps in the
specification text.

+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| id  | failing case                                                              | severity | fix, or reason for none                                                  | covered by                       |
+=====+===========================================================================+==========+==========================================================================+==================================+
| F1  | A legal full graph in the hub's fixed order leaves a degree-12 check in   | high     | The compiler defines the graph order and the hub follows it. The         | self-tests                       |
|     | every layer, so rule 3 holds every layer at 12 slots and ``T_iter`` is at |          | condition is stated as ``T_iter <= 640`` for the compiled schedule, with | ``mixed_degrees_given_order``    |
|     | least 792. Adjacent layers that share a variable need 10 slots, so at     |          | what meets it in practice. The compiler can layer the checks sorted by   | and ``mixed_degrees_sorted``     |
|     | least 660. The stated condition only restated the figure, and the hub's   |          | degree, and it keeps the checks of a variable two layers apart. Legal    | (the review's graph, 792 in the  |
|     | fixed order contradicted the compiler adding layers.                      |          | graphs that still exceed 640 are listed as a limitation against the      | hub's order and 605 compiled),   |
|     |                                                                           |          | requirement. The one that runs comes from a crowded bank, not from this  | ``crowded_bank_over_640`` (738   |
|     |                                                                           |          | case.                                                                    | compiled)                        |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| F2  | Checks c0 and c1 are unsatisfied, variable 2000 is in both, and a chain   | medium   | Selection is breadth-first. Marks set in a pass are kept in counter      | ``+test=repair`` (the review's   |
|     | of 32 low-confidence variables starts at c0. Marks that counted within    |          | words 40 to 47 and merged in 8 cycles at the end of the pass, so they    | window of the repair case), the  |
|     | the pass let the first pass select the whole chain and never reach        |          | count from the next pass on.                                             | pass marks of                    |
|     | variable 2000, so repair failed where flipping 2000 solves it.            |          |                                                                          | ``rtl/bpd_repair.sv``, self-test |
|     |                                                                           |          |                                                                          | ``selection_breadth_first``      |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| F3  | With LOAD set at core epoch 1, CTRL writes of LOAD = 0, 1, 0 and 1 queue  | medium   | A CTRL write that raises LOAD is refused and counted while the           | ``+test=ring``                   |
|     | behind a core reset. The one-bit epoch comes back to 1, the               |          | synchronized epoch differs from the ring side's own, so at most one      |                                  |
|     | acknowledgement left from before the reset matches it, and graph writes   |          | epoch is ever unacknowledged. The decision takes bit 0 from the data     |                                  |
|     | are accepted that land during a window.                                   |          | frame.                                                                   |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| F4  | Eight RB_ADDR writes queue behind a pending request across a core reset,  | low      | A 4-bit tag in bits 31:28. At most 11 requests are in flight (8 in the   | ``+test=ring``                   |
|     | the 3-bit tag wraps, and RB_VALID is set with an older result.            |          | FIFO, one in the core's holding register, one being served and one in    |                                  |
|     |                                                                           |          | the hand-over).                                                          |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| L1  | A core reset of minimum length can end within one ring period, so the     | low      | Stated, with the note that STATUS.LOAD_ACK cannot be used to detect a    | specification text (interface,   |
|     | ring side may never see LOAD_ACK dip.                                     |          | core reset.                                                              | Core reset alone)                |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| L2  | The stated pipeline bounds give a hazard distance of exactly 8, and the   | low      | The specification states that ``H = 9`` keeps one slot of margin.        | specification text (interface,   |
|     | specification did not say what the ninth slot is for.                     |          |                                                                          | Slot timing)                     |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| L3  | One idle entry in the middle of every check of a full lane pair needs 258 | low      | The capacity is stated with idle entries included, four entries to a     | specification text (interface,   |
|     | words for 1,152 entries, below the 1,280 that the specification gave.     |          | word that holds one.                                                     | Schedule rules)                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| L4  | The specification gave no bound on the selection passes and no order for  | low      | Stated as at most 32 passes and about 467,000 cycles (450,141 in a       | specification text (interface,   |
|     | the unknowns.                                                             |          | contrived case), with the unknowns numbered in selection order as the    | Repair and Limitations)          |
|     |                                                                           |          | RTL's 32-entry selected list keeps them.                                 |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+

Findings of the first full run
==============================

The first run through the clock tree and into routing found P1 to P4, and the whole sign-off runs found P5 and
P6. P1 changed the floorplan.

+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| id  | failing case                                                              | severity | fix, or reason for none                                                  | covered by                       |
+=====+===========================================================================+==========+==========================================================================+==================================+
| P1  | The check-list RAM and the counter regfile lay turned by 90 degrees.      | high     | Every memory stands upright. The check-list RAM stands along the east    | pin access in the global route   |
|     | Their first read-data pin then lies 24 nm from the end of a 96 nm VSS     |          | edge and sets the core height, and the counter regfile stands in the     | stage,                           |
|     | strip on M4, the M4 pad of every via to M5 breaks the 72 nm spacing to    |          | south band. The floorplan check fails a turned memory.                   | ``runs/first_full_pass.rst``,    |
|     | wide metal, and pin access stops global routing (DRT-0073).               |          |                                                                          | ``scripts/check_floorplan.py``   |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| P2  | After reset ``cor_last`` stayed unknown until the first output beat,      | low      | ``cor_last`` is reset with ``cor_valid`` and loads with its enable.      | ``scripts/xcheck.py``            |
|     | because it shared the port register's gated clock and had no reset.       |          |                                                                          |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| P3  | With a hold margin of 20 ps, 9,813 of the 13,275 scan links took a hold   | medium   | A hold margin of 10 ps, and the HB delay cells freed for the repair      | ``runs/first_full_pass.rst``     |
|     | buffer, and repair stopped at its buffer limit with -44.7 ps left.        |          | after the clock tree.                                                    |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| P4  | No graph that matches its schedule updates one counter slot in two        | low      | The specification defines a check list that names one check twice as two | ``+test=erasure``                |
|     | consecutive cycles, so the counter bypass that the requirements name was  |          | updates in list order, which takes the bypass. Its peeling half stays    |                                  |
|     | never taken.                                                              |          | untested.                                                                |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| P5  | With the double-spacing rule on every layer, 2,532 of the router's 6,932  | medium   | The rule stands on M4 to M7, the tree's layers, and is narrowed on M1 to | ``runs/second_signoff.rst``,     |
|     | markers after two iterations involved a clock net, and left to run it     |          | M3 when it is made after the tree, so global routing plans with it. The  | ``runs/third_signoff.rst``,      |
|     | still had 5,578 after three (114 minutes).                                |          | router then converges.                                                   | ``signoff run`` (routing)        |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| P6  | Each scan port's buffer moved the port to a new net, and the netlist      | medium   | The port keeps its own net and the logic moves to a new inner net with a | ``signoff run`` (structure),     |
|     | writer printed the old net, now the buffer's inner side, as the port bit: |          | name of its own.                                                         | ``scripts/scan_shift.py``        |
|     | 16 scan_in bits had two drivers.                                          |          |                                                                          |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+

Bench runs are those of ``tb/colusa_bpd_tb.sv`` (``+test=NAME``), and self-tests those of
``python3 model/selftest.py``. Every bench run named in the tables passes on the RTL, the new cases for F2 to F4
and P4 included.
The first synthesis and the first floorplan have run. Synthesis gives 62,282 cells against the 42,000 of
the plan, with nothing added or removed to reach a size, and ``runs/first_synthesis.rst`` records the
split by unit, the repair unit included. In the final database of full pass 6
(``runs/third_signoff.rst``), 109 hold cells drove SRAM inputs and 7,225 more sat mostly in scan links (the
first whole run had 149 and 7,218), so the 5,000 cells budgeted for SRAM hold went almost entirely to the
chains. Full pass 7 stitches the links again by clock leaf after the tree, and its final database has 124
hold cells at SRAM inputs and 2,448 elsewhere (``runs/unit_cells.rst``, ``runs/restitch_signoff.rst``).

