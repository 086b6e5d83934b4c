# -----------------------------------------------------------------------------
# test_model.py : rule compiler and match model against the oracle
# -----------------------------------------------------------------------------

import filecmp
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(ROOT, "tools"), os.path.join(ROOT, "model")]

import gen_cases
import rme_compile
import rme_model
from rme_compile import CompileError, compile_groups
from rme_model import Flow, Oracle, TableImage, check_reports, compare, scan

# RME_SLOTS and RME_CASES select another S and case folder, for example the
# cases written by gen_cases.py --slots 8 --out build/compiler/s8.
SLOTS = int(os.environ.get("RME_SLOTS") or rme_compile.package_slots())
CASES_DIR = os.path.abspath(os.environ.get("RME_CASES") or os.path.join(ROOT, "tests", "cases"))
CASES = {case.name: case for case in gen_cases.build_cases(SLOTS)}

FIELD_W = SLOTS + 8
ACCEPT_BITS = sum(1 << (FIELD_W * j + SLOTS + 1) for j in range(SLOTS))


def image_of(rule_sets, slots=SLOTS):
    return TableImage.of(compile_groups(rule_sets, slots))


def brief(reports):
    return [(r.rule, r.start, r.end, int(r.lost), int(r.eos)) for r in reports]


# =============================================================================
# Named cases, worked by hand
# =============================================================================

# (rule, start, end, LOST, EOS) for each stream of a case, in stream order
EXPECTED = {
    "dr1_evil":   [[(0, 0, 3, 0, 0), (0, 4, 7, 0, 1)]],
    "dr1_aaaa":   [[(0, 0, 0, 0, 0), (0, 1, 1, 0, 0), (0, 2, 2, 0, 0), (0, 3, 3, 0, 1)]],
    "dr1_abab":   [[(0, 0, 1, 0, 0), (0, 2, 3, 0, 1)],
                   [(0, 0, 1, 0, 0), (0, 2, 3, 0, 1)]],
    "dr1_abca":   [[(0, 0, 1, 0, 0), (1, 2, 3, 0, 1)]],
    "dr1_lost":   [[(0, 0, 0, 1, 0), (1, 1, 1, 0, 0)],
                   [(0, 0, 4, 1, 1)]],
    "dr2_order":  [[(0, 0, 2, 0, 1)],
                   [(1, 0, 2, 0, 1)]],
    "c2_pending": [[(0, 0, 0, 0, 1), (1, 1, 2, 0, 1)],
                   [(0, 0, 0, 0, 0), (1, 1, 2, 0, 0)]],
    "c3_overlap": [[(0, 0, 0, 0, 0), (1, 1, 2, 0, 0), (2, 3, 5, 0, 1)]],
    "c5_tie":     [[(1, 0, 2, 0, 1)],
                   [(0, 0, 1, 0, 1)]],
    "latency":    [[(0, 0, 0, 0, 1)],
                   [(0, 15, 15, 0, 1)],
                   [(0, 14, 14, 0, 0)]],
    "basic":      [[(0, 0, 3, 0, 0)],
                   [(0, 0, 3, 0, 0), (2, 5, 6, 0, 0), (2, 10, 11, 0, 1)],
                   [(3, 2, 6, 0, 0), (0, 8, 11, 0, 0)],
                   [(1, 1, 6, 0, 0), (2, 7, 8, 0, 1)],
                   [(4, 0, 0, 0, 1), (5, 1, 3, 0, 1)],
                   [(4, 0, 4, 0, 1)],
                   [(0, 0, 1, 0, 0), (1, 3, 6, 0, 0), (2, 8, 11, 0, 0), (0, 13, 13, 0, 1)],
                   [(0, 0, 0, 0, 0), (1, 3, 6, 0, 1)],
                   [(2, 0, 2, 0, 0)],
                   [(3, 0, SLOTS - 1, 0, 0)],
                   [(3, 0, SLOTS - 1, 0, 0), (3, SLOTS, 2 * SLOTS - 1, 0, 0)]],
}


@pytest.mark.parametrize("name", sorted(EXPECTED))
def test_named_case(name):
    case = CASES[name]
    got = [brief(reports) for reports in case.reports()]
    assert got == EXPECTED[name]
    for reports, stream in zip(case.reports(), case.streams):
        assert all(r.flow == stream.flow and r.group == stream.group and not r.sat for r in reports)


@pytest.mark.parametrize("name", sorted(n for n, c in CASES.items() if c.rule_sets))
def test_case_against_oracle(name):
    case = CASES[name]
    for stream, reports in zip(case.streams, case.reports()):
        patterns = case.rule_sets[stream.group]
        errors = compare(reports, Oracle(patterns).matches(stream.data))
        errors += check_reports(patterns, stream.data, reports)
        assert not errors, (stream, errors)


def test_pending_case_without_end():
    # The second stream reaches the dead state on its last byte, so ending
    # it there or later gives the same reports.
    case = CASES["c2_pending"]
    stream = case.streams[1]
    assert not stream.end
    assert scan(case.image, stream.data, end=True) == scan(case.image, stream.data, end=False)


def test_basic_reaches_every_slot_and_class_row():
    case = CASES["basic"]
    tables = case.tables
    assert tables.slots == SLOTS
    assert tables.classes[0] > 8
    assert any(row & 1 for row in tables.used[1])
    image = case.image
    fed = [[feed or opening for feed, opening, _, _ in image.fields(w)] for w in tables.opcode_rows]
    assert any(all(f) for f in fed)


def test_heavy_report_rate():
    case = CASES["heavy"]
    count = sum(len(r) for r in case.reports())
    scanned = sum(len(s.data) for s in case.streams)
    assert 2 <= scanned / count <= 4


# =============================================================================
# Case files
# =============================================================================

def read_words(path):
    return rme_model.read_hex(path)


def test_case_files_are_current(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path), "--slots", str(SLOTS)]) == 0
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(n for n in os.listdir(CASES_DIR) if n.endswith(".hex"))
    mismatch = [n for n in names if not filecmp.cmp(tmp_path / n, os.path.join(CASES_DIR, n), shallow=False)]
    assert not mismatch


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_file_round_trip(name):
    prefix = os.path.join(CASES_DIR, name)
    image = TableImage.load(prefix)
    assert image.slots == SLOTS
    assert image == CASES[name].image
    assert len(image.class_rows) == 256 and len(image.opcode_rows) == 256
    assert len(image.group_start) == 8
    used = read_words(prefix + ".used.hex")
    rows = [image.class_rows, image.next_rows, image.opidx_rows, image.opcode_rows]
    for bitmap, table in zip(used, rows):
        assert all(bitmap >> r & 1 for r, word in enumerate(table) if word)
    if not os.path.exists(prefix + ".streams.hex"):
        return

    # replay the stream file on the loaded tables
    words = read_words(prefix + ".streams.hex")
    expected = read_words(prefix + ".expect.hex")
    position = 1
    reports = []
    flows = []
    for number in range(words[0]):
        header, length = words[position], words[position + 1]
        flows.append(header >> 8 & 0xFF)
        data = bytes(words[position + 2:position + 2 + length])
        position += 2 + length
        end = CASES[name].streams[number].end
        reports += scan(image, data, header & 7, header >> 8 & 0xFF, end)
    assert position == len(words)
    assert [expected[0]] + [r.word for r in reports] == expected
    assert [rme_model.Report.from_word(w) for w in expected[1:]] == reports
    assert len(set(flows)) == len(flows)


# =============================================================================
# Random rule sets
# =============================================================================

def random_trials(seed, count, groups):
    rng = random.Random(seed)
    for _ in range(count):
        rule_sets, tables = gen_cases.random_rule_sets(rng, groups, SLOTS, (1, 4))
        yield rng, rule_sets, tables


@pytest.mark.parametrize("seed,groups", [(11, [0]), (12, [0]), (13, [2, 5]), (14, [0, 7])])
def test_random_against_oracle(seed, groups):
    lost = 0
    streams = 0
    for rng, rule_sets, tables in random_trials(seed, 100, groups):
        image = TableImage.of(tables)
        for _ in range(15):
            group = rng.choice(groups)
            data = gen_cases.random_data(rng, 1, 40)
            reports = scan(image, data, group)
            patterns = rule_sets[group]
            errors = compare(reports, Oracle(patterns).matches(data))
            errors += check_reports(patterns, data, reports)
            assert not errors, (rule_sets, group, data, brief(reports), errors)
            assert all(r.group == group for r in reports)

            # a control END after the last byte gives the same reports
            context = Flow(image, 0, group)
            later = [r for value in data for r in context.byte(value)] + context.end()
            assert later == reports
            streams += 1
            lost += any(r.lost for r in reports)

    # the draw must reach the pending-match limit now and then
    assert 0 < lost < streams


def test_offsets_across_wrap():
    for rng, rule_sets, tables in random_trials(21, 30, [0]):
        image = TableImage.of(tables)
        for _ in range(6):
            data = gen_cases.random_data(rng, 10, 40)
            base = rme_model.OFFSET_MOD - rng.randint(1, len(data))
            context = Flow(image, 0, 0)
            context.offset = base
            shifted = []
            for number, value in enumerate(data):
                shifted += context.byte(value, number == len(data) - 1)
            plain = scan(image, data)
            moved = [((r.start - base) % 65536, (r.end - base) % 65536, r.rule, r.lost, r.eos)
                     for r in shifted]
            assert moved == [(r.start, r.end, r.rule, r.lost, r.eos) for r in plain]


# =============================================================================
# Long streams and the age limit
# =============================================================================

def test_long_streams():
    # the bytes that the bench sends on the three long streams
    image = TableImage.of(CASES["long"].tables)
    cases = [
        (b"cd" + b"e" * 65533 + b"r", [(4, 0, 0, True, False, False),
                                       (2, 2, 65535, False, False, True)]),
        (b"t" + b"q" * 65534 + b"zz", [(0, 65535, 65535, True, True, False),
                                       (0, 0, 0, False, True, True)]),
        (b"q" * 70000 + b"abab", [(1, 4464, 4465, False, True, False),
                                  (1, 4466, 4467, False, True, True)]),
    ]
    for data, expected in cases:
        reports = scan(image, data)
        assert [(r.rule, r.start, r.end, r.lost, r.sat, r.eos) for r in reports] == expected


def test_long_stream_slots():
    # The start of c stays in slot 2 from the first e, and that of t in the
    # slot that reaches the age limit without accepting.
    image = TableImage.of(CASES["long"].tables)
    context = Flow(image, 0, 0)
    for value in b"cd" + b"e" * 5000:
        context.byte(value)
        if value == ord("e"):
            assert context.slots[2] == 0
    context = Flow(image, 0, 0)
    for value in b"t" + b"q" * 65534:
        context.byte(value)
    assert context.slots[0] == 0 and context.held is None
    assert context.byte(ord("z")) == [] and context.lost


def test_age_limit_ends_held_match():
    image = image_of({0: ["ab*"]})
    reports = scan(image, b"a" + b"b" * 65600)
    assert [(r.rule, r.start, r.end, r.lost, r.sat, r.eos) for r in reports] == \
        [(0, 0, 65535, True, False, False)]


def test_age_limit_drops_candidate():
    # the loss comes after the last report, so no report shows it
    image = image_of({0: ["a[^n]*z", "q"]})
    context = Flow(image, 0, 0)
    for value in b"a" + b"." * 65535:
        assert context.byte(value) == []
    assert context.lost
    assert context.byte(ord("q")) == []
    assert [(r.rule, r.start, r.lost) for r in context.end()] == [(1, 0, True)]


# =============================================================================
# Virus tables
# =============================================================================

def test_virus_switches_every_slot():
    image = CASES["virus"].image
    for group in range(8):
        members = {}
        for value in range(256):
            members.setdefault(image.class_rows[value] >> (4 * group) & 15, []).append(value)
        assert sorted(members) == list(range(8))
        context = Flow(image, group, group)
        previous = None
        for number in range(64):
            value = members[(3 * number + group) % 8][number % len(members[(3 * number + group) % 8])]
            state = image.group_start[group] if context.state == 0 else context.state
            klass = image.class_rows[value] >> (4 * group) & 15
            row = state << 1 | klass >> 3
            index = image.opidx_rows[row] >> (8 * (klass & 7)) & 0xFF
            assert context.byte(value) == []
            if previous is not None:
                assert klass != previous[0] and context.state != previous[1] and index != previous[2]
            previous = (klass, context.state, index)
            if number >= SLOTS - 1:
                assert context.slots == [(number - j) % 65536 for j in range(SLOTS)]
    assert all(word >> (SLOTS * FIELD_W) == 0 for word in image.opcode_rows)


def test_virus_loads_with_few_rows():
    tables = CASES["virus"].tables
    assert len(set(tables.class_rows)) == 8
    assert len(set(tables.next_rows)) == len(set(tables.opidx_rows)) == 1
    opcodes = [tables.opcode_rows[row] for row in tables.used[3]]
    assert len(opcodes) == len(set(opcodes)) == 8
    assert sorted(tables.used[0]) == sorted(tables.used[1]) == sorted(tables.used[2]) == list(range(256))


# =============================================================================
# Slot roles
# =============================================================================

def segments(data):
    """(offset, text) of each part of a stream up to and with its dead byte."""
    result = []
    base = 0
    for part in data.decode().split(gen_cases.ROLE_DEAD)[:-1]:
        result.append((base, part))
        base += len(part) + 1
    return result


def test_slot_roles_ranks():
    # Worked from the step rules alone: the oldest accepting slot wins, and
    # an equal start goes to the lower new slot, which r feeds from the
    # higher old slot.
    case = CASES["slot_roles"]
    expected = []
    for base, text in segments(case.streams[0].data):
        starts = {}
        dropping = False
        for position, char in enumerate(text):
            if char == "*":
                starts = {j: position for j in range(SLOTS)}
            elif char == "D":
                dropping = True
            elif char.isdigit():
                if dropping:
                    starts.pop(int(char))
                else:
                    starts[int(char)] = position
            elif char in "r=":
                oldest = min(starts.values())
                tied = [j for j, start in starts.items() if start == oldest]
                if char == "r":
                    rule = gen_cases.ROLE_RULE_REVERSED + SLOTS - 1 - max(tied)
                else:
                    rule = gen_cases.ROLE_RULE_ALL + min(tied)
                expected.append((rule, base + oldest, base + position, 0, 0))
    assert len(expected) == len(segments(case.streams[0].data))
    assert brief(case.reports()[0]) == expected


def test_slot_roles_updates():
    # Each slot is the candidate c of every outcome of step 5, with the held
    # match on slot h and the pending match on slot p, as listed in the
    # generator. Starts and ends count from the segment's first byte.
    one = gen_cases.ROLE_RULE_ONE
    case = CASES["slot_roles"]
    expected = []
    parts = iter(segments(case.streams[1].data))
    for candidate in range(SLOTS):
        for step in (1, SLOTS - 1):
            c, h, p = candidate, (candidate + step) % SLOTS, (candidate + 2 * step) % SLOTS
            outcomes = [
                [(c, 0, 2)],
                [(c, 0, 3)],
                [(c, 0, 4)],
                [(h, 0, 2), (c, 4, 6)],
                [(h, 0, 2), (c, 4, 7)],
                [(h, 0, 2), (c, 4, 8)],
                [(h, 0, 2, 1), (p, 4, 6)],
                [(h, 0, 2), (c, 4, 6)],
                [(h, 0, 7)],
            ]
            for reports in outcomes:
                base, _ = next(parts)
                for report in reports:
                    slot, start, end, lost = (report + (0,))[:4]
                    expected.append((one + slot, base + start, base + end, lost, 0))
    assert brief(case.reports()[1]) == expected


# =============================================================================
# Table format
# =============================================================================

def table_sets():
    for case in CASES.values():
        if case.rule_sets:
            yield case.tables
    for _, _, tables in random_trials(31, 30, [1, 4]):
        yield tables


def test_table_invariants():
    for tables in table_sets():
        starts = {s for s in tables.group_start if s}
        assert tables.next_rows[0] == tables.next_rows[1] == 0
        assert tables.opcode_rows[0] == 0
        for row in range(256):
            for k in range(8):
                target = tables.next_rows[row] >> (8 * k) & 0xFF
                opcode = tables.opcode_rows[tables.opidx_rows[row] >> (8 * k) & 0xFF]
                accepts = bool(opcode & ACCEPT_BITS)
                assert opcode >> (SLOTS * FIELD_W) == 0
                assert target < 128
                assert target not in starts
                assert target != 0 or not accepts
                assert (target == 0) == (opcode == 0)
        for bitmap, rows in zip(tables.used, [tables.class_rows, tables.next_rows,
                                              tables.opidx_rows, tables.opcode_rows]):
            assert all(r in bitmap for r, word in enumerate(rows) if word)


# =============================================================================
# Start slots
# =============================================================================

def test_package_slots(tmp_path):
    assert rme_compile.package_slots() in range(6, 9)
    package = tmp_path / "pkg.sv"
    package.write_text("  // localparam int SLOTS = 8;\n  localparam int SLOTS          = 6;\n"
                       "  localparam int LANE_SLOTS = 4;\n")
    assert rme_compile.package_slots(str(package)) == 6
    package.write_text("  localparam int SLOTS = 9;\n")
    with pytest.raises(CompileError, match="allows 6 to 8"):
        rme_compile.package_slots(str(package))
    package.write_text("  localparam int LANE_SLOTS = 4;\n")
    with pytest.raises(CompileError, match="no single SLOTS"):
        rme_compile.package_slots(str(package))


@pytest.mark.parametrize("slots", [5, 9])
def test_slots_out_of_range(slots, tmp_path):
    with pytest.raises(CompileError, match="allows 6 to 8"):
        compile_groups({0: ["ab"]}, slots)
    assert gen_cases.main(["--out", str(tmp_path), "--slots", str(slots)]) == 1
    assert not os.listdir(tmp_path)


def test_field_layout():
    image = image_of({0: ["ab", "b"]})
    for feed, opening, accept, rule in [(0b101, 1, 0, 0), ((1 << SLOTS) - 1, 0, 1, 63)]:
        fields = [(frozenset(j for j in range(SLOTS) if feed >> j & 1), opening, accept, rule)]
        word = rme_compile.encode_opcode(fields * SLOTS, SLOTS)
        top = FIELD_W * (SLOTS - 1)
        assert word >> top == feed | opening << SLOTS | accept << (SLOTS + 1) | rule << (SLOTS + 2)
        assert word < 1 << (SLOTS * FIELD_W)
        assert image.fields(word) == [(feed, opening, accept, rule)] * SLOTS


def test_reports_do_not_depend_on_slots():
    # Rule sets that compile at S = 6 give the same reports at 7 and 8.
    rng = random.Random(41)
    for _ in range(20):
        rule_sets, tables = gen_cases.random_rule_sets(rng, [0], 6, (1, 4))
        images = [TableImage.of(tables)] + [image_of(rule_sets, s) for s in (7, 8)]
        for _ in range(5):
            data = gen_cases.random_data(rng, 1, 40)
            first, *others = [scan(image, data) for image in images]
            assert all(other == first for other in others), (rule_sets, data)


# =============================================================================
# Compiler errors
# =============================================================================

@pytest.mark.parametrize("rules,message", [
    (["a{16}"], "slots"),
    (["z{%d}" % (SLOTS + 1)], f"needs {SLOTS + 1} slots, at most {SLOTS}"),
    (["a" + "b" * 130], "states"),
    (["abcdefghijklmnopq"], "byte classes"),
    ([f"x{n}" for n in range(65)], "rules in one group"),
    (["a*"], "empty string"),
    (["a**"], "stacked"),
    (["(ab"], "unexpected end"),
    (["[b-a]"], "out of order"),
    (["\\d"], "unknown escape"),
    (["a{3,2}"], "out of order"),
    (["^a"], "escaped"),
    (["[]"], "empty class"),
    (["[a]]"], "escaped"),
])
def test_compile_errors(rules, message):
    with pytest.raises(CompileError, match=message):
        compile_groups({0: rules}, SLOTS)


def test_rule_file(tmp_path):
    rules = tmp_path / "rules.txt"
    rules.write_text("# two groups\n0 ab(cd)?\n0 ca\n3 x[0-9]+\n")
    assert rme_compile.main([str(rules), str(tmp_path / "out"), "--slots", str(SLOTS)]) == 0
    image = TableImage.load(str(tmp_path / "out"))
    direct = image_of({0: ["ab(cd)?", "ca"], 3: ["x[0-9]+"]})
    assert image == direct
    assert brief(scan(image, b"x12", group=3)) == [(0, 0, 2, 0, 1)]
    rules.write_text("0 a{16}\n")
    assert rme_compile.main([str(rules), str(tmp_path / "bad"), "--slots", str(SLOTS)]) == 1


def test_opcode_limit(monkeypatch):
    # No small rule set needs 257 opcode words within 127 states, so the
    # limit is lowered below the word count of the basic case instead.
    assert CASES["basic"].tables.opcodes > 16
    monkeypatch.setattr(rme_compile, "OPCODES", 16)
    with pytest.raises(CompileError, match="more than 16 opcode words"):
        compile_groups(CASES["basic"].rule_sets, SLOTS)


# =============================================================================
# A bad table must be seen
# =============================================================================

@pytest.mark.xfail(strict=True, reason="accept bits cleared in the opcode table")
def test_corrupted_table_is_caught():
    case = CASES["dr1_abca"]
    image = case.image
    image.opcode_rows = [word & ~ACCEPT_BITS for word in image.opcode_rows]
    stream = case.streams[0]
    reports = scan(image, stream.data)
    assert not compare(reports, Oracle(case.rule_sets[0]).matches(stream.data))
