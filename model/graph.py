"""Decoding graphs: the full-size workload graph, the R1, R9, mixed and crowded graphs, small random graphs and
gadgets."""

import random

from bpd_model import BANKS, LANES, MAX_CHECK_DEGREE, MAX_VAR_DEGREE

CROWDED = 42


class GraphError(Exception):
    pass


class Graph:
    """checks[c] lists the variables of check c; n is the variable count."""

    def __init__(self, n, checks, name="graph"):
        self.n = n
        self.checks = [list(vars_) for vars_ in checks]
        self.name = name

    @property
    def m(self):
        return len(self.checks)

    @property
    def edge_count(self):
        return sum(len(vars_) for vars_ in self.checks)

    def var_checks(self):
        lists = [[] for _ in range(self.n)]
        for c, vars_ in enumerate(self.checks):
            for v in vars_:
                lists[v].append(c)
        return [sorted(checks) for checks in lists]

    def bank_load(self):
        load = [0] * BANKS
        for vars_ in self.checks:
            for v in vars_:
                load[v & 7] += 1
        return load

    def check_limits(self):
        for c, vars_ in enumerate(self.checks):
            if len(vars_) > MAX_CHECK_DEGREE:
                raise GraphError("check %d has degree %d" % (c, len(vars_)))
            if len(set(vars_)) != len(vars_):
                raise GraphError("check %d names a variable twice" % c)
            for v in vars_:
                if not 0 <= v < self.n:
                    raise GraphError("check %d names variable %d outside 0..%d" % (c, v, self.n - 1))
        for v, checks in enumerate(self.var_checks()):
            if len(checks) > MAX_VAR_DEGREE:
                raise GraphError("variable %d has degree %d" % (v, len(checks)))

    def syndrome(self, errors):
        syn = []
        for vars_ in self.checks:
            bit = 0
            for v in vars_:
                bit ^= errors[v]
            syn.append(bit)
        return syn


def degree_mix(total, count, spread, rng):
    """Degrees 1..4 for count variables that add up to total, widened by spread swaps."""
    if not count <= total <= MAX_VAR_DEGREE * count:
        raise GraphError("cannot spread %d edges over %d variables" % (total, count))
    base, extra = divmod(total, count)
    degrees = [base + 1] * extra + [base] * (count - extra)
    for _ in range(int(spread * count)):
        a, b = rng.randrange(count), rng.randrange(count)
        if a != b and degrees[a] > 1 and degrees[b] < MAX_VAR_DEGREE:
            degrees[a] -= 1
            degrees[b] += 1
    return degrees


def layered_graph(slot_banks, vars_per_bank, spread, seed, min_gap=3, max_gap=20, name="layered", preset=None):
    """Graph in compiled numbering (check c = 8*layer + lane) from the bank of every edge slot.

    slot_banks[layer][lane] lists the bank of each edge of that check. The edges of every bank are
    grouped into variables whose checks lie at least min_gap layers apart, and the variables of bank b
    are numbered 8k + b in order of their first layer.
    """
    rng = random.Random(seed)
    layers = len(slot_banks)
    free = [[[] for _ in range(layers)] for _ in range(BANKS)]
    for layer in range(layers):
        for lane in range(LANES):
            for position, bank in enumerate(slot_banks[layer][lane]):
                free[bank][layer].append((lane, position))

    checks = [[None] * len(slot_banks[layer][lane]) for layer in range(layers) for lane in range(LANES)]
    for bank in range(BANKS):
        total = sum(len(slots) for slots in free[bank])
        groups = preset(bank, free[bank]) if preset else None
        attempts = 0
        while groups is None:
            attempts += 1
            if attempts > 200:
                raise GraphError("bank %d: no grouping meets the layer gap" % bank)
            pools = [list(slots) for slots in free[bank]]
            for pool in pools:
                rng.shuffle(pool)
            degrees = sorted(degree_mix(total, vars_per_bank, spread, rng), reverse=True)
            groups = _group_slots(pools, degrees, min_gap, max_gap, rng)

        groups.sort(key=lambda group: (min(layer for layer, _ in group), rng.random()))
        for k, group in enumerate(groups):
            v = BANKS * k + bank
            for layer, (lane, position) in group:
                checks[LANES * layer + lane][position] = v

    for vars_ in checks:
        rng.shuffle(vars_)
    return Graph(BANKS * vars_per_bank, checks, name)


def _group_slots(pools, degrees, min_gap, max_gap, rng, slack=1):
    """Fullest layers first, so that the last variables still find layers far enough apart."""
    layers = len(pools)
    groups = []
    for degree in degrees:
        chosen = None
        for _ in range(40):
            picked = []
            for _ in range(degree):
                candidates = [layer for layer in range(layers) if pools[layer]
                              and all(abs(layer - other) >= min_gap for other in picked)
                              and all(abs(layer - other) <= max_gap for other in picked)]
                if not candidates:
                    break
                fullest = max(len(pools[layer]) for layer in candidates)
                picked.append(rng.choice([layer for layer in candidates if len(pools[layer]) >= fullest - slack]))
            if len(picked) == degree:
                chosen = picked
                break
        if chosen is None:
            return None
        groups.append([(layer, pools[layer].pop()) for layer in chosen])
    return groups


def workload_slot_banks(seed):
    """64 layers of eight checks, degrees 7, 8 and 9, 4,096 edges, eight edges per bank in every layer.

    A degree-9 lane at lane a is paired with a degree-7 lane at a+1, and edge p of lane l sits in bank
    (l + p + layer) mod 8, so every slot names eight banks and every layer loads each bank eight times.
    """
    rng = random.Random(seed)
    slots = []
    for layer in range(64):
        degrees = [8] * LANES
        pairs = rng.choice([0, 1, 2])
        starts = rng.sample(range(0, LANES, 2), pairs)
        offset = rng.randrange(2)
        for start in starts:
            a = (start + offset) % LANES
            degrees[a] = 9
            degrees[(a + 1) % LANES] = 7
        slots.append([[(lane + p + layer) % BANKS for p in range(degrees[lane])] for lane in range(LANES)])
    return slots


def r1_slot_banks():
    """504 checks of degree 8, four of degree 12 and four of degree 4: lanes 0..3 carry 516 edges.

    Layers 20 and 41 trade one edge between banks 0 and 3, so layer 20 holds nine bank-0 variables and
    needs an idle entry, while the total bank load stays at 512.
    """
    slots = []
    for layer in range(64):
        if layer == 33:
            degrees = [12] * 4 + [4] * 4
        else:
            degrees = [8] * LANES
        slots.append([[(lane + p + layer) % BANKS for p in range(degrees[lane])] for lane in range(LANES)])
    _move_edge(slots[20], 3, 0)
    _move_edge(slots[41], 0, 3)
    return slots


def _move_edge(layer_slots, source, target):
    for lane in range(LANES):
        for p, bank in enumerate(layer_slots[lane]):
            if bank == source:
                layer_slots[lane][p] = target
                return


def r9_slot_banks():
    """512 checks of degree 8, each with two variables in bank 0 (1,024 edges on bank 0)."""
    slots = []
    for layer in range(64):
        row = []
        for lane in range(LANES):
            skip = 1 + (lane + layer) % 7
            row.append([0, 0] + [b for b in range(1, BANKS) if b != skip])
        slots.append(row)
    return slots


def mixed_slot_banks():
    """64 layers, each with one degree-12 check and seven of degrees 7, 7, 7, 7, 8, 8, 8 (4,096 edges).

    The degree-12 check moves one lane on per layer, and edge p of lane l sits in bank
    (l + p + layer) mod 8, so every bank carries 512 edges over the 64 layers.
    """
    slots = []
    for layer in range(64):
        degrees = [12, 7, 7, 7, 7, 8, 8, 8]
        shift = layer % LANES
        degrees = degrees[LANES - shift:] + degrees[:LANES - shift]
        slots.append([[(lane + p + layer) % BANKS for p in range(degrees[lane])] for lane in range(LANES)])
    return slots


def workload_graph(seed=11):
    return layered_graph(workload_slot_banks(seed), 256, 0.35, seed, name="workload")


def r1_graph(seed=21):
    return layered_graph(r1_slot_banks(), 256, 0.35, seed, name="r1")


def mixed_graph(seed=51):
    """In its own numbering every layer holds a degree-12 check, so no layer is shorter than 12 slots."""
    return layered_graph(mixed_slot_banks(), 256, 0.0, seed, name="mixed")


def r9_graph(seed=31):
    return layered_graph(r9_slot_banks(), 256, 0.2, seed, name="r9", preset=_r9_bank0)


def _r9_bank0(bank, free):
    """Bank 0 is full: 256 variables of degree 4 on layers a, a+4, a+8, a+12 of each block of 16."""
    if bank != 0:
        return None
    groups = []
    for block in range(0, 64, 16):
        for a in range(4):
            for i in range(16):
                groups.append([(block + a + 4 * k, free[block + a + 4 * k][i]) for k in range(4)])
    return groups


def crowded_slot_banks(seed):
    """42 checks of degree 12 with every edge in bank 0, one in each of layers 0..41, and 470 checks of
    degrees 7 and 8 on the other banks (4,096 edges, 512 on every bank).

    The 8 bank-0 edges that the crowded checks leave over go to filler checks of layers 43 to 63, and the
    other filler edges take banks 1 to 7 in turn.
    """
    rng = random.Random(seed)
    fillers = CROWDED * (LANES - 1) + (64 - CROWDED) * LANES
    eights = 4096 - MAX_CHECK_DEGREE * CROWDED - 7 * fillers
    degrees = [8] * eights + [7] * (fillers - eights)
    rng.shuffle(degrees)
    spare = {(43, 1), (45, 0), (48, 1), (52, 0), (56, 0), (58, 1), (61, 0), (63, 1)}
    turn = 0
    slots = []
    for layer in range(64):
        row = []
        for lane in range(LANES):
            if layer < CROWDED and lane == layer % LANES:
                row.append([0] * MAX_CHECK_DEGREE)
                continue
            banks = []
            for p in range(degrees.pop()):
                if p == 0 and (layer, lane) in spare:
                    banks.append(0)
                else:
                    banks.append(1 + turn % 7)
                    turn += 1
            row.append(banks)
        slots.append(row)
    return slots


def _crowded_bank0(bank, free):
    """Crowded checks j, j+14 and j+28 share six bank-0 variables pairwise, and the filler's eight bank-0
    edges form four variables of degree 2."""
    if bank != 0:
        return None
    pools = [list(slots) for slots in free]
    groups = []
    for j in range(CROWDED // 3):
        a, b, c = j, j + CROWDED // 3, j + 2 * CROWDED // 3
        for x, y in ((a, b), (b, c), (c, a)):
            for _ in range(6):
                groups.append([(x, pools[x].pop()), (y, pools[y].pop())])
    spare = [(layer, pools[layer].pop()) for layer in range(CROWDED, 64) if pools[layer]]
    for i in range(0, len(spare), 2):
        groups.append(spare[i:i + 2])
    return groups


def crowded_graph(seed=61):
    """Every bank carries 512 edges, but bank 0 serves one read a slot, so a layer with two crowded checks
    lasts 24 slots, and one with a single crowded check at least 12."""
    return layered_graph(crowded_slot_banks(seed), 256, 0.35, seed, name="crowded", preset=_crowded_bank0)


def random_graph(m, n, degrees, seed, span=12, max_check_degree=8, name="random"):
    """Random graph with local structure: variable v joins checks near position v*m/n.

    degrees is a list of (degree, weight) pairs. Every check gets at least one edge.
    """
    rng = random.Random(seed)
    for _ in range(100):
        checks = [[] for _ in range(m)]
        ok = True
        values = [d for d, _ in degrees]
        weights = [w for _, w in degrees]
        for v in range(n):
            degree = rng.choices(values, weights)[0]
            center = int((v + 0.5) * m / n)
            window = [c for c in range(max(0, center - span), min(m, center + span + 1))
                      if len(checks[c]) < max_check_degree]
            if len(window) < degree:
                ok = False
                break
            for c in rng.sample(window, degree):
                checks[c].append(v)
        if ok and all(checks):
            return Graph(n, checks, name)
    raise GraphError("no random graph with these parameters")


def union(graphs, name="union"):
    """Disjoint union; returns the graph and, per part, its first check and first variable."""
    checks = []
    offsets = []
    n = 0
    for graph in graphs:
        offsets.append((len(checks), n))
        checks.extend([v + n for v in vars_] for vars_ in graph.checks)
        n += graph.n
    return Graph(n, checks, name), offsets


def grid_graph(rows, cols, hooks, seed, name="grid"):
    """Surface-code-like graph: checks on a grid, variables on grid edges, degree-one variables on the
    left and right borders, and a few degree-three hook variables."""
    rng = random.Random(seed)
    check = lambda x, y: y * cols + x
    groups = []
    for y in range(rows):
        for x in range(cols):
            if x + 1 < cols:
                groups.append([check(x, y), check(x + 1, y)])
            if y + 1 < rows:
                groups.append([check(x, y), check(x, y + 1)])
        groups.append([check(0, y)])
        groups.append([check(cols - 1, y)])
    corners = [(x, y) for y in range(rows - 1) for x in range(cols - 1)]
    for x, y in rng.sample(corners, hooks):
        groups.append([check(x, y), check(x + 1, y), check(x + 1, y + 1)])
    rng.shuffle(groups)
    checks = [[] for _ in range(rows * cols)]
    for v, members in enumerate(groups):
        for c in members:
            checks[c].append(v)
    return Graph(len(groups), checks, name)


# repair gadgets, each a small graph with its window inputs in local numbering

def stale_flag_gadget():
    """Check D = {x0, x5} and C = {x2, x3} run first, A = {x0, x1, x4} next and B = {x0, x2} last.

    With one iteration, A is satisfied when read, then B flips x0, which breaks A and satisfies B.
    Errors x0 and x1, erasures x1 and x4. Pins give each check's layer order.
    """
    graph = Graph(6, [[0, 5], [2, 3], [0, 1, 4], [0, 2]], "stale_flag")
    return graph, {"errors": [0, 1], "erased": [1, 4], "layers": [0, 0, 2, 4], "names": "DCAB"}


def loop_gadget(size=6):
    """Checks c0..c5 in a loop, erased e_i joins c_i and c_i+1. Errors e0, e1, e2 give syndromes at
    c0 and c3, nothing peels and every message stays 0."""
    checks = [[(i - 1) % size, i] for i in range(size)]
    return Graph(size, checks, "loop"), {"errors": [0, 1, 2], "erased": list(range(size))}


def conflict_gadget():
    """P = {y0, y1, z}, Q = {y0, y1}, y0 and y1 erased, z clear with an error: the repair rows
    y0 + y1 = 1 and y0 + y1 = 0 have no solution."""
    return Graph(3, [[0, 1, 2], [0, 1]], "conflict"), {"errors": [2], "erased": [0, 1]}


def pair_gadget():
    """R = {w0, w1, u}, both w erased and one of them wrong: one row, two unknowns."""
    return Graph(3, [[0, 1, 2]], "pair"), {"errors": [1], "erased": [0, 1]}


def ring_gadget(size=40):
    """A ring of degree-two checks with every variable erased. Errors on e5..e29 leave two
    unsatisfied checks and more than 32 candidates along the ring."""
    checks = [[(i - 1) % size, i] for i in range(size)]
    return Graph(size, checks, "ring"), {"errors": list(range(5, 30)), "erased": list(range(size))}


def chain_gadget(length=6):
    """Checks k_i = {g_i, g_i+1}, the top check holds g5 alone, and k0 also holds a clear variable.
    Every g is erased, so peeling starts at the top check and walks down the chain to k0."""
    checks = [[i, i + 1] for i in range(length - 1)] + [[length - 1]]
    checks[0].append(length)
    return Graph(length + 1, checks, "chain"), {"errors": [1, 2, 4], "erased": list(range(length))}


def repeat_gadget():
    """Check A = {x, y}, with x's check list loaded as A, A. Erasing x alone gives A two counter updates
    back to back in the build, so A counts 2 and nothing peels. An update lost to a stale read would
    leave A at 1 and peel x."""
    return Graph(2, [[0, 1]], "repeat"), {"errors": [0], "erased": [0], "repeat": 0}


def doubled_gadget():
    """Check A = {x, y} and check B = {y, z}, with x's check list loaded as A, A. All three erased, an error
    on y and z: nothing peels, A alone is unsatisfied, and repair selects x and y in the first pass and z
    in the second. x's two entries of A cancel in A's equation, so x is free, and the answer flips y and
    z. A coefficient set once per entry instead of toggled would make x the pivot of A and flip x alone."""
    return Graph(3, [[0, 1], [1, 2]], "doubled"), {"errors": [1, 2], "erased": [0, 1, 2], "repeat": 0}


def starve_gadget(chain=32):
    """Unsatisfied checks A = {x0, b} and B = {b, y}, a chain k_i = {x_i, x_i+1} through satisfied checks
    and a closing check {x31, z}. Every variable is erased and every check has two erased neighbours, so
    nothing peels and every LLR stays 0. The chain comes ahead of b in scan order: a selection whose marks
    count within the pass fills all 32 places along the chain and never reaches b. The answer flips b."""
    bridge = chain
    checks = [[0, bridge], [bridge, chain + 1]]
    checks += [[i, i + 1] for i in range(chain - 1)]
    checks.append([chain - 1, chain + 2])
    return Graph(chain + 3, checks, "starve"), {"errors": [bridge], "erased": list(range(chain + 3)),
                                                "bridge": bridge}
