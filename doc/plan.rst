=========================
Colusa-BPD specification
=========================

Colusa-BPD is the erasure-aware belief-propagation decoder of the neutral-atom qubit controller. The
controller carries four of them, and each decodes a quarter of the logical qubits. For every decoding
window the block takes syndrome bits and leakage-erasure flags, already in decoding-graph order, and
returns one correction bit per fault mechanism (a variable of the decoding graph). The graph and its lane
schedule are loaded over the register ring. The block is one flat level, ``colusa_bpd``, in ASAP7 at
1.0 GHz, with 22 SRAM macros and 62,282 cells from its first synthesis.

Everything seen at the ports and registers (formats, schedule rules, arithmetic, register map, resets and
the outcome of colliding requests) is specified in `interface.rst <interface.rst>`_, and the design review
is kept in `design_review.rst <design_review.rst>`_. This document covers the architecture and the
physical plan.


How a window is decoded
=======================

A graph has up to 512 checks of degree 12 or less, 2,048 variables of degree 4 or less and 4,096 edges.
A window runs these steps in order, and windows never overlap because the posterior banks hold one window.

1. Ingest. The syndrome beats and then the erasure beats arrive on the 128-bit input stream. Syndrome bits
   go to the lanes' syndrome registers, from which peeling also loads its counters, and erasure flags
   initialize the posterior banks (a clear variable starts at ``+PRIOR``, an erased one at 0).
2. Counter build. For every erased variable we read its check list and add it to the counter of each of
   its checks (count plus one, index XOR the variable).
3. Peeling. Checks whose count is one resolve their single erased variable from the syndrome, and the
   counters of that variable's other checks are updated, until no degree-one check is left.
4. Min-sum. Up to 12 layered iterations on eight lanes, stopping early after an iteration in which every
   check was satisfied and no decision changed.
5. Parity sweep and repair, only when min-sum did not converge. A read-only pass over the schedule
   recomputes every check's parity from the final decisions, and GF(2) elimination over at most 32
   low-confidence variables repairs what it can.
6. Output. One correction bit per variable on the 64-bit output stream, and a status snapshot for the
   ring.

A window whose ``syn_last`` comes early or late is not decoded. It returns zero corrections and is
counted, so one bad frame never shifts the windows after it.

The table gives the worst case of each step at full size, counted from the RTL. Only the 640-cycle
iteration and the 8 cycles per popped check are required figures.

=============== ============ ================================================================
step            cycles       basis
=============== ============ ================================================================
ingest          68           4 syndrome beats at one cycle each, 16 erasure beats at four
                             cycles each (one bank word of 32 variables a cycle)
counter init    128          one counter word of four checks a cycle
counter build   10,496       4 cycles for each of 64 bank words, and 1 + degree for each of
                             2,048 erased variables of degree 4
peeling         5,632        512 checks, each popped at most twice, once skipped at 3 cycles
                             and once peeled at 8
min-sum         7,680        12 iterations of 640 cycles
parity sweep    640          one iteration time, no writes
repair          5,652        32 variables and 128 rows, not counting the selection passes
output          64           two bank reads for each of 32 beats
total           about 30,400 30 us per window, plus the selection passes of repair
=============== ============ ================================================================

The selection passes of repair come on top. A pass costs up to about 14,600 cycles when every variable is
low-confidence, and at most 32 passes run, so the worst case is about 467,000 cycles (see `Elimination
repair`_). A typical window has few erasures and converges in a few iterations. The workload graph of the
testbench (``+test=workload``) is a full-size graph whose schedule gives ``T_iter = 592``. Its 14
windows, half of which run all 12 iterations and repair, take 81,542 cycles from the first input beat to
the last output beat, about 5,800 cycles (5.8 us) per window.


Clocks, resets and modes
========================

============ ========== ============================================ ===========================
clock        period     clocks                                       sinks after synthesis
============ ========== ============================================ ===========================
``clk``      1.0 ns     everything except the ring target            about 12,600 flops and the
                                                                     31 SRAM clock pins
``ring_clk`` 10 ns      ring pipeline, packet decode, ring-side      about 680 flops
                        registers, storage of the config FIFO
============ ========== ============================================ ===========================

Synthesis gives 13,270 flops and 339 clock gates in all (303 in release 1.0, before the memory clocks and
five idle register groups were gated for power). The split between the clocks is counted from the module
hierarchy.

The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer (``bpd_sync``),
through the Gray-pointer config FIFO, or is a held word qualified by a synchronized toggle. Setup is
checked at SS, 0.63 V, 100 C and hold also at FF.

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1 and both clock ports
run at 10 ns. We stitch 16 scan chains after global placement, by location: 15 in the core domain (about
840 flops each) and one in the ring domain. Once the clock tree is built, each chain is stitched again in
the order of its clock leaves. No chain mixes the two domains, so no lockup latch is needed.
The ASAP7 scan flop has only a QN output, so the chains invert and the stitcher accounts for it. Every
clock gate is an ``ICGx1`` behind the ``bpd_clock_gate`` wrapper, with SE driven by ``scan_en``, except that
the clock tree stage makes the 31 memory clock gates ``ICGx8DC`` (see Clock tree).

The two resets, ``rst_n`` for the core and ``ring_rst_n`` for the ring, are asynchronous at the pins,
synchronized in their own domain and applied synchronously, because the ASAP7 scan flop has no
asynchronous reset. A core reset abandons the current window but keeps the configuration and the config
FIFO. A ring reset clears the ring side, the FIFO and the core's configuration registers, and lets the core
finish its window. SRAM contents are never reset.

The core-side configuration logic (configuration registers, the FIFO read side, the load handshake and
the hand-over toggles) has its own reset, ``cfg_rst``. It is the OR of ``ring_rst_n`` synchronized
straight into ``clk`` and the ring side's synchronized reset brought back into ``clk``, registered once.
The first term starts it within a few core cycles of the pin falling, long before the ring side resets,
and the second holds it until a few core cycles after the ring side has left reset. The ring side
therefore never runs while a core-side pointer or toggle is still being cleared, and the core side never
runs while the ring-side pointers jump back. The exact effect of each reset and its minimum length are
given in `interface.rst <interface.rst>`_.


Units and memories
==================

The sizing parameter is ``LANES``. The requirements accept 4 to 8 lanes, and we build 8, because the
required iteration of at most 640 cycles on a full graph needs them. At six lanes the 4,096 edges of a
full graph need at least 4,096 / 6 = 683 edge slots per lane, above 640 before any drain or lengthening.
The RTL is built and verified for 8 lanes only, and it stops elaboration for any other value. Every SRAM, clock gate and synchronizer sits
behind a wrapper (``bpd_sram_*``, ``bpd_regfile_*``, ``bpd_clock_gate``, ``bpd_sync``). The kit ships no
usable model for ``fakeram7_64x28`` and the wrong ports for the fakeregfiles, so the behavioural models of
all five macros are our own (``rtl/macros/``).

Each memory wrapper gates the macro's clock through a ``bpd_clock_gate`` of its own, enabled by the macro's
select: ``ce`` for a single-port SRAM, and ``ren`` and ``wen`` for a regfile's read and write clocks. A macro
therefore sees a clock edge only in a cycle that reads or writes it. With its select low a macro keeps its
read data and its contents, so gating its clock changes nothing that the ports or the logic see. On the
workload the banks read in 28% of the cycles and write in 25%, the message RAMs are selected in 6.9% and the
schedule RAMs in 11%, and the kit's memory views charge 1.345 pJ for every clock edge, selected or not.

================================================== ==================================================== ===========================
unit (module)                                      function                                             macros
================================================== ==================================================== ===========================
``bpd_lane`` x8                                    layered normalized min-sum, edge-serial,             one ``fakeram7_64x28`` each
                                                   alpha = 3/4
``bpd_sched``                                      edge schedule, one RAM per lane pair, prefetch       four ``fakeram_256x64``
                                                   buffer per lane
``bpd_bank`` x8, ``bpd_xbar_rd``, ``bpd_xbar_wr``  posterior banks, read select, write path, bank       eight ``fakeregfile_64x64``
                                                   collision check
``bpd_peel``                                       counter build, degree-one queue, peeling loop        ``fakeregfile_128x64``,
                                                                                                        ``fakeram7_2048x39``
``bpd_repair``                                     candidate selection, GF(2) elimination               uses the counter regfile
``bpd_ingest``, ``bpd_output``                     stream framing, syndrome distribution, correction
                                                   packing
``bpd_ctrl``                                       window sequencing, layer length table, iteration
                                                   control, status
``bpd_ring``, ``bpd_ring_fifo``, ``bpd_config``    ring target, registers, config FIFO, load
                                                   handshake, read-back
================================================== ==================================================== ===========================

The plan expected about 42,000 cells from synthesis. The first full-size synthesis (ORFS Yosys flow,
mapped at the slow corner, ``LANES = 8``) gives 62,282 cells, the 22 macros included, and
``runs/first_synthesis.rst`` records the split by unit. The design was synthesized as written, with no
logic added or removed to reach a size.

=============================== ============ ==================================================
item                            cells        basis
=============================== ============ ==================================================
first synthesis                 62,282       ORFS Yosys at the slow corner, 8,352 um2 of cells
hold buffers                    about 5,000  estimate below
routed block                    about 67,300 estimate
ceiling in the limits           100,000
=============================== ============ ==================================================

The hold buffers are derived as follows. The macros have a typical Liberty view only, with a 50 ps hold
time, which the 10% derate raises to 55 ps. With the 8 ps hold uncertainty and about 20 ps of clock skew
at FF, a pin driven straight from a flop whose clock-to-Q is about 28 ps at FF needs about 55 ps more
delay. A hold buffer (``HB3xp67`` or ``HB4xp67``) adds 25 to 35 ps at FF, so such a pin takes two of them,
and a pin behind a few gates of crossbar logic takes fewer. At 2.5 cells per pin the 1,916 data and
control input pins of the 22 macros (1,947 input pins less 31 clock pins) take about 4,800 cells, and we
budget 5,000. Most of them sit in the spine, because 1,136 of those pins belong to the eight banks. Note
that 5 cells per pin would give 9,600, and the block would still be under the ceiling at about 72,000.

=========================== ===== ============= ========== ============= ============= ==============
macro                       count size (um)     area (um2) power (mW)    input pins    rotation
=========================== ===== ============= ========== ============= ============= ==============
``fakeram7_64x28``          8     14.63 x 6.0   702        2 each        37 each       none
``fakeram_256x64``          4     16.72 x 42.0  2,809      3 each        75 each       none
``fakeregfile_64x64``       8     8.36 x 28.0   1,873      2 each        144 each      none
``fakeregfile_128x64``      1     8.36 x 33.6   281        3             146           90 degrees
``fakeram7_2048x39``        1     20.33 x 166.6 3,387      5             53            90 degrees
total                       22                  9,052      52            1,947
=========================== ===== ============= ========== ============= ============= ==============

The macro powers are the requirements' estimates. Every macro arc carries the 10% derate, and every
figure that rests on a macro's timing is an estimate.


Internal data formats
=====================

The formats that cross the ports (beats, graph words, ring packets) are in `interface.rst
<interface.rst>`_. These are the internal stores.

===================== ======= ======================================================================
store                 width   layout
===================== ======= ======================================================================
posterior entry       16 bits ``llr[9:0]`` two's complement, ``[10]`` erased, ``[11]`` peeled,
                              ``[12]`` peel_value, ``[13]`` flipped, ``[15:14]`` written 0, four
                              entries per bank word
variable v in a bank          bank ``v[2:0]``, slot ``v[4:3]``, word ``v[10:5]``, so bank word w holds
                              variables 32w to 32w+31 across the eight banks
check message         28 bits ``min1[5:0]``, ``min2[11:6]``, ``index[15:12]``, ``sign[27:16]``, one per
                              lane and layer
counter slot          16 bits ``count[3:0]``, ``index_xor[14:4]``, ``syndrome[15]``, four per counter
                              word, check c is word ``c[8:2]``, slot ``c[1:0]``
===================== ======= ======================================================================

Repair reuses the counter regfile, whose 128 words of 64 bits peeling no longer needs. Its layout changes
with the phase of repair.

===================== ========== ====================================================================
phase                 words      content
===================== ========== ====================================================================
selection             0 to 7     marks, check 64b+i in word b, bit i
selection             8 to 39    selected flags, variable 64a+i in word 8+a, bit i
selection             40 to 47   marks set in the current pass, check 64b+i in word 40+b, bit i
row build onward      0 to 127   row r in word r: coefficients ``[31:0]``, right-hand side ``[32]``,
                                 pivot flag ``[61]``
row build             0 to 127   check-to-row map, the row of check 4w+k in word w, bits
                                 ``[39+7k:33+7k]``, with 127 for no row
back substitution     0 to 31    pivot row of column j in word j, bits ``[39:33]``
===================== ========== ====================================================================

The map and the pivot rows share bits ``[39:33]``, and the pivot rows are written only once the map is no
longer read. A map entry of 127 can also be a real row, but only for the last of 128 distinct checks, so no
later lookup mistakes it for an empty entry.

Every write into a bank carries the entry's state bits, so the bank-side write path alone can tell a
peeled variable from another. The change order depends on this.


Min-sum lanes and crossbars
===========================

A layer holds one check per lane (check c runs in lane ``c[2:0]`` at layer ``c[8:3]``), and the eight
lanes run a layer in lockstep. Each lane streams its edge entries from its schedule RAM, one per cycle.
Pass 1 reads each posterior through the read crossbar, subtracts the old message (rebuilt from the
compressed ``min1``, ``min2``, index and signs), keeps Q in a lane FIFO of 12 entries plus the pipeline
depth, and tracks the two smallest magnitudes, the index of the smallest and the sign parity with the
check's syndrome bit. Pass 2 replays the FIFO, writes the new posterior through the write crossbar and
stores the new message. Pass 2 of one layer overlaps pass 1 of the next, so the two-port banks serve one
read and one write per cycle.

The length of each layer comes from a 64-entry table. A lane whose check is shorter than the layer idles
after its ``last`` entry, so padding at the end of a layer costs no schedule memory. Idle entries inside a
stream let the compiler spread the reads of one bank over more cycles, and an unused check is a single
idle entry.

The read side selects the 16-bit slot next to the bank, so the read crossbar moves 16 bits per lane. The
write side moves bank, word, slot and 16 data bits, and the bank-side write path turns the slot into the
write mask. Each lane exchanges about 56 wires with the spine: 12 for the read request, 16 for the read
data and 28 for the write. The banks check that no two lanes hit one bank in one cycle, on both ports,
and set a sticky schedule error when they do.

The schedule compiler of the model decides which check runs in which lane and layer, and its numbering
(``c = 8 x layer + lane``) is the decoding-graph order. The feedforward hub sends syndromes in that
order, so there is no second, fixed order that the compiler has to match. When the checks do not fit in
``ceil(m/8)`` layers the compiler adds layers, and the hub sends syndrome 0 for their spare numbers.

At full size an iteration has 4,096 / 8 = 512 edge slots per lane. The iteration time is ``T_iter =
sum(len) + len(last layer) + 12``, and for 64 layers of 8 slots that is 512 + 8 + 12 = 532 cycles, so 108
of the 640 cycles are left for layer lengthening and idle entries. The compiled schedule of the workload
graph uses 60 of them, and the testbench measures ``T_iter = 592`` on the RTL.

The required 640 cycles are met exactly when the compiled schedule has ``T_iter <= 640``. A full graph
gets there in practice when no bank carries more than 512 edges (each bank serves one read a cycle, and
``bank = v[2:0]``), no bank's edges are gathered in a few checks, and the compiler can form layers of
checks of nearly equal degree that meet the hazard rule without lengthening. Some legal graphs cannot,
whatever the schedule. A graph with 1,024 edges on bank 0 needs at least 1,037 cycles (self-test
``r9_unbalanced_graph`` compiles one to 1,052). With 512 edges on every bank, 42 checks of degree 12 whose
variables all lie in bank 0 need a layer of 12 slots each, which costs at least 682 cycles (self-test
``crowded_bank_over_640`` compiles such a graph to 738). These graphs exceed the requirement on this
architecture, and `interface.rst <interface.rst>`_ lists this as a limitation together with the exact
conditions. A degree-12 check in every layer or a variable in adjacent layers lengthens an iteration too,
but no graph has been shown to force either past 640 cycles (the mixed graph, 792 cycles in its own
order, compiles to 605).

The schedule rules that make the lockstep safe (bank-distinct slots, non-overlapping pass-2 writes and a
read-after-write distance of 9 slots) are stated in `interface.rst <interface.rst>`_. The hardware checks
only the bank rule, because a scoreboard for the others would cost about 5,000 cells. The compiler
verifies every schedule, and it reports ``T_iter`` and the worst bank load.


Peeling
=======

Peeling starts by loading every counter slot with its check's syndrome bit, one counter word of four
checks a cycle from the lanes' syndrome registers, which takes 128 cycles. The counter build then reads
the bank words in order and, for every erased variable in a word, its check list. It takes 4 cycles per
bank word and 1 + degree cycles per erased variable (2 at degree 0), one counter update a cycle.

The queue of degree-one checks is a 512-bit pending map, served lowest index first by a two-level
priority encoder (16 groups of 32). For each popped check c the engine reads c's counter slot and skips
it if the count is no longer 1. Otherwise it takes ``v = index_xor`` and the value from the syndrome bit,
reads v's check list from the 2048x39, writes v's posterior entry as peeled through the bank host port
and updates the counters of v's checks (count minus one, index XOR v, syndrome XOR value). A check is set
pending whenever its count becomes 1, when it rises to 1 in the counter build as well as when it falls to
1 in peeling. The pending bit is not cleared when the build raises a count past 1, so such a check stays
pending and is skipped when it is popped with a count other than 1. A skipped check takes three cycles
(encode, pop and counter read). A peeled one adds a cycle for each check of its variable and one to
drain, 4 plus the degree in all, which keeps it within the required 8 cycles. The status reports the
largest of these costs over the window's pops (PEEL_CHECK_CYCLES), and the workload run measures 8.

The counter update is a read-modify-write of one 64-bit regfile word, masked to one slot. It completes in
the cycle after the synchronous read. Back-to-back updates of one slot are bypassed, because the regfile
returns the old word when it is read and written on the same edge, and the slot mask leaves the other
slots of the word correct. That makes the regfile read, the slot update, the bypass mux and the regfile
write one path from macro to macro (see `Timing budget`_). The new pending bit reaches the priority encoder
through a bypass as well, so the pop after a check's last counter update does not wait for the map.


Elimination repair
==================

Repair runs only after an unconverged min-sum, and only on fresh flags. The parity sweep replays the
schedule once without writes and leaves each check's unsatisfied flag in the lanes, because decisions
change during a layered iteration and the flags of the last iteration are stale. The sweep takes its edges
from the schedule, while peeling and repair take them from the check lists, so the two must describe the
same graph. The model's verifier checks this for every load that the tests use.

Repair first clears the selected flags and the pass marks (counter words 8 to 47, 40 cycles) and copies
the unsatisfied flags of all 512 checks into the marks, counting them as it goes (128 cycles). When no
check is unsatisfied it ends there, about 171 cycles after it started, and reports that it did not run.

Candidates are selected from the unsatisfied checks outward, breadth-first, so that the inner variables
of an erasure loop are not left out and one long chain cannot use up the 32 places. The engine scans the
variables in ascending order, pass after pass, and selects every low-confidence variable (``|llr|`` below
the configured threshold) that has a check marked before the pass began. The checks of a variable
selected in a pass are marked in counter words 40 to 47, apart from the marks that the pass reads, and
at the end of every pass that added a variable the engine merges them into words 0 to 7 in 8 cycles. They
therefore count from the next pass on. A pass that adds nothing, or the 32nd variable, ends the
selection, so there are at most 32 passes. Each pass reads every bank word for the low-confidence flags,
and then the check list and marks of every low-confidence variable that is not yet selected. The selected
variables are kept in a 32-entry list in the order they were selected, and that order numbers the
unknowns of the system.

Every check that holds a selected variable gives one row of 32 coefficient bits, with its unsatisfied flag
as the right-hand side, so there are at most 128 rows. A variable's coefficient in a row is the parity of
the entries of that check in its list, written at the first of them; a later entry of the same check is
skipped. The row build counts the rows whose right-hand side
is 1. When that count is below the number of unsatisfied checks, some unsatisfied check holds no selected
variable, and repair fails without eliminating. Elimination streams the rows once per pivot column, one
row a cycle, and back substitution sets the free variables to 0. A consistent system sets ``flipped`` on
every selected variable whose solution bit is 1. An inconsistent system, or an uncovered unsatisfied
check, leaves min-sum's decisions and sets ``repair_failed`` in the status. A flop-held row store with a
parallel pivot would have cost 15,000 to 17,500 cells, which is why the rows live in the regfile.

Apart from the selection passes, repair takes at most 5,652 cycles, for 32 variables and 128 rows. Most
of it is elimination, 32 columns of 128 rows plus 3 cycles each. The selection passes are the weak point.
A pass over 2,048 low-confidence variables of degree 4 takes about 14,600 cycles, so 32 passes take at
most about 467,000 cycles with the 8 merge cycles of each pass. A contrived chain of 32 variables, in
which each pass can add only the next one, beside 2,016 other low-confidence variables, takes 450,141
cycles of repair in simulation. Windows like this are not expected in use, but the bound is far above
the rest of a window, and `interface.rst <interface.rst>`_ lists it as a limitation with the cost of a
pass.


Register ring
=============

Frames pass from ``ring_in`` to ``ring_out`` through two registers, every ``ring_clk`` cycle, and the ring
is never stalled. A packet is a header and a data frame. Every block decrements the hop count of every
header it passes on, including the block that serves it, so a packet is served by exactly one block on
its way round. Reads of ring-side registers are answered in the same packet. Core state is read through a
status snapshot, which the core hands over after each window, and through a read-back register that the
core fills on request.

Writes to core registers and memories cross in an 8-entry config FIFO with Gray pointers, and the core
applies them in order. The ring side refuses a core-bound write when it sees the FIFO full, which can
happen while the core is held in reset, and counts it. Graph loading is opened by ``CTRL.LOAD``. The core
acknowledges the request only when no window is in progress and starts no window while the
acknowledgement stands, and the ring side accepts graph writes only while it sees that acknowledgement.
The accept bit therefore never rests on a guess about the core's state.

Two small tags keep stale answers from the core apart from current ones. The ring side toggles a load
epoch on every CTRL write that raises LOAD and sends it to the core in bit 31 of the pushed CTRL data. The
core returns the pair {acknowledgement, epoch}, which changes one bit at a time, so it crosses through a
plain two-flop synchronizer as a Gray code. The ring side counts an acknowledgement only when its epoch is
the current one. Without the epoch, LOAD written 0 and then 1 in quick succession would let the
acknowledgement of the first request accept graph writes that land during a window.

A one-bit epoch is enough only while at most one raise is awaiting its acknowledgement. With a backlog in
the FIFO during a core reset (LOAD written 0, 1, 0 and 1 while the core holds epoch 1 with LOAD set), the
epoch would come back to 1 and the acknowledgement left from before the reset would match it. The ring
side therefore refuses and counts a CTRL write that raises LOAD while the synchronized epoch still
differs from its own. That decision needs bit 0 of the data, so it is taken from the data frame, which
the input stage sees while it decodes the header. It is the only accept decision that does not rest on
the header alone.

In the same way a 4-bit tag rides in bits 31:28 of every pushed RB_ADDR write, and the ring side takes a
read-back result only when it carries the tag of the latest request. Up to 11 requests can be in flight
(8 in the FIFO, one in the core's holding register, one being served and one in the hand-over), so the
tag does not wrap even when eight RB_ADDR writes queue behind a pending request across a core reset. A
3-bit tag could wrap in that case and set RB_VALID with an older result.

Read-back results and status snapshots travel as held words qualified by a toggle. The ring side copies
the word when it sees the toggle change, and then returns the toggle. The core changes neither held word
until the returned toggle has come back, so every snapshot and every current read-back result reaches
the ring side whole.


Floorplan
=========

Outline
-------

The outline is a 1.4:1 rectangle with the long side north. It is set by the largest of three heights: the
height that gives 50% utilization for the synthesized area, the height of the spine stack, and the height
of the check-list RAM, which stands upright along the east edge. The floorplan script computes all three
from the synthesized netlist, so the outline follows the design.

The synthesized netlist has 8,383 um2 of standard cells, and the 22 macros take 9,052 um2. At 50%
utilization the core needs 34,869 um2, which at 1.4:1 is 157.82 um tall.

The spine stack is the column from the south edge to the north pins at the spine.

=================================================== ==========
layer of the stack                                  height (um)
=================================================== ==========
south band for peeling, repair and the counter      34.00
four ``fakeregfile_64x64`` banks                    112.00
three gaps of 4 rows between the banks              3.24
north band of stream registers                      16.20
total                                               165.44
=================================================== ==========

The check-list RAM (``fakeram7_2048x39``, 20.33 x 166.6 um) needs 166.6 um and 0.05 um more, so that its
pins can be put on M4 tracks. It is the tallest of the three and sets the outline. The north band holds
the capture and launch flops of the 200 stream pins and the first stage of the syndrome distribution, and
every capture flop lies within about 16 um of its pin. The banks of a column stand 1.08 um (four rows)
apart, inside their halos, so no cell is placed between them.

With a core margin of 2.16 um (8 rows) on each side, rounded up to whole rows, the die is 171.18 um tall,
and at 1.4:1 it is 239.652 um wide.

===================== ========================= ==================
                      die                       core
===================== ========================= ==================
width x height (um)   239.652 x 171.180         235.332 x 166.860
area (um2)            41,024                    39,267
ratio                 1.400                     1.410
===================== ========================= ==================

The synthesized cells and macros take 17,435 um2, or 44.4% of the core. Scan flops add about 970 um2,
and the clock tree and the hold buffers come on top (see ``runs/``).

Placement
---------

The placement follows the data flow, from the north pins down the spine to the banks and out to the lanes.
Every memory stands upright, with its pins on its east or west edge on M4 tracks. We first laid the
check-list RAM and the counter regfile on their sides, to keep the south band short. The router's pin
access then stopped with one DRT-0073 for each of them, at its first read-data pin. That error ends pin
access, so those trials could not show whether the other pins had access (``runs/first_full_pass.rst``).
The cause shows in the check-list RAM's LEF. Of its 92 signal pins, 35 (among them ``wd_in[0]``, ``addr_in[0]``,
``addr_in[8]`` and ``ce_in``) lie 24 nm from the end of a 96 nm wide supply strip on M4. Turned by 90
degrees, such a pin can only be reached by a via to M5, and the M4 pad of that via breaks the 72 nm spacing
to wide metal. No choice of connected bits avoids all 35, so the RAM cannot turn.

- ``fakeram7_2048x39`` stands along the east edge with its pins facing west. Read data occupies the lower
  70 um of its pin wall, write data the middle and the address the top. A 10 um channel separates it from
  the east schedule RAMs.
- The rest is laid out symmetrically about the spine, in the width west of that channel. The eight banks
  form two facing columns of four around the spine and hang from the north band. The west column has its
  pins facing east and the east column facing west. The spine holds the crossbars, the bank-side read
  select and write path, and the collision check, and its north end meets the ingest and output
  registers.
- The south band under the bank columns holds ``bpd_peel`` and ``bpd_repair``. The counter regfile
  stands in it under lane 4's message RAM, with its pins facing east, so the peeling logic sits between
  the counter pins and the check-list read data.
- Lanes 0 to 3 lie west of the spine and lanes 4 to 7 east, each with its message RAM next to it. The four
  schedule RAMs sit at the outer edges of the lane area next to their lane pairs with their pins facing
  in. The ring target sits in the north-west corner near its pins.
- Every macro keeps a halo of 2.16 um clear on all sides, so the pin walls stay clear for the router and
  the hold buffers. The tap step cuts the rows to that halo. The mouths of channels up to 16 um wide
  between facing macros get soft blockages so the placer does not fill them.

Across the block at the height of the banks, each half holds a schedule RAM (16.72 um), a 20 um side
channel, a message RAM (14.63 um), a lane region, a bank (8.36 um) and half the spine. This leaves about
31 um for each lane region, with the side channel and the south band for what does not fit. The spine
width comes from its content, which we estimated before synthesis and check against the split by unit in
``runs/first_synthesis.rst``. The bank-side logic and crossbars (estimated at 5,000 cells) and the hold
buffers of the 1,136 bank pins (about 2,840 cells) take about 1,020 um2. At a placement density of 40%,
which we keep low for the pin walls and for the change order, that is 2,550 um2 over the 116 um of the
column and its channel, or 22 um, and we reserve 24 um.

The crossbar wires of four lanes (about 224) cross each bank column on M6, since the macros block only M1
to M4. Over the 112 um column M6 offers 1,750 tracks at its 0.064 um pitch, so the crossbars take about
13% of them.

Pins
----

The north edge carries both streams and the core clock and reset (200 pins over 238.5 um) in the abutting
feedforward hub's pin order. We write that order as a committed order file, the pin script reads it and
the integration notes publish it. The syndrome input takes the west half and the correction output the
east half, with ``clk`` and ``rst_n`` at the centre. The west edge carries the ring in its north part and
the scan ports in its south part. Port drivers and loads in the limits are ``BUFx4_ASAP7_75t_R`` with
5 fF on the north edge and 10 fF on the west edge.


Power grid
==========

Signals use M1 to M7. M8 and M9 carry the controller's power, so the block's grid stops at M7. It has M1
and M2 rails on the rows, M5 and M6 straps, and M7 straps that are the block's supply pins. The static drop
must stay within 2% per rail. The check feeds each net over its block pins on their highest layer, so the
M7 straps count as the source and the drop of the controller's own M8 and M9 grid is outside our budget.
The drops of the two levels add, so the controller's grid gets what our worst rail leaves of the 2%, and
`integration.rst <integration.rst>`_ states that split as a rule for the integrator.

The timing corners assume the full supply at every cell, so any static drop is an extra slowdown that
the timer does not see. A supply that sags loses drive in proportion to the overdrive above the
threshold (The wire that isn't alone, section "The other SI villain: IR-drop weakens the driver"). At
2% of 0.63 V the overdrive of about 0.33 V shrinks by about 4%, so the worst cells slow by a few percent.
We add no separate timing margin for it, so the 5% late derate carries this together with on-chip
variation, and the first IR analysis will show where the drop actually lands.

The strap pitch below is an estimate, made before any routed run and to be confirmed by the first IR
analysis.

Load. The macros draw 52 mW by the requirements' figures. The kit's placeholder memory views add their own
internal power of 1.345 pJ on every clock edge, which the sign-off power check counts on top (86.3 mW in
release 1.0, whose memories were clocked in every cycle); that part is an estimate, since a real memory
draws little with its select low, and the grid below is sized without it. For the logic we estimate about 10.4 mW of
clock power (13,270 flops at about 1.6 fF each, pin and tree together, ungated), 4.9 mW of data switching
(67,300 cells, about 1 fF each, activity 0.15) and about 2.7 mW of leakage, and we carry 20 mW to leave
room. At the typical corner, where the power and IR checks run, 72 mW at 0.70 V is 103 mA, and 2% is
14 mV per rail.

Worst spot. The logic averages under 1 uW/um2, but the message RAMs draw 2 mW on 88 um2 (23 uW/um2), which
is the densest load in the block (the regfiles follow at 9 to 11 uW/um2). We size the grid for one
``fakeram7_64x28`` at 2.86 mA. Its supply enters on eight M4 straps per net across its width, and the
resistances come from the kit's RC figures (M5 0.46, M6 0.38 ohm per square, single cuts of 11.8 ohm on V4
and V5 and 8.2 ohm on V6).

============================ ============================================================ =========
segment                      estimate                                                     drop (mV)
============================ ============================================================ =========
M4 to M5 (V4)                6 M5 straps x 8 M4 straps, one cut each, 0.25 ohm            0.7
M5 strap to the nearest M6   0.48 mA per strap over 6 um, worst alignment leaves 4.32 um  2.9
                             to one M6 crossing
M5 to M6 (V5)                6 crossings of at least 2 cuts, 0.98 ohm                     2.8
M6 strap to the nearest M7   2.86 mA spread over 14.63 um, M7 every 5.4 um                0.9
M6 to M7 (V6)                2 crossings of 4 cuts, 1.03 ohm                              2.9
total                                                                                     10.2
============================ ============================================================ =========

The pitches behind these figures are:

======== ================= ======================== =================================================
layer    width (um)        pitch per net (um)       note
======== ================= ======================== =================================================
M1, M2   0.018             0.54                     rails on the rows
M5       0.12              2.16                     VDD and VSS 1.08 um apart, about 11% of the tracks
M6       0.288             4.32                     about 13% of the tracks
M7       0.288             5.4                      supply pins, 39 per net, about 11% of the tracks
======== ================= ======================== =================================================

The worst spot then drops about 10.2 mV, or 1.5%, with about 3.8 mV left for the logic background (about
0.5 mV at these pitches) and for the error of the estimate. With the kit's stock grid (M5 and M6 every
5.4 um, nothing on M7) only two M5 straps would cross a message RAM, and the M5 segment alone would drop
about 13 mV, so the stock grid would not do. The logic alone would allow a far coarser grid, so the
pitches are set by the macros.

Every macro stands upright, so its M4 supply stripes run east-west and the M5 straps cross them. The
grid script connects every macro from the M5 straps with M4-to-M5 vias. The supply check of the flow confirms that every macro's
supply pins reach the grid.

Clock tree
==========

``clk`` enters at the north centre. The tree follows the data flow, with a trunk down the spine and
branches east and west to the lanes, the peeling engine and the repair unit. Every unit sits behind its
own clock gates, so idle units (peeling during min-sum, repair in most windows) stop their clocks, and
every memory clock pin sits behind a gate of its own (see Units and memories). The target skew is 30 ps,
and we expect an insertion delay of 150 to 200 ps at SS (an estimate until CTS). The memory clock gates
join the register tree after CTS at the level of the nearby leaf buffers, so the memories are not balanced
on a separate macro tree and their latency follows the flops that drive them. Setup and hold at the macro
pins are then checked with propagated clocks.

The clock tree stage runs in this order:

1. ``flow/cts_pre.tcl`` takes the clock pins of the 31 memory clock gates (one for ``clk`` of each
   single-port macro, one each for ``rclk`` and ``wclk`` of each regfile) off their nets, makes each gate
   an ``ICGx8DC``, and sets the clock wire estimate to M5 (19 ohm/um against the platform's 51), where the
   tree is routed.
2. The tree builder builds ``clk`` and ``ring_clk`` from LVT ``BUFx12``, ``BUFx8`` and ``BUFx4`` buffers,
   in clusters of up to 20 sinks within 50 um, and adds no dummy loads. Release 1.0 used the same clusters
   and 934 dummy loads, and its tree drew 7.6 mW and the dummy loads 0.8 mW on the workload. Clusters of
   30 sinks within 80 um (run G of ``runs/power_recovery.rst``) left one leaf net of 30 flops whose far
   six saw 85.6 ps of slew at TT once routed, over the 60 ps limit.
3. ``flow/clock_leaves.tcl`` mends sinks that the tree builder hung far from their leaf buffer. A sink
   whose clock pin lies more than 25 um (half the cluster diameter) from its leaf buffer moves to the
   nearest other leaf of the same tree and depth within 25 um that has fewer than 22 sinks; a far sink
   with no such leaf gets a new leaf buffer of the same type beside it, on the leaf buffer's input net,
   which nearby far sinks of the same leaf share; and a leaf buffer that drives no other buffer and lies
   beyond 25 um of all its sinks moves to their middle. The stage stops if any sink is left more than
   27 um from its leaf buffer. In release 1.2, before this step, the builder left one flop 30.6 um from a
   leaf whose buffer and 19 other sinks stood together, and that clock pin saw 74.9 ps of slew at TT once
   routed (``runs/release_1_2.rst``).
4. ``flow/cts_post.tcl`` finds the nearest leaf buffer of each memory clock gate's own clock net, never
   across another clock gate, hangs the gate on the net that feeds that leaf buffer and places it beside
   the memory's clock pin. The memory then takes the latency of the flops around it. The ``ICGx8DC``
   drives the 25 fF pin with about 30 ps of slew at the typical corner, where an ``ICGx1`` would give about
   90 ps, over the 60 ps limit, and it is about 10 ps faster than the ``BUFx12`` that stood in its place in
   release 1.0 (``runs/power_recovery.rst``).
5. ``flow/scan_restitch.tcl`` stitches each chain again leaf by leaf (see Scan chains).
6. The constraints are read again with the tree marked built, so the port budgets count from the mean
   clock arrival, and timing is repaired at the slow and fast corners together, setup to a margin of 30 ps
   and hold to a margin of 10 ps, and 20 ps more at the memories' input pins (a minimum delay in the
   flow's constraints, which the hold stage takes off again). Hold is repaired in two steps, because repair
   uses one delay cell for every endpoint. First the ``HB4xp67`` delay cell (about 58 ps at FF and 163 ps
   at SS) goes wherever 60 ps of setup stay beside it, which covers the scan links, then ``BUFx2`` repairs
   the rest, mostly SRAM inputs on long paths, wherever 30 ps of setup stay. Every scan port that no longer meets a buffer of its own then gets one
   (``flow/scan_ports.tcl``).
7. Every clock net gets the double-spacing rule on M4 to M7; on M1 to M3 it keeps the layer's own spacing.

Flat timing of the four blocks in the controller needs 6 ps of hold in each block (see Timing budget),
and the repair's 10 ps margin, judged with global-route parasitics, does not keep that once the layout is
extracted. The global-route estimate puts about 20 ps more delay on both the clock and the data paths than
extraction finds. On register paths the two cancel, but on port paths, whose launch counts from the mean
clock arrival, a median of 8 ps is lost, and on a few SRAM inputs up to 16 ps
(``runs/restitch_signoff.rst``); with the memory clock gates of release 1.1, up to 19 ps
(``runs/power_recovery.rst``), hence the extra margin at memory inputs. The hold stage
(``flow/hold_eco.tcl``) repairs the endpoints left under 6 ps on the extracted layout by moving their cells
to a slower threshold voltage, which changes no wire.

Slew and capacitance are repaired after placement and after global routing, 20% under the Liberty limits
with estimated parasitics (``SLEW_MARGIN`` and ``CAP_MARGIN``). Routing and the hold stage change nets after
that, and the estimate reads less than extraction on long nets with many loads. In release 1.3 one such net,
a FIFO read-pointer bit behind one ``BUFx10`` with 108 mux and select pins, reached 0.3225 ns of slew at FF
once extracted, over the 0.32 ns limit (``runs/release_1_3.rst``). Moving its driver to SLVT took only
3 ps off (a trial on that layout), because the slew comes from the wire. The electrical stage
(``flow/electrical_eco.tcl``) therefore runs after the hold stage, on the last layout that the flow changes
before the finish steps. It extracts the routed layout as sign-off does and reads that extraction at SS, TT
and FF. Every net with a pin above 95% of its slew, capacitance or fanout limit at any corner has its load
split: a new buffer of the driver's master takes the half of the loads farthest from the driver, at their
centre. The new buffers are legalized beside the locked layout, and the router routes their nets and the
signal nets of the cells within 1 um of them again. ``flow/electrical_check.tcl`` then extracts the result
in a session of its own and stops the flow on any pin over its limit. It judges the change order's routed
layout in the same way. A split is the one repair here; a net that a split cannot serve (a clock net, a
port, a single load) stops the stage with its name.

``scripts/clock_report.py`` reports insertion delay and skew for each clock and corner, with register
and SRAM clock pins apart and together, because the tree builder's own figures count registers only.

``ring_clk`` enters on the west edge next to the ring pins and serves about 680 flops in the north-west
corner. Its skew target is 50 ps, which is small against its 10 ns period.

Clock nets use a double-spacing rule. The timer here computes no crosstalk delay, and the 30 ps setup
uncertainty is the only allowance for it. Coupling to a switching neighbour can speed up or slow down an
edge and so cause setup or hold failures (An Explicit Approach to Compare Crosstalk Noise and Delay in VLSI
RLC Interconnect Modeled with Skin Effect with Step and Ramp Input, section Crosstalk), and spacing is the
cheapest way to reduce it on the nets that matter most (The wire that isn't alone, section "Fighting back:
routing, shielding, and the SI loop"). Double spacing keeps the clock's share of that risk out of the
uncertainty. The rule covers the tree's own layers, M4 to M7 (the clock's lowest routing layer is M4). The
short drops from there to the flops' clock pins on M2 and M3 keep the layer's own spacing, since among
dense cell pins the double rule held the router back (``runs/second_signoff.rst``); their coupling is the
part of the clock's risk that the 30 ps uncertainty still carries.

SLVT cells stay at or below 32% of cells. LVT is the first threshold, and flops and clock buffers are
never SLVT.


Scan chains
===========

Synthesis maps every register to ``DFFHQNx1``, because the flop it would prefer (``DFFHQx4``) has no scan
twin and is barred. Right after the floorplan, ``flow/scan_swap.tcl`` replaces each of the 13,275 flops by
``SDFHx1_ASAP7_75t_L`` on the same D, CLK and QN nets, with SE on ``scan_en``. The scan flop is 0.27 um
wider, which adds about 970 um2, or 2.5% of the core. No ASAP7 scan flop has an asynchronous reset, which
is why every reset in the RTL is synchronous behind a ``bpd_sync`` chain.

After global placement, ``flow/scan_stitch.tcl`` stitches the chains by location and writes them,
in order, to ``scan_chains.tsv`` beside the databases. The flow has buffered its ports before the stitch
wires the scan ports, so the stitch puts a ``BUFx4`` between every scan port and its chain
(``flow/scan_ports.tcl``), and the clock tree stage puts one back wherever repair left a port without.
The port keeps its own net, and the chain's side of the buffer gets a new net (``scan_port_net_*``), so
the netlist's port bits have one driver each.

========= ============ ============ ================================================================
chain     clock        flops        region
========= ============ ============ ================================================================
0 to 14   ``clk``      868 or 869   one horizontal band each, south to north, by flop count
15        ``ring_clk`` 664          the ring target in the north-west corner
========= ============ ============ ================================================================

A core chain runs east along the lower half of its band and back west along the upper half, so both ends
lie near the scan pins on the west edge. The stages of each synchronizer are kept together and in order,
so a first stage feeds its own second stage on the chain as well and never ends one. Since every link
leaves from QN, a chain of an odd length returns its input inverted.

The order by location does not know the clock tree, which is built later, so about three links in four
joined flops on different leaves of the tree. Such a link sees the skew between the two leaves, and at the
fast corner most of them needed a hold cell (7,088 of them in full pass 6). After the tree,
``flow/scan_restitch.tcl`` keeps each chain's flops and port buffers and orders its units (a synchronizer's
stages stay one unit) by leaf net. Leaves come in the order in which the chain first met them, and within
a leaf the chain goes to the nearest unit left. Links across leaf nets fall from 10,221 to 2,116, and the
links grow from 33,543 um to 40,002 um in all. The new order is written to ``scan_chains_leaf.tsv``, and
the placement's ``scan_chains.tsv`` is left as it was.

The flow times the chain links as well. Its own constraints (``flow/colusa_bpd_flow.sdc``) are the
functional ones with ``scan_en`` left free, so every SI pin is timed at the core period and the chain
links get hold repair at the fast corner. Hold does not depend on the
period, so the shift mode's hold checks are met by the same repair. Sign-off times each mode from its own
file, with ``scan_en`` held at 0 or 1.

Two checks of our own cover the chains. ``scripts/check_floorplan.py``, which CI runs on the placed
database and ``make signoff`` on the final one, traces all 16 chains through any buffers from ``scan_in`` to ``scan_out`` and fails on a chain
that mixes clocks, forks or ends on a synchronizer's first stage. ``scripts/scan_shift.py`` simulates the
final netlist at the shift clock, shifts a pattern through every chain and compares what comes out with
the chain's length and polarity.


Timing budget
=============

The core clock has 1,000 ps. The budget below takes off the 30 ps setup uncertainty, the 30 ps skew
target, 5% OCV on the uncommon clock path (about 60 ps per side, so 6 ps) and the capture setup, and then
divides by 1.05 for the 5% late derate on the data path. Macro arcs carry the 10% derate instead, so an
SRAM read costs 218 x 1.1 = 240 ps and an SRAM setup 50 x 1.1 = 55 ps. A scan flop costs about 65 ps of
clock-to-Q and 20 ps of setup (LVT, SS). Every row that rests on a macro arc is an estimate.

========================================= ============================ ===================
path                                      arithmetic (ps)              logic and wire (ps)
========================================= ============================ ===================
flop to flop                              (1000-30-30-6-20)/1.05-65    805
SRAM read to flop                         (1000-30-30-6-20-240)/1.05   642
flop to SRAM input                        (1000-30-30-6-55)/1.05-65    772
SRAM read to SRAM input (counter update)  (1000-30-30-6-55-240)/1.05   608
north input to its capture flop           (1000-400-30-20)/1.05        523
north output from its launch flop         (1000-400-30-200)/1.05-65    287
ring input or output                      10000-4500-30-200-65         about 5,200
========================================= ============================ ===================

The north output row also takes off the launch clock's insertion delay (200 ps, the top of the estimate),
because the 400 ps output budget is measured from the clock at the port. Stream pins therefore see one
flop and a short wire in the north band. The counter read-modify-write is the tightest path: 608 ps for the
slot select, the decrement and XOR, the bypass mux and the wire back to the regfile, which sits beside the
peeling logic for that reason.

Spine-to-lane wires are at most about 110 um and are registered at both ends. A buffered M6 wire of that
length costs well under 100 ps, so these paths have a full cycle of 805 ps each way.

Hold is checked at FF with 8 ps of uncertainty. The inputs have a minimum input delay of 0, so each input
path needs about the capture clock's insertion delay at FF (about 80 ps, estimate) of added delay, about 3
hold buffers for each of the 131 north inputs. These come out of the hold budget.

The ring and the core meet only at synchronizers, at the config FIFO and at the two held words (snapshot
and read-back) that a toggle qualifies. The functional constraints bound every path between the two
clocks, in both directions, with ``set_max_delay -ignore_clock_latency`` of 1,000 ps, one core period, and
declare hold on them false with ``set_false_path -hold``. The bound leaves out the clock insertion delays,
so it holds the data path alone to one core period. For the Gray pointers and the {acknowledgement, epoch}
pair this keeps the bits of one value within one destination period, so the synchronized value is always
a real one. For the FIFO entries and the held words it makes sure a word has settled before the other side
sees the pointer or toggle that covers it, at least two destination cycles later. Hold has no meaning
between asynchronous clocks, because a synchronizer takes its input at any time.

The reset pins are treated the same way. Each gets an input delay of 0 on the clock of its synchronizer,
only to give the port a clock, a ``set_max_delay -ignore_clock_latency`` of 1,000 ps from the pin, which
keeps the wire to the first synchronizer stage short, and ``set_false_path -hold``, because hold does not
apply to an asynchronous edge. In the shift mode both bounds are 10,000 ps, one shift period. These are
the only timing exceptions, and the constraint files give the reason for each.

The block is one flat level, so there is no flat timing across a hierarchy to check. Its port budgets are
the limits' 400 ps on the north edge and 4.5 ns on the west edge. The controller times its four blocks
flat, and hold inside a block reads a few picoseconds worse there than in the block alone (4 to 6 ps on
this kit), so we leave every hold path at least 6 ps at FF with extracted parasitics, port paths included.


Main sizes and margins
======================

=================================== ======================= ===============================================
quantity                            value                   margin or basis
=================================== ======================= ===============================================
iteration time, full size           532 cycles unlengthened 108 cycles below 640 for lengthening, 592
                                                            measured on the workload graph
hazard distance                     9 slots                 8 needed by the pipeline bounds, one slot of
                                                            margin
schedule capacity per lane pair     1,280 entries           256 words of 5 without idle entries, four per
                                                            word with them, a full lane pair needs 1,024
                                                            slots at degree 8
worst bank load                     512 edges               4,096 / 8, needed in practice for 640 cycles
peeling per check                   at most 8 cycles        requirement, 8 measured on the workload graph
repair rows                         128                     32 variables of degree 4
cells                               62,282 from synthesis   about 67,300 routed (estimate), 100,000
                                                            ceiling
outline                             239.652 x 171.180 um    check-list RAM 166.65 um against 157.82 um
                                                            from area
utilization                         44.4% from synthesis    50% target, the check-list RAM sets the
                                                            outline
spine width                         24 um                   22 um needed at 40% density (estimate)
counter update path                 608 ps logic and wire   the tightest in-cycle path
IR drop, worst spot                 10.2 mV estimated       14 mV limit at 0.70 V
=================================== ======================= ===============================================


Change order readiness
======================

The change order adds the peeled-variable rule: when a new ring control bit is set, every variable that
peeling resolved is written to its bank at full-scale LLR (+511 or -511) with the peeled sign, so no lane
moves it again in the window. It may arrive after the base-layer masks are made, so the base carries a
pool of spare cells and the change order is a metal-only revision that wires them (`Spare cells`_). The
base holds nothing of the rule itself: its RTL does not mention it, and every spare is a generic cell with
its inputs tied low and its output open.

The revision forces the LLR where the base has slack to give. Release 1.1's revision forced it at the
banks, after the merge of the lane and host writes, and lost 198 ps on those write paths, which only
threshold-voltage swaps gave back. A metal-only revision cannot swap, so the rule is placed as follows.

================================ =====================================================================
place                            change
================================ =====================================================================
``bpd_ring``                     ``ctrl_peel_force``, the ring-side CTRL[4], written with every accepted
                                 CTRL write, cleared by the ring reset, read back in CTRL
``colusa_bpd``                   a two-flop synchronizer whose second stage loads on ``window_start``,
                                 and the peeling engine's prior, 511 while the rule is on
``bpd_xbar_wr``                  the LLR of a lane write whose ``peeled`` bit is set, at full scale
                                 ahead of the spine write registers
================================ =====================================================================

Peeling writes ``value ? -PRIOR : +PRIOR``, so a prior of 511 gives exactly the full-scale entry with the
peeled sign, and repair's single-entry writes carry ``peeled = 0``. In release 1.1's routed base the spine
write registers' data pins had at least 675 ps of setup at SS and the paths from ``win_prior`` 128.6 ps,
against 34.3 ps on the bank write paths. The revision's bench passes all 16 items with the rule placed
this way.

The synchronizer's last stage loads only on the window-start strobe, so the rule takes effect from the next
window and never in the middle of one. The new flops join existing ``clk`` and ``ring_clk`` leaves and
chains as spare flops, so the frozen clock tree and chain structure stay as they are.


Spare cells
===========

``flow/spares.tcl`` adds the pool right after global placement, before the scan stitch, so the RTL,
synthesis and floorplan are those of release 1.1. Gates and tie cells are ``dont_touch``, so repair leaves
them alone. Flops are not, because the tree builder stops on a ``dont_touch`` sink (ODB-0370). The hold stage,
the last step before the final netlist, ties the spares' supply pins, which the flow had tied for every other
cell before the pool existed, and renames each tie net apart from its tie cell, since a Verilog netlist cannot
hold a wire and a cell of one name (``flow/spare_nets.tcl``).

We sized the pool from a trial of the revision on release 1.1's routed base (`Trial on release 1.1`_). It
needs 148 cells there: 145 gates and 3 flops (on the 1.2 base 146, since two of the prior's gates fall
away where the base's hold cells sit differently).

===================== ================================= ============================================
kind                  cell                              used for
===================== ================================= ============================================
NAND2, NOR2, AND2,    ``NAND2x1``, ``NOR2x1``,          select and force terms
OR2                   ``AND2x2``, ``OR2x2``
AO21, AO22, OA21      ``AO21x1``, ``AO22x1``,           the forced bits, the synchronizer's load mux
                      ``OA21x2``
INV, BUF, BUF4        ``INVx2``, ``BUFx2``, ``BUFx4``   polarity, and ``peel_force`` to the lanes
HOLD                  ``HB4xp67_ASAP7_75t_R``           hold delay, the base's own hold cell
FLOP                  ``SDFHx1_ASAP7_75t_L``            control bit and synchronizer, in pairs
TIE                   ``TIELOx1_ASAP7_75t_L``           one for every six gates or flop pairs
===================== ================================= ============================================

Gates are SLVT, since they sit on the lane and prior paths, whose margin cannot be bought back once the
masks are made. Flops are LVT like every flop of the block, and the hold cells RVT like the base's.

Each region where the revision lands holds at least twice what it takes there, by kind. A reserve of 20
groups on a 5 by 4 grid over the core, each clear of the macros by 5 um, is for changes that nobody
foresees.

=============== ====================== ========== ======================================== =======================
region          placed around          clock      pool                                     revision takes
=============== ====================== ========== ======================================== =======================
``lane0`` to    that lane's spine      ``clk``    2 NAND2, 2 NOR2, 4 AND2, 2 OR2, 18 AO21, 1 NAND2, 1 NOR2, 2 AND2,
``lane7``       write registers, LLR              2 INV, 2 BUF, 2 HOLD                     1 OR2, 9 AO21, 1 BUF
                and state bits
``prior``       ``u_ctrl.win_prior``   ``clk``    24 AND2, 6 OR2, 4 INV, 4 BUF4, 2 HOLD    11 AND2
``ring``        ``u_ring.ctrl_load``   ``ring``   2 flop pairs, 4 each of AND2, NOR2, OR2, 1 flop, 2 NOR2, 2 AND2,
                                       ``_clk``   AO21, NAND2 and INV, 2 BUF, 8 HOLD       1 OR2, 1 AO21, 1 INV
``ctrl``        ``u_ctrl.state``       ``clk``    2 flop pairs, 2 each of AO22, AO21,      2 flops, 1 AO22, 4 INV,
                                                  NAND2, NOR2, 8 INV, 4 BUF4, 8 HOLD       2 BUF4
reserve, 20     tile centres           ``clk``    1 flop pair and 2 each of NAND2, NOR2,   none
groups                                            AND2, OR2, AO21, AO22, OA21, INV, BUF
                                                  and HOLD
=============== ====================== ========== ======================================== =======================

In all 968 cells, tie cells included, or about 1.5% of the standard cells, and 48 of them flops.

Hold delay cells. In the trial every changed pin kept at least 18.5 ps of hold at FF (the spine
write registers' data, which the revision's gate delays further) and the synchronizer's second stage 32.3
ps, so the revision needs no delay cell. Each region still holds two, and the two flop regions eight, at
least two beside each spare flop pair and each ring-side spare flop. The forcing gates sit ahead of every
hold cell of the base: on the lane paths there is none, and on the prior the edit takes the peeling
engine's loads behind the base's hold cells.

Spare flops come in pairs named like a synchronizer (``spare_ctrl_0_sync.stage[0]`` and ``stage[1]``),
because the scan stitch keeps a synchronizer's stages together only by that name pattern. A pair can then
become a synchronizer without its first stage ending a chain or feeding an unrelated flop's scan input,
and the revision renames nothing. At placement each spare flop's clock pin is on its domain's port net,
which no clock gate divides, so the tree builder hangs it on a leaf of the free tree and never below a clock
gate. They join the chains of their own domain: ``flow/scan_stitch.tcl`` takes a spare pair as one unit in
name order, and ``flow/scan_restitch.tcl`` keeps it one unit. The ring's pairs are on ``ring_clk`` and in
chain 15, the others on ``clk`` in the core chains. ``scripts/spare_pool.py`` (``make spare-pool``) lists
every spare with its kind, place, leaf and chain, and fails on a spare flop below a clock gate or on a
split pair.

Every spare has two sites of padding on both sides, set again before each detailed placement
(``flow/spare_padding.tcl``), since the placer keeps padding only for its session. With one site, release
1.0's and 1.1's change orders met pins without access points on the spares' neighbours (DRT-1231).

Setup guard. The revision puts one gate ahead of the spine write registers' LLR bits, of
``ring_out_data[4]`` and of the peeling engine's loads of ``win_prior``, and starts new paths at the
synchronizer. In the trial those gates cost up to 51 ps at SS (an ``AO21`` with its wire, 50.8 ps, on a
lane, and an ``AND2``, 42.3 ps, on the prior), so the base keeps 65 ps on the paths into the spine write
registers and ``ring_out_data`` and from ``win_prior``. The hold stage checks it once its repairs are done
and fails below it (``flow/spare_guard.tcl``, seen to fail with a guard of 130 ps on release 1.1's base,
whose paths from ``win_prior`` had 128.6 ps). Repair is not steered by it: in release 1.1 the three had
675.1, 5,106.9 and 128.6 ps, and the hold stage's own setup floor is 60 ps, close to the guard, so the check
only catches a base that drifts. No register needs a faster threshold voltage for it.

Trial on release 1.1
--------------------

``eco/metal_change.tcl`` with ``ECO_TRIAL=1`` ran on release 1.1's final base database (run H). It creates the
pool as ``flow/spares.tcl`` places it, legalizes only the new cells beside the locked base with fill taken
out, moves each spare flop's clock pin to the nearest free leaf of its domain, wires the revision with no
setup swap, and routes the changed nets globally. Figures are with global-route parasitics.

=================== =================== ================== =================================================
region              worst setup at SS   worst hold at FF   worst path
=================== =================== ================== =================================================
prior               +197.6 ps           +29.6 ps           ``u_ctrl.win_prior[1]`` to bank 5 ``wdata_in``
lanes               +568.6              +18.5              synchronizer to ``entry_q[86]`` (lane 5)
synchronizer        +829.7              +32.3              first to second stage
ring                +829.7              +59.4
whole block         +167.7              -32.2              not on a changed pin
=================== =================== ================== =================================================

The whole block's hold of -32.2 ps lies on a path that the edit does not touch and was not traced further.
The edit cleared the nets of 1,445 neighbouring cells and routed 2,019 nets again. The record, with the
three faults that the first trial runs found in the edit script, is ``runs/spare_trial.rst``.

Verification
============

The reference model (``model/``) holds the decoder, the schedule compiler with its rule verifier, and the
case writer, which writes the cases in ``tests/cases/`` that the testbench reads. ``python3
model/selftest.py`` runs the model's self-tests, prints one line per test and a closing count, and fails
on any failed test. After the count it prints a ``MISS`` line for every listed miss against the
requirements, which the test that finds it passes, because what it checks is that the miss exists.
Among them the design review relies on ``r1_graph_fits``, ``compiler_rejects_full_pair``,
``verifier_rule1`` to ``verifier_rule6`` (one broken schedule per rule), ``stale_flags_r4``,
``framing``, ``workload_meets_goal``, ``r9_unbalanced_graph``, ``crowded_bank_over_640`` (a listed miss),
``erasure_loop``, ``formats``, ``selection_breadth_first``, ``mixed_degrees_given_order`` and
``mixed_degrees_sorted``.

The self-checking testbench ``tb/colusa_bpd_tb.sv`` is written from `interface.rst <interface.rst>`_ and
compares every output beat and status word with the model. Its runs are:

==================== ============================================================================
run                  covers
==================== ============================================================================
``+test=workload``   full-size graph loaded over the ring, sustained windows, iteration and peeling
                     figures, activity for power
``+test=erasure``    all variables erased, none erased, peeling conflicts
``+test=saturate``   LLR and message saturation
``+test=repair``     more than 32 candidates, rank deficiency, no solution, the stale-flag pattern,
                     the erasure loop, a chain that depth-first selection would let use up the
                     32 places
``+test=r1``         the 516-slot graph, a small graph with unused checks and idle entries
``+test=misframe``   early and late ``syn_last``, then ordinary windows
``+test=stall``      ``cor_ready`` held low, gaps in ``syn_valid``
``+test=ring``       ring traffic at full rate during a window, refused graph writes, hop count,
                     refusal on a full FIFO while the core is in reset, a LOAD raise refused while
                     its epoch is unacknowledged, read-back tags queued across a core reset
``+test=reset_core`` ``rst_n`` alone in mid-traffic, and the first access after it
``+test=reset_ring`` ``ring_rst_n`` alone in mid-traffic and in each cycle of a crossing, and the
                     first access after it
``+test=reset_both`` both resets together at minimum length from a random state
``+test=collision``  a bank-colliding schedule sets the schedule error and the block does not hang
==================== ============================================================================

All twelve runs pass on the frozen RTL, and they cover 99.2% of its lines and 97.3% of its branches. The
workload run measures ``T_iter = 592`` cycles and at most 8 cycles on one popped check.

Beside the sign-off command, our own scripts check what it does not measure. Each has a test under
``tests/checks/`` or ``tests/check_floorplan/`` that it fails on a bad input.

============================= ===========================================================================
script (``scripts/``)         checks
============================= ===========================================================================
``xcheck.py``                 a four-state simulation in Icarus in which no control output is unknown
                              after reset
``scan_shift.py``             a shift through all 16 chains of the final netlist at 10 ns
``slvt_share.py``             at most 32% of the standard cells are SLVT
``check_floorplan.py``        outline, utilization, memories, halos, pin edges and order, layers, chains
``sram_count.py``             22 memories of the planned kinds
``pin_access.py``             no pin-access failure or router marker on a memory or boundary pin
``clock_report.py``           insertion delay and skew per clock and corner, SRAM clock pins included
============================= ===========================================================================

The cell count, the synthesized area and the outline come from the first synthesis and floorplan. The
cycle counts of peeling and repair are counted from the RTL. The timing budget, the hold buffers, the
power and the IR drop are still derived by hand from the kit's data, and they are estimates until the
first routed run.


RTL freeze
==========

The RTL is frozen at commit a8b75f2, the last change to ``rtl/`` (``cor_last`` reset with ``cor_valid``,
from the four-state check). From here an RTL change needs a reason from a report, a review or a failing
test, and the commit names it. Coverage runs in CI from the freeze on.

The frozen outline comes from the floorplan script on the synthesized netlist of that commit. The
check-list RAM standing along the east edge sets the core height. The area alone, at the starting
utilization of 50%, would give a core 157.82 um tall.

============ ============ ============ ============
             width (um)   height (um)  area (um2)
============ ============ ============ ============
die          239.652      171.180      41,024
core         235.332      166.860      39,267
============ ============ ============ ============

The synthesized standard cells and macros take 44.4% of that core, and 46.7% after scan and placement.
