giant-pip interface
===================

giant-pip takes the page index of a row group on the index stream, tests every page of every enabled column against that column's predicate terms, combines the columns as the predicate tree says, and sends the row ranges that may hold matching rows on the skip-list stream. A host sets the predicate through the register port. This page gives everything that can be seen at the ports and registers, and is the reference for the testbench.

The size parameter ``LANES`` (4 to 7, built at 6) is the number of column lanes.

Ports
-----

=====================  ====  =====  =========  ==========================================
port                   dir   width  clock      use
=====================  ====  =====  =========  ==========================================
``clk``                in    1                 core clock, 888 ps
``rst_n``              in    1      async      core reset, active low
``reg_clk``            in    1                 register-port clock, 10 ns, asynchronous
``reg_rst_n``          in    1      async      register-port reset, active low
``idx_tdata``          in    256    clk        index beat
``idx_tvalid``         in    1      clk        index beat valid
``idx_tlast``          in    1      clk        last beat of a row group
``idx_tready``         out   1      clk        index beat accepted
``skip_tdata``         out   64     clk        skip-list range ``{end, start}``
``skip_tvalid``        out   1      clk        skip-list beat valid
``skip_tlast``         out   1      clk        last beat of a row group's skip list
``skip_tready``        in    1      clk        skip-list beat accepted
``reg_req``            in    1      reg_clk    access request
``reg_we``             in    1      reg_clk    1 write, 0 read
``reg_addr``           in    10     reg_clk    word address
``reg_wdata``          in    32     reg_clk    write data
``reg_ack``            out   1      reg_clk    access acknowledge
``reg_rdata``          out   32     reg_clk    read data, valid while ``reg_ack`` is high
``scan_en``            in    1      static     scan shift enable, 0 in use
``scan_mode``          in    1      static     scan test mode, 0 in use
``scan_in``            in    16     shift      scan chain inputs
``scan_out``           out   16     shift      scan chain outputs
=====================  ====  =====  =========  ==========================================

Both streams follow AXI4-Stream. A beat moves on a rising ``clk`` edge at which ``tvalid`` and ``tready`` are both high. The block never drops ``skip_tvalid`` or changes ``skip_tdata`` or ``skip_tlast`` while a beat waits. ``reg_clk`` may stop between accesses, and ``clk`` while no row group or register access is in flight. Each may start again at any phase. ``scan_en`` and ``scan_mode`` must be 0 in use. In scan test the tester drives ``rst_n`` and ``reg_rst_n`` directly, and the scan chains are described in the hand-off files.

Index beat
----------

One beat carries one page of one column.

============  =====  ===============================================
bits          width  field
============  =====  ===============================================
63:0          64     minimum key of the page
127:64        64     maximum key of the page
159:128       32     first row of the page
175:160       16     row count of the page
191:176       16     null count of the page
194:192       3      lane
199:195       5      reserved, 0
207:200       8      page number within the lane
255:208       48     reserved, 0
============  =====  ===============================================

Keys are order-preserving encodings of the column's values and are compared as unsigned 64-bit numbers. The minimum and maximum are taken over the page's non-null values. The page covers rows ``first_row`` to ``first_row + row_count - 1``, and the sum must not exceed ``2^32 - 1``.

A row group is a run of beats that ends with ``idx_tlast``. Within one lane, page numbers run from 0 without gaps, each page is sent once, and page ``n + 1`` starts at or after the row where page ``n`` ends. The beats of different lanes may be interleaved in any order. A lane holds at most 256 pages in a row group. A beat whose lane is not enabled, or is ``LANES`` or more, is dropped and counted in ``DROPPED``. The beat with ``idx_tlast`` is an ordinary page beat as well.

Skip list
---------

Each row group gives a skip list on ``skip_tdata``: zero or more range beats and then one end beat.

==========  =====  =======================================
bits        width  field
==========  =====  =======================================
31:0        32     start row (inclusive)
63:32       32     end row (exclusive)
==========  =====  =======================================

A range beat has ``start < end`` and ``skip_tlast`` low. The end beat has ``start = end = 0`` and ``skip_tlast`` high. The ranges of one row group are sorted, disjoint and maximal, so one range never touches the next (``end`` of a range is less than ``start`` of the next). The skip lists of successive row groups leave in the order the row groups were loaded.

Which rows are listed
---------------------

For lane ``l``, a page passes when its predicate says the page may hold a matching row (next section). The lane's row set is the union of the rows of its passing pages, and is empty for a lane that is not enabled or got no pages. The merge tree combines the lanes' row sets, and the skip list is the tree's result written as maximal ranges. Rows that no page of a lane covers are not in that lane's set.

The tree has ``LANES - 1`` nodes. Each node has a 2-bit opcode in ``TREE``.

=======  ===========  ====================================
opcode   name         result
=======  ===========  ====================================
0        intersect    left set AND right set
1        union        left set OR right set
2        left         left set
3        right        right set
=======  ===========  ====================================

=======  ==============================================================================
LANES    nodes (node number: left, right); the last node is the root
=======  ==============================================================================
4        0: L0, L1; 1: L2, L3; 2: node 0, node 1
5        0: L0, L1; 1: L2, L3; 2: node 0, node 1; 3: node 2, L4
6        0: L0, L1; 1: L2, L3; 2: L4, L5; 3: node 0, node 1; 4: node 3, node 2
7        as 6, and 5: node 4, L6
=======  ==============================================================================

For six lanes the tree is ``((L0 L1) (L2 L3)) (L4 L5)``. A predicate is mapped by choosing which column goes to which lane. Every AND/OR tree over four columns fits. A group of columns that does not fit is mapped conservatively: software puts the group on one lane whose terms pass every page (no term enabled), so no matching row is ever skipped. There is no NOT, because a page test only says that a page may match.

Page predicate
--------------

Each lane has four terms. A term is off, a compare, a null test or a not-null test.

A compare term compares the page's minimum key with constant A and its maximum key with constant B, both unsigned. Each comparison gives less, equal or greater, and the term passes when the minimum's result is in the term's ``MIN`` mask and the maximum's result is in its ``MAX`` mask. A compare term fails on a page whose rows are all null (null count equal to row count). The usual predicates map as follows.

=====================  =========  =========  ===========  ===========
column predicate       A          B          MIN mask     MAX mask
=====================  =========  =========  ===========  ===========
``x = v``              v          v          less, equal  equal, greater
``x < v``              v          any        less         any
``x <= v``             v          any        less, equal  any
``x > v``              any        v          any          greater
``x >= v``             any        v          any          equal, greater
``a <= x <= b``        b          a          less, equal  equal, greater
=====================  =========  =========  ===========  ===========

"any" is the mask with all three bits set. A null test passes when the page's null count is not 0, and a not-null test passes when its null count is less than its row count.

The lane combines its enabled terms by AND or by OR, as ``LANE_CTRL`` says. A lane with no enabled term passes every page. A page with a row count of 0 holds no rows and adds nothing to the lane's set, whatever its terms say.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req`` in the same cycle, and holds all four until ``reg_ack`` is high. It then drops ``reg_req``, and may change the other fields. The block drops ``reg_ack`` after it sees ``reg_req`` low, and the host starts the next access only once ``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high, and holds the read word for a read and an unspecified value for a write. When the access does not wait, ``reg_ack`` rises on the fourth ``reg_clk`` edge after the one that first samples ``reg_req`` high, and falls one or two edges after the one that first samples ``reg_req`` low.

Every register is 32 bits wide and is in the core clock's domain. Bits not listed read 0 and ignore writes. Addresses not listed read 0, ignore writes and are still acknowledged. Such a write, and a write to a read-only register, never waits and leaves ``HOLD`` as it is.

Register map
------------

============  ============  ====  =========================================================
address       name          kind  contents
============  ============  ====  =========================================================
0x000         ``ID``        R     ``0x5049`` in 31:16, version 1 in 15:8, ``LANES`` in 7:0
0x001         ``COMMIT``    RW    write: bit 0 = 1 commits the configuration; read: bit 0 is ``HOLD``
0x002         ``ENABLE``    RWC   lane enables, bit ``l`` for lane ``l``
0x003         ``TREE``      RWC   node ``n`` opcode in bits ``2n+1:2n``
0x004         ``STATUS``    R     see below
0x005         ``GROUPS``    RW    row groups whose end beat was accepted; a write clears it
0x006         ``DROPPED``   RW    index beats dropped; a write clears it
0x007         ``RANGES``    RW    range beats accepted on the skip list; a write clears it
0x100 +       lane window   RWC   lane ``l`` at ``0x100 + 0x40 * l``, below
============  ============  ====  =========================================================

``STATUS`` holds ``LOADING`` (bit 0, a row group's first beat is accepted and its last is not), ``PRUNING`` (bit 1, the lanes are reading their SRAMs), ``DRAINING`` (bit 2, from the edge after the acceptance of a row group's ``idx_tlast`` beat until the edge after its end beat is accepted), ``HOLD`` (bit 3) and ``WAITING`` (bit 4, a configuration write is waiting for the row groups to drain). A read through the port never sees ``WAITING`` set, since the waiting write holds the port.

Lane window, as offsets from the lane's base:

===========  ================  ===================================================
offset       name              contents
===========  ================  ===================================================
0x00         ``LANE_CTRL``     bit 0: 0 combines terms by AND, 1 by OR
0x01         ``PAGES``         read only: pages written to the lane since the current or last row group started (0 to 256)
0x04 + t     ``TERM_CTRL[t]``  term ``t`` (0 to 3): kind in 1:0, ``MIN`` mask in 4:2, ``MAX`` mask in 7:5
0x10 + 4t    ``A_LO[t]``       constant A, bits 31:0
0x11 + 4t    ``A_HI[t]``       constant A, bits 63:32
0x12 + 4t    ``B_LO[t]``       constant B, bits 31:0
0x13 + 4t    ``B_HI[t]``       constant B, bits 63:32
===========  ================  ===================================================

Term kinds are 0 off, 1 compare, 2 null test and 3 not-null test. In a mask, bit 0 is less, bit 1 equal and bit 2 greater. The window of a lane at ``LANES`` or above counts as addresses not listed.

Kinds RWC are configuration registers. A configuration write changes what a row group computes, so it is never performed while a row group is loading, pruning or draining.

Configuration and commit
------------------------

``HOLD`` stops the loader from starting a row group. It is set by a core reset and by every configuration write as soon as the core sees the write's request, and it is cleared only by writing 1 to bit 0 of ``COMMIT``. The core sees a request in the cycle after the third ``clk`` edge that follows the second rising ``reg_clk`` edge at which ``reg_req`` is high (one ``clk`` edge later when that edge and a ``clk`` edge nearly meet). While ``HOLD`` is set, ``idx_tready`` stays low between row groups, and a row group that had already started is loaded, pruned and drained as usual. So a predicate, which takes many writes, is never seen half written: the host writes every configuration register it needs and then ``COMMIT``, and row groups that start after the commit use the new predicate.

A configuration write waits until no row group is loading, pruning or draining. Meanwhile ``reg_ack`` stays low and ``STATUS.WAITING`` is high. Because the write sets ``HOLD`` before it waits, a stream that offers row groups back to back is held off at the next row-group boundary and the write completes once the current row group's end beat has been accepted. A held-back ``skip_tready`` delays it further. If a row group's first beat and the core's sight of a configuration request fall in the same cycle, the beat is accepted and the write completes after that row group drains.

Reads, ``COMMIT`` and counter writes do not wait. A read of a configuration register returns the value last written. A counter write in the same cycle as an increment clears the counter, and the increment is lost.

At power-up the configuration registers are unknown, so the host writes every one that its predicate needs (at least ``ENABLE``, ``TREE``, ``LANE_CTRL`` and all four ``TERM_CTRL`` of every enabled lane, and constants A and B of every compare term) before its first ``COMMIT``.

Timing at the ports
-------------------

The index stream can deliver one beat per cycle. The prune starts when the beat with ``idx_tlast`` is accepted, at edge ``E0``. Page ``i`` of every enabled lane is read at edge ``E0 + 3 + i``, while no lane is stalled. A lane with ``n`` pages reads pages 0 to ``n - 1`` and no more.

``idx_tready`` comes from a register and is low only in these cases: while ``HOLD`` is set and no row group is loading; from the acceptance of the beat with ``idx_tlast`` until the edge after the lanes' last reads (a lane with no pages counting as read at ``E0 + 3``); while a configuration write is being performed; during a core reset; and while the block is idle and asleep. An idle block wakes when it sees ``idx_tvalid`` high, and raises ``idx_tready`` two cycles later. So a beat offered in the first idle cycle is accepted, at the latest, on the third edge after it appears.

A range leaves no later than 16 cycles after the read that closes it, while ``skip_tready`` is high, no lane is stalled and the enabled lanes cut rows at the same page boundaries. The read that closes a range ``[start, end)`` is the latest, over the lanes that feed the root through intersect or union nodes or through the side that a left or right node passes, of the read of that lane's first page ending after ``end``. Pages with a row count of 0 do not count. Where a lane has no such page, it is the read of the lane's last page, and a lane with no pages counts as read at ``E0 + 3``. A range that only the end of the pages closes waits for the last read of every enabled lane, because every node waits for both inputs' ends. Where the lanes cut rows at unrelated boundaries the bound does not hold. The tree passes one token a cycle for the union of the lanes' boundaries, so every token that the lane queues, node queues and head registers hold without a lane stalling can wait ahead of a range. The worst cases that the project's probe has found are in the table below, for lanes whose pages all pass, are all of one size and period, and start a fixed number of rows after the lane before, with no lane stalled and the next row group offered at once. They are the worst of a search, not a bound. A lane stalls only when its queue, counting the reads still in its pipeline, is full. That needs ``skip_tready`` low, or lanes that cut rows at different boundaries, since a node sends one token a cycle for the union of its inputs' boundaries. At four and six lanes, lanes that share page boundaries never stall while ``skip_tready`` is high. At five and seven lanes the lane on the root's right input (L4 or L6) waits at the root for tokens that pass two or three more merge levels, so it can stall even then. It reads page ``i`` up to one edge (five lanes) or three edges (seven lanes) after ``E0 + 3 + i``, which delays the next row group's first beat by as much, and ranges still leave within 16 cycles of the reads that close them.

=====  ========  ==============  =============  ============  ======================  ==================
lanes  ``TREE``  pages per lane  rows per page  period, rows  lane ``l`` starts       cycles after the
                                                              after lane 0, rows      closing read
=====  ========  ==============  =============  ============  ======================  ==================
4      0x010     12              23             25            ``5l``                  46
5      0x040     9               28             33            ``7l``                  47
6      0x100     11              24             27            ``4l``                  65
7      0x400     9               22             24            ``3l``                  65
=====  ========  ==============  =============  ============  ======================  ==================

In each of these every node intersects but the root, which unites, and the skip list is one range that the last reads close.

A row group of 256 pages per lane, every page passing, takes under 300 cycles from the acceptance of its last index beat to the acceptance of its end beat while ``skip_tready`` is high, when the enabled lanes cut rows at the same page boundaries (270 to 274 cycles at four to seven lanes in the probe). On unrelated boundaries the time is set by the lanes' pages and not by the number of ranges. The root takes one token a cycle, and each page that ends at a row where no other lane's page ends costs it one, so a prune can take about 256 cycles per enabled lane. The probe's worst cases are 1,038, 1,296, 1,552 and 1,810 cycles at four, five, six and seven lanes, for one-row pages every 20 rows with lane ``l`` at row ``3l`` under union, which gives 1,024 to 1,792 ranges. The same pages under a tree whose other nodes unite and whose root intersects give no range at all, since the root's two sides never share a row, and take 1,037, 1,295, 1,551 and 1,809 cycles.

Resets
------

Both reset pins are asynchronous and active low. Each passes through a two-flop synchronizer in its own clock domain, and takes effect at the ports on the third rising edge of that clock after the pin falls, at the latest. Its release takes effect two or three edges after the pin rises. A reset of one domain alone clears only that domain.

A core reset drops every loaded row group and any skip-list output in flight, clears the counters, ``PAGES`` of every lane and the ``STATUS`` bits ``LOADING``, ``PRUNING`` and ``DRAINING``, and sets ``HOLD``. It keeps the configuration registers. From the third ``clk`` edge after ``rst_n`` falls until a ``COMMIT`` is performed after the release, ``idx_tready`` and ``skip_tvalid`` are low. ``rst_n`` must stay low for at least 8 ``clk`` cycles.

A register access in flight during a core reset is performed exactly once. The core performs nothing while it is in reset, so an access that it has not performed when the reset takes effect waits and is performed after the release. An access already performed keeps its acknowledge and read data, and a lane window access already on the configuration bus finishes during the reset. A ``COMMIT`` performed before the reset takes effect is therefore undone by it, and one performed after the release clears ``HOLD``. The host learns of a core reset by reading ``HOLD`` (bit 0 of ``COMMIT``) set after its last ``COMMIT``, and then writes ``COMMIT`` again.

A register-port reset clears the ``reg_clk`` side: ``reg_ack`` and ``reg_rdata`` go to 0, and an access in progress is abandoned. The core sees the request fall and cancels the access if it has not been performed yet. A configuration write that was cancelled may already have set ``HOLD``. A request still high when the reset ends is taken as a new access. ``reg_rst_n`` must stay low for at least 8 ``reg_clk`` cycles while ``clk`` runs, which covers the request's fall into the core and the core's acknowledge returning to low, so the host may start a new access in the first ``reg_clk`` cycle after the release takes effect.

At power-up the register port's state is unknown until ``reg_rst_n`` has taken effect, and the core would read an unknown request level. Both resets must therefore be applied at power-up, and ``reg_rst_n`` must have been low for at least four ``reg_clk`` edges before ``rst_n`` rises. A later reset of either domain, or of both, needs no order.

A port in reset accepts nothing: ``idx_tready`` is low during a core reset and ``reg_ack`` stays low during a register-port reset.

Where requests meet
-------------------

=============================================================  ==================================================================
case                                                           outcome
=============================================================  ==================================================================
configuration write while a row group loads, prunes or drains  sets ``HOLD`` at once, completes after that row group's end beat is accepted
configuration write between row groups                         completes at once (the core is woken for it) and sets ``HOLD``
first index beat in the cycle a configuration request arrives  the beat is accepted and starts a row group, the write waits for it
``COMMIT`` while a row group is in flight                      clears ``HOLD`` at once, the row group is unaffected
read of any register                                           returns the current value, never waits for a row group
counter write in the cycle of an increment                     the counter is cleared, the increment is lost
beat for a disabled lane or a lane at ``LANES`` or above       dropped, ``DROPPED`` counts it, a ``idx_tlast`` on it still ends the row group
enabled lane with no beats in a row group                      its row set is empty
row group whose beats were all dropped                         the skip list is the end beat alone, if the tree's result is empty
``skip_tready`` held low                                       the lanes stall, no page or range is lost, ``idx_tready`` may stay low
next row group while the previous one drains                   loads at once, its skip list follows the previous one's end beat
core reset during a row group or a register access             row groups are dropped, the access is performed once
register-port reset with a write waiting                       the write is cancelled in the core, no acknowledge reaches the next access
=============================================================  ==================================================================
