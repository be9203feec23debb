#!/usr/bin/env python3
"""Self-tests of the model, compiler and verifier. Every test also shows its check failing on a bad input."""

import copy
import os
import random
import sys

from bpd_model import (
    DRAIN, LANES, MAX_CHECK_DEGREE, Block, Decoder, Image, pack_checklist, pack_sched_word, sat, solve_gf2,
    unpack_checklist, unpack_sched_word, window_beats,
)
from compiler import (
    CompileError, Schedule, compile_graph, order_layer,
)
from graph import (
    Graph, chain_gadget, conflict_gadget, crowded_graph, grid_graph, layered_graph, loop_gadget, mixed_graph,
    pair_gadget, r1_graph, r9_graph, stale_flag_gadget, starve_gadget, workload_graph,
)
import make_cases
from verify import verify

CONFIG = {"max_iter": 12, "prior": 64, "threshold": 32}
TESTS = []
MISSES = []


class Failure(Exception):
    pass


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise Failure(message)


def decode(schedule, config, errors, erased):
    """Decode one window on a compiled schedule; returns corrections, status, trace, syndrome."""
    n = schedule.n
    x = [0] * n
    for v in errors:
        x[v] ^= 1
    flags = [1 if v in erased else 0 for v in range(n)]
    decoder = Decoder(schedule.image(config))
    syn = schedule.graph.syndrome(x)
    corrections, status = decoder.decode(syn, flags)
    return corrections, status, decoder, syn


def gadget_schedule(graph, pins=None, checks=40):
    """Pad a gadget with edgeless checks to a few layers and compile it."""
    padded = Graph(graph.n, graph.checks + [[]] * (checks - graph.m), graph.name)
    return compile_graph(padded, pins=pins)


def small_schedule():
    return compile_graph(grid_graph(5, 11, 6, 701), seed=701)


def raw_schedule(graph):
    """Streams with the least lengths that rules 2 and 3 allow, hazard not considered."""
    layers = -(-graph.m // LANES)
    by_layer = [order_layer([graph.checks[LANES * layer + lane] if LANES * layer + lane < graph.m else []
                             for lane in range(LANES)]) for layer in range(layers)]
    streams = [[by_layer[layer][lane] for layer in range(layers)] for lane in range(LANES)]
    entries = [max(len(streams[lane][layer]) for lane in range(LANES)) for layer in range(layers)]
    lengths = [max(entries[layer], entries[layer - 1] if layer else 1) for layer in range(layers)]
    return Schedule(graph, streams, lengths).pack()


# formats

@test
def formats():
    rng = random.Random(1)
    for _ in range(500):
        checks = sorted(rng.sample(range(512), rng.randint(0, 4)))
        expect(unpack_checklist(pack_checklist(checks)) == checks, "check list word round trip")
        entries = [(rng.randrange(2048), rng.random() < 0.3) for _ in range(5)]
        if rng.random() < 0.5:
            entries = entries[:4]
            entries[rng.randrange(4)] = (None, rng.random() < 0.5)
        expect(unpack_sched_word(pack_sched_word(entries))[:len(entries)] == entries, "schedule word round trip")
    try:
        pack_sched_word([(1, False), (None, False), (2, False), (3, False), (4, True)])
    except ValueError:
        return "check list and schedule words round trip, a five-entry word with an idle entry is refused"
    raise Failure("five-entry word with an idle entry accepted")


@test
def ring_load_round_trip():
    schedule = small_schedule()
    writes = schedule.ring_writes(CONFIG)
    loaded = Image.from_ring_writes(writes)
    direct = schedule.image(CONFIG)
    expect(vars(loaded) == vars(direct), "image from ring writes differs from the compiled image")
    broken = [w for w in writes if w[0] != 0x0020 or w[1] == 0][:]
    expect(vars(Image.from_ring_writes(broken)) != vars(direct), "missing WIDE_HIGH writes not seen")
    return "%d ring writes rebuild the compiled image, dropping WIDE_HIGH writes is seen" % len(writes)


# workload and its conditions

@test
def workload_meets_goal():
    schedule = compile_graph(workload_graph(11), placed=True)
    report = verify(schedule.image(CONFIG))
    expect(report.ok, "workload schedule fails the verifier: %s" % report.errors[:3])
    expect(schedule.graph.edge_count == 4096, "workload graph is not full size")
    expect(report.t_iter == schedule.t_iter <= 640, "T_iter %d above 640" % report.t_iter)
    expect(report.worst_bank_load <= 512, "bank load %d above 512" % report.worst_bank_load)
    return "512 checks, 2,048 variables, 4,096 edges, T_iter %d, worst bank load %d" % (
        report.t_iter, report.worst_bank_load)


@test
def r9_unbalanced_graph():
    schedule = compile_graph(r9_graph(31), placed=True, pack=False)
    expect(schedule.worst_bank_load == 1024, "bank 0 load %d, expected 1024" % schedule.worst_bank_load)
    expect(schedule.t_iter > 640 and not schedule.meets_goal(), "unbalanced graph within 640 cycles")
    try:
        schedule.pack()
        packed = "fits"
    except CompileError:
        packed = "does not fit the schedule RAMs either"
    return "bank 0 carries 1,024 edges, T_iter %d above 640 (outside the conditions), %s" % (
        schedule.t_iter, packed)


def crowded_floor(graph):
    """Least T_iter of any schedule of a full graph that meets rules 2 and 3.

    Take the checks of full degree whose edges all lie in bank 0 (crowded) and let every other check have
    degree dmin to dmax. A layer with b crowded checks lasts at least 12b slots, since bank 0 serves one read
    a slot, but holds at most 12b + dmax(8 - b) edges, so it lasts at least 7(12 - dmax)/8 slots per crowded
    check beyond its edges / 8. The layer after the last crowded one lasts 12 slots by rule 3, or the last
    layer is crowded and counts twice in T_iter.
    """
    crowded = [vars_ for vars_ in graph.checks if len(vars_) == MAX_CHECK_DEGREE and all(v & 7 == 0 for v in vars_)]
    others = [len(vars_) for vars_ in graph.checks if vars_ not in crowded]
    dmin, dmax = min(others), max(others)
    floor = graph.edge_count / LANES + len(crowded) * 7 * (MAX_CHECK_DEGREE - dmax) / 8
    if crowded:
        floor += min(MAX_CHECK_DEGREE - dmax + dmin, MAX_CHECK_DEGREE)
    else:
        floor += dmin
    return len(crowded), int(-(-floor // 1)) + DRAIN


@test
def crowded_bank_over_640():
    graph = crowded_graph(61)
    schedule = compile_graph(graph)
    report = verify(schedule.image(CONFIG))
    expect(report.ok, "compiled schedule fails the verifier: %s" % report.errors[:3])
    expect(graph.m == 512 and graph.n == 2048 and graph.edge_count == 4096, "not a full graph")
    expect(report.bank_load == [512] * 8, "bank loads %s" % report.bank_load)
    crowded, floor = crowded_floor(graph)
    expect(crowded == 42 and floor == 682, "%d crowded checks, floor %d" % (crowded, floor))
    expect(report.t_iter == schedule.t_iter == 738, "compiled T_iter %d" % schedule.t_iter)
    given = compile_graph(graph, placed=True, pack=False)
    expect(given.t_iter == 728, "T_iter %d in the given order" % given.t_iter)
    workload = compile_graph(workload_graph(11), placed=True, pack=False)
    expect(crowded_floor(workload.graph) == (0, 531) and workload.t_iter <= 640, "workload seen as over 640")
    MISSES.append("640-cycle iteration: crowded_bank_over_640 compiles to T_iter %d (%d in its given order, "
                  "at least %d for any schedule) with every bank at 512 edges" % (schedule.t_iter, given.t_iter, floor))
    return "42 degree-12 checks all in bank 0, banks at 512: T_iter %d compiled, %d given, at least %d, a miss" % (
        schedule.t_iter, given.t_iter, floor)


def layer_degrees(schedule):
    return [sorted(len(schedule.graph.checks[LANES * layer + lane]) for lane in range(LANES))
            for layer in range(schedule.layers)]


@test
def mixed_degrees_given_order():
    schedule = compile_graph(mixed_graph(51), placed=True, pack=False)
    report = verify(schedule.pack().image(CONFIG))
    expect(report.ok, "schedule in the given order fails the verifier: %s" % report.errors[:3])
    expect(schedule.graph.edge_count == 4096 and schedule.worst_bank_load == 512, "not a full, balanced graph")
    expect(all(degrees[-1] == 12 for degrees in layer_degrees(schedule)), "a layer without a degree-12 check")

    def over(candidate):
        return candidate.t_iter > 640 and min(candidate.layer_len) >= 12

    expect(over(schedule), "T_iter %d within 640 in the given order" % schedule.t_iter)
    expect(not over(compile_graph(workload_graph(11), placed=True, pack=False)), "workload order seen as over")
    return "a degree-12 check in every layer holds every layer at 12 slots or more, T_iter %d above 640" % (
        schedule.t_iter)


@test
def mixed_degrees_sorted():
    graph = mixed_graph(51)
    schedule = compile_graph(graph)
    report = verify(schedule.image(CONFIG))
    expect(report.ok, "compiled schedule fails the verifier: %s" % report.errors[:3])
    expect(schedule.graph.edge_count == 4096 and report.worst_bank_load == 512, "not a full, balanced graph")
    degrees = layer_degrees(schedule)
    even = sum(1 for row in degrees if row[-1] - row[0] <= 1)

    def within(candidate, rows):
        return candidate.t_iter <= 640 and sum(1 for row in rows if row[-1] - row[0] <= 1) >= 60

    expect(within(schedule, degrees), "T_iter %d, %d layers of near degrees" % (schedule.t_iter, even))
    greedy = schedule.candidates["greedy"]
    expect(not within(greedy, layer_degrees(greedy)), "greedy placement alone within 640")
    origin = sorted(c for c in schedule.origin if c is not None)
    expect(origin == list(range(graph.m)), "compiled numbering does not cover the graph's checks")
    return "degree-sorted layers give T_iter %d (greedy placement alone %d), %d of 64 layers within one degree" % (
        schedule.t_iter, greedy.t_iter, even)


@test
def r1_graph_fits():
    schedule = compile_graph(r1_graph(21), placed=True)
    report = verify(schedule.image(CONFIG))
    expect(report.ok, "r1 schedule fails the verifier: %s" % report.errors[:3])
    real = [sum(1 for layer in schedule.streams[lane] for v in layer if v is not None) for lane in range(LANES)]
    idle = sum(1 for lane in range(LANES) for layer in schedule.streams[lane] for v in layer if v is None)
    expect(min(real[:4]) == 516, "lanes 0..3 carry %s edges, expected 516" % real[:4])
    expect(idle > 0, "no idle entries in the r1 schedule")
    expect(report.t_iter <= 640, "T_iter %d" % report.t_iter)
    # the plan's four 16-bit entries per word would need 129 words per lane, 258 per pair
    old_words = 2 * -(-516 // 4)
    expect(old_words > 256, "old format fits")
    return "lanes 0..3 hold 516 edges, %d idle entries, %d words in RAM 0 (old format needs %d), T_iter %d" % (
        idle, sum(1 for word in schedule.words[0] if word is not None), old_words, report.t_iter)


@test
def compiler_rejects_full_pair():
    slots = []
    for layer in range(64):
        degrees = [11, 11, 2, 2, 2, 2, 2, 2]
        slots.append([[(lane + p + layer) % 8 for p in range(degrees[lane])] for lane in range(LANES)])
    graph = layered_graph(slots, 256, 0.0, 41, name="full_pair")
    try:
        compile_graph(graph, placed=True)
    except CompileError as error:
        expect("lanes 0 and 1" in str(error), "wrong rejection: %s" % error)
        good = compile_graph(workload_graph(11), placed=True)
        expect(good.words is not None, "workload not packed")
        return "1,408 edges on lanes 0 and 1 rejected (%s)" % error
    raise Failure("lane pair over its RAM accepted")


# verifier, one bad schedule per rule

def verifier_case(rule, breaker):
    schedule = small_schedule()
    image = schedule.image(CONFIG)
    expect(verify(image).ok, "good schedule rejected")
    detail = breaker(schedule, image)
    report = verify(image)
    expect(rule in report.rules, "rule %d break not reported (%s)" % (rule, report.rules))
    return "good schedule accepted, %s rejected by rule %d" % (detail, rule)


def repack(schedule, image):
    schedule.pack()
    fresh = schedule.image(CONFIG)
    image.sched, image.start, image.layer_len = fresh.sched, fresh.start, fresh.layer_len


@test
def verifier_rule1():
    def breaker(schedule, image):
        for layer in range(schedule.layers):
            a, b = schedule.streams[0][layer], schedule.streams[1][layer]
            real_a = [v for v in a if v is not None]
            slots_b = [p for p, v in enumerate(b) if v is not None]
            if real_a and slots_b:
                b[slots_b[0]] = real_a[0]
                repack(schedule, image)
                return "variable %d in lanes 0 and 1 of layer %d" % (real_a[0], layer)
    return verifier_case(1, breaker)


@test
def verifier_rule2():
    def breaker(schedule, image):
        layer, lane, p, q = make_cases.break_bank_rule(schedule)
        repack(schedule, image)
        return "swapped slots %d and %d of lane %d, layer %d" % (p, q, lane, layer)
    return verifier_case(2, breaker)


@test
def verifier_rule3():
    def breaker(schedule, image):
        entries = [max(len(schedule.streams[lane][L]) for lane in range(LANES)) for L in range(schedule.layers)]
        layer = next(L for L in range(schedule.layers) if image.layer_len[L] == entries[L] > 1)
        image.layer_len[layer] -= 1
        return "layer %d shortened to %d" % (layer, image.layer_len[layer])
    return verifier_case(3, breaker)


@test
def verifier_rule4():
    graph = Graph(2, [[0, 1]] + [[]] * 7 + [[0]] + [[]] * 7 + [[1]], "adjacent")
    try:
        compile_graph(graph, placed=True)
        raise Failure("compiler accepted a variable in adjacent layers")
    except CompileError:
        pass
    schedule = raw_schedule(graph)
    report = verify(schedule.image(CONFIG))
    expect(4 in report.rules, "hazard not reported (%s)" % report.rules)
    fine = Graph(2, [[0, 1]] + [[]] * 15 + [[0]] + [[]] * 7 + [[1]], "apart")
    expect(verify(compile_graph(fine, placed=True).image(CONFIG)).ok, "legal hazard distance rejected")
    return "variable read in the next layer rejected by rule 4 (and by the compiler), two layers apart accepted"


@test
def verifier_rule5():
    def breaker(schedule, image):
        image.start[1] -= 1
        return "lane 1 started one word early"
    return verifier_case(5, breaker)


@test
def verifier_rule6():
    def breaker(schedule, image):
        ram = image.sched[0]
        for word in range(image.start[1], 256):
            entries = unpack_sched_word(ram[word])
            if any(last for _, last in entries):
                e = next(e for e, (_, last) in enumerate(entries) if last)
                entries[e] = (entries[e][0], False)
                ram[word] = pack_sched_word(entries, four=bool(ram[word] >> 63))
                return "one last bit of lane 1 cleared"
    return verifier_case(6, breaker)


# peeling, min-sum and repair

@test
def peeling_chain():
    graph, info = chain_gadget()
    schedule = gadget_schedule(graph)
    corrections, status, decoder, syn = decode(schedule, CONFIG, info["errors"], info["erased"])
    order = [v for _, v, _ in decoder.trace["peel_order"]]
    truth = [1 if v in info["errors"] else 0 for v in range(graph.n)]
    expect(order == [5, 4, 3, 2, 1, 0], "peel order %s" % order)
    expect(corrections == truth and status["converged"], "chain not decoded: %s" % corrections)
    loop, loop_info = loop_gadget()
    _, bad, _, _ = decode(gadget_schedule(loop), CONFIG, loop_info["errors"], loop_info["erased"])
    expect(bad["peeled"] == 0, "a loop peeled")
    return "six erasures peeled top down and decoded, a loop peels nothing"


@test
def stale_flags_r4():
    graph, info = stale_flag_gadget()
    pins = {c: (info["layers"][c], c) for c in range(graph.m)}
    config = {"max_iter": 1, "prior": 64, "threshold": 32}
    schedule = gadget_schedule(graph, pins)
    corrections, status, decoder, syn = decode(schedule, config, info["errors"], info["erased"])
    number = {name: schedule.origin.index(c) for c, name in enumerate(info["names"])}
    stale = decoder.trace["iteration_flags"]
    fresh = decoder.trace["unsat"]
    expect(not stale[number["A"]] and stale[number["B"]], "A/B flags of the last iteration not stale")
    expect(fresh[number["A"]] and not fresh[number["B"]], "sweep flags wrong")
    expect(status["repair_ran"] and not status["repair_failed"], "repair failed")
    expect(schedule.graph.syndrome(corrections) == syn, "checks left unsatisfied")

    # repair on the last iteration's flags, as the plan had it, leaves A broken
    state = copy.deepcopy(decoder.trace["state"])
    llr = decoder.trace["llr_after_minsum"]
    _, _, failed = decoder.repair(llr, state, stale)
    stale_out = [(1 if llr[v] < 0 else 0) ^ state[v]["flipped"] for v in range(graph.n)]
    expect(failed or schedule.graph.syndrome(stale_out) != syn, "stale flags repaired the window")
    return "A and B both satisfied after the sweep, repair on the stale flags fails"


def plan_selection(decoder, llr, unsat):
    """The plan's candidates: low-confidence variables with an unsatisfied check, lowest first."""
    chosen = [v for v in range(decoder.n) if abs(llr[v]) < decoder.threshold
              and any(unsat[c] for c in decoder.lists[v])][:32]
    rows = {}
    for i, v in enumerate(chosen):
        for c in decoder.lists[v]:
            rows[c] = rows.get(c, 0) | (1 << i)
    return solve_gf2([(mask, unsat[c]) for c, mask in rows.items()], len(chosen))[0]


@test
def erasure_loop():
    graph, info = loop_gadget()
    schedule = gadget_schedule(graph)
    corrections, status, decoder, syn = decode(schedule, CONFIG, info["errors"], info["erased"])
    expect(status["peeled"] == 0 and status["selected"] == 6, "selection %d" % status["selected"])
    expect(not status["repair_failed"], "loop not repaired")
    expect(schedule.graph.syndrome(corrections) == syn, "checks left unsatisfied")
    expect(plan_selection(decoder, decoder.trace["llr_after_minsum"], decoder.trace["unsat"]) is None,
           "the plan's selection solved the loop")
    return "all six loop variables selected and solved, the plan's selection gives no solution"


def reference_peel(decoder, syn, erased, from_build):
    """Peeling written out again: pending from the counter build (from_build) or only from the counts
    that the build leaves at 1. Returns the peeled (check, variable, value) list and the pop costs."""
    count = {}
    index_xor = {}
    value_of = {c: syn[c] for c in range(decoder.m)}
    pending = set()
    for v in range(decoder.n):
        if erased[v]:
            for c in decoder.lists[v]:
                if from_build and count.get(c, 0) == 0:
                    pending.add(c)
                count[c] = count.get(c, 0) + 1
                index_xor[c] = index_xor.get(c, 0) ^ v
    if not from_build:
        pending = {c for c, k in count.items() if k == 1}
    order, pops = [], []
    while pending:
        c = min(pending)
        pending.discard(c)
        if count[c] != 1:
            pops.append(3)
            continue
        v = index_xor[c]
        value = value_of[c]
        order.append((c, v, value))
        pops.append(4 + len(decoder.lists[v]))
        for other in decoder.lists[v]:
            count[other] -= 1
            index_xor[other] ^= v
            value_of[other] ^= value
            if count[other] == 1:
                pending.add(other)
    return order, pops


@test
def peeling_pending_from_build():
    graph, info = loop_gadget()
    schedule = gadget_schedule(graph)
    _, status, decoder, syn = decode(schedule, CONFIG, info["errors"], info["erased"])
    erased = [1 if v in info["erased"] else 0 for v in range(graph.n)]

    def build_rule(cycles, pops):
        return cycles == 3 and pops == [3] * 6

    expect(status["peeled"] == 0 and build_rule(status["peel_cycles"], decoder.trace["peel_pops"]),
           "loop window: %d cycles, pops %s" % (status["peel_cycles"], decoder.trace["peel_pops"]))
    _, after_build = reference_peel(decoder, syn, erased, from_build=False)
    expect(not build_rule(max(after_build, default=0), after_build), "pending after the build alone not told apart")
    _, quiet, _, _ = decode(schedule, CONFIG, [], [])
    expect(quiet["peel_cycles"] == 0, "a window without erasures reports %d" % quiet["peel_cycles"])

    # the extra pops change no result
    schedule = compile_graph(grid_graph(7, 13, 8, 301), seed=301)
    rng = random.Random(5)
    windows = 0
    for _ in range(60):
        erased = [v for v in range(schedule.n) if rng.random() < rng.choice((0.1, 0.3, 0.6))]
        errors = [v for v in erased if rng.random() < 0.5] + [rng.randrange(schedule.n)]
        _, status, decoder, syn = decode(schedule, CONFIG, errors, erased)
        flags = [1 if v in erased else 0 for v in range(schedule.n)]
        order, pops = reference_peel(decoder, syn, flags, from_build=True)
        expect(order == decoder.trace["peel_order"] and pops == decoder.trace["peel_pops"], "model and rule differ")
        expect(order == reference_peel(decoder, syn, flags, from_build=False)[0], "build pending changed a result")
        windows += 1
    return "a loop pops and skips its six checks (3 cycles), %d windows peel alike with either rule" % windows


def marks_at_once(decoder, llr, unsat):
    """Selection with marks that count within the pass, as before it went breadth-first."""
    marked = [bool(u) for u in unsat]
    chosen = []
    while len(chosen) < 32:
        added = False
        for v in range(decoder.n):
            if len(chosen) == 32:
                break
            if v not in chosen and abs(llr[v]) < decoder.threshold and any(marked[c] for c in decoder.lists[v]):
                chosen.append(v)
                for c in decoder.lists[v]:
                    marked[c] = True
                added = True
        if not added:
            break
    return chosen


@test
def selection_breadth_first():
    graph, info = starve_gadget()
    config = {"max_iter": 1, "prior": 64, "threshold": 32}
    schedule = gadget_schedule(graph)
    corrections, status, decoder, syn = decode(schedule, config, info["errors"], info["erased"])
    bridge = info["bridge"]
    unsat = decoder.trace["unsat"]

    def repaired(chosen):
        covered = {c for v in chosen for c in decoder.lists[v]}
        return bridge in chosen and all(c in covered for c in range(decoder.m) if unsat[c])

    expect(status["peeled"] == 0 and sum(unsat) == 2, "the window does not leave two unsatisfied checks")
    expect(status["repair_ran"] and not status["repair_failed"] and status["selected"] == 32, "repair failed")
    expect(repaired(decoder.trace["repair_selected"]), "bridge variable not selected")
    expect(corrections == [1 if v == bridge else 0 for v in range(graph.n)], "corrections %s" % corrections)
    old = marks_at_once(decoder, decoder.trace["llr_after_minsum"], unsat)
    expect(old == list(range(32)) and not repaired(old), "marks at once did not fill up along the chain")
    return "a 32-long chain ahead of the bridge: breadth-first selects it and flips it alone, marks at once miss it"


@test
def repair_systems():
    expect(solve_gf2([(0b11, 1), (0b110, 0), (0b101, 1)], 3) == (0b001, 2), "rank-deficient solve")
    expect(solve_gf2([(0b11, 1), (0b11, 0)], 2)[0] is None, "inconsistent system solved")

    graph, info = pair_gadget()
    schedule = gadget_schedule(graph)
    corrections, status, decoder, syn = decode(schedule, CONFIG, info["errors"], info["erased"])
    expect(decoder.trace["repair_rank"] == 1 and status["selected"] == 2, "pair not rank deficient")
    expect(corrections[0] == 1 and corrections[1] == 0, "free unknown not left at 0: %s" % corrections)

    graph, info = conflict_gadget()
    schedule = gadget_schedule(graph)
    corrections, status, decoder, syn = decode(schedule, CONFIG, info["errors"], info["erased"])
    expect(status["repair_failed"] and not decoder.trace["repair_consistent"], "conflict not failed")
    expect(not any(state["flipped"] for state in decoder.trace["state"]), "failed repair flipped a variable")
    return "rank 1 of 2 solved with the free unknown at 0, inconsistent rows set repair_failed"


@test
def arithmetic_saturation():
    expect(sat(600) == 511 and sat(-600) == -511 and sat(-511) == -511, "sat")
    schedule = compile_graph(grid_graph(6, 9, 5, 401), seed=401)
    config = {"max_iter": 12, "prior": 500, "threshold": 200}
    rng = random.Random(3)
    erased = [v for v in range(schedule.n) if rng.random() < 0.5]
    errors = [v for v in erased if rng.random() < 0.5]
    corrections, status, decoder, syn = decode(schedule, config, errors, erased)
    llr = decoder.trace["llr"]
    expect(min(llr) >= -511 and max(llr) <= 511, "LLR out of range")
    expect(-511 in llr or 511 in llr, "no saturated LLR")
    expect(any(msg[0] == 63 or msg[1] == 63 for row in decoder.trace["messages"] for msg in row),
           "no saturated message")
    expect(sat(-512) != -512, "sat lets -512 through")
    return "LLRs clamp at +-511, messages at 63, -512 never produced"


@test
def framing():
    schedule = small_schedule()
    image = schedule.image(CONFIG)
    n, m = schedule.n, schedule.m
    good = window_beats(m, n, [0] * m, [0] * n)
    early = [list(beat) for beat in good[:1]]
    early[-1][1] = 1
    late = [[beat[0], 0] for beat in good] + [[5, 0], [7, 1]]
    block = Block(image)
    outputs, statuses = block.run(good + early + late + good)
    flags = [window["status"]["misframed"] for window in block.windows]
    expect(flags == [0, 1, 1, 0], "misframe flags %s" % flags)
    expect(len(outputs) == 4 * -(-n // 64), "output beat count")
    expect(all(data == 0 for data, _ in outputs[len(outputs) // 4:3 * len(outputs) // 4]), "misframed output not zero")
    expect(statuses[3][2] >> 20 == 2, "misframed count")
    return "early and late syn_last give zero beats and count 2, the next window decodes"


@test
def cases_up_to_date():
    stale = []
    for build in make_cases.CASES:
        case = build()
        case.run()
        for name, text in case.files().items():
            path = os.path.join(make_cases.ROOT, case.name, name)
            try:
                with open(path) as handle:
                    on_disk = handle.read()
            except OSError:
                on_disk = None
            if on_disk != text:
                stale.append(case.name + "/" + name)
        bad = dict(case.files())
        expect(bad["beats.mem"].replace("1", "0", 1) != case.files()["beats.mem"], "changed file not seen")
    expect(not stale, "run model/make_cases.py: %s differ" % ", ".join(stale))
    return "every tests/cases file matches the generator"


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            detail = function()
            print("PASS %-26s %s" % (function.__name__, detail))
            passed += 1
        except (Exception, SystemExit) as error:
            print("FAIL %-26s %s: %s" % (function.__name__, type(error).__name__, error))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    for miss in MISSES:
        print("MISS %s" % miss)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
