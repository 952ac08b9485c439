// Runs of the giant-pip bench, included in giant_pip_tb

  // Stimulus helpers

  // Enabled lanes test x <= 100; lanes in no_terms pass every page
  function automatic config_t flag_config(logic [7:0] lanes_on, logic [13:0] tree, logic [7:0] no_terms = '0);
    config_t cfg = cfg_live;
    cfg.enable = lanes_on & enable_mask();
    cfg.tree = tree & tree_mask();
    cfg.lane_or = '0;
    cfg.term_ctrl = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!no_terms[lane])
        cfg.term_ctrl[lane][0] = term_word(KIND_COMPARE, MASK_LESS | MASK_EQUAL, MASK_ANY);
      cfg.a[lane][0] = 64'd100;
      cfg.b[lane][0] = 64'd0;
    end
    return cfg;
  endfunction

  function automatic logic [13:0] tree_of(logic [1:0] op0, logic [1:0] op1, logic [1:0] op2,
                                          logic [1:0] op3, logic [1:0] op4);
    return {4'b0, op4, op3, op2, op1, op0};
  endfunction

  // Six lanes with a threshold term each that every segment_group page meets
  function automatic config_t workload_config(logic [7:0] lanes_on, logic [13:0] tree);
    config_t cfg = cfg_live;
    cfg.enable = lanes_on & enable_mask();
    cfg.tree = tree & tree_mask();
    cfg.lane_or = '0;
    cfg.term_ctrl = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      cfg.term_ctrl[lane][0] = term_word(KIND_COMPARE, MASK_ANY, MASK_EQUAL | MASK_GREATER);
      cfg.a[lane][0] = rand64();
      cfg.b[lane][0] = 64'(stimulus::threshold(lane));
    end
    return cfg;
  endfunction

  // Periods of 100 rows, each cut into count pages that end at row 90 and
  // leave a gap to the next period. Touching pages follow on without a gap,
  // and the others leave gaps between them a shift of rows later.
  function automatic page_list_t period_pages(int lane, int periods, int count, bit touching, int shift = 0);
    page_list_t pages;
    int width = 90 / count;
    for (int period = 0; period < periods; period++) begin
      for (int i = 0; i < count; i++) begin
        int start = touching || i == 0 ? width * i : width * i + 3 + shift;
        int stop = i == count - 1 ? 90 : (touching ? width * (i + 1) : width * (i + 1) - 2 + shift);
        pages.push_back(stimulus::flag_page(lane, pages.size(), 32'(100 * period + start), stop - start, 1));
      end
    end
    return pages;
  endfunction

  task automatic run_group(page_list_t beats, int flags = 0);
    queue_group(beats, flags);
    wait_idle();
  endtask

  task automatic report_group(string what);
    note($sformatf("%s: %0d row groups checked, prune %0d cycles, range margin %0d", what, groups_checked,
                   worst_prune, worst_margin));
  endtask

  // Run 1: steady six-lane workload, the source of the prune figure and of power
  task automatic test_workload();
    config_t cfg = workload_config(enable_mask(), tree_of(OP_AND, OP_OR, OP_AND, OP_OR, OP_AND));
    configure(cfg, 1);
    skip_ready_percent = 100;
    for (int group = 0; group < 6; group++)
      queue_group(stimulus::segment_group(enable_mask(), 16, 16), FLAG_TIMED);
    wait_idle();
    $display("FIGURE prune_cycles %0d", worst_prune);
    if (worst_prune >= 300)
      fail($sformatf("six-lane row group of 256 pages took %0d cycles to its end beat", worst_prune));
    check_counters();
    check_pages();
    report_group("workload");
  endtask

  // Run 2: two lanes at the six-lane run's row-group period
  task automatic test_two_column();
    config_t cfg = workload_config(8'b0000_0011, tree_of(OP_AND, OP_OR, OP_OR, OP_LEFT, OP_LEFT));
    configure(cfg, 1);
    for (int group = 0; group < 6; group++)
      queue_group(stimulus::segment_group(8'b0000_0011, 16, 16), FLAG_TIMED, group == 0 ? 0 : 1536 - 512 + 260);
    wait_idle();
    if (worst_prune >= 300)
      fail($sformatf("two-lane row group of 256 pages took %0d cycles to its end beat", worst_prune));
    check_counters();
    check_pages();
    report_group("two_column");
  endtask

  // Run 3: configured and then left alone
  task automatic test_idle();
    config_t cfg = workload_config(enable_mask(), tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR));
    configure(cfg, 1);
    wait_clk(20);
    quiet_outputs = 1;
    wait_clk(30000);
    quiet_outputs = 0;
    note("outputs quiet over 30000 idle cycles");
    run_group(stimulus::segment_group(enable_mask(), 2, 4));
    check_counters();
  endtask

  // Runs 4 and 5: random predicates, pages, back-pressure and index gaps
  task automatic test_random();
    config_t cfg = stimulus::random_config();
    junk_data = 1;
    configure(cfg, 1);
    for (int group = 0; group < 48; group++) begin
      page_list_t beats;
      if (group > 0 && chance(25)) begin
        if (chance(50))
          wait_idle();
        configure(stimulus::random_config(), chance(10));
      end
      case (below(8))
        0: begin skip_pattern = PATTERN_ALTERNATE; end
        1: begin skip_pattern = PATTERN_BURST; burst_period = between(2, 40); burst_on = between(1, burst_period - 1); end
        2, 3: begin skip_pattern = PATTERN_PERCENT; skip_ready_percent = 100; end
        default: begin skip_pattern = PATTERN_PERCENT; skip_ready_percent = between(5, 95); end
      endcase
      beats = stimulus::random_group(chance(8) ? 256 : 20);
      queue_group(beats, 0, chance(50) ? 0 : between(1, 300), between(0, 40), between(1, 12));
      if (chance(20)) begin
        wait_idle();
        check_counters();
        check_pages();
        reg_check_shadow(ADDR_STATUS);
        reg_check_shadow(ADDR_COMMIT);
      end
      while (beat_queue.size() > 3000)
        wait_clk(100);
    end
    wait_idle();
    skip_pattern = PATTERN_PERCENT;
    skip_ready_percent = 100;
    check_counters();
    check_pages();
    report_group("random");
  endtask

  // Run 6: ranges that must leave before the end of the pages
  task automatic latency_case(string what, config_t cfg, page_list_t lanes[8], bit stalls = 0);
    configure(cfg);
    if (stalls) begin
      skip_pattern = PATTERN_PERCENT;
      skip_ready_percent = 40;
    end
    run_group(stimulus::interleave(lanes, 1), stalls ? 0 : FLAG_TIMED);
    skip_ready_percent = 100;
    report_group(what);
  endtask

  task automatic test_latency();
    page_list_t lanes[8];
    page_list_t empty[8];
    int_list_t passing;
    config_t cfg;

    // One column, page 0 passes
    passing = '{0};
    lanes = empty;
    lanes[0] = stimulus::lane_run(0, 256, 100, 1000, passing);
    latency_case("single lane, page 0 passes", flag_config(8'b1, tree_of(OP_LEFT, OP_OR, OP_OR, OP_LEFT, OP_LEFT)), lanes);
    latency_case("single lane under union nodes", flag_config(8'b1, tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR)), lanes);

    // X passes everywhere AND Y every other page, shared boundaries
    passing.delete();
    for (int i = 0; i < 256; i += 2)
      passing.push_back(i);
    lanes = empty;
    lanes[0] = stimulus::lane_run(0, 256, 37, 5000, passing);
    lanes[1] = stimulus::lane_run(1, 256, 37, 5000, passing);
    cfg = flag_config(8'b11, tree_of(OP_AND, OP_OR, OP_OR, OP_LEFT, OP_LEFT), 8'b01);
    latency_case("X all AND Y every other page", cfg, lanes);

    // X sparse OR Y sparse
    lanes = empty;
    passing = '{3, 50, 51, 200};
    lanes[0] = stimulus::lane_run(0, 256, 64, 0, passing);
    passing = '{10, 51, 52, 255};
    lanes[1] = stimulus::lane_run(1, 256, 64, 0, passing);
    latency_case("X sparse OR Y sparse", flag_config(8'b11, tree_of(OP_OR, OP_OR, OP_OR, OP_LEFT, OP_LEFT)), lanes);
    lanes = empty;
    passing = '{0, 7, 8, 9, 130};
    lanes[4] = stimulus::lane_run(4, 200, 20, 77, passing);
    passing = '{1, 100, 199};
    lanes[5] = stimulus::lane_run(5, 200, 20, 77, passing);
    latency_case("sparse union on node 2", flag_config(8'b11_0000, tree_of(OP_AND, OP_AND, OP_OR, OP_AND, OP_RIGHT)), lanes);

    // X holds queued ranges while Y jumps ahead in one page
    lanes = empty;
    for (int i = 0; i < 10; i++)
      lanes[0].push_back(stimulus::flag_page(0, i, 32'(10 * i), 10, i >= 2 && i <= 8 && i % 2 == 0));
    for (int i = 0; i < 9; i++)
      lanes[0].push_back(stimulus::flag_page(0, 10 + i, 32'(100 + 100 * i), 100, 0));
    for (int i = 0; i < 20; i++)
      lanes[1].push_back(stimulus::flag_page(1, i, 32'(i), 1, 0));
    lanes[1].push_back(stimulus::flag_page(1, 20, 20, 60, 0));
    lanes[1].push_back(stimulus::flag_page(1, 21, 80, 920, 1));
    cfg = flag_config(8'b11, tree_of(OP_AND, OP_OR, OP_OR, OP_LEFT, OP_LEFT));
    configure(cfg);
    run_group(stimulus::interleave(lanes, 0));
    run_group(stimulus::interleave(lanes, 1));
    latency_case("intersect with a queued backlog, stalls", cfg, lanes, 1);
    lanes[0] = lanes[1];
    foreach (lanes[0][i])
      lanes[0][i].lane = 0;
    lanes[1].delete();
    for (int i = 0; i < 10; i++)
      lanes[1].push_back(stimulus::flag_page(1, i, 32'(10 * i), 10, i >= 2 && i <= 8 && i % 2 == 0));
    for (int i = 0; i < 9; i++)
      lanes[1].push_back(stimulus::flag_page(1, 10 + i, 32'(100 + 100 * i), 100, 0));
    run_group(stimulus::interleave(lanes, 1));
    report_group("intersect with a queued backlog");

    // X passes [0,100) in 10-row pages, Y fails [0,50) and passes [50,200)
    lanes = empty;
    for (int i = 0; i < 10; i++)
      lanes[0].push_back(stimulus::flag_page(0, i, 32'(10 * i), 10, 1));
    for (int i = 0; i < 4; i++)
      lanes[1].push_back(stimulus::flag_page(1, i, 32'(50 * i), 50, i > 0));
    cfg = flag_config(8'b11, tree_of(OP_OR, OP_OR, OP_OR, OP_LEFT, OP_LEFT));
    latency_case("union [0,100) with [50,200)", cfg, lanes);
    latency_case("union [0,100) with [50,200), stalls", cfg, lanes, 1);
    skip_pattern = PATTERN_ALTERNATE;
    run_group(stimulus::interleave(lanes, 1));
    skip_pattern = PATTERN_PERCENT;
    lanes[3] = stimulus::on_lane(lanes[0], 3);
    lanes[2] = stimulus::on_lane(lanes[1], 2);
    lanes[0].delete();
    lanes[1].delete();
    latency_case("union on node 1, sides swapped", flag_config(8'b1100, tree_of(OP_AND, OP_OR, OP_OR, OP_RIGHT, OP_LEFT)), lanes);

    // Every page passes, so no lane may stall and every range meets its
    // bound. Node 3 passes pages with gaps between them and node 2 runs of
    // touching pages cut at other rows.
    lanes = empty;
    for (int lane = 0; lane < 4; lane++)
      lanes[lane] = period_pages(lane, 51, 5, 0);
    lanes[4] = period_pages(4, 51, 5, 1);
    lanes[5] = period_pages(5, 51, 5, 1);
    cfg = flag_config(enable_mask(), tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR));
    latency_case("gapped pages on node 3, touching pages on node 2", cfg, lanes);
    lanes[4] = period_pages(4, 51, 5, 0, 1);
    latency_case("gapped pages on L4, touching pages on L5", cfg, lanes);
    lanes[4] = period_pages(4, 85, 3, 1);
    lanes[5] = period_pages(5, 85, 3, 0);
    for (int lane = 0; lane < 4; lane++)
      lanes[lane].delete();
    latency_case("touching pages on L4, gapped pages on L5",
                 flag_config(8'b11_0000, tree_of(OP_AND, OP_AND, OP_OR, OP_AND, OP_RIGHT)), lanes);

    // A lane whose pages all fail beside a lane cut at other rows
    lanes = empty;
    passing.delete();
    for (int i = 0; i < 256; i++)
      if (i % 3 != 0)
        passing.push_back(i);
    lanes[4] = stimulus::lane_run(4, 256, 40, 0, '{});
    lanes[5] = stimulus::lane_run(5, 256, 40, 17, passing);
    latency_case("failing L4 beside L5 cut elsewhere",
                 flag_config(8'b11_0000, tree_of(OP_AND, OP_AND, OP_OR, OP_AND, OP_RIGHT)), lanes);

    // Six lanes of 256 passing pages
    configure(workload_config(enable_mask(), tree_of(OP_OR, OP_AND, OP_OR, OP_AND, OP_OR)));
    run_group(stimulus::segment_group(enable_mask(), 8, 32), FLAG_TIMED);
    if (worst_prune >= 300)
      fail($sformatf("six-lane row group of 256 pages took %0d cycles to its end beat", worst_prune));
    report_group("six lanes, 256 pages");

    // Node 2 ahead of the root behind a failing page
    // L4 and L5 cover twice L0's rows per page, so node 2 sends the pieces of
    // [70,91) before the root reaches L5's failing page at row 63, and they wait
    // in node 2's queue. No lane stalls, and the range meets its bound only
    // because that queue folds the pieces into one token.
    lanes = empty;
    for (int row = 0; row < 160; row += row == 48 ? 43 : 3)
      lanes[0].push_back(stimulus::flag_page(0, lanes[0].size(), 32'(row), row == 48 ? 43 : 3,
                                             row == 48 || lanes[0].size() % 2 == 1));
    lanes[1].push_back(stimulus::flag_page(1, 0, 0, 60000, 1));
    for (int i = 0; i < 36; i++)
      lanes[4].push_back(stimulus::flag_page(4, i, 32'(6 * i), 6, 1));
    for (int i = 0; i < 31; i++)
      lanes[5].push_back(stimulus::flag_page(5, i, 32'(7 * i), 7, i != 9 && i != 13));
    latency_case("node 2 ahead of the root behind a failing page",
                 flag_config(8'b11_0011, tree_of(OP_AND, OP_OR, OP_AND, OP_OR, OP_AND)), lanes);
  endtask

  // Run 7: every register, and a prune that depends on every constant word

  // Every listed address, lane 0's and one absent lane's window in full, and
  // a quarter of the other unlisted addresses
  function automatic bit swept(int addr);
    int lane = (addr - 'h100) / 'h40;
    int offset = (addr - 'h100) % 'h40;
    if (addr < 'h10 || (addr >= 'h100 && (lane == 0 || lane == LANES || (lane < LANES && offset < 'h20))))
      return 1;
    return addr % 4 == 3;
  endfunction

  task automatic sweep_reads();
    for (int addr = 0; addr < 1024; addr++)
      if (swept(addr))
        reg_check_shadow(10'(addr));
  endtask

  task automatic test_registers();
    config_t cfg = '0;
    page_list_t lanes[8];
    page_list_t beats;
    int ranges = 0;

    // After reset
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_COMMIT, 1);
    reg_check(ADDR_STATUS, 32'(1) << STATUS_HOLD);
    sweep_reads();
    note("reset values read back");

    // The register map written, then read back
    for (int addr = 0; addr < 1024; addr++)
      if (addr != ADDR_COMMIT && swept(addr))
        reg_write(10'(addr), rand32());
    sweep_reads();
    commit();
    reg_check(ADDR_COMMIT, 0);
    reg_write(ADDR_ENABLE, 32'(cfg_live.enable));
    reg_check(ADDR_COMMIT, 1);
    reg_write(ADDR_COMMIT, 32'hffff_fffe);
    reg_check(ADDR_COMMIT, 1);
    commit();
    reg_check(ADDR_COMMIT, 0);
    note("register map written and read back");

    // Each lane ORs four equality terms; each passing page matches one
    // term's A and B exactly, so every constant word decides one range.
    cfg.enable = enable_mask();
    cfg.tree = tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR);
    cfg.lane_or = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] row = 32'(lane * 1000000);
      for (int term = 0; term < TERMS; term++) begin
        logic [63:0] a = rand64();
        logic [63:0] b = rand64();
        logic [63:0] misses[4];
        if (a > b) begin
          logic [63:0] swap = a;
          a = b;
          b = swap;
        end
        cfg.term_ctrl[lane][term] = term_word(KIND_COMPARE, MASK_EQUAL, MASK_EQUAL);
        cfg.a[lane][term] = a;
        cfg.b[lane][term] = b;
        lanes[lane].push_back(stimulus::make_page(lane, lanes[lane].size(), row, 100, 3, a, b));
        row += 110;
        ranges++;
        misses[0] = a ^ 64'h1;
        misses[1] = a ^ (64'h1 << 32);
        misses[2] = b ^ (64'h1 << 31);
        misses[3] = b ^ (64'h1 << 63);
        for (int miss = 0; miss < 4; miss++) begin
          logic [63:0] low = miss < 2 ? misses[miss] : a;
          logic [63:0] high = miss < 2 ? b : misses[miss];
          lanes[lane].push_back(stimulus::make_page(lane, lanes[lane].size(), row, 50, 0, low, high));
          row += 60;
        end
      end
    end
    lanes[6].push_back(stimulus::make_page(6, 0, 0, 10, 0, 0, 0));
    lanes[7].push_back(stimulus::make_page(7, 0, 0, 10, 0, 0, 0));
    lanes[7].push_back(stimulus::make_page(7, 1, 10, 10, 0, 0, 0));
    configure(cfg, 1);
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 'h20; offset++)
        reg_check_shadow(lane_addr(lane, offset));
    beats = stimulus::interleave(lanes, 1);
    run_group(beats);
    if (count_ranges != ranges)
      fail($sformatf("constant-word prune gave %0d ranges, expected %0d", count_ranges, ranges));
    check_counters();
    check_pages();
    reg_write(ADDR_GROUPS, 0);
    reg_write(ADDR_RANGES, 32'hffff_ffff);
    reg_write(ADDR_DROPPED, 7);
    check_counters();
    note("prune on every constant word checked");

    // DROPPED carried past its low 16 bits by back-to-back dropped beats
    for (int group = 0; group < 129; group++) begin
      page_list_t dropped;
      for (int i = 0; i < 256; i++) begin
        dropped.push_back(stimulus::make_page(6, i, 32'(10 * i), 10, 0, 0, 0));
        dropped.push_back(stimulus::make_page(7, i, 32'(10 * i), 10, 0, 0, 0));
      end
      queue_group(dropped);
    end
    wait_idle();
    check_counters();
    note($sformatf("%0d dropped beats counted", count_dropped));

    // STATUS while loading and while draining
    beats = stimulus::segment_group(enable_mask(), 1, 4);
    configure(workload_config(enable_mask(), tree_of(OP_AND, OP_AND, OP_AND, OP_AND, OP_AND)));
    queue_group(beats);
    beat_queue[beat_queue.size() - 10].gap = 3000;
    wait_beats(beats_accepted + beats.size() - 10);
    reg_check(ADDR_STATUS, 32'b0_0001, 32'b1_1001);
    skip_hold_low = 1;
    while (loading != null)
      wait_clk(1);
    wait_clk(400);
    reg_check(ADDR_STATUS, 32'b0_0100, 32'b1_1101);
    check_counters();
    skip_hold_low = 0;
    wait_idle();
    reg_check(ADDR_STATUS, 0);
    check_counters();
    check_pages();

    // HOLD holds a queued row group until COMMIT
    reg_write(lane_addr(0, OFFSET_LANE_CTRL), 1);
    queue_group(stimulus::segment_group(enable_mask(), 1, 3));
    wait_clk(300);
    if (loading != null || draining.size() != 0)
      fail("row group started before COMMIT");
    commit();
    wait_idle();
    check_counters();
  endtask

  // Run 8: configuration writes against a running stream

  // Whether the last row group to end ran on the given predicate
  function automatic bit last_choice_old(config_t old);
    return last_finished != null && last_finished.choices[0] == old && last_finished.alive[0];
  endfunction

  task automatic test_rewrite();
    config_t first;
    config_t second;
    int kept_old = 0;
    int took_new = 0;
    junk_data = 1;

    // Predicate rewritten while row groups stream back to back
    first = stimulus::random_config();
    first.enable = enable_mask();
    second = stimulus::random_config();
    second.enable = enable_mask();
    configure(first, 1);
    for (int round = 0; round < 4; round++) begin
      config_t swap;
      for (int group = 0; group < 8; group++)
        queue_group(stimulus::random_group(16));
      wait_clk(between(0, 1500));
      configure(second);
      swap = first;
      first = second;
      second = swap;
    end
    wait_idle();
    report_group("rewrite against a back-to-back stream");

    // ENABLE written at several beat positions of one slow load; lane 5 is
    // enabled and gets no beats
    configure(workload_config(enable_mask(), tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR)));
    begin
      int positions[6] = '{0, 1, 4, 11, 22, 23};
      foreach (positions[p]) begin
        page_list_t beats = stimulus::segment_group(8'b01_1111, 1, 5);
        longint start = beats_accepted;
        logic [7:0] enable = cfg_live.enable;
        queue_group(beats, 0, 0, 100, 1);
        for (int i = beat_queue.size() - beats.size() + 1; i < beat_queue.size(); i++)
          beat_queue[i].gap = 60;
        wait_beats(start + positions[p] + 1);
        enable = enable ^ 8'(1 << (p % LANES));
        reg_write(ADDR_ENABLE, 32'(enable));
        if (beats_accepted != start + beats.size())
          fail("ENABLE write completed before its row group was loaded");
        commit();
        run_group(stimulus::segment_group(enable_mask(), 1, 2));
      end
    end
    reg_write(ADDR_ENABLE, 32'(enable_mask()));
    commit();
    report_group("ENABLE written during loads");

    // A beat offered around the cycle the core sees a configuration request
    first = flag_config(enable_mask(), tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_AND));
    second = first;
    second.tree = tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR);
    for (int offset = 0; offset < 24; offset++) begin
      page_list_t lanes[8];
      page_list_t beats;
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < 6; i++)
          lanes[lane].push_back(stimulus::flag_page(lane, i, 32'(100 * i + 10 * lane), 40, chance(50)));
      beats = stimulus::interleave(lanes, 1);
      if (verbose)
        note($sformatf("offset %0d: old%s, new%s", offset, span_text(skip_list(first, beats)),
                       span_text(skip_list(second, beats))));
      configure(first);
      fork
        reg_write(ADDR_TREE, 32'(second.tree));
        begin
          @(posedge reg_req);
          wait_clk(offset);
          queue_group(beats);
        end
      join
      commit();
      wait_idle();
      if (span_lists_equal(skip_list(first, beats), skip_list(second, beats)))
        continue;
      if (last_choice_old(first))
        kept_old++;
      else
        took_new++;
    end
    note($sformatf("request sweep: %0d row groups ran on the old predicate, %0d on the new", kept_old, took_new));
    if (kept_old == 0 || took_new == 0)
      fail("request sweep did not reach both sides of the configuration request");

    // COMMIT while a row group is in flight, HOLD clear
    configure(workload_config(enable_mask(), tree_of(OP_AND, OP_OR, OP_AND, OP_OR, OP_AND)));
    queue_group(stimulus::segment_group(enable_mask(), 2, 6), 0, 0, 100, 30);
    wait_beats(beats_accepted + 5);
    commit();
    skip_hold_low = 1;
    while (loading != null)
      wait_clk(1);
    commit();
    reg_check(ADDR_COMMIT, 0);
    skip_hold_low = 0;
    wait_idle();
    report_group("COMMIT during a row group");
  endtask

  // Run 9: resets in every phase
  task automatic test_resets();
    config_t cfg;
    page_list_t lanes[8];
    page_list_t empty[8];
    int_list_t passing;
    logic [31:0] data;
    bit aborted;

    // Random inputs before the first reset, then both at their minimum length
    random_inputs = 1;
    rst_n = 1;
    reg_rst_n = 1;
    wait_clk(80);
    fork
      begin
        @(negedge clk);
        random_inputs = 0;
        idx_tvalid <= 0;
        skip_tready <= 0;
        rst_n <= 0;
        @(negedge clk);
        cfg_live = '0;
        cfg_committed = '0;
        cfg_known = '0;
        hold_expected = 0;
        hold_uncertain = 1;
        armed = 1;
        repeat (7) @(negedge clk);
        rst_n <= 1;
      end
      begin
        @(negedge clk);
        @(negedge clk);
        reg_reset_pulse(8);
      end
    join
    note("both resets from a random start");

    // An offered beat waits through the reset and configuration for COMMIT
    cfg = stimulus::random_config();
    cfg.enable = enable_mask();
    queue_group(stimulus::random_group(12));
    reg_check(ADDR_ID, ID_VALUE);
    configure(cfg, 1);
    wait_idle();

    // Core reset in the middle of a load
    queue_group(stimulus::segment_group(enable_mask(), 2, 10), 0, 0, 100, 8);
    wait_beats(beats_accepted + 50);
    core_reset_pulse(8);
    reg_check(ADDR_ID, ID_VALUE);
    queue_group(stimulus::random_group(12));
    for (int addr = 0; addr < 8; addr++)
      reg_check_shadow(10'(addr));
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 'h20; offset++)
        reg_check_shadow(lane_addr(lane, offset));
    configure(cfg);
    wait_idle();
    check_counters();
    note("core reset while loading");

    // Core reset in the middle of a prune
    passing.delete();
    for (int i = 0; i < 256; i += 3)
      passing.push_back(i);
    lanes = empty;
    lanes[0] = stimulus::lane_run(0, 256, 20, 0, passing);
    lanes[3] = stimulus::lane_run(3, 256, 20, 0, passing);
    configure(flag_config(8'b1001, tree_of(OP_LEFT, OP_RIGHT, OP_OR, OP_OR, OP_LEFT)));
    queue_group(stimulus::interleave(lanes, 0));
    while (loading == null)
      wait_clk(1);
    while (loading != null)
      wait_clk(1);
    wait_clk(60);
    core_reset_pulse(8);
    configure(flag_config(8'b1001, tree_of(OP_LEFT, OP_RIGHT, OP_OR, OP_OR, OP_LEFT)));
    run_group(stimulus::interleave(lanes, 1));
    note("core reset while pruning");

    // Core reset while a skip list waits on skip_tready
    skip_hold_low = 1;
    queue_group(stimulus::interleave(lanes, 1));
    while (loading == null)
      wait_clk(1);
    while (loading != null)
      wait_clk(1);
    wait_clk(400);
    core_reset_pulse(8);
    skip_hold_low = 0;
    wait_clk(50);
    configure(flag_config(8'b1001, tree_of(OP_LEFT, OP_RIGHT, OP_OR, OP_OR, OP_LEFT)));
    run_group(stimulus::interleave(lanes, 1));
    check_counters();
    note("core reset while draining");

    // Register-port reset alone, then both, while row groups stream
    configure(cfg);
    for (int round = 0; round < 3; round++) begin
      skip_pattern = PATTERN_PERCENT;
      skip_ready_percent = 60;
      for (int group = 0; group < 4; group++)
        queue_group(stimulus::random_group(20), 0, between(0, 20), 20, 5);
      for (int access = 0; access < 4; access++)
        reg_check(ADDR_ID, ID_VALUE);
      fork
        reg_access(0, lane_addr(2, OFFSET_A_LO), 0, data, aborted);
        begin
          wait_reg_clk(between(1, 6));
          if (round < 2)
            reg_reset_pulse(8);
          else
            fork
              core_reset_pulse(8);
              reg_reset_pulse(8);
            join
        end
      join
      reg_check_shadow(lane_addr(3, OFFSET_B_HI));
      if (round == 2) begin
        configure(cfg);
      end
      wait_idle();
      skip_ready_percent = 100;
    end
    note("register-port reset during traffic");

    // Register-port reset started in each reg_clk cycle of an access
    for (int delay = 0; delay < 14; delay++) begin
      logic [9:0] addr = lane_addr(delay % LANES, OFFSET_A_HI + 4 * (delay % TERMS));
      logic [31:0] value = rand32();
      bit write = delay % 2;
      logic [31:0] expected;
      fork
        reg_access(write, addr, value, data, aborted);
        begin
          @(posedge reg_req);
          wait_reg_clk(delay);
          reg_reset_pulse(8);
        end
      join
      reg_check_shadow(lane_addr((delay + 1) % LANES, OFFSET_B_LO));
      reg_read(addr, data);
      void'(shadow_read(addr, expected));
      if (write && data == value)
        shadow_write(addr, value);
      else if (data != expected)
        fail($sformatf("after a reset during a %s of 0x%03h, it reads %h, neither %h nor %h",
                       write ? "write" : "read", addr, data, expected, value));
      hold_uncertain = 1;
    end
    commit();
    reg_check(ADDR_COMMIT, 0);
    note("register-port reset swept across an access");

    // Core reset started in each clk cycle of an access
    for (int delay = 0; delay < 120; delay++) begin
      logic [9:0] addr = lane_addr(delay % LANES, OFFSET_B_LO + 4 * (delay % TERMS));
      logic [31:0] expected;
      logic [31:0] value = rand32();
      bit write = delay % 3 == 0;
      void'(shadow_read(addr, expected));
      fork
        reg_access(write, addr, value, data, aborted);
        begin
          @(posedge reg_req);
          wait_clk(delay);
          if (verbose)
            note($sformatf("core reset %0d cycles into the %s of 0x%03h", delay, write ? "write" : "read", addr));
          core_reset_pulse(8);
        end
      join
      if (aborted)
        fail("register access cut short by a core reset");
      if (write)
        shadow_write(addr, value);
      else if (data != expected)
        fail($sformatf("read of 0x%03h across a core reset %0d cycles in gave %h, expected %h", addr, delay, data,
                       expected));
      wait_clk(4);
    end
    reg_check_shadow(ADDR_COMMIT);
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 'h10; offset < 'h20; offset++)
        reg_check_shadow(lane_addr(lane, offset));
    note("core reset swept across an access");

    // Register-port reset while a configuration write waits for a drain
    configure(cfg);
    skip_hold_low = 1;
    queue_group(stimulus::interleave(lanes, 1));
    while (loading == null)
      wait_clk(1);
    while (loading != null)
      wait_clk(1);
    wait_clk(100);
    fork
      reg_access(1, ADDR_TREE, 32'(~cfg.tree), data, aborted);
      begin
        wait_reg_clk(20);
        reg_reset_pulse(8);
      end
    join
    if (!aborted)
      fail("configuration write completed while a skip list was held");
    // The loader holds for the uncommitted write, but the accepted row group still
    // drains to its end once skip_tready rises, with no register access meanwhile.
    skip_hold_low = 0;
    wait_idle(4000);
    reg_check_shadow(lane_addr(1, OFFSET_A_LO));
    reg_check(ADDR_COMMIT, 1);
    reg_check(ADDR_STATUS, 32'b0_1000, 32'b1_1101);
    commit();
    reg_check(ADDR_COMMIT, 0);
    reg_check(ADDR_STATUS, 32'b0_0000, 32'b1_1101);
    wait_idle();
    reg_check_shadow(ADDR_TREE);
    run_group(stimulus::random_group(10));
    check_counters();
    note("register-port reset with a write waiting");

    // In scan test mode, with shift off, both reset pins act on the first edge.
    // The port monitors check it while a skip beat waits and while reg_ack is high.
    @(negedge clk);
    scan_mode <= 1;
    wait_clk(4);
    configure(flag_config(8'b1001, tree_of(OP_LEFT, OP_RIGHT, OP_OR, OP_OR, OP_LEFT)));
    skip_hold_low = 1;
    queue_group(stimulus::interleave(lanes, 1));
    begin
      int waited = 0;
      while (skip_tvalid !== 1'b1) begin
        wait_clk(1);
        if (++waited > 2000)
          fail("no skip beat waiting before the scan-mode core reset");
      end
    end
    core_reset_pulse(8);
    skip_hold_low = 0;
    wait_clk(8);
    fork
      reg_access(0, ADDR_ID, 0, data, aborted);
      begin
        @(posedge reg_ack);
        reg_reset_pulse(8);
      end
    join
    if (data !== ID_VALUE)
      fail($sformatf("ID read before the scan-mode port reset gave %h", data));
    wait_clk(8);
    @(negedge clk);
    scan_mode <= 0;
    wait_clk(4);
    reg_check(ADDR_COMMIT, 1);
    configure(flag_config(8'b1001, tree_of(OP_LEFT, OP_RIGHT, OP_OR, OP_OR, OP_LEFT)));
    run_group(stimulus::interleave(lanes, 1));
    check_counters();
    note("resets in scan test mode");

    // Core resets against the register port
    test_commit_reset();
    test_config_reset();
    test_read_reset();
  endtask

  // Four pages of ten rows in every lane, at rows 0, 100, 200 and 300
  function automatic page_list_t four_page_group();
    page_list_t lanes[8];
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 4; i++)
        lanes[lane].push_back(stimulus::flag_page(lane, i, 32'(100 * i), 10, 1));
    return stimulus::interleave(lanes, 0);
  endfunction

  // Whether the last row group to end was pruned on exactly this predicate
  function automatic bit last_pruned_on(config_t cfg);
    return last_finished != null && last_finished.choices.size() == 1 && last_finished.choices[0] == cfg
           && last_finished.alive[0];
  endfunction

  // Starts rst_n falling delay clk edges after the reg_clk edge that first
  // samples the next request, and returns when the reset pulse has ended
  task automatic core_reset_into_access(int delay, output realtime fall, output bit acknowledged);
    @(posedge reg_req);
    @(posedge reg_clk);
    repeat (delay) @(posedge clk);
    fall = $realtime;
    acknowledged = reg_ack === 1'b1;
    core_reset_pulse(8);
  endtask

  // A core reset swept over a COMMIT's round trip. The COMMIT is performed
  // once, before the reset (which undoes it) or after the release.
  task automatic test_commit_reset();
    config_t cfg = flag_config(enable_mask(), tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR), '1);
    page_list_t beats = four_page_group();
    int held_back = 0;
    int pruned_at_once = 0;
    bit past_round_trip = 0;

    if (skip_list(cfg, beats).size() != 4)
      fail($sformatf("four-page row group gives%s, not four ranges", span_text(skip_list(cfg, beats))));
    configure(cfg);
    run_group(beats);
    if (!last_pruned_on(cfg))
      fail("row group before the COMMIT sweep not pruned on the predicate written");

    for (int delay = 0; !past_round_trip; delay++) begin
      realtime     acknowledged_at;
      realtime     fall;
      bit          acknowledged;
      longint      accepted;
      longint      checked;
      logic [31:0] hold;

      if (delay > 400)
        fail("COMMIT round trip not passed after 400 cycles of delay");
      reg_write(ADDR_TREE, 32'(cfg.tree));
      fork
        begin
          commit();
          acknowledged_at = $realtime;
        end
        core_reset_into_access(delay, fall, acknowledged);
      join
      past_round_trip = acknowledged_at < fall;

      // Offered at once, then left alone for a while
      accepted = beats_accepted;
      checked = groups_checked;
      queue_group(beats);
      wait_clk(300);
      reg_read(ADDR_COMMIT, hold);
      if (verbose)
        note($sformatf("core reset %0d cycles into a COMMIT: HOLD %0d, %0d beats accepted", delay, hold[0],
                       beats_accepted - accepted));
      hold_expected = hold[0];
      hold_uncertain = 0;
      reset_hold = hold[0];
      if (hold[0]) begin
        if (beats_accepted != accepted)
          fail($sformatf("%0d beats accepted with HOLD set, core reset %0d cycles into a COMMIT",
                         beats_accepted - accepted, delay));
        held_back++;
        commit();
      end else begin
        if (groups_checked != checked + 1)
          fail($sformatf("HOLD clear and the row group not pruned 300 cycles on, core reset %0d cycles into a COMMIT",
                         delay));
        pruned_at_once++;
      end
      wait_idle();
      if (groups_checked != checked + 1 || !last_pruned_on(cfg))
        fail($sformatf("row group after a core reset %0d cycles into a COMMIT not pruned on the predicate written",
                       delay));
    end
    note($sformatf("COMMIT with a core reset swept over its round trip: %0d row groups held for a new COMMIT, %0d at once",
                   held_back, pruned_at_once));
    if (held_back == 0 || pruned_at_once == 0)
      fail("COMMIT sweep did not reach both sides of the COMMIT being performed");
  endtask

  // A core reset between the writes of one predicate
  task automatic test_config_reset();
    for (int round = 0; round < 3; round++) begin
      page_list_t lanes[8];
      page_list_t beats;
      reg_word_list_t writes;
      config_t cfg;
      logic [13:0] trees[3] = '{tree_of(OP_AND, OP_OR, OP_OR, OP_OR, OP_AND),
                                tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR),
                                tree_of(OP_OR, OP_AND, OP_LEFT, OP_OR, OP_RIGHT)};
      logic [7:0]  no_terms[3] = '{8'b0000_0000, 8'b0000_0001, 8'b0010_0100};

      // Another predicate first, so that every register is written anew
      configure(flag_config(8'b0000_0011, tree_of(OP_LEFT, OP_LEFT, OP_LEFT, OP_LEFT, OP_LEFT), 8'b0000_0011));
      cfg = flag_config(enable_mask(), trees[round], no_terms[round]);
      cfg.lane_or = 8'(rand32()) & enable_mask();
      do begin
        for (int lane = 0; lane < LANES; lane++) begin
          lanes[lane].delete();
          for (int i = 0; i < 8; i++)
            lanes[lane].push_back(stimulus::flag_page(lane, i, 32'(100 * i + 7 * lane), 60, chance(50)));
        end
        beats = stimulus::interleave(lanes, 1);
      end while (skip_list(cfg, beats).size() == 0);

      writes = config_writes(cfg, cfg_live, cfg_known, 1);
      foreach (writes[i])
        if (writes[i].addr != ADDR_ENABLE && writes[i].addr != ADDR_TREE)
          reg_write(writes[i].addr, writes[i].data);
      reg_write(ADDR_ENABLE, 32'(cfg.enable));
      core_reset_pulse(8);
      reg_write(ADDR_TREE, 32'(cfg.tree));
      commit();
      run_group(beats);
      if (!last_pruned_on(cfg))
        fail($sformatf("row group %0d after a core reset between ENABLE and TREE not pruned on the predicate written",
                       last_finished.id));
      reg_check_shadow(ADDR_ENABLE);
      reg_check_shadow(lane_addr(LANES - 1, OFFSET_LANE_CTRL));
      reg_check_shadow(lane_addr(0, OFFSET_TERM_CTRL));
    end
    note("core reset between configuration writes");
  endtask

  // Reads of GROUPS and of HOLD with a core reset swept from before the
  // read is performed until reg_ack rises. Each gives the value from before
  // the reset or the one after it.
  task automatic test_read_reset();
    config_t cfg = flag_config(enable_mask(), tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR), '1);
    page_list_t beats = four_page_group();
    configure(cfg);
    for (int pass = 0; pass < 2; pass++) begin
      logic [9:0] addr = pass == 0 ? ADDR_GROUPS : ADDR_COMMIT;
      int took_before = 0;
      int took_after = 0;
      int past_ack = 0;
      for (int delay = 0; past_ack < 2; delay++) begin
        logic [31:0] before_reset;
        logic [31:0] after_reset;
        logic [31:0] data;
        bit          aborted;
        realtime     fall;
        bit          acknowledged;

        if (delay > 400)
          fail("reg_ack not reached after 400 cycles of delay");
        commit();
        if (addr == ADDR_GROUPS) begin
          for (int group = 0; group < 3; group++)
            queue_group(beats);
          wait_idle();
          before_reset = 32'(count_groups);
          after_reset = 0;
        end else begin
          before_reset = 0;
          after_reset = 1;
        end
        fork
          reg_access(0, addr, 0, data, aborted);
          core_reset_into_access(delay, fall, acknowledged);
        join
        if (acknowledged)
          past_ack++;
        if (verbose)
          note($sformatf("core reset %0d cycles into a read of 0x%03h: %h", delay, addr, data));
        if (aborted)
          fail("register access cut short by a core reset");
        if (data === before_reset)
          took_before++;
        else if (data === after_reset)
          took_after++;
        else
          fail($sformatf("read of 0x%03h with a core reset %0d cycles in gave %h, neither %h (before) nor %h (after)",
                         addr, delay, data, before_reset, after_reset));
      end
      note($sformatf("read of 0x%03h with a core reset swept up to reg_ack: %0d values from before the reset, %0d after",
                     addr, took_before, took_after));
      if (took_before == 0 || took_after == 0)
        fail($sformatf("read sweep of 0x%03h did not reach both sides of the read being performed", addr));
    end
  endtask

  // Run 10: waking from idle, index gaps and skip back-pressure
  task automatic test_wake();
    config_t cfg = flag_config(enable_mask(), tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR));
    int gaps[] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 13, 16, 20, 27, 32, 45, 64, 100, 128, 200, 257, 500, 1000, 4000};
    junk_data = 1;
    configure(cfg, 1);

    // Beats offered in the first idle cycle
    for (int group = 0; group < 8; group++)
      queue_group(stimulus::random_group(4), FLAG_WAIT_IDLE);
    wait_idle();

    // Idle gaps of many lengths
    foreach (gaps[i]) begin
      wait_clk(gaps[i]);
      run_group(stimulus::random_group(3));
    end

    // Gaps inside a load
    foreach (gaps[i]) begin
      page_list_t beats = stimulus::random_group(6);
      queue_group(beats);
      for (int j = beat_queue.size() - beats.size() + 1; j < beat_queue.size(); j++)
        beat_queue[j].gap = gaps[(i + j) % gaps.size()] % 300;
      wait_idle();
    end
    report_group("index gaps");

    // Skip back-pressure patterns on lists with many ranges
    for (int pattern = 0; pattern < 6; pattern++) begin
      page_list_t lanes[8];
      int_list_t passing;
      for (int i = 0; i < 120; i++)
        if (chance(50))
          passing.push_back(i);
      lanes[0] = stimulus::lane_run(0, 120, 9, 0, passing);
      lanes[1] = stimulus::lane_run(1, 120, 9, 0, passing);
      case (pattern)
        0: skip_pattern = PATTERN_ALTERNATE;
        1: begin skip_pattern = PATTERN_BURST; burst_period = 7; burst_on = 2; end
        2: begin skip_pattern = PATTERN_BURST; burst_period = 50; burst_on = 45; end
        3: begin skip_pattern = PATTERN_PERCENT; skip_ready_percent = 10; end
        4: begin skip_pattern = PATTERN_PERCENT; skip_ready_percent = 90; end
        default: begin skip_pattern = PATTERN_PERCENT; skip_ready_percent = 100; skip_hold_low = 1; end
      endcase
      queue_group(stimulus::interleave(lanes, 1));
      queue_group(stimulus::random_group(8), FLAG_WAIT_IDLE);
      if (skip_hold_low) begin
        wait_clk(600);
        skip_hold_low = 0;
      end
      wait_idle();
    end

    // A left root whose passed side ends while the dropped side still reads,
    // with the root's queue full of ranges that skip_tready holds back
    for (int ranges = 16; ranges <= 32; ranges += 8) begin
      page_list_t lanes[8];
      for (int i = 0; i < 2 * ranges; i++)
        lanes[0].push_back(stimulus::flag_page(0, i, 32'(10 * i), 10, i % 2 == 0));
      lanes[4] = stimulus::lane_run(4, 256, 10, 0, '{0});
      configure(flag_config(8'b01_0001, tree_of(OP_LEFT, OP_OR, OP_OR, OP_LEFT, OP_LEFT)));
      skip_pattern = PATTERN_PERCENT;
      skip_ready_percent = 10;
      run_group(stimulus::interleave(lanes, 0));
    end
    skip_pattern = PATTERN_PERCENT;
    skip_ready_percent = 100;
    check_counters();
    report_group("skip back-pressure");
  endtask

  // Run 11: every opcode at every node, and a conservative mapping

  // Tree in which node's result reaches the root unchanged, node set to op
  function automatic logic [13:0] tree_through(int node, logic [1:0] op);
    logic [13:0] tree = tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR);
    int below_node = 8 + node;
    tree[2 * node +: 2] = op;
    for (int parent = node + 1; parent < NODES; parent++) begin
      if (tree_child(parent, 0) == below_node) begin
        tree[2 * parent +: 2] = OP_LEFT;
        below_node = 8 + parent;
      end else if (tree_child(parent, 1) == below_node) begin
        tree[2 * parent +: 2] = OP_RIGHT;
        below_node = 8 + parent;
      end
    end
    return tree;
  endfunction

  task automatic conservative_case(string what, page_list_t columns[6], bit real_first);
    page_list_t lanes[8];
    page_list_t beats;
    config_t cfg;
    config_t column_cfg = flag_config(enable_mask(), '0);
    span_list_t column_sets[6];
    span_list_t exact;
    span_list_t listed;
    foreach (columns[c])
      column_sets[c] = lane_set(column_cfg, 0, stimulus::on_lane(columns[c], 0));
    exact = span_and(span_or(span_or(column_sets[0], column_sets[1]), column_sets[2]),
                     span_or(span_or(column_sets[3], column_sets[4]), column_sets[5]));
    if (real_first) begin
      lanes[0] = stimulus::on_lane(columns[0], 0);
      lanes[1] = stimulus::on_lane(columns[1], 1);
      lanes[2] = stimulus::on_lane(columns[2], 2);
      lanes[4] = stimulus::on_lane(columns[3], 4);
    end else begin
      lanes[0] = stimulus::on_lane(columns[3], 0);
      lanes[1] = stimulus::on_lane(columns[4], 1);
      lanes[2] = stimulus::on_lane(columns[5], 2);
      lanes[4] = stimulus::on_lane(columns[0], 4);
    end
    cfg = flag_config(8'b01_0111, tree_of(OP_OR, OP_LEFT, OP_LEFT, OP_OR, OP_AND), 8'b01_0000);
    beats = stimulus::interleave(lanes, 1);
    listed = skip_list(cfg, beats);
    if (rows_missing(exact, listed) != 0)
      fail($sformatf("%s: mapping skips %0d rows that may match", what, rows_missing(exact, listed)));
    if (span_lists_equal(exact, listed))
      note($sformatf("%s: mapping is exact on this data", what));
    configure(cfg);
    run_group(beats);
    report_group(what);
  endtask

  task automatic test_tree();
    page_list_t lanes[8];
    page_list_t beats;
    page_list_t columns[6];
    config_t cfg = flag_config(enable_mask(), tree_of(OP_OR, OP_OR, OP_OR, OP_OR, OP_OR));
    configure(cfg, 1);
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane] = stimulus::column_pages(lane, 32'(between(0, 500)), 20000, between(20, 60), 30);
    beats = stimulus::interleave(lanes, 1);
    for (int node = 0; node < NODES; node++) begin
      span_list_t results[4];
      for (int op = 0; op < 4; op++) begin
        cfg.tree = tree_through(node, 2'(op));
        results[op] = skip_list(cfg, beats);
        for (int other = 0; other < op; other++)
          if (span_lists_equal(results[other], results[op]))
            fail($sformatf("tree stimulus gives node %0d the same list for opcodes %0d and %0d", node, other, op));
        configure(cfg);
        run_group(beats);
      end
    end
    for (int round = 0; round < 6; round++) begin
      cfg.tree = rand32() & tree_mask();
      configure(cfg);
      run_group(beats);
    end
    report_group("every opcode at every node");

    // (a OR b OR c) AND (d OR e OR f), one group on a lane with no terms
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 6; c++)
        columns[c] = stimulus::column_pages(0, 1000, 30000, between(10, 40), 30);
      conservative_case("(a|b|c)&(d|e|f), second group on a lane with no terms", columns, 1);
      conservative_case("(a|b|c)&(d|e|f), first group on a lane with no terms", columns, 0);
    end
  endtask

  // Run 12: cases from the reference model
  localparam int CASE_WORDS = 4096;
  localparam int CASE_BEATS = 16384;

  logic [43:0]  case_config[CASE_WORDS];
  logic [259:0] case_beats[CASE_BEATS];
  logic [63:0]  case_expect[CASE_BEATS];

  task automatic test_cases();
    if (case_count <= 0)
      fail("+count=N gives no cases");
    for (int k = 0; k < case_count; k++) begin
      string stem = $sformatf("%s/case_%02d", cases_dir, k);
      span_list_t list;
      int words = 0;
      int beats = 0;
      int lists = 0;
      if (k > 0) begin
        core_reset_pulse(8);
        wait_clk(8);
      end
      $readmemh({stem, ".cfg.hex"}, case_config);
      $readmemh({stem, ".beats.hex"}, case_beats);
      $readmemh({stem, ".expect.hex"}, case_expect);
      file_lists.delete();
      for (int i = 0; i < CASE_BEATS && case_expect[i] != '1; i++) begin
        if (case_expect[i] == 0) begin
          file_lists.push_back(list);
          list.delete();
          lists++;
        end else begin
          list.push_back('{start: 64'(case_expect[i][31:0]), stop: 64'(case_expect[i][63:32])});
        end
      end
      use_file_lists = 1;
      for (int i = 0; i < CASE_WORDS && case_config[i] != '1; i++) begin
        reg_write(case_config[i][41:32], case_config[i][31:0]);
        words++;
      end
      for (int i = 0; i < CASE_BEATS && case_beats[i] != '1; i++) begin
        beat_item_t item;
        item.data = case_beats[i][255:0];
        item.last = case_beats[i][256];
        item.gap = 0;
        item.flags = 0;
        beat_queue.push_back(item);
        beats++;
      end
      wait_idle();
      if (file_lists.size() != 0)
        fail($sformatf("case %0d: %0d skip lists in the file were never produced", k, file_lists.size()));
      use_file_lists = 0;
      note($sformatf("case %0d: %0d writes, %0d beats, %0d skip lists match", k, words, beats, lists));
    end
  endtask
