`timescale 1ns/1ps

// Bench types, random source and the row-set model of the skip list
//
// The simulator inlines every function at every call, which multiplies the
// bench's C++ and its build time many times over, so we keep the larger pure
// functions out of line with its no_inline_task pragma.
package giant_pip_tb_pkg;

  localparam int LANES = 6;
  localparam int NODES = LANES - 1;
  localparam int TERMS = 4;

  // Register map
  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_COMMIT  = 10'h001;
  localparam logic [9:0] ADDR_ENABLE  = 10'h002;
  localparam logic [9:0] ADDR_TREE    = 10'h003;
  localparam logic [9:0] ADDR_STATUS  = 10'h004;
  localparam logic [9:0] ADDR_GROUPS  = 10'h005;
  localparam logic [9:0] ADDR_DROPPED = 10'h006;
  localparam logic [9:0] ADDR_RANGES  = 10'h007;

  localparam int OFFSET_LANE_CTRL = 'h00;
  localparam int OFFSET_PAGES     = 'h01;
  localparam int OFFSET_TERM_CTRL = 'h04;
  localparam int OFFSET_A_LO      = 'h10;
  localparam int OFFSET_A_HI      = 'h11;
  localparam int OFFSET_B_LO      = 'h12;
  localparam int OFFSET_B_HI      = 'h13;

  localparam logic [31:0] ID_VALUE = {16'h5049, 8'd1, 8'(LANES)};

  localparam int STATUS_LOADING  = 0;
  localparam int STATUS_PRUNING  = 1;
  localparam int STATUS_DRAINING = 2;
  localparam int STATUS_HOLD     = 3;
  localparam int STATUS_WAITING  = 4;

  localparam logic [1:0] KIND_OFF     = 2'd0;
  localparam logic [1:0] KIND_COMPARE = 2'd1;
  localparam logic [1:0] KIND_NULL    = 2'd2;
  localparam logic [1:0] KIND_NOTNULL = 2'd3;

  localparam logic [2:0] MASK_LESS    = 3'b001;
  localparam logic [2:0] MASK_EQUAL   = 3'b010;
  localparam logic [2:0] MASK_GREATER = 3'b100;
  localparam logic [2:0] MASK_ANY     = 3'b111;

  localparam logic [1:0] OP_AND   = 2'd0;
  localparam logic [1:0] OP_OR    = 2'd1;
  localparam logic [1:0] OP_LEFT  = 2'd2;
  localparam logic [1:0] OP_RIGHT = 2'd3;

  function automatic logic [9:0] lane_addr(int lane, int offset);
    return 10'(32'h100 + 32'h40 * lane + offset);
  endfunction

  function automatic logic [7:0] term_word(logic [1:0] kind, logic [2:0] min_mask, logic [2:0] max_mask);
    return {max_mask, min_mask, kind};
  endfunction

  // Pages and row ranges

  typedef struct packed {
    logic [63:0] min_key;
    logic [63:0] max_key;
    logic [31:0] first_row;
    logic [15:0] row_count;
    logic [15:0] null_count;
    logic [2:0]  lane;
    logic [7:0]  number;
  } page_t;

  typedef struct packed {
    logic [63:0] start;
    logic [63:0] stop;
  } span_t;

  typedef span_t span_list_t[$];
  typedef page_t page_list_t[$];
  typedef int int_list_t[$];

  typedef struct packed {
    logic [9:0]  addr;
    logic [31:0] data;
  } reg_word_t;

  typedef reg_word_t reg_word_list_t[$];

  function automatic logic [255:0] pack_page(page_t page);
    /* verilator no_inline_task */
    logic [255:0] data = '0;
    data[63:0] = page.min_key;
    data[127:64] = page.max_key;
    data[159:128] = page.first_row;
    data[175:160] = page.row_count;
    data[191:176] = page.null_count;
    data[194:192] = page.lane;
    data[207:200] = page.number;
    return data;
  endfunction

  function automatic page_t unpack_page(logic [255:0] data);
    /* verilator no_inline_task */
    page_t page;
    page.min_key = data[63:0];
    page.max_key = data[127:64];
    page.first_row = data[159:128];
    page.row_count = data[175:160];
    page.null_count = data[191:176];
    page.lane = data[194:192];
    page.number = data[207:200];
    return page;
  endfunction

  function automatic logic [63:0] page_end(page_t page);
    return 64'(page.first_row) + 64'(page.row_count);
  endfunction

  // Predicate configuration as the registers hold it

  typedef struct packed {
    logic [7:0]             enable;
    logic [13:0]            tree;
    logic [7:0]             lane_or;
    logic [7:0][3:0][7:0]   term_ctrl;
    logic [7:0][3:0][63:0]  a;
    logic [7:0][3:0][63:0]  b;
  } config_t;

  function automatic logic [7:0] enable_mask();
    return 8'((1 << LANES) - 1);
  endfunction

  function automatic logic [13:0] tree_mask();
    return 14'((1 << (2 * NODES)) - 1);
  endfunction

  // Registers of a config_t that hold a written value. Power-up leaves every
  // one unknown, and a core reset keeps them.
  typedef struct packed {
    logic                  enable;
    logic                  tree;
    logic [7:0]            lane_or;
    logic [7:0][3:0]       term_ctrl;
    logic [7:0][3:0][3:0]  words;
  } config_known_t;

  // Whether the registers that a predicate reads have all been written
  function automatic bit config_complete(config_t cfg, config_known_t known);
    /* verilator no_inline_task */
    if (!known.enable || !known.tree)
      return 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!cfg.enable[lane])
        continue;
      if (!known.lane_or[lane] || known.term_ctrl[lane] != '1)
        return 0;
      for (int term = 0; term < TERMS; term++)
        if (cfg.term_ctrl[lane][term][1:0] == KIND_COMPARE && known.words[lane][term] != '1)
          return 0;
    end
    return 1;
  endfunction

  // Register writes that take the registers from live to cfg: the words
  // that differ or are not known yet, or every word
  function automatic reg_word_list_t config_writes(config_t cfg, config_t live, config_known_t known,
                                                   bit every_word);
    /* verilator no_inline_task */
    reg_word_list_t writes;
    for (int lane = 0; lane < LANES; lane++) begin
      if (every_word || !known.lane_or[lane] || cfg.lane_or[lane] != live.lane_or[lane])
        writes.push_back('{lane_addr(lane, OFFSET_LANE_CTRL), 32'(cfg.lane_or[lane])});
      for (int term = 0; term < TERMS; term++) begin
        logic [3:0][31:0] words = {cfg.b[lane][term], cfg.a[lane][term]};
        logic [3:0][31:0] old_words = {live.b[lane][term], live.a[lane][term]};
        if (every_word || !known.term_ctrl[lane][term] || cfg.term_ctrl[lane][term] != live.term_ctrl[lane][term])
          writes.push_back('{lane_addr(lane, OFFSET_TERM_CTRL + term), 32'(cfg.term_ctrl[lane][term])});
        for (int word = 0; word < 4; word++)
          if (every_word || !known.words[lane][term][word] || words[word] != old_words[word])
            writes.push_back('{lane_addr(lane, OFFSET_A_LO + 4 * term + word), words[word]});
      end
    end
    if (every_word || !known.tree || cfg.tree != live.tree)
      writes.push_back('{ADDR_TREE, 32'(cfg.tree)});
    if (every_word || !known.enable || cfg.enable != live.enable)
      writes.push_back('{ADDR_ENABLE, 32'(cfg.enable)});
    return writes;
  endfunction

  // Random source. The pragma cannot take functions that touch shared state,
  // so the state and the generators that use it live in classes, whose
  // methods Verilator keeps out of line.
  class random_source;
    static longint unsigned state = 64'h9e3779b97f4a7c15;
    static logic [63:0] anchors[$];

    static function void seed(longint unsigned value);
      state = value * 64'h2545f4914f6cdd1d + 64'h9e3779b97f4a7c15;
      if (state == 0)
        state = 1;
    endfunction

    static function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    static function int below(int limit);
      logic [63:0] value = next();
      if (limit <= 1)
        return 0;
      return int'(value[63:32] % 32'(limit));
    endfunction

    // Compare constants and page keys are drawn near a few anchors, so that
    // less, equal and greater all occur in both the high and low words.
    static function void make_anchors();
      logic [63:0] base = next();
      anchors.delete();
      anchors.push_back(64'h0);
      anchors.push_back('1);
      anchors.push_back(base);
      anchors.push_back({base[63:32], base[31:0] + 32'd1});
      anchors.push_back({base[63:32] + 32'd1, base[31:0] - 32'd1});
      anchors.push_back({base[63:32] - 32'd1, 32'hffff_ffff});
      anchors.push_back({32'h0, base[31:0]});
      anchors.push_back({base[31:0], 32'h0});
      for (int i = 0; i < 6; i++)
        anchors.push_back(next());
    endfunction

    static function logic [63:0] near_anchor();
      logic [63:0] value = anchors[below(anchors.size())];
      case (below(5))
        0: return value - 1;
        1: return value + 1;
        default: return value;
      endcase
    endfunction
  endclass

  function automatic void rng_seed(longint unsigned seed);
    random_source::seed(seed);
    random_source::make_anchors();
  endfunction

  function automatic logic [63:0] rand64();
    return random_source::next();
  endfunction

  function automatic logic [31:0] rand32();
    logic [63:0] value = random_source::next();
    return value[63:32];
  endfunction

  function automatic int below(int limit);
    return random_source::below(limit);
  endfunction

  function automatic int between(int low, int high);
    return low + random_source::below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_source::below(100) < percent;
  endfunction

  function automatic logic [63:0] near_anchor();
    return random_source::near_anchor();
  endfunction

  // Row sets

  // Spans are added in order of start; touching or overlapping spans merge
  function automatic void add_span(ref span_list_t set, input logic [63:0] start, input logic [63:0] stop);
    /* verilator no_inline_task */
    span_t last;
    if (start >= stop)
      return;
    if (set.size() > 0 && start <= set[set.size() - 1].stop) begin
      last = set.pop_back();
      if (stop > last.stop)
        last.stop = stop;
      if (start < last.start)
        last.start = start;
      set.push_back(last);
    end else begin
      set.push_back('{start: start, stop: stop});
    end
  endfunction

  function automatic span_list_t span_and(span_list_t left, span_list_t right);
    /* verilator no_inline_task */
    span_list_t result;
    int i = 0;
    int j = 0;
    while (i < left.size() && j < right.size()) begin
      logic [63:0] low = left[i].start > right[j].start ? left[i].start : right[j].start;
      logic [63:0] high = left[i].stop < right[j].stop ? left[i].stop : right[j].stop;
      if (low < high)
        add_span(result, low, high);
      if (left[i].stop < right[j].stop)
        i++;
      else
        j++;
    end
    return result;
  endfunction

  function automatic span_list_t span_or(span_list_t left, span_list_t right);
    /* verilator no_inline_task */
    span_list_t result;
    int i = 0;
    int j = 0;
    while (i < left.size() || j < right.size()) begin
      if (j >= right.size() || (i < left.size() && left[i].start <= right[j].start)) begin
        add_span(result, left[i].start, left[i].stop);
        i++;
      end else begin
        add_span(result, right[j].start, right[j].stop);
        j++;
      end
    end
    return result;
  endfunction

  function automatic bit span_lists_equal(span_list_t left, span_list_t right);
    /* verilator no_inline_task */
    if (left.size() != right.size())
      return 0;
    foreach (left[i])
      if (left[i] != right[i])
        return 0;
    return 1;
  endfunction

  // Rows in the first set that the second does not hold
  function automatic logic [63:0] rows_missing(span_list_t wanted, span_list_t held);
    /* verilator no_inline_task */
    logic [63:0] total = 0;
    span_list_t common = span_and(wanted, held);
    foreach (wanted[i])
      total += wanted[i].stop - wanted[i].start;
    foreach (common[i])
      total -= common[i].stop - common[i].start;
    return total;
  endfunction

  function automatic string span_text(span_list_t set, int limit = 6);
    /* verilator no_inline_task */
    string text = "";
    foreach (set[i]) begin
      if (i == limit) begin
        text = {text, $sformatf(" ...(%0d)", set.size())};
        break;
      end
      text = {text, $sformatf(" [%0d,%0d)", set[i].start, set[i].stop)};
    end
    if (set.size() == 0)
      text = " none";
    return text;
  endfunction

  // Page predicate

  function automatic int relation(logic [63:0] key, logic [63:0] constant);
    if (key < constant)
      return 0;
    if (key == constant)
      return 1;
    return 2;
  endfunction

  function automatic bit term_passes(logic [7:0] ctrl, logic [63:0] a, logic [63:0] b, page_t page);
    /* verilator no_inline_task */
    case (ctrl[1:0])
      KIND_COMPARE: begin
        if (page.null_count == page.row_count)
          return 0;
        return ctrl[2 + relation(page.min_key, a)] && ctrl[5 + relation(page.max_key, b)];
      end
      KIND_NULL:
        return page.null_count != 0;
      KIND_NOTNULL:
        return page.null_count < page.row_count;
      default:
        return 1;
    endcase
  endfunction

  function automatic bit page_passes(config_t cfg, int lane, page_t page);
    /* verilator no_inline_task */
    bit any_term = 0;
    bit all_pass = 1;
    bit some_pass = 0;
    for (int t = 0; t < TERMS; t++) begin
      if (cfg.term_ctrl[lane][t][1:0] != KIND_OFF) begin
        bit passes = term_passes(cfg.term_ctrl[lane][t], cfg.a[lane][t], cfg.b[lane][t], page);
        any_term = 1;
        all_pass &= passes;
        some_pass |= passes;
      end
    end
    if (!any_term)
      return 1;
    return cfg.lane_or[lane] ? some_pass : all_pass;
  endfunction

  function automatic bit beat_kept(config_t cfg, page_t page);
    return int'(page.lane) < LANES && cfg.enable[page.lane];
  endfunction

  // The pages a lane holds, in read order
  function automatic page_list_t lane_pages(config_t cfg, int lane, page_list_t pages);
    /* verilator no_inline_task */
    page_list_t held;
    foreach (pages[i])
      if (int'(pages[i].lane) == lane && beat_kept(cfg, pages[i]))
        held.push_back(pages[i]);
    return held;
  endfunction

  function automatic span_list_t lane_set(config_t cfg, int lane, page_list_t pages);
    /* verilator no_inline_task */
    span_list_t set;
    page_list_t held = lane_pages(cfg, lane, pages);
    foreach (held[i])
      if (held[i].row_count != 0 && page_passes(cfg, lane, held[i]))
        add_span(set, 64'(held[i].first_row), page_end(held[i]));
    return set;
  endfunction

  // Merge tree

  // Inputs 0 to 7 are lanes, 8 + n is node n
  function automatic int tree_child(int node, bit right);
    /* verilator no_inline_task */
    if (node < 2)
      return right ? 2 * node + 1 : 2 * node;
    case (LANES)
      4: return right ? 9 : 8;
      5: if (node == 2) return right ? 9 : 8;
         else return right ? 4 : 10;
      default:
        case (node)
          2: return right ? 5 : 4;
          3: return right ? 9 : 8;
          4: return right ? 10 : 11;
          default: return right ? 6 : 12;
        endcase
    endcase
  endfunction

  function automatic logic [1:0] node_op(config_t cfg, int node);
    return cfg.tree[2 * node +: 2];
  endfunction

  function automatic span_list_t skip_list(config_t cfg, page_list_t pages);
    /* verilator no_inline_task */
    span_list_t sets[16];
    for (int lane = 0; lane < LANES; lane++)
      sets[lane] = lane_set(cfg, lane, pages);
    for (int node = 0; node < NODES; node++) begin
      int left = tree_child(node, 0);
      int right = tree_child(node, 1);
      case (node_op(cfg, node))
        OP_AND: sets[8 + node] = span_and(sets[left], sets[right]);
        OP_OR: sets[8 + node] = span_or(sets[left], sets[right]);
        OP_LEFT: sets[8 + node] = sets[left];
        default: sets[8 + node] = sets[right];
      endcase
    end
    return sets[8 + NODES - 1];
  endfunction

  // Lanes whose set reaches the root through the tree's operators
  function automatic logic [7:0] root_lanes(config_t cfg);
    /* verilator no_inline_task */
    logic [15:0] reach = '0;
    logic [7:0] lanes = '0;
    reach[8 + NODES - 1] = 1;
    for (int node = NODES - 1; node >= 0; node--) begin
      if (reach[8 + node]) begin
        logic [1:0] op = node_op(cfg, node);
        if (op != OP_RIGHT)
          reach[tree_child(node, 0)] = 1;
        if (op != OP_LEFT)
          reach[tree_child(node, 1)] = 1;
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane] = reach[lane];
    return lanes;
  endfunction

  // Read slot (edge after E0 + 3) of the read that closes each range.
  // Where a feeding lane has run out of pages past the range, we take the
  // last read of every enabled lane, since node ends wait for both inputs.
  function automatic int_list_t closing_reads(config_t cfg, page_list_t pages, span_list_t ranges);
    /* verilator no_inline_task */
    int_list_t slots;
    logic [7:0] feeding = root_lanes(cfg);
    page_list_t held[LANES];
    int last_read = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] = lane_pages(cfg, lane, pages);
      if (held[lane].size() > 0 && held[lane].size() - 1 > last_read)
        last_read = held[lane].size() - 1;
    end
    foreach (ranges[r]) begin
      int latest = 0;
      bit run_out = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int found = -1;
        if (!feeding[lane] || held[lane].size() == 0)
          continue;
        foreach (held[lane][i]) begin
          if (held[lane][i].row_count != 0 && page_end(held[lane][i]) > ranges[r].stop) begin
            found = i;
            break;
          end
        end
        if (found < 0)
          run_out = 1;
        else if (found > latest)
          latest = found;
      end
      if (run_out && last_read > latest)
        latest = last_read;
      slots.push_back(latest);
    end
    return slots;
  endfunction

  function automatic int most_pages(config_t cfg, page_list_t pages);
    /* verilator no_inline_task */
    int most = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      page_list_t held = lane_pages(cfg, lane, pages);
      if (held.size() > most)
        most = held.size();
    end
    return most;
  endfunction

  // Stimulus generators, kept in a class for the same reason as the random source
  class stimulus;

    static function page_t make_page(int lane, int number, logic [31:0] first_row, int row_count,
                                     int null_count, logic [63:0] min_key, logic [63:0] max_key);
      page_t page;
      page.lane = 3'(lane);
      page.number = 8'(number);
      page.first_row = first_row;
      page.row_count = 16'(row_count);
      page.null_count = 16'(null_count);
      page.min_key = min_key;
      page.max_key = max_key;
      return page;
    endfunction

    // Merges the lanes' pages into one stream, keeping each lane's order
    static function page_list_t interleave(page_list_t lanes[8], bit shuffle);
      page_list_t beats;
      int next[8];
      int remaining = 0;
      int turn = 0;
      for (int lane = 0; lane < 8; lane++) begin
        next[lane] = 0;
        remaining += lanes[lane].size();
      end
      while (remaining > 0) begin
        int lane = shuffle ? below(8) : turn;
        turn = (turn + 1) % 8;
        if (next[lane] >= lanes[lane].size())
          continue;
        beats.push_back(lanes[lane][next[lane]]);
        next[lane]++;
        remaining--;
      end
      return beats;
    endfunction

    // Every opcode, kind and mask occurs, weighted so that most row groups
    // still list some rows
    static function config_t random_config();
      config_t cfg = '0;
      cfg.enable = chance(80) ? (rand32() | rand32() | rand32()) & enable_mask() : rand32() & enable_mask();
      for (int node = 0; node < NODES; node++) begin
        case (below(12))
          0, 1: cfg.tree[2 * node +: 2] = OP_AND;
          2, 3, 4, 5, 6, 7: cfg.tree[2 * node +: 2] = OP_OR;
          8, 9: cfg.tree[2 * node +: 2] = OP_LEFT;
          default: cfg.tree[2 * node +: 2] = OP_RIGHT;
        endcase
      end
      cfg.lane_or = rand32();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int term = 0; term < TERMS; term++) begin
          logic [1:0] kind;
          logic [2:0] min_mask = chance(60) ? 3'(rand32() | rand32()) : 3'(rand32());
          logic [2:0] max_mask = chance(60) ? 3'(rand32() | rand32()) : 3'(rand32());
          case (below(10))
            0, 1, 2, 3, 4: kind = KIND_OFF;
            5, 6, 7: kind = KIND_COMPARE;
            8: kind = KIND_NULL;
            default: kind = KIND_NOTNULL;
          endcase
          cfg.term_ctrl[lane][term] = term_word(kind, min_mask, max_mask);
          cfg.a[lane][term] = near_anchor();
          cfg.b[lane][term] = near_anchor();
        end
      end
      return cfg;
    endfunction

    // Pages for one lane; with a layout given, the lane shares its boundaries
    static function page_list_t random_pages(int lane, int count, logic [31:0] first_row, page_list_t layout);
      page_list_t pages;
      logic [63:0] row = 64'(first_row);
      if (layout.size() > 0)
        count = layout.size();
      for (int i = 0; i < count; i++) begin
        int row_count;
        int null_count;
        logic [63:0] low;
        logic [63:0] high;
        if (layout.size() > 0) begin
          row = 64'(layout[i].first_row);
          row_count = layout[i].row_count;
        end else begin
          if (chance(25))
            row += chance(70) ? between(1, 40) : between(41, 50000);
          if (row > 64'hffff_ffff)
            row = 64'hffff_ffff;
          case (below(20))
            0: row_count = 0;
            1, 2: row_count = 1;
            3, 4, 5, 6, 7, 8, 9, 10: row_count = between(2, 64);
            11, 12, 13, 14, 15, 16: row_count = between(65, 3000);
            default: row_count = between(3001, 65535);
          endcase
          if (row + 64'(row_count) > 64'hffff_ffff)
            row_count = int'(64'hffff_ffff - row);
        end
        case (below(10))
          0, 1, 2, 3, 4: null_count = 0;
          5, 6: null_count = row_count;
          default: null_count = between(0, row_count);
        endcase
        low = near_anchor();
        high = near_anchor();
        if (low > high) begin
          logic [63:0] swap = low;
          low = high;
          high = swap;
        end
        pages.push_back(make_page(lane, i, row[31:0], row_count, null_count, low, high));
        row += 64'(row_count);
      end
      return pages;
    endfunction

    // A random row group: lanes share boundaries at times, some lanes get no
    // pages, and beats for disabled lanes and lanes 6 and 7 are mixed in.
    static function page_list_t random_group(int most_pages);
      page_list_t lanes[8];
      page_list_t none;
      page_list_t beats;
      logic [31:0] base;
      case (below(8))
        0: base = 32'hffff_ffff - 32'(between(0, 3000000));
        1: base = 0;
        default: base = rand32() >> below(32);
      endcase
      for (int lane = 0; lane < 8; lane++) begin
        int count = chance(15) ? 0 : between(1, most_pages);
        if (lane >= LANES)
          count = chance(30) ? between(1, 4) : 0;
        if (lane > 0 && lane < LANES && chance(35))
          lanes[lane] = random_pages(lane, 0, base, lanes[below(lane)]);
        else
          lanes[lane] = random_pages(lane, count, base + 32'(between(0, 200)), none);
        foreach (lanes[lane][i])
          lanes[lane][i].lane = 3'(lane);
      end
      beats = interleave(lanes, chance(70));

      // Now and then the beat with idx_tlast is one that is dropped, or every beat is
      if (chance(8))
        beats.delete();
      if (beats.size() == 0 || chance(12))
        beats.push_back(make_page(7, 0, base, 10, 0, 0, 0));
      return beats;
    endfunction

    // Pages that pass or fail the flag predicate below by their minimum key
    static function page_t flag_page(int lane, int number, logic [31:0] first_row, int row_count, bit passes);
      return make_page(lane, number, first_row, row_count, 0, passes ? 64'd50 : 64'd200, 64'd300);
    endfunction

    // Cuts a segment of rows into pages of random sizes
    static function int_list_t cut_rows(int rows, int pieces);
      int_list_t cuts;
      int_list_t sizes;
      int previous = 0;
      while (cuts.size() < pieces - 1) begin
        int cut = between(1, rows - 1);
        int place = 0;
        bit taken = 0;
        foreach (cuts[i]) begin
          if (cuts[i] == cut)
            taken = 1;
          if (cuts[i] < cut)
            place = i + 1;
        end
        if (!taken)
          cuts.insert(place, cut);
      end
      cuts.push_back(rows);
      foreach (cuts[i]) begin
        sizes.push_back(cuts[i] - previous);
        previous = cuts[i];
      end
      return sizes;
    endfunction

    // Every lane in lanes_on tiles the same segments with its own page cuts,
    // and every page meets the lane's threshold term of workload_config.
    static function page_list_t segment_group(logic [7:0] lanes_on, int segments, int pages_per_segment);
      page_list_t lanes[8];
      logic [31:0] row = rand32() >> 4;
      for (int segment = 0; segment < segments; segment++) begin
        int rows = between(pages_per_segment * 400, pages_per_segment * 2400);
        for (int lane = 0; lane < LANES; lane++) begin
          int_list_t sizes;
          logic [31:0] first = row;
          if (!lanes_on[lane])
            continue;
          sizes = cut_rows(rows, pages_per_segment);
          foreach (sizes[i]) begin
            logic [63:0] low = 64'(rand32());
            logic [63:0] high = 64'(threshold(lane)) + 64'(rand32());
            int nulls = chance(50) ? 0 : between(0, sizes[i] - 1);
            lanes[lane].push_back(make_page(lane, lanes[lane].size(), first, sizes[i], nulls, low, high));
            first += 32'(sizes[i]);
          end
        end
        row += 32'(rows + between(1, 64));
      end
      return interleave(lanes, 0);
    endfunction

    static function logic [31:0] threshold(int lane);
      return 32'h1000_0000 * (lane + 1);
    endfunction

    static function page_list_t lane_run(int lane, int count, int row_count, logic [31:0] first_row, int_list_t passing);
      page_list_t pages;
      for (int i = 0; i < count; i++) begin
        bit passes = 0;
        foreach (passing[p])
          if (passing[p] == i)
            passes = 1;
        pages.push_back(flag_page(lane, i, first_row + 32'(i * row_count), row_count, passes));
      end
      return pages;
    endfunction

    // One column's pages over rows [first, first + rows), passing at random
    static function page_list_t column_pages(int lane, logic [31:0] first, int rows, int count, int percent);
      page_list_t pages;
      int_list_t sizes = cut_rows(rows, count);
      foreach (sizes[i]) begin
        pages.push_back(flag_page(lane, i, first, sizes[i], chance(percent)));
        first += 32'(sizes[i]);
      end
      return pages;
    endfunction

    static function page_list_t on_lane(page_list_t pages, int lane);
      foreach (pages[i])
        pages[i].lane = 3'(lane);
      return pages;
    endfunction

  endclass

  // A row group as the bench saw it accepted, with what its skip list may be
  class row_group;
    int          id;
    page_list_t  pages;
    config_t     choices[$];
    span_list_t  expected[2];
    bit [1:0]    alive;
    bit          from_file;
    span_list_t  file_list;
    bit          timed;
    int_list_t   slots;
    int          last_slot;
    longint      last_range_edge;
    longint      last_edge;
    int          position;
    bit          stalled;
  endclass

endpackage
