"""Bit-exact reference model of one Colusa-BPD block: graph memories, window framing and decoding."""

LANES = 8
BANKS = 8
RAMS = 4
RAM_WORDS = 256
MAX_CHECKS = 512
MAX_VARS = 2048
MAX_LAYERS = 64
MAX_CHECK_DEGREE = 12
MAX_VAR_DEGREE = 4
MAX_LAYER_LEN = 16
HAZARD = 9
DRAIN = 12
ITER_CAP = 12
REPAIR_CAP = 32
PEEL_SKIP_CYCLES = 3
PEEL_BASE_CYCLES = 4
LLR_MAX = 511
MSG_MAX = 63
SYN_BITS = 128
COR_BITS = 64

# core-bound register addresses
ADDR_CTRL = 0x0001
ADDR_CFG_CHECKS = 0x0010
ADDR_CFG_VARS = 0x0011
ADDR_CFG_MAX_ITER = 0x0012
ADDR_CFG_PRIOR = 0x0013
ADDR_CFG_THRESHOLD = 0x0014
ADDR_WIDE_HIGH = 0x0020
ADDR_RB_ADDR = 0x0040
ADDR_CHECKLIST = 0x1000
ADDR_SCHED = 0x2000
ADDR_LAYER_LEN = 0x3000
ADDR_SCHED_START = 0x3100

RESET_CONFIG = {"checks": 512, "vars": 2048, "max_iter": 12, "prior": 64, "threshold": 32}


class ScheduleError(Exception):
    pass


def ceil_div(a, b):
    return -(-a // b)


def sat(x):
    if x > LLR_MAX:
        return LLR_MAX
    if x < -LLR_MAX:
        return -LLR_MAX
    return x


# check list word

def pack_checklist(checks):
    if len(checks) > MAX_VAR_DEGREE:
        raise ValueError("variable degree above 4")
    word = 0
    for k, c in enumerate(checks):
        word |= (c & 0x1FF) << (9 * k)
    return word | (len(checks) << 36)


def unpack_checklist(word):
    degree = min((word >> 36) & 7, MAX_VAR_DEGREE)
    return [(word >> (9 * k)) & 0x1FF for k in range(degree)]


# schedule words and entries

def pack_entry(var, last):
    return ((1 if last else 0) << 11) | (0 if var is None else var & 0x7FF)


def pack_sched_word(entries, four=False):
    """entries: up to five (var, last) pairs, var None for an idle entry."""
    idle = any(var is None for var, _ in entries)
    if not idle and not four and len(entries) <= 5:
        word = 0
        for e, (var, last) in enumerate(entries):
            word |= pack_entry(var, last) << (12 * e)
        return word
    if len(entries) > 4:
        raise ValueError("a word with idle entries holds four")
    word = 1 << 63
    for e, (var, last) in enumerate(entries):
        word |= pack_entry(var, last) << (12 * e)
        if var is None:
            word |= 1 << (48 + e)
    return word


def unpack_sched_word(word):
    entries = []
    if word >> 63:
        for e in range(4):
            field = (word >> (12 * e)) & 0xFFF
            last = bool(field >> 11)
            idle = bool((word >> (48 + e)) & 1)
            entries.append((None if idle else field & 0x7FF, last))
    else:
        for e in range(5):
            field = (word >> (12 * e)) & 0xFFF
            entries.append((field & 0x7FF, bool(field >> 11)))
    return entries


def pack_stream_words(stream):
    """Pack one lane's flat entry list into schedule words."""
    words = []
    i = 0
    while i < len(stream):
        chunk = stream[i:i + 5]
        if all(var is not None for var, _ in chunk):
            words.append(pack_sched_word(chunk))
            i += len(chunk)
        else:
            chunk = stream[i:i + 4]
            words.append(pack_sched_word(chunk, four=True))
            i += len(chunk)
    return words


# status words

def pack_status(status):
    stat0 = (status["iterations"] & 0xF) | (status["converged"] << 4) | (status["repair_ran"] << 5)
    stat0 |= (status["repair_failed"] << 6) | (status["misframed"] << 7) | (status["sched_error"] << 8)
    stat0 |= (status["window_count"] & 0xFFFF) << 16
    stat1 = (status["peeled"] & 0xFFF) | ((status["selected"] & 0x3F) << 16) | ((status["rows"] & 0xFF) << 24)
    stat2 = (status["iter_cycles"] & 0x3FF) | ((status["peel_cycles"] & 0xF) << 16)
    stat2 |= (status["misframed_count"] & 0xFFF) << 20
    return stat0, stat1, stat2


class Image:
    """Everything the core holds after a load: configuration and graph memories."""

    def __init__(self):
        self.config = dict(RESET_CONFIG)
        self.checklist = {}
        self.sched = [[None] * RAM_WORDS for _ in range(RAMS)]
        self.layer_len = [None] * MAX_LAYERS
        self.start = [None] * LANES

    @property
    def m(self):
        return self.config["checks"]

    @property
    def n(self):
        return self.config["vars"]

    @property
    def layers(self):
        return ceil_div(self.m, LANES)

    def apply_write(self, address, data, wide_high):
        """Apply one core-bound write as the core does; returns the new WIDE_HIGH."""
        if address == ADDR_CFG_CHECKS:
            self.config["checks"] = data & 0x3FF
        elif address == ADDR_CFG_VARS:
            self.config["vars"] = data & 0xFFF
        elif address == ADDR_CFG_MAX_ITER:
            self.config["max_iter"] = data & 0xF
        elif address == ADDR_CFG_PRIOR:
            self.config["prior"] = data & 0x1FF
        elif address == ADDR_CFG_THRESHOLD:
            self.config["threshold"] = data & 0x3FF
        elif address == ADDR_WIDE_HIGH:
            return data & 0xFFFFFFFF
        elif ADDR_CHECKLIST <= address < ADDR_CHECKLIST + MAX_VARS:
            self.checklist[address - ADDR_CHECKLIST] = ((wide_high & 0x7F) << 32) | data
        elif ADDR_SCHED <= address < ADDR_SCHED + RAMS * RAM_WORDS:
            offset = address - ADDR_SCHED
            self.sched[offset >> 8][offset & 0xFF] = (wide_high << 32) | data
        elif ADDR_LAYER_LEN <= address < ADDR_LAYER_LEN + MAX_LAYERS:
            self.layer_len[address - ADDR_LAYER_LEN] = (data & 0xF) + 1
        elif ADDR_SCHED_START <= address < ADDR_SCHED_START + LANES:
            self.start[address - ADDR_SCHED_START] = data & 0xFF
        return wide_high

    @classmethod
    def from_ring_writes(cls, writes):
        image = cls()
        wide_high = 0
        for address, data in writes:
            wide_high = image.apply_write(address, data, wide_high)
        return image

    def var_checks(self, v):
        return unpack_checklist(self.checklist.get(v, 0))

    def read_stream(self, lane):
        """Walk a lane's words from its start word; returns (entries by layer, words used)."""
        ram = self.sched[lane >> 1]
        word = self.start[lane]
        if word is None:
            raise ScheduleError("lane %d has no start word" % lane)
        layers = []
        current = []
        used = []
        while len(layers) < self.layers:
            if word >= RAM_WORDS:
                raise ScheduleError("lane %d runs past the end of RAM %d" % (lane, lane >> 1))
            if ram[word] is None:
                raise ScheduleError("lane %d reads unwritten word %d" % (lane, word))
            used.append(word)
            for var, last in unpack_sched_word(ram[word]):
                if len(layers) == self.layers:
                    break
                current.append(var)
                if last:
                    layers.append(current)
                    current = []
            word += 1
        return layers, used

    def streams(self):
        """Entries per lane and layer: streams[lane][layer] = list of variable or None."""
        return [self.read_stream(lane)[0] for lane in range(LANES)]

    def t_iter(self):
        lengths = [self.layer_len[layer] for layer in range(self.layers)]
        if any(length is None for length in lengths):
            raise ScheduleError("layer length table is not loaded")
        return sum(lengths) + lengths[-1] + DRAIN


def bank_collision(streams, layers):
    for layer in range(layers):
        depth = max(len(streams[lane][layer]) for lane in range(LANES))
        for position in range(depth):
            banks = set()
            for lane in range(LANES):
                entries = streams[lane][layer]
                if position < len(entries) and entries[position] is not None:
                    bank = entries[position] & 7
                    if bank in banks:
                        return True
                    banks.add(bank)
    return False


class Decoder:
    """Decodes windows on one loaded image. Window state is rebuilt for every window."""

    def __init__(self, image):
        self.image = image
        self.m = image.m
        self.n = image.n
        self.layers = image.layers
        cfg = image.config
        self.max_iter = min(cfg["max_iter"], ITER_CAP)
        self.prior = cfg["prior"]
        self.threshold = cfg["threshold"]
        self.lists = [image.var_checks(v) for v in range(self.n)]
        streams = image.streams()
        self.edges = [[[var for var in streams[lane][layer] if var is not None] for lane in range(LANES)]
                      for layer in range(self.layers)]
        self.t_iter = image.t_iter()
        self.collision = bank_collision(streams, self.layers)
        self.trace = {}

    # min-sum iteration

    def iterate(self, llr, syn, messages):
        """One layered iteration. Returns (every used check satisfied, some decision changed)."""
        all_sat = True
        changed = False
        m = self.m
        flags = [0] * m
        for layer in range(self.layers):
            row = self.edges[layer]
            for lane in range(LANES):
                c = layer * LANES + lane
                used = c < m
                s = syn[c] if used else 0
                vars_ = row[lane]
                if not vars_:
                    if used and s:
                        all_sat = False
                        flags[c] = 1
                    continue
                before = [llr[v] for v in vars_]
                parity_read = s
                for p in before:
                    if p < 0:
                        parity_read ^= 1
                if used and parity_read:
                    all_sat = False
                    flags[c] = 1

                min1, min2, index, sign = messages[layer][lane]
                q_list = []
                m1 = m2 = LLR_MAX
                ix = 0
                parity = s
                for j, p in enumerate(before):
                    magnitude = min2 if j == index else min1
                    r_old = -magnitude if (sign >> j) & 1 else magnitude
                    q = sat(p - r_old)
                    q_list.append(q)
                    a = -q if q < 0 else q
                    if a < m1:
                        m2 = m1
                        m1 = a
                        ix = j
                    elif a < m2:
                        m2 = a
                    if q < 0:
                        parity ^= 1
                new1 = min(MSG_MAX, (3 * m1) >> 2)
                new2 = min(MSG_MAX, (3 * m2) >> 2)
                new_sign = 0
                for j, q in enumerate(q_list):
                    negative = parity ^ (1 if q < 0 else 0)
                    new_sign |= negative << j
                    magnitude = new2 if j == ix else new1
                    p_new = sat(q - magnitude if negative else q + magnitude)
                    if (p_new < 0) != (before[j] < 0):
                        changed = True
                    llr[vars_[j]] = p_new
                messages[layer][lane] = (new1, new2, ix, new_sign)
        self.trace["iteration_flags"] = flags
        return all_sat, changed

    def unsatisfied(self, llr, syn):
        unsat = [0] * self.m
        for layer in range(self.layers):
            for lane in range(LANES):
                c = layer * LANES + lane
                if c >= self.m:
                    continue
                parity = syn[c]
                for v in self.edges[layer][lane]:
                    if llr[v] < 0:
                        parity ^= 1
                unsat[c] = parity
        return unsat

    # peeling

    def peel(self, syn, erased, llr, state):
        count = [0] * MAX_CHECKS
        index_xor = [0] * MAX_CHECKS
        counter_syn = [syn[c] if c < self.m else 0 for c in range(MAX_CHECKS)]

        # a check goes pending when its count rises from 0 to 1 in the build and stays pending when it
        # rises further, so it is popped and skipped later, which costs cycles and changes no result
        pending = [False] * MAX_CHECKS
        for v in range(self.n):
            if erased[v]:
                for c in self.lists[v]:
                    if count[c] == 0:
                        pending[c] = True
                    count[c] = (count[c] + 1) & 0xF
                    index_xor[c] ^= v

        peeled = 0
        order = []
        pops = []
        while True:
            try:
                c = pending.index(True)
            except ValueError:
                break
            pending[c] = False
            if count[c] != 1:
                pops.append(PEEL_SKIP_CYCLES)
                continue
            v = index_xor[c]
            pops.append(PEEL_BASE_CYCLES + len(self.lists[v]))
            value = counter_syn[c]
            llr[v] = -self.prior if value else self.prior
            state[v] = {"erased": 1, "peeled": 1, "peel_value": value, "flipped": 0}
            peeled += 1
            order.append((c, v, value))
            for c2 in self.lists[v]:
                count[c2] = (count[c2] - 1) & 0xF
                index_xor[c2] ^= v
                counter_syn[c2] ^= value
                if count[c2] == 1:
                    pending[c2] = True
        self.trace["peel_order"] = order
        self.trace["peel_pops"] = pops
        self.trace["peel_cycles"] = max(pops, default=0)
        return peeled

    # repair

    def select(self, llr, unsat):
        marked = [bool(u) for u in unsat] + [False] * (MAX_CHECKS - self.m)
        low = [abs(llr[v]) < self.threshold for v in range(self.n)]
        chosen = []
        in_sel = [False] * self.n
        capped = False
        while True:
            # marks set in a pass count only from the next pass, so selection grows breadth-first
            added = False
            new_marks = list(marked)
            for v in range(self.n):
                if len(chosen) == REPAIR_CAP:
                    break
                if in_sel[v] or not low[v]:
                    continue
                if any(marked[c] for c in self.lists[v]):
                    chosen.append(v)
                    in_sel[v] = True
                    for c in self.lists[v]:
                        new_marks[c] = True
                    added = True
            marked = new_marks
            if not added or len(chosen) == REPAIR_CAP:
                break
        if len(chosen) == REPAIR_CAP:
            capped = any(low[v] and not in_sel[v] and any(marked[c] for c in self.lists[v])
                         for v in range(self.n))
        self.trace["repair_capped"] = capped
        return chosen

    def repair(self, llr, state, unsat):
        chosen = self.select(llr, unsat)
        row_of = {}
        rows = []
        for i, v in enumerate(chosen):
            for c in self.lists[v]:
                if c not in row_of:
                    row_of[c] = len(rows)
                    rows.append([c, 0])
                # an entry that names c again toggles the coefficient: the parity sweep counts v once
                # per entry, so a variable whose list names c twice drops out of c's equation
                rows[row_of[c]][1] ^= 1 << i
        uncovered = [c for c in range(self.m) if unsat[c] and c not in row_of]
        equations = [(mask, unsat[c] if c < self.m else 0) for c, mask in rows]
        solution, rank = solve_gf2(equations, len(chosen))
        self.trace["repair_rank"] = rank
        self.trace["repair_consistent"] = solution is not None
        self.trace["repair_uncovered"] = uncovered
        self.trace["repair_selected"] = chosen
        failed = bool(uncovered) or solution is None
        if not failed:
            for i, v in enumerate(chosen):
                if (solution >> i) & 1:
                    state[v]["flipped"] = 1
        return len(chosen), len(rows), failed

    # window

    def decode(self, syn_in, erased_in):
        m, n = self.m, self.n
        syn = [syn_in[c] & 1 if c < len(syn_in) else 0 for c in range(m)]
        erased = [erased_in[v] & 1 if v < len(erased_in) else 0 for v in range(n)]
        self.trace = {}

        llr = [0 if erased[v] else self.prior for v in range(n)]
        state = [{"erased": erased[v], "peeled": 0, "peel_value": 0, "flipped": 0} for v in range(n)]
        peeled = self.peel(syn, erased, llr, state)

        messages = [[(0, 0, 0, 0)] * LANES for _ in range(self.layers)]
        iterations = 0
        converged = False
        for _ in range(self.max_iter):
            iterations += 1
            all_sat, changed = self.iterate(llr, syn, messages)
            if all_sat and not changed:
                converged = True
                break
        self.trace["llr_after_minsum"] = list(llr)
        self.trace["messages"] = messages

        repair_ran = repair_failed = 0
        selected = rows = 0
        if not converged:
            unsat = self.unsatisfied(llr, syn)
            self.trace["unsat"] = unsat
            if any(unsat):
                repair_ran = 1
                selected, rows, failed = self.repair(llr, state, unsat)
                repair_failed = int(failed)

        corrections = [(1 if llr[v] < 0 else 0) ^ state[v]["flipped"] for v in range(n)]
        status = {
            "iterations": iterations,
            "converged": int(converged),
            "repair_ran": repair_ran,
            "repair_failed": repair_failed,
            "misframed": 0,
            "sched_error": int(self.collision),
            "peeled": peeled,
            "selected": selected,
            "rows": rows,
            "iter_cycles": self.t_iter if iterations else 0,
            "peel_cycles": self.trace["peel_cycles"],
        }
        self.trace["llr"] = llr
        self.trace["state"] = state
        return corrections, status


def solve_gf2(equations, unknowns):
    """equations: (mask, rhs) pairs. Free unknowns are 0. Returns (solution mask or None if
    inconsistent, rank)."""
    rows = [[mask, rhs] for mask, rhs in equations]
    pivots = []
    rank = 0
    for col in range(unknowns):
        bit = 1 << col
        pivot = next((r for r in range(rank, len(rows)) if rows[r][0] & bit), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for r in range(len(rows)):
            if r != rank and rows[r][0] & bit:
                rows[r][0] ^= rows[rank][0]
                rows[r][1] ^= rows[rank][1]
        pivots.append(col)
        rank += 1
    if any(mask == 0 and rhs for mask, rhs in rows[rank:]):
        return None, rank
    solution = 0
    for r, col in enumerate(pivots):
        if rows[r][1]:
            solution |= 1 << col
    return solution, rank


# framing and output

def window_beats(m, n, syndrome, erased, junk=None):
    """Input beats of one window, bit i of beat b = check or variable 128b+i."""
    beats = []
    for total, bits in ((m, syndrome), (n, erased)):
        for b in range(ceil_div(total, SYN_BITS)):
            word = 0
            for i in range(SYN_BITS):
                index = b * SYN_BITS + i
                if index < total:
                    word |= (bits[index] & 1) << i
                elif junk is not None and junk.random() < 0.5:
                    word |= 1 << i
            beats.append([word, 0])
    beats[-1][1] = 1
    return beats


def unpack_beats(beats, total, first):
    bits = []
    for index in range(total):
        beat = beats[first + index // SYN_BITS][0]
        bits.append((beat >> (index % SYN_BITS)) & 1)
    return bits


def output_beats(n, corrections):
    beats = []
    count = ceil_div(n, COR_BITS)
    for b in range(count):
        word = 0
        for i in range(COR_BITS):
            v = b * COR_BITS + i
            if v < n:
                word |= corrections[v] << i
        beats.append((word, 1 if b == count - 1 else 0))
    return beats


class Block:
    """Stream-level model: frames beats into windows, decodes them, keeps the status counters."""

    def __init__(self, image):
        self.image = image
        self.decoder = Decoder(image)
        self.window_count = 0
        self.misframed_count = 0
        self.windows = []

    def run(self, beats):
        m, n = self.image.m, self.image.n
        expected = ceil_div(m, SYN_BITS) + ceil_div(n, SYN_BITS)
        outputs = []
        statuses = []
        i = 0
        while i < len(beats):
            window = []
            misframed = False
            while True:
                if i >= len(beats):
                    raise ValueError("beat stream ends inside a window")
                data, last = beats[i]
                i += 1
                window.append((data, last))
                if len(window) == expected:
                    if not last:
                        misframed = True
                        while True:
                            if i >= len(beats):
                                raise ValueError("beat stream ends before syn_last")
                            data, last = beats[i]
                            i += 1
                            if last:
                                break
                    break
                if last:
                    misframed = True
                    break

            self.window_count += 1
            if misframed:
                self.misframed_count = min(self.misframed_count + 1, 0xFFF)
                corrections = [0] * n
                status = {"iterations": 0, "converged": 0, "repair_ran": 0, "repair_failed": 0,
                          "misframed": 1, "sched_error": 0, "peeled": 0, "selected": 0, "rows": 0,
                          "iter_cycles": 0, "peel_cycles": 0}
                trace = {}
            else:
                syn = unpack_beats(window, m, 0)
                erased = unpack_beats(window, n, ceil_div(m, SYN_BITS))
                corrections, status = self.decoder.decode(syn, erased)
                trace = self.decoder.trace
            status["window_count"] = self.window_count
            status["misframed_count"] = self.misframed_count
            outputs.extend(output_beats(n, corrections))
            statuses.append(pack_status(status))
            self.windows.append({"status": status, "corrections": corrections, "trace": trace})
        return outputs, statuses
