#!/usr/bin/env python3
"""Which AND/OR predicate trees the six-lane merge tree places exactly, and how the others are mapped."""

import argparse
import itertools
import sys
from functools import lru_cache

from pip_model import INTERSECT, LEFT, OPCODE_NAMES, RIGHT, TREE_NODES, UNION, merge

LANES = 6
MAX_COLUMNS = 6
NAMES = "abcdef"

# series-parallel networks (OEIS A000084) and labelled ones (A006351)
SHAPE_COUNTS = (1, 2, 4, 10, 24, 66)
PREDICATE_COUNTS = (1, 2, 8, 52, 472, 5504)

# a formula is a column number, a group ("group", columns) or (op, children)
AND, OR = "AND", "OR"
LEAF = "x"
FULL = (1 << (1 << MAX_COLUMNS)) - 1
COLUMN_TABLES = [sum(1 << row for row in range(1 << MAX_COLUMNS) if row >> column & 1)
                 for column in range(MAX_COLUMNS)]


# shapes
def sort_key(shape):
    return (0, "") if shape == LEAF else (leaf_count(shape), repr(shape))


def leaf_count(shape):
    return 1 if shape == LEAF else sum(leaf_count(child) for child in shape[1])


def partitions(total, largest=None):
    largest = largest or total - 1
    if total == 0:
        yield ()
    for part in range(min(total, largest), 0, -1):
        for rest in partitions(total - part, part):
            yield (part,) + rest


@lru_cache(maxsize=None)
def rooted(size, op):
    other = OR if op == AND else AND
    found = set()
    for parts in partitions(size):
        choices = [rooted(part, other) if part > 1 else (LEAF,) for part in parts]
        for children in itertools.product(*choices):
            found.add((op, tuple(sorted(children, key=sort_key))))
    return tuple(sorted(found, key=sort_key))


def shapes(size):
    return [LEAF] if size == 1 else list(rooted(size, AND) + rooted(size, OR))


def label(shape, columns=None):
    columns = columns if columns is not None else iter(range(MAX_COLUMNS))
    if shape == LEAF:
        return next(columns)
    return (shape[0], tuple(label(child, columns) for child in shape[1]))


def canonical(formula):
    if isinstance(formula, int):
        return formula
    return (formula[0], tuple(sorted((canonical(child) for child in formula[1]), key=repr)))


def relabel(formula, permutation):
    if isinstance(formula, int):
        return permutation[formula]
    return (formula[0], tuple(relabel(child, permutation) for child in formula[1]))


def predicate_count(shape, size):
    formula = label(shape)
    return len({canonical(relabel(formula, order)) for order in itertools.permutations(range(size))})


# evaluation
def evaluate(formula, values):
    if isinstance(formula, int):
        return values[formula]
    if formula[0] == "group":
        return True
    results = [evaluate(child, values) for child in formula[1]]
    return all(results) if formula[0] == AND else any(results)


def truth_table(formula):
    if isinstance(formula, int):
        return COLUMN_TABLES[formula]
    if formula[0] == "group":
        return FULL
    tables = [truth_table(child) for child in formula[1]]
    result = tables[0]
    for table in tables[1:]:
        result = result & table if formula[0] == AND else result | table
    return result


def text(formula, top=True):
    if isinstance(formula, int):
        return NAMES[formula]
    if formula[0] == "group":
        return "{%s}" % " ".join(NAMES[column] for column in formula[1])
    inner = (" %s " % formula[0]).join(text(child, False) for child in formula[1])
    return inner if top else "(%s)" % inner


# placements on the merge tree
def reachable():
    """Every (truth table, columns used) the tree computes with each column on at most one lane."""
    unused = (0, 0)
    states = []
    for lane in range(LANES):
        options = {unused: ({}, {})}
        for column in range(MAX_COLUMNS):
            options[(COLUMN_TABLES[column], 1 << column)] = ({lane: column}, {})
        states.append(options)

    nodes = []
    for number, names in enumerate(TREE_NODES[LANES]):
        left, right = (states[int(name[1:])] if name[0] == "L" else nodes[int(name[1:])] for name in names)
        found = {}
        for (left_table, left_used), (left_lanes, left_ops) in left.items():
            for (right_table, right_used), (right_lanes, right_ops) in right.items():
                if left_table and right_table and not left_used & right_used:
                    lanes = {**left_lanes, **right_lanes}
                    for opcode, table in ((INTERSECT, left_table & right_table), (UNION, left_table | right_table)):
                        found.setdefault((table, left_used | right_used),
                                         (lanes, {**left_ops, **right_ops, number: opcode}))
        for (table, used), (lanes, ops) in left.items():
            found.setdefault((table, used), (lanes, {**ops, number: LEFT}))
        for (table, used), (lanes, ops) in right.items():
            found.setdefault((table, used), (lanes, {**ops, number: RIGHT}))
        nodes.append(found)
    return nodes[-1]


def leaves(formula):
    if isinstance(formula, int) or formula[0] == "group":
        return [formula]
    return [leaf for child in formula[1] for leaf in leaves(child)]


def place(formula, root):
    """Lanes and opcodes that compute formula, each leaf or group on its own lane, or None."""
    items = leaves(formula)
    lane_columns = {item: number for number, item in enumerate(items)}

    def renumber(part):
        if isinstance(part, int) or part[0] == "group":
            return lane_columns[part]
        return (part[0], tuple(renumber(child) for child in part[1]))

    found = root.get((truth_table(renumber(formula)), (1 << len(items)) - 1))
    if found is None:
        return None
    lanes, ops = found
    assignment = [items[lanes[lane]] if lane in lanes else None for lane in range(LANES)]
    tree = sum(ops.get(node, LEFT) << 2 * node for node in range(len(TREE_NODES[LANES])))
    return assignment, tree


def groupings(formula):
    """Formulas with groups of columns collapsed, each group onto one lane that passes every page."""
    if isinstance(formula, int):
        yield formula
        return
    op, children = formula
    yield ("group", tuple(sorted(leaves(formula))))
    for grouped in range(1 << len(children) if op == AND else 1):
        collapsed = [child for number, child in enumerate(children) if grouped >> number & 1]
        kept = [child for number, child in enumerate(children) if not grouped >> number & 1]
        if len(kept) == 0 or (len(collapsed) == 1 and isinstance(collapsed[0], int)):
            continue
        group = [("group", tuple(sorted(leaf for child in collapsed for leaf in leaves(child))))] if collapsed else []

        # a group under OR passes everything, so only whole OR nodes are grouped
        options = [[relaxed for relaxed in groupings(child) if op == AND or isinstance(relaxed, int)
                    or relaxed[0] != "group"] for child in kept]
        for relaxed in itertools.product(*options):
            yield (op, tuple(relaxed) + tuple(group))


def tree_value(assignment, tree, values):
    """Result of the merge tree on truth values, groups pass every page, unused lanes are empty."""
    lane_values = [False if item is None else True if not isinstance(item, int) else values[item]
                   for item in assignment]
    return merge(LANES, tree, lane_values, lambda a, b: a and b, lambda a, b: a or b)


def check_placement(formula, mapped, assignment, tree, size):
    exact = mapped is formula
    for row in range(1 << size):
        values = [bool(row >> column & 1) for column in range(size)]
        result = tree_value(assignment, tree, values)
        if result != evaluate(mapped, values):
            return False
        if exact and result != evaluate(formula, values):
            return False
        if evaluate(formula, values) and not result:
            return False
    return True


def analyse():
    root = reachable()
    rows = []
    failures = []
    for size in range(1, MAX_COLUMNS + 1):
        size_shapes = shapes(size)
        predicates = sum(predicate_count(shape, size) for shape in size_shapes)
        if len(size_shapes) != SHAPE_COUNTS[size - 1] or predicates != PREDICATE_COUNTS[size - 1]:
            failures.append("%d columns: %d shapes and %d predicates" % (size, len(size_shapes), predicates))
        for shape in size_shapes:
            formula = label(shape)
            placed = place(formula, root)
            mapped = formula
            if placed is None:
                candidates = []
                for grouping in groupings(formula):
                    found = place(grouping, root)
                    if found:
                        candidates.append((bin(truth_table(grouping) & ((1 << (1 << size)) - 1)).count("1"),
                                           len(leaves(grouping)), text(grouping), grouping, found))
                if not candidates:
                    failures.append("%s has no mapping" % text(formula))
                    continue
                _, _, _, mapped, placed = min(candidates)
            assignment, tree = placed
            if not check_placement(formula, mapped, assignment, tree, size):
                failures.append("%s placement fails its check" % text(formula))
            rows.append((size, formula, mapped, assignment, tree, predicate_count(shape, size)))
    return rows, failures


def summary(rows):
    lines = []
    for size in range(1, MAX_COLUMNS + 1):
        own = [row for row in rows if row[0] == size]
        exact = sum(row[1] is row[2] for row in own)
        lines.append((size, sum(row[5] for row in own), len(own), exact, len(own) - exact))
    return lines


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


def document(rows):
    out = [
        ".. generated by model/trees.py, do not edit",
        "",
        "Tree shapes",
        "===========",
        "",
        "The six-lane merge tree is ``((L0 L1) (L2 L3)) (L4 L5)``, and each node intersects or unites its inputs "
        "or passes its left or right one. A predicate is an AND/OR tree over distinct columns. Its shape is that "
        "tree without the column names, with the operands of an operator taken in any order and nested uses of one "
        "operator flattened, so ``a AND (b AND c)`` and ``c AND b AND a`` are one shape. Where a column goes has "
        "no effect on whether a shape fits, because software chooses the lane of every column.",
        "",
        "A shape is placed exactly when some assignment of its columns to lanes and of opcodes to nodes computes "
        "it. Unused lanes are disabled and are discarded by left or right nodes. A shape that does not fit is "
        "mapped conservatively. A group of its columns goes on one lane with no term enabled, so that lane passes "
        "every page, and the mapped predicate holds wherever the original one holds. That lane's row set is every "
        "row its pages cover, which is the whole row group for a column whose page index covers every row. Of the "
        "groupings that fit, we take the one that is true on the fewest truth assignments, and then the one with "
        "the fewest lanes.",
        "",
        "Summary",
        "-------",
        "",
    ]
    out += table(("columns", "predicates", "shapes", "exact", "conservative"), summary(rows))
    out += [
        "",
        "Every shape over four columns or fewer is placed exactly. Every placement below was evaluated through "
        "the merge tree over all truth assignments of its columns. Each exact placement computes its predicate, "
        "and each conservative one is true wherever its predicate is true.",
        "",
        "Placements",
        "----------",
        "",
        "A group such as ``{d e f}`` sits on one lane with no term enabled, and that lane may take the page index "
        "of any column of the group. Lanes marked ``-`` are unused and stay disabled. ``TREE`` is the register "
        "value, with node ``n`` in bits ``2n+1:2n``. The opcodes of nodes that only see unused lanes do not "
        "matter and are shown as left.",
        "",
    ]
    body = []
    for size, formula, mapped, assignment, tree, _ in rows:
        lanes = " ".join("-" if item is None else text(item) for item in assignment)
        opcodes = " ".join(OPCODE_NAMES[tree >> 2 * node & 3] for node in range(len(TREE_NODES[LANES])))
        body.append(("``%s``" % text(formula), "exact" if mapped is formula else "``%s``" % text(mapped),
                     lanes, "0x%03x" % tree, opcodes))
    out += table(("predicate", "mapped as", "lanes L0 to L5", "TREE", "nodes 0 to 4"), body)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="predicate trees on the six-lane merge tree")
    parser.add_argument("--check", action="store_true", help="run the checks and print the summary")
    parser.add_argument("--write", metavar="RST", help="also write the table")
    args = parser.parse_args()

    rows, failures = analyse()
    print("columns  predicates  shapes  exact  conservative")
    for line in summary(rows):
        print("%7d  %10d  %6d  %5d  %12d" % line)

    # the required outcomes
    small = [row for row in rows if row[0] <= 4 and row[1] is not row[2]]
    if small:
        failures.append("%d shapes over four columns or fewer are not placed exactly" % len(small))
    else:
        print("every shape over four columns or fewer is placed exactly")
    example = (AND, ((OR, (0, 1, 2)), (OR, (3, 4, 5))))
    example_rows = [row for row in rows if canonical(row[1]) == canonical(example)]
    if len(example_rows) != 1 or example_rows[0][1] is example_rows[0][2]:
        failures.append("%s is not mapped conservatively" % text(example))
    else:
        print("%s maps to %s" % (text(example_rows[0][1]), text(example_rows[0][2])))

    for failure in failures:
        print("FAIL " + failure)
    if args.write and not failures:
        with open(args.write, "w") as handle:
            handle.write(document(rows))
        print("wrote " + args.write)
    print("%d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
