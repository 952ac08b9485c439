#!/usr/bin/env python3
"""Transaction-level reference model of giant-pip."""

import argparse
import sys
from collections import namedtuple

MASK32 = 0xFFFF_FFFF

LESS, EQUAL, GREATER = 1, 2, 4
ANY = LESS | EQUAL | GREATER

OFF, COMPARE, NULL_TEST, NOT_NULL_TEST = range(4)
INTERSECT, UNION, LEFT, RIGHT = range(4)
OPCODE_NAMES = ("intersect", "union", "left", "right")

# register map
ID, COMMIT, ENABLE, TREE, STATUS, GROUPS, DROPPED, RANGES = range(8)
LANE_BASE = 0x100
LANE_STRIDE = 0x40
LANE_CTRL, PAGES, TERM_CTRL, CONSTANTS = 0x00, 0x01, 0x04, 0x10
ID_VALUE = 0x5049 << 16 | 1 << 8
TERMS = 4
FIRST_READ = 3

# merge tree, node n takes (left, right) from lanes "Ln" and nodes "Nn", the last node is the root
TREE_NODES = {
    4: (("L0", "L1"), ("L2", "L3"), ("N0", "N1")),
    5: (("L0", "L1"), ("L2", "L3"), ("N0", "N1"), ("N2", "L4")),
    6: (("L0", "L1"), ("L2", "L3"), ("L4", "L5"), ("N0", "N1"), ("N3", "N2")),
    7: (("L0", "L1"), ("L2", "L3"), ("L4", "L5"), ("N0", "N1"), ("N3", "N2"), ("N4", "L6")),
}

Page = namedtuple("Page", "min_key max_key first_row row_count null_count")
Term = namedtuple("Term", "kind min_mask max_mask a b", defaults=(0, 0, 0, 0, 0))


# terms for the usual column predicates
def equals(value):
    return Term(COMPARE, LESS | EQUAL, EQUAL | GREATER, value, value)


def below(value, inclusive=False):
    return Term(COMPARE, LESS | (EQUAL if inclusive else 0), ANY, value, 0)


def above(value, inclusive=False):
    return Term(COMPARE, ANY, GREATER | (EQUAL if inclusive else 0), 0, value)


def between(low, high):
    return Term(COMPARE, LESS | EQUAL, EQUAL | GREATER, high, low)


def is_null():
    return Term(NULL_TEST)


def not_null():
    return Term(NOT_NULL_TEST)


# index beat
def encode_beat(lane, number, page):
    return (page.min_key | page.max_key << 64 | page.first_row << 128 | page.row_count << 160
            | page.null_count << 176 | lane << 192 | number << 200)


def decode_beat(tdata):
    def field(low, width):
        return tdata >> low & ((1 << width) - 1)

    page = Page(field(0, 64), field(64, 64), field(128, 32), field(160, 16), field(176, 16))
    return field(192, 3), field(200, 8), page


# page predicate
def order(key, constant):
    return LESS if key < constant else EQUAL if key == constant else GREATER


def term_passes(term, page):
    if term.kind == COMPARE:
        if page.null_count == page.row_count:
            return False
        return bool(order(page.min_key, term.a) & term.min_mask and order(page.max_key, term.b) & term.max_mask)
    if term.kind == NULL_TEST:
        return page.null_count != 0
    return page.null_count < page.row_count


def page_passes(terms, use_or, page):
    results = [term_passes(term, page) for term in terms if term.kind != OFF]
    if not results:
        return True
    return any(results) if use_or else all(results)


# row sets as sorted, disjoint, non-touching [start, end) ranges
def normalize(ranges):
    merged = []
    for start, end in sorted(r for r in ranges if r[0] < r[1]):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def intersect(left, right):
    out = []
    i = j = 0
    while i < len(left) and j < len(right):
        start = max(left[i][0], right[j][0])
        end = min(left[i][1], right[j][1])
        if start < end:
            out.append((start, end))
        if left[i][1] < right[j][1]:
            i += 1
        else:
            j += 1
    return normalize(out)


def union(left, right):
    return normalize(left + right)


def merge(lanes, tree, values, meet, join):
    results = []
    for number, names in enumerate(TREE_NODES[lanes]):
        left, right = (values[int(name[1:])] if name[0] == "L" else results[int(name[1:])] for name in names)
        opcode = tree >> 2 * number & 3
        results.append((meet(left, right), join(left, right), left, right)[opcode])
    return results[-1]


def feeding_lanes(lanes, tree):
    def walk(name):
        if name[0] == "L":
            return {int(name[1:])}
        number = int(name[1:])
        left, right = TREE_NODES[lanes][number]
        opcode = tree >> 2 * number & 3
        feeds = set()
        if opcode != RIGHT:
            feeds |= walk(left)
        if opcode != LEFT:
            feeds |= walk(right)
        return feeds

    return walk("N%d" % (len(TREE_NODES[lanes]) - 1))


def closing_reads(lane_pages, enabled, feeding, ranges):
    """Read that closes each range, in cycles after E0."""
    def last_read(lane):
        return FIRST_READ + max(len(lane_pages[lane]) - 1, 0)

    reads = []
    for start, end in ranges:
        closers = {}
        for lane in feeding:
            later = [n for n, page in enumerate(lane_pages[lane])
                     if page.row_count and page.first_row + page.row_count > end]
            closers[lane] = FIRST_READ + later[0] if later else None
        if all(read is None for read in closers.values()):
            reads.append(max([last_read(lane) for lane in enabled] + [FIRST_READ]))
        else:
            reads.append(max(last_read(lane) if read is None else read for lane, read in closers.items()))
    return reads


class Pip:
    def __init__(self, lanes=6):
        if lanes not in TREE_NODES:
            raise ValueError("LANES must be 4 to 7")
        self.lanes = lanes
        # constants keep their values over a core reset, and read None until written after power-up
        self.constants = [[None] * (4 * TERMS) for _ in range(lanes)]
        self.core_reset()

    def core_reset(self):
        self.hold = True
        self.enable = 0
        self.tree = 0
        self.lane_ctrl = [0] * self.lanes
        self.term_ctrl = [[0] * TERMS for _ in range(self.lanes)]
        self.pages = [[] for _ in range(self.lanes)]
        self.groups = self.dropped = self.ranges = 0
        self.closing = []

    # register port
    def read(self, address):
        if address >= LANE_BASE:
            lane, offset = divmod(address - LANE_BASE, LANE_STRIDE)
            if lane >= self.lanes:
                return 0
            if offset == LANE_CTRL:
                return self.lane_ctrl[lane]
            if offset == PAGES:
                return len(self.pages[lane])
            if TERM_CTRL <= offset < TERM_CTRL + TERMS:
                return self.term_ctrl[lane][offset - TERM_CTRL]
            if CONSTANTS <= offset < CONSTANTS + 4 * TERMS:
                return self.constants[lane][offset - CONSTANTS]
            return 0
        return {
            ID: ID_VALUE | self.lanes, COMMIT: int(self.hold), ENABLE: self.enable, TREE: self.tree,
            STATUS: int(self.hold) << 3, GROUPS: self.groups, DROPPED: self.dropped, RANGES: self.ranges,
        }.get(address, 0)

    def write(self, address, data):
        data &= MASK32
        if address == COMMIT:
            if data & 1:
                self.hold = False
        elif address == GROUPS:
            self.groups = 0
        elif address == DROPPED:
            self.dropped = 0
        elif address == RANGES:
            self.ranges = 0
        elif address in (ENABLE, TREE) or address >= LANE_BASE:
            self.hold = True
            self._configure(address, data)

    def _configure(self, address, data):
        if address == ENABLE:
            self.enable = data & ((1 << self.lanes) - 1)
            return
        if address == TREE:
            self.tree = data & ((1 << 2 * (self.lanes - 1)) - 1)
            return
        lane, offset = divmod(address - LANE_BASE, LANE_STRIDE)
        if lane >= self.lanes:
            return
        if offset == LANE_CTRL:
            self.lane_ctrl[lane] = data & 1
        elif TERM_CTRL <= offset < TERM_CTRL + TERMS:
            self.term_ctrl[lane][offset - TERM_CTRL] = data & 0xFF
        elif CONSTANTS <= offset < CONSTANTS + 4 * TERMS:
            self.constants[lane][offset - CONSTANTS] = data

    def terms(self, lane):
        terms = []
        for number in range(TERMS):
            control = self.term_ctrl[lane][number]
            words = self.constants[lane][4 * number:4 * number + 4]
            if control & 3 == COMPARE and None in words:
                raise ValueError("lane %d term %d compares with a constant never written" % (lane, number))
            a_low, a_high, b_low, b_high = (word or 0 for word in words)
            terms.append(Term(control & 3, control >> 2 & 7, control >> 5 & 7,
                              a_high << 32 | a_low, b_high << 32 | b_low))
        return terms

    # row group
    def row_group(self, beats):
        """Skip-list beats for one row group of (tlast, tdata) beats."""
        if self.hold:
            raise RuntimeError("HOLD is set, no row group starts")
        if not beats or [last for last, _ in beats] != [0] * (len(beats) - 1) + [1]:
            raise ValueError("a row group ends with its only tlast beat")
        received = [{} for _ in range(self.lanes)]
        for _, tdata in beats:
            lane, number, page = decode_beat(tdata)
            if lane >= self.lanes or not self.enable >> lane & 1:
                self.dropped = self.dropped + 1 & MASK32
            elif number in received[lane]:
                raise ValueError("page %d of lane %d sent twice" % (number, lane))
            else:
                received[lane][number] = page
        if any(sorted(lane_pages) != list(range(len(lane_pages))) for lane_pages in received):
            raise ValueError("page numbers of a lane do not run from 0 without gaps")
        self.pages = [[lane_pages[n] for n in range(len(lane_pages))] for lane_pages in received]
        for lane, pages in enumerate(self.pages):
            ends = [page.first_row + page.row_count for page in pages]
            if any(end > MASK32 for end in ends):
                raise ValueError("lane %d has a page past row 2^32 - 1" % lane)
            if any(page.first_row < end for page, end in zip(pages[1:], ends)):
                raise ValueError("lane %d has pages out of row order" % lane)

        lane_rows = []
        for lane, pages in enumerate(self.pages):
            terms = self.terms(lane)
            lane_rows.append(normalize([(page.first_row, page.first_row + page.row_count) for page in pages
                                        if page_passes(terms, self.lane_ctrl[lane], page)]))
        rows = merge(self.lanes, self.tree, lane_rows, intersect, union)

        enabled = [lane for lane in range(self.lanes) if self.enable >> lane & 1]
        self.closing = closing_reads(self.pages, enabled, feeding_lanes(self.lanes, self.tree), rows)
        self.groups = self.groups + 1 & MASK32
        self.ranges = self.ranges + len(rows) & MASK32
        return rows + [(0, 0)]

    def stream(self, beats):
        """Skip-list beats for a stream of row groups, and the read that closes each range."""
        out = []
        closing = []
        group = []
        for beat in beats:
            group.append(beat)
            if beat[0]:
                out += self.row_group(group)
                closing += self.closing + [None]
                group = []
        if group:
            raise ValueError("the stream ends inside a row group")
        return out, closing


# host side
def config_writes(lanes, enable, tree, setups):
    """Register writes for a predicate, setups maps a lane to (use_or, terms), COMMIT last."""
    writes = [(ENABLE, enable), (TREE, tree)]
    for lane in range(lanes):
        base = LANE_BASE + LANE_STRIDE * lane
        use_or, terms = setups.get(lane, (0, []))
        terms = list(terms) + [Term()] * (TERMS - len(terms))
        writes.append((base + LANE_CTRL, use_or))
        for number, term in enumerate(terms):
            writes.append((base + TERM_CTRL + number, term.kind | term.min_mask << 2 | term.max_mask << 5))
        for number, term in enumerate(terms):
            if term.kind == COMPARE:
                offset = base + CONSTANTS + 4 * number
                writes += [(offset, term.a & MASK32), (offset + 1, term.a >> 32),
                           (offset + 2, term.b & MASK32), (offset + 3, term.b >> 32)]
    return writes + [(COMMIT, 1)]


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            if set(text.lower()) == {"f"}:
                break
            words.append(int(text, 16))
    return words


def replay(prefix, lanes):
    pip = Pip(lanes)
    for word in read_hex(prefix + ".cfg.hex"):
        pip.write(word >> 32 & 0x3FF, word & MASK32)
    beats = [(word >> 256 & 1, word & ((1 << 256) - 1)) for word in read_hex(prefix + ".beats.hex")]
    return pip.stream(beats)


# hand-worked examples
def lane_pages(lane, rows, passing, start=0):
    """Beats for pages of the given row counts, a page with key 1 passes equals(1) and key 0 fails."""
    beats = []
    for number, (count, key) in enumerate(zip(rows, passing)):
        beats.append(encode_beat(lane, number, Page(key, key, start, count, 0)))
        start += count
    return beats


def run(lanes, enable, tree, setups, tdata_list):
    pip = Pip(lanes)
    for address, data in config_writes(lanes, enable, tree, setups):
        pip.write(address, data)
    beats = [(int(n == len(tdata_list) - 1), tdata) for n, tdata in enumerate(tdata_list)]
    return pip, pip.row_group(beats)[:-1]


def examples():
    key_test = (0, [equals(1)])
    passing = {lane: key_test for lane in range(6)}

    # X passes every page, Y every other page, X AND Y
    beats = lane_pages(0, [100] * 8, [1] * 8) + lane_pages(1, [100] * 8, [1, 0] * 4)
    pip, got = run(6, 0b11, INTERSECT | LEFT << 6 | LEFT << 8, passing, beats)
    yield "X all pass AND Y alternate", got, [(0, 100), (200, 300), (400, 500), (600, 700)]
    yield "X all pass AND Y alternate, closing reads", pip.closing, [4, 6, 8, 10]

    # union of X [0,100) and Y failing [0,50), passing [50,200)
    beats = lane_pages(0, [100], [1]) + lane_pages(1, [50, 150], [0, 1])
    pip, got = run(6, 0b11, UNION | LEFT << 6 | LEFT << 8, passing, beats)
    yield "X [0,100) OR Y [50,200)", got, [(0, 200)]
    yield "X [0,100) OR Y [50,200), closing reads", pip.closing, [4]

    # intersect backlog, L1 jumps from row 20 to 1000 in two pages, every node intersects
    beats = lane_pages(0, [10] * 8, [0, 1] * 4, start=10) + lane_pages(1, [20, 60, 920], [0, 0, 1])
    for lane in range(2, 6):
        beats += lane_pages(lane, [1000], [0])
    setups = {0: key_test, 1: key_test}
    pip, got = run(6, 0b111111, 0, setups, beats)
    yield "intersect backlog keeps rows 80 to 89", got, [(80, 90)]
    yield "intersect backlog, closing read", pip.closing, [10]

    # OR of x = 5 and a null test, with an all-null page and a zero-row page
    pages = [Page(5, 5, 0, 10, 0), Page(5, 5, 10, 10, 10), Page(6, 9, 20, 10, 0),
             Page(0, 0, 30, 0, 0), Page(0, 9, 40, 10, 0)]
    beats = [encode_beat(2, n, page) for n, page in enumerate(pages)]
    pip, got = run(6, 0b100, LEFT << 2 | RIGHT << 6 | LEFT << 8, {2: (1, [equals(5), is_null()])}, beats)
    yield "x = 5 OR x IS NULL", got, [(0, 20), (40, 50)]

    # AND of 100 <= x <= 200 and not-null, the zero-row page adds nothing
    pages = [Page(50, 99, 0, 10, 0), Page(150, 160, 10, 10, 10), Page(200, 300, 20, 10, 9),
             Page(0, 0, 30, 0, 0), Page(99, 100, 40, 10, 0), Page(201, 210, 50, 10, 0)]
    beats = [encode_beat(4, n, page) for n, page in enumerate(pages)]
    pip, got = run(6, 0b10000, LEFT << 4 | RIGHT << 8, {4: (0, [between(100, 200), not_null()])}, beats)
    yield "100 <= x <= 200 AND x IS NOT NULL", got, [(20, 30), (40, 50)]

    # x < 2^32 + 5 and x > 7 on the high halves, near the last row
    top = MASK32 - 30
    pages = [Page(1 << 32, 1 << 32, top, 10, 0), Page(1 << 32 | 5, 1 << 32 | 9, top + 10, 10, 0),
             Page(3, 7, top + 20, 10, 0)]
    beats = [encode_beat(0, n, page) for n, page in enumerate(pages)]
    pip, got = run(6, 0b1, LEFT | LEFT << 6 | LEFT << 8, {0: (0, [below(1 << 32 | 5), above(7)])}, beats)
    yield "x < 2^32 + 5 AND x > 7", got, [(top, top + 10)]

    # lanes that touch make one range, and an enabled lane without beats is empty
    beats = lane_pages(0, [10], [1]) + lane_pages(1, [10], [1], start=10)
    pip, got = run(6, 0b111, UNION | UNION << 6 | LEFT << 8, passing, beats)
    yield "touching lanes give one maximal range", got, [(0, 20)]
    pip, got = run(6, 0b111, UNION | UNION << 2 | INTERSECT << 6 | LEFT << 8, passing, beats)
    yield "an enabled lane without beats is empty", got, []

    # dropped beats, a tlast on a dropped beat, and the counters
    beats = lane_pages(0, [10, 10], [1, 1]) + lane_pages(2, [10], [1]) + lane_pages(6, [10], [1])
    beats += lane_pages(7, [10], [1])
    pip, got = run(6, 0b11, UNION | LEFT << 6 | LEFT << 8, passing, beats)
    yield "dropped beats", got, [(0, 20)]
    yield "counters", [pip.read(GROUPS), pip.read(DROPPED), pip.read(RANGES)], [1, 3, 1]
    yield "pages", [pip.read(LANE_BASE + LANE_STRIDE * lane + PAGES) for lane in range(3)], [2, 0, 0]
    pip, got = run(6, 0b11, UNION | LEFT << 6 | LEFT << 8, passing, lane_pages(3, [10], [1]))
    yield "a row group of dropped beats gives the end beat alone", got, []

    # four lanes, the root passes node 1
    beats = lane_pages(0, [10], [1]) + lane_pages(2, [10, 10], [0, 1]) + lane_pages(3, [30], [1])
    pip, got = run(4, 0b1101, UNION | INTERSECT << 2 | RIGHT << 4, passing, beats)
    yield "four lanes, root right", got, [(10, 20)]

    # register map
    pip = Pip(6)
    hold_at_reset = pip.read(COMMIT)
    pip.write(ENABLE, MASK32)
    pip.write(TREE, MASK32)
    pip.write(LANE_BASE + 6 * LANE_STRIDE, 1)
    hold_after_write = pip.read(STATUS)
    pip.write(COMMIT, 1)
    reads = [pip.read(address) for address in (ID, ENABLE, TREE, COMMIT, 0x008, LANE_BASE + 6 * LANE_STRIDE)]
    yield "registers", [hold_at_reset, hold_after_write] + reads, [1, 8, 0x50490106, 0x3F, 0x3FF, 0, 0, 0]


def selftest(wrong=False):
    failures = 0
    for name, got, expected in examples():
        if wrong and name == "X [0,100) OR Y [50,200)":
            expected = [(0, 100), (50, 200)]
        status = "pass" if got == expected else "FAIL"
        failures += got != expected
        print("%-56s %s" % (name, status))
        if got != expected:
            print("    got      %s\n    expected %s" % (got, expected))
    print("%d failures" % failures)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="giant-pip reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked examples")
    parser.add_argument("--selftest-bad", action="store_true", help="the same with one wrong expectation")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--case", help="replay tests/cases/case_NN and compare with its expect file")
    args = parser.parse_args()

    if args.selftest or args.selftest_bad:
        return selftest(wrong=args.selftest_bad)
    if args.case:
        got, closing = replay(args.case, args.lanes)
        for (start, end), read in zip(got, closing):
            print("%10d %10d  %s" % (start, end, "end beat" if read is None else "closed by read E0+%d" % read))
        expected = read_hex(args.case + ".expect.hex")
        if [end << 32 | start for start, end in got] != expected:
            print("mismatch with %s.expect.hex" % args.case)
            return 1
        print("%d skip beats match" % len(got))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
