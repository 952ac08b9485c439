Design review
=============

The plan was read against the requirements by reviewers who had no part in it, and later by a second reading of cases. They worked concrete cases through the plan by hand and ran nothing. The change of the clock gating to a root idle gate (rows G1 and G2) had a reading of its own from the requirements and the changed plan, which worked cases cycle by cycle and simulated the case of G1. Its final form, with the beat registers' gate enabled by ``idx_tready``, had a second such reading (rows G3 to G5), which simulated its cases in a directed testbench of its own with the data bus driven as X, zero and random values between beats. The fix of G5, the reset opening every gate, had a third such reading, which worked power-up, each reset alone, release, scan shift and capture and the enable's glitch freedom cycle by cycle, ran the bench and the four-state reset run on the RTL and on run 18's final netlist patched by hand to the change, and found no failing case. The register block's change for a core reset (rows H1 and H2) had a reading of its own from the requirements and the changed plan, which swept a core reset across every kind of register access, with the register-port reset too and in scan mode, in directed simulations of the RTL and of a generic netlist, and found rows H3 to H5. Every finding below was checked against the plan, and the plan was changed where it failed. Bench runs are named by their ``+test`` argument (tb/giant_pip_tb.sv), flow runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - After reset the host writes a lane constant with no row group loaded. The idle gate, the lane gate and the constant's leaf gate are all closed, so the register never sees an edge, the write is acknowledged anyway, and the first row group is pruned against the old constant.
     - serious
     - A register access opens the idle gate and the target lane's gate for the cycles it needs, and the constant's leaf gate is enabled by the write itself.
     - ``registers``: every lane window written while idle and read back, then a prune whose skip list depends on every constant word.
   * - R2
     - One column, page 0 passes and pages 1 to 255 fail. If the last range carried ``skip_tlast``, the range could not leave before the end of the row group, about 265 cycles late.
     - serious
     - Ranges leave as soon as they close, and every row group ends with its own empty end beat.
     - ``latency``: sparse single-column case with the 16-cycle assertion on every range.
   * - R3
     - Column X passes every page (one range closing at page 255) AND column Y passes every other page. A node that waits for closed ranges cannot step until X's range closes, Y's queue fills and its reads stall.
     - serious
     - The streams carry per-page tokens whose ends are the frontier, and a node decides on its two heads alone.
     - ``latency``: X all pass AND Y alternate, and X sparse OR Y sparse, with the 16-cycle assertion and the prune cycle count.
   * - R4
     - At full stream rate loading costs the same per cycle whatever the lane count, so a back-to-back two-column run would draw about as much as six columns.
     - serious
     - The two-column run keeps the six-column row-group cadence and idles between. The write bus is registered only into the target lane, and disabled lanes stay gated.
     - ``idle``, ``two_column`` and ``workload`` runs and the power-ratio script (first full pass).
   * - R5
     - ``(a OR b OR c) AND (d OR e OR f)`` cannot be placed on ``((L0 L1)(L2 L3))(L4 L5)`` by any lane assignment.
     - serious
     - The specification lists the shapes that fit and maps the others conservatively, on a lane whose terms pass every page.
     - model/trees.py over every AND/OR tree of up to six columns, and the ``tree`` bench run.
   * - R6
     - A 64-bit constant is two writes and a predicate many more, so a prune that starts between two writes uses a torn predicate and can skip matching rows.
     - serious
     - ``HOLD``: from the first configuration write the loader starts no row group until the host writes ``COMMIT``.
     - ``rewrite``: predicate rewritten while row groups stream, each skip list matches the old or the new predicate.
   * - R7
     - ``reg_req`` went straight from the pin into the core's synchronizer, so the 5 ns budget timed no flop and the fields could settle after the core sampled them.
     - serious
     - Every ``reg_`` input is captured in ``reg_clk`` port registers, only the registered request is synchronized, and the held fields are bounded by a one-period maximum delay.
     - Sign-off ``crossings`` and ``constrained``, and the bench's ``reg_clk`` at several phases and periods in every run.
   * - R8
     - A lane enabled in the middle of a load reads stale words for the pages it missed, and an enabled lane with no beats reads stale words too.
     - serious
     - Enable writes are configuration writes, so they wait for the drain. Each lane counts its own pages, and a lane with none is an empty stream.
     - ``rewrite``: enable written at several beat positions, and an enabled lane with no beats.
   * - R9
     - The platform's SRAM models OR each write into the old word and start as X, so the second row group's keys are ORed with the first's.
     - serious
     - The project's own macro models replace the word, and every use of ``rd_out`` is qualified by the read's valid bit.
     - Every bench run with several row groups, on RTL and in gate simulation.
   * - R10
     - A beat offered in the first idle cycle would have to open the idle gate in the same cycle, and the gating check misses by about 80 ps at SS (estimate).
     - serious
     - ``idx_tready`` is a flop, low while the gate is closed. A free-running flop samples ``idx_tvalid`` and opens the gate, and ``idx_tready`` rises a cycle later.
     - ``wake`` bench run, and clock-gating slack on the idle gate after the clock tree (first full pass).
   * - R11
     - One more lane adds about 6,500 placed instances, so the sizing rule may pick seven lanes, for which nothing was planned.
     - serious
     - Placed instances are counted without taps, fill or decap, and the plan covers seven lanes (a fourth group and a sixth node).
     - Cell count at the first placement, recorded in runs/.
   * - R12
     - 13,600 scan flops alone take 4,960 um2, so an outline sized for 5,000 um2 of cells starts near 59%.
     - minor
     - Cells restated as about 7,000 um2 and the outline as about 240 x 160 um. The register block moved to the gap between the first two groups.
     - Synthesized area and utilization at the floorplan, in runs/.
   * - R13
     - With M8 and M9 only along the 50 um bump lines, the M5 and M6 mesh drops 6 to 7% (estimate).
     - minor
     - An M8 and M9 mesh about 10 um apart on each rail, stepped down outside the reserved M7 bands.
     - Sign-off IR with feed points under the bumps (first full pass).
   * - R14
     - Sign-off adds 4 and 2.5 mW per macro to the macros' Liberty power, which already books about 3 mW for a clocked macro.
     - minor
     - Kept, because the IR figure then errs high. The report states the macro share.
     - Sign-off IR report (first full pass).
   * - R15
     - Resets are synchronous, so ``idx_tready`` and ``skip_tvalid`` can stay high for two or three cycles after ``rst_n`` falls.
     - minor
     - The specification states the delay (effect by the third edge) and counts it into the minimum length.
     - ``resets``: ports checked from the third edge after the pin falls.
   * - C1
     - All nodes intersect. L0 has queued ``[20,30)`` to ``[80,90)`` and L1 jumps from row 20 to 1000 in two pages, so a node output frontier computed from the inputs' frontiers passes row 90 while ``[80,90)`` is still queued, and the parent drops it.
     - serious
     - Frontier and ranges travel as one token stream in order, so no frontier can pass a queued range.
     - ``latency``: the backlog case, with and without back-pressure.
   * - C2
     - L0 OR L1 with L0 passing ``[0,100)`` and L1 passing ``[50,200)``. Depending on timing the skip list could be ``[0,100)`` and ``[50,200)``, a trimmed pair, or ``[0,200)``.
     - serious
     - Skip-list ranges are sorted, disjoint and maximal, built from row sets, so the result is ``[0,200)`` whatever the timing.
     - ``latency``: the union case with and without back-pressure; the ``random`` runs compare every skip list exactly.
   * - C3
     - Under back-to-back row groups a configuration write waits for a gap between row groups that never comes, and the register port hangs.
     - serious
     - A configuration write sets ``HOLD`` when the core first sees it, so the loader stops at the next boundary and the write completes after the drain.
     - ``rewrite``: configuration written while row groups stream back to back.
   * - C4
     - After a core reset the loader accepts row groups before the host has reloaded the predicate, and every beat goes to a disabled lane, so the reader gets an empty skip list.
     - serious
     - A core reset sets ``HOLD``, so ``idx_tready`` stays low until ``COMMIT``, at power-up too.
     - ``resets``: core reset with ``idx_tvalid`` held high, no beat accepted before ``COMMIT``.
   * - C5
     - A register-port reset while a write waits in the core leaves the write pending, and its later acknowledge is taken as the acknowledge of the host's next access.
     - serious
     - The core cancels an access whose synchronized request falls before it is performed, and the minimum ``reg_rst_n`` length covers that fall and the acknowledge's return to low.
     - ``resets``: register-port reset during a waiting write, followed by a different access whose data is checked.
   * - G1
     - With the idle gate at the root and its enable ``rst | wake | idx_tready | config_busy`` plus the loader's state registered once, a one-beat row group accepted in the cycle where a configuration write starts waiting finds every term low in the next cycle. The edge after acceptance is lost, ``beat_dropped`` stays high for two free-clock cycles, ``DROPPED`` reads 2 for one dropped beat, and an enabled lane's first read slips to ``E0 + 4``.
     - serious
     - The whole request (``rst``, ``wake``, ``idx_tready``, ``loading``, ``pruning``, ``draining`` and ``config_busy``) is registered in the enable flop, so the acceptance itself keeps the gate open for the next edge, and ``config_busy`` includes a pending access.
     - ``make first-beat``: the one-beat row group swept over the ``clk``/``reg_clk`` phase of a tree write, for a disabled lane (``DROPPED`` is 1) and an enabled lane (first read at ``E0 + 3``); ``make first-beat-test`` shows it refusing the reviewed enable.
   * - G2
     - The idle gate's enable is checked at the root, while the free flops that launch it sit a tree's depth (about 630 ps at SS) later. Any OR of those flops misses its setup check at SS, by an estimated 35 to 140 ps, and the root-gate trial without an enable flop missed by 113 ps after repair.
     - serious
     - The request is registered into one flop placed beside the gate, so the enable check is that flop and an inverter, and the gate follows its request one cycle late. Clocking that flop from the gate's own clock net only moved the miss onto its input.
     - Clock tree trials in runs/run13_clock_structure.rst (variants rootgate2 and rootgate3). Rootgate3 still missed by 58 ps at global route on the beat gate's enable from ``idx_tvalid``, so that gate is now enabled by ``idx_tready`` (plan, Clocks, gating and modes); runs/run16_root_gate_trial.rst and run 18 time both.
   * - G3
     - The comment above the idle gate in the top RTL said the layout clocks ``core_enable_early`` at the gate's own clock pin. Read that way, its input is timed against the root's early edge and misses as in run 10.
     - minor
     - The layout places the flop beside the gate and leaves it on the free branch of the tree, at the registers' depth (``flow/pre_cts.tcl``), so its input has a full cycle. The comment is corrected.
     - The gating check at ``u_idle_gate.u_icg/ENA`` and the setup at ``core_enable_early`` in the root gate's trial runs and in run 18.
   * - G4
     - Every gate below the idle gate still ANDs ``core_enable`` into its enable. Since those gates run off ``clk_core``, the term is redundant, and the flop beside the root gate drives about 280 enables across the block as well as the root gate.
     - minor
     - Drop the term from the leaf enables. Not done: the flow buffers that net, and no trial has shown a miss at the root gate's check from it.
     - The gating check at ``u_idle_gate.u_icg/ENA`` in the root gate's trial runs.
   * - G5
     - A core reset taken while the core is idle clears the registers behind the gates on the fourth ``clk`` edge after ``rst_n`` falls, not the third that the interface and the plan gave. No port shows it, and the 8-cycle minimum covers it.
     - minor
     - The four-state netlist run of run 18 showed that a port does show it at power-up: ``skip_tvalid`` is unknown at the third edge, since the writer's valid register is behind the gate and the gate's enable flop is unknown until the reset reaches it. The synchronized reset now also opens every gate directly (``core_enable = core_enable_early | rst``), so the registers behind the gates clear on the third edge, and the interface no longer gives an idle core one more edge.
     - ``make netlist-checks`` (four-state reset run of the final netlist), which failed on run 18 and passed on the final netlists of runs 19 and 20. The bench's ``resets`` run.
   * - H1
     - The host writes ``TREE`` (``HOLD`` set) and then ``COMMIT``, and a core reset falls before ``reg_ack`` rises. The core cleared its side of the handshake, so it performed the ``COMMIT`` again after the reset and cleared the ``HOLD`` that the reset had set, while the same reset had cleared ``ENABLE`` and ``TREE``. The next row group was pruned with no lane enabled, and its skip list was the end beat alone although every row matched. A reset between ``ENABLE`` and the rest of a predicate gave the same result.
     - serious
     - The core's side of the handshake has no reset and clears only when the request falls, and the core performs nothing while it is in reset, so every access is performed exactly once. The configuration registers have no reset, so a ``COMMIT`` commits what the host wrote, and ``HOLD`` stays set until a ``COMMIT`` is performed after the release.
     - ``resets``: a ``COMMIT`` with the core reset moved one ``clk`` edge at a time across its round trip and a row group offered at once, and a core reset between ``ENABLE`` and the rest of a predicate, both checked against the reference model's skip list. Both fail on the RTL before the fix.
   * - H2
     - A read of ``ENABLE`` meets a core reset that falls after the first flop of the acknowledge's synchronizer has caught the acknowledge. The reset cleared ``ack_level``, the core performed the read again and reloaded ``rdata_hold`` within picoseconds of the ``reg_clk`` edge that loads ``reg_rdata``, so the 32 flops could take a mix of two words and ``reg_ack`` would present it as valid.
     - serious
     - The fix of H1. The core holds ``ack_level`` and ``rdata_hold`` until the request falls, which a core reset no longer changes, so the read data is still from the acknowledge until ``reg_rdata`` has taken it.
     - ``make rtl-checks``: the ``resets`` run's read sweep of ``GROUPS`` and ``HOLD`` across the acknowledge's crossing, with a check on ``u_config.rdata_hold``, and ``make rtl-checks-test``. On the RTL before the fix the sweep fails at its first row group, and a copy of it that writes the predicate again after each reset made the check fire 13 cycles into the read.
   * - H3
     - The four-state reset run and the first-beat sweep write only ``ENABLE``, ``TREE`` or both before ``COMMIT``. With the lane controls now unknown until written, lane 0's pass bits are unknown, ``skip_tlast`` and then ``idx_tready`` go X in the four-state run, and the first-beat row group never drains, so its configuration write waits until the time-out. The four-state run also flagged ``reg_rdata`` unknown under the acknowledge of the first write of each configuration register, which returns the register's unknown power-up contents.
     - serious
     - Both hosts write ``TREE``, lane 0's ``LANE_CTRL`` and its four ``TERM_CTRL`` before ``COMMIT``, as the interface asks. The four-state run checks ``reg_rdata`` on reads only, since the interface leaves it unspecified for a write.
     - ``make netlist-checks`` (four-state run on the RTL and the final netlist) and ``make first-beat``, with their ``-test`` targets.
   * - H4
     - ``reg_req`` is unknown until the register-port reset ends, and ``rst_n`` rises just after the third ``reg_clk`` edge. The core leaves its reset before the low request has passed the synchronizer, and the idle gate's enable is unknown for one cycle in a four-state run.
     - minor
     - The interface asks for ``reg_rst_n`` low for four ``reg_clk`` edges before ``rst_n`` rises, which the reading showed clean on the RTL and a generic netlist.
     - The reading's own simulations. The bench and the four-state run keep to the rule.
   * - H5
     - A compare term whose masks accept every order, with its constants never written, gives unknown ``skip_tvalid`` in a four-state run, and the interface's list of registers to write before the first ``COMMIT`` left the constants out. The plan said the lane steps clear when the request falls, while they run out on their own.
     - minor
     - The list now includes constants A and B of every compare term, and the plan says how the lane steps end.
     - None beyond the reading, since both are wording.
