#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rme_compile.py : rule sets to lane tables and group starts
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

# =============================================================================
# Sizes
# =============================================================================

GROUPS       = 8
STATES       = 127
CLASSES      = 16
OPCODES      = 256
RULES        = 64
ROWS         = 256
REPEAT_LIMIT = 16
SLOT_RANGE   = range(6, 9)

PACKAGE      = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                            "rtl", "rme_pkg.sv")


class CompileError(Exception):
    pass


# =============================================================================
# Start slots
# =============================================================================

def check_slots(slots):
    if slots not in SLOT_RANGE:
        raise CompileError(f"{slots} start slots, the opcode format allows "
                           f"{SLOT_RANGE.start} to {SLOT_RANGE.stop - 1}")
    return slots


def package_slots(path=None):
    """SLOTS as set in the shared package."""
    path = path or PACKAGE
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    found = re.findall(r"\blocalparam\s+int\s+SLOTS\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise CompileError(f"{path}: no single SLOTS localparam")
    return check_slots(int(found[0]))


# =============================================================================
# Parser
# =============================================================================

# Parse tree nodes are tuples: ("sym", byte_mask), ("empty",), ("cat", a, b),
# ("alt", a, b), ("star", a), ("plus", a), ("opt", a) and
# ("repeat", a, low, high), which expand() unrolls before positions are made.

ALL_BYTES = (1 << 256) - 1
META = set("()[]{}*+?|.\\^$")
SIMPLE_ESCAPES = {"n": 0x0A, "t": 0x09, "r": 0x0D}


class Parser:

    def __init__(self, text):
        self.text = text
        self.pos = 0

    def fail(self, message):
        raise CompileError(f"pattern {self.text!r} at {self.pos}: {message}")

    def peek(self):
        if self.pos < len(self.text):
            return self.text[self.pos]
        return None

    def take(self):
        char = self.peek()
        if char is None:
            self.fail("unexpected end")
        self.pos += 1
        return char

    def parse(self):
        tree = self.alternation()
        if self.peek() is not None:
            self.fail(f"unexpected {self.peek()!r}")
        return tree

    def alternation(self):
        tree = self.concatenation()
        while self.peek() == "|":
            self.pos += 1
            tree = ("alt", tree, self.concatenation())
        return tree

    def concatenation(self):
        tree = ("empty",)
        while self.peek() not in (None, "|", ")"):
            item = self.repetition()
            tree = item if tree == ("empty",) else ("cat", tree, item)
        return tree

    def repetition(self):
        atom = self.atom()
        char = self.peek()
        if char == "*":
            self.pos += 1
            atom = ("star", atom)
        elif char == "+":
            self.pos += 1
            atom = ("plus", atom)
        elif char == "?":
            self.pos += 1
            atom = ("opt", atom)
        elif char == "{":
            atom = self.bounded(atom)
        if self.peek() in ("*", "+", "?", "{"):
            self.fail("stacked quantifiers need parentheses")
        return atom

    def bounded(self, atom):
        self.pos += 1
        low = self.number()
        high = low
        if self.peek() == ",":
            self.pos += 1
            high = None if self.peek() == "}" else self.number()
        if self.take() != "}":
            self.fail("bad repeat count")
        if high is not None and high < low:
            self.fail("repeat bounds out of order")
        if max(low, high or 0) > REPEAT_LIMIT:
            self.fail(f"repeat count above {REPEAT_LIMIT}")
        return ("repeat", atom, low, high)

    def number(self):
        start = self.pos
        while self.peek() is not None and self.peek().isdigit():
            self.pos += 1
        if start == self.pos:
            self.fail("repeat count expected")
        return int(self.text[start:self.pos])

    def atom(self):
        char = self.take()
        if char == "(":
            tree = self.alternation()
            if self.take() != ")":
                self.fail("missing )")
            return tree
        if char == "[":
            return ("sym", self.byte_class())
        if char == ".":
            return ("sym", ALL_BYTES)
        if char == "\\":
            return ("sym", 1 << self.escape())
        if char in META:
            self.fail(f"{char!r} must be escaped")
        return ("sym", 1 << self.literal(char))

    def literal(self, char):
        code = ord(char)
        if code < 0x20 or code > 0x7E:
            self.fail("non-printable character, use \\xHH")
        return code

    def escape(self):
        char = self.take()
        if char == "x":
            digits = self.text[self.pos:self.pos + 2]
            if len(digits) != 2 or any(d not in "0123456789abcdefABCDEF" for d in digits):
                self.fail("\\x needs two hex digits")
            self.pos += 2
            return int(digits, 16)
        if char in SIMPLE_ESCAPES:
            return SIMPLE_ESCAPES[char]
        if char.isalnum():
            self.fail(f"unknown escape \\{char}")
        return self.literal(char)

    def class_member(self):
        char = self.take()
        if char == "\\":
            return self.escape()
        if char in "[]":
            self.fail(f"{char!r} in a class must be escaped")
        return self.literal(char)

    def byte_class(self):
        negate = self.peek() == "^"
        if negate:
            self.pos += 1
        mask = 0
        while self.peek() != "]":
            low = self.class_member()
            high = low
            if self.peek() == "-" and self.text[self.pos + 1:self.pos + 2] not in ("]", ""):
                self.pos += 1
                high = self.class_member()
                if high < low:
                    self.fail("class range out of order")
            mask |= ((1 << (high + 1)) - 1) ^ ((1 << low) - 1)
        self.pos += 1
        if negate:
            mask ^= ALL_BYTES
        if mask == 0:
            self.fail("empty class")
        return mask


def parse(text):
    return Parser(text).parse()


# =============================================================================
# Position automaton
# =============================================================================

@dataclass
class Position:
    mask: int
    rule: int
    follow: set = field(default_factory=set)
    final: bool = False


@dataclass
class Group:
    rules: list
    positions: list = field(default_factory=list)
    first: set = field(default_factory=set)
    class_of_byte: list = field(default_factory=list)
    class_positions: list = field(default_factory=list)


def expand(tree):
    kind = tree[0]
    if kind == "repeat":
        _, atom, low, high = tree
        parts = [atom] * low
        if high is None:
            parts.append(("star", atom))
        else:
            parts += [("opt", atom)] * (high - low)
        result = ("empty",)
        for part in parts:
            result = part if result == ("empty",) else ("cat", result, part)
        return expand(result)
    if kind in ("sym", "empty"):
        return tree
    return (kind,) + tuple(expand(child) for child in tree[1:])


def glushkov(tree, rule, positions):
    """Return (nullable, first, last) and append the positions of tree."""
    kind = tree[0]
    if kind == "empty":
        return True, set(), set()
    if kind == "sym":
        positions.append(Position(tree[1], rule))
        index = len(positions) - 1
        return False, {index}, {index}
    if kind == "cat":
        null_a, first_a, last_a = glushkov(tree[1], rule, positions)
        null_b, first_b, last_b = glushkov(tree[2], rule, positions)
        for index in last_a:
            positions[index].follow |= first_b
        first = first_a | first_b if null_a else first_a
        last = last_a | last_b if null_b else last_b
        return null_a and null_b, first, last
    if kind == "alt":
        null_a, first_a, last_a = glushkov(tree[1], rule, positions)
        null_b, first_b, last_b = glushkov(tree[2], rule, positions)
        return null_a or null_b, first_a | first_b, last_a | last_b
    nullable, first, last = glushkov(tree[1], rule, positions)
    if kind in ("star", "plus"):
        for index in last:
            positions[index].follow |= first
    return nullable or kind != "plus", first, last


def build_group(rules):
    if len(rules) > RULES:
        raise CompileError(f"{len(rules)} rules in one group, at most {RULES}")
    group = Group(rules=list(rules))
    for rule, text in enumerate(rules):
        nullable, first, last = glushkov(expand(parse(text)), rule, group.positions)
        if nullable:
            raise CompileError(f"rule {rule} {text!r} matches the empty string")
        group.first |= first
        for index in last:
            group.positions[index].final = True

    # byte classes
    signatures = {}
    for byte in range(256):
        signature = frozenset(i for i, p in enumerate(group.positions) if p.mask >> byte & 1)
        signatures.setdefault(signature, []).append(byte)
    ordered = sorted(signatures.items(), key=lambda item: (len(item[0]) > 0, item[1][0]))
    if len(ordered) > CLASSES:
        raise CompileError(f"{len(ordered)} byte classes in one group, at most {CLASSES}")
    group.class_of_byte = [0] * 256
    for number, (signature, members) in enumerate(ordered):
        group.class_positions.append(signature)
        for byte in members:
            group.class_of_byte[byte] = number
    return group


# =============================================================================
# Slotted subset construction
# =============================================================================

@dataclass
class Tables:
    class_rows: list
    next_rows: list
    opidx_rows: list
    opcode_rows: list
    group_start: list
    used: list
    states: dict
    opcodes: int
    classes: list
    slots: int


def successor(group, slots, klass, limit):
    """Group the positions reached on one class into at most limit slots.

    Returns the new state's slots and one (feed, open, accept, rule) tuple
    per slot, in slot order."""
    reach = group.class_positions[klass]
    feeders = {}
    for number, slot in enumerate(slots):
        for index in slot:
            for target in group.positions[index].follow & reach:
                feeders.setdefault(target, set()).add(number)
    opened = group.first & reach

    # group by feeding slots and start feed
    parts = {}
    for target in set(feeders) | opened:
        key = (frozenset(feeders.get(target, ())), target in opened)
        parts.setdefault(key, set()).add(target)
    if len(parts) > limit:
        raise CompileError(f"a state needs {len(parts)} slots, at most {limit}")

    # Accepting slots go first in rule order, because equal starts are
    # resolved by the lower slot number and must give the lower rule.
    entries = []
    for (feed, opening), members in parts.items():
        finals = [group.positions[i].rule for i in members if group.positions[i].final]
        rule = min(finals) if finals else None
        entries.append((RULES if rule is None else rule, tuple(sorted(members)), feed, opening, rule))
    entries.sort(key=lambda entry: (entry[0], entry[1]))
    new_slots = tuple(frozenset(entry[1]) for entry in entries)
    fields = [(entry[2], entry[3], entry[4] is not None, entry[4] or 0) for entry in entries]
    return new_slots, fields


def encode_opcode(fields, slots):
    """Field j holds FEED in bits S-1:0, OPEN in S, ACCEPT in S+1 and RULE
    in S+7:S+2, at bit (S+8)j of the word."""
    if len(fields) > slots:
        raise CompileError(f"{len(fields)} opcode fields, at most {slots}")
    word = 0
    for number, (feed, opening, accept, rule) in enumerate(fields):
        value = sum(1 << j for j in feed)
        value |= opening << slots
        value |= accept << (slots + 1)
        value |= rule << (slots + 2)
        word |= value << ((slots + 8) * number)
    return word


def compile_groups(rule_sets, slots=None):
    """Compile {group: [pattern, ...]} to the four table images, for the
    package's SLOTS unless slots is given."""
    slots = package_slots() if slots is None else check_slots(slots)
    class_rows = [0] * ROWS
    next_rows = [0] * ROWS
    opidx_rows = [0] * ROWS
    opcode_rows = [0] * ROWS
    group_start = [0] * GROUPS
    used_class, used_next, used_opidx = set(), set(), set()
    states = {}
    class_counts = [0] * GROUPS
    number_of = {}
    queue = []

    # Index 0 holds the zero word, which every transition to state 0 and
    # every unused entry of a next-state row reads.
    opcode_index = {0: 0}

    def state_number(key):
        if key not in number_of:
            if len(number_of) >= STATES:
                raise CompileError(f"rule set needs more than {STATES} states")
            number_of[key] = len(number_of) + 1
            queue.append(key)
        return number_of[key]

    for group_id in sorted(rule_sets):
        rules = rule_sets[group_id]
        if not 0 <= group_id < GROUPS:
            raise CompileError(f"group {group_id} out of range")
        if not rules:
            continue
        try:
            group = build_group(rules)
        except CompileError as error:
            raise CompileError(f"group {group_id}: {error}") from None
        class_counts[group_id] = len(group.class_positions)
        for byte in range(256):
            class_rows[byte] |= group.class_of_byte[byte] << (4 * group_id)
        used_class.update(range(ROWS))

        group_start[group_id] = state_number((group_id, ()))
        first_state = len(number_of)
        while queue:
            key = queue.pop(0)
            state = number_of[key]
            for klass in range(len(group.class_positions)):
                try:
                    new_slots, fields = successor(group, key[1], klass, slots)
                except CompileError as error:
                    raise CompileError(f"group {group_id}: {error}") from None
                row = state * 2 + (klass >> 3)
                used_next.add(row)
                used_opidx.add(row)
                if not new_slots:
                    continue
                target = state_number((group_id, new_slots))
                word = encode_opcode(fields, slots)
                if word not in opcode_index:
                    if len(opcode_index) >= OPCODES:
                        raise CompileError(f"rule set needs more than {OPCODES} opcode words")
                    opcode_index[word] = len(opcode_index)
                shift = 8 * (klass & 7)
                next_rows[row] |= target << shift
                opidx_rows[row] |= opcode_index[word] << shift
        states[group_id] = len(number_of) - first_state + 1

    for word, index in opcode_index.items():
        opcode_rows[index] = word

    # A row counts as used when some byte can read it, zero or not, so the
    # whole class table is used once any group has rules.
    used = [used_class, used_next, used_opidx, set(opcode_index.values())]
    return Tables(class_rows, next_rows, opidx_rows, opcode_rows, group_start,
                  used, states, len(opcode_index), class_counts, slots)


# =============================================================================
# Output
# =============================================================================

HEADER = "// generated by tools/gen_cases.py"
SLOTS_NOTE = "// start slots {}"
WIDTHS = {"class": 8, "next": 16, "opidx": 16, "opcode": 32}


def bitmap(rows):
    return sum(1 << row for row in rows)


def write_tables(tables, prefix, header=HEADER):
    note = SLOTS_NOTE.format(tables.slots)
    header = f"{header}\n{note}" if header else note
    images = {
        "class":  tables.class_rows,
        "next":   tables.next_rows,
        "opidx":  tables.opidx_rows,
        "opcode": tables.opcode_rows,
    }
    for name, rows in images.items():
        width = WIDTHS[name]
        write_words(f"{prefix}.{name}.hex", [f"{row:0{width}x}" for row in rows], header)
    write_words(f"{prefix}.start.hex", [f"{state:02x}" for state in tables.group_start], header)
    write_words(f"{prefix}.used.hex", [f"{bitmap(rows):064x}" for rows in tables.used], header)


def write_words(path, words, header):
    with open(path, "w") as handle:
        if header:
            handle.write(header + "\n")
        for word in words:
            handle.write(word + "\n")


def read_rule_file(path):
    """One rule per line: group number, white space, pattern. Rule indices
    count up from 0 in each group in file order."""
    rule_sets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) != 2 or not parts[0].isdigit():
                raise CompileError(f"{path}:{number}: expected 'GROUP PATTERN'")
            rule_sets.setdefault(int(parts[0]), []).append(parts[1])
    return rule_sets


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compile rule groups to kamacite-rme tables.")
    parser.add_argument("rules", help="rule file, one 'GROUP PATTERN' per line")
    parser.add_argument("prefix", help="output prefix, e.g. build/compiler/mine")
    parser.add_argument("--slots", type=int, help="start slots per state (default: SLOTS in rme_pkg)")
    args = parser.parse_args(argv)
    try:
        tables = compile_groups(read_rule_file(args.rules), args.slots)
    except CompileError as error:
        print(f"rme_compile: {error}", file=sys.stderr)
        return 1
    write_tables(tables, args.prefix, "// generated by tools/rme_compile.py")
    total = sum(tables.states.values())
    print(f"slots {tables.slots}, states {total} (of {STATES}), "
          f"opcodes {tables.opcodes} (of {OPCODES})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
