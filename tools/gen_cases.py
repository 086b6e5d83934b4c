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

def virus_case(slots):
    """Synthetic tables for the power run, with no rules and no reports.

    Every state is a sliding window of the last S offsets. New slot 0 opens
    at the current byte (FEED 0, OPEN 1) and new slot j takes old slot j-1,
    whose start is o-j, through a FEED mask that holds bit j-1 and a random
    set of the younger slots 0 to j-2. The oldest fed start is therefore
    always old slot j-1, so after the first S bytes of a stream every slot
    is valid and every slot start moves by one on every byte. No field has
    ACCEPT, so no match is held and no slot is dropped. OPEN and RULE of
    slots 1 to S-1 are random, because they toggle opcode bits without
    changing the result once the feeders are valid.

    The class of byte b in group g is (b XOR 5g) & 15, so all 16 classes are
    used and the class changes on every byte whose low four bits differ from
    those of the byte before it in the stream (a counter stepping by an odd
    value, such as 7 per byte, does this on every byte). The next state is
    1 + (s + 7c) mod 127 for state s and class c, which is never s and never
    0, so the state changes on every byte. The opcode index is
    16(s mod 16) + c, whose low four bits are the class, so it changes
    whenever the class does."""
    rng = random.Random(0x5EED)
    class_rows = [0] * 256
    for byte in range(256):
        for group in range(8):
            class_rows[byte] |= ((byte ^ (5 * group)) & 15) << (4 * group)

    next_rows = [0] * 256
    opidx_rows = [0] * 256
    for state in range(1, 128):
        for klass in range(16):
            row = state << 1 | klass >> 3
            shift = 8 * (klass & 7)
            next_rows[row] |= (1 + (state + 7 * klass) % 127) << shift
            opidx_rows[row] |= ((state & 15) << 4 | klass) << shift

    opcode_rows = []
    for _ in range(256):
        fields = [(frozenset(), True, False, 0)]
        for slot in range(1, slots):
            feed = {slot - 1} | {i for i in range(slot - 1) if rng.random() < 0.5}
            fields.append((frozenset(feed), rng.random() < 0.5, False, rng.randrange(64)))
        opcode_rows.append(rme_compile.encode_opcode(fields, slots))

    group_start = [1 + 16 * group for group in range(8)]
    used = [set(range(256)), set(range(2, 256)), set(range(2, 256)),
            set(range(256))]
    tables = rme_compile.Tables(class_rows, next_rows, opidx_rows, opcode_rows, group_start,
                                used, {0: 127}, 256, [16] * 8, slots)
    return Case("virus", tables)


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
    cases.append(compiled("dr1_abab", {0: ["abc?"]}, slots, streams_from(0x18, [(0, b"abab")])))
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

    # long streams are built by the bench
    cases.append(compiled("long", {0: ["z", "ab"]}, slots))

    # report-heavy traffic
    rng = random.Random(0x4EA7)
    heavy = compiled("heavy", {0: ["ab", "c", "d[ef]", "g+h", "e"]}, slots)
    for number in range(32):
        text = bytes(rng.choice(b"abcdefgh") for _ in range(192))
        heavy.streams.append(Stream(0x40 + number, 0, text))
    cases.append(heavy)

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
