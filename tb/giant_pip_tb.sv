`timescale 1ns/1ps

module giant_pip_tb;

  import giant_pip_tb_pkg::*;

  // Ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic [255:0] idx_tdata = '0;
  logic         idx_tvalid = 0;
  logic         idx_tlast = 0;
  wire          idx_tready;
  wire  [63:0]  skip_tdata;
  wire          skip_tvalid;
  wire          skip_tlast;
  logic         skip_tready = 0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  giant_pip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .idx_tdata   (idx_tdata),
    .idx_tvalid  (idx_tvalid),
    .idx_tlast   (idx_tlast),
    .idx_tready  (idx_tready),
    .skip_tdata  (skip_tdata),
    .skip_tvalid (skip_tvalid),
    .skip_tlast  (skip_tlast),
    .skip_tready (skip_tready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  int    seed = 1;
  int    case_count = 0;
  bit    verbose = 0;
  real   clk_period = 0.888;
  real   reg_period = 10.0;
  real   reg_phase = 3.217;
  real   watchdog_ns = 1.0e6;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // reg_clk starts at an odd phase so the crossing is sampled at many offsets
  initial begin
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // Bench state
  localparam int FLAG_TIMED = 1;
  localparam int FLAG_WAIT_IDLE = 2;

  typedef struct {
    logic [255:0] data;
    bit           last;
    int           gap;
    int           flags;
  } beat_item_t;

  localparam int PATTERN_PERCENT = 0;
  localparam int PATTERN_ALTERNATE = 1;
  localparam int PATTERN_BURST = 2;

  longint      edge_count = 0;
  bit          armed = 0;
  bit          random_inputs = 0;
  bit          junk_data = 0;
  bit          quiet_outputs = 0;

  beat_item_t  beat_queue[$];
  beat_item_t  index_current;
  bit          index_presenting = 0;
  bit          index_flush = 0;
  int          gap_left = -1;
  longint      idle_since = -1;
  longint      beats_accepted = 0;

  row_group    loading = null;
  row_group    last_finished = null;
  row_group    draining[$];
  int          next_group_id = 0;
  longint      last_end_edge = 0;
  int          worst_prune = 0;
  int          worst_margin = 1000;
  longint      groups_checked = 0;
  span_list_t  file_lists[$];
  bit          use_file_lists = 0;

  int          skip_pattern = PATTERN_PERCENT;
  int          skip_ready_percent = 100;
  bit          skip_hold_low = 0;
  int          burst_period = 8;
  int          burst_on = 3;
  bit          prev_skip_valid = 0;
  bit          prev_skip_ready = 0;
  logic [63:0] prev_skip_data = '0;
  bit          prev_skip_last = 0;

  config_t     cfg_live = '0;
  config_t     cfg_committed = '0;
  config_known_t cfg_known = '0;
  bit          commit_in_flight = 0;
  bit          commit_crossed = 0;
  bit          config_write_active = 0;
  bit          hold_expected = 1;
  bit          hold_uncertain = 0;
  bit          reset_hold = 0;

  longint      count_groups = 0;
  longint      count_ranges = 0;
  longint      count_dropped = 0;
  bit          counters_known = 1;
  int          pages_held[LANES];
  logic [7:0]  pages_enable = '1;
  bit          pages_known = 1;

  int          core_reset_edges = 0;
  int          core_release_edges = 100;
  int          reg_reset_edges = 0;
  bit          prev_reg_ack = 0;
  bit          reg_port_clean = 0;
  bit          req_at_edge = 0;
  bit          reset_acted = 0;

  // Reporting

  // Breaches of the timing rules are counted and reported when the run
  // ends, so that a run still checks every skip list and prints its figures.
  string       rule_names[$];
  string       rule_first[$];
  int          rule_count[$];

  function automatic void rule_broken(string rule, string detail);
    foreach (rule_names[i]) begin
      if (rule_names[i] == rule) begin
        rule_count[i]++;
        return;
      end
    end
    rule_names.push_back(rule);
    rule_first.push_back(detail);
    rule_count.push_back(1);
    note($sformatf("%s: %s", rule, detail));
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Core reset bookkeeping

  // Edge from which a reset pin must have acted. In scan test the pins reach
  // the flops directly, so a reset acts on the first edge after the pin falls.
  function automatic int reset_edge();
    return scan_mode ? 1 : 3;
  endfunction

  function automatic bit core_reset_window();
    return core_reset_edges > 0 || core_release_edges < 4;
  endfunction

  // The configuration stays as written. A COMMIT still in flight may have
  // been performed before the reset, which undoes it, or may be performed
  // after the release, so HOLD stays unknown until the host reads it.
  function automatic void core_reset_acts();
    loading = null;
    draining.delete();
    cfg_committed = cfg_live;
    if (commit_in_flight) begin
      commit_crossed = 1;
      hold_expected = 0;
      hold_uncertain = 1;
      reset_hold = 0;
    end else begin
      hold_expected = 1;
      hold_uncertain = 0;
      reset_hold = 1;
    end
    count_groups = 0;
    count_ranges = 0;
    count_dropped = 0;
    counters_known = 1;
    foreach (pages_held[lane])
      pages_held[lane] = 0;
    pages_enable = '1;
    pages_known = 1;
  endfunction

  // Scoreboard

  function automatic void begin_group(longint edge_number, int flags);
    loading = new;
    loading.id = next_group_id++;
    loading.timed = (flags & FLAG_TIMED) != 0;
    loading.choices.push_back(cfg_committed);
    if (commit_in_flight && cfg_live != cfg_committed)
      loading.choices.push_back(cfg_live);
    if (hold_expected)
      fail($sformatf("row group %0d started while HOLD is set", loading.id));
    if (!config_complete(cfg_committed, cfg_known))
      fail($sformatf("row group %0d started on a predicate whose registers were not all written", loading.id));
  endfunction

  function automatic void finish_group(longint edge_number);
    row_group group = loading;
    int dropped = 0;
    loading = null;
    group.last_edge = edge_number;
    foreach (group.choices[i])
      group.expected[i] = skip_list(group.choices[i], group.pages);
    group.alive = group.choices.size() == 2 ? 2'b11 : 2'b01;
    if (use_file_lists) begin
      if (file_lists.size() == 0)
        fail($sformatf("row group %0d has no skip list in the case file", group.id));
      group.from_file = 1;
      group.file_list = file_lists.pop_front();
      if (!span_lists_equal(group.file_list, group.expected[0]))
        fail($sformatf("bench model and case file differ on row group %0d: model%s, file%s",
                       group.id, span_text(group.expected[0]), span_text(group.file_list)));
    end
    if (group.timed && group.choices.size() == 1) begin
      group.slots = closing_reads(group.choices[0], group.pages, group.expected[0]);
      group.last_slot = most_pages(group.choices[0], group.pages) - 1;
      if (group.last_slot < 0)
        group.last_slot = 0;
    end else
      group.timed = 0;
    foreach (group.pages[i])
      if (!beat_kept(group.choices[0], group.pages[i]))
        dropped++;
    count_dropped += dropped;
    if (group.choices.size() == 2 && group.choices[0].enable != group.choices[1].enable) begin
      counters_known = 0;
      pages_known = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      page_list_t held = lane_pages(group.choices[0], lane, group.pages);
      pages_held[lane] = held.size();
    end
    pages_enable = group.choices[0].enable;
    if (verbose) begin
      string text = "";
      for (int lane = 0; lane < LANES; lane++) begin
        span_list_t set = lane_set(group.choices[0], lane, group.pages);
        page_list_t held = lane_pages(group.choices[0], lane, group.pages);
        text = {text, $sformatf(" L%0d %0d/%0d", lane, set.size(), held.size())};
      end
      note($sformatf("row group %0d: enable %b tree %b, lane ranges/pages%s, %0d ranges", group.id,
                     group.choices[0].enable, group.choices[0].tree, text, group.expected[0].size()));
    end
    draining.push_back(group);
  endfunction

  function automatic void accept_index(beat_item_t item, longint edge_number);
    page_t page = unpack_page(item.data);
    if (verbose)
      note($sformatf("index beat lane %0d page %0d rows [%0d,+%0d) last %0d at edge %0d", page.lane, page.number,
                     page.first_row, page.row_count, item.last, edge_number));
    if (loading == null)
      begin_group(edge_number, item.flags);
    loading.pages.push_back(page);
    beats_accepted++;
    if (item.last)
      finish_group(edge_number);
  endfunction

  function automatic string group_text(row_group group);
    string text = $sformatf("row group %0d (%0d beats), beat %0d:", group.id, group.pages.size(), group.position);
    if (group.from_file)
      return {text, " expected", span_text(group.file_list)};
    foreach (group.choices[i])
      text = {text, $sformatf(" choice %0d%s", i, span_text(group.expected[i]))};
    return text;
  endfunction

  function automatic void accept_skip(logic [63:0] data, bit last, longint edge_number);
    row_group group;
    span_t seen = '{start: 64'(data[31:0]), stop: 64'(data[63:32])};
    if (draining.size() == 0)
      fail($sformatf("skip beat {%0d,%0d} last %0d with no row group pruning", seen.stop, seen.start, last));
    group = draining[0];
    if (verbose)
      note($sformatf("row group %0d beat %0d {%0d,%0d} last %0d at E0+%0d%s", group.id, group.position, seen.stop,
                     seen.start, last, edge_number - group.last_edge,
                     group.timed && !last && group.position < group.slots.size()
                       ? $sformatf(", closing read E0+%0d", 3 + group.slots[group.position]) : ""));
    if (!last) begin
      if (seen.start >= seen.stop)
        fail($sformatf("range beat with start %0d not below end %0d; %s", seen.start, seen.stop, group_text(group)));
      if (group.from_file) begin
        if (group.position >= group.file_list.size() || group.file_list[group.position] != seen)
          fail($sformatf("range [%0d,%0d) not expected; %s", seen.start, seen.stop, group_text(group)));
      end else begin
        foreach (group.choices[i])
          if (group.position >= group.expected[i].size() || group.expected[i][group.position] != seen)
            group.alive[i] = 0;
        if (group.alive == 0)
          fail($sformatf("range [%0d,%0d) not expected; %s", seen.start, seen.stop, group_text(group)));
      end
      if (group.timed && !group.stalled) begin
        longint deadline = group.last_edge + 3 + group.slots[group.position] + 16;
        if (edge_number > deadline)
          rule_broken("range later than 16 cycles after its closing read",
                      $sformatf("range [%0d,%0d) of row group %0d left at E0+%0d, closing read at E0+%0d", seen.start,
                                seen.stop, group.id, edge_number - group.last_edge, 3 + group.slots[group.position]));
        if (deadline - edge_number < worst_margin)
          worst_margin = int'(deadline - edge_number);
      end
      group.position++;
      group.last_range_edge = edge_number;
      count_ranges++;
    end else begin
      if (data != 0)
        fail($sformatf("end beat carries {%0d,%0d}; %s", seen.stop, seen.start, group_text(group)));
      if (group.from_file) begin
        if (group.position != group.file_list.size())
          fail($sformatf("end beat after %0d ranges; %s", group.position, group_text(group)));
      end else begin
        foreach (group.choices[i])
          if (group.position != group.expected[i].size())
            group.alive[i] = 0;
        if (group.alive == 0)
          fail($sformatf("end beat after %0d ranges; %s", group.position, group_text(group)));
      end
      if (group.timed && !group.stalled) begin
        longint closed = group.last_edge + 3 + group.last_slot;
        if (group.last_range_edge > closed)
          closed = group.last_range_edge;
        if (edge_number > closed + 16)
          rule_broken("end beat later than 16 cycles after the last read and the last range",
                      $sformatf("row group %0d end beat at E0+%0d, last read at E0+%0d, last range at E0+%0d", group.id,
                                edge_number - group.last_edge, 3 + group.last_slot,
                                group.last_range_edge - group.last_edge));
      end
      last_finished = group;
      if (!group.stalled && int'(edge_number - group.last_edge) > worst_prune)
        worst_prune = int'(edge_number - group.last_edge);
      void'(draining.pop_front());
      last_end_edge = edge_number;
      count_groups++;
      groups_checked++;
    end
  endfunction

  // Index driver and skip collector, both on the falling clk edge so that
  // every sample is settled. Values set here are seen at edge_count + 1.

  function automatic bit skip_ready_now();
    if (skip_hold_low)
      return 0;
    case (skip_pattern)
      PATTERN_ALTERNATE: return edge_count[0];
      PATTERN_BURST: return (edge_count % burst_period) < burst_on;
      default: return skip_ready_percent >= 100 ? 1'b1 : chance(skip_ready_percent);
    endcase
  endfunction

  function automatic bit block_idle();
    return loading == null && draining.size() == 0 && edge_count >= last_end_edge;
  endfunction

  function automatic bit wake_rule_applies();
    return armed && block_idle() && !hold_expected && !hold_uncertain && !commit_in_flight
           && !config_write_active && !core_reset_window() && !reset_hold;
  endfunction

  always @(negedge clk) begin : clk_agent
    bit          ready;
    bit          valid;
    logic [63:0] data;
    bit          last;

    edge_count = edge_count + 1;

    // Core reset
    if (core_reset_edges > 0) begin
      core_release_edges = 0;
      if (core_reset_edges == 3 && !reset_acted) begin
        reset_acted = 1;
        core_reset_acts();
      end
      if (armed && core_reset_edges >= reset_edge() && (idx_tready !== 1'b0 || skip_tvalid !== 1'b0))
        fail($sformatf("port active %0d edges into a core reset: idx_tready %b skip_tvalid %b",
                       core_reset_edges, idx_tready, skip_tvalid));
    end else begin
      reset_acted = 0;
      if (core_release_edges < 100)
        core_release_edges = core_release_edges + 1;
    end

    if (random_inputs) begin
      idx_tvalid <= rand32() % 2;
      idx_tdata <= {rand64(), rand64(), rand64(), rand64()};
      idx_tlast <= rand32() % 2;
      skip_tready <= rand32() % 2;
    end else begin
      // Skip collector
      valid = skip_tvalid === 1'b1;
      data = skip_tdata;
      last = skip_tlast === 1'b1;
      if (armed && !core_reset_window()) begin
        if (prev_skip_valid && !prev_skip_ready && (!valid || data !== prev_skip_data || last != prev_skip_last))
          fail($sformatf("skip beat {%0d,%0d} last %0d changed to valid %0d {%0d,%0d} last %0d while waiting",
                         prev_skip_data[63:32], prev_skip_data[31:0], prev_skip_last, valid, data[63:32], data[31:0], last));
        if (valid && draining.size() == 0)
          fail($sformatf("skip_tvalid high with no row group pruning, data {%0d,%0d}", data[63:32], data[31:0]));
        if (quiet_outputs && valid)
          fail("skip_tvalid high in the idle window");
        if (reset_hold && valid)
          fail("skip_tvalid high after a core reset before COMMIT");
      end
      ready = skip_ready_now();
      skip_tready <= ready;
      if (!ready) begin
        foreach (draining[i])
          draining[i].stalled = 1;
        if (loading != null)
          loading.stalled = 1;
      end
      if (armed && !core_reset_window() && valid && ready)
        accept_skip(data, last, edge_count + 1);
      prev_skip_valid = valid;
      prev_skip_ready = ready;
      prev_skip_data = data;
      prev_skip_last = last;

      // Index driver
      if (index_flush) begin
        beat_queue.delete();
        index_presenting = 0;
        index_flush = 0;
        gap_left = -1;
      end
      if (!index_presenting && beat_queue.size() > 0) begin
        if (gap_left < 0)
          gap_left = beat_queue[0].gap;
        if (gap_left > 0)
          gap_left = gap_left - 1;
        else if ((beat_queue[0].flags & FLAG_WAIT_IDLE) == 0 || block_idle()) begin
          index_current = beat_queue.pop_front();
          index_presenting = 1;
          gap_left = -1;
        end
      end
      if (index_presenting) begin
        idx_tvalid <= 1;
        idx_tdata <= index_current.data;
        idx_tlast <= index_current.last;
        if (armed && loading == null && wake_rule_applies()) begin
          if (idle_since < 0)
            idle_since = edge_count;
          if (idx_tready !== 1'b1 && edge_count + 1 == idle_since + 3)
            rule_broken("beat offered to an idle block not accepted by the third edge",
                        $sformatf("beat offered before edge %0d not accepted by edge %0d", idle_since + 1,
                                  idle_since + 3));
        end else begin
          idle_since = -1;
        end
        if (armed && loading != null && !core_reset_window() && idx_tready !== 1'b1)
          rule_broken("idx_tready low in the middle of a row group",
                      $sformatf("row group %0d, %0d beats in, edge %0d", loading.id, loading.pages.size(),
                                edge_count + 1));
        if (idx_tready === 1'b1 && armed && !core_reset_window()) begin
          accept_index(index_current, edge_count + 1);
          index_presenting = 0;
          idle_since = -1;
        end
      end else begin
        idx_tvalid <= 0;
        idle_since = -1;
        if (junk_data) begin
          idx_tdata <= {rand64(), rand64(), rand64(), rand64()};
          idx_tlast <= rand32() % 2;
        end
      end
      if (armed && hold_expected && loading == null && idx_tready === 1'b1)
        fail("idx_tready high between row groups while HOLD is set");
    end
  end

  // Rising edges since each reset pin fell, and the request each reg_clk
  // edge saw. The bench changes these pins only on falling edges.
  always @(posedge clk)
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
    req_at_edge <= reg_req;
  end

  // Register-port monitor
  always @(negedge reg_clk) begin : reg_monitor
    if (armed && reg_reset_edges >= reset_edge() && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
      fail($sformatf("register port active %0d edges into its reset: reg_ack %b reg_rdata %h",
                     reg_reset_edges, reg_ack, reg_rdata));
    if (armed && reg_port_clean && reg_reset_edges == 0 && reg_ack === 1'b1 && !prev_reg_ack && !req_at_edge)
      fail("reg_ack rose with no request");
    if (armed && quiet_outputs && reg_ack !== 1'b0)
      fail("reg_ack high in the idle window");
    if (verbose && (reg_ack === 1'b1) != prev_reg_ack)
      note($sformatf("reg_ack %b, request at the last edge %b, core reset edges %0d", reg_ack, req_at_edge,
                     core_reset_edges));
    prev_reg_ack = reg_ack === 1'b1;
    if (random_inputs) begin
      reg_req <= rand32() % 2;
      reg_we <= rand32() % 2;
      reg_addr <= 10'(rand32());
      reg_wdata <= rand32();
    end
  end

`ifdef GIANT_PIP_RTL_CHECKS
  // Core read data held from the core's acknowledge until reg_rdata takes
  // it. The bench must not reach inside dut, which has other names in a
  // netlist, so only an RTL build that defines GIANT_PIP_RTL_CHECKS
  // compiles this check.
  //
  // The watch ends when reg_ack rises or a register-port reset abandons the
  // access. A second rise of ack_level before that, after a core reset
  // dropped the first, does not restart it.
  bit          rdata_watched = 0;
  realtime     rdata_acknowledged_at = 0;
  realtime     rdata_changed_at = -1;
  realtime     reg_clk_rose_at = 0;
  logic [31:0] rdata_at_acknowledge;
  bit          prev_port_ack = 0;

  always @(posedge dut.u_config.ack_level)
    if (dut.u_config.ack_level === 1'b1 && !rdata_watched) begin
      rdata_watched = 1;
      rdata_acknowledged_at = $realtime;
      rdata_changed_at = -1;
      rdata_at_acknowledge = dut.u_config.rdata_hold;
    end

  always @(dut.u_config.rdata_hold)
    if (rdata_watched && rdata_changed_at < 0 && $realtime > rdata_acknowledged_at)
      rdata_changed_at = $realtime;

  always @(posedge reg_clk)
    reg_clk_rose_at = $realtime;

  always @(negedge reg_clk) begin : rdata_hold_check
    if (reg_reset_edges >= reset_edge())
      rdata_watched = 0;
    if (reg_ack === 1'b1 && !prev_port_ack && rdata_watched) begin
      assert (rdata_changed_at < 0 || rdata_changed_at > reg_clk_rose_at)
        else fail($sformatf("u_config.rdata_hold changed at %0.3f ns, ack_level rose at %0.3f ns, reg_ack at %0.3f ns (%h, %h taken)",
                            rdata_changed_at, rdata_acknowledged_at, reg_clk_rose_at, rdata_at_acknowledge,
                            reg_rdata));
      rdata_watched = 0;
    end
    prev_port_ack = reg_ack === 1'b1;
  end
`endif

  // Register shadow

  function automatic bit lane_window(logic [9:0] addr, output int lane, output int offset);
    lane = (int'(addr) - 'h100) / 'h40;
    offset = (int'(addr) - 'h100) % 'h40;
    return addr >= 10'h100;
  endfunction

  function automatic bit is_config(logic [9:0] addr);
    int lane;
    int offset;
    if (addr == ADDR_ENABLE || addr == ADDR_TREE)
      return 1;
    if (!lane_window(addr, lane, offset) || lane >= LANES)
      return 0;
    return offset == OFFSET_LANE_CTRL || (offset >= OFFSET_TERM_CTRL && offset < OFFSET_TERM_CTRL + TERMS)
           || (offset >= OFFSET_A_LO && offset < OFFSET_A_LO + 4 * TERMS);
  endfunction

  // Writes that change nothing but may still count as configuration writes
  function automatic bit is_inert_write(logic [9:0] addr);
    return addr == ADDR_ID || addr == ADDR_STATUS || (addr > ADDR_RANGES && !is_config(addr));
  endfunction

  function automatic void shadow_write(logic [9:0] addr, logic [31:0] data);
    int lane;
    int offset;
    if (addr == ADDR_ENABLE) begin
      cfg_live.enable = data[7:0] & enable_mask();
      cfg_known.enable = 1;
    end else if (addr == ADDR_TREE) begin
      cfg_live.tree = data[13:0] & tree_mask();
      cfg_known.tree = 1;
    end else if (lane_window(addr, lane, offset) && lane < LANES) begin
      if (offset == OFFSET_LANE_CTRL) begin
        cfg_live.lane_or[lane] = data[0];
        cfg_known.lane_or[lane] = 1;
      end else if (offset >= OFFSET_TERM_CTRL && offset < OFFSET_TERM_CTRL + TERMS) begin
        cfg_live.term_ctrl[lane][offset - OFFSET_TERM_CTRL] = data[7:0];
        cfg_known.term_ctrl[lane][offset - OFFSET_TERM_CTRL] = 1;
      end else if (offset >= OFFSET_A_LO && offset < OFFSET_A_LO + 4 * TERMS) begin
        int term = (offset - OFFSET_A_LO) / 4;
        int word = (offset - OFFSET_A_LO) % 4;
        cfg_known.words[lane][term][word] = 1;
        case (word)
          0: cfg_live.a[lane][term][31:0] = data;
          1: cfg_live.a[lane][term][63:32] = data;
          2: cfg_live.b[lane][term][31:0] = data;
          default: cfg_live.b[lane][term][63:32] = data;
        endcase
      end
    end
  endfunction

  // What a read should return, where the bench knows it
  function automatic bit shadow_read(logic [9:0] addr, output logic [31:0] value);
    int lane;
    int offset;
    value = 0;
    case (addr)
      ADDR_ID: value = ID_VALUE;
      ADDR_COMMIT: begin
        value = 32'(hold_expected);
        return !hold_uncertain && !commit_in_flight && !config_write_active;
      end
      ADDR_ENABLE: begin
        value = 32'(cfg_live.enable);
        return cfg_known.enable;
      end
      ADDR_TREE: begin
        value = 32'(cfg_live.tree);
        return cfg_known.tree;
      end
      ADDR_STATUS: begin
        value = 32'(hold_expected) << STATUS_HOLD;
        return !hold_uncertain && !commit_in_flight && !config_write_active && block_idle()
               && beat_queue.size() == 0 && !index_presenting;
      end
      ADDR_GROUPS: begin
        value = 32'(count_groups);
        return counters_known;
      end
      ADDR_DROPPED: begin
        value = 32'(count_dropped);
        return counters_known;
      end
      ADDR_RANGES: begin
        value = 32'(count_ranges);
        return counters_known;
      end
      default: begin
        if (!lane_window(addr, lane, offset) || lane >= LANES)
          return 1;
        if (offset == OFFSET_LANE_CTRL) begin
          value = 32'(cfg_live.lane_or[lane]);
          return cfg_known.lane_or[lane];
        end else if (offset == OFFSET_PAGES) begin
          value = 32'(pages_held[lane]);
          return pages_known && pages_enable[lane];
        end else if (offset >= OFFSET_TERM_CTRL && offset < OFFSET_TERM_CTRL + TERMS) begin
          value = 32'(cfg_live.term_ctrl[lane][offset - OFFSET_TERM_CTRL]);
          return cfg_known.term_ctrl[lane][offset - OFFSET_TERM_CTRL];
        end else if (offset >= OFFSET_A_LO && offset < OFFSET_A_LO + 4 * TERMS) begin
          int term = (offset - OFFSET_A_LO) / 4;
          int word = (offset - OFFSET_A_LO) % 4;
          case (word)
            0: value = cfg_live.a[lane][term][31:0];
            1: value = cfg_live.a[lane][term][63:32];
            2: value = cfg_live.b[lane][term][31:0];
            default: value = cfg_live.b[lane][term][63:32];
          endcase
          return cfg_known.words[lane][term][word];
        end
      end
    endcase
    return 1;
  endfunction

  // Register port. Every access goes through one server process, which
  // runs the four-phase handshake on the falling reg_clk edge, keeps the
  // shadow and checks read data. An access gives up, with aborted set, if
  // the port is reset meanwhile.
  localparam int ACCESS_RAW = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_READ = 2;
  localparam int ACCESS_CHECK = 3;
  localparam int ACCESS_CHECK_SHADOW = 4;

  typedef struct {
    int          kind;
    bit          write;
    logic [9:0]  addr;
    logic [31:0] data;
    logic [31:0] mask;
  } access_t;

  access_t     access_queue[$];
  longint      accesses_issued = 0;
  longint      accesses_done = 0;
  logic [31:0] access_data = 0;
  bit          access_aborted = 0;
  event        access_queued;
  event        access_finished;

  task automatic run_access(access_t access);
    longint ticket = accesses_issued;
    accesses_issued++;
    access_queue.push_back(access);
    -> access_queued;
    while (accesses_done <= ticket)
      @(access_finished);
  endtask

  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    run_access('{kind: ACCESS_RAW, write: write, addr: addr, data: wdata, mask: '1});
    rdata = access_data;
    aborted = access_aborted;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    run_access('{kind: ACCESS_WRITE, write: 1, addr: addr, data: data, mask: '1});
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    run_access('{kind: ACCESS_READ, write: 0, addr: addr, data: 0, mask: '1});
    data = access_data;
  endtask

  task automatic reg_check(input logic [9:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    run_access('{kind: ACCESS_CHECK, write: 0, addr: addr, data: expected, mask: mask});
  endtask

  // Reads a register and compares it with the shadow where that is known
  task automatic reg_check_shadow(input logic [9:0] addr);
    run_access('{kind: ACCESS_CHECK_SHADOW, write: 0, addr: addr, data: 0, mask: '1});
  endtask

  initial begin : reg_server
    access_t     access;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          aborted;
    bit          config_write;
    bit          commit_write;
    int          waited;
    forever begin
      while (access_queue.size() == 0)
        @(access_queued);
      access = access_queue.pop_front();
      config_write = access.kind == ACCESS_WRITE && is_config(access.addr);
      commit_write = access.kind == ACCESS_WRITE && access.addr == ADDR_COMMIT && access.data[0];
      if (config_write)
        config_write_active = 1;
      if (access.kind == ACCESS_WRITE && is_inert_write(access.addr))
        hold_uncertain = 1;
      if (commit_write) begin
        commit_in_flight = 1;
        hold_expected = 0;
        reset_hold = 0;
      end

      // Request until acknowledged
      aborted = 0;
      rdata = 0;
      waited = 0;
      @(negedge reg_clk);
      reg_we <= access.write;
      reg_addr <= access.addr;
      reg_wdata <= access.data;
      reg_req <= 1;
      if (verbose)
        note($sformatf("request %s 0x%03h before clk edge %0d", access.write ? "write" : "read", access.addr,
                       edge_count + 1));
      do begin
        @(negedge reg_clk);
        waited++;
        if (!reg_rst_n) begin
          reg_req <= 0;
          aborted = 1;
          break;
        end
        if (waited > 20000)
          fail($sformatf("no reg_ack for %s of 0x%03h", access.write ? "write" : "read", access.addr));
      end while (reg_ack !== 1'b1);

      // Return to idle; the host may change the other fields at once
      if (!aborted) begin
        rdata = reg_rdata;
        reg_req <= 0;
        reg_we <= rand32() % 2;
        reg_addr <= 10'(rand32());
        reg_wdata <= rand32();
        waited = 0;
        forever begin
          @(negedge reg_clk);
          waited++;
          if (!reg_rst_n) begin
            aborted = 1;
            break;
          end
          if (reg_ack !== 1'b1)
            break;
          if (!access.write && reg_rdata !== rdata)
            fail($sformatf("reg_rdata of 0x%03h changed from %h to %h while reg_ack was high", access.addr, rdata,
                           reg_rdata));
          if (waited > 50)
            fail($sformatf("reg_ack of 0x%03h stays high after reg_req fell", access.addr));
        end
      end

      if (verbose)
        note($sformatf("%s 0x%03h data %h%s, acknowledged near clk edge %0d", access.write ? "write" : "read",
                       access.addr, access.write ? access.data : rdata, aborted ? " aborted" : "", edge_count));

      // Shadow and read checks
      if (aborted && access.kind != ACCESS_RAW && access.kind != ACCESS_WRITE)
        fail($sformatf("read of 0x%03h cut by a register-port reset", access.addr));
      if (access.kind == ACCESS_WRITE) begin
        if (aborted) begin
          if (config_write)
            hold_uncertain = 1;
        end else begin
          if (config_write) begin
            if (loading != null || draining.size() != 0)
              fail($sformatf("configuration write to 0x%03h acknowledged while row group %0d is in flight",
                             access.addr, loading != null ? loading.id : draining[0].id));
            shadow_write(access.addr, access.data);
            hold_expected = 1;
          end
          if (commit_write) begin
            cfg_committed = cfg_live;
            commit_in_flight = 0;
            hold_uncertain = commit_crossed;
            commit_crossed = 0;
          end
          if (access.addr == ADDR_GROUPS)
            count_groups = 0;
          if (access.addr == ADDR_DROPPED)
            count_dropped = 0;
          if (access.addr == ADDR_RANGES)
            count_ranges = 0;
        end
        config_write_active = 0;
      end
      if (access.kind == ACCESS_CHECK && (rdata & access.mask) !== (access.data & access.mask))
        fail($sformatf("read of 0x%03h gave %h, expected %h (mask %h)", access.addr, rdata, access.data, access.mask));
      if (access.kind == ACCESS_CHECK_SHADOW && shadow_read(access.addr, expected) && rdata !== expected)
        fail($sformatf("read of 0x%03h gave %h, expected %h", access.addr, rdata, expected));
      access_data = rdata;
      access_aborted = aborted;
      accesses_done++;
      -> access_finished;
    end
  end

  task automatic commit();
    reg_write(ADDR_COMMIT, 1);
  endtask

  // Writes a configuration, then commits it
  task automatic configure(config_t cfg, bit every_word = 0);
    reg_word_list_t writes = config_writes(cfg, cfg_live, cfg_known, every_word);
    foreach (writes[i])
      reg_write(writes[i].addr, writes[i].data);
    commit();
  endtask

  task automatic check_counters();
    reg_check_shadow(ADDR_GROUPS);
    reg_check_shadow(ADDR_RANGES);
    reg_check_shadow(ADDR_DROPPED);
  endtask

  task automatic check_pages();
    for (int lane = 0; lane < LANES; lane++)
      reg_check_shadow(lane_addr(lane, OFFSET_PAGES));
  endtask

  // Resets, driven on the falling edge of their own clock

  task automatic core_reset_pulse(int cycles = 8);
    @(negedge clk);
    rst_n <= 0;
    index_flush = 1;
    repeat (cycles) @(negedge clk);
    rst_n <= 1;
  endtask

  task automatic reg_reset_pulse(int cycles = 8);
    @(negedge reg_clk);
    reg_rst_n <= 0;
    reg_req <= 0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n <= 1;
    repeat (3) @(posedge reg_clk);
    reg_port_clean = 1;
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_reg_clk(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // Waits until every queued beat is accepted and every skip list has ended
  task automatic wait_idle(int limit = 200000);
    int waited = 0;
    while (beat_queue.size() != 0 || index_presenting || loading != null || draining.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("stream not idle after %0d cycles: %0d beats queued, %0d row groups pruning",
                       limit, beat_queue.size(), draining.size()));
    end
    @(negedge clk);
  endtask

  task automatic wait_beats(longint count, int limit = 200000);
    int waited = 0;
    while (beats_accepted < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("beat %0d not accepted after %0d cycles", count, limit));
    end
  endtask

  // Row-group stimulus

  function automatic void queue_group(page_list_t beats, int flags = 0, int first_gap = 0,
                                      int gap_percent = 0, int gap_max = 0);
    foreach (beats[i]) begin
      beat_item_t item;
      item.data = pack_page(beats[i]);
      item.last = i == beats.size() - 1;
      item.flags = i == 0 ? flags : flags & ~FLAG_WAIT_IDLE;
      item.gap = i == 0 ? first_gap : (chance(gap_percent) ? between(1, gap_max) : 0);
      beat_queue.push_back(item);
    end
  endfunction

  // Tests
  `include "giant_pip_tests.svh"

  // Start of every run: both resets from time zero, then arm the checks
  task automatic start_bench();
    foreach (pages_held[lane])
      pages_held[lane] = 0;
    rst_n = 0;
    reg_rst_n = 0;
    wait_reg_clk(10);
    rst_n <= 1;
    @(negedge reg_clk);
    reg_rst_n <= 1;
    wait_reg_clk(4);
    cfg_live = '0;
    cfg_committed = '0;
    cfg_known = '0;
    hold_expected = 1;
    reset_hold = 1;
    reg_port_clean = 1;
    armed = 1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", case_count));
    void'($value$plusargs("cases=%s", cases_dir));
    verbose = $test$plusargs("verbose");
    rng_seed(longint'(seed) + 64'h1000 * longint'(test_name.len()));
    if (test_name == "resets" || test_name == "rewrite" || (test_name == "random" && seed == 2))
      reg_period = 9.7;
    note($sformatf("clk %0.3f ns, reg_clk %0.1f ns, seed %0d", clk_period, reg_period, seed));
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: run did not finish");
      end
    join_none
    if (test_name == "resets")
      test_resets();
    else begin
      start_bench();
      case (test_name)
        "workload": test_workload();
        "two_column": test_two_column();
        "idle": test_idle();
        "random": test_random();
        "latency": test_latency();
        "registers": test_registers();
        "rewrite": test_rewrite();
        "wake": test_wake();
        "tree": test_tree();
        "cases": test_cases();
        "commit_reset": test_commit_reset();
        "config_reset": test_config_reset();
        "read_reset": test_read_reset();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
    end
    wait_idle();
    if (groups_checked == 0)
      fail("no row group was checked");
    foreach (rule_names[i])
      note($sformatf("%0d times: %s; first: %s", rule_count[i], rule_names[i], rule_first[i]));
    if (rule_names.size() != 0)
      fail($sformatf("%s (%0d times); first: %s", rule_names[0], rule_count[0], rule_first[0]));
    note($sformatf("%0d row groups checked, %0d index beats", groups_checked, beats_accepted));
    $display("BENCH PASS");
    $finish;
  end

endmodule
