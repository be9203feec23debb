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


Review of the memory clock gates
================================

Release 1.1 gates every memory clock pin by the memory's select, which changes the clocking after the RTL
freeze. Before it went into a full run the change was reviewed by trying to break it, with the tests of
``tests/memory_gate/run.sh`` (about 22 minutes, not in CI), static timing on the clock tree database of the
first trial and reading. Rows that hold say what was run to show it.

+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| id   | failing case                                                               | severity | fix, or reason for none                                    | covered by                         |
+======+============================================================================+==========+============================================================+====================================+
| G1   | Can any consumer tell a gated wrapper from release 1.0's? Each of the five | none     | Holds.                                                     | ``tests/memory_gate/run.sh``,      |
|      | wrappers, with its macro model and ``ICGx1_ASAP7_75t_L.v``, was compared   |          |                                                            | cases ``sram_*``, ``regfile_*``    |
|      | with the release 1.0 wrapper for every input sequence, with the clock, the |          |                                                            | and ``bad_*_gate*``                |
|      | enables and ``scan_en`` free to change in any time step, also while the    |          |                                                            |                                    |
|      | clock is high. All five are equal, so ``scan_en`` has no effect on the     |          |                                                            |                                    |
|      | memories either. Three bad gates fail: an SRAM gate enabled by ``ce &      |          |                                                            |                                    |
|      | !we`` and a regfile write gate enabled by ``ren`` lose writes, and a gate  |          |                                                            |                                    |
|      | without its latch loses the write whose select falls in the step in which  |          |                                                            |                                    |
|      | ``clk`` rises.                                                             |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G2   | Does the block still decode as release 1.0 does? All 12 runs of the locked | none     | Holds.                                                     | ``tests/memory_gate/run.sh``, case |
|      | testbench pass on the change (Verilator), with release 1.0's figures:      |          |                                                            | ``activity``; the 12 runs on both  |
|      | ``iteration_cycles`` 592, ``peel_check_cycles`` 8, ``cycles`` 81,925.      |          |                                                            | trees                              |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G3   | Does a macro see an edge only when it is selected? In the workload run     | none     | Holds.                                                     | ``tests/memory_gate/run.sh``,      |
|      | each of the 31 macro clock pins has an edge in exactly its enabled cycles: |          |                                                            | cases ``activity`` and             |
|      | bank reads 27.9%, bank writes 25.2%, message RAMs 6.9%, schedule RAMs      |          |                                                            | ``bad_stuck_on_gate``              |
|      | 11.0%, check-list RAM 1.6%, counter reads 2.2% and writes 3.1% of 199,005  |          |                                                            |                                    |
|      | cycles. At 2.69 pJ per cycle and pin that is about 14 mW against 83 mW at  |          |                                                            |                                    |
|      | 1 GHz (an estimate on the typical-only macro view). An ``ICGx8DC`` takes   |          |                                                            |                                    |
|      | 4.1 uW of internal power at TT, the ``BUFx12`` that it replaces 5.7 uW. A  |          |                                                            |                                    |
|      | gate held open by SE tied high passes every functional check and is caught |          |                                                            |                                    |
|      | only by the edge count.                                                    |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G4   | Does a consumer rely on a memory output holding across an edge that is not | none     | Holds, and removes release 1.0's reliance on a macro       | ``tests/memory_gate/run.sh``,      |
|      | a read? With macro models that put new data on the output at every such    |          | behaviour that the kit's model does not have.              | cases ``unselected_edges`` and     |
|      | edge (the kit's own 2048x39 model drives X on a deselected edge), release  |          |                                                            | ``bad_release_unselected_edges``   |
|      | 1.0 fails all 12 bench runs, so it relied on our models holding the        |          |                                                            |                                    |
|      | output. The change passes all 12, so nothing relies on the output across a |          |                                                            |                                    |
|      | write edge, and deselected edges no longer reach the macros.               |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G5   | Four-state start. The four-state reset check passes with no unknown        | none     | Holds.                                                     | ``scripts/xcheck.py`` on the       |
|      | control output in 1,037 core samples. The gated clocks stay unknown until  |          |                                                            | change, and a probe of the 31      |
|      | the first low phase after the enables are known (enables from cycle 3,     |          |                                                            | clocks and enables around          |
|      | gated clocks from cycle 4, core reset released in cycle 4). Before that    |          |                                                            | ``xcheck_tb``                      |
|      | the models see edges with unknown enables and do nothing, as in release    |          |                                                            |                                    |
|      | 1.0.                                                                       |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G6   | Read during write on two gated clocks. The counter read-modify-write reads | none     | Holds. The macro view has no check between ``rclk`` and    | STA on ``4_cts.odb``, G1           |
|      | a word while another slot of it is written, and a bank can do the same.    |          | ``wclk``, so this rests on the placement in                |                                    |
|      | Both gates of every regfile hang on the same branch side by side, and      |          | ``cts_post.tcl``.                                          |                                    |
|      | ``rclk`` and ``wclk`` arrive within 0.2 ps of each other at SS and FF. G1  |          |                                                            |                                    |
|      | covers a read and a write on one edge.                                     |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G7   | The memory enables are now the block's critical paths. A gate's setup is   | high     | Kept the 30 ps setup repair margin. Since run G the gates  | STA on ``4_cts.odb``;              |
|      | checked at its clock pin on the branch, which in the worst path sees the   |          | are fed through a BUFx12 (G8), which gives the enables     | ``4_1_cts.log`` and                |
|      | edge 86 ps before the launching flop (OCV included), and the ``ICGx8DC``   |          | that buffer's delay more time: after run G's tree the      | ``5_1_grt.log`` of the flow run    |
|      | needs 103 ps of setup at the 120 ps enable slew where the macro needs 50   |          | worst gate enable has +41.2 ps and at global routing no    |                                    |
|      | ps. On ``4_cts.odb`` at SS the bank 2 read gate has +37.0 ps and the       |          | gate is the worst endpoint. Routed slack at the gates is   |                                    |
|      | check-list gate +37.7 ps, while the same nets have +128.9 and +135.0 ps at |          | in runs/power_recovery.rst.                                |                                    |
|      | the macro pins. Before repair the tree stage had -32.2 ps at the           |          |                                                            |                                    |
|      | check-list gate and global routing -18.8 ps at the bank 2 read gate among  |          |                                                            |                                    |
|      | 15 failing endpoints, and after it the check-list gate is again the worst  |          |                                                            |                                    |
|      | endpoint (+35.3 ps). They close only with the 30 ps setup repair margin    |          |                                                            |                                    |
|      | that came in a later commit of ``flow/cts.mk``, whose comment gives 12 ps  |          |                                                            |                                    |
|      | without it. Routed slack is not known yet (release 1.0: +50.9 ps).         |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G8   | Clock slew at the gates. At TT, on ``4_cts.odb`` with placement            | high     | Each gate is now fed through a BUFx12 of its own from the  | STA on 4_cts.odb at TT, also with  |
|      | parasitics, 20 of the 31 gate clock pins exceed 60 ps, worst 100.0 ps at   |          | branch, and both stand beside the memory pin, so the       | the gates swapped to ICGx4; runs F |
|      | the check-list gate 65.8 um from its leaf driver, while every register     |          | branch carries release 1.0's load (flow/cts_post.tcl). On  | and G (runs/power_recovery.rst)    |
|      | clock pin stays at or below 43.4 ps and every other gate at or below 30.1  |          | run G's clock tree database the gate clock pins see at     |                                    |
|      | ps. Each gate sits beside its macro at the end of a long branch wire, and  |          | most 13.5 ps and the memory pins about 24 ps at TT. Gates  |                                    |
|      | its clock pin takes 6.17 fF where release 1.0's ``BUFx12`` took 1.25 fF.   |          | placed beside the leaf buffer instead (run F) still left   |                                    |
|      | The 31 pins put about 150 fF more on branch nets than release 1.0 did,     |          | 19 over 60 ps, up to 81 ps.                                |                                    |
|      | after the tree was balanced without them. With ``ICGx4`` masters (2.27 fF) |          |                                                            |                                    |
|      | the worst is 72.6 ps, at 4 pins over 60 ps.                                |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G9   | Hold at the memory inputs with a gate in place of the ``BUFx12``. At 25 fF | low      | Kept ICGx8DC. The comment in cts_pre.tcl now gives the     | Liberty delays of ``BUFx12``,      |
|      | and 30 ps input slew the committed ``ICGx8DC`` is faster than the          |          | measured 11 ps earlier arrival on average (trial B) and no | ``ICGx1``, ``ICGx4`` and           |
|      | ``BUFx12`` at every corner (rise 34.7 against 41.0 ps at SS, 18.5 against  |          | ICGx1 figure beyond about 90 ps.                           | ``ICGx8DC`` at SS, TT and FF;      |
|      | 24.6 ps at FF), so the macro inputs gain about 6 ps of hold at FF and lose |          |                                                            | ``4_1_cts.log``                    |
|      | about 6 ps of setup at SS. The ``ICGx4`` of the first version was slower   |          |                                                            |                                    |
|      | (56.5 ps at SS, 29.8 ps at FF, rise slew 77.6 ps at SS) and would have     |          |                                                            |                                    |
|      | cost about 5 ps of hold at every macro input. After the tree's repair the  |          |                                                            |                                    |
|      | worst hold is +9.8 ps at the 10 ps margin. The comment in ``cts_pre.tcl``  |          |                                                            |                                    |
|      | puts the gain at 10 ps and the ``ICGx1`` slew at TT at about 90 ps, where  |          |                                                            |                                    |
|      | the tables give 6 ps and 187 ps.                                           |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G10  | Enable glitches. The enables are combinational from several sources (``ren | none     | Holds.                                                     | G1 (inputs change in any time      |
|      | = host_rd_en | rd_en``, the check-list select from the counter read). A    |          |                                                            | step), STA on ``4_cts.odb``        |
|      | glitch while ``clk`` is low reaches only the latch, and one while ``clk``  |          |                                                            |                                    |
|      | is high is blocked, so no macro sees an extra edge. Enable hold at the     |          |                                                            |                                    |
|      | gates is +102 ps or more at FF.                                            |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G11  | Scan. In shift mode SE forces every memory clock on, as release 1.0's      | low      | None for the memories. Whether the shift mode should time  | STA on ``4_cts.odb`` with the      |
|      | direct clock did, and G1 lets ``scan_en`` change in any step, so capture   |          | gated registers through their gates (case analysis on the  | shift constraints, and on the gate |
|      | after shift is functional. The memories hold no scan cells,                |          | flops' SE pins rather than on ``scan_en``) is a question   | and two flops. The scan shift      |
|      | ``scan_stitch.tcl`` traces clock domains through gates and the leaf search |          | for the shift constraints.                                 | simulation was not run             |
|      | of ``cts_post.tcl`` stops at them. With ``scan_en`` set to 1 by case       |          |                                                            |                                    |
|      | analysis, OpenSTA times no path to or from a gated macro: bank 2           |          |                                                            |                                    |
|      | ``ren_in`` has none, and with ``rclk`` moved back onto the branch it has   |          |                                                            |                                    |
|      | +9,113.5 ps of setup and +70.5 ps of hold. Flops behind the unit gates     |          |                                                            |                                    |
|      | have been in the same position since release 1.0 (bank 2's                 |          |                                                            |                                    |
|      | ``host_rd_flags`` has no path to SI, and a gate and two flops alone show   |          |                                                            |                                    |
|      | the same with SE set to 1 and not with SE at 0 or free). The memories      |          |                                                            |                                    |
|      | carry no scan data and are timed in the functional mode.                   |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G12  | Flow hooks on other structures. ``cts_pre.tcl`` stops with FLW-0983 when a | none     | Holds. Detailed routing and the ECO have not run on the    | ``cts_pre.tcl`` on eight small     |
|      | memory clock pin is driven by a buffer, an inverter or a port, when one    |          | change yet.                                                | netlists; masters in ``3_place``,  |
|      | gate drives two macros or both clocks of a regfile, and when a gate also   |          |                                                            | ``4_1_cts``, ``4_cts`` and         |
|      | clocks a flop. A gate fed by a unit gate is accepted, and ``cts_post.tcl`` |          |                                                            | ``5_1_grt``                        |
|      | then takes the nearest leaf under that gate, as release 1.0 did. The 31    |          |                                                            |                                    |
|      | gates keep ``ICGx8DC`` through the tree and global routing, since repair   |          |                                                            |                                    |
|      | may not choose ICG cells and ``eco/setup_swaps.tcl`` swaps only cells on   |          |                                                            |                                    |
|      | data paths.                                                                |          |                                                            |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G13  | ECO. ``eco/change_order.patch`` applies to the changed tree with ``patch   | none     | The mutants' README changed after this review, so the      | ``patch --dry-run`` on a copy of   |
|      | -p1 --forward`` (one hunk of ``bpd_bank.sv`` moves by a line), and the     |          | patch was brought up to date on the 1.1 tree, where it     | the change                         |
|      | ECO's new registers join flop leaves, never gate outputs.                  |          | applies without offset. The ECO itself has not run on the  |                                    |
|      |                                                                            |          | 1.1 base yet.                                              |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+
| G14  | The plan still says that every clock gate is an ``ICGx1`` and that the     | low      | The plan's clocking and clock tree sections now describe   | reading                            |
|      | tree step hangs each of 31 SRAM clock pins on a ``BUFx12`` of its own.     |          | the memory gates, their cell and their placement.          |                                    |
+------+----------------------------------------------------------------------------+----------+------------------------------------------------------------+------------------------------------+


Review of the spare pool and the metal-only change order
========================================================

Release 1.2 ships the change order as a metal-only revision of a base that carries spare cells
(`plan.rst <plan.rst>`_, Change order readiness and Spare cells). A reading of that job before any run found M1
to M5. The plan was then derived from a trial on release 1.1's base, and a separate review worked cases
through the plan and its scripts on the 1.2 base after the clock tree, with the edit run in memory, and found
S1 to S3. That review started once the 1.2 base's placement had begun, so its findings were fixed in the
scripts that run after the base: the edit and its trial. It traced the edit gate by gate against the
revision RTL and found it equal, and found every spare flop on a free leaf, every pair together in its chain,
and every region holding at least twice what the edit takes.

+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| id  | failing case                                                              | severity | fix, or reason for none                                                  | covered by                       |
+=====+===========================================================================+==========+==========================================================================+==================================+
| M1  | Release 1.1's change order stood at -187.5 ps at SS as routed (worst path | high     | The rule moved off the bank write paths: lane writes are forced ahead of | trial (runs/spare_trial.rst);    |
|     | u_repair.state[0] to bank 4's wdata_in[3], 135 endpoints under 10 ps),    |          | the spine write registers (675.1 ps of setup at SS in release 1.1) and   | flow/spare_guard.tcl, seen to    |
|     | and 30 threshold-voltage swaps on 21 cells, some of them registers, gave  |          | peeling's write by a prior of 511 (128.6 ps from win_prior). A no-swap   | fail with a 130 ps guard on      |
|     | the 198 ps back. A metal-only revision can swap nothing, and the base's   |          | trial on release 1.1's routed base, wired from the pool at its places,   | release 1.1's base; the revision |
|     | hold repair spends setup exactly at the bank write pins.                  |          | kept +197.6 ps on the prior and +568.6 ps on the lanes at SS with        | bench with the reshaped RTL (16  |
|     |                                                                           |          | global-route parasitics. The edit adds at most 51 ps to a base path, so  | of 16 items); the revision's     |
|     |                                                                           |          | the base keeps 65 ps there, checked by the hold stage. On the 1.2        | whole sign-off run               |
|     |                                                                           |          | working base the revision signs off at +38.6 ps of setup at SS with no   | (runs/base_1_2.rst)              |
|     |                                                                           |          | swap, its worst path the base's.                                         |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| M2  | Twice what the patch needs, by kind, gives no delay cell, since release   | high     | Every region holds two HB4xp67 delay cells, and the two flop regions     | trial (runs/spare_trial.rst);    |
|     | 1.1's patch had none, but the revision must keep +6 ps of hold at FF and  |          | eight, at least two beside each spare flop pair and each ring-side spare | pool counts in flow/spares.tcl;  |
|     | may mend hold only with spares. The ring-side bit loaded into a spare     |          | flop. The trial's worst hold at FF was +18.5 ps on a changed pin (a      | the revision's sign-off run,     |
|     | flop on another leaf, and the synchronizer's load path, are short paths.  |          | spine write register's data), +32.3 ps from the first synchronizer stage | hold +7.60 ps at FF              |
|     |                                                                           |          | to the second and +59.4 ps on the ring, so the revision needs none. The  | (runs/base_1_2.rst)              |
|     |                                                                           |          | forcing gates sit ahead of the memory-input hold cells: the lanes'       |                                  |
|     |                                                                           |          | before the spine registers, the prior's at the peeling engine's loads.   |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| M3  | Near the controller and the ring target many registers sit behind clock   | high     | Each spare flop's clock pin is on its domain's port net when the pool is | make spare-pool on the 1.2 base  |
|     | gates. A spare flop hung on its nearest register's clock net can sit      |          | placed, which no clock gate divides, so the tree builder hangs it on a   | (822 of 822 spares, no fault);   |
|     | below one, and as the control bit or a synchronizer stage it then loads   |          | free leaf. scripts/spare_pool.py lists every spare flop's leaf and fails | tests/checks/spare_pool (a spare |
|     | only while that gate is open. equiv proves each register's clock and      |          | on one below a clock gate.                                               | flop moved onto a gate's output  |
|     | enable, and the revision may not move a clock pin.                        |          |                                                                          | fails)                           |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| M4  | The scan stitch keeps a synchronizer's two stages together only by its    | high     | Spare pairs are named spare_REGION_N_sync.stage[0] and [1]. The stitch   | make spare-pool (split pair);    |
|     | name pattern, so otherwise-named spare pairs come apart at the restitch   |          | takes a spare pair as one unit in name order and the restitch keeps it   | check-floorplan on the placed    |
|     | after the tree, and a first stage then also drives an unrelated flop's    |          | one unit. The revision renames nothing, and its crossing entry names     | 1.2 base (no chain ends on a     |
|     | scan input. The revision cannot rename an instance, since frozen and the  |          | spare_ring_0_sync.stage[0] and spare_ctrl_0_sync.stage[0].               | first stage); crossings in the   |
|     | change count match by name, so a crossing entry naming                    |          |                                                                          | revision's sign-off run, 10 of   |
|     | u_ring.ctrl_peel_force* would match nothing.                              |          |                                                                          | 10 items                         |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| M5  | The base places cells with one site of padding, and the 1.0 and 1.1       | medium   | Every spare has two sites of padding, set again before each detailed     | make spare-pool (padding); the   |
|     | change orders met DRT-1231 (no access point on a neighbour's scan-enable  |          | placement (flow/spare_padding.tcl). The revision clears the wires of     | revision's router on the 1.2     |
|     | pin) until new cells had two. Spares packed at one site meet the same,    |          | every signal net of a cell within 1 um of a used spare (1,423 cells in   | base: one attempt, no DRT-1231,  |
|     | and each stop costs a restart from the base.                              |          | the trial), which changes only metal, and a stopped router names its     | 0 markers                        |
|     |                                                                           |          | nets for the next attempt.                                               |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+


+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| id  | failing case                                                              | severity | fix, or reason for none                                                  | covered by                       |
+=====+===========================================================================+==========+==========================================================================+==================================+
| S1  | The 1 um neighbour clearing removed the wires of nets that reach memory   | medium   | Nets that reach a memory pin or a port keep their wires in the clearing, | eco/metal_change.tcl's neighbour |
|     | pins: on the 1.2 base after the tree, 60 of the 1,861 cleared nets reach  |          | as clock nets do; the script reports how many pins that kept. The        | count in the 1.2 trial and in    |
|     | 77 SRAM pins (35 inputs, 42 outputs) on seven banks, a schedule RAM and   |          | revision's own sign-off judges its hold, and a shortfall could be mended | make eco; the revision's         |
|     | lane 1's message RAM, among them bank 4 wdata_in[57] and bank 6 ren_in.   |          | only with the regions' spare delay cells.                                | sign-off run: 136 memory and     |
|     | Memory inputs have the block's tightest hold, which the hold stage set on |          |                                                                          | port pins kept their wires, hold |
|     | the routed wires, and a metal-only revision can neither swap nor add      |          |                                                                          | +7.60 ps at FF                   |
|     | cells.                                                                    |          |                                                                          |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| S2  | take picked spares in the order of their object handles, not their names, | low      | Spares are now taken in name order.                                      | the used-spare lists of the 1.2  |
|     | as its comment said: the trial used spare_ring_OR2_3 while OR2 0 to 2     |          |                                                                          | trial and of make eco            |
|     | were free. The choice then depends on memory layout.                      |          |                                                                          |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| S3  | The plan gave 961 pool cells and the trial's neighbour figures of an      | low      | The plan now gives 968 cells (the prior region was raised to 24 AND2     | reading                          |
|     | earlier run, and one tie for every six spares, where a flop pair counts   |          | after the trial), the final trial run's 1,445 cells and 2,019 nets, and  |                                  |
|     | as one.                                                                   |          | one tie for every six gates or flop pairs. The tie cell has no fanout or |                                  |
|     |                                                                           |          | capacitance limit in its Liberty view.                                   |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+

The first runs of the 1.2 base and of the edit found Q1 and Q2, both in the pool script.

+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| id  | failing case                                                              | severity | fix, or reason for none                                                  | covered by                       |
+=====+===========================================================================+==========+==========================================================================+==================================+
| Q1  | flow/spares.tcl named each tie net after its tie cell (spare_ctrl_tie_0). | high     | The hold stage renames those nets (flow/spare_nets.tcl), the last of our | equiv, structure and crossings   |
|     | The database allows it, but the final Verilog then holds a wire and a     |          | steps before the netlist is written, so the base that was already placed | on the trial netlist             |
|     | cell of one name, and Yosys stops reading it: sign-off's equiv stopped on |          | needed no new run.                                                       | (runs/spare_trial.rst); the 1.2  |
|     | the edit's trial netlist, and the base's equiv, rtl and gatesim would     |          |                                                                          | base's sign-off run              |
|     | have stopped the same way.                                                |          |                                                                          |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| Q2  | The pool is added after the flow has tied every cell's supply pins, and   | high     | The hold stage ties the spares' supply pins with their dont_touch lifted | grid in the 1.2 base's sign-off  |
|     | global_connect skips dont_touch cells, so on the first 1.2 base the VDD   |          | for it, and fails if any pin stays open; it failed so on the tree's      | run (runs/base_1_2.rst)          |
|     | and VSS pins of 920 spare cells (1,840 pins) were on no net: sign-off's   |          | database before the fix. The base's hold and finish ran again, and the   |                                  |
|     | grid check failed on them. LVS, which traces metal, passed.               |          | revision's edit started over from the new base.                          |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+

The whole sign-off runs of release 1.2's rebuild found R1, in the clock tree stage, and those of release 1.3
found R2, after routing.

+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| id  | failing case                                                              | severity | fix, or reason for none                                                  | covered by                       |
+=====+===========================================================================+==========+==========================================================================+==================================+
| R1  | The tree builder hung u_array.g_bank[6].u_bank.rd_slot_q[1] on a leaf     | high     | flow/clock_leaves.tcl runs first after the tree is built: a sink more    | tests/checks/clock_leaves (make  |
|     | whose BUFx12 and 19 other sinks stood together 30.6 um from it. Once      |          | than 25 um from its leaf buffer moves to the nearest leaf of the same    | checks-selftest); clocks in      |
|     | routed, that clock pin saw 74.9 ps of slew at TT, over the 60 ps limit,   |          | tree and depth within reach, or gets a new leaf buffer beside it, and    | release 1.3's whole sign-off     |
|     | in both revisions, and clocks failed both whole runs. Nothing in the flow |          | the stage stops if a sink is left more than 27 um away. On release 1.2's | runs (runs/release_1_3.rst)      |
|     | bounded a sink's distance from its leaf buffer, so any rebuild could meet |          | placement it moved 83 sinks and added 24 leaf buffers; the base was      |                                  |
|     | it again.                                                                 |          | built again from the tree on and the change order made again on it.      |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
| R2  | Release 1.3 left net7153, lane 5's FIFO read pointer bit 1 behind one     | high     | flow/electrical_eco.tcl runs after the hold stage: it extracts the       | tests/checks/electrical (make    |
|     | BUFx10 with 108 mux and select pins, at 0.3225 ns of slew at FF with      |          | routed layout as sign-off does, reads it at SS, TT and FF, and splits    | checks-selftest); electrical in  |
|     | extracted parasitics, over the 0.32 ns Liberty limit, in both revisions,  |          | the load of every net with a pin above 95% of its slew, capacitance or   | release 1.4's whole sign-off     |
|     | and electrical failed both whole runs. The repairs after placement and    |          | fanout limit with a new buffer at the far half of the loads, which the   | runs (runs/release_1_4.rst)      |
|     | global routing aim 20% under the limits with estimated parasitics, and    |          | router connects. flow/electrical_check.tcl then extracts the result      |                                  |
|     | nothing judged slew or capacitance after routing and the hold stage, so   |          | again and stops the flow on any pin over its limit, in the base and in   |                                  |
|     | any rebuild could meet it again.                                          |          | the change order. On release 1.3's routed base it split net7153 alone;   |                                  |
|     |                                                                           |          | the worst pin then read 292.9 ps at SS and 285.3 ps at FF. A trial that  |                                  |
|     |                                                                           |          | moved the driver to SLVT took 3 ps off, since the slew comes from the    |                                  |
|     |                                                                           |          | wire.                                                                    |                                  |
+-----+---------------------------------------------------------------------------+----------+--------------------------------------------------------------------------+----------------------------------+
