Probes on unrelated page boundaries: the grid search
====================================================

The latency and prune-time probes run on the RTL, so this record has no
layout run. Both ran at commit ``4e4062f`` on the RTL of release 1.5, with
``make latency-probe`` and ``make prune-probe`` at twelve and fourteen jobs.

Until this commit the latency probe drew random layouts only, and its worst
figures (29, 30, 34 and 37 cycles at four to seven lanes, run 25) were the
worst of the draws. Evenly shifted lanes with every page passing do much
worse, because no two lanes end a page at the same row. The random draws
rarely gave such a layout with every page passing and every lane as long as
it can be without stalling. For example, six lanes under ``TREE`` = 0x000
with 11 pages of 22 rows every 27 rows, lane ``l`` starting ``6l`` rows after
lane 0, leave a range 59 cycles after its closing read. The prune probe had
no tree whose root intersects two sides that never share a row, so its
figure for a result of few ranges (1,044 cycles) was a draw as well.

Change
------

The latency probe now also runs a grid: every layout of 2 to 18 pages of 1
to 40 rows, with gaps of 0 to 8 rows and every shift from 1 row up to the
period, under five trees (every node intersect, every node union, the root
unites and the others intersect, the root intersects and the others unite,
the workload tree). That is 2,848,668 row groups over the four lane counts,
in 150 shards each. A further 20 seeds draw uneven layouts around the grid,
each lane with its own size, gap, start and page count. The prune probe runs
its layouts under the same five trees. ``probe_timing.py`` now pairs the
log's events with row groups by bisection, because the grid's shards took
100 s each to measure, and the summary runs once over all sweeps.

Latency
-------

The summary (``build/probes/latency.log``)::

  layout                              L=4    L=5    L=6    L=7
  grid-intersect                       42     41     59     57
  grid-root-intersect                  43     38     52     50
  grid-root-union                      46     47     65     65
  grid-union                           44     41     61     56
  grid-workload                        23     33     36     32
  shifted                              29     30     34     37
  uneven-intersect                     41     42     61     54
  uneven-root-union                    44     45     60     55
  latency_probe: worst at 6 lanes: 65 cycles, 6 lanes, layout grid-root-union, tree 0x100, cause tree,
    seed 1 case_63 row group 2323: 11 pages of 24 rows every 27, lane l starting at row 4l, 1 ranges,
    range 0 [43071,43369) at E0+78, closing read E0+13, 0 before it on that read; from the closing read
    to the range the root passed 64 tokens and the port took 1 beats in 65 cycles
  latency_probe: 760 runs, 3247955 row groups, 1856137 measured, 1391818 stalled and excluded,
    1354806 over the limit

The worst by lane count, each under the tree whose nodes intersect but the
root, which unites:

=====  ========  =====  ====  ======  =====  ======  ========
lanes  ``TREE``  pages  rows  period  shift  cycles  run 25
=====  ========  =====  ====  ======  =====  ======  ========
4      0x010     12     23    25      5      46      29
5      0x040     9      28    33      7      47      30
6      0x100     11     24    27      4      65      34
7      0x400     9      22    24      3      65      37
=====  ========  =====  ====  ======  =====  ======  ========

The worst figure grows with the page count by one cycle per lane beyond the
first, because each cycle the lanes read one page each and the root takes one
of their tokens. It stops where a lane would stall, and past that only layouts
whose tokens merge or meet stay stall-free. Worst stall-free figure by pages
per lane in the grid:

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
lanes  2   3   4   5   6   7   8   9   10  11  12  13
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
4      16  19  22  25  28  31  34  37  40  43  46  13
5      20  24  27  31  35  39  43  47  17  17  17  17
6      21  25  30  35  40  45  50  55  60  65  36  17
7      26  31  35  41  47  53  59  65  21  21  21  21
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

At five and seven lanes the lane on the root's right input has no merge node
of its own to hold its tokens, so it stalls at 9 pages, where the others stall
at 11 or 12. The uneven layouts found no worse figure than the grid at any
lane count. The grid holds the four layouts that the random draws missed,
and measures them at 46, 47, 59 and 57 cycles.

Prune time
----------

::

  shifted-1of20-3l/root-intersect    1037   1295   1551   1809
  shifted-1of20-3l/union             1038   1296   1552   1810
  prune_probe: worst where the cause is tree: 1809 cycles, 7 lanes, layout shifted-1of20-3l/root-intersect,
    tree 0x155, cause tree, seed 1 case_13 row group 13: 0 ranges, the root passed 1793 tokens in 1809 cycles
  prune_probe: 80 runs, 3600 row groups, 3600 measured, 0 stalled and excluded, 2900 at or over the limit

One-row pages every 20 rows with lane ``l`` at row ``3l`` give 256 tokens per
lane that end at rows no other lane ends at. Under union every token is a
range. Under the root-intersect tree the root's left side holds rows ``20i``
to ``20i + 9`` and its right side rows ``20i + 12`` and up, so the result is
empty, and the root still takes every token. The prune time is therefore set
by the lanes' pages, about 256 cycles per lane plus the pipeline, whatever the
number of ranges. On shared boundaries (``make prune-probe-test``) the figures
stay at 270, 272, 272 and 274 cycles, and the latency on shared boundaries
(``make latency-probe-test``) at 12, 14, 14 and 16 cycles.

Not done
--------

The grid and the draws are a search, not a bound. Layouts outside them (pages
longer than 40 rows, gaps over 8 rows, failing pages, disabled lanes on
shifted boundaries, other trees at five lanes and up) were not searched
exhaustively. No change to the merge tree was tried.
