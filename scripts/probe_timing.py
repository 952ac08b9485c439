#!/usr/bin/env python3
"""Range latency and prune time of the probe row groups, from the bench log and the reference model."""

import argparse
import bisect
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from pip_model import FIRST_READ, Pip, read_hex  # noqa: E402

LATENCY_LIMIT = 16
PRUNE_LIMIT = 300

PATTERNS = {
    "lanes": re.compile(r"^PROBE lanes (\d+)$"),
    "read": re.compile(r"^PROBE read lane (\d+) page (\d+) edge (\d+)$"),
    "tlast": re.compile(r"^PROBE tlast edge (\d+)$"),
    "skip": re.compile(r"^PROBE skip edge (\d+) start (\d+) end (\d+) last ([01])$"),
    "held": re.compile(r"^PROBE held edge (\d+)$"),
    "root": re.compile(r"^PROBE root edge (\d+)$"),
}
RESULT = re.compile(r"^WORST (\w+) lanes=(\d+) seed=(\d+) layout=(\S+) tree=(0x[0-9a-f]+) cycles=(\d+) "
                    r"cause=(tree|ranges) case=(\S+) group=(\d+) :: (.*)$")
COUNTS = re.compile(r"^COUNTS (\w+) lanes=(\d+) seed=(\d+) groups=(\d+) measured=(\d+) stalled=(\d+) over=(\d+)$")


class ProbeError(Exception):
    pass


def read_info(directory):
    path = os.path.join(directory, "probe.txt")
    if not os.path.exists(path):
        raise ProbeError("no %s" % path)
    info = dict(groups=[])
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key == "group":
                info["groups"].append((value.split(None, 2) + [""])[:3])
            elif key in ("lanes", "seed"):
                info[key] = int(value)
            else:
                info[key] = value
    if "lanes" not in info or "seed" not in info:
        raise ProbeError("%s names no lane count or seed" % path)
    return info


def model_groups(directory, info):
    """Per row group: skip list, closing reads (edges after E0), pages, layout and tree."""
    prefixes = sorted((path[:-len(".cfg.hex")] for path in glob.glob(os.path.join(directory, "case_*.cfg.hex"))),
                      key=lambda prefix: int(prefix.rsplit("_", 1)[1]))
    if not prefixes:
        raise ProbeError("no cases in %s" % directory)
    groups = []
    for prefix in prefixes:
        pip = Pip(info["lanes"])
        for word in read_hex(prefix + ".cfg.hex"):
            pip.write(word >> 32 & 0x3FF, word & 0xFFFF_FFFF)
        beats = [(word >> 256 & 1, word & ((1 << 256) - 1)) for word in read_hex(prefix + ".beats.hex")]
        group = []
        for beat in beats:
            group.append(beat)
            if beat[0]:
                ranges = pip.row_group(group)[:-1]
                groups.append(dict(case=os.path.basename(prefix), ranges=ranges, closing=list(pip.closing),
                                   pages=[len(pages) for pages in pip.pages], tree=pip.tree,
                                   boundaries=boundaries(pip)))
                group = []
    if [group["case"] for group in groups] != [case for case, _, _ in info["groups"]]:
        raise ProbeError("probe.txt lists %d row groups, the cases hold %d" % (len(info["groups"]), len(groups)))
    for group, (_, layout, detail) in zip(groups, info["groups"]):
        group["layout"] = layout
        group["detail"] = detail + ", " if detail else ""
    return len(prefixes), groups


def boundaries(pip):
    """Sorted page boundaries of the enabled lanes, the rows where a token can end."""
    rows = set()
    for lane, pages in enumerate(pip.pages):
        if pip.enable >> lane & 1:
            for page in pages:
                if page.row_count:
                    rows.update((page.first_row, page.first_row + page.row_count))
    return sorted(rows)


def read_log(path, lanes):
    if not os.path.exists(path):
        raise ProbeError("no simulation log %s" % path)
    events = {name: [] for name in PATTERNS}
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("BENCH FAIL"):
                raise ProbeError("the bench failed: %s" % line)
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("PROBE"):
                continue
            for name, pattern in PATTERNS.items():
                found = pattern.match(line)
                if found:
                    events[name].append(tuple(int(field) for field in found.groups()))
                    break
            else:
                raise ProbeError("unparsed probe line: %s" % line)
    if not passed:
        raise ProbeError("the bench did not finish with BENCH PASS (%s)" % path)
    if events["lanes"] != [(lanes,)]:
        raise ProbeError("the bench was built for LANES %s, the cases for %d"
                         % ("/".join(str(count) for (count,) in events["lanes"]) or "unknown", lanes))
    return events


def observed_groups(events, expected, lanes):
    """Pairs each model row group with its acceptance edge E0, skip beats, reads, root tokens and held cycles."""
    starts = [edge for (edge,) in events["tlast"]]
    if len(starts) != len(expected):
        raise ProbeError("%d row groups ended on the index port, the cases hold %d" % (len(starts), len(expected)))

    lists = [[]]
    for edge, start, end, last in events["skip"]:
        if last:
            lists[-1].append((edge, None))
            lists.append([])
        else:
            lists[-1].append((edge, (start, end)))
    if lists[-1]:
        raise ProbeError("skip beats after the last end beat")
    lists.pop()
    if len(lists) != len(expected):
        raise ProbeError("%d skip lists on the port, the cases hold %d" % (len(lists), len(expected)))

    read_edges = [event[-1] for event in events["read"]]
    held_edges = [edge for (edge,) in events["held"]]
    root_edges = [edge for (edge,) in events["root"]]
    if any(edges != sorted(edges) for edges in (read_edges, held_edges, root_edges)):
        raise ProbeError("probe lines out of edge order")
    groups = []
    for number, (model, start, beats) in enumerate(zip(expected, starts, lists)):
        seen = [span for _, span in beats[:-1]]
        if seen != model["ranges"]:
            raise ProbeError("row group %d (%s): skip list differs from the model" % (number, model["case"]))
        end = beats[-1][0]
        following = starts[number + 1] if number + 1 < len(starts) else None
        reads = [[] for _ in range(lanes)]
        for lane, page, edge in between(events["read"], read_edges, start, following):
            reads[lane].append((page, edge))
        held = [edge for (edge,) in between(events["held"], held_edges, start, end)]
        root = [edge for (edge,) in between(events["root"], root_edges, start, end)]
        groups.append(dict(model, start=start, end=end, beats=beats[:-1], reads=reads, held=held, root=root,
                           behind=max(groups[-1]["end"] - start, 0) if groups else 0))
    return groups


def between(events, edges, after, until):
    """Events with after < edge <= until, from events logged in edge order"""
    first = bisect.bisect_right(edges, after)
    last = len(edges) if until is None else bisect.bisect_right(edges, until)
    return events[first:last]


def lane_stalls(group, lanes):
    """Lanes whose reads came later than E0 + 3 + page, which only a stall delays, and by how much."""
    stalled = []
    for lane in range(lanes):
        pages = [page for page, _ in group["reads"][lane]]
        if pages != list(range(group["pages"][lane])):
            raise ProbeError("row group at edge %d: lane %d read pages %s, it holds %d"
                             % (group["start"], lane, pages[:8], group["pages"][lane]))
        late = [(page, edge - group["start"] - FIRST_READ - page) for page, edge in group["reads"][lane]]
        if any(cycles < 0 for _, cycles in late):
            raise ProbeError("row group at edge %d: lane %d read a page before its slot" % (group["start"], lane))
        first = next((page for page, cycles in late if cycles > 0), None)
        if first is not None:
            stalled.append("L%d %d cycles from page %d" % (lane, late[-1][1], first))
    return stalled


def busy(edges, after, until):
    return sum(1 for edge in edges if after < edge <= until)


def latency(args):
    info = read_info(args.cases)
    lanes = info["lanes"]
    count, expected = model_groups(args.cases, info)
    groups = observed_groups(read_log(args.log, lanes), expected, lanes)
    worst = {}
    over = 0
    excluded = 0
    measured = 0
    empty = 0
    for number, group in enumerate(groups):
        stalled = lane_stalls(group, lanes)
        if group["held"]:
            stalled.append("skip_tready low %d cycles" % len(group["held"]))
        if stalled:
            excluded += 1
            print("row group %3d %s %s stalled: %s" % (number, group["case"], group["layout"], ", ".join(stalled)))
            continue

        # Ranges closed by one read leave one a cycle, and the rule binds the
        # first of them, so each later one is allowed one more cycle.
        late = None
        for position, (edge, span) in enumerate(group["beats"]):
            closing = group["closing"][position]
            rank = group["closing"][:position].count(closing)
            cycles = edge - group["start"] - closing - rank
            if late is None or cycles > late["cycles"]:
                late = dict(cycles=cycles, position=position, span=span, edge=edge - group["start"],
                            closing=closing, rank=rank)
        if late is None:
            empty += 1
            continue
        measured += 1
        if late["cycles"] > LATENCY_LIMIT:
            over += 1

        # The port takes one beat a cycle, so the ranges that left ahead of
        # this one after its closing read explain that many cycles of the wait.
        # Where the rest still exceeds the limit, the tree held the range.
        after = group["start"] + late["closing"]
        until = group["start"] + late["edge"]
        beats = busy([edge for edge, _ in group["beats"]], after, until)
        late["cause"] = "ranges" if late["cycles"] - (beats - 1 - late["rank"]) <= LATENCY_LIMIT else "tree"
        late["text"] = ("%s%d ranges, range %d [%d,%d) at E0+%d, closing read E0+%d, %d before it on that read; "
                        "from the closing read to the range the root passed %d tokens and the port took %d beats "
                        "in %d cycles; %d page boundaries up to the range's end against %d reads per lane"
                        % (group["detail"], len(group["beats"]), late["position"], late["span"][0], late["span"][1],
                           late["edge"], late["closing"], late["rank"], busy(group["root"], after, until), beats,
                           until - after, sum(1 for row in group["boundaries"] if row <= late["span"][1]),
                           late["closing"] - FIRST_READ + 1))
        if group["behind"]:
            late["text"] += "; the previous row group's end beat came at E0+%d" % group["behind"]
        print("row group %3d %s %s tree 0x%03x: worst %2d cycles, %s%s" % (number, group["case"], group["layout"],
                                                                          group["tree"], late["cycles"],
                                                                          late["text"],
                                                                          "  OVER" if late["cycles"] > LATENCY_LIMIT
                                                                          else ""))
        if group["layout"] not in worst or late["cycles"] > worst[group["layout"]][0]:
            worst[group["layout"]] = (late["cycles"], number, group, late)
    if measured == 0:
        raise ProbeError("no stall-free row group with a range to measure")

    print("latency_probe: %d lanes, seed %d, %d cases, %d row groups, %d stall-free and measured, "
          "%d stalled and excluded, %d without a range, %d over %d cycles"
          % (lanes, info["seed"], count, len(groups), measured, excluded, empty, over, LATENCY_LIMIT))
    for layout, (cycles, number, group, late) in sorted(worst.items()):
        print("WORST latency lanes=%d seed=%d layout=%s tree=0x%03x cycles=%d cause=%s case=%s group=%d :: %s"
              % (lanes, info["seed"], layout, group["tree"], cycles, late["cause"], group["case"], number,
                 late["text"]))
    print("COUNTS latency lanes=%d seed=%d groups=%d measured=%d stalled=%d over=%d"
          % (lanes, info["seed"], len(groups), measured, excluded, over))
    highest = max(cycles for cycles, _, _, _ in worst.values())
    print("FIGURE latency_probe_worst_cycles %d" % highest)
    if highest > LATENCY_LIMIT:
        print("latency_probe: FAIL, a range left %d cycles after its closing read (limit %d)"
              % (highest, LATENCY_LIMIT))
        return 1
    print("latency_probe: PASS")
    return 0


def prune(args):
    info = read_info(args.cases)
    lanes = info["lanes"]
    count, expected = model_groups(args.cases, info)
    groups = observed_groups(read_log(args.log, lanes), expected, lanes)
    for number, group in enumerate(groups):
        if group["held"]:
            raise ProbeError("row group %d: skip_tready was low, the prune time does not apply" % number)
        if group["pages"] != [256] * lanes:
            raise ProbeError("row group %d holds %s pages, not 256 in every lane" % (number, group["pages"]))
        cycles = group["end"] - group["start"]
        stalled = lane_stalls(group, lanes)
        text = ("%s%d ranges, the root passed %d tokens in %d cycles for %d page boundaries, %s"
                % (group["detail"], len(group["beats"]), len(group["root"]), cycles, len(group["boundaries"]),
                   "stalls " + ", ".join(stalled) if stalled else "no lane stalled"))
        cause = "ranges" if len(group["beats"]) + 1 >= PRUNE_LIMIT else "tree"
        print("WORST prune lanes=%d seed=%d layout=%s tree=0x%03x cycles=%d cause=%s case=%s group=%d :: %s"
              % (lanes, info["seed"], group["layout"], group["tree"], cycles, cause, group["case"], number, text))
    print("COUNTS prune lanes=%d seed=%d groups=%d measured=%d stalled=0 over=%d"
          % (lanes, info["seed"], len(groups), len(groups),
             sum(1 for group in groups if group["end"] - group["start"] >= PRUNE_LIMIT)))
    worst = max(group["end"] - group["start"] for group in groups)
    print("FIGURE prune_probe_cycles %d" % worst)
    if worst >= PRUNE_LIMIT:
        print("prune_probe: FAIL, %d cycles from idx_tlast to the skip_tlast beat (limit under %d)"
              % (worst, PRUNE_LIMIT))
        return 1
    print("prune_probe: PASS")
    return 0


# Worst figures of a set of runs, per layout, per lane count and overall. A
# run without its figures could not be measured, so the set fails.
def summary(args):
    limit, word = (LATENCY_LIMIT, "over") if args.check == "latency" else (PRUNE_LIMIT - 1, "at or over")
    results = []
    counts = []
    missing = []
    for path in args.logs:
        found = []
        tally = None
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    result = RESULT.match(line.rstrip("\n"))
                    if result and result.group(1) == args.check:
                        found.append(result.groups()[1:])
                    tally = COUNTS.match(line.rstrip("\n")) or tally
        if not found or tally is None or tally.group(1) != args.check:
            missing.append(path)
            continue
        results += [(int(lanes), int(seed), layout, tree, int(cycles), cause, case, int(group), text)
                    for lanes, seed, layout, tree, cycles, cause, case, group, text in found]
        counts.append([int(field) for field in tally.groups()[1:]])
    if not results:
        print("%s_probe: FAIL, no run gave a figure" % args.check)
        return 1

    def line(result):
        lanes, seed, layout, tree, cycles, cause, case, group, text = result
        return ("%d cycles, %d lanes, layout %s, tree %s, cause %s, seed %d %s row group %d: %s"
                % (cycles, lanes, layout, tree, cause, seed, case, group, text))

    layouts = sorted({result[2] for result in results})
    lane_counts = sorted({result[0] for result in results})
    print("%s_probe: worst cycles by layout and lane count" % args.check)
    print("  %-32s %s" % ("layout", " ".join("%6s" % ("L=%d" % lanes) for lanes in lane_counts)))
    for layout in layouts:
        cells = []
        for lanes in lane_counts:
            figures = [result[4] for result in results if result[2] == layout and result[0] == lanes]
            cells.append("%6s" % (max(figures) if figures else "-"))
        print("  %-32s %s" % (layout, " ".join(cells)))
    for lanes in lane_counts:
        worst = max((result for result in results if result[0] == lanes), key=lambda result: result[4])
        print("%s_probe: worst at %d lanes: %s" % (args.check, lanes, line(worst)))
        print("FIGURE %s_probe_worst_cycles_lanes%d %d" % (args.check, lanes, worst[4]))
    for cause in ("tree", "ranges"):
        found = [result for result in results if result[5] == cause]
        if found:
            print("%s_probe: worst where the cause is %s: %s" % (args.check, cause,
                                                                   line(max(found, key=lambda result: result[4]))))
    worst = max(results, key=lambda result: result[4])
    groups, measured, stalled, over = (sum(column) for column in zip(*[tally[2:] for tally in counts]))
    print("%s_probe: %d runs, %d row groups, %d measured, %d stalled and excluded, %d %s the limit"
          % (args.check, len(counts), groups, measured, stalled, over, word))
    print("%s_probe: worst overall: %s" % (args.check, line(worst)))
    print("FIGURE %s_probe_worst_cycles %d" % (args.check, worst[4]))
    print("FIGURE %s_probe_groups_over %d" % (args.check, over))
    if missing:
        print("%s_probe: FAIL, no figure from %s" % (args.check, ", ".join(missing)))
        return 1
    if worst[4] > limit:
        print("%s_probe: FAIL, %d cycles (limit %s)" % (args.check, worst[4], "%d" % LATENCY_LIMIT
                                                        if args.check == "latency" else "under %d" % PRUNE_LIMIT))
        return 1
    print("%s_probe: PASS" % args.check)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for check in ("latency", "prune"):
        run = commands.add_parser(check, help="measure one run")
        run.add_argument("cases", help="directory of case_NN files and probe.txt")
        run.add_argument("log", help="log of the bench's cases run with the probe monitor")
    gather = commands.add_parser("summary", help="worst figures over the runs")
    gather.add_argument("check", choices=("latency", "prune"))
    gather.add_argument("logs", nargs="+", help="logs of this script's runs")
    args = parser.parse_args()
    if args.command == "summary":
        return summary(args)
    args.check = args.command
    try:
        return latency(args) if args.check == "latency" else prune(args)
    except ProbeError as error:
        print("%s_probe: FAIL, %s" % (args.check, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
