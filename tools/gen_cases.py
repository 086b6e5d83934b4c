#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : writes the table and stream cases in tests/cases
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, "tools"), os.path.join(ROOT, "model")]

import rme_compile
import rme_model

HEADER = rme_compile.HEADER


@dataclass
class Stream:
    flow: int
    group: int
    data: bytes
    end: bool = True


@dataclass
class Case:
    name: str
    tables: object
    rule_sets: dict = field(default_factory=dict)
    streams: list = field(default_factory=list)

    @property
    def image(self):
        return rme_model.TableImage.of(self.tables)

    def reports(self):
        image = self.image
        result = []
        for stream in self.streams:
            result.append(rme_model.scan(image, stream.data, stream.group, stream.flow, stream.end))
        return result


def compiled(name, rule_sets, slots, streams=()):
    tables = rme_compile.compile_groups(rule_sets, slots)
    return Case(name, tables, rule_sets, list(streams))


def streams_from(flow, items):
    """Streams (group, text) on consecutive flow IDs from flow."""
    return [Stream(flow + number, group, text) for number, (group, text) in enumerate(items)]


# =============================================================================
# Random rule sets
# =============================================================================

def random_pattern(rng, depth=0):
    """A small random pattern, mostly over the letters a to d, built so that
    nested repeats, classes, escapes and more than eight classes appear."""

    def atom(depth):
        roll = rng.random()
        if depth < 2 and roll < 0.2:
            return "(" + alternation(depth + 1) + ")"
        if roll < 0.3:
            return rng.choice(["[ab]", "[^a]", "[a-c]", "[^bc]", ".", "[\\.d]", "[^\\n]", "[e-h]"])
        if roll < 0.36:
            return rng.choice(["\\x61", "\\.", "\\n", "\\x62"])
        if roll < 0.4:
            return rng.choice("efghij")
        return rng.choice("aabbccd")

    def piece(depth):
        item = atom(depth)
        roll = rng.random()
        if roll < 0.15:
            return item + "*"
        if roll < 0.25:
            return item + "+"
        if roll < 0.35:
            return item + "?"
        if roll < 0.38:
            return item + "{%d,%d}" % (rng.randint(1, 2), rng.randint(2, 3))
        return item

    def concatenation(depth):
        return "".join(piece(depth) for _ in range(rng.randint(1, 4)))

    def alternation(depth):
        parts = [concatenation(depth)]
        while rng.random() < 0.2:
            parts.append(concatenation(depth))
        return "|".join(parts)

    while True:
        text = alternation(depth)
        try:
            rme_compile.build_group([text])
            return text
        except rme_compile.CompileError:
            pass


RANDOM_BYTES = b"aaabbbcccddd.\nefghij"


def random_data(rng, low, high):
    return bytes(rng.choice(RANDOM_BYTES) for _ in range(rng.randint(low, high)))


def random_rule_sets(rng, groups, slots, rules_per_group=(2, 4), shortest=1):
    """Draw rule sets until one compiles with the given start slots."""
    while True:
        rule_sets = {g: [random_pattern(rng) for _ in range(rng.randint(*rules_per_group))]
                     for g in groups}
        if min(len(p) for rules in rule_sets.values() for p in rules) < shortest:
            continue
        try:
            return rule_sets, rme_compile.compile_groups(rule_sets, slots)
        except rme_compile.CompileError:
            pass


def random_case(name, seed, groups, flow, slots):
    rng = random.Random(seed)
    rule_sets, tables = random_rule_sets(rng, groups, slots, shortest=4)
    streams = []
    for number in range(16):
        streams.append(Stream(flow + number, groups[number % len(groups)], random_data(rng, 8, 96)))
    return Case(name, tables, rule_sets, streams)


# =============================================================================
# Virus tables
# =============================================================================

VIRUS_BYTES = [0x00, 0xFF, 0x55, 0xAA, 0x0F, 0xF0, 0x33, 0xCC]
VIRUS_STATES = [0x7F, 0x01, 0x2A, 0x55, 0x33, 0x4C, 0x0F, 0x70]
VIRUS_INDICES = [0xA5, 0x5A, 0xC3, 0x3C, 0x96, 0x69, 0xF0, 0x0F]


def virus_case(slots):
    """Synthetic tables for the power run, with no rules and no reports.

    There are 8 classes in every group. Byte VIRUS_BYTES[k] has class
    (k + g) mod 8 in group g, and every other byte has the class of byte
    0x00. The next state and the opcode index depend on the class alone:
    class k leads to state VIRUS_STATES[k] with opcode index
    VIRUS_INDICES[k] from every state, so every next-state row holds one
    word and every opcode-index row another. Both lists hold 8 distinct
    values, so a byte whose class differs from the class of the byte before
    it changes the state and the opcode index as well. The bench picks every
    byte from a class other than the last one, so all three change on every
    byte, and each table loads with one fill and at most eight row writes.

    Every opcode word is a sliding window of the last S offsets. New slot 0
    opens at the current byte (FEED 0, OPEN 1) and new slot j takes old
    slot j-1, whose start is o-j, through a FEED mask that holds bit j-1
    and a random set of the younger slots 0 to j-2. The oldest fed start is
    therefore always old slot j-1, so after the first S bytes of a stream
    every slot is valid and every slot start moves by one on every byte. No
    field has ACCEPT and no next state is 0, so no match is held and no
    slot is dropped. OPEN and RULE of slots 1 to S-1 are random, because
    they toggle opcode bits without changing the result once the feeders
    are valid."""
    rng = random.Random(0x5EED)
    class_rows = []
    for byte in range(256):
        k = VIRUS_BYTES.index(byte) if byte in VIRUS_BYTES else 0
        class_rows.append(sum((k + group) % 8 << (4 * group) for group in range(8)))

    next_word = sum(state << (8 * k) for k, state in enumerate(VIRUS_STATES))
    opidx_word = sum(index << (8 * k) for k, index in enumerate(VIRUS_INDICES))
    next_rows = [next_word] * 256
    opidx_rows = [opidx_word] * 256

    opcode_rows = [0] * 256
    for index in VIRUS_INDICES:
        fields = [(frozenset(), True, False, 0)]
        for slot in range(1, slots):
            feed = {slot - 1} | {i for i in range(slot - 1) if rng.random() < 0.5}
            fields.append((frozenset(feed), rng.random() < 0.5, False, rng.randrange(64)))
        opcode_rows[index] = rme_compile.encode_opcode(fields, slots)

    group_start = [1 + 16 * group for group in range(8)]
    used = [set(range(256)), set(range(256)), set(range(256)), set(VIRUS_INDICES)]
    tables = rme_compile.Tables(class_rows, next_rows, opidx_rows, opcode_rows, group_start,
                                used, {0: 16}, len(VIRUS_INDICES), [8] * 8, slots)
    return Case("virus", tables)


# =============================================================================
# Slot roles
# =============================================================================

# Bytes of the slot-roles case. Every other byte is class 0 and leads to the
# dead state.
ROLE_KEEP = "k"
ROLE_MODES = {"O": 0, "D": 1, "A": 2}
ROLE_OPEN_ALL = "*"
ROLE_ACCEPT_REVERSED = "r"
ROLE_ACCEPT_ALL = "="
ROLE_DEAD = "-"
ROLE_RULE_REVERSED = 8
ROLE_RULE_ALL = 16
ROLE_RULE_ONE = 24


def slot_roles_tables(slots):
    """Tables in which each byte is one operation on the start slots.

    The group has three states, the modes open, drop and accept, and
    starts in open mode. Bytes O, D and A select a mode and keep every
    slot, and so does k. Byte j (0 to S-1) opens slot j at the current
    offset in open mode, drops it in drop mode, and in accept mode lets
    slot j alone accept with rule 24 + j. Byte * opens every slot, byte r
    moves old slot S-1-j to new slot j with every slot accepting with rule
    8 + j, and byte = keeps every slot with rule 16 + j accepting. Every
    other byte, such as -, leads to the dead state. The bench can therefore
    set any slot to any start and make any slot the accepting one."""
    keep = [(frozenset([j]), False, False, 0) for j in range(slots)]

    def with_field(slot, field):
        fields = list(keep)
        fields[slot] = field
        return rme_compile.encode_opcode(fields, slots)

    words = {
        "keep": rme_compile.encode_opcode(keep, slots),
        "open all": rme_compile.encode_opcode([(frozenset(), True, False, 0)] * slots, slots),
        "reversed": rme_compile.encode_opcode(
            [(frozenset([slots - 1 - j]), False, True, ROLE_RULE_REVERSED + j) for j in range(slots)], slots),
        "all": rme_compile.encode_opcode(
            [(frozenset([j]), False, True, ROLE_RULE_ALL + j) for j in range(slots)], slots),
    }
    for j in range(slots):
        words[f"open {j}"] = with_field(j, (frozenset(), True, False, 0))
        words[f"drop {j}"] = with_field(j, (frozenset(), False, False, 0))
        words[f"accept {j}"] = with_field(j, (frozenset([j]), False, True, ROLE_RULE_ONE + j))
    index = {name: number + 1 for number, name in enumerate(words)}
    opcode_rows = [0] * 256
    for name, word in words.items():
        opcode_rows[index[name]] = word

    # classes: 1 keep, 2 to 4 the modes, 5 open all, 6 reversed, 7 all, 8 + j slot j
    members = {ROLE_KEEP: 1, ROLE_OPEN_ALL: 5, ROLE_ACCEPT_REVERSED: 6, ROLE_ACCEPT_ALL: 7}
    members.update({mode: 2 + number for mode, number in ROLE_MODES.items()})
    members.update({str(j): 8 + j for j in range(slots)})
    class_rows = [0] * 256
    for text, klass in members.items():
        class_rows[ord(text)] = klass

    mode_state = [1, 2, 3]
    slot_word = ["open", "drop", "accept"]
    next_rows = [0] * 256
    opidx_rows = [0] * 256
    for mode, state in enumerate(mode_state):
        moves = {1: (state, "keep"), 5: (state, "open all"), 6: (state, "reversed"), 7: (state, "all")}
        moves.update({2 + target: (mode_state[target], "keep") for target in range(3)})
        moves.update({8 + j: (state, f"{slot_word[mode]} {j}") for j in range(slots)})
        for klass, (target, name) in moves.items():
            row = state << 1 | klass >> 3
            shift = 8 * (klass & 7)
            next_rows[row] |= target << shift
            opidx_rows[row] |= index[name] << shift

    group_start = [mode_state[0]] + [0] * 7
    rows = {state << 1 | half for state in mode_state for half in range(2)}
    used = [{ord(text) for text in members}, rows, rows, {0} | set(index.values())]
    return rme_compile.Tables(class_rows, next_rows, opidx_rows, opcode_rows, group_start, used,
                              {0: len(mode_state)}, len(index) + 1, [8 + slots] + [0] * 7, slots)


def slot_roles_case(slots):
    """Every pair of start slots in each order of age, and every slot as the
    candidate of each outcome of the held and pending update (specification,
    section 4.2, steps 4, 5, 6 and 8).

    Stream 0 sets two slots to starts that are equal or 1 or 2 bytes apart
    and lets them accept together. With r the lower new slot is fed by the
    higher old slot, so an equal start must give the rule of the lower new
    slot and any other start the older one. Stream 1 makes each slot in
    turn the candidate that makes, extends or replaces the held match,
    makes, extends or replaces the pending match, is lost beyond it,
    promotes it, or grows the held match over it. Stream 2 is random
    operations. Every segment ends in the dead state, which reports what is
    held."""
    rng = random.Random(0x5107)
    digit = [str(j) for j in range(slots)]

    ranks = []
    for first in range(slots):
        for second in range(first + 1, slots):
            others = "".join(digit[j] for j in range(slots) if j not in (first, second))
            for keep in range(4):
                ranks.append("*D" + others + ROLE_KEEP * keep + "r-")
            ranks.append("*D" + others + ROLE_KEEP * rng.randrange(6) + "=-")
            for older, younger in ((first, second), (second, first)):
                for gap in (1, 2):
                    ranks.append(digit[older] + ROLE_KEEP * (gap - 1) + digit[younger]
                                 + ROLE_KEEP * rng.randrange(4) + "r-")

    # c is the candidate's slot, h that of the held match, p that of the
    # pending match
    updates = []
    for candidate in range(slots):
        for step in (1, slots - 1):
            c = digit[candidate]
            h = digit[(candidate + step) % slots]
            p = digit[(candidate + 2 * step) % slots]
            updates += [
                f"{c}A{c}-",
                f"{c}A{c}{c}-",
                f"{c}{h}A{h}{c}-",
                f"{h}A{h}O{c}A{c}-",
                f"{h}A{h}O{c}A{c}{c}-",
                f"{h}A{h}O{c}{p}A{p}{c}-",
                f"{h}A{h}O{p}A{p}O{c}A{c}-",
                f"{h}A{h}O{c}A{c}D{h}-",
                f"{h}A{h}O{c}A{c}{h}-",
            ]

    alphabet = ROLE_KEEP + "ODA" + ROLE_OPEN_ALL + ROLE_ACCEPT_REVERSED + ROLE_ACCEPT_ALL + "".join(digit)
    shuffled = []
    while sum(len(part) for part in shuffled) < 400:
        shuffled.append("".join(rng.choice(alphabet) for _ in range(rng.randint(4, 16))) + ROLE_DEAD)

    streams = [Stream(0x38 + number, 0, "".join(parts).encode())
               for number, parts in enumerate((ranks, updates, shuffled))]
    return Case("slot_roles", slot_roles_tables(slots), streams=streams)


# =============================================================================
# Case list
# =============================================================================

FILLER = b"-"


def build_cases(slots=None):
    """Every case for S start slots, by default SLOTS of the package."""
    slots = rme_compile.package_slots() if slots is None else rme_compile.check_slots(slots)
    cases = []

    # Several rules in two groups. The rule z{S} fills every slot of the
    # state reached after S bytes z.
    cases.append(compiled("basic", {
        0: ["abcd", "bcdefg", "ab", "cd+e", "p([^n]*z)?", "qrs", "r"],
        1: ["[0-9]+", "[0-9]+\\.[0-9]+", "0x[0-9a-f]+", "z{%d}" % slots],
    }, slots, streams_from(0x00, [
        (0, b"abcdefg"),
        (0, b"abcd abcx ab"),
        (0, b"zzcddde!abcdde"),
        (0, b"xbcdefgab"),
        (0, b"pqrs"),
        (0, b"pqrsz"),
        (1, b"12 3.14 0x1f 7"),
        (1, b"3.x99.5"),
        (1, b"0x0x"),
        (1, b"z" * (slots + 2)),
        (1, b"z" * (2 * slots + 1)),
    ])))

    # DR-1: matches after a held match
    cases.append(compiled("dr1_evil", {0: ["evil"]}, slots, streams_from(0x10, [(0, b"evilevil")])))
    cases.append(compiled("dr1_aaaa", {0: ["a"]}, slots, streams_from(0x14, [(0, b"aaaa")])))
    # In groups 3 and 5, so that a second group start is written after the
    # first one
    cases.append(compiled("dr1_abab", {3: ["abc?"], 5: ["abc?"]}, slots,
                          streams_from(0x18, [(3, b"abab"), (5, b"abab")])))
    cases.append(compiled("dr1_abca", {0: ["ab(cd)?", "ca"]}, slots, streams_from(0x1C, [(0, b"abca")])))
    cases.append(compiled("dr1_lost", {0: ["a([^n]*z)?", "b"]}, slots,
                          streams_from(0x20, [(0, b"abbn"), (0, b"abbbz")])))

    # DR-2: leftmost accepting slot picks the rule
    cases.append(compiled("dr2_order", {0: ["a[^p]*z", "b[^q]*z"]}, slots,
                          streams_from(0x24, [(0, b"abz"), (0, b"baz")])))

    # pending match at the end of a stream and at the dead state
    case = compiled("c2_pending", {0: ["a([^n]*z)?", "bc"]}, slots,
                    streams_from(0x28, [(0, b"abc"), (0, b"abcn")]))

    # The second stream is left open. Both of its reports come from the dead
    # state at its last byte, so an end sent with that byte or later adds none.
    case.streams[1].end = False
    cases.append(case)

    cases.append(compiled("c3_overlap", {0: ["a([^n]*z)?", "bc", "c+nd"]}, slots,
                          streams_from(0x2C, [(0, b"abccnd")])))
    cases.append(compiled("c5_tie", {0: ["ab", "abc"], 1: ["ab", "a[bc]"]}, slots,
                          streams_from(0x30, [(0, b"abc"), (1, b"ab")])))

    # report timing from byte 0 and byte 15 of a beat
    cases.append(compiled("latency", {0: ["x"]}, slots, streams_from(0x34, [
        (0, b"x"),
        (0, FILLER * 15 + b"x"),
        (0, FILLER * 14 + b"x" + FILLER),
    ])))

    # Long streams, whose bytes the bench builds. Stream 0 is c, d, then e up
    # to its last byte r, so that the held match c at offset 0 reaches the
    # age limit in the byte that grows the pending match e+r. Its start stays
    # in new slot 2 all the way. Stream 1 is t, then q up to its last two
    # bytes z z, so that the first z is held in the byte in which the open
    # slot of t reaches the age limit. Stream 2 is q up to its last four
    # bytes abab. Streams 3 and 4 are stream 0 after 255 bytes q, in slot 1
    # of lanes 0 and 1, so that the held end lies at an offset with bit 6 set.
    cases.append(compiled("long", {0: ["z", "ab", "e+r?", "de*y", "c(d?e*x)?", "t[qz]*n"]}, slots))

    # report-heavy traffic
    rng = random.Random(0x4EA7)
    heavy = compiled("heavy", {0: ["ab", "c", "d[ef]", "g+h", "e"]}, slots)
    for number in range(32):
        text = bytes(rng.choice(b"abcdefgh") for _ in range(192))
        heavy.streams.append(Stream(0x40 + number, 0, text))
    cases.append(heavy)

    cases.append(slot_roles_case(slots))
    cases.append(random_case("rand1", 1, [1, 6], 0x80, slots))
    cases.append(random_case("rand2", 2, [3, 7], 0xC0, slots))
    cases.append(virus_case(slots))
    return cases


# =============================================================================
# Output
# =============================================================================

def write_case(case, directory):
    prefix = os.path.join(directory, case.name)
    rme_compile.write_tables(case.tables, prefix, HEADER)
    if not case.streams:
        return
    header = f"{HEADER}\n{rme_compile.SLOTS_NOTE.format(case.tables.slots)}"
    words = [f"{len(case.streams):08x}"]
    for stream in case.streams:
        words.append(f"{stream.flow << 8 | stream.group:08x}")
        words.append(f"{len(stream.data):08x}")
        words += [f"{value:08x}" for value in stream.data]
    rme_compile.write_words(prefix + ".streams.hex", words, header)
    reports = [report for stream_reports in case.reports() for report in stream_reports]
    words = [f"{len(reports):016x}"] + [f"{report.word:016x}" for report in reports]
    rme_compile.write_words(prefix + ".expect.hex", words, header)


def summary(case):
    reports = sum(len(r) for r in case.reports())
    states = sum(case.tables.states.values())
    return (f"{case.name:12s} streams {len(case.streams):3d}  reports {reports:5d}  "
            f"states {states:3d}  opcodes {case.tables.opcodes:3d}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the kamacite-rme test cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="case folder (default: tests/cases)")
    parser.add_argument("--slots", type=int, help="start slots per state (default: SLOTS in rme_pkg)")
    args = parser.parse_args(argv)
    try:
        cases = build_cases(args.slots)
    except rme_compile.CompileError as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    print(f"start slots {cases[0].tables.slots}")
    for case in cases:
        write_case(case, args.out)
        print(summary(case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
