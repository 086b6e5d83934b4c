# -----------------------------------------------------------------------------
# rme_model.py : table-level match model and leftmost-longest oracle
# -----------------------------------------------------------------------------

import re
from dataclasses import dataclass
from re import _constants as sre
from re import _parser as sre_parse

OFFSET_MOD  = 1 << 16
AGE_LIMIT   = OFFSET_MOD - 1
SLOTS_NOTE  = re.compile(r"//\s*start slots\s+(\d+)")

# report word fields
RPT_END     = 0
RPT_START   = 16
RPT_RULE    = 32
RPT_GROUP   = 38
RPT_FLOW    = 41
RPT_LOST    = 49
RPT_SAT     = 50
RPT_LANE    = 51
RPT_SLOT    = 54
RPT_EOS     = 56


# =============================================================================
# Table images
# =============================================================================

@dataclass
class TableImage:
    class_rows: list
    next_rows: list
    opidx_rows: list
    opcode_rows: list
    group_start: list
    slots: int

    @classmethod
    def of(cls, tables):
        return cls(list(tables.class_rows), list(tables.next_rows), list(tables.opidx_rows),
                   list(tables.opcode_rows), list(tables.group_start), tables.slots)

    @classmethod
    def load(cls, prefix, slots=None):
        """Table files of a case. Without slots, S comes from the start
        slots note in the opcode file header."""
        if slots is None:
            slots = read_slots(f"{prefix}.opcode.hex")
        return cls(read_hex(f"{prefix}.class.hex"), read_hex(f"{prefix}.next.hex"),
                   read_hex(f"{prefix}.opidx.hex"), read_hex(f"{prefix}.opcode.hex"),
                   read_hex(f"{prefix}.start.hex"), slots)

    def fields(self, word):
        """FEED, OPEN, ACCEPT and RULE of each field of an opcode word."""
        slots = self.slots
        result = []
        for j in range(slots):
            value = word >> ((slots + 8) * j)
            result.append((value & ((1 << slots) - 1), value >> slots & 1,
                           value >> (slots + 1) & 1, value >> (slots + 2) & 0x3F))
        return result


def read_slots(path):
    with open(path) as handle:
        for line in handle:
            if not line.startswith("//"):
                break
            found = SLOTS_NOTE.match(line)
            if found:
                return int(found.group(1))
    raise ValueError(f"{path}: no start slots note in the header")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


# =============================================================================
# Reports
# =============================================================================

@dataclass(frozen=True)
class Match:
    rule: int
    start: int
    end: int


@dataclass(frozen=True)
class Report:
    rule: int
    group: int
    start: int
    end: int
    flow: int
    lost: bool
    sat: bool
    eos: bool
    lane: int = 0
    slot: int = 0

    @property
    def word(self):
        return (self.end << RPT_END
                | self.start << RPT_START
                | self.rule << RPT_RULE
                | self.group << RPT_GROUP
                | self.flow << RPT_FLOW
                | int(self.lost) << RPT_LOST
                | int(self.sat) << RPT_SAT
                | self.lane << RPT_LANE
                | self.slot << RPT_SLOT
                | int(self.eos) << RPT_EOS)

    @classmethod
    def from_word(cls, word):
        return cls(rule=word >> RPT_RULE & 0x3F, group=word >> RPT_GROUP & 7,
                   start=word >> RPT_START & 0xFFFF, end=word >> RPT_END & 0xFFFF,
                   flow=word >> RPT_FLOW & 0xFF, lost=bool(word >> RPT_LOST & 1),
                   sat=bool(word >> RPT_SAT & 1), eos=bool(word >> RPT_EOS & 1),
                   lane=word >> RPT_LANE & 7, slot=word >> RPT_SLOT & 3)

    @property
    def span(self):
        return (self.rule, self.start, self.end)


# =============================================================================
# Flow context and byte steps
# =============================================================================

class Flow:

    def __init__(self, image, flow, group):
        self.image = image
        self.flow = flow
        self.group = group
        self.state = 0
        self.offset = 0
        self.wrap = False
        self.sat = False
        self.lost = False
        self.held = None
        self.pending = None
        self.slots = [None] * image.slots
        self.ended = False

    def byte(self, value, last=False):
        if self.ended:
            raise ValueError("byte after the end of the stream")
        image = self.image
        offset = self.offset

        def age(start):
            return (offset - start) % OFFSET_MOD

        # step 1: current state
        state = image.group_start[self.group] if self.state == 0 else self.state

        # step 2: class, next state, opcode
        klass = image.class_rows[value] >> (4 * self.group) & 0xF
        row = state << 1 | klass >> 3
        shift = 8 * (klass & 7)
        next_state = image.next_rows[row] >> shift & 0x7F
        fields = image.fields(image.opcode_rows[image.opidx_rows[row] >> shift & 0xFF])
        count = image.slots

        # step 3: oldest fed start per new slot
        slots = [None] * count
        if next_state != 0:
            for j, (feed, opening, _, _) in enumerate(fields):
                oldest = None
                for i in range(count):
                    start = self.slots[i]
                    if feed >> i & 1 and start is not None:
                        if oldest is None or age(start) > age(oldest):
                            oldest = start
                if oldest is None and opening:
                    oldest = offset
                slots[j] = oldest

        # step 4: oldest accepting slot
        candidate = None
        chosen = None
        for j, (_, _, accept, _) in enumerate(fields):
            if slots[j] is not None and accept:
                if chosen is None or age(slots[j]) > age(slots[chosen]):
                    chosen = j
        if chosen is not None:
            candidate = Match(fields[chosen][3], slots[chosen], offset)

        # step 5: held and pending update
        if candidate is not None:
            self.update(candidate, age)

        # step 6: drop slots inside the held and pending matches
        for j in range(count):
            start = slots[j]
            if start is None:
                continue
            for match in (self.held, self.pending):
                if match is not None and age(match.start) > age(start) >= age(match.end):
                    slots[j] = None

        # step 7: slots at the age limit
        for j in range(count):
            if slots[j] is not None and age(slots[j]) == AGE_LIMIT:
                slots[j] = None
                self.lost = True

        # step 8: dead held match
        reported = []
        while self.held is not None:
            held_age = age(self.held.start)
            alive = any(start is not None and age(start) >= held_age for start in slots)
            if held_age == AGE_LIMIT:
                self.lost = True
            elif alive:
                break
            reported.append((self.held, False))
            self.held, self.pending = self.pending, None

        # step 9: dead state or end of stream
        if next_state == 0 or last:
            for match in (self.held, self.pending):
                if match is not None:
                    reported.append((match, last))
            self.held = None
            self.pending = None

        # step 10: offset, wrap and saturation
        if self.wrap:
            self.sat = True
        if offset == OFFSET_MOD - 1:
            self.wrap = True
        self.offset = (offset + 1) % OFFSET_MOD
        self.state = next_state
        self.slots = slots
        self.ended = last
        return [self.report(match, eos) for match, eos in reported]

    def update(self, candidate, age):
        held = self.held
        pending = self.pending
        start = age(candidate.start)
        if held is None:
            self.held = candidate
        elif start > age(held.start):
            self.held = candidate
            self.pending = None
        elif start == age(held.start):
            self.held = Match(candidate.rule, held.start, candidate.end)
            self.pending = None
        elif start >= age(held.end):
            pass
        elif pending is None:
            self.pending = candidate
        elif start > age(pending.start):
            self.pending = candidate
        elif start == age(pending.start):
            self.pending = Match(candidate.rule, pending.start, candidate.end)
        elif start >= age(pending.end):
            pass
        else:
            self.lost = True

    def end(self):
        """End of stream without a byte (a control beat with END)."""
        reported = [(m, True) for m in (self.held, self.pending) if m is not None]
        self.held = None
        self.pending = None
        self.ended = True
        return [self.report(match, eos) for match, eos in reported]

    def report(self, match, eos):
        # Only the first report after a loss carries LOST.
        lost = self.lost
        self.lost = False
        return Report(rule=match.rule, group=self.group, start=match.start, end=match.end,
                      flow=self.flow, lost=lost, sat=self.sat, eos=eos)


def scan(image, data, group=0, flow=0, end=True):
    """Reports of one stream, ended with its last byte when end is set."""
    context = Flow(image, flow, group)
    reports = []
    for number, value in enumerate(data):
        reports += context.byte(value, last=end and number == len(data) - 1)
    if end and not data:
        reports += context.end()
    return reports


# =============================================================================
# Oracle on the regular expressions
# =============================================================================

# The oracle parses each pattern with the parser of Python's re module, so
# it shares no code with the rule compiler. It then matches by sets of end
# offsets, because backtracking is exponential on nested repeats.

def byte_set(op, av):
    if op == sre.LITERAL:
        return {av}
    if op == sre.NOT_LITERAL:
        return set(range(256)) - {av}
    if op == sre.ANY:
        return set(range(256))
    if op == sre.RANGE:
        return set(range(av[0], av[1] + 1))
    if op == sre.IN:
        members = set()
        negate = False
        for item_op, item_av in av:
            if item_op == sre.NEGATE:
                negate = True
            else:
                members |= byte_set(item_op, item_av)
        return set(range(256)) - members if negate else members
    raise ValueError(f"pattern element {op} outside the rule subset")


def build_matcher(items):
    """Return a function from a set of start offsets to the set of offsets
    just after a match of items."""
    steps = []
    for op, av in items:
        if op in (sre.LITERAL, sre.NOT_LITERAL, sre.ANY, sre.IN):
            steps.append(("bytes", byte_set(op, av)))
        elif op == sre.SUBPATTERN:
            steps.append(("sub", build_matcher(av[-1])))
        elif op == sre.BRANCH:
            steps.append(("alt", [build_matcher(branch) for branch in av[1]]))
        elif op in (sre.MAX_REPEAT, sre.MIN_REPEAT):
            low, high, body = av
            high = None if high == sre.MAXREPEAT else high
            steps.append(("repeat", (low, high, build_matcher(body))))
        else:
            raise ValueError(f"pattern element {op} outside the rule subset")

    def run(data, starts):
        current = set(starts)
        for kind, arg in steps:
            if not current:
                break
            if kind == "bytes":
                current = {i + 1 for i in current if i < len(data) and data[i] in arg}
            elif kind == "sub":
                current = arg(data, current)
            elif kind == "alt":
                current = set().union(*(branch(data, current) for branch in arg))
            else:
                low, high, body = arg
                for _ in range(low):
                    current = body(data, current)
                reached = set(current)
                frontier = set(current)
                count = 0
                while frontier and (high is None or count < high - low):
                    frontier = body(data, frontier) - reached
                    reached |= frontier
                    count += 1
                current = reached
        return current

    return run


class Oracle:

    def __init__(self, patterns):
        self.rules = [build_matcher(sre_parse.parse(p.encode("latin-1"), re.DOTALL))
                      for p in patterns]

    def ends(self, rule, data, start):
        return {end - 1 for end in self.rules[rule](data, {start}) if end > start}

    def matches(self, data):
        """Leftmost-longest non-overlapping matches as (rule, start, end),
        with the lowest rule index on equal spans."""
        data = bytes(data)
        found = []
        position = 0
        while position < len(data):
            best = None
            for start in range(position, len(data)):
                for rule in range(len(self.rules)):
                    ends = self.ends(rule, data, start)
                    if ends and (best is None or max(ends) > best[2]):
                        best = (rule, start, max(ends))
                if best is not None:
                    break
            if best is None:
                break
            found.append(best)
            position = best[2] + 1
        return found

    def rules_matching(self, data, start, end):
        return [rule for rule in range(len(self.rules)) if end in self.ends(rule, bytes(data), start)]


def oracle(patterns, data):
    return Oracle(patterns).matches(data)


def compare(reports, expected):
    """Differences between model reports and oracle matches.

    Reports are checked against the oracle up to and including the first
    report with LOST, since a lost match can change what follows it. With
    no LOST at all the two lists must be equal."""
    errors = []
    for number, report in enumerate(reports):
        if number >= len(expected):
            errors.append(f"report {number} {report.span} has no oracle match")
            break
        if report.span != tuple(expected[number]):
            errors.append(f"report {number} {report.span} against oracle {tuple(expected[number])}")
            break
        if report.lost:
            return errors
    if not errors and len(reports) < len(expected):
        errors.append(f"oracle match {tuple(expected[len(reports)])} missing without LOST")
    return errors


def check_reports(patterns, data, reports):
    """Checks every report, LOST or not: its span is a match of its rule and
    of no lower rule, and the reports are ordered and do not overlap."""
    judge = Oracle(patterns)
    errors = []
    last_end = -1
    for report in reports:
        if report.start <= last_end or report.end < report.start:
            errors.append(f"report {report.span} overlaps or is out of order")
        last_end = report.end
        rules = judge.rules_matching(data, report.start, report.end)
        if not rules or rules[0] != report.rule:
            errors.append(f"report {report.span} but rules {rules} match that span")
    return errors
