# Gate-level patch of the base database towards the revision's synthesized netlist
# Run as: openroad -python -exit -no_splash eco/logic_patch.py -- --base BASE.odb --revision 1_synth.odb \
#   --liberty "LIB..." --edits EDITS.tcl
import argparse
import gzip
import heapq
import itertools
import os
import random
import re
import sys
from collections import defaultdict

import odb

# Value patterns. Half are uniform, some are biased towards 0 or 1, and in the rest every register word and
# port bus holds a small number, so that decoders of wide fields (a ring address compare, say) are seen true
# as well as false.
BIASES = [(1, 1, 1024), (3, 0, 256), (3, 1, 256), (5, 0, 256), (5, 1, 256)]
SMALL_WORDS = [(4, 256), (8, 256)]
WIDTH = sum(count for _, _, count in BIASES) + sum(count for _, count in SMALL_WORDS)
MASK = (1 << WIDTH) - 1
WORD_INDEX = re.compile(r"\\?\[(\d+)\\?\](?!.*\[)")
word_planes = {}
# A net whose value is 1 (or 0) in fewer patterns than this is never matched by its value, and a change that
# shows in fewer patterns gets no multiplexer: the revision's gates are copied instead.
EVIDENCE = 32
NEW_NET = "eco_net_"
NEW_CELL = "eco_"
CONDITION_TRIES = 20
PASSES = 4
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

# Multiplexer gates. The select and its inverse come late (they follow the merge of the lane and host writes),
# so they are strong SLVT gates, built side by side, each pair serving at most two multiplexers.
TERM_BUFFER = "BUFx4_ASAP7_75t_R"
TERM_INVERTER = "INVx3_ASAP7_75t_R"
INVERTER = "INVx2_ASAP7_75t_SL"
SELECT_GATE = "AND2x4_ASAP7_75t_SL"
SELECT_INVERSE_GATE = "NAND2x2_ASAP7_75t_SL"
AO_GATE = "AO21x2_ASAP7_75t_SL"
OA_GATE = "OA21x2_ASAP7_75t_SL"
MUX_GATE = "AO22x2_ASAP7_75t_SL"
MULTIPLEXERS_PER_SELECT = 2
CLONE_LOADS = 4
# Single gates that can copy the condition's last gate
SINGLE_STAGE_GATES = [f"{name}_ASAP7_75t_SL" for name in (
    "INVx2", "AND2x4", "NAND2x2", "NOR2x2", "OR2x4", "AND3x4", "NAND3x2", "NOR3x2", "OR3x4", "AND4x2", "OR4x2",
    "AND5x2", "OR5x2", "AO21x2", "AOI21x1", "OA21x2", "OAI21x1", "AO211x2", "AOI211x1", "OA211x2", "AO22x2",
    "AOI22x1", "OA22x2", "OAI22x1", "AO221x2", "AOI221x1", "OA221x2", "AO222x2", "OA222x2", "AO31x2", "OA31x2",
    "AO32x2", "AO33x2", "OA33x2")]


def small_word_bits(key):
    """Bits of a key's word index in the small-number patterns; the word is the key without that index."""
    match = WORD_INDEX.search(key)
    index = int(match.group(1)) if match else 0
    word = key[:match.start()] + key[match.end():] if match else key
    if word not in word_planes:
        generator = random.Random("word:" + word)
        planes = []
        for bits, count in SMALL_WORDS:
            values = [generator.getrandbits(bits) for _ in range(count)]
            planes.append([sum(((value >> bit) & 1) << position for position, value in enumerate(values))
                           for bit in range(bits)])
        word_planes[word] = planes
    value = 0
    shift = 0
    for (bits, count), planes in zip(SMALL_WORDS, word_planes[word]):
        if index < bits:
            value |= planes[index] << shift
        shift += count
    return value


def well_seen(value):
    """A value that the patterns show both ways often enough to stand for a function."""
    ones = bin(value).count("1")
    return EVIDENCE <= ones <= WIDTH - EVIDENCE


def anchor_value(key):
    generator = random.Random(key)
    value = 0
    shift = 0
    for depth, towards_one, count in BIASES:
        bits = generator.getrandbits(count)
        for _ in range(depth - 1):
            if towards_one:
                bits |= generator.getrandbits(count)
            else:
                bits &= generator.getrandbits(count)
        value |= bits << shift
        shift += count
    return value | small_word_bits(key) << shift


# Liberty functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text, inputs):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return left
            left = f"({left} & {parse_xor()})"

    def parse_xor():
        left = parse_unary()
        while peek() == ("op", "^"):
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return f"(MASK ^ {parse_unary()})"
        result = parse_primary()
        while peek() == ("op", "'"):
            take()
            result = f"(MASK ^ {result})"
        return result

    def parse_primary():
        kind, value = take()
        if kind == "name":
            if value not in inputs:
                raise ValueError(f"function '{text}' names {value}, not an input pin")
            return f"v[{inputs.index(value)}]"
        if kind == "const":
            return "MASK" if value == "1" else "0"
        if value == "(":
            inner = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function '{text}'")
            return inner
        raise ValueError(f"cannot read function '{text}'")

    source = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return source


class LibertyCell:
    def __init__(self, name, inputs, outputs, sequential):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.sequential = sequential
        self.evaluate = {}
        for pin, text in outputs.items():
            if sequential:
                continue
            if text is None:
                raise SystemExit(f"logic patch: {name}/{pin} has no Liberty function")
            source = compile_function(text, inputs)
            self.evaluate[pin] = eval(f"lambda v, MASK: {source}")
        self.table = {}
        if not sequential and len(inputs) <= 6:
            size = 1 << len(inputs)
            full = (1 << size) - 1
            variables = []
            for index in range(len(inputs)):
                bits = 0
                for row in range(size):
                    if row >> index & 1:
                        bits |= 1 << row
                variables.append(bits)
            for pin, function in self.evaluate.items():
                self.table[pin] = function(variables, full)

    def is_buffer(self):
        return (not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1
                and self.table[next(iter(self.outputs))] == 0b10)


def read_liberty(paths, wanted, optional=()):
    wanted = set(wanted) | set(optional)
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            inputs = []
            outputs = {}
            for pin_index, match in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                group = body[match.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    inputs.append(match.group(1))
                elif direction.group(1) == "output":
                    outputs[match.group(1)] = function.group(1) if function else None
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            if sequential:
                outputs = {pin: None for pin in outputs}
            cells[name] = LibertyCell(name, inputs, outputs, sequential)
    missing = sorted(set(wanted) - set(cells) - set(optional))
    if missing:
        raise SystemExit(f"logic patch: no Liberty function for {', '.join(missing[:10])}")
    return cells


# Netlists

PORT = "port:"


class Cell:
    def __init__(self, name, master, kind, location):
        self.name = name
        self.master = master
        self.kind = kind
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.location = location


class Netlist:
    """Cells and nets of a block; ports are cells named port:NAME with pin P."""

    def __init__(self, block, library, scan_only, skip_prefix=None):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_nets = set()
        self.unloaded = set()
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if any(re.fullmatch(pattern, bterm.getName()) for pattern in scan_only):
                continue
            kind = "input" if bterm.getIoType() == "INPUT" else "output"
            location = None
            if bterm.getBPins():
                box = bterm.getBBox()
                location = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            cell = Cell(PORT + bterm.getName(), None, kind, location)
            cell.pins["P"] = net.getName()
            (cell.outputs if kind == "input" else cell.inputs).append("P")
            self.add(cell)
        for inst in block.getInsts():
            if skip_prefix and inst.getName().startswith(skip_prefix):
                continue
            master = inst.getMaster()
            box = inst.getBBox()
            location = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if master.isBlock():
                kind = "macro"
            elif master.getName() in library:
                liberty = library[master.getName()]
                if master.getName().startswith("ICG"):
                    kind = "gate"
                elif liberty.sequential:
                    kind = "flop"
                else:
                    kind = "comb"
            else:
                continue
            cell = Cell(inst.getName(), master.getName(), kind, location)
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if net is None:
                    continue
                pin = mterm.getName()
                cell.pins[pin] = net.getName()
                if mterm.getIoType() == "OUTPUT":
                    cell.outputs.append(pin)
                else:
                    cell.inputs.append(pin)
                    if mterm.getSigType() == "CLOCK" or pin in ("CLK", "clk"):
                        self.clock_nets.add(net.getName())
            self.add(cell)

    def add(self, cell):
        self.cells[cell.name] = cell
        for pin in cell.outputs:
            self.driver[cell.pins[pin]] = (cell.name, pin)
        for pin in cell.inputs:
            self.loads[cell.pins[pin]].append((cell.name, pin))

    def remove(self, name):
        cell = self.cells.pop(name)
        for pin in cell.outputs:
            del self.driver[cell.pins[pin]]
        for pin in cell.inputs:
            self.loads[cell.pins[pin]].remove((name, pin))

    def connect(self, name, pin, net):
        cell = self.cells[name]
        self.loads[cell.pins[pin]].remove((name, pin))
        self.unloaded.add(cell.pins[pin])
        cell.pins[pin] = net
        self.loads[net].append((name, pin))

    def order(self, library):
        """Combinational cells, each after the cells that drive its inputs."""
        waiting = {}
        ready = []
        for cell in self.cells.values():
            if cell.kind != "comb":
                continue
            count = sum(1 for pin in cell.inputs if self.combinational_driver(cell.pins[pin]))
            waiting[cell.name] = count
            if count == 0:
                ready.append(cell.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell = self.cells[name]
            for pin in cell.outputs:
                for load, _ in self.loads[cell.pins[pin]]:
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(waiting):
            raise SystemExit(f"logic patch: {len(waiting) - len(order)} cells on combinational loops")
        return order

    def combinational_driver(self, net):
        driver = self.driver.get(net)
        return driver is not None and self.cells[driver[0]].kind == "comb"

    def simulate(self, library, forced=None):
        """Values of every net; forced holds registers at 0 or 1 in every pattern."""
        forced = forced or {}
        values = {}
        for cell in self.cells.values():
            if cell.kind == "input":
                values[cell.pins["P"]] = anchor_value(cell.name)
            elif cell.kind == "flop":
                state = anchor_value("register:" + cell.name)
                if cell.name in forced:
                    state = MASK if forced[cell.name] else 0
                for pin in cell.outputs:
                    values[cell.pins[pin]] = state if pin == "Q" else MASK ^ state
            elif cell.kind in ("macro", "gate"):
                for pin in cell.outputs:
                    values[cell.pins[pin]] = anchor_value(f"{cell.kind}:{cell.name}/{pin}")
        for name in self.order(library):
            cell = self.cells[name]
            liberty = library[cell.master]
            arguments = [values.get(cell.pins.get(pin), 0) for pin in liberty.inputs]
            for pin in cell.outputs:
                values[cell.pins[pin]] = liberty.evaluate[pin](arguments, MASK)
        return values

    def live(self):
        """Cells that reach a macro input, a clock gate or an output port, through registers too."""
        reached = set()
        pending = [name for name, cell in self.cells.items() if cell.kind in ("macro", "gate", "output")]
        while pending:
            name = pending.pop()
            if name in reached:
                continue
            reached.add(name)
            cell = self.cells[name]
            for pin in cell.inputs:
                driver = self.driver.get(cell.pins[pin])
                if driver is not None and driver[0] not in reached:
                    pending.append(driver[0])
        return reached

    def levels(self, library):
        level = defaultdict(int)
        for name in self.order(library):
            cell = self.cells[name]
            here = 1 + max((level[cell.pins[pin]] for pin in cell.inputs), default=0)
            for pin in cell.outputs:
                level[cell.pins[pin]] = here
        return level


def sinks(netlist):
    """Register data, clock gate enables, macro inputs and output ports, by a name that both netlists share."""
    found = {}
    for cell in netlist.cells.values():
        if cell.kind == "flop":
            found[(cell.name, "D")] = cell.pins.get("D")
        elif cell.kind in ("gate", "macro"):
            for pin in cell.inputs:
                if cell.pins[pin] not in netlist.clock_nets and pin not in ("CLK", "clk"):
                    found[(cell.name, pin)] = cell.pins[pin]
        elif cell.kind == "output":
            found[(cell.name, "P")] = cell.pins["P"]
    return found


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def tcl_word(text):
    if "{" in text or "}" in text or text.endswith("\\"):
        raise SystemExit(f"logic patch: cannot quote {text} for Tcl")
    return "{" + text + "}"


# Registers, macros and ports keep their names from one synthesis to the next, but gates and nets do not, so
# both netlists are simulated on the same random register, macro and port values and nets with equal values
# stand for each other. From each register or macro input whose function changed, we follow the base's gates
# down while the revision has a gate of the same function there, and change the logic at the lowest such
# point: with a multiplexer where the change depends on one new register, otherwise with a copy of the
# revision's gates. Simulation only guides the choices; sign-off's equiv check judges the written netlist.
class Patch:
    def __init__(self, base, revision, library, scan_flop, cofactors, stop_at):
        self.base = base
        self.revision = revision
        self.library = library
        self.scan_flop = scan_flop
        self.base_values = base.simulate(library)
        self.revision_values = revision.simulate(library)
        self.base_level = base.levels(library)

        # Registers of the revision that the base lacks. The flow removes registers that feed nothing
        # (eliminate_dead_logic at the floorplan), so those of the revision are left out here too.
        self.live = revision.live()
        self.new_flops = sorted(name for name, cell in revision.cells.items()
                                if cell.kind == "flop" and name not in base.cells and name in self.live)
        # Revision nets that read a new register, with the registers that they read
        self.tainted = {}
        for name in self.new_flops:
            for pin in revision.cells[name].outputs:
                self.tainted[revision.cells[name].pins[pin]] = frozenset([name])
        for name in revision.order(library):
            cell = revision.cells[name]
            support = frozenset().union(*(self.tainted.get(cell.pins[pin], frozenset()) for pin in cell.inputs))
            if support:
                for pin in cell.outputs:
                    self.tainted[cell.pins[pin]] = support
        self.cofactors = cofactors
        self.stop_at = stop_at
        self.parent = {}
        self.retry = set()

        # Base nets by value, clock nets and constants left out
        self.pool = defaultdict(list)
        for net, value in self.base_values.items():
            if net in base.clock_nets or value in (0, MASK):
                continue
            self.pool[value].append(net)
        self.changed = set()
        self.made = {}
        self.helpers = {}
        self.select_uses = defaultdict(int)
        self.clone_loads = defaultdict(int)
        self.added = []
        self.rewired = []
        self.count = 0
        self.removed = []

    # A net of the base with the function of a revision net, or None
    def existing(self, revision_net, hint):
        if revision_net in self.tainted:
            return None
        value = self.revision_values.get(revision_net)
        if not well_seen(value):
            return None
        candidates = [net for net in self.pool.get(value, []) if net not in self.changed]
        if not candidates:
            return None

        def distance(net):
            driver = self.base.driver.get(net)
            if driver is None or hint is None:
                return 0
            x, y = self.base.cells[driver[0]].location
            return abs(x - hint[0]) + abs(y - hint[1])

        return min(candidates, key=lambda net: (distance(net), net))

    def skip_buffers(self, netlist, net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                return net
            cell = netlist.cells[driver[0]]
            if cell.kind != "comb" or not self.library[cell.master].is_buffer():
                return net
            net = cell.pins[self.library[cell.master].inputs[0]]

    def flop_output(self, name):
        if name not in self.base.cells:
            cell = self.revision.cells[name]
            flop = Cell(name, self.scan_flop(cell.master), "flop", None)
            flop.pins["QN"] = NEW_NET + f"{len(self.added)}_qn"
            flop.outputs.append("QN")
            self.base.add(flop)
            self.added.append(name)
            self.base_values[flop.pins["QN"]] = self.revision_values[cell.pins["QN"]]
        return self.base.cells[name].pins["QN"]

    # A base net with the function of a revision net, made from the revision's gates where none exists
    def implement(self, revision_net, hint):
        if revision_net in self.made:
            return self.made[revision_net]
        net = self.existing(revision_net, hint)
        if net is None:
            driver = self.revision.driver.get(revision_net)
            if driver is None:
                raise SystemExit(f"logic patch: revision net {revision_net} has no driver and no match in the base")
            cell = self.revision.cells[driver[0]]
            liberty = self.library.get(cell.master)
            if cell.kind == "flop" and cell.name in self.new_flops:
                net = self.flop_output(cell.name)
            elif cell.kind == "comb" and liberty.is_buffer():
                net = self.implement(cell.pins[liberty.inputs[0]], hint)
            elif cell.kind == "comb" and len(cell.outputs) == 1:
                net = self.new_gate(cell.master, [self.implement(cell.pins[pin], hint) for pin in liberty.inputs])
            else:
                raise SystemExit(f"logic patch: revision net {revision_net} ({cell.kind} {cell.name}) has no match in the base")
        self.made[revision_net] = net
        return net

    def new_gate(self, master, inputs, key=None):
        """A new gate of the base on the given input nets; key shares one gate between callers."""
        if key is not None and key in self.helpers:
            return self.helpers[key]
        liberty = self.library[master]
        name = NEW_CELL + str(self.count)
        net = NEW_NET + str(self.count)
        self.count += 1
        cell = Cell(name, master, "comb", None)
        cell.pins = dict(zip(liberty.inputs, inputs))
        output = next(iter(liberty.outputs))
        cell.pins[output] = net
        cell.inputs = list(liberty.inputs)
        cell.outputs = [output]
        self.base.add(cell)
        self.added.append(name)
        self.base_values[net] = liberty.evaluate[output]([self.base_values[source] for source in inputs], MASK)
        if key is not None:
            self.helpers[key] = net
        return net

    def inverse(self, net):
        return self.new_gate(INVERTER, [net], ("inverse", net))

    def cofactor(self, flop, state):
        if (flop, state) not in self.cofactors:
            self.cofactors[(flop, state)] = self.revision.simulate(self.library, {flop: state})
        return self.cofactors[(flop, state)]

    def nearest(self, nets, hint):
        def distance(net):
            driver = self.base.driver.get(net)
            if driver is None or hint is None or self.base.cells[driver[0]].location is None:
                return 0
            x, y = self.base.cells[driver[0]].location
            return abs(x - hint[0]) + abs(y - hint[1])

        return min(nets, key=lambda net: (distance(net), net))

    def nearby_values(self, net):
        """Values of the nets at the inputs of the registers, macros and ports that a base net feeds through
        gates, each also taken before its buffers, with the nets of unchanged function that carry them."""
        sinks_found = set()
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            for name, _ in self.base.loads[current]:
                cell = self.base.cells[name]
                if cell.kind != "comb":
                    sinks_found.add(name)
                    continue
                for pin in cell.outputs:
                    if cell.pins[pin] not in seen:
                        seen.add(cell.pins[pin])
                        pending.append(cell.pins[pin])
        found = defaultdict(list)
        for name in sinks_found:
            cell = self.base.cells[name]
            for pin in cell.inputs:
                for candidate in {cell.pins[pin], self.skip_buffers(self.base, cell.pins[pin])}:
                    value = self.base_values.get(candidate)
                    if candidate in self.changed or candidate in self.base.clock_nets or value is None or not well_seen(value):
                        continue
                    if candidate not in found[value]:
                        found[value].append(candidate)
        return found

    def differs_by_register(self, revision_net, base_net):
        support = self.tainted.get(revision_net, frozenset())
        if len(support) != 1:
            return False
        flop = next(iter(support))
        old = self.base_values[base_net]
        return any(self.cofactor(flop, state)[revision_net] == old for state in (0, 1))

    def resubstitute(self, net, revision_net, hint):
        """The revision's function on a base net as a multiplexer in front of it: where a new register
        is active and a condition of the base holds, a value of the base replaces the old one. Returns the
        new net, or None where the function does not take that form."""
        support = self.tainted.get(revision_net, frozenset())
        if len(support) != 1:
            return None
        flop = next(iter(support))
        old = self.base_values[net]
        target = self.revision_values[revision_net]
        inactive = [state for state in (0, 1) if self.cofactor(flop, state)[revision_net] == old]
        if len(inactive) != 1:
            return None
        active = 1 - inactive[0]
        value = self.cofactor(flop, active)[revision_net]
        difference = value ^ old
        if bin(difference).count("1") < EVIDENCE:
            return None

        # The condition and the new value come only from the inputs of the registers and macros that this
        # net feeds, where the write's own state bits are. A net from anywhere in the block could agree
        # with the patterns by chance.
        nearby = self.nearby_values(net)

        # The condition: the tightest of those nets that covers every difference
        conditions = []
        for candidate, nets in nearby.items():
            for inverted in (False, True):
                cover = MASK ^ candidate if inverted else candidate
                if difference & ~cover & MASK == 0:
                    conditions.append((bin(cover).count("1"), inverted, self.nearest(nets, hint), cover))
        conditions.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
        choice = None
        for _, inverted, condition_net, cover in conditions[:CONDITION_TRIES]:
            if value & cover == cover:
                choice = (inverted, condition_net, "one", None)
            elif value & cover == 0:
                choice = (inverted, condition_net, "zero", None)
            else:
                for candidate, nets in nearby.items():
                    for source_inverted in (False, True):
                        if ((MASK ^ candidate if source_inverted else candidate) ^ value) & cover == 0:
                            choice = (inverted, condition_net, "net", (source_inverted, self.nearest(nets, hint)))
                            break
                    if choice:
                        break
            if choice:
                break
        if choice is None:
            return None
        inverted, condition_net, kind, source = choice

        # Gates: register state, condition, multiplexer
        register_output = self.flop_output(flop)

        # A constant takes the select into the last gate: O | (term & condition), or O & !(term & condition).
        # The condition comes from a copy of its last gate, which leaves the base's condition net unloaded.
        if kind in ("one", "zero"):
            negate = kind == "zero"
            condition = self.clone_condition(condition_net, inverted != negate, 1)
            if condition is None:
                condition = self.inverse(condition_net) if inverted != negate else condition_net
            term = self.register_term(register_output, active, 1 if negate else 0, condition_net)
            result = self.new_gate(OA_GATE if negate else AO_GATE, [term, condition, net])
            return self.checked(result, target, net)

        group = self.select_uses[(register_output, condition_net, inverted)] // MULTIPLEXERS_PER_SELECT
        self.select_uses[(register_output, condition_net, inverted)] += 1
        select, select_inverse = self.select_gates(register_output, active, condition_net, inverted, group)
        source_inverted, source_net = source
        data = self.inverse(source_net) if source_inverted else source_net
        result = self.new_gate(MUX_GATE, [select, data, select_inverse, net])
        return self.checked(result, target, net)

    def register_term(self, register_output, active, polarity, condition_net):
        """The register's active term, inverted for polarity 1, from a driver of its own for each condition
        (one per bank here), behind one buffer at the register. QN carries the inverted state."""
        root = self.new_gate(TERM_BUFFER, [register_output], ("term root", register_output))
        master = TERM_BUFFER if polarity == active else TERM_INVERTER
        return self.new_gate(master, [root], ("term", register_output, polarity, condition_net))

    def select_gates(self, register_output, active, condition_net, inverted, group):
        """The select (register active and condition) and its inverse. The condition comes from a copy of its
        last gate that only the selects load, since the base's condition net is late and already loaded."""
        key = ("select", register_output, active, condition_net, inverted, group)
        if key in self.helpers:
            return self.helpers[key]
        condition = self.clone_condition(condition_net, inverted, 2)
        if condition is None:
            condition = self.inverse(condition_net) if inverted else condition_net
        term = self.register_term(register_output, active, 0, condition_net)
        select = self.new_gate(SELECT_GATE, [term, condition])
        select_inverse = self.new_gate(SELECT_INVERSE_GATE, [term, condition])
        self.helpers[key] = (select, select_inverse)
        return select, select_inverse

    def find_gate(self, wanted, size):
        """A single gate of SINGLE_STAGE_GATES whose inputs, in some order, give the truth table wanted over
        size variables: (master, variable of each input) or None."""
        rows = 1 << size
        for master in SINGLE_STAGE_GATES:
            candidate = self.library.get(master)
            if candidate is None or len(candidate.inputs) != size:
                continue
            candidate_table = candidate.table[next(iter(candidate.outputs))]
            for order in itertools.permutations(range(size)):
                table = 0
                for row in range(rows):
                    candidate_row = 0
                    for index in range(size):
                        candidate_row |= (row >> order[index] & 1) << index
                    table |= (candidate_table >> candidate_row & 1) << row
                if table == wanted:
                    return master, order
        return None

    def condition_gate(self, condition_net):
        """The last gate of a condition, behind any buffers: (gate, its input nets, its truth table)."""
        driver = self.base.driver.get(self.skip_buffers(self.base, condition_net))
        if driver is None or self.base.cells[driver[0]].kind != "comb":
            return None
        gate = self.base.cells[driver[0]]
        liberty = self.library[gate.master]
        if len(gate.outputs) != 1 or not liberty.table:
            return None
        return gate, [gate.pins[pin] for pin in liberty.inputs], liberty.table[gate.outputs[0]]

    def clone_condition(self, condition_net, inverted, loads):
        """A copy of the condition's last gate (inverted where asked) that only the selects load, or None.
        A copy serves at most CLONE_LOADS gate inputs, since some of these gates are weak."""
        index = self.clone_loads[(condition_net, inverted)] // CLONE_LOADS
        self.clone_loads[(condition_net, inverted)] += loads
        found = self.condition_gate(condition_net)
        if found is None or len(found[1]) > 6:
            return None
        gate, sources, gate_table = found
        size = len(sources)
        wanted = gate_table ^ (((1 << (1 << size)) - 1) if inverted else 0)
        gate_found = self.find_gate(wanted, size)
        if gate_found is None:
            return None
        master, order = gate_found
        return self.new_gate(master, [sources[variable] for variable in order], ("clone", condition_net, inverted, index))

    def checked(self, result, target, net):
        if self.base_values[result] != target:
            raise SystemExit(f"logic patch: the multiplexer on {net} does not give the revision's value")
        return result

    # Pin order of a revision gate that gives a base gate of the same function, most inputs kept
    def pin_map(self, base_cell, revision_cell):
        base_lib = self.library[base_cell.master]
        revision_lib = self.library[revision_cell.master]
        if (len(base_cell.outputs) != 1 or len(revision_cell.outputs) != 1 or not base_lib.table
                or len(base_lib.inputs) != len(revision_lib.inputs)):
            return None
        base_table = base_lib.table[base_cell.outputs[0]]
        size = len(base_lib.inputs)
        best = None
        for order in itertools.permutations(range(size)):
            # revision input order[i] feeds base input i
            table = 0
            for row in range(1 << size):
                revision_row = 0
                for index in range(size):
                    if row >> index & 1:
                        revision_row |= 1 << order[index]
                if revision_lib.table[revision_cell.outputs[0]] >> revision_row & 1:
                    table |= 1 << row
            if table != base_table:
                continue
            mapping = {base_lib.inputs[index]: revision_cell.pins[revision_lib.inputs[order[index]]] for index in range(size)}
            kept = sum(1 for pin, net in mapping.items() if self.same(net, base_cell.pins[pin]))
            if best is None or kept > best[0]:
                best = (kept, mapping)
        return None if best is None else best[1]

    # A revision net that reads a new register never counts as unchanged, since equal values on random
    # patterns do not show that a rare condition (a ring address compare, say) ignores the register.
    def same(self, revision_net, base_net):
        return (revision_net not in self.tainted and base_net not in self.changed
                and self.revision_values.get(revision_net) == self.base_values.get(base_net))

    def rectify(self, wanted):
        """wanted maps a base sink (cell, pin) to the revision net whose function it must see."""
        heap = []
        queued = set()

        def push(net):
            if net not in queued:
                queued.add(net)
                heapq.heappush(heap, (-self.base_level[net], net))

        for (name, pin), revision_net in wanted.items():
            push(self.base.cells[name].pins[pin])
        while heap:
            _, net = heapq.heappop(heap)
            loads = list(self.base.loads[net])
            asked = {load: wanted[load] for load in loads if load in wanted}
            need = {load: revision_net for load, revision_net in asked.items() if not self.same(revision_net, net)}
            if not need:
                continue
            values = {self.revision_values[revision_net] for revision_net in need.values()}
            target = next(iter(need.values()))
            if (net not in self.stop_at and len(need) == len(loads) and len(values) == 1
                    and self.in_place(net, target, wanted, push)):
                self.changed.add(net)
                continue
            replacement = None
            before = len(self.added)
            if len(values) == 1:
                replacement = self.resubstitute(net, target, self.base.cells[next(iter(need))[0]].location)
            how = "multiplexer" if replacement else "copy"
            if replacement is None and net in self.parent:
                self.retry.add(self.parent[net])
            for (name, pin), revision_net in sorted(need.items()):
                if replacement is None:
                    replacement = self.implement(revision_net, self.base.cells[name].location)
                self.base.connect(name, pin, replacement)
                self.rewired.append((name, pin, replacement))
                if len(values) != 1:
                    replacement = None
            print(f"Logic patch: {net} ({len(loads)} loads, {len(need)} changed): {how}, {len(self.added) - before} cells")

    # Give a base net the wanted function by changing what feeds its driver; False where it cannot be
    def in_place(self, net, revision_net, wanted, push):
        driver = self.base.driver.get(net)
        if driver is None or net in self.base.clock_nets:
            return False
        cell = self.base.cells[driver[0]]
        if cell.kind != "comb":
            return False
        liberty = self.library[cell.master]
        if liberty.is_buffer():
            wanted[(cell.name, liberty.inputs[0])] = revision_net
            self.parent[cell.pins[liberty.inputs[0]]] = self.parent.get(net, net)
            push(cell.pins[liberty.inputs[0]])
            return True
        revision_driver = self.revision.driver.get(self.skip_buffers(self.revision, revision_net))
        if revision_driver is None:
            return False
        revision_cell = self.revision.cells[revision_driver[0]]
        if revision_cell.kind != "comb":
            return False
        mapping = self.pin_map(cell, revision_cell)
        if mapping is None:
            return False
        # Each input must keep its function or differ from it only through a new register, since a
        # base gate fed from an unrelated function would have to be rebuilt from the revision's gates
        for pin, source in mapping.items():
            if not self.same(source, cell.pins[pin]) and not self.differs_by_register(source, cell.pins[pin]):
                return False
        for pin, source in mapping.items():
            wanted[(cell.name, pin)] = source
            self.parent[cell.pins[pin]] = net
            push(cell.pins[pin])
        return True

    def sweep(self):
        """Remove gates of the base that drive nothing any more, starting from the nets that lost a load."""
        pending = [self.base.driver[net][0] for net in self.base.unloaded if net in self.base.driver]
        while pending:
            name = pending.pop()
            cell = self.base.cells.get(name)
            if cell is None or cell.kind != "comb":
                continue
            if any(self.base.loads[cell.pins[pin]] for pin in cell.outputs):
                continue
            sources = [self.base.driver.get(cell.pins[pin]) for pin in cell.inputs]
            self.base.remove(name)
            if name in self.added:
                raise SystemExit(f"logic patch: new cell {name} drives nothing")
            self.removed.append(name)
            pending.extend(source[0] for source in sources if source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--scan-only", default=r"scan_in\[\d+\] scan_out\[\d+\]",
                        help="ports that only the scan chains use, compared by neither netlist")
    parser.add_argument("--spares", default=None,
                        help="name prefix of the base's spare cells, which the patch leaves out of the base netlist")
    args = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])
    scan_only = args.scan_only.split()

    base_block = read_block(args.base)
    revision_block = read_block(args.revision)

    # Yosys names a register after the kind that it inferred ($_DFF_P_, $_SDFF_PP1_ and so on), and a changed
    # next-state function can change the kind, so a revision register takes the base's name where the rest
    # of the name agrees.
    kind_suffix = re.compile(r"\$_[A-Z0-9_]+$")
    base_names = {kind_suffix.sub("", inst.getName()): inst.getName() for inst in base_block.getInsts()}
    for inst in revision_block.getInsts():
        name = inst.getName()
        base_name = base_names.get(kind_suffix.sub("", name), name)
        if base_name != name and revision_block.findInst(base_name) is None:
            print(f"Logic patch: revision register {name} is the base's {base_name}")
            inst.rename(base_name)
    masters = {inst.getMaster().getName() for block in (base_block, revision_block) for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY}
    masters.update(["SDFHx1_ASAP7_75t_L", TERM_BUFFER, TERM_INVERTER, INVERTER, SELECT_GATE, SELECT_INVERSE_GATE, AO_GATE, OA_GATE,
                    MUX_GATE])
    library = read_liberty(args.liberty.split(), masters, SINGLE_STAGE_GATES)

    def scan_flop(master):
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        if match is None:
            raise SystemExit(f"logic patch: no scan flop for {master}")
        scan = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        if scan not in library:
            raise SystemExit(f"logic patch: no Liberty entry for {scan}")
        return scan

    revision = Netlist(revision_block, library, scan_only)
    cofactors = {}
    stop_at = set()

    # A multiplexer is tried first where the descent into the base's gates last met a net that it could
    # only copy, so each pass moves such a change up to the gate above and the next pass starts afresh.
    for attempt in range(1, PASSES + 1):
        base = Netlist(base_block, library, scan_only, args.spares)
        extra = sorted(name for name, cell in base.cells.items() if cell.kind in ("flop", "macro") and name not in revision.cells)
        if extra:
            raise SystemExit(f"logic patch: the revision lacks {len(extra)} registers or macros of the base, such as {extra[0]}")
        patch = Patch(base, revision, library, scan_flop, cofactors, frozenset(stop_at))
        print(f"Logic patch: pass {attempt}, {len(base.cells)} base cells, {len(revision.cells)} revision cells, "
              f"{WIDTH} value patterns")
        print(f"Logic patch: new registers {', '.join(patch.new_flops) or 'none'}")

        # Sinks whose function changed, or that read a new register
        base_sinks = sinks(base)
        revision_sinks = sinks(revision)
        wanted = {}
        for key, revision_net in sorted(revision_sinks.items()):
            if key[0] in patch.new_flops or key[0] not in patch.live:
                continue
            if key not in base_sinks:
                raise SystemExit(f"logic patch: {key[0]}/{key[1]} has no counterpart in the base")
            if not patch.same(revision_net, base_sinks[key]):
                wanted[key] = revision_net
        print(f"Logic patch: {len(wanted)} of {len(revision_sinks)} register, macro and port inputs change")
        for name, pin in sorted(wanted):
            print(f"Logic patch: changed {name}/{pin}")

        patch.rectify(dict(wanted))
        for name in patch.new_flops:
            patch.flop_output(name)
            source = patch.implement(revision.cells[name].pins["D"], None)
            base.cells[name].pins["D"] = source
            base.cells[name].inputs.append("D")
            base.loads[source].append((name, "D"))
        patch.sweep()
        if not patch.retry - stop_at:
            break
        stop_at |= patch.retry

    # The patched base against the revision
    values = base.simulate(library)
    patched_sinks = sinks(base)
    wrong = [key for key, revision_net in revision_sinks.items() if key[0] in patch.live
             and values.get(patched_sinks.get(key), -1) != patch.revision_values.get(revision_net, -2)]
    for name, pin in sorted(wrong)[:20]:
        print(f"Logic patch: still differs at {name}/{pin}")
    if wrong:
        raise SystemExit(f"logic patch: {len(wrong)} inputs still differ after the patch")

    # Edits, in the order that apply_change.tcl applies them
    removed = set(patch.removed)
    with open(args.edits, "w") as out:
        out.write(f"# Logic patch from {os.path.basename(args.base)} to {os.path.basename(args.revision)}, "
                  "written by eco/logic_patch.py\n")
        for name in patch.added:
            cell = base.cells[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell.pins.items()))
            if cell.kind == "flop":
                clock = revision.cells[name].pins["CLK"]
                out.write(f"eco_add_flop {tcl_word(name)} {cell.master} {tcl_word(clock)} {{{pins}}}\n")
            else:
                out.write(f"eco_add_cell {tcl_word(name)} {cell.master} {{{pins}}}\n")
        for name, pin, net in patch.rewired:
            if name not in removed:
                out.write(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}\n")
        for name in patch.removed:
            out.write(f"eco_remove {tcl_word(name)}\n")

    flops = sum(1 for name in patch.added if base.cells[name].kind == "flop")
    print(f"Logic patch: {len(patch.added) - flops} gates and {flops} registers added, "
          f"{len(patch.rewired)} pins rewired, {len(patch.removed)} gates removed")
    print(f"Logic patch: every register, macro and port input agrees with the revision on {WIDTH} patterns")


if __name__ == "__main__":
    main()
