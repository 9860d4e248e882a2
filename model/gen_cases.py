"""Writes the testbench vector files under tests/cases/ from the reference model."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fse_model import (KEY_BITS, FseModel, child_index, compare, component_data, make_counter, make_cut, make_key,
                       make_leaf, make_policer, make_rule, make_term, bits, rule_match, TABLE_ROOT, TABLE_CONTROL,
                       TABLE_STATUS, TABLE_RULE, TABLE_COUNTER, TABLE_POLICER)

COMMAND = "python3 model/gen_cases.py"

# register addresses
ADDR_WINDOW = 0x0000
ADDR_COMMAND = 0x0008
ADDR_STATUS = 0x0009

# Upper bounds in core cycles used to schedule keys after register traffic. A direct
# access takes a few clk_reg cycles and a command adds two crossings and the pipeline.
ACCESS_CYCLES = 30
COMMAND_CYCLES = 100
FULL = (1 << 32) - 1

# tree depth of the design under test, changed by --levels
LEVELS = 5
LATENCY = 2 * LEVELS + 9
LEVELS_MIN = 3
LEVELS_MAX = 5
TABLE_LEVEL = {level: 3 + level for level in range(1, LEVELS_MAX + 1)}


def set_levels(levels):
    global LEVELS, LATENCY
    assert LEVELS_MIN <= levels <= LEVELS_MAX, levels
    LEVELS = levels
    LATENCY = 2 * levels + 9


def per_level(chances):
    """Stretches a tuple written for four levels (root first, last level last) to LEVELS."""
    top = len(chances) - 1
    return tuple(chances[(level * top * 2 + LEVELS) // (2 * LEVELS)] for level in range(LEVELS + 1))


def end_level(model, key):
    """Level whose leaf ends the walk of key, or LEVELS + 1 for a cut at the last level."""
    node = model.root
    for level in range(LEVELS):
        if bits(node, 63, 1):
            return level
        node = model.tree[level][child_index(node, key)]
    return LEVELS if bits(node, 63, 1) else LEVELS + 1


def command_word(table, index=0, write=False):
    return (int(write) << 31) | ((table & 0xF) << 16) | (index & 0x1FF)


def key_hex(key):
    return "%088x" % key


class Case:
    """One vector file: the emitted operations and the model that predicts them."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = FseModel(LEVELS)
        self.lines = []
        self.now = 40
        self.last_key = -LATENCY
        self.window = [None] * 8
        self.policer_stamp_known = [True] * 64
        self.counter_known = [False] * 512
        self.reached = [0] * (LEVELS + 2)
        self.notes = []
        # rules that a first pass of this case read before writing them: written as zero here, since a table
        # holds no defined value after power-up and the model's zero (a rule with a reserved component) must
        # not be left to chance
        for index in sorted(PREWRITE.get(name, ())):
            self.rule(index, 0)

    def emit(self, text):
        self.lines.append(text)

    def note(self, text):
        self.emit("n " + text)
        self.notes.append(text)

    # register port

    def write(self, address, data):
        self.emit("w %x %x" % (address, data & FULL))
        self.now += ACCESS_CYCLES
        if address < 8:
            self.window[address] = data & FULL

    def read(self, address, expected, mask=FULL):
        if mask == FULL:
            self.emit("r %x %x" % (address, expected & FULL))
        else:
            self.emit("r %x %x %x" % (address, expected & mask, mask))
        self.now += ACCESS_CYCLES

    def load_window(self, data, words):
        for i in range(words):
            value = (data >> (32 * i)) & FULL
            if self.window[i] != value:
                self.write(ADDR_WINDOW + i, value)

    def window_value(self):
        return sum((w or 0) << (32 * i) for i, w in enumerate(self.window))

    def command(self, table, index=0, write=False, data=0, check=True, words=None, check_words=8):
        if write:
            if words is None:
                words = 8 if table == TABLE_RULE else (1 if table == TABLE_CONTROL else 2)
            self.load_window(data, words)
        word = command_word(table, index, write)
        stamp_n = self.now + COMMAND_CYCLES // 2
        self.emit("w %x %x" % (ADDR_COMMAND, word))
        self.now += COMMAND_CYCLES
        response = self.model.command(word, self.window_value(), stamp_n)
        if table == TABLE_POLICER and write:
            self.policer_stamp_known[index & 0x3F] = False
        counter_access = table == TABLE_COUNTER or (table == TABLE_RULE and write)
        known = self.counter_known[index] if counter_access else True
        if counter_access:
            self.counter_known[index] = True
        if write and table != TABLE_RULE:
            return response
        mask = (1 << 256) - 1
        if table == TABLE_POLICER and not self.policer_stamp_known[index & 0x3F]:
            mask &= ~(0xFFFF << 24)
        if not known:
            mask &= ~((1 << 64) - 1)
        self.window = [(response >> (32 * i)) & FULL if (mask >> (32 * i)) & FULL == FULL else None
                       for i in range(8)]
        if check:
            for i in range(check_words):
                self.read(ADDR_WINDOW + i, (response >> (32 * i)) & FULL, (mask >> (32 * i)) & FULL)
        return response

    def control(self, enable=1, shift=2):
        self.command(TABLE_CONTROL, write=True, data=(enable & 1) | ((shift & 0xF) << 4))

    def node(self, level, index, value=None):
        if level == 0:
            self.command(TABLE_ROOT, write=True, data=index)
        else:
            self.command(TABLE_LEVEL[level], index, write=True, data=value)

    def rule(self, index, value, check=False):
        self.command(TABLE_RULE, index, write=True, data=value, check=check)

    def policer(self, index, tokens, rate_m, rate_e, burst_m, burst_e):
        self.command(TABLE_POLICER, index, write=True,
                     data=make_policer(tokens, rate_m, rate_e, burst_m, burst_e))

    def status(self):
        self.command(TABLE_STATUS)

    # keys

    def key(self, n, handle, key):
        assert n >= self.now, (self.name, n, self.now)
        if self.model.enable:
            self.reached[end_level(self.model, key)] += 1
        result = self.model.lookup(key, handle, n)
        self.emit("k %d %x %s %013x" % (n, handle & 0xFFFF, key_hex(key), result))
        self.now = n + 1
        self.last_key = n
        if result >> 16 & 1 and bits(result, 26, 1):
            self.policer_stamp_known[bits(self.model.rules[bits(result, 17, 9)], 221, 6)] = True
        return result

    def keys(self, keys, gap=0, start=None):
        n = self.now if start is None else start
        results = []
        for handle, key in keys:
            results.append(self.key(n, handle, key))
            n += 1 + (gap() if callable(gap) else gap)
        return results

    def drain(self):
        self.emit("d")
        self.now = max(self.now, self.last_key + LATENCY + 2)

    def save(self, directory, command):
        path = os.path.join(directory, self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("# generated by %s, do not edit\n" % command)
            handle.write("l %d\n" % LEVELS)
            for line in self.lines:
                handle.write(line + "\n")
            handle.write("e\n")
        return path


# keys and rules

PORTS = [0, 20, 21, 22, 53, 80, 123, 137, 138, 139, 140, 443, 1023, 1024, 8080, 40000, 65535]
PROTOCOLS = [6, 6, 6, 17, 17, 1, 58, 47, 50]


def random_key(rng, ipv6=None):
    if ipv6 is None:
        ipv6 = rng.random() < 0.3
    width = 128 if ipv6 else 32
    protocol = rng.choice(PROTOCOLS + [rng.randrange(256)])
    l4 = int(rng.random() < 0.85)
    return make_key(dst=rng.getrandbits(width), src=rng.getrandbits(width), protocol=protocol,
                    src_port=rng.choice(PORTS + [rng.getrandbits(16)]),
                    dst_port=rng.choice(PORTS + [rng.getrandbits(16)]),
                    icmp_type=rng.choice([0, 3, 8, 11, 128, 129, rng.getrandbits(8)]),
                    icmp_code=rng.choice([0, 1, rng.getrandbits(8)]),
                    tcp_flags=rng.getrandbits(12), length=rng.choice([40, 64, 576, 1500, rng.randrange(2048)]),
                    dscp=rng.getrandbits(6), fragment=rng.choice([0, 0, 0, 1, 2, 4, 8, rng.getrandbits(4)]),
                    ipv6=int(ipv6), l4=l4)


def mutate_key(rng, key):
    for _ in range(rng.randint(0, 3)):
        field = rng.choice([(0, 32), (128, 32), (256, 8), (264, 16), (280, 16), (296, 8), (304, 8),
                            (312, 12), (324, 16), (340, 6), (346, 4), (350, 1), (351, 1), (0, 4), (128, 4)])
        low, width = field
        key = (key & ~(((1 << width) - 1) << low)) | (rng.getrandbits(width) << low)
    return key


def nudge_key(rng, key):
    """Moves one field by one or flips one of its bits, so that keys land on term boundaries."""
    low, width = rng.choice([(0, 16), (16, 16), (128, 16), (144, 16), (256, 8), (264, 16), (280, 16), (296, 8),
                             (304, 8), (312, 12), (324, 16), (340, 6), (346, 4)])
    mask = (1 << width) - 1
    value = (key >> low) & mask
    if rng.random() < 0.5:
        value = (value + rng.choice([1, -1])) & mask
    else:
        value ^= 1 << rng.randrange(width)
    return (key & ~(mask << low)) | (value << low)


def term_for(rng, key, code, satisfy=True, and_bit=0):
    data = component_data(key, code)
    d = data[rng.randrange(2)] if data else rng.getrandbits(16)
    kind = rng.randrange(4)
    if not satisfy:
        d = (d + rng.choice([1, -1, rng.randint(1, 300)])) & 0xFFFF
    if kind == 0:
        return make_term(code, d, and_bit, 0, 0, 0, 1)
    if kind == 1:
        lt, gt = rng.choice([(1, 0), (0, 1), (1, 1)])
        step = rng.choice([1, 1, 2, rng.randint(1, 50)])
        v = min(0xFFFF, d + step) if lt and not gt else max(0, d - step)
        if lt and gt:
            v = (d + 1) & 0xFFFF
        return make_term(code, v, and_bit, 0, lt, gt, rng.randrange(2))
    if kind == 2:
        v = d & rng.getrandbits(16)
        return make_term(code, v, and_bit, 1, rng.randrange(2), rng.randrange(2), 0)
    length = rng.randrange(0, 16)
    prefix = (d >> (16 - length)) << (16 - length) if length else 0
    v = prefix | (1 << (15 - length)) if length < 16 else d
    return make_term(code, v & 0xFFFF, and_bit, 1, rng.randrange(2) if rng.random() < 0.2 else 0, rng.randrange(2), 1)


def random_rule(rng, key, policers=(), reserved_ok=False, most=8):
    terms = []
    count = min(rng.randint(0, most), rng.randint(0, most))
    codes = [rng.choice([1, 2, 9, 10, 17, 18, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27]) for _ in range(count)]
    if reserved_ok and rng.random() < 0.1:
        codes.append(rng.randint(28, 31))
    codes = sorted(codes[:8], key=lambda c: (rng.random() < 0.2, c))
    for code in codes:
        terms.append(term_for(rng, key, code, rng.random() < 0.85, int(rng.random() < 0.5)))
    rate = int(bool(policers) and rng.random() < 0.5)
    return make_rule(terms, precedence=rng.choice([0, 1, 5, 100, 4095, rng.getrandbits(12)]), rate=rate,
                     policer=rng.choice(policers) if rate else rng.getrandbits(6), redirect=rng.randrange(2),
                     target=rng.getrandbits(16), mark=rng.randrange(2), dscp=rng.getrandbits(6),
                     valid=int(rng.random() > 0.03))


WINDOW_STARTS = list(range(0, 32)) + list(range(128, 160)) + list(range(256, 352))


def steer(rng, root, nodes, goal):
    """Key bits whose walk ends at a leaf of level goal, or in a cut at the last level for LEVELS + 1."""

    def visit(level, node, fixed):
        if bits(node, 63, 1):
            return fixed if level == goal else None
        if level == LEVELS:
            return fixed if goal == LEVELS + 1 else None
        start, width, base = bits(node, 0, 9), bits(node, 9, 2) + 1, bits(node, 11, 8)
        for w in rng.sample(range(1 << width), 1 << width):
            child = nodes.get((level + 1, (base + w) & 0xFF))
            if child is None:
                continue
            wanted = dict(fixed)
            for i in range(width):
                value = (w >> i) & 1
                if wanted.get(start + i, value) != value or (start + i >= KEY_BITS and value):
                    break
                wanted[start + i] = value
            else:
                found = visit(level + 1, child, wanted)
                if found is not None:
                    return found
        return None

    return visit(0, root, {})


def steered_templates(rng, templates, roots, nodes, goals):
    """Copies of templates with the window bits set to reach each goal level under one of the roots."""
    steered = []
    for goal in goals:
        for root in rng.sample(roots, len(roots)):
            fixed = steer(rng, root, nodes, goal)
            if fixed is not None:
                key = rng.choice(templates)
                for position, value in fixed.items():
                    if position < KEY_BITS:
                        key = (key & ~(1 << position)) | (value << position)
                steered.append(key)
                break
    return steered


class RandomTree:
    """A random tree with leaves at every level and cuts at the last."""

    def __init__(self, rng, leaf_chance=(0.05, 0.25, 0.25, 0.3, 0.5), room=20):
        self.rng = rng
        self.room = room
        self.nodes = {}
        self.free = [0] * (LEVELS + 1)
        self.leaf_chance = per_level(leaf_chance)
        self.rules = set()
        self.root = self.build(0)

    def leaf(self):
        a = self.rng.randrange(256) if self.rng.random() < 0.85 else None
        b = self.rng.randrange(256) if self.rng.random() < 0.7 else None
        if a is not None:
            self.rules.add(a)
        if b is not None:
            self.rules.add(256 + b)
        return make_leaf(a, b)

    def build(self, level):
        if self.rng.random() < self.leaf_chance[level]:
            return self.leaf()
        width = self.rng.randint(1, 4)
        start = self.rng.choice(WINDOW_STARTS)
        if level == LEVELS:
            width = self.rng.randint(1, 2)
            base = self.rng.randrange(256)
            for w in range(1 << width):
                self.rules.add((base + w) & 0xFF)
                self.rules.add(256 + ((base + w) & 0xFF))
            return make_cut(start, width, base)
        if self.free[level + 1] + (1 << width) > self.room:
            return self.leaf()
        base = self.free[level + 1]
        self.free[level + 1] += 1 << width
        for w in range(1 << width):
            self.nodes[(level + 1, base + w)] = self.build(level + 1)
        return make_cut(start, width, base)

    def program(self, case, templates, policers):
        for (level, index), value in sorted(self.nodes.items()):
            case.node(level, index, value)
        for index in sorted(self.rules):
            case.rule(index, random_rule(case.rng, case.rng.choice(templates), policers, reserved_ok=True, most=6))
        case.node(0, self.root)


def setup_policers(case, indices, small=True):
    for index in indices:
        if small:
            rate_m, rate_e = case.rng.choice([(0, 0), (1, 0), (3, 1), (17, 2), (200, 3), (255, 6), (90, 8)])
            burst_m, burst_e = case.rng.randint(1, 255), case.rng.randint(2, 6)
        else:
            rate_m, rate_e, burst_m, burst_e = 255, 7, 255, 15
        burst = burst_m << burst_e
        case.policer(index, burst, rate_m, rate_e, burst_m, burst_e)


# runs

def gen_power_virus():
    case = Case("power_virus", 11)
    rng = case.rng
    case.control(1, 2)
    # windows on dst bits 32..51 reach every level, terms read other fields
    width = 3
    case.node(0, make_cut(32, width, 0))
    for level in range(1, LEVELS):
        for i in range(1 << width):
            case.node(level, i, make_cut(32 + width * level, width, 0))
    for i in range(1 << width):
        case.node(LEVELS, i, make_leaf(i, i))
    x_values = dict(dst0=0x1111, dst1=0xC000, src0=0x2222, src1=0xCB00, dport=443, sport=1025, dscp=10)
    y_values = dict(dst0=0xEEEE, dst1=0x3FFF, src0=0xDDDD, src1=0x34FF, dport=53, sport=64510, dscp=53)

    def class_terms(values, protocol, short):
        return [make_term(1, values["dst0"], eq=1), make_term(2, values["dst1"], eq=1),
                make_term(9, values["src0"], eq=1), make_term(10, values["src1"], eq=1),
                make_term(17, protocol, eq=1), make_term(19, values["dport"], eq=1),
                make_term(20, values["sport"], eq=1),
                make_term(24, 1000, lt=int(short), gt=int(not short))]

    for i in range(2 << width):
        case.policer(i, 255 << 12, 255, 5, 255, 12)
    for i in range(1 << width):
        case.rule(i, make_rule(class_terms(x_values, 6, True), precedence=i, rate=1, policer=i,
                               redirect=i & 1, target=0x1000 + i, mark=1, dscp=i))
    for i in range(1 << width):
        case.rule(256 + i, make_rule(class_terms(y_values, 17, False), precedence=i, rate=1,
                                     policer=8 + i, redirect=1, target=0x2000 + i, mark=i & 1, dscp=63 - i))

    def make(values, protocol, length, upper):
        dst = (upper << 32) | (values["dst1"] << 16) | values["dst0"]
        src = (rng.getrandbits(64) << 64) | (values["src1"] << 16) | values["src0"]
        return make_key(dst=dst, src=src, protocol=protocol, src_port=values["sport"],
                        dst_port=values["dport"], length=length, dscp=values["dscp"], l4=1, ipv6=1,
                        tcp_flags=rng.getrandbits(12), icmp_type=rng.getrandbits(8))

    pattern = []
    for i in range(256):
        upper = rng.getrandbits(20)
        if i % 2 == 0:
            key = make(x_values, 6, rng.randrange(40, 1000), upper)
        else:
            key = make(y_values, 17, rng.randrange(1000, 1500), upper)
        pattern.append((i * 257 & 0xFFFF, key))
    count = 6000
    start = case.now + 20
    results = []
    for i in range(count):
        handle, key = pattern[i % len(pattern)]
        result = case.model.lookup(key, handle, start + i)
        if i < len(pattern):
            assert end_level(case.model, key) == LEVELS
            results.append(result)
        assert result == results[i % len(pattern)], "power virus pattern is not periodic"
        assert result >> 16 & 1 and not bits(result, 27, 1)
    case.reached[LEVELS] += count
    case.emit("p %d %d %d" % (start, count, len(pattern)))
    for (handle, key), result in zip(pattern, results):
        case.emit("q %x %s %013x" % (handle, key_hex(key), result))
    case.now = start + count
    case.last_key = start + count - 1
    case.drain()
    for index in (0, 5, 256 + 2, 256 + 7):
        case.command(TABLE_COUNTER, index, check_words=2)
    case.command(TABLE_POLICER, 0, check_words=2)
    case.command(TABLE_POLICER, 9, check_words=2)
    case.status()
    return case


def random_traffic(case, templates, policers, tree, count):
    rng = case.rng
    sent = 0
    while sent < count:
        burst = rng.randint(1, 60)
        keys = []
        for _ in range(burst):
            key = mutate_key(rng, rng.choice(templates))
            if rng.random() < 0.4:
                key = nudge_key(rng, key)
            keys.append((rng.getrandbits(16), key))
        case.keys(keys, gap=lambda: 0 if rng.random() < 0.7 else rng.randint(1, 6), start=case.now + rng.randint(2, 30))
        sent += burst
        action = rng.random()
        if action < 0.15:
            index = rng.choice(sorted(tree.rules))
            case.rule(index, random_rule(rng, rng.choice(templates), policers, reserved_ok=True, most=6), check=True)
        elif action < 0.3:
            case.command(TABLE_COUNTER, rng.choice(sorted(tree.rules)))
        elif action < 0.4:
            index = rng.choice(policers)
            if rng.random() < 0.5:
                setup_policers(case, [index])
            else:
                case.command(TABLE_POLICER, index)
        elif action < 0.47:
            case.status()
        elif action < 0.55:
            case.drain()
            case.control(0 if case.model.enable and rng.random() < 0.5 else 1, bits(case.model.control, 4, 4))
        elif action < 0.62 and tree.nodes:
            (level, index), value = rng.choice(sorted(tree.nodes.items()))
            case.command(TABLE_LEVEL[level], index)
        elif action < 0.66:
            case.command(TABLE_RULE, rng.choice(sorted(tree.rules)))
    case.drain()
    case.status()


def gen_random(name, seed, shift, ipv6_share):
    case = Case(name, seed)
    rng = case.rng
    case.control(1, shift)
    templates = [random_key(rng, rng.random() < ipv6_share) for _ in range(5)]
    policers = sorted(rng.sample(range(64), 10))
    setup_policers(case, policers)
    # a new tree until walks can end at every level and in a cut
    steered = []
    while len(steered) < LEVELS + 1:
        tree = RandomTree(rng)
        steered = steered_templates(rng, templates, [tree.root], tree.nodes, range(1, LEVELS + 2))
    templates += steered
    tree.program(case, templates, policers)
    random_traffic(case, templates, policers, tree, 1800)
    missing = [level for level in range(1, LEVELS + 2) if case.reached[level] < 10]
    assert not missing, (name, "walks rarely end at levels", missing)
    return case


def gen_back_to_back():
    case = Case("back_to_back", 21)
    rng = case.rng
    case.control(1, 2)
    case.node(0, make_cut(0, 2, 0))
    case.node(1, 0, make_leaf(a=1))
    case.node(1, 1, make_leaf(b=2))
    case.node(1, 2, make_leaf(a=3, b=3))
    case.node(1, 3, make_leaf(a=4))
    # tight policers so that every forwarded token value shows in the verdicts
    case.policer(5, 3000, 50, 0, 3000 >> 4, 4)
    case.policer(6, 4000, 1, 4, 250, 4)
    case.policer(7, 1000, 0, 0, 250, 2)
    case.rule(1, make_rule([], precedence=3, rate=1, policer=5, mark=1, dscp=5))
    case.rule(258, make_rule([], precedence=3, rate=1, policer=6, redirect=1, target=0xBEEF))
    case.rule(3, make_rule([make_term(17, 6, eq=1)], precedence=7, rate=1, policer=5))
    case.rule(259, make_rule([make_term(17, 17, eq=1)], precedence=6, rate=1, policer=6))
    case.rule(4, make_rule([], precedence=0, rate=1, policer=7))

    def key_for(selector, length, protocol=6):
        return make_key(dst=(rng.getrandbits(30) << 2) | selector, protocol=protocol, length=length, l4=1)

    handle = 0
    for run in (2, 3, 4, 5, 2, 3, 4):
        for gap in (0, 1, 2, 3, 4, 5):
            selector = rng.choice([0, 1, 2, 2, 3])
            keys = []
            for _ in range(run):
                handle += 1
                keys.append((handle, key_for(selector, rng.choice([0, 64, 300, 700, 1500]), rng.choice([6, 17]))))
            case.keys(keys, gap=gap, start=case.now + rng.randint(1, 9))
    case.drain()
    for index in (5, 6, 7):
        case.command(TABLE_POLICER, index)
    for index in (1, 258, 3, 259, 4):
        case.command(TABLE_COUNTER, index)

    # every cycle, long runs on one counter and policer
    case.policer(5, 2000, 100, 0, 125, 4)
    keys = []
    for _ in range(400):
        handle += 1
        keys.append((handle, key_for(0, rng.choice([64, 100, 200]))))
    case.keys(keys, start=case.now + 5)
    case.drain()
    case.command(TABLE_POLICER, 5)
    case.command(TABLE_COUNTER, 1)

    # saturation of both counter fields
    case.command(TABLE_COUNTER, 1, write=True, data=make_counter((1 << 28) - 3, (1 << 36) - 2000))
    keys = []
    for _ in range(6):
        handle += 1
        keys.append((handle, key_for(0, 900)))
    case.keys(keys, start=case.now + 5)
    case.drain()
    case.command(TABLE_COUNTER, 1)
    case.command(TABLE_COUNTER, 1)

    # rule write and counter read under traffic: totals add up
    case.rule(3, make_rule([], precedence=1), check=True)
    pattern = []
    for i in range(128):
        handle += 1
        key = key_for(2, rng.randrange(0, 1600))
        pattern.append((handle, key, case.model.lookup(key, handle, 0)))
    read = command_word(TABLE_COUNTER, 3)
    case.emit("s 1 12 %d 1" % len(pattern))
    for _ in range(12):
        case.emit("o %x 0 0" % read)
    for handle, key, result in pattern:
        case.emit("q %x %s %013x" % (handle, key_hex(key), result))
    case.model.counters[3] = 0
    case.window = [None] * 8
    return case


def gen_tables():
    case = Case("tables", 31)
    rng = case.rng

    # direct registers
    for i in range(8):
        case.write(ADDR_WINDOW + i, rng.getrandbits(32))
    for i in range(8):
        case.read(ADDR_WINDOW + i, case.window[i])
    case.read(ADDR_STATUS, 0)
    case.write(ADDR_STATUS, 1)
    case.read(ADDR_STATUS, 0)
    for address in (0x000A, 0x000F, 0x0010, 0x0100, 0x8008, 0xFFFF):
        case.write(address, rng.getrandbits(32))
        case.read(address, 0)
    for i in range(8):
        case.read(ADDR_WINDOW + i, case.window[i])

    # root and control
    for _ in range(3):
        root = rng.getrandbits(64)
        case.command(TABLE_ROOT, write=True, data=root)
        case.read(ADDR_COMMAND, command_word(TABLE_ROOT, 0, True))
        case.command(TABLE_ROOT)
        case.read(ADDR_COMMAND, command_word(TABLE_ROOT))
    # an unanswered read right behind a control access must still read zero
    for i, value in enumerate((0xFFFFFFFF, 0x00000001, 0x000000F0, 0x00000010, 0x21)):
        case.command(TABLE_CONTROL, write=True, data=value, words=1)
        case.command((3, 12, 13, 14, 15)[i], i)
        case.command(TABLE_CONTROL)
        case.command((15, 14, 13, 12, 3)[i], i + 7)
    case.command(TABLE_STATUS, write=True, data=rng.getrandbits(64))
    for i in range(8):
        case.read(ADDR_WINDOW + i, case.window[i])
    case.status()

    # tree levels, unused tables and levels beyond the last
    for level in range(1, LEVELS + 1):
        for index in (0, 255, rng.randrange(1, 255), rng.randrange(1, 255)):
            value = rng.getrandbits(64)
            if rng.random() < 0.5:
                value = make_leaf(rng.randrange(256), rng.randrange(256))
            case.command(TABLE_LEVEL[level], index, write=True, data=value)
    for level in range(1, LEVELS + 1):
        for index in (0, 255):
            case.command(TABLE_LEVEL[level], index)
    beyond = [TABLE_LEVEL[level] for level in range(LEVELS + 1, LEVELS_MAX + 1)]
    if beyond:
        case.note("level tables beyond the last of %d levels: %s" % (LEVELS, " ".join(str(t) for t in beyond)))
    else:
        case.note("no level table lies beyond the last of %d levels" % LEVELS)
    for table in [3] + beyond + [12, 13, 14, 15]:
        case.command(table, 5, write=True, data=rng.getrandbits(64))
        for i in range(8):
            case.read(ADDR_WINDOW + i, case.window[i])
        case.command(table, 5)

    # rules, counters, policers
    rule_indices = (0, 255, 256, 511, rng.randrange(1, 255), rng.randrange(257, 511))
    for index in rule_indices:
        case.rule(index, rng.getrandbits(252), check=True)
    for index in rule_indices:
        case.command(TABLE_RULE, index)
    for index in rule_indices:
        case.command(TABLE_COUNTER, index, write=True, data=rng.getrandbits(64))
    for index in rule_indices:
        case.command(TABLE_COUNTER, index)
        case.command(TABLE_COUNTER, index)
    case.command(TABLE_COUNTER, rule_indices[1], write=True, data=0x123456789ABCDEF0)
    case.rule(rule_indices[1], rng.getrandbits(252), check=True)
    for index in (0, 63, rng.randrange(1, 63)):
        case.command(TABLE_POLICER, index, write=True, data=rng.getrandbits(64))
        case.command(TABLE_POLICER, index)
    case.read(ADDR_STATUS, 0)
    return case


def gen_root_swap():
    case = Case("root_swap", 41)
    rng = case.rng
    case.control(1, 2)
    # two subtrees under L1, both ending in cuts and leaves
    free = [0, 32] + [0] * LEVELS
    nodes = {}

    def build(level):
        if level == LEVELS:
            if rng.random() < 0.6:
                return make_cut(324, 2, rng.randrange(29))
            return make_leaf(rng.randrange(32), rng.choice([None, rng.randrange(32)]))
        width = rng.randint(1, 2)
        if rng.random() < 0.25 or free[level + 1] + (1 << width) > 48:
            return make_leaf(rng.randrange(32), rng.choice([None, rng.randrange(32)]))
        base = free[level + 1]
        free[level + 1] += 1 << width
        start = rng.choice([4, 5, 6, 132, 133, 264, 265, 280, 281, 324, 325])
        for w in range(1 << width):
            nodes[(level + 1, base + w)] = build(level + 1)
        return make_cut(start, width, base)

    for index in range(32):
        nodes[(1, index)] = build(1)
    rules = set(range(32)) | set(range(256, 288))
    for (level, index), value in sorted(nodes.items()):
        case.node(level, index, value)
    templates = [random_key(rng, False) for _ in range(4)]
    for index in sorted(rules):
        case.rule(index, random_rule(rng, rng.choice(templates), most=3))
    roots = [make_leaf(7, 9), make_cut(0, 3, 0), make_cut(128, 4, 16), make_leaf(11, None),
             make_cut(1, 3, 0), make_cut(130, 4, 16)]
    case.node(0, roots[0])
    cut_roots = [root for root in roots if not bits(root, 63, 1)]
    goals = list(range(2, LEVELS + 2)) + [LEVELS, LEVELS + 1, LEVELS + 1]
    templates += steered_templates(rng, templates, cut_roots, nodes, goals)
    pattern = []
    for i in range(256):
        key = mutate_key(rng, rng.choice(templates))
        expected = []
        for root in roots:
            model = copy.deepcopy(case.model)
            model.root = root
            case.reached[end_level(model, key)] += 1
            expected.append(model.lookup(key, i, 0))
        pattern.append((i, key, expected))
    missing = [level for level in range(2, LEVELS + 2) if case.reached[level] < 10]
    assert not missing, ("root_swap", "walks rarely end at levels", missing)
    case.emit("s 0 %d %d %d" % (len(roots) - 1, len(pattern), len(roots)))
    for root in roots[1:]:
        case.emit("o %x %x %x" % (command_word(TABLE_ROOT, 0, True), root & FULL, root >> 32))
    for handle, key, expected in pattern:
        case.emit("q %x %s %s" % (handle, key_hex(key), " ".join("%013x" % e for e in expected)))
    return case


def gen_directed():
    case = Case("directed", 51)
    rng = case.rng
    case.control(1, 2)
    handle = [0x100]

    def send(keys, gap=0):
        items = []
        for key in keys:
            handle[0] += 1
            items.append((handle[0], key))
        return case.keys(items, gap=gap, start=case.now + 4)

    tcp = dict(protocol=6, l4=1)

    # root leaf: single candidates, both, ties and none
    case.rule(5, make_rule([], precedence=10, mark=1, dscp=1))
    case.rule(263, make_rule([make_term(17, 6, eq=1)], precedence=5, redirect=1, target=0x263))
    case.rule(6, make_rule([make_term(17, 17, eq=1)], precedence=9))
    case.rule(264, make_rule([make_term(17, 17, eq=1)], precedence=9, mark=1, dscp=2))
    probe = [make_key(protocol=p, l4=1, length=100) for p in (6, 17, 1)]
    for root in (make_leaf(5, 7), make_leaf(5, None), make_leaf(None, 7), make_leaf(6, 8), make_leaf(), make_leaf(5, 7) | 0x7FFF0000000):
        case.node(0, root)
        send(probe)

    # leaves at every level and cuts at the last
    nodes = {
        (1, 0): make_leaf(10, 11),
        (1, 1): make_cut(2, 1, 0),
        (1, 2): make_cut(400, 3, 10),
        (2, 10): make_leaf(50, 50),
        (1, 3): make_cut(12, 1, 0),
    }
    rules = {10: 100, 11 + 256: 90, 40: 8, 41 + 256: 8, 50: 3, 50 + 256: 3}
    # a chain on dst bits 2 and up, with a leaf beside each link
    inner_leaves = {2: ((20, None), {20: 7}), 3: ((None, 30), {30 + 256: 7}), 4: ((32, 33), {32: 9, 33 + 256: 9})}
    bit = 3
    for level in range(2, LEVELS):
        base = 2 * (level - 2)
        leaf, leaf_rules = inner_leaves[level]
        nodes[(level, base)] = make_leaf(*leaf)
        rules.update(leaf_rules)
        last_link = level == LEVELS - 1
        nodes[(level, base + 1)] = make_cut(bit, 2 if last_link else 1, 0 if last_link else base + 2)
        bit += 1
    nodes[(LEVELS, 0)] = make_leaf(40, 41)
    nodes[(LEVELS, 1)] = make_leaf()
    nodes[(LEVELS, 2)] = make_cut(bit + 1, 2, 100)
    nodes[(LEVELS, 3)] = make_cut(350, 4, 254)
    for (level, index), value in sorted(nodes.items()):
        case.node(level, index, value)
    for i in range(4):
        rules[100 + i] = 20 + i
        rules[356 + i] = 20 - i
    for i in (254, 255, 0, 1):
        rules[i] = 60 + i
        rules[256 + i] = 60
    for index, precedence in sorted(rules.items()):
        case.rule(index, make_rule([make_term(24, 1000, lt=1)] if index % 2 else [], precedence=precedence,
                                   redirect=1, target=index))
    case.node(0, make_cut(0, 2, 0))
    keys = []
    for low in range(1 << (bit + 3)):
        for flags in rng.sample(range(4), 2):
            keys.append(make_key(dst=low | (rng.getrandbits(20) << 12), protocol=6, length=rng.choice([500, 1500]),
                                 ipv6=flags & 1, l4=flags >> 1))
    send(keys)

    # a leaf rewritten between keys
    case.node(2, 0, make_leaf(20, 20))
    send(keys[:40])

    # window reaching past the key
    for i in range(16):
        case.node(1, 32 + i, make_leaf(80 + i, None))
        case.rule(80 + i, make_rule([], precedence=1, redirect=1, target=0x600 + i))
    top_keys = [make_key(dst=rng.getrandbits(32), length=64) | (top << 349) for top in range(8)]
    for start in (348, 349, 350, 351, 352, 353, 400, 511):
        case.node(0, make_cut(start, 4, 32))
        send(top_keys)

    # window at every bit offset in a byte, at the root, every level and the cut
    for w in range(16):
        case.rule(200 + w, make_rule([], precedence=2, redirect=1, target=0x700 + w))
        case.rule(456 + w, make_rule([], precedence=1 + 2 * (w & 1), redirect=1, target=0x710 + w))
    for level in range(1, LEVELS + 1):
        for w in range(16):
            case.node(level, 128 + w, make_leaf(200 + w, None))
    for level in range(LEVELS + 1):
        # a start of 352 or more reads zero, so these nodes lead straight down to the level under test
        path = 208 + level
        for upper in range(1, level):
            case.node(upper, path, make_cut(400, 1, path))
        if level:
            case.node(0, make_cut(400, 1, path))
        base = 200 if level == LEVELS else 128
        # offsets 5 to 7 take window bits from the next byte, and the narrow windows there must
        # ignore the changing bits above them
        for offset, width in [(offset, 4) for offset in range(8)] + [(5, 1), (6, 2), (7, 3)]:
            start = 8 * rng.randrange((KEY_BITS - 4 - offset) // 8 + 1) + offset
            node = make_cut(start, width, base)
            if level:
                case.node(level, path, node)
            else:
                case.node(0, node)
            background = rng.getrandbits(KEY_BITS) & ~(0xF << start)
            results = send([background | (w << start) for w in range(16)])
            assert len(set(result >> 16 for result in results)) == 1 << width, (level, start, width)
        # the top window bit at offset 7 of every byte, where it comes from the next byte
        for byte in range((KEY_BITS + 7) // 8):
            start = 8 * byte + 7
            node = make_cut(start, 4, base)
            if level:
                case.node(level, path, node)
            else:
                case.node(0, node)
            mask = (1 << KEY_BITS) - 1
            background = rng.getrandbits(KEY_BITS) & ~(0xF << start) & mask
            results = send([(background | (w << start)) & mask for w in (1, 9)])
            if start + 3 < KEY_BITS:
                assert results[0] >> 16 != results[1] >> 16, (level, start)

    # the standard's example rule, boundaries on both addresses and the either-port list
    example = make_rule([make_term(2, 0xC000, eq=1), make_term(1, 0x0280, bitmask=1, eq=1),
                         make_term(10, 0xCB00, eq=1), make_term(9, 0x7180, bitmask=1, eq=1),
                         make_term(18, 137, gt=1, eq=1), make_term(18, 139, and_bit=1, lt=1, eq=1),
                         make_term(18, 8080, eq=1)], precedence=1, rate=0, redirect=1, target=0x8955)
    case.rule(70, example)
    case.node(0, make_leaf(70, None))

    def ip(a, b, c, d):
        return (a << 24) | (b << 16) | (c << 8) | d

    examples = []
    for dst in (ip(192, 0, 2, 0), ip(192, 0, 2, 255), ip(192, 0, 1, 255), ip(192, 0, 3, 0), ip(192, 0, 2, 77)):
        examples.append(make_key(dst=dst, src=ip(203, 0, 113, 9), src_port=138, dst_port=40000, **tcp))
    for src in (ip(203, 0, 113, 0), ip(203, 0, 113, 255), ip(203, 0, 112, 255), ip(203, 0, 114, 0)):
        examples.append(make_key(dst=ip(192, 0, 2, 1), src=src, src_port=40000, dst_port=139, **tcp))
    for sport, dport in ((53, 40000), (138, 40000), (53, 8080), (136, 140), (137, 53), (139, 53),
                         (140, 53), (8080, 8080), (8081, 80)):
        examples.append(make_key(dst=ip(192, 0, 2, 9), src=ip(203, 0, 113, 200), src_port=sport,
                                 dst_port=dport, protocol=17, l4=1))
    examples.append(make_key(dst=ip(192, 0, 2, 9), src=ip(203, 0, 113, 200), src_port=138, protocol=47, l4=1))
    send(examples)

    # non-first fragment against a port inequality
    case.rule(71, make_rule([make_term(19, 80, lt=1, gt=1)], precedence=1))
    case.node(0, make_leaf(71, None))
    send([make_key(dst_port=443, fragment=0b0010, protocol=6, l4=0),
          make_key(dst_port=443, fragment=0b0100, protocol=6, l4=1),
          make_key(dst_port=80, fragment=0b0100, protocol=6, l4=1),
          make_key(dst_port=0, fragment=0b1010, protocol=17, l4=0)])

    # protocol gating
    case.rule(72, make_rule([make_term(21, 0, eq=1)], precedence=2, mark=1, dscp=7))
    case.rule(256 + 72, make_rule([make_term(19, 1024, lt=1)], precedence=3, mark=1, dscp=9))
    case.rule(73, make_rule([make_term(23, 0x002, bitmask=1, gt=1)], precedence=2))
    case.rule(256 + 73, make_rule([make_term(22, 3, eq=1), make_term(20, 7, lt=1)], precedence=2))
    case.node(0, make_leaf(72, 72))
    gating = [make_key(protocol=6, l4=1, icmp_type=0, dst_port=2000),
              make_key(protocol=1, l4=1, icmp_type=0, dst_port=0),
              make_key(protocol=1, l4=1, icmp_type=8, dst_port=0),
              make_key(protocol=58, l4=1, ipv6=1, icmp_type=0),
              make_key(protocol=1, l4=1, ipv6=1, icmp_type=0),
              make_key(protocol=58, l4=1, ipv6=0, icmp_type=0),
              make_key(protocol=1, l4=0, icmp_type=0),
              make_key(protocol=6, l4=1, dst_port=80),
              make_key(protocol=17, l4=1, dst_port=53),
              make_key(protocol=6, l4=0, dst_port=80),
              make_key(protocol=47, l4=1, dst_port=80)]
    send(gating)
    case.node(0, make_leaf(73, 73))
    send([make_key(protocol=6, l4=1, tcp_flags=0x012), make_key(protocol=17, l4=1, tcp_flags=0x012),
          make_key(protocol=6, l4=0, tcp_flags=0x012), make_key(protocol=1, l4=1, icmp_code=3, src_port=5),
          make_key(protocol=6, l4=1, icmp_code=3, src_port=5), make_key(protocol=17, l4=1, icmp_code=3, src_port=5)])

    # table error: invalid candidate, reserved component, and none while disabled
    case.rule(74, make_rule([], precedence=1, valid=0))
    case.rule(256 + 74, make_rule([make_term(29, 0, eq=1)], precedence=0))
    case.rule(75, make_rule([make_term(31, 5, eq=1), make_term(17, 6, eq=1)], precedence=0))
    case.rule(256 + 75, make_rule([make_term(17, 17, eq=1)], precedence=2))
    case.status()
    case.node(0, make_leaf(74, None))
    send(probe[:1])
    case.status()
    case.status()
    case.node(0, make_leaf(5, 74))
    send(probe[:1])
    case.status()
    case.node(0, make_leaf(75, 75))
    case.control(0, 2)
    send(probe)
    case.status()
    case.control(1, 2)
    send(probe)
    case.status()

    # lookup enable: misses without counter or policer update
    case.rule(76, make_rule([], precedence=4, rate=1, policer=3), check=True)
    case.policer(3, 5000, 10, 0, 156, 5)
    case.node(0, make_leaf(76, None))
    lengths = [make_key(length=length) for length in (100, 200, 300)]
    send(lengths)
    case.drain()
    case.control(0, 2)
    send(lengths)
    case.drain()
    case.command(TABLE_POLICER, 3)
    case.control(1, 2)
    send(lengths)
    case.drain()

    # rule write returns the old counter, then the counter reads zero
    case.rule(76, make_rule([], precedence=4, rate=1, policer=3, mark=1, dscp=33), check=True)
    case.command(TABLE_COUNTER, 76)
    send(lengths[:1])
    case.drain()
    case.rule(76, make_rule([], precedence=4, rate=1, policer=3), check=True)

    # rate zero drops and still updates the bucket
    case.rule(77, make_rule([], precedence=1, rate=1, policer=4))
    case.policer(4, 700, 0, 3, 700 >> 2, 2)
    case.node(0, make_leaf(77, None))
    send([make_key(length=10), make_key(length=0), make_key(length=1000)], gap=6)
    case.drain()
    case.command(TABLE_POLICER, 4)

    # tick shift 0 and 1 act as 2, larger shifts slow the refill
    case.rule(78, make_rule([], precedence=1, rate=1, policer=8))
    case.node(0, make_leaf(78, None))
    for shift in (0, 1, 2, 3, 5):
        case.drain()
        case.control(1, shift)
        case.command(TABLE_CONTROL)
        case.policer(8, 1200, 40, 0, 75, 4)
        send([make_key(length=length) for length in (600, 600, 200, 300, 100, 100, 50, 400)], gap=3)
        send([make_key(length=100) for _ in range(6)], gap=rng.randint(5, 30))
        case.drain()
        case.command(TABLE_POLICER, 8)
    case.control(1, 2)
    sweep_terms(case)
    assert all(case.reached), case.reached
    return case


# term sweeps

FIELDS = {code: (16 * (code - 1), 16) for code in range(1, 9)}
FIELDS.update({code: (128 + 16 * (code - 9), 16) for code in range(9, 17)})
FIELDS.update({17: (256, 8), 19: (280, 16), 20: (264, 16), 21: (296, 8), 22: (304, 8), 23: (312, 12),
               24: (324, 16), 25: (340, 6), 26: (346, 4)})
PORT_LANES = ((264, 16), (280, 16))
SWEEP_NODE = 64
SWEEP_RULE = 160
SWEEP_SLOT_BIT = 124


def set_field(key, field, value):
    low, width = field
    mask = (1 << width) - 1
    return (key & ~(mask << low)) | ((value & mask) << low)


def unique(values):
    return list(dict.fromkeys(values))


def near(value, width=16):
    """A value, its neighbours, and the value with each single bit flipped."""
    mask = (1 << width) - 1
    return unique([(value - 1) & mask, value, (value + 1) & mask] + [value ^ (1 << b) for b in range(width)])


def mask_values(value, width=16):
    mask = (1 << width) - 1
    singles = [1 << b for b in range(width) if value >> b & 1]
    return unique([0, mask, value, ~value & mask] + [value ^ (1 << b) for b in range(width)] + singles)


def single(term):
    return lambda position: [term if t == position else 0 for t in range(8)]


def run_of(terms):
    """Consecutive terms from the position on, moved back where they would pass the last term."""

    def place(position):
        first = min(position, 8 - len(terms))
        return [terms[t - first] if first <= t < first + len(terms) else 0 for t in range(8)]

    return place


def lane_keys(base, terms, values):
    """Either-port keys with one lane set to each value and the other lane held where the rule fails."""
    rule = make_rule(terms)
    for neutral in (0, 0xFFFF, 1, 0x8000, 0x5555):
        key = set_field(set_field(base, PORT_LANES[0], neutral), PORT_LANES[1], neutral)
        if not rule_match(rule, key)[0]:
            break
    else:
        raise AssertionError("no failing port for %r" % terms)
    keys = []
    for lane in (0, 1):
        for value in values:
            keys.append(set_field(set_field(base, PORT_LANES[lane], value), PORT_LANES[1 - lane], neutral))
    return keys


def field_keys(base, code, values):
    return [set_field(base, FIELDS[code], value) for value in values]


def sweep(case, place, keys):
    """Slots 0 to 7 hold the terms at that position of candidate A, slots 8 to 15 of candidate B alone."""
    for slot in range(16):
        position = slot % 8
        index = SWEEP_RULE + position + (256 if slot >= 8 else 0)
        case.rule(index, make_rule(place(position), precedence=position, redirect=1, target=(slot << 8) | position))
    items = []
    for key in keys:
        assert not bits(key, SWEEP_SLOT_BIT, 4)
        for slot in range(16):
            items.append((slot << 8 | len(items) & 0xFF, key | (slot << SWEEP_SLOT_BIT)))
    results = case.keys(items, start=case.now + 4)
    hits = sum(result >> 16 & 1 for result in results)
    assert 0 < hits < len(results), (place(0), hits)


def sweep_terms(case):
    for slot in range(8):
        case.node(1, SWEEP_NODE + slot, make_leaf(SWEEP_RULE + slot, None))
        case.node(1, SWEEP_NODE + 8 + slot, make_leaf(None, SWEEP_RULE + slot))
    case.node(0, make_cut(SWEEP_SLOT_BIT, 4, SWEEP_NODE))
    tcp = make_key(dst=0x0A000001, src=0x0A000002, protocol=6, l4=1, src_port=1000, dst_port=2000,
                   tcp_flags=0x010, length=300, dscp=10)
    icmp = make_key(dst=0x0A000001, src=0x0A000002, protocol=1, l4=1, icmp_type=8, icmp_code=0, length=84)

    # numeric compares at and next to the value
    numeric = [(24, (1, 0, 0), 0x8180), (24, (0, 1, 0), 0x7E01), (24, (0, 0, 1), 0x1234), (24, (1, 1, 0), 0x2222),
               (17, (0, 1, 1), 0x11), (18, (1, 0, 0), 0x0C80), (18, (0, 1, 0), 0x3371), (18, (0, 0, 1), 0x8001),
               (18, (1, 0, 1), 0x4000), (18, (0, 1, 1), 0x00FF)]
    for code, (lt, gt, eq), value in numeric:
        term = make_term(code, value, lt=lt, gt=gt, eq=eq)
        if code == 18:
            keys = lane_keys(tcp, [term], near(value))
        else:
            keys = field_keys(tcp, code, near(value, FIELDS[code][1]))
        sweep(case, single(term), keys)

    # bit masks and prefixes
    masks = [(18, 0, 0, 0x0F21), (18, 1, 0, 0x0F21), (18, 0, 1, 0x00A4), (18, 1, 1, 0x8421), (23, 1, 0, 0x012),
             (25, 0, 1, 0x2A)]
    for code, match, invert, value in masks:
        term = make_term(code, value, bitmask=1, lt=invert, gt=match)
        if code == 18:
            keys = lane_keys(tcp, [term], mask_values(value))
        else:
            keys = field_keys(tcp, code, mask_values(value, FIELDS[code][1]))
        sweep(case, single(term), keys)
    for code, invert, value in ((18, 0, 0x0280), (9, 1, 0x7180)):
        term = make_term(code, value, bitmask=1, lt=invert, eq=1)
        if code == 18:
            keys = lane_keys(tcp, [term], near(value))
        else:
            keys = field_keys(tcp, code, near(value))
        sweep(case, single(term), keys)

    # one port matching, and other components whose value sits in a port
    keys = []
    for protocol, l4 in ((6, 1), (17, 1), (1, 1), (6, 0)):
        for ports in ((80, 1), (1, 80), (1, 1), (80, 80)):
            keys.append(set_field(set_field(set_field(set_field(tcp, PORT_LANES[0], ports[0]), PORT_LANES[1], ports[1]),
                                            FIELDS[17], protocol), (351, 1), l4))
    sweep(case, single(make_term(18, 80, eq=1)), keys)
    for code, value in ((22, 3), (21, 0), (26, 5), (16, 0x1234), (2, 0xABCD), (20, 443)):
        base = icmp if code in (21, 22) else tcp
        keys = [set_field(base, FIELDS[code], value)]
        for lane in (0, 1):
            keys.append(set_field(set_field(base, FIELDS[code], value + 1), PORT_LANES[lane], value))
        if code in (21, 22):
            keys.append(set_field(set_field(keys[0], FIELDS[17], 58), (350, 1), 1))
            keys.append(set_field(set_field(keys[2], FIELDS[17], 6), FIELDS[code], value))
        sweep(case, single(make_term(code, value, eq=1)), keys)

    # products and groups across neighbouring terms
    groups = [
        [make_term(18, 1111, eq=1), make_term(18, 2222, eq=1)],
        [make_term(18, 100, gt=1, eq=1), make_term(18, 200, and_bit=1, lt=1, eq=1)],
        [make_term(18, 1000, gt=1, eq=1), make_term(18, 2000, and_bit=1, lt=1, eq=1), make_term(18, 3333, eq=1)],
        [make_term(18, 5000, eq=1), make_term(18, 1000, gt=1, eq=1), make_term(18, 2000, and_bit=1, lt=1, eq=1)],
    ]
    for terms in groups:
        values = unique([bits(term, 0, 16) + step for term in terms for step in (-1, 0, 1)])
        sweep(case, run_of(terms), lane_keys(tcp, terms, values))
    pairs = [(1111, 2222), (1111, 5), (5, 2222), (2222, 1111), (5, 1111), (1111, 1111)]
    keys = [set_field(set_field(tcp, PORT_LANES[0], s), PORT_LANES[1], d) for s, d in pairs]
    sweep(case, run_of([make_term(18, 1111, eq=1), make_term(19, 2222, and_bit=1, eq=1)]), keys)


def gen_idle_refill():
    case = Case("idle_refill", 61)
    case.control(1, 2)
    # dst bits 5:0 pick rule and policer i at level 2
    case.node(0, make_cut(4, 2, 0))
    for high in range(4):
        case.node(1, high, make_cut(0, 4, 16 * high))
    for i in range(64):
        case.node(2, i, make_leaf(i, None))
        case.rule(i, make_rule([], precedence=1, rate=1, policer=i))
    # rate 1 byte per tick with a burst far above rate x 2^15, and one within it
    case.policer(1, 255 << 12, 1, 0, 255, 12)
    case.policer(2, 29952, 1, 0, 117, 8)
    drain = [(i, make_key(dst=1, length=65535)) for i in range(15)]
    drain += [(0x40 + i, make_key(dst=2, length=65535 if i == 0 else 20000)) for i in range(3)]
    case.keys(drain, start=case.now + 5)
    # the last key takes exactly what is left, so the bucket is empty
    n = case.now + 3
    probe = copy.deepcopy(case.model)
    probe.lookup(make_key(dst=1, length=65535), 0, n)
    case.keys([(0x20, make_key(dst=1, length=bits(probe.policers[1], 0, 24)))], start=n)
    case.drain()
    case.command(TABLE_POLICER, 1)
    case.command(TABLE_POLICER, 2)
    idle_start = case.now + 70000 * 4

    # every other entry is emptied just before an epoch boundary and used again just after it,
    # where a bucket counted as idle would pass the key that an exact refill drops
    others = [i for i in range(64) if i not in (1, 2)]
    for i in others:
        case.policer(i, 255 << 8, 1, 0, 255, 8)
    boundary = (1 << (15 + 2)) - (2 * LEVELS + 6)
    assert case.now < boundary - 200
    case.keys([(0x200 + i, make_key(dst=i, length=255 << 8)) for i in others], start=boundary - 100)
    assert case.now <= boundary
    n = boundary + 20
    results = []
    for i in others:
        probe = copy.deepcopy(case.model)
        probe.lookup(make_key(dst=i, length=65535), 0, n)
        level = bits(probe.policers[i], 0, 24)
        results += case.keys([(0x300 + i, make_key(dst=i, length=level + 1))], start=n)
        n += 1
    assert all(bits(result, 27, 1) for result in results)
    case.drain()
    for i in (0, 14, 63):
        case.command(TABLE_POLICER, i)

    results = case.keys([(0x100, make_key(dst=1, length=32769)), (0x101, make_key(dst=2, length=29952))],
                        start=idle_start)
    results += case.keys([(0x102, make_key(dst=1, length=32768)), (0x103, make_key(dst=2, length=1))],
                         start=case.now + 2)
    # idle grant of rate x 2^15 on the first bucket, exact refill to the burst on the second
    assert [bits(result, 27, 1) for result in results] == [1, 0, 0, 0], results
    case.drain()
    case.command(TABLE_POLICER, 1)
    case.command(TABLE_POLICER, 2)
    return case


def reset_case(name, seed):
    case = Case(name, seed)
    rng = case.rng
    case.control(1, 2)
    templates = [random_key(rng) for _ in range(5)]
    tree = RandomTree(rng, leaf_chance=(0.0, 0.2, 0.2, 0.3, 0.5))
    templates += steered_templates(rng, templates, [tree.root], tree.nodes, range(1, LEVELS + 2))
    # results must not depend on counters, policers or the table error
    for (level, index), value in sorted(tree.nodes.items()):
        case.node(level, index, value)
    case.policer(9, 255 << 15, 255, 7, 255, 15)
    case.policer(10, 0, 0, 0, 1, 0)
    for index in sorted(tree.rules):
        rule = random_rule(rng, rng.choice(templates), (9, 10), most=4)
        rule |= 1 << 251
        case.rule(index, rule)
    case.node(0, tree.root)

    # leave the table error set for the bench to read after a reset
    spare_rule = min(i for i in range(256) if i not in tree.rules)
    case.rule(spare_rule, make_rule([], valid=0))
    case.node(0, make_leaf(spare_rule, None))
    case.keys([(0xE0, make_key(length=64))], start=case.now + 4)
    case.drain()
    case.node(0, tree.root)
    assert case.model.table_error

    spare_table = TABLE_LEVEL[LEVELS]
    spare_index = max(i for i in range(256) if (LEVELS, i) not in tree.nodes)
    case.command(spare_table, spare_index, write=True, data=0)
    pattern = []
    for i in range(192):
        key = mutate_key(rng, rng.choice(templates))
        handle = rng.getrandbits(16)
        case.reached[end_level(case.model, key)] += 1
        result = case.model.lookup(key, handle, 0)
        pattern.append((handle, key, result))
    case.emit("u %x %x 0" % (spare_table, spare_index))
    case.emit("t %d" % len(pattern))
    for handle, key, result in pattern:
        case.emit("q %x %s %013x" % (handle, key_hex(key), result))
    return case


# per case, the rules to write as zero before anything else; filled by main() from a first pass
PREWRITE = {}

GENERATORS = {
    "power_virus": gen_power_virus,
    "random_a": lambda: gen_random("random_a", 71, 2, 0.3),
    "random_b": lambda: gen_random("random_b", 72, 3, 0.7),
    "back_to_back": gen_back_to_back,
    "tables": gen_tables,
    "root_swap": gen_root_swap,
    "directed": gen_directed,
    "idle_refill": gen_idle_refill,
    "reset": lambda: reset_case("reset", 81),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--levels", type=int, default=LEVELS, choices=range(LEVELS_MIN, LEVELS_MAX + 1))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    command = COMMAND
    if args.levels != parser.get_default("levels"):
        command += " --levels %d" % args.levels
    set_levels(args.levels)
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or sorted(GENERATORS):
        case = GENERATORS[name]()
        if case.model.unwritten_rule_reads:
            PREWRITE[name] = set(case.model.unwritten_rule_reads)
            case = GENERATORS[name]()
            if case.model.unwritten_rule_reads:
                sys.exit("%s: rules %s still read before any write" % (name, sorted(case.model.unwritten_rule_reads)))
            case.note("rules written as zero first, since the case reads them before writing them: %s"
                      % ", ".join(str(index) for index in sorted(PREWRITE[name])))
        path = case.save(args.out, command)
        print("%s: %d lines, %d bytes, ends near cycle %d, keys ending at levels 0..%d and in cuts %s"
              % (name, len(case.lines), os.path.getsize(path), case.now, LEVELS, case.reached))
        for text in case.notes:
            print("%s: %s" % (name, text))


if __name__ == "__main__":
    main()
