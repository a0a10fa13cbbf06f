#!/usr/bin/env python3
# Ashuelot-RRF reference model

import argparse
import copy
import os
import random
import re
import sys
from dataclasses import dataclass, field

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIR)
PACKAGE_FILE = os.path.join(ROOT, "rtl", "rrf_pkg.sv")
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# Readings of the specification that are open to choice. Each is used in one
# place only, so a change of reading is a change of one value here.

# Flags reach the fitter in the event-end word, after every chain, so only the
# last record of an event can carry capped.
CAPPED_ON_LAST_RECORD_ONLY = True

# An event's dropped passes saturate at the 12-bit count of the partition.
PAIRS_DROPPED_MAX = 4095

# A build cut by the pair cap inside a group still drains that group's tail.
GROUP_TAIL_ON_PAIR_CAP = True

# An event with no hits still runs its generations (GEN_TAIL each) and the
# extractor tail, as the cycle formula reads.
EMPTY_EVENT_RUNS_GENERATIONS = True

# The turn window bounds are 5-bit two's complement, like the turn itself.
CURV_BOUNDS_SIGNED = True

# A claim of hit h in generation g issues at this offset from the start of
# the generation plus h. Only claim distances are fixed by the specification.
CLAIM_OFFSET = 0

# An event whose words are all marker words goes on as an empty event.
ALL_MARKERS_IS_EMPTY = True

PACKAGE_NEEDED = [
    "COLUMNS", "MAX_HITS", "SECTORS", "SLOTS", "MAX_SEGMENTS", "PAIR_CYCLES",
    "LOAD_TAIL", "PREFIX_CYCLES", "SORT_TAIL", "GROUP_TAIL", "GEN_TAIL",
    "EXTRACT_TAIL", "TOP_TURN", "EVENT_BOUND", "GEN_MAX",
    "SEP_MIN_DEFAULT", "SEP_MAX_DEFAULT", "TIME_WIN_DEFAULT",
    "CURV_MIN_DEFAULT", "CURV_MAX_DEFAULT", "GEN_LIMIT_DEFAULT",
    "MIN_HITS_DEFAULT", "MISR_POLY",
]

DIRECTION_THRESHOLDS = (25, 78, 137, 210)
OWNER_LATENCY = 3
QUOTIENT_MIN, QUOTIENT_MAX = -8192, 8191
R2_MAX = 65535


class ModelError(Exception):
    pass


# package constants

def _tokenize(text):
    tokens = []
    pattern = re.compile(
        r"\s*(?:(\d+)?'[sS]?([dDhHbBoO])([0-9a-fA-F_xXzZ?]+)|(\d[\d_]*)|([A-Za-z_]\w*)"
        r"|(>=|<=|==|!=|<<|>>|[-+*/%()?:<>]))")
    position = 0
    text = text.strip()
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            raise ModelError("cannot read '%s' at '%s'" % (text, text[position:]))
        position = match.end()
        if match.group(2):
            base = {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                raise ModelError("unknown bits in '%s'" % text)
            tokens.append(("num", int(digits, base)))
        elif match.group(4):
            tokens.append(("num", int(match.group(4).replace("_", ""))))
        elif match.group(5):
            tokens.append(("name", match.group(5)))
        else:
            tokens.append(("op", match.group(6)))
    return tokens


class _ExpressionParser:
    def __init__(self, text, names):
        self.text = text
        self.tokens = _tokenize(text)
        self.position = 0
        self.names = names

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token != ("op", value):
            raise ModelError("expected '%s' in '%s'" % (value, self.text))
        self.position += 1
        return token

    def parse(self):
        value = self.ternary()
        if self.peek()[0] != "end":
            raise ModelError("trailing text in '%s'" % self.text)
        return value

    def ternary(self):
        condition = self.comparison()
        if self.peek() == ("op", "?"):
            self.take("?")
            first = self.ternary()
            self.take(":")
            second = self.ternary()
            return first if condition else second
        return condition

    def comparison(self):
        value = self.additive()
        operators = {">": int.__gt__, "<": int.__lt__, ">=": int.__ge__,
                     "<=": int.__le__, "==": int.__eq__, "!=": int.__ne__}
        while self.peek()[0] == "op" and self.peek()[1] in operators:
            operator = self.take()[1]
            value = int(operators[operator](value, self.additive()))
        return value

    def additive(self):
        value = self.multiplicative()
        while self.peek() in (("op", "+"), ("op", "-")):
            if self.take()[1] == "+":
                value += self.multiplicative()
            else:
                value -= self.multiplicative()
        return value

    def multiplicative(self):
        value = self.unary()
        while self.peek() in (("op", "*"), ("op", "/"), ("op", "%")):
            operator = self.take()[1]
            right = self.unary()
            if operator == "*":
                value *= right
            elif right == 0:
                raise ModelError("division by zero in '%s'" % self.text)
            elif operator == "/":
                # round towards zero, as SystemVerilog does
                quotient = abs(value) // abs(right)
                value = quotient if (value >= 0) == (right >= 0) else -quotient
            else:
                value = abs(value) % abs(right) * (1 if value >= 0 else -1)
        return value

    def unary(self):
        token = self.peek()
        if token == ("op", "-"):
            self.take()
            return -self.unary()
        if token == ("op", "+"):
            self.take()
            return self.unary()
        if token == ("op", "("):
            self.take()
            value = self.ternary()
            self.take(")")
            return value
        if token[0] == "num":
            self.take()
            return token[1]
        if token[0] == "name":
            self.take()
            if token[1] not in self.names:
                raise ModelError("unknown name %s in '%s'" % (token[1], self.text))
            return self.names[token[1]]
        raise ModelError("cannot read '%s'" % self.text)


def read_package(path=PACKAGE_FILE):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ModelError("cannot open package %s: %s" % (path, error))
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    constants = {}
    for statement in re.findall(r"\blocalparam\b(.*?);", text, flags=re.S):
        statement = " ".join(statement.split())
        match = re.fullmatch(r"(int|logic\s*\[\s*\d+\s*:\s*0\s*\])\s+([A-Za-z_]\w*)\s*=\s*(.+)",
                             statement)
        if not match:
            raise ModelError("cannot parse package line: localparam %s;" % statement)
        kind, name, expression = match.groups()
        value = _ExpressionParser(expression, constants).parse()
        if kind != "int":
            width = int(re.search(r"\[\s*(\d+)", kind).group(1)) + 1
            if value < 0 or value >> width:
                raise ModelError("%s does not fit %d bits" % (name, width))
        constants[name] = value
    missing = [name for name in PACKAGE_NEEDED if name not in constants]
    if missing:
        raise ModelError("package lacks %s" % ", ".join(missing))
    return constants


class Package:
    def __init__(self, path=PACKAGE_FILE):
        self.values = read_package(path)
        for name, value in self.values.items():
            setattr(self, name, value)
        self.check()

    def check(self):
        if not 2 <= self.COLUMNS <= 18:
            raise ModelError("COLUMNS %d outside 2 to 18" % self.COLUMNS)
        if self.MAX_HITS != 256 or self.SECTORS != 64 or self.SLOTS != 4:
            raise ModelError("model is written for 256 hits, 64 sectors, 4 slots")
        if not 0 <= self.GEN_MAX <= 6:
            raise ModelError("GEN_MAX %d outside 0 to 6" % self.GEN_MAX)

    def worst_cycles(self, generations):
        groups = (self.MAX_HITS + self.COLUMNS - 1) // self.COLUMNS
        return (self.MAX_HITS + self.LOAD_TAIL + self.PREFIX_CYCLES
                + self.MAX_HITS + self.SORT_TAIL
                + self.MAX_HITS + self.PAIR_CYCLES + groups * self.GROUP_TAIL
                + 2 * self.MAX_SEGMENTS
                + generations * (self.MAX_HITS + self.GEN_TAIL)
                + 3 * self.MAX_HITS + self.EXTRACT_TAIL)


# configuration

@dataclass
class Config:
    sep_min: int
    sep_max: int
    time_win: int
    curv_min: int
    curv_max: int
    gen_limit: int
    min_hits: int
    enable: int = 1

    @classmethod
    def default(cls, package):
        return cls(package.SEP_MIN_DEFAULT, package.SEP_MAX_DEFAULT, package.TIME_WIN_DEFAULT,
                   package.CURV_MIN_DEFAULT, package.CURV_MAX_DEFAULT,
                   package.GEN_LIMIT_DEFAULT, package.MIN_HITS_DEFAULT, 1)

    @classmethod
    def from_registers(cls, sep, time_win, curv, gen, ctrl):
        return cls(sep & 0xFF, (sep >> 8) & 0xFF, time_win & 0xFF, curv & 0x1F,
                   (curv >> 8) & 0x1F, gen & 0x7, (gen >> 8) & 0xFF, ctrl & 1)

    def registers(self):
        return [self.sep_min | self.sep_max << 8, self.time_win,
                self.curv_min | self.curv_max << 8, self.gen_limit | self.min_hits << 8,
                self.enable]

    def curv_window(self):
        low, high = self.curv_min, self.curv_max
        if CURV_BOUNDS_SIGNED:
            low = low - 32 if low >= 16 else low
            high = high - 32 if high >= 16 else high
        return low, high

    def fit_min_hits(self):
        return max(3, self.min_hits)


# geometry

def sector_of(x, y):
    return (y >> 7) * 8 + (x >> 7)


def fine_angle(p, q):
    return sum(1 for threshold in DIRECTION_THRESHOLDS if 256 * q > threshold * p)


def direction(dx, dy):
    ax, ay = abs(dx), abs(dy)
    alpha = fine_angle(ax, ay) if ay <= ax else 8 - fine_angle(ay, ax)
    if dx >= 0 and dy >= 0:
        return alpha
    if dx < 0 and dy >= 0:
        return 16 - alpha
    if dx < 0:
        return 16 + alpha
    return (32 - alpha) % 32


def turn(dir_p, dir_q):
    value = (dir_q - dir_p - 16) % 32
    return value - 32 if value >= 16 else value


def is_forward_neighbour(anchor_sector, candidate_sector):
    if anchor_sector == candidate_sector:
        return True
    bx, by = anchor_sector % 8, anchor_sector // 8
    cx, cy = candidate_sector % 8, candidate_sector // 8
    return (cx, cy) in ((bx + 1, by), (bx - 1, by + 1), (bx, by + 1), (bx + 1, by + 1))


def entry_bank(hit, slot):
    return 2 * (hit % 2) + slot // 2


# input at the top

@dataclass
class InputEvent:
    number: int
    hits: list
    dropped: int
    words: int
    markers: int

    @property
    def empty(self):
        return not self.hits

    @property
    def overflow(self):
        return self.dropped > 0


def hit_fields(word):
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0xFF


def hit_word(x, y, t, marker=False):
    return (int(marker) << 31) | (t & 0xFF) << 20 | (y & 0x3FF) << 10 | (x & 0x3FF)


def split_events(stream, max_hits=256):
    events = []
    hits, dropped, words, markers = [], 0, 0, 0
    for last, word in stream:
        words += 1
        if word >> 31:
            markers += 1
        elif len(hits) < max_hits:
            hits.append(hit_fields(word))
        else:
            dropped += 1
        if last:
            if not hits and not ALL_MARKERS_IS_EMPTY and words > 1:
                raise ModelError("event %d has no hit and more than one word" % len(events))
            events.append(InputEvent(len(events), hits, dropped, words, markers))
            hits, dropped, words, markers = [], 0, 0, 0
    if words:
        raise ModelError("stream ends inside an event (%d words without hit_last)" % words)
    return events


# owner table

def owner_word(length, claimer):
    return 0x8000 | (length & 7) << 12 | (claimer & 0xFF)


def owner_fields(word):
    return word >> 15 & 1, word >> 12 & 7, word & 0xFF


def claim_wins(length, claimer, stored):
    valid, stored_length, stored_claimer = owner_fields(stored)
    return (not valid or length > stored_length
            or (length == stored_length and claimer < stored_claimer))


@dataclass
class Claim:
    cycle: int
    generation: int
    target: int
    length: int
    claimer: int
    source: str = ""
    distance: int = 0
    stored: int = 0
    result: int = 0
    won: bool = False


class OwnerTable:
    """Five-cycle read-modify-write with a bypass from the three claims before."""

    def __init__(self, size=256):
        self.memory = [None] * size
        self.writes = {}
        self.history = []
        self.last_cycle = None

    def clear(self, count):
        for address in range(count):
            self.memory[address] = 0

    def _settle(self, cycle):
        for write_cycle in sorted(c for c in self.writes if c < cycle):
            address, word = self.writes.pop(write_cycle)
            self.memory[address] = word

    def claim(self, claim):
        cycle = claim.cycle
        if self.last_cycle is not None and cycle <= self.last_cycle:
            raise ModelError("claims must come one a cycle in order")
        self.last_cycle = cycle

        # read port A in the claim cycle
        self._settle(cycle)
        pending = self.writes.get(cycle)
        if pending is not None and pending[0] == claim.target:
            macro_word = None
        else:
            macro_word = self.memory[claim.target]

        # bypass from the three claims before, newest first
        stored, source, distance = None, "macro", 0
        for earlier in reversed(self.history):
            gap = cycle - earlier.cycle
            if gap > OWNER_LATENCY:
                break
            if earlier.target == claim.target:
                stored, source, distance = earlier.result, "bypass", gap
                break
        if stored is None:
            if macro_word is None:
                raise ModelError("claim at cycle %d used undefined macro data" % cycle)
            stored = macro_word

        # compare and select, write on port B three cycles later
        won = claim_wins(claim.length, claim.claimer, stored)
        claim.stored = stored
        claim.result = owner_word(claim.length, claim.claimer) if won else stored
        claim.won = won
        claim.source = source
        self.writes[cycle + OWNER_LATENCY] = (claim.target, claim.result)
        self.history.append(claim)
        if len(self.history) > OWNER_LATENCY:
            self.history.pop(0)

    def finish(self):
        self._settle(1 << 62)
        self.history = []

    def read(self, address):
        word = self.memory[address]
        if word is None:
            raise ModelError("owner word %d read before it was cleared" % address)
        return word


def ideal_owners(claims, count):
    owners = [0] * count
    for claim in claims:
        if claim_wins(claim.length, claim.claimer, owners[claim.target]):
            owners[claim.target] = owner_word(claim.length, claim.claimer)
    return owners


# fitter

RECIP = [0] + [65536 // n for n in range(1, 257)]


@dataclass
class Fit:
    valid: bool
    reason: str = ""
    cx2: int = 0
    cy2: int = 0
    r2: int = 0
    sat: bool = False
    terms: dict = field(default_factory=dict)


def fit_circle(points):
    n = len(points)
    x0, y0 = points[0][0], points[0][1]
    su = sv = suu = svv = suv = sur = svr = 0
    for point in points:
        u, v = point[0] - x0, point[1] - y0
        radius = u * u + v * v
        su += u
        sv += v
        suu += u * u
        svv += v * v
        suv += u * v
        sur += u * radius
        svr += v * radius
    sr = suu + svv
    a = n * suu - su * su
    b = n * suv - su * sv
    c = n * svv - sv * sv
    p = n * sur - su * sr
    q = n * svr - sv * sr
    det = a * c - b * b
    terms = dict(n=n, Su=su, Sv=sv, Suu=suu, Svv=svv, Suv=suv, Sr=sr, Sur=sur, Svr=svr,
                 A=a, B=b, C=c, P=p, Q=q, det=det)
    if det <= 0:
        return Fit(False, "det <= 0", terms=terms)
    num_x = p * c - q * b
    num_y = a * q - b * p
    qx = num_x // det
    qy = num_y // det
    cx2 = 2 * x0 + qx
    cy2 = 2 * y0 + qy
    c_num = sr - qx * su - qy * sv
    r2 = (qx * qx + qy * qy) // 4 + (c_num * RECIP[n]) // 65536
    terms.update(num_x=num_x, num_y=num_y, qx=qx, qy=qy, c_num=c_num, r2_raw=r2)
    if not (QUOTIENT_MIN <= qx <= QUOTIENT_MAX and QUOTIENT_MIN <= qy <= QUOTIENT_MAX):
        return Fit(False, "quotient out of range", terms=terms)
    if not (-8192 <= cx2 <= 8191 and -8192 <= cy2 <= 8191):
        return Fit(False, "centre out of range", terms=terms)
    if r2 < 0:
        return Fit(False, "r2 < 0", terms=terms)
    sat = r2 > R2_MAX
    return Fit(True, "", cx2, cy2, min(r2, R2_MAX), sat, terms)


# records

def pack_record(eoe, no_ring, capped, sat, event, hits, cx2, cy2, r2):
    return (int(eoe) << 63 | int(no_ring) << 62 | int(capped) << 61 | int(sat) << 60
            | (event & 0xFF) << 52 | (min(hits, 255) & 0xFF) << 44
            | (cx2 & 0x3FFF) << 30 | (cy2 & 0x3FFF) << 16 | (r2 & 0xFFFF))


def unpack_record(word):
    def signed14(value):
        return value - (1 << 14) if value >> 13 else value
    return dict(eoe=word >> 63 & 1, no_ring=word >> 62 & 1, capped=word >> 61 & 1,
                sat=word >> 60 & 1, event=word >> 52 & 0xFF, hits=word >> 44 & 0xFF,
                cx2=signed14(word >> 30 & 0x3FFF), cy2=signed14(word >> 16 & 0x3FFF),
                r2=word & 0xFFFF)


# partition

@dataclass
class Group:
    index: int
    anchors: int
    range_a: tuple
    range_b: tuple
    candidates: int = 0
    streamed: int = 0
    stalls: int = 0
    tested: int = 0
    passes: int = 0
    accepted: int = 0
    cut: bool = False

    def cycles(self, package):
        tail = package.GROUP_TAIL if (not self.cut or GROUP_TAIL_ON_PAIR_CAP) else 0
        return self.anchors + self.candidates + self.stalls + tail


@dataclass
class Segment:
    anchor: int
    candidate: int
    direction: int
    slot_anchor: int
    slot_candidate: int
    group: int
    same_bank: bool


@dataclass
class Chain:
    start: int
    hits: list
    closed: bool
    fit: Fit = None
    dropped: str = ""


@dataclass
class PartitionResult:
    n_hits: int
    words: int
    overflow: bool
    generations: int
    gen_clamped: bool
    sorted_hits: list = field(default_factory=list)
    arrival_of: list = field(default_factory=list)
    sector_end: list = field(default_factory=list)
    groups: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    degree: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    pair_capped: bool = False
    seg_capped: bool = False
    anchors_dropped: int = 0
    pairs_dropped: int = 0
    ok_history: list = field(default_factory=list)
    claims: list = field(default_factory=list)
    owners: list = field(default_factory=list)
    chains: list = field(default_factory=list)
    chain_words: list = field(default_factory=list)
    entry_states: list = field(default_factory=list)
    phases: dict = field(default_factory=dict)
    phase_start: dict = field(default_factory=dict)

    @property
    def cycles(self):
        return sum(self.phases.values())

    @property
    def flags(self):
        return (int(self.overflow) | int(self.pair_capped) << 1
                | int(self.seg_capped) << 2 | int(self.gen_clamped) << 3)

    @property
    def capped(self):
        return self.flags != 0

    @property
    def candidates(self):
        return sum(group.candidates for group in self.groups)

    @property
    def pairs_tested(self):
        return sum(group.tested for group in self.groups)

    @property
    def passes(self):
        return sum(group.passes for group in self.groups)


def run_partition(hits, overflow, config, package):
    """Run one event through a partition; hits are (x, y, t) in arrival order."""
    n = len(hits)
    if n > package.MAX_HITS:
        raise ModelError("a partition takes at most %d hits" % package.MAX_HITS)
    generations = min(config.gen_limit, package.GEN_MAX)
    result = PartitionResult(n_hits=n, words=max(n, 1), overflow=overflow,
                             generations=generations,
                             gen_clamped=config.gen_limit > package.GEN_MAX)

    # load and sort by sector, stable in arrival order
    sectors = [sector_of(x, y) for x, y, _ in hits]
    order = sorted(range(n), key=lambda i: (sectors[i], i))
    result.sorted_hits = [hits[i] for i in order]
    result.arrival_of = order
    sector = [sectors[i] for i in order]
    end = [0] * package.SECTORS
    for s in range(package.SECTORS):
        end[s] = sum(1 for value in sector if value <= s)
    result.sector_end = end
    phases = result.phases
    phases["load"] = result.words + package.LOAD_TAIL
    phases["sector starts"] = package.PREFIX_CYCLES
    phases["sort"] = n + package.SORT_TAIL

    _build(result, sector, end, config, package)
    phases["anchors"] = sum(group.anchors for group in result.groups)
    phases["pair streaming"] = sum(group.candidates for group in result.groups)
    phases["write stalls"] = sum(group.stalls for group in result.groups)
    phases["group tails"] = sum(group.cycles(package) - group.anchors - group.candidates
                                - group.stalls for group in result.groups)

    ca_start = sum(phases.values())
    _generations(result, ca_start, config, package)
    if n or EMPTY_EVENT_RUNS_GENERATIONS:
        phases["generations"] = generations * (n + package.GEN_TAIL)
    else:
        phases["generations"] = 0

    _extract(result, package)
    phases["extraction"] = (sum(1 + 2 * len(chain.hits) for chain in result.chains)
                            + package.EXTRACT_TAIL)

    start = 0
    for name, cycles in phases.items():
        result.phase_start[name] = start
        start += cycles
    return result


def _build(result, sector, end, config, package):
    hits = result.sorted_hits
    n = len(hits)
    columns = package.COLUMNS
    degree = [0] * n
    entries = [[] for _ in range(n)]
    sep_min2, sep_max2 = config.sep_min ** 2, config.sep_max ** 2
    issued = 0

    def start_of(s):
        return end[s - 1] if s > 0 else 0

    for g in range((n + columns - 1) // columns):
        first = g * columns
        last = min(first + columns, n) - 1

        # check the pair cap before the group
        if issued >= package.PAIR_CYCLES:
            result.pair_capped = True
            result.anchors_dropped = n - first
            break

        # candidate ranges of the group, without the sectors past a row edge
        s_lo, s_hi = sector[first], sector[last]
        a_last = end[s_hi if s_hi % 8 == 7 else s_hi + 1] - 1
        range_a = (last + 1, a_last)
        if s_lo >= package.SECTORS - 8:
            range_b = (0, -1)
        else:
            b_first = s_lo + 8 if s_lo % 8 == 0 else s_lo + 7
            b_last = min(s_hi + 8 if s_hi % 8 == 7 else s_hi + 9, package.SECTORS - 1)
            range_b = (max(start_of(b_first), a_last + 1), end[b_last] - 1)
        group = Group(g, last - first + 1, range_a, range_b)
        result.groups.append(group)

        # Each anchor after the first is a candidate of the columns loaded before it, one
        # a cycle. Each range is then streamed two consecutive hits a cycle, the last
        # one alone when the range is odd; no cycle takes hits of both ranges.
        cycles = [([j], False) for j in range(first + 1, last + 1)]
        for low, high in (range_a, range_b):
            cycles += [(list(range(j, min(j + 2, high + 1))), True)
                       for j in range(low, high + 1, 2)]

        for shown, counted in cycles:
            # check the pair cap before each range cycle
            if counted:
                if issued >= package.PAIR_CYCLES:
                    result.pair_capped = True
                    result.anchors_dropped = n - first
                    group.cut = True
                    break
                issued += 1
                group.candidates += 1
                group.streamed += len(shown)
            write_cycles = 0

            # test every column, the lower candidate first, accept in column order
            for j in shown:
                xb, yb, tb = hits[j]
                for a in range(first, last + 1):
                    if j <= a or not is_forward_neighbour(sector[a], sector[j]):
                        continue
                    group.tested += 1
                    xa, ya, ta = hits[a]
                    dx, dy = xb - xa, yb - ya
                    distance2 = dx * dx + dy * dy
                    if not (sep_min2 <= distance2 <= sep_max2 and abs(tb - ta) <= config.time_win):
                        continue
                    group.passes += 1
                    if (degree[a] >= package.SLOTS or degree[j] >= package.SLOTS
                            or len(result.segments) >= package.MAX_SEGMENTS):
                        result.pairs_dropped += 1
                        result.seg_capped = True
                        continue
                    code = direction(dx, dy)
                    slot_a, slot_b = degree[a], degree[j]
                    same_bank = entry_bank(a, slot_a) == entry_bank(j, slot_b)
                    entries[a].append((j, code))
                    entries[j].append((a, (code + 16) % 32))
                    degree[a] += 1
                    degree[j] += 1
                    result.segments.append(Segment(a, j, code, slot_a, slot_b, g, same_bank))
                    group.accepted += 1
                    write_cycles += 2 if same_bank else 1
            group.stalls += max(0, write_cycles - 1)
        if group.cut:
            break

    # the partition counts an event's dropped passes in 12 bits, saturating
    result.pairs_dropped = min(result.pairs_dropped, PAIRS_DROPPED_MAX)
    result.degree = degree
    result.entries = entries


def _generations(result, ca_start, config, package):
    n = result.n_hits
    entries = result.entries
    curv_low, curv_high = config.curv_window()
    state = [[1] * len(entries[h]) for h in range(n)]
    ok = [result.degree[h] >= 2 for h in range(n)]
    result.ok_history = [ok]
    table = OwnerTable()
    table.clear(n)

    for g in range(1, result.generations + 1):
        generation_start = ca_start + (g - 1) * (n + package.GEN_TAIL)
        next_ok = [False] * n
        for h in range(n):
            # update the live entries of the hit
            survived = []
            for slot, (partner, _) in enumerate(entries[h]):
                if state[h][slot] == g and ok[h] and ok[partner]:
                    state[h][slot] = g + 1
                    survived.append(slot)

            # find the lowest slot q with a turn in the window
            target = None
            for q in survived:
                for p in survived:
                    if p != q and curv_low <= turn(entries[h][p][1], entries[h][q][1]) <= curv_high:
                        target = entries[h][q][0]
                        break
                if target is not None:
                    break
            if target is None:
                continue
            next_ok[h] = True
            claim = Claim(generation_start + CLAIM_OFFSET + h, g, target, g + 1, h)
            table.claim(claim)
            result.claims.append(claim)
        ok = next_ok
        result.ok_history.append(ok)

    table.finish()
    result.owners = [table.read(h) for h in range(n)]
    if result.owners != ideal_owners(result.claims, n):
        raise ModelError("owner pipeline differs from the longest-claim rule")

    # distance of each claim to the claim before it on the same target
    last_claim = {}
    for claim in result.claims:
        if claim.target in last_claim:
            claim.distance = claim.cycle - last_claim[claim.target]
        last_claim[claim.target] = claim.cycle
    result.entry_states = state


def _extract(result, package):
    n = result.n_hits
    g = result.generations
    candidates = result.ok_history[-1] if g > 0 else [False] * n
    visited = [False] * n
    words = result.chain_words
    for s in range(n):
        if not candidates[s] or visited[s]:
            continue
        current = s
        hits = []
        closed = False
        while True:
            visited[current] = True
            hits.append(current)
            x, y, t = result.sorted_hits[current]
            words.append(0 << 30 | t << 20 | y << 10 | x)
            valid, length, claimer = owner_fields(result.owners[current])
            if not valid or length != g + 1:
                break
            if claimer == s:
                closed = True
                break
            if visited[claimer]:
                break
            current = claimer
        words.append(1 << 30 | len(hits) << 1 | int(closed))
        result.chains.append(Chain(s, hits, closed))
    words.append(2 << 30 | result.n_hits << 4 | result.flags)


# core

@dataclass
class EventResult:
    event: InputEvent
    partition: int
    result: PartitionResult
    records: list
    chains_dropped: int


@dataclass
class CoreResult:
    events: list
    records: list
    counters: dict
    config: Config

    def cycles(self):
        return [event.result.cycles for event in self.events]


COUNTER_NAMES = ["EVENTS_IN", "EVENTS_OUT", "RINGS_OUT", "HITS_DROPPED",
                 "EVENTS_CAPPED", "ANCHORS_DROP", "PAIRS_DROP", "CHAINS_DROP"]


def fit_event(number, result, config):
    records = []
    dropped = 0
    for chain in result.chains:
        if not chain.closed:
            chain.dropped = "open"
        elif len(chain.hits) < config.fit_min_hits():
            chain.dropped = "short"
        else:
            chain.fit = fit_circle([result.sorted_hits[h] for h in chain.hits])
            if not chain.fit.valid:
                chain.dropped = "fit: " + chain.fit.reason
        if chain.dropped:
            dropped += 1
            continue
        records.append([False, False, False, chain.fit.sat, number, len(chain.hits),
                        chain.fit.cx2, chain.fit.cy2, chain.fit.r2])
    if not records:
        records.append([False, True, False, False, number, 0, 0, 0, 0])
    records[-1][0] = True
    for record in records:
        if record[0] or not CAPPED_ON_LAST_RECORD_ONLY:
            record[2] = result.capped
    return [pack_record(*record) for record in records], dropped


def config_of(number, config, changes):
    """The configuration of an event: the last change committed at or before it."""
    for first, changed in sorted(changes or (), key=lambda change: change[0]):
        if first <= number:
            config = changed
    return config


def run_core(stream, config, package, changes=None):
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    events = []
    records = []
    for event in split_events(stream, package.MAX_HITS):
        event_config = config_of(event.number, config, changes)
        result = run_partition(event.hits, event.overflow, event_config, package)
        event_records, dropped = fit_event(event.number, result, event_config)
        events.append(EventResult(event, event.number % 4, result, event_records, dropped))
        records.extend(event_records)
        counters["EVENTS_IN"] += 1
        counters["EVENTS_OUT"] += 1
        counters["RINGS_OUT"] += sum(1 for word in event_records if not word >> 62 & 1)
        counters["HITS_DROPPED"] += event.dropped
        counters["EVENTS_CAPPED"] += int(result.capped)
        counters["ANCHORS_DROP"] += result.anchors_dropped
        counters["PAIRS_DROP"] += result.pairs_dropped
        counters["CHAINS_DROP"] += dropped
    for name in counters:
        counters[name] &= 0xFFFFFFFF
    return CoreResult(events, records, counters, config)


# memory BIST

MARCH_C_MINUS = [("up", "w0"), ("up", "r0", "w1"), ("up", "r1", "w0"),
                 ("down", "r0", "w1"), ("down", "r1", "w0"), ("up", "r0")]


def misr_step(misr, data, poly):
    feedback = poly if misr >> 31 & 1 else 0
    return ((misr << 1) & 0xFFFFFFFF) ^ feedback ^ data


def march_signature(width, poly, words=256, fault=None):
    """Run March C- on a good macro (or one with fault=(address, bit, value))."""
    ones = (1 << width) - 1
    memory = [0] * words
    misr = 0
    fail = False
    for element in MARCH_C_MINUS:
        addresses = range(words) if element[0] == "up" else range(words - 1, -1, -1)
        for address in addresses:
            for step in element[1:]:
                value = ones if step[1] == "1" else 0
                if step[0] == "w":
                    memory[address] = value
                    continue
                data = memory[address]
                if fault and fault[0] == address:
                    bit = 1 << fault[1]
                    data = (data | bit) if fault[2] else (data & ~bit)
                fail |= data != value
                misr = misr_step(misr, data, poly)
    return misr, fail


def bist_signatures(package):
    single, _ = march_signature(32, package.MISR_POLY)
    owner, _ = march_signature(16, package.MISR_POLY)
    signatures = [single] * 4
    for _ in range(4):
        signatures += [single, owner] + [single] * 4
    return signatures


# vector files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_stream(path):
    return [(value >> 32 & 1, value & 0xFFFFFFFF) for value in read_hex(path)]


def read_config(path, package):
    values = read_hex(path)
    if len(values) != 5:
        raise ModelError("%s must hold 5 register values" % path)
    return Config.from_registers(*values)


def read_changes(path):
    values = read_hex(path)
    if not values or len(values) % 6:
        raise ModelError("%s must hold an event number and 5 register values a change" % path)
    return [(values[i], Config.from_registers(*values[i + 1:i + 6]))
            for i in range(0, len(values), 6)]


# reports

def format_event(event_result, package, show_claims=False, show_segments=False,
                 show_chains=True):
    event = event_result.event
    result = event_result.result
    lines = []
    lines.append("event %d (partition %d): %d words, %d hits, %d markers, %d dropped%s"
                 % (event.number, event_result.partition, event.words, len(event.hits),
                    event.markers, event.dropped, ", empty" if event.empty else ""))
    flags = [name for bit, name in enumerate(["overflow", "pair cap", "segment cap",
                                              "generation clamp"]) if result.flags >> bit & 1]
    lines.append("  flags: %s" % (", ".join(flags) if flags else "none"))
    lines.append("  cycles T = %d" % result.cycles)
    for name, cycles in result.phases.items():
        lines.append("    %-16s %5d  from %5d" % (name, cycles, result.phase_start[name]))
    lines.append("  build: %d groups, %d candidates, %d pairs tested, %d passes, "
                 "%d segments, %d passes dropped, %d anchors dropped"
                 % (len(result.groups), result.candidates, result.pairs_tested, result.passes,
                    len(result.segments), result.pairs_dropped, result.anchors_dropped))
    if show_segments:
        for group in result.groups:
            lines.append("    group %2d: %2d anchors, A %s, B %s, %3d candidates, %2d stalls%s"
                         % (group.index, group.anchors, group.range_a, group.range_b,
                            group.candidates, group.stalls, ", cut" if group.cut else ""))
        for segment in result.segments:
            lines.append("    segment %3d-%3d dir %2d slots %d/%d banks %d/%d%s"
                         % (segment.anchor, segment.candidate, segment.direction,
                            segment.slot_anchor, segment.slot_candidate,
                            entry_bank(segment.anchor, segment.slot_anchor),
                            entry_bank(segment.candidate, segment.slot_candidate),
                            ", same bank" if segment.same_bank else ""))
    ok_counts = [sum(ok) for ok in result.ok_history]
    lines.append("  generations: G = %d, ok bits per generation %s, %d claims"
                 % (result.generations, ok_counts, len(result.claims)))
    near = sorted({claim.distance for claim in result.claims if 0 < claim.distance <= 5})
    if near:
        lines.append("  claim distances 1 to 5 on one target: %s" % near)
    if show_claims:
        for claim in result.claims:
            lines.append("    claim cycle %5d gen %d target %3d length %d claimer %3d %s%s"
                         % (claim.cycle, claim.generation, claim.target, claim.length,
                            claim.claimer, "wins" if claim.won else "loses",
                            " (after %d cycles, %s)" % (claim.distance, claim.source)
                            if claim.distance and claim.distance <= 5 else ""))
    lines.append("  chains: %d" % len(result.chains))
    if show_chains:
        for chain in result.chains:
            status = "closed" if chain.closed else "open"
            outcome = chain.dropped or "fitted"
            lines.append("    start %3d, %3d hits, %s, %s" % (chain.start, len(chain.hits),
                                                            status, outcome))
    for word in event_result.records:
        fields = unpack_record(word)
        lines.append("  record %016x %s" % (word, " ".join(
            "%s=%d" % (key, value) for key, value in fields.items())))
    return "\n".join(lines)


def summary(core):
    cycles = core.cycles()
    lines = ["%d events, %d records, cycles T min %d max %d"
             % (len(core.events), len(core.records), min(cycles), max(cycles))]
    for name in COUNTER_NAMES:
        lines.append("  %-14s %d" % (name, core.counters[name]))
    return "\n".join(lines)


# hand-worked checks

def self_test(package):
    checks = 0

    def expect(label, got, want):
        nonlocal checks
        if got != want:
            raise ModelError("self-test %s: got %r, expected %r" % (label, got, want))
        checks += 1

    # check the derived generation limit against the plan's budget
    fitting = 0
    for generations in range(7):
        if package.worst_cycles(generations) + package.TOP_TURN <= package.EVENT_BOUND:
            fitting = generations
    expect("GEN_MAX", package.GEN_MAX, fitting)

    # check that the group ranges test every neighbour pair exactly once
    unlimited = copy.copy(package)
    unlimited.PAIR_CYCLES = 1 << 30
    unlimited.MAX_SEGMENTS = 0
    rng = random.Random(7)
    for spread in (1023, 400, 150):
        hits = [(rng.randint(0, spread), rng.randint(0, spread), 0) for _ in range(256)]
        result = run_partition(hits, False, Config.default(package), unlimited)
        sectors = [sector_of(x, y) for x, y, _ in result.sorted_hits]
        pairs = sum(1 for a in range(256) for b in range(a + 1, 256)
                    if is_forward_neighbour(sectors[a], sectors[b]))
        expect("neighbour pairs, spread %d" % spread, result.pairs_tested, pairs)

    # Four hits a sector put each group in one sector. A row above the last
    # streams 4 east hits from seven sectors and 12 hits below from six, 8
    # at either edge (116 hits in 58 range cycles); the last row streams only
    # east (28 hits in 14).
    if package.COLUMNS == 4:
        even = [(128 * (s % 8) + 9 * k, 128 * (s // 8) + 7 * k, 0)
                for s in range(64) for k in range(4)]
        result = run_partition(even, False, Config.default(package), unlimited)
        expect("range hits, four hits a sector", sum(group.streamed for group in result.groups),
               7 * 116 + 28)
        expect("range cycles, four hits a sector", result.candidates, 7 * 58 + 14)

    # check direction codes of the four axes and the diagonals
    expect("east", direction(30, 0), 0)
    expect("south", direction(0, 30), 8)
    expect("west", direction(-30, 0), 16)
    expect("north", direction(0, -30), 24)
    expect("diagonal", direction(20, 20), 4)
    expect("11.25 degrees", direction(100, 20), 1)
    expect("reverse", [direction(-dx, -dy) for dx, dy in ((7, 3), (-5, 9), (0, -4))],
           [(direction(dx, dy) + 16) % 32 for dx, dy in ((7, 3), (-5, 9), (0, -4))])

    # run a 4-hit square with a window that takes its 90 degree turns
    square = [(10, 10, 5), (40, 10, 5), (40, 40, 5), (10, 40, 5)]
    config = Config.default(package)
    config.curv_min, config.curv_max, config.min_hits, config.gen_limit = 1, 8, 3, 4
    result = run_partition(square, False, config, package)
    expect("square entries", result.entries,
           [[(1, 0), (3, 8)], [(0, 16), (2, 8)], [(1, 24), (3, 16)], [(0, 24), (2, 0)]])
    expect("square turns", [turn(e[1][1], e[0][1]) for e in result.entries], [8, -8, -8, 8])
    expect("square stalls", [group.stalls for group in result.groups], [1])
    expect("square claims", [(c.target, c.claimer) for c in result.claims if c.generation == 1],
           [(1, 0), (2, 1), (3, 2), (0, 3)])
    expect("square owners", result.owners, [owner_word(5, 3), owner_word(5, 0),
                                            owner_word(5, 1), owner_word(5, 2)])
    expect("square chain", [(c.hits, c.closed) for c in result.chains], [([0, 3, 2, 1], True)])
    expect("square phases", [result.phases[name] for name in ("anchors", "pair streaming",
                                                               "write stalls")], [4, 0, 1])
    expect("square cycles", result.cycles,
           4 + package.LOAD_TAIL + package.PREFIX_CYCLES + 4 + package.SORT_TAIL
           + 4 + 0 + 1 + package.GROUP_TAIL + 4 * (4 + package.GEN_TAIL) + 9
           + package.EXTRACT_TAIL)
    records, _ = fit_event(7, result, config)
    expect("square record", records, [pack_record(1, 0, 0, 0, 7, 4, 50, 50, 450)])
    config.curv_max = 6
    records, _ = fit_event(7, run_partition(square, False, config, package), config)
    expect("square out of window", records, [pack_record(1, 1, 0, 0, 7, 0, 0, 0, 0)])

    # check three claims on one target, one at the same-cycle read and write
    table = OwnerTable()
    table.clear(16)
    stream = [Claim(100, 1, 9, 3, 12), Claim(101, 1, 4, 3, 2), Claim(102, 1, 9, 2, 1),
              Claim(103, 1, 9, 3, 7), Claim(106, 1, 9, 3, 8), Claim(110, 1, 9, 3, 9)]
    for claim in stream:
        table.claim(claim)
    table.finish()
    expect("collision sources", [(c.source, c.won) for c in stream],
           [("macro", True), ("macro", True), ("bypass", False), ("bypass", True),
            ("bypass", False), ("macro", False)])
    expect("collision owner", table.read(9), owner_word(3, 7))
    expect("collision owner word", table.read(9), 0xB007)

    # fit a circle through four points by hand
    fit = fit_circle([(110, 100), (100, 110), (90, 100), (100, 90)])
    expect("circle", (fit.valid, fit.cx2, fit.cy2, fit.r2, fit.sat), (True, 200, 200, 100, False))
    fit = fit_circle([(0, 0), (10, 0), (0, 10), (11, 11)])
    expect("circle terms", (fit.terms["det"], fit.terms["qx"], fit.terms["c_num"]),
           (194400, 11, -20))
    expect("rounded circle", (fit.cx2, fit.cy2, fit.r2), (11, 11, 55))
    expect("collinear", fit_circle([(0, 0), (10, 0), (20, 0)]).valid, False)

    # check the BIST of a good macro and one stuck bit
    good, fail = march_signature(32, package.MISR_POLY)
    expect("bist pass", fail, False)
    bad, fail = march_signature(32, package.MISR_POLY, fault=(17, 3, 1))
    expect("bist fault", (fail, bad != good), (True, True))
    return checks


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Ashuelot-RRF reference model")
    parser.add_argument("--case", help="case name in tests/cases")
    parser.add_argument("--hits", help="hit stream file (.hits.hex)")
    parser.add_argument("--cfg", help="register file (.cfg.hex); defaults otherwise")
    parser.add_argument("--changes", help="committed changes (.change.hex)")
    parser.add_argument("--report", action="store_true", help="print the per-event report")
    parser.add_argument("--event", type=int, action="append", help="report only this event")
    parser.add_argument("--claims", action="store_true", help="print the claim stream")
    parser.add_argument("--segments", action="store_true", help="print groups and segments")
    parser.add_argument("--chain-words", action="store_true", help="print chain-return words")
    parser.add_argument("--bist", action="store_true", help="print the BIST signatures")
    parser.add_argument("--constants", action="store_true", help="print the package constants")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked checks")
    parser.add_argument("--package", default=PACKAGE_FILE, help="package source to read")
    args = parser.parse_args(argv)

    try:
        package = Package(args.package)
        if args.constants:
            for name in PACKAGE_NEEDED + ["FIXED_WORST", "GEN_FIT"]:
                if name in package.values:
                    print("%-18s %d" % (name, package.values[name]))
        if args.self_test:
            print("model: running hand-worked checks")
            count = self_test(package)
            print("model: %d checks passed" % count)
        if args.bist:
            for number, signature in enumerate(bist_signatures(package)):
                print("signature %2d  %08x" % (number, signature))
        hits_path, cfg_path, changes_path = args.hits, args.cfg, args.changes
        if args.case:
            hits_path = hits_path or os.path.join(CASES_DIR, args.case + ".hits.hex")
            cfg_path = cfg_path or os.path.join(CASES_DIR, args.case + ".cfg.hex")
            changes_path = changes_path or os.path.join(CASES_DIR, args.case + ".change.hex")
            if not os.path.exists(changes_path):
                changes_path = None
        if hits_path:
            stream = read_stream(hits_path)
            config = read_config(cfg_path, package) if cfg_path else Config.default(package)
            changes = read_changes(changes_path) if changes_path else None
            print("model: %s, %d words, config %s" % (hits_path, len(stream), config))
            for first, changed in changes or ():
                print("model: from event %d, config %s" % (first, changed))
            core = run_core(stream, config, package, changes)
            for event_result in core.events:
                if args.event and event_result.event.number not in args.event:
                    continue
                if args.report:
                    print(format_event(event_result, package, args.claims, args.segments))
                else:
                    result = event_result.result
                    print("event %3d: %3d hits, T %4d, %3d segments, %4d claims, %2d chains, "
                          "%2d records" % (event_result.event.number, result.n_hits,
                                           result.cycles, len(result.segments),
                                           len(result.claims), len(result.chains),
                                           len(event_result.records)))
                if args.chain_words:
                    for word in event_result.result.chain_words:
                        print("    chain word %08x" % word)
            print(summary(core))
    except (ModelError, OSError) as error:
        print("model: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
