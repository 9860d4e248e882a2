"""Bit-accurate reference model of numazu_fse.

Keys and commands are applied in slot order. Every key carries its
acceptance cycle n (the core cycle counter C during that cycle), which
fixes its policer timestamp.
"""

KEY_BITS = 352
MASK16 = 0xFFFF

# table codes
TABLE_ROOT = 0
TABLE_CONTROL = 1
TABLE_STATUS = 2
TABLE_LEVEL_BASE = 3
TABLE_RULE = 9
TABLE_COUNTER = 10
TABLE_POLICER = 11

# component codes
CODE_UNUSED = 0
CODE_PROTOCOL = 17
CODE_EITHER_PORT = 18
CODE_DST_PORT = 19
CODE_SRC_PORT = 20
CODE_ICMP_TYPE = 21
CODE_ICMP_CODE = 22
CODE_TCP_FLAGS = 23
CODE_LENGTH = 24
CODE_DSCP = 25
CODE_FRAGMENT = 26
CODE_FLAGS = 27

PACKETS_MAX = (1 << 28) - 1
BYTES_MAX = (1 << 36) - 1


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# key fields

def make_key(dst=0, src=0, protocol=0, src_port=0, dst_port=0, icmp_type=0,
             icmp_code=0, tcp_flags=0, length=0, dscp=0, fragment=0, ipv6=0, l4=0):
    key = dst & ((1 << 128) - 1)
    key |= (src & ((1 << 128) - 1)) << 128
    key |= (protocol & 0xFF) << 256
    key |= (src_port & MASK16) << 264
    key |= (dst_port & MASK16) << 280
    key |= (icmp_type & 0xFF) << 296
    key |= (icmp_code & 0xFF) << 304
    key |= (tcp_flags & 0xFFF) << 312
    key |= (length & MASK16) << 324
    key |= (dscp & 0x3F) << 340
    key |= (fragment & 0xF) << 346
    key |= (ipv6 & 1) << 350
    key |= (l4 & 1) << 351
    return key


def key_length(key):
    return bits(key, 324, 16)


def component_data(key, code):
    """Returns (lane 0, lane 1) data, or None for a reserved code."""
    if 1 <= code <= 8:
        d = bits(key, 16 * (code - 1), 16)
    elif 9 <= code <= 16:
        d = bits(key, 128 + 16 * (code - 9), 16)
    elif code == CODE_PROTOCOL:
        d = bits(key, 256, 8)
    elif code == CODE_EITHER_PORT:
        return bits(key, 264, 16), bits(key, 280, 16)
    elif code == CODE_DST_PORT:
        d = bits(key, 280, 16)
    elif code == CODE_SRC_PORT:
        d = bits(key, 264, 16)
    elif code == CODE_ICMP_TYPE:
        d = bits(key, 296, 8)
    elif code == CODE_ICMP_CODE:
        d = bits(key, 304, 8)
    elif code == CODE_TCP_FLAGS:
        d = bits(key, 312, 12)
    elif code == CODE_LENGTH:
        d = bits(key, 324, 16)
    elif code == CODE_DSCP:
        d = bits(key, 340, 6)
    elif code == CODE_FRAGMENT:
        d = bits(key, 346, 4)
    elif code == CODE_FLAGS:
        d = bits(key, 350, 2)
    else:
        return None
    return d, d


def gate_open(key, code):
    l4 = bits(key, 351, 1)
    protocol = bits(key, 256, 8)
    ipv6 = bits(key, 350, 1)
    if code in (CODE_EITHER_PORT, CODE_DST_PORT, CODE_SRC_PORT):
        return l4 and protocol in (6, 17)
    if code == CODE_TCP_FLAGS:
        return l4 and protocol == 6
    if code in (CODE_ICMP_TYPE, CODE_ICMP_CODE):
        return l4 and protocol == (58 if ipv6 else 1)
    return True


# terms and rules

def make_term(code=0, value=0, and_bit=0, bitmask=0, lt=0, gt=0, eq=0):
    op = (and_bit << 4) | (bitmask << 3) | (lt << 2) | (gt << 1) | eq
    return (value & MASK16) | ((code & 0x1F) << 16) | (op << 21)


def compare(op, d, v):
    lt, gt, eq = bits(op, 2, 1), bits(op, 1, 1), bits(op, 0, 1)
    if not bits(op, 3, 1):
        return bool((lt and d < v) or (gt and d > v) or (eq and d == v))
    if eq:
        mask = ~(v ^ ((v - 1) & MASK16)) & MASK16
        m = ((d ^ v) & mask) == 0
    elif gt:
        m = (d & v) == v
    else:
        m = (d & v) != 0
    return bool(m) != bool(lt)


def make_rule(terms=(), precedence=0, rate=0, policer=0, redirect=0, target=0,
              mark=0, dscp=0, valid=1):
    word = 0
    for t, term in enumerate(terms):
        word |= term << (26 * t)
    word |= (precedence & 0xFFF) << 208
    action = (rate & 1) | ((policer & 0x3F) << 1) | ((redirect & 1) << 7)
    action |= ((target & MASK16) << 8) | ((mark & 1) << 24) | ((dscp & 0x3F) << 25)
    word |= action << 220
    word |= (valid & 1) << 251
    return word


def rule_terms(rule):
    return [bits(rule, 26 * t, 26) for t in range(8)]


def rule_match(rule, key):
    """Returns (match, table_error) for one candidate rule word."""
    if not bits(rule, 251, 1):
        return False, True
    error = False
    groups = []
    previous_code = None
    for term in rule_terms(rule):
        value = bits(term, 0, 16)
        code = bits(term, 16, 5)
        op = bits(term, 21, 5)
        if code == CODE_UNUSED:
            lanes = (True, True)
        else:
            data = component_data(key, code)
            if data is None:
                error = True
                lanes = (False, False)
            else:
                open_gate = gate_open(key, code)
                lanes = tuple(open_gate and compare(op, d, value) for d in data)
        if code != previous_code:
            groups.append([[lanes]])
        elif not bits(op, 4, 1):
            groups[-1].append([lanes])
        else:
            groups[-1][-1].append(lanes)
        previous_code = code
    match = True
    for group in groups:
        lane_result = []
        for lane in (0, 1):
            lane_result.append(any(all(t[lane] for t in product) for product in group))
        match = match and (lane_result[0] or lane_result[1])
    return match, error


# tree nodes

def make_leaf(a=None, b=None):
    node = 1 << 63
    if a is not None:
        node |= (a & 0xFF) | (1 << 8)
    if b is not None:
        node |= ((b & 0xFF) << 9) | (1 << 17)
    return node


def make_cut(start, width, base):
    return (start & 0x1FF) | (((width - 1) & 3) << 9) | ((base & 0xFF) << 11)


def child_index(node, key):
    start = bits(node, 0, 9)
    width = bits(node, 9, 2) + 1
    base = bits(node, 11, 8)
    w = (key >> start) & ((1 << width) - 1) if start < KEY_BITS else 0
    return (base + w) & 0xFF


# policer words

def make_policer(tokens, rate_m, rate_e, burst_m, burst_e, last=0):
    return ((tokens & 0xFFFFFF) | ((last & MASK16) << 24) | ((rate_m & 0xFF) << 40)
            | ((rate_e & 0xF) << 48) | ((burst_m & 0xFF) << 52) | ((burst_e & 0xF) << 60))


def policer_burst(word):
    return bits(word, 52, 8) << bits(word, 60, 4)


def make_counter(packets, octets):
    return ((packets & PACKETS_MAX) << 36) | (octets & BYTES_MAX)


class FseModel:
    def __init__(self, levels=4):
        self.levels = levels
        self.latency = 2 * levels + 9
        self.root = 0
        self.tree = [[0] * 256 for _ in range(levels)]
        self.rules = [0] * 512
        self.counters = [0] * 512
        self.policers = [0] * 64
        # the tables hold no defined value until written; the generator uses this to write every rule a key reaches
        self.rule_written = [False] * 512
        self.unwritten_rule_reads = set()
        self.reset_core()

    def reset_core(self):
        self.control = 0x20
        self.table_error = 0
        self.touched = [None] * 64

    # control register

    @property
    def enable(self):
        return self.control & 1

    @property
    def tick_shift(self):
        return max(bits(self.control, 4, 4), 2)

    def timestamp(self, n):
        unwrapped = (n + 2 * self.levels + 6) >> self.tick_shift
        return unwrapped & MASK16, unwrapped >> 15

    # tree walk

    def candidates(self, key):
        node = self.root
        for level in range(self.levels):
            if not bits(node, 63, 1):
                node = self.tree[level][child_index(node, key)]
        if bits(node, 63, 1):
            a = bits(node, 0, 8) if bits(node, 8, 1) else None
            b = bits(node, 9, 8) if bits(node, 17, 1) else None
        else:
            a = b = child_index(node, key)
        return a, b

    # key lookup

    def lookup(self, key, handle, n):
        handle &= MASK16
        if not self.enable:
            return handle
        a, b = self.candidates(key)
        winner = None
        for rule_index in ((a,) if a is not None else ()) + ((256 + b,) if b is not None else ()):
            if not self.rule_written[rule_index]:
                self.unwritten_rule_reads.add(rule_index)
            match, error = rule_match(self.rules[rule_index], key)
            if error:
                self.table_error = 1
            if match:
                precedence = bits(self.rules[rule_index], 208, 12)
                if winner is None or precedence < winner[1]:
                    winner = (rule_index, precedence)
        if winner is None:
            return handle
        rule_index = winner[0]
        rule = self.rules[rule_index]
        length = key_length(key)

        packets = bits(self.counters[rule_index], 36, 28)
        octets = bits(self.counters[rule_index], 0, 36)
        self.counters[rule_index] = make_counter(min(packets + 1, PACKETS_MAX),
                                                 min(octets + length, BYTES_MAX))

        rate_enable = bits(rule, 220, 1)
        drop = 0
        if rate_enable:
            drop = self.police(bits(rule, 221, 6), length, n)
        redirect = bits(rule, 227, 1)
        mark = bits(rule, 244, 1)
        result = handle | (1 << 16) | (rule_index << 17) | (rate_enable << 26) | (drop << 27)
        result |= redirect << 28
        if redirect:
            result |= bits(rule, 228, 16) << 29
        result |= mark << 45
        if mark:
            result |= bits(rule, 245, 6) << 46
        return result

    def police(self, index, length, n):
        word = self.policers[index]
        tokens = bits(word, 0, 24)
        last = bits(word, 24, 16)
        rate_m = bits(word, 40, 8)
        rate = rate_m << bits(word, 48, 4)
        burst = policer_burst(word)
        stamp, epoch = self.timestamp(n)
        touched = self.touched[index]
        idle = touched is None or touched < epoch - 1
        refill = rate << 15 if idle else rate * ((stamp - last) & MASK16)
        level = min(tokens + refill, burst)
        if rate_m == 0:
            drop, tokens = 1, level
        elif level >= length:
            drop, tokens = 0, level - length
        else:
            drop, tokens = 1, level
        self.policers[index] = (word & ~((1 << 40) - 1)) | (stamp << 24) | tokens
        self.touched[index] = epoch
        return drop

    # commands

    def command(self, word, window, n=0):
        """Runs one command. Returns the window after the command."""
        index = bits(word, 0, 9)
        table = bits(word, 16, 4)
        write = bits(word, 31, 1)
        response = 0
        if table == TABLE_ROOT:
            if write:
                self.root = window & ((1 << 64) - 1)
            response = self.root
        elif table == TABLE_CONTROL:
            if write:
                self.control = window & 0xF1
            response = self.control
        elif table == TABLE_STATUS:
            if not write:
                response = self.table_error
                self.table_error = 0
        elif TABLE_LEVEL_BASE + 1 <= table <= TABLE_LEVEL_BASE + self.levels:
            level = table - TABLE_LEVEL_BASE - 1
            if write:
                self.tree[level][index & 0xFF] = window & ((1 << 64) - 1)
            response = self.tree[level][index & 0xFF]
        elif table == TABLE_RULE:
            if write:
                old = self.counters[index]
                self.rules[index] = window & ((1 << 256) - 1)
                self.rule_written[index] = True
                self.counters[index] = 0
                return old
            response = self.rules[index]
        elif table == TABLE_COUNTER:
            if write:
                self.counters[index] = window & ((1 << 64) - 1)
            else:
                response = self.counters[index]
                self.counters[index] = 0
        elif table == TABLE_POLICER:
            entry = index & 0x3F
            if write:
                stamp, epoch = self.timestamp(n)
                value = window & ((1 << 64) - 1)
                self.policers[entry] = (value & ~(MASK16 << 24)) | (stamp << 24)
                self.touched[entry] = epoch
            response = self.policers[entry]
        if write:
            return window
        return response
