======================
Colusa-BPD interface
======================

The block has two streams on the north edge, both on ``clk``: syndrome and erasure beats in, corrections
out. The register ring on the west edge runs on ``ring_clk`` and carries the configuration, the graph,
the status and a read-back path. This document gives everything that can be seen at those ports, and the
reference model in ``model/`` follows it bit for bit. The architecture behind it is in `plan.rst
<plan.rst>`_.


Ports
=====

================== === ===== ============ =================================================
port               dir width clock        function
================== === ===== ============ =================================================
``clk``            in  1                  core clock, 1.0 GHz
``rst_n``          in  1     async        core reset, active low
``syn_data``       in  128   ``clk``      syndrome or erasure beat
``syn_valid``      in  1     ``clk``      beat offered
``syn_last``       in  1     ``clk``      last beat of a window
``syn_ready``      out 1     ``clk``      beat taken when ``syn_valid`` is also 1
``cor_data``       out 64    ``clk``      correction beat
``cor_valid``      out 1     ``clk``      beat offered
``cor_last``       out 1     ``clk``      last beat of a window
``cor_ready``      in  1     ``clk``      beat taken when ``cor_valid`` is also 1
``ring_clk``       in  1                  ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``     in  1     async        ring reset, active low
``ring_in_valid``  in  1     ``ring_clk`` frame from the upstream block
``ring_in_data``   in  32    ``ring_clk`` frame data
``ring_out_valid`` out 1     ``ring_clk`` frame to the downstream block
``ring_out_data``  out 32    ``ring_clk`` frame data
``scan_en``        in  1                  scan shift enable, drives SE of every clock gate,
                                          0 in functional mode
``scan_in``        in  16                 scan chain inputs, unused in the RTL and stitched
                                          in layout
``scan_out``       out 16                 scan chain outputs, tied to 0 in the RTL
================== === ===== ============ =================================================

A transfer on a stream happens at a rising edge of ``clk`` at which both valid and ready are 1. Once
``cor_valid`` is 1 it stays 1, and ``cor_data`` and ``cor_last`` hold, until the beat is taken. The only
exception is a core reset, which withdraws the beat. The block does not require the source to hold
``syn_valid`` or ``syn_data`` between transfers.

After scan shift both resets must be applied before functional use.


Streams and framing
===================

Configured sizes
----------------

``m`` is the configured number of checks (1 to 512) and ``n`` the number of variables (1 to 2,048), as
sampled at the start of the window (see `Register map`_). A window carries ``B = ceil(m/128)`` syndrome
beats followed by ``E = ceil(n/128)`` erasure beats. Bit i of syndrome beat b is the syndrome of check
128b+i, and bit i of erasure beat b is the erasure flag of variable 128b+i. Bits for checks at or above m,
or variables at or above n, are ignored.

The window returns ``ceil(n/64)`` correction beats. Bit i of beat b is the correction of variable 64b+i,
or 0 for a variable at or above n, and ``cor_last`` is 1 on the last beat only.

At full size (m = 512, n = 2,048) a window is 4 + 16 = 20 beats in and 32 beats out. For m = 20 and
n = 150 it is 1 + 2 = 3 beats in and 3 beats out.

Framing
-------

Beats are counted from the first beat after the previous window (or after a core reset). The window is
good when ``syn_last`` comes with beat ``B+E``. It is misframed in two cases:

- early: ``syn_last`` comes with an earlier beat. The window ends at that beat.
- late: beat ``B+E`` arrives without ``syn_last``. The block then takes and drops every further beat up
  to and including the one with ``syn_last``, and the window ends there.

A misframed window is not decoded. It returns ``ceil(n/64)`` beats of zeros, sets the misframed bit of
its status and counts in the misframed window count. The next window starts with the beat after its
``syn_last``, so one bad frame shifts nothing after it. For example, with 20 beats expected and
``syn_last`` on beat 21, beat 21 is dropped, 32 zero beats come back, and beat 22 is the first beat of
the next window.

Backpressure
------------

``syn_ready`` is 0 from the cycle after a window's ``syn_last`` beat until after the window's last output
beat has been taken and its status snapshot published (see `Status snapshot`_). Between windows it is
also 0 while the core's copy of LOAD is 1 (and so while LOAD_ACK stands), while a read-back request waits
to be served, and while the core is in reset. It may also be 0 at other times, so a source must not
assume any pattern. ``cor_ready`` may be held at 0 for any time. The output then waits and nothing is
lost, and the next window's first beat is not taken before the last output beat of the current one.
Windows never overlap.


Window sequence and outcome
===========================

A good window is decoded in the steps below. The outcome is the correction of every variable, which is
``dec(llr) XOR flipped``, where ``dec(llr)`` is 1 when ``llr`` is negative.

1. Posterior init. A clear variable gets ``llr = +PRIOR`` and all state bits 0. An erased variable gets
   ``llr = 0`` and ``erased = 1``.
2. Counter build. Every check starts at count 0, index XOR 0 and its syndrome bit, and the pending set
   is empty. Then for each erased variable v in ascending order, and for each of its checks c, c's count
   rises by 1 and its index XOR takes ``^= v``. A check joins the pending set when its count rises to 1,
   and it stays there when a later variable raises the count again.
3. Peeling. The lowest pending check c is taken and removed from the set. If its count is not 1 it is
   skipped. Otherwise ``v = index_xor`` and ``value`` is c's syndrome bit, v's entry becomes
   ``llr = value ? -PRIOR : +PRIOR`` with ``erased = peeled = 1`` and ``peel_value = value``, and for
   each check c' in v's list (c included) the count falls by 1, the index XOR takes ``^= v`` and the
   syndrome bit takes ``^= value``. A check whose count falls to 1 joins the pending set. Every pop sees
   all the updates of the previous one, and peeling ends when nothing is pending. The syndrome bits that
   peeling changes are its own, and min-sum uses the original syndromes. Skipped pops change no
   correction, but they count in PEEL_CHECK_CYCLES. For example, a check with two erased variables
   becomes pending when the first is added, and it is skipped if its count is still 2 when it is popped.
4. Min-sum. Up to ``MAX_ITER`` iterations, with the arithmetic below. After an iteration in which every
   used check was satisfied and no decision changed, min-sum stops and the window has converged. With
   ``MAX_ITER = 0`` no iteration runs and the window is unconverged.
5. Parity sweep, only when unconverged. One pass over the schedule without writes sets
   ``unsat_c = s_c XOR (XOR of dec(llr_v) over c's edges)`` for every used check. If no check is
   unsatisfied, repair does not run.
6. Repair, as given below.
7. Output and status. The correction beats go out, and after the last one is taken the status snapshot is
   published.

A check is used when its number is below m.


Numbering
=========

Check c runs in lane ``c[2:0]`` at layer ``c[8:3]``, and there are ``Lc = ceil(m/8)`` layers. A check at
or above m is unused, so its syndrome is forced to 0 and it has no edges.

The schedule compiler (``model/compiler.py``) defines the decoding-graph order. It places every check of
the graph in a layer and a lane, numbers it ``c = 8 x layer + lane``, and keeps the map from these
numbers back to the graph's own check names. The feedforward hub sends the syndromes in this compiled
order. The compiler can also keep a numbering that is given to it, when that numbering already meets the
schedule rules. A graph that is compiled again may get another numbering, and the hub's order then
changes with it.

When the compiler cannot place a graph's checks in ``ceil(m/8)`` layers, it adds layers. Their spare
check numbers become used checks without edges, so m grows to cover them, and the hub sends syndrome 0
for them.

Variable v lives in bank ``v[2:0]``, and the load of a bank is the number of edges of the variables in
it. The compiler keeps the graph's variable numbering.

A graph has at most 12 edges per check and 4 checks per variable. Counter build, peeling and repair take
a variable's checks from its check list, while min-sum and the parity sweep take a check's variables from
the schedule. The two must therefore describe the same graph: the list of v holds exactly the checks
whose streams contain v. The hardware does not check this, and the model's verifier checks it for every
load that the tests use. A list may name one check twice. Each entry then counts as one update of that
check's counter, in list order, and the second update sees the first through the counter bypass.


Graph memories
==============

Check list
----------

The check list word of variable v has 39 bits: ``[8:0]`` check 0, ``[17:9]`` check 1, ``[26:18]``
check 2, ``[35:27]`` check 3 and ``[38:36]`` the degree (0 to 4). Only the first ``degree`` checks are
valid.

Schedule
--------

Four schedule RAMs of 256 words of 64 bits hold the edge streams, RAM k serving lanes 2k and 2k+1. Lane
l's stream starts at word ``SCHED_START[l]`` of its RAM and runs through consecutive words, and each word
belongs to one lane. A word comes in one of two forms.

========= ===================================================================================
bit 63    content
========= ===================================================================================
0         five entries, entry e in ``[12e+11:12e]`` for e = 0 to 4, ``[62:60]`` are 0
1         four entries in ``[47:0]`` (slots 0 to 3), bit ``48+e`` set when slot e is an idle
          entry, ``[62:52]`` are 0
========= ===================================================================================

An entry has 12 bits: ``[10:0]`` the variable and ``[11]`` last. An idle entry uses only its last bit,
and its ``[10:0]`` are 0. The stream is the sequence of entries of its words in order. It ends at its
``Lc``-th last bit, and the rest of that word is never consumed, so the compiler pads it with zero
entries. A four-entry word with an idle mask of 0 holds four real entries. The compiler writes one where
the entry after four real ones is idle and so cannot share their word.

A lane's stream holds, for layer 0, then 1, up to ``Lc-1``, the entries of its check in that layer,
closed by an entry whose last bit is 1. A real entry is one edge, read in pass 1 and written in pass 2.
An idle entry takes one slot and does nothing. An unused or edgeless check is a single idle entry with
last set. The real edges of a check are numbered ``j = 0, 1, ...`` in stream order, without the idle
entries.

The layer length table has 64 entries of 4 bits holding ``len(L) - 1``, so a layer takes 1 to 16 slots.

Slot timing
-----------

The compiler and the rule verifier work with this timing, and it is what the hardware does.

- Pass 1 of layer L takes slots ``S(L)`` to ``S(L)+len(L)-1``, with ``S(0) = 0`` at the start of each
  iteration and ``S(L+1) = S(L) + len(L)``. A lane issues its entries of layer L in slots ``S(L)``,
  ``S(L)+1`` and so on, one per slot, and idles after its last entry.
- Pass 2 of layer L handles position p (0-based in the lane's entries of that layer, idle entries
  included) at slot ``S(L+1) + p``. A pass-2 write therefore hits the bank that the pass-1 read of the
  same position hit.
- A pass-1 read in slot t is sampled by its bank at the end of cycle ``t+1`` or later, and the pass-2
  write of position p of layer L is sampled no later than the end of cycle ``S(L+1)+p+8``. A bank that is
  read and written at one word on the same edge returns the old word.

These bounds need a distance of exactly 8 slots, because a read in slot ``S(L+1)+p+8`` is sampled at the
end of cycle ``S(L+1)+p+9`` or later, one edge after the write. We specify the hazard distance as ``H =
9``, which keeps one slot of margin. When variable v is at position p of layer L and at position q of a
later layer L' of the same iteration, ``S(L') + q >= S(L+1) + p + 9`` must hold. For example, with layers
of 8 slots and v at position 7 of layer 4, a read in layer 5 would need position 16 and a read in layer 6
position 8. Neither exists, so the next read of v must wait for layer 7 (``S(7) = S(5) + 16``). The 12
drain cycles at the end of an iteration make the boundary between iterations safe, so the rule only
concerns layers of one iteration.

Schedule rules
--------------

The verifier of the model rejects a schedule that breaks any of these rules.

1. The checks of one layer share no variable.
2. In every slot the real entries of the eight lanes name variables in eight different banks. This also
   covers the pass-2 writes, because they replay the same positions.
3. ``len(L) >=`` the number of entries (idle included) of every lane in layer L, and ``len(L+1) >=`` the
   same number, so a lane's pass-2 writes of two layers never overlap.
4. The hazard rule above.
5. The two streams of a lane pair fit in the 256 words of their RAM without overlap.
6. Every lane has exactly ``Lc`` last bits in its stream.

The capacity of rule 5 counts idle entries, and a word that holds an idle entry holds only four entries.
A lane pair therefore holds 1,280 entries only when no word carries an idle entry, and fewer otherwise.
For example, a full lane pair of 64 layers of 8 real entries takes 2 x 103 = 206 words, but with one idle
entry in the middle of every check (9 entries per layer) each lane takes 129 words, and the pair's 1,152
entries need 258 words, which do not fit.

Iteration time
--------------

``T_iter = sum(len(L) for L < Lc) + len(Lc-1) + 12`` cycles, and the control starts iteration i+1 exactly
``T_iter`` cycles after iteration i. The parity sweep takes ``T_iter`` too. The compiler reports
``T_iter`` and the worst bank load of every schedule, and ``STAT2`` reports ``T_iter`` as measured.

The required iteration of at most 640 cycles on a full graph of 4,096 edges is met when the compiled
schedule has ``T_iter <= 640``. In practice a full graph gets there when no bank carries more than 512
edges, no bank's edges are gathered in a few checks, and the compiler can form layers of checks of nearly
equal degree that meet the hazard rule without lengthening. For example, 512 checks of degree 8 in 64
layers of 8 slots give ``T_iter = 512 + 8 + 12 = 532``, which leaves 108 cycles for idle entries and
lengthening.

Some legal full graphs exceed 640 cycles on this architecture with any schedule, and this is a limitation
against the requirement. The model's self-tests compile two of them.

- A graph that puts 1,024 edges on bank 0 needs at least 1,024 pass-1 slots, since a bank serves one read
  a slot, so ``T_iter`` is at least 1,037. Self-test ``r9_unbalanced_graph`` compiles such a graph to
  ``T_iter = 1,052``, and its schedule does not fit the schedule RAMs either.
- Banks of 512 edges each are not enough when one bank's edges are gathered in a few checks. Self-test
  ``crowded_bank_over_640`` builds 42 checks of degree 12 whose variables all lie in bank 0, and 470
  checks of degrees 7 and 8 on the other banks, with 512 edges on every bank. Two of the 42 checks in one
  layer would hold it at 24 slots, since bank 0 serves one read a slot, so at best each has a layer of its
  own of at least 12 slots, and by rule 3 so does the layer after the last of them. The other checks have
  at most 8 edges, so each of the 42 layers lasts at least 3.5 slots longer than its edges divided by 8,
  and the layer after them at least 4. Every schedule that meets rules 2 and 3 then has ``T_iter >= 4,096
  / 8 + 42 x 3.5 + 4 + 7 + 12 = 682`` (the 7 is the shortest last layer). The compiler gives 738 (728 in
  the graph's own order).

Two other effects lengthen an iteration, but no run shows either of them pushing a legal graph past 640
cycles. A degree-12 check in every layer holds every layer at 12 slots by rule 3 (64 x 12 + 12 + 12 =
792), and the mixed graph of the self-tests has that in its own order. The compiler regroups it by degree
to 605 cycles, and no graph is known whose shared variables stop that. A variable read in two adjacent
layers needs 10 slots in the second (position p + 9 or later), but the compiler keeps the checks of a
variable at least two layers apart.


Arithmetic
==========

The arithmetic is exact, and the model and the RTL agree bit for bit. ``sat(x) = min(511, max(-511,
x))``, so an LLR never reaches -512.

Layers run in order 0 to ``Lc-1``. Within a layer the checks are independent (rule 1) and may be computed
in any order. For a lane with check c (syndrome ``s_c``), real edges ``j = 0 .. d-1`` with posterior
``P_j`` read in pass 1, and old message ``(min1, min2, idx, sign)``:

1. ``mag_j = (j == idx) ? min2 : min1`` and ``R_old_j = sign[j] ? -mag_j : mag_j``.
2. ``Q_j = sat(P_j - R_old_j)``.
3. With ``a_j = |Q_j|`` and ``m1 = m2 = 511``, ``ix = 0`` at the start, for j in order: if
   ``a_j < m1`` then ``m2 = m1``, ``m1 = a_j``, ``ix = j``, else if ``a_j < m2`` then ``m2 = a_j``.
4. ``sq_j = (Q_j < 0)`` and ``parity = s_c XOR (XOR of sq_j)``.
5. ``min1' = min(63, (3*m1) >> 2)``, ``min2' = min(63, (3*m2) >> 2)``, ``idx' = ix``, and
   ``sign'[j] = parity XOR sq_j`` for ``j < d`` and 0 above.
6. ``R_new_j`` is ``min2'`` when ``j == idx'`` and ``min1'`` otherwise, negated when ``sign'[j]`` is 1.
7. ``P_new_j = sat(Q_j + R_new_j)`` is written back with the state bits ``[15:10]`` unchanged.
8. The message of the lane and layer becomes ``(min1', min2', idx', sign')``. A check without real edges
   keeps its message. All messages are 0 at the start of a window.

The check is satisfied in this iteration when ``s_c XOR (XOR of dec(P_j)) == 0``, with the decisions as
read in pass 1. A decision changed when ``dec(P_new_j) != dec(P_j)`` for some edge.

For example, a check with ``s_c = 0``, three edges at ``P = (64, 64, -64)`` and a zero message gives
``Q = (64, 64, -64)``, ``m1 = m2 = 64`` with ``ix = 0``, ``parity = 1``, ``min1' = min2' = 48``, signs
``(1, 1, 0)`` and ``P_new = (16, 16, -16)``. The check was not satisfied and no decision changed.


Repair
======

A variable is low-confidence when ``|llr| < REPAIR_THRESHOLD``. Selection grows breadth-first from the
unsatisfied checks through the shared checks, satisfied ones included:

1. All unsatisfied checks are marked, and the selected list is empty.
2. A pass scans v = 0 to n-1 in order, stopping when 32 are selected. A variable that is not yet
   selected, is low-confidence and has a check among its valid checks that was marked before the pass
   began is appended to the list. Its checks are marked from the next pass on.
3. Passes repeat until one adds nothing or 32 are selected, so there are at most 32 passes.

Unknown ``x_i`` stands for the i-th selected variable, so the unknowns are numbered in selection order.
Every check that holds at least one selected variable gives one equation, the XOR of ``x_i`` over its
selected variables equal to ``unsat_c``, each counted once for every entry of c in its list, so that a
variable whose list names c twice drops out of c's equation. If some unsatisfied check holds no selected variable, or the
system is inconsistent, ``repair_failed`` is set and nothing changes. Otherwise the system is solved with
pivot columns taken in order 0 to k-1 and every free unknown at 0, and ``flipped`` is set on every
selected variable whose ``x_i`` is 1.

For example, six erased variables in a loop of six checks, with syndrome 1 at checks 0 and 3 and all
LLRs at 0 after min-sum, select the four variables next to checks 0 and 3 in the first pass and the
inner two in the second, through the satisfied checks they share with the others. The solution flips
variables 0, 1 and 2 of the loop.

Marks that took effect within a pass would let one long chain use up the 32 places. Take unsatisfied
checks c0 and c1, a low-confidence variable 2000 in both, and a chain of low-confidence variables 0 to
31 in which variable 0 is in c0 and each later one shares a check with the one before. The first pass
selects variables 0 and 2000, later passes add the chain one variable per pass up to the limit of 32,
and the solution flips variable 2000 alone, which satisfies both checks. With marks that took effect at
once, the first pass would select variables 0 to 31 and never reach variable 2000.


Register ring
=============

Frames
------

Frames pass from ``ring_in`` to ``ring_out`` in exactly two ``ring_clk`` cycles, every cycle, and the ring
is never stalled. A packet is a header frame followed by a data frame in the next cycle. A valid frame is
a header when the previous cycle's frame was not a header, so after a ring reset the first valid frame is
a header.

============ ========================================================================
header bits  field
============ ========================================================================
``[31:24]``  hop
``[23]``     accept
``[22]``     1 for a write, 0 for a read
``[21:16]``  reserved, passed on unchanged
``[15:0]``   address
============ ========================================================================

Every block decrements the hop field (modulo 256) of every header it passes on, the addressed block
included. The block that receives hop 0 is addressed. It sets accept to 1 when it serves the request and
to 0 when it refuses it, and for a served read it replaces the data frame with the register value. Other
blocks pass accept and data unchanged. A packet therefore meets hop 0 once on its way round a ring of up
to 256 blocks.

For example, on a ring of four decoders D0 to D3, a read sent with hop 2 reaches D0 with 2, D1 with 1
and D2 with 0. D2 serves it and passes on hop 255, D3 passes on 254, and the host gets the packet back
with hop 254 and D2's register.

The accept decision is taken from the state seen when the header arrives, with one exception. For a
CTRL write the decision also needs bit 0 of the data, to know whether the write raises LOAD (see `Load
handshake`_), and that bit is taken from the data frame. The host must send the data frame in the cycle
right after its header.

Register map
------------

Ring-side registers are read and written in the ring domain, and a read is answered in the same packet. It
returns the register as it stands at the ``ring_clk`` edge that sends the data frame on, one edge after the
edge that samples the data frame.

======= ============ ============ ===========================================================================
address name         access       bits (reset value 0 unless given)
======= ============ ============ ===========================================================================
0x0000  ID           RO           ``0xC0B5_0000 + LANES`` (``0xC0B5_0008``)
0x0001  CTRL         RW           ``[0]`` LOAD (graph load request), ``[4]`` reserved (reads 0, writes
                                  ignored), other bits read 0
0x0002  STATUS       RO, [2] W1C  ``[0]`` LOAD_ACK, ``[1]`` RB_VALID, ``[2]`` SCHED_ERROR (sticky),
                                  ``[3]`` FIFO_FULL
0x0003  REFUSED      RW           ``[15:0]`` refused core-bound writes, saturating at 65,535, and cleared by
                                  any write
0x0004  STAT0        RO           last window: ``[3:0]`` iterations run, ``[4]`` converged, ``[5]``
                                  repair_ran, ``[6]`` repair_failed, ``[7]`` misframed, ``[8]``
                                  sched_error, ``[31:16]`` window count
0x0005  STAT1        RO           ``[11:0]`` peeled variables, ``[21:16]`` variables selected for repair,
                                  ``[31:24]`` repair rows
0x0006  STAT2        RO           ``[9:0]`` ITER_CYCLES, ``[19:16]`` PEEL_CHECK_CYCLES, ``[31:20]``
                                  misframed window count, saturating at 4,095
0x0008  RB_LO        RO           read-back result ``[31:0]``
0x0009  RB_HI        RO           read-back result ``[63:32]``
======= ============ ============ ===========================================================================

Core-bound registers and the graph are written through the config FIFO as ``{address, data}`` and applied
by the core in order. They are read through the read-back path only.

================= ===================== ============ ===================================================
address           name                  reset        bits
================= ===================== ============ ===================================================
0x0001            CTRL (core copy)      0            ``[0]`` LOAD, drives the load handshake, ``[31]``
                                                     load epoch, set by the ring side
0x0010            CFG_CHECKS            512          ``[9:0]`` m, 1 to 512
0x0011            CFG_VARS              2048         ``[11:0]`` n, 1 to 2,048
0x0012            CFG_MAX_ITER          12           ``[3:0]``
0x0013            CFG_PRIOR             64           ``[8:0]``
0x0014            CFG_REPAIR_THRESHOLD  32           ``[9:0]``
0x0020            WIDE_HIGH             0            ``[31:0]`` upper bits of wide graph words, kept
                                                     until written again
0x0040            RB_ADDR               0            ``[15:0]`` address to read back, ``[31:28]``
                                                     request tag, set by the ring side
0x1000 to 0x17FF  CHECKLIST[v]          none         word ``{WIDE_HIGH[6:0], data}``
0x2000 to 0x23FF  SCHED[k][w]           none         address ``0x2000 + 256k + w``, word
                                                     ``{WIDE_HIGH, data}``
0x3000 to 0x303F  LAYER_LEN[L]          none         ``[3:0]``
0x3100 to 0x3107  SCHED_START[l]        none         ``[7:0]``
================= ===================== ============ ===================================================

The ring side replaces bit 31 of every pushed CTRL word and bits 31:28 of every pushed RB_ADDR word, so
the host's values of those bits have no effect. The graph entries (the last four rows) have no reset.

Core registers are sampled at the start of each window, which is the cycle in which its first beat is
taken. The sampled values are clamped: CFG_CHECKS into 1 to 512, CFG_VARS into 1 to 2,048 and
CFG_MAX_ITER to at most 12. For example, CFG_CHECKS written 0 decodes windows with m = 1, and
CFG_MAX_ITER written 15 runs at most 12 iterations. The registers keep the bits of their fields as written,
unclamped, and read-back returns those bits zero-extended.

Status fields
-------------

The window count counts every window that ended since the last core reset, misframed ones included,
modulo 65,536. The iteration count is the number of min-sum iterations run (0 to 12). ITER_CYCLES holds
``T_iter`` when at least one min-sum iteration ran and 0 otherwise, so a window with ``MAX_ITER = 0``,
which runs only the parity sweep, reports 0. The field has a limit, given under `Limitations`_.
PEEL_CHECK_CYCLES is the largest cost of one pop in the window, or 0 when nothing was popped. A skipped
pop costs 3 cycles and a peeled one 4 plus the degree of its variable, so the field reads 0 or 3 to 8.
A window whose only pops are checks left pending by the counter build and skipped reports 3.

sched_error is set for every decoded window of a schedule that breaks rule 2 anywhere, because every
decoded window makes at least one pass over the schedule (an iteration or the sweep). Repair rows is the
number of distinct checks of the selected variables, which is the number of equations, and it is
reported also when repair fails. Both repair fields are 0 when repair did not run. A misframed window
reports only its misframed bit, the window count and the misframed count, and every other field is 0,
sched_error included. Both counts are cleared by a core reset.

Acceptance and refusal
----------------------

Requests with hop 0 on arrival are handled as follows.

============================================ ============================================== ===================================
request                                      accepted when                                  effect
============================================ ============================================== ===================================
read of a ring-side register                 always                                         data frame replaced by the value
read of any other address                    never                                          data passed on unchanged
write to ID, STAT0 to STAT2, RB_LO, RB_HI    always                                         none
write to STATUS                              always                                         bit 2 written 1 clears SCHED_ERROR
write to REFUSED                             always                                         REFUSED cleared
write to CTRL                                FIFO not full, and for a write that raises     ring-side CTRL updated and pushed
                                             LOAD, no load epoch awaiting acknowledgement
write to 0x0010 to 0x0014, 0x0020            FIFO not full                                  pushed
write to RB_ADDR                             FIFO not full                                  RB_VALID cleared and pushed
write to a graph address                     FIFO not full, CTRL.LOAD = 1 and LOAD_ACK = 1  pushed
                                             as seen by the ring side
write to any other address                   never                                          none, not pushed, not counted
============================================ ============================================== ===================================

A refused write to a core-bound address (CTRL, a core register or a graph address) changes nothing and
adds 1 to REFUSED. A refused CTRL write changes neither the ring-side CTRL nor the FIFO. FIFO_FULL is the
ring side's view of the FIFO and is pessimistic: an entry that the core has taken is seen as free 2 to 3
ring cycles later. The FIFO fills when the core stops draining it, which happens only while the core is
in reset or for a few cycles while a read-back is served.

Load handshake
--------------

Graph loading follows these steps.

1. The host writes CTRL with LOAD = 1. The ring-side CTRL changes at once, and the write travels through
   the FIFO.
2. When the core applies it, no new window starts from then on. A window in progress runs to its last
   output beat. The core then raises LOAD_ACK, and ``syn_ready`` stays 0 while it stands.
3. The ring side sees LOAD_ACK 2 to 3 ring cycles later, in STATUS[0], and accepts graph writes from then
   on.
4. The host writes the graph and then CTRL with LOAD = 0. The ring side refuses graph writes at once. The
   core drops LOAD_ACK when it applies that CTRL write, and because the FIFO keeps order every graph
   write accepted before it has been applied by then.
5. Windows can start again as soon as the core has applied LOAD = 0.

Every accepted CTRL write that raises LOAD (bit 0 written 1 while CTRL.LOAD is 0) toggles a one-bit load
epoch, and the epoch travels with the write in bit 31. The core returns the epoch of the last CTRL write
it applied together with LOAD_ACK, and the ring side counts LOAD_ACK as 1 only when the returned epoch is
its own. A CTRL write of LOAD = 1 while LOAD is already 1 starts no new epoch.

A CTRL write that raises LOAD is refused and counted while the synchronized epoch from the core still
differs from the ring side's own, that is while the previous raise has not yet been applied by the core
and returned. One bit is then enough, because at most one epoch is ever awaiting acknowledgement. The
refusal lasts a few ring cycles while the core drains the FIFO, and until the reset ends while the core
is in reset. The host sees it in the accept bit and in REFUSED, and writes CTRL again.

For example, a host that writes LOAD = 1, 0 and 1 while the core is in reset gets the third write refused.
Without that refusal, four writes (LOAD = 0, 1, 0, 1) queued behind a core reset would bring the epoch
back to the value of an acknowledgement that the core still shows from before the reset. That stale
acknowledgement would then open graph loading while the core could still start a window.

Read-back
---------

A write to RB_ADDR clears RB_VALID and is pushed with a new request tag. The core serves the request
after every earlier FIFO entry has been applied, when no window is in progress, or at once while LOAD_ACK
stands. It hands a 64-bit result with the request's tag to the ring side, which sets RB_VALID and shows
the result in RB_LO and RB_HI. The core hands over a result only after the ring side has returned the
hand-over of the previous one.

A request that waits for a window to end does not hold the FIFO. The core keeps applying the entries
behind it, so the result can already show a write accepted after the RB_ADDR write. While the request
waits, no new window starts, so it is served as soon as the current window ends.

=============================== ============================================================
address                         result
=============================== ============================================================
CTRL                            the core copy of LOAD in bit 0
0x0010 to 0x0014, WIDE_HIGH     the register, zero-extended
RB_ADDR                         the address being read back, zero-extended
CHECKLIST[v]                    the 39-bit word as stored, zero-extended
SCHED[k][w]                     the 64-bit word as stored
LAYER_LEN[L], SCHED_START[l]    the entry, zero-extended
any other address               0
=============================== ============================================================

When RB_ADDR is written again before the result arrives, only the result that carries the latest tag sets
RB_VALID, and an older result is dropped. The tag has 4 bits and the ring side adds 1 for every RB_ADDR
write it pushes. At most 11 requests can be in flight (8 in the FIFO, one in the core's holding register,
one being served and one in the hand-over), so the tags of older requests never equal the latest one,
even when eight RB_ADDR writes queue behind a pending request during a core reset. Because the FIFO keeps
order, RB_VALID also shows that every write accepted before that RB_ADDR write has been applied. A host
can use this to confirm that a configuration change is in place before it sends the first beat of the
window that needs it.

Status snapshot
---------------

After each window's last output beat is taken, misframed windows included, the core publishes STAT0 to
STAT2, and the ring side copies all three in one ring cycle, about four ring cycles later. The core
publishes a snapshot only after the ring side has returned the hand-over of the previous one, and the
window does not end before it has published, so the ring side copies every snapshot. A read of one STAT
register returns a value of one snapshot. Three reads can straddle a copy, so a host that needs a
consistent set reads STAT0 again and compares the window count. SCHED_ERROR is set by every copied
snapshot whose STAT0 has sched_error. A window abandoned by a core reset publishes nothing. ``ring_clk``
must run while windows are decoded.


Where requests meet
===================

+---------------------------------------------------------+----------------------------------------------------------------------------+
| resource and requests                                   | outcome                                                                    |
+=========================================================+============================================================================+
| counter word, two peeling updates in consecutive cycles | the second update of one slot sees the first through the bypass, and an    |
|                                                         | update of another slot is kept apart by the write mask, so the result      |
|                                                         | equals the ordered peeling of the window sequence                          |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| bank read port, two lanes on one bank in one slot       | bank collision: the lowest-numbered lane is served, the others read        |
| (rule 2 broken)                                         | unspecified data, sched_error is set, and the block never hangs            |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| bank write port, two lanes on one bank in one slot      | the lowest-numbered lane's write lands, the others write unspecified data, |
| (rule 2 broken)                                         | and sched_error is set                                                     |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| bank word read and written on one edge                  | the read returns the old word, and rule 4 keeps every dependent read       |
|                                                         | 9 slots after its write                                                    |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| bank host port (ingest, peeling, repair, output)        | the window sequence orders them, and the lanes use the banks only during   |
| and the lanes                                           | iterations and the sweep, so they never meet                               |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| check-list and schedule RAMs, graph writes or           | graph writes are accepted only while LOAD_ACK stands and read-back is      |
| read-back against decoding                              | served outside windows, so they never meet                                 |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| core register written while a window runs               | applied to the register and sampled at the next window start               |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| core register applied in the cycle that a window's      | the order is free: the write takes effect in this window or in the next    |
| first beat is taken                                     |                                                                            |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| graph write while a window runs                         | refused, because LOAD_ACK is 0 during a window                             |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| CTRL.LOAD applied in the cycle that a first beat is     | the order is free: either the window runs to its end and LOAD_ACK follows, |
| offered                                                 | or LOAD_ACK comes first and the beat waits, never both at once             |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| CTRL write that raises LOAD while the epoch of the      | the write is refused and counted, and CTRL and the FIFO are unchanged      |
| previous raise is still on its way to the core and back |                                                                            |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| config FIFO, push and pop in the same cycles            | independent, and both flags are pessimistic, so no entry is lost or        |
|                                                         | applied twice                                                              |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| REFUSED written and a write refused                     | cannot meet, because packets are handled one at a time in arrival order    |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| SCHED_ERROR cleared by W1C while a snapshot with        | the set wins and SCHED_ERROR stays 1                                       |
| sched_error is copied                                   |                                                                            |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| RB_ADDR written while an older result arrives           | the write wins: RB_VALID is cleared, and RB_LO and RB_HI may show the      |
|                                                         | older result while RB_VALID is 0                                           |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| read-back waiting for a window, and core-bound writes   | the later writes are applied first, and the result shows the value at the  |
| accepted after it                                       | time it is served                                                          |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| snapshot or read-back result ready while the hand-over  | the core waits for the return, and the window ends or the result is handed |
| of the previous one is still returning                  | over after it                                                              |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| STAT read while a snapshot is copied                    | the read returns the old or the new value, never a mix                     |
+---------------------------------------------------------+----------------------------------------------------------------------------+
| beat offered or taken while ``rst_n`` falls             | a beat taken before the core is in reset belongs to the abandoned window,  |
|                                                         | and an offered output beat is withdrawn                                    |
+---------------------------------------------------------+----------------------------------------------------------------------------+


Resets
======

Core reset alone
----------------

``rst_n`` is synchronized by two ``clk`` flops and applied synchronously. The core is in reset from 2 to
3 cycles after ``rst_n`` falls until 2 to 3 cycles after it rises. While in reset ``syn_ready`` and
``cor_valid`` are 0, the core takes no beat and offers none, and it does not drain the config FIFO.

A core reset abandons the current window, which gives no further output beats and no snapshot. Framing
restarts, so the first beat taken after the reset is beat 1 of a window. The window count, the misframed
count and LOAD_ACK are cleared.

The core configuration registers, the core copy of LOAD, the config FIFO and its entries, the graph and
all SRAM contents are kept. A read-back that was pending is served after the reset.

On the ring the reset shows in three ways. STATUS.LOAD_ACK falls within 3 ring cycles and rises again
after the reset if LOAD is still set, except after a short reset (see the note below). A graph write that
is accepted before the ring side sees the fall is applied after the reset. Core-bound writes are accepted
until the FIFO is full and then refused and counted, and every accepted write is applied in order once
the core leaves reset. A CTRL write that raises LOAD is also refused while the epoch of an earlier raise
waits in the FIFO (see `Load handshake`_). The STAT registers keep the last snapshot, and the ring
pipeline is not disturbed.

Note that a core reset of minimum length may not show on the ring side at all. LOAD_ACK can be low for
less than one ring period, and the ring-side synchronizer may then miss the dip, so the host cannot use
STATUS.LOAD_ACK to detect a core reset.

Ring reset alone
----------------

``ring_rst_n`` is synchronized by two ``ring_clk`` flops for the ring side. The core side of the ring
target (configuration registers, FIFO read side, load handshake and hand-overs) has its own reset. It
starts from ``ring_rst_n`` synchronized by two ``clk`` flops, within 4 ns of the fall, and it ends 2 to 4
``clk`` cycles after the ring side has left reset, because it also follows the ring side's synchronized
reset. While the ring side is in reset ``ring_out_valid`` is 0 and arriving frames are dropped, and the
packets in its pipeline are lost.

The ring side leaves reset two or three rising edges of ``ring_clk`` after ``ring_rst_n`` rises, depending
on how the first synchronizer stage resolves. Frames sampled at the first two edges after the rise are
dropped, and frames from the fourth edge on are handled as usual. A packet sent in the first ring cycle
after the rise may therefore be lost whole, or lose only its header. Its data frame is then taken for a
header, passed on with bits 31:24 decremented, and handled as a request to this block when those bits
were 0. The frame after it is taken for its data frame, and framing realigns only at an idle cycle. A
host that sends a packet in that first cycle must therefore give its data frame a nonzero top byte and
leave the next cycle idle. Every packet after it is then served exactly.

A ring reset clears the ring pipeline, CTRL, REFUSED, the STATUS bits, the STAT copies, RB_LO, RB_HI, both
FIFO pointers (so entries not yet applied are lost), the core configuration registers to their reset
values, and the core copy of LOAD, so LOAD_ACK falls. It also cancels a read-back that the core has not
handed over, and a hand-over or snapshot that arrives during the reset is discarded. RB_VALID is
therefore set after a ring reset only by a read-back requested after it. A window that ends while the
core side is in reset publishes no snapshot, but it is counted in the window count.

The graph, the layer table, the schedule starts and the SRAMs are kept. The core finishes its current
window with the values sampled at its start, and later windows use the reset configuration until the
host writes it again. A graph write that was accepted but not yet applied is lost, so the host reloads the
graph after a ring reset that interrupts a load.

Both resets
-----------

Each reset has the effect given above, and the order in which they end is free. A core that leaves reset
first sees the reset configuration and no LOAD request. SRAM contents are unknown after power-up, so the
graph must be loaded before the first window.

Minimum lengths
---------------

A low pulse of N cycles is sampled cleanly by at least N-1 rising edges of the synchronizer, because the
edge nearest each end may resolve either way.

``rst_n`` must be low for at least 4 ``clk`` cycles. Every control flop of the core resets in one cycle,
the pipeline valid bits included, so one clean edge (N = 2) would clear the core. The core's
synchronizers (the FIFO write pointer and the hand-over acknowledgements) need no reset, because they
follow their source within two cycles and the core waits on them after a reset before it hands anything
over. Four cycles give at least three clean edges, which covers one registered stage of reset fanout and
leaves a cycle of margin. Nothing on the ring side depends on ``rst_n``.

``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles (40 ns). A synchronizer shows a new value at
most two of its clock periods after the source changes (one uncertain edge, then two stages), which is
20 ns on the ring side and 2 ns on the core side. With the fall at t = 0 and a pulse of N ring cycles:

+------------------------------------------------------------------+----------------------------+
| event                                                            | time after the fall        |
+==================================================================+============================+
| core side in reset, with the FIFO read pointer, LOAD_ACK and the | at most 4 ns               |
| hand-over toggles at their reset values                          |                            |
+------------------------------------------------------------------+----------------------------+
| ring side in reset                                               | at most 20 ns              |
+------------------------------------------------------------------+----------------------------+
| ring-side synchronizers show the core's reset values             | at most 24 ns              |
+------------------------------------------------------------------+----------------------------+
| ring registers and the FIFO write pointer cleared                | at most 30 ns              |
+------------------------------------------------------------------+----------------------------+
| core-side synchronizer shows the reset write pointer             | at most 32 ns              |
+------------------------------------------------------------------+----------------------------+
| ring side's record of the last hand-over toggles it saw matches  | at most 34 ns              |
| the synchronized toggles                                         |                            |
+------------------------------------------------------------------+----------------------------+
| ring side leaves reset                                           | at least 10 (N+1) ns       |
+------------------------------------------------------------------+----------------------------+
| core side leaves reset                                           | at least 10 (N+1) + 2 ns   |
+------------------------------------------------------------------+----------------------------+

Neither side may leave reset before its synchronizers hold the other side's reset values. Otherwise
FIFO_FULL, LOAD_ACK and the FIFO's empty flag would come from stale pointers, and a stale toggle would
copy an old snapshot or read-back result. For the ring side that needs ``10 (N+1) >= 34``, so N >= 2.4.
The core side always leaves reset after the ring side, and it needs 32 ns, which N >= 2 already gives.
Three cycles would do, and we specify 4 to keep one ring cycle of margin. The 4 ring cycles are 40
``clk`` cycles, far more than the 2 that the synchronizer of ``ring_rst_n`` in the core domain needs.

No port accepts a transfer while the logic behind it is in reset. An access offered in the first cycle
after a reset ends is handled like any other: a ring packet is served, and a beat is taken as soon as
``syn_ready`` allows it. For the ring the reset ends when the ring side leaves reset, two or three ring
edges after the pin rises, and a packet sent before that is handled as given under `Ring reset alone`_.


Limitations
===========

- The hardware checks only schedule rule 2, the bank collision, and reports it in sched_error and
  SCHED_ERROR. A schedule that breaks another rule gives wrong corrections but never hangs the block.
  The model's verifier checks every schedule that the tests load.
- Check lists that disagree with the schedule, and check lists with a degree above 4 or a check at or
  above m, are not checked and are outside this specification.
- A header that is not followed by a data frame in the next cycle is passed on with its hop decremented
  and its accept bit decided as usual (a CTRL write without its data frame counts as one that does not
  raise LOAD), but nothing is written, pushed or counted.
- ITER_CYCLES has 10 bits, but ``T_iter`` can reach 64 x 16 + 16 + 12 = 1,052 cycles. Every ``T_iter``
  above 1,023 reads as 1,023. A schedule that meets the 640-cycle figure is not affected.
- Some legal full graphs cannot be scheduled within the required 640 cycles per iteration on this
  architecture, even with 512 edges on every bank (see `Iteration time`_, self-tests
  ``r9_unbalanced_graph`` and ``crowded_bank_over_640``). This is a limitation against the requirement.
  The compiler reports ``T_iter`` for every graph, so such a graph is known before it is loaded.
- The selection of repair is slow in the worst case. A pass takes 4 cycles per bank word of 32
  variables, d + 3 cycles (2 at degree 0) for every low-confidence variable that it examines and does not select, and
  2d + 3 cycles for one that it selects (d is the variable's degree). A pass that adds a variable is
  followed by 8 cycles that merge its new marks. With at most 32 passes over 2,048 low-confidence
  variables of degree 4, selection takes at most about 467,000 cycles. A contrived chain of 32 variables,
  one selected per pass, beside 2,016 other low-confidence variables takes 450,141 cycles of repair.
  ``syn_ready`` stays 0 for that time, and nothing is lost.
