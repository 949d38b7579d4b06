// Unit bench of the crossbar and the sixteen update units
`timescale 1ns/1ps

module tb_queue;

  localparam int WAIT_LIMIT = 17;
  localparam int WORST_WINDOW_WAIT = 17;
  localparam int WORST_LANE_WAIT = 16;
  localparam int WORST_PHASES = 4;
  localparam int WORST_SPACING = 250;
  localparam int WORST_ARRIVAL = 30;
  localparam int WORST_PAIR = 3;
  localparam int INIT_CYCLES = 4000;
  localparam int GUARD_CYCLES = 200000;
  localparam int SHOWN_ERRORS = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // Wiring of mazurka_ofd
  logic [3:0]        head_valid;
  logic [3:0][13:0]  head_series;
  logic [3:0]        head_has_bid;
  logic [3:0]        head_has_ask;
  logic [3:0]        head_absolute;
  logic [3:0][31:0]  head_bid;
  logic [3:0][31:0]  head_ask;
  logic [3:0]        lane_grant;
  logic [3:0]        ret_valid;
  logic [3:0][31:0]  ret_bid;
  logic [3:0][31:0]  ret_ask;
  logic [3:0]        ret_corrected;
  logic [3:0]        ret_poisoned;
  logic              twin_req;
  logic              twin_write;
  logic [3:0]        twin_table;
  logic [10:0]       twin_addr;
  logic [38:0]       twin_wdata;
  logic              twin_ack;
  logic [38:0]       twin_rdata;
  logic              init_done;
  logic              bank_clear_valid;
  logic [10:0]       bank_clear_word;
  logic [15:0]       bank_grant;
  logic [15:0][10:0] bank_word;
  logic [15:0]       bank_match_newer;
  logic [15:0]       bank_match_older;
  logic [15:0]       bank_absolute;
  logic [15:0][31:0] bank_delta;
  logic [15:0]       bank_win_read;
  logic [15:0]       bank_win_write;
  logic [38:0]       bank_win_wdata;
  logic [15:0]       bank_win_hold;
  logic [15:0][31:0] bank_result;
  logic [15:0]       bank_result_poisoned;
  logic [15:0]       bank_result_corrected;
  logic [15:0]       bank_log_valid;
  logic [15:0]       bank_log_uncorrectable;
  logic [15:0][10:0] bank_log_word;
  logic [15:0][38:0] bank_ram_rdata;
  logic [15:0]       bank_queue_full;

  ofd_xbar u_xbar (
    .feed_clk (clk), .feed_rst (rst), .scan_en (1'b0),
    .head_valid, .head_series, .head_has_bid, .head_has_ask, .head_absolute, .head_bid, .head_ask,
    .lane_grant, .ret_valid, .ret_bid, .ret_ask, .ret_corrected, .ret_poisoned,
    .twin_req, .twin_write, .twin_table, .twin_addr, .twin_wdata, .twin_ack, .twin_rdata,
    .init_done, .bank_clear_valid, .bank_clear_word, .bank_grant, .bank_word,
    .bank_match_newer, .bank_match_older, .bank_absolute, .bank_delta,
    .bank_win_read, .bank_win_write, .bank_win_wdata, .bank_win_hold,
    .bank_result, .bank_result_poisoned, .bank_result_corrected, .bank_ram_rdata, .bank_queue_full
  );

  for (genvar b = 0; b < 16; b++) begin : g_bank
    ofd_bank_update u_update (
      .feed_clk (clk), .feed_rst (rst), .scan_en (1'b0),
      .clear_valid (bank_clear_valid), .clear_word (bank_clear_word),
      .grant (bank_grant[b]), .word (bank_word[b]),
      .match_newer (bank_match_newer[b]), .match_older (bank_match_older[b]),
      .absolute (bank_absolute[b]), .delta (bank_delta[b]),
      .win_read (bank_win_read[b]), .win_write (bank_win_write[b]), .win_wdata (bank_win_wdata),
      .win_hold (bank_win_hold[b]),
      .result (bank_result[b]), .result_poisoned (bank_result_poisoned[b]),
      .result_corrected (bank_result_corrected[b]),
      .log_valid (bank_log_valid[b]), .log_uncorrectable (bank_log_uncorrectable[b]),
      .log_word (bank_log_word[b]),
      .queue_full (bank_queue_full[b]), .ram_rdata (bank_ram_rdata[b])
    );
  end

  // Queue state, for window addresses and the coverage counts
  logic [15:0]            bypass_now;
  logic [15:0][3:0]       queue_valid_now;
  logic [15:0][3:0][10:0] queue_word_now;

  for (genvar b = 0; b < 16; b++) begin : g_queue_state
    assign bypass_now[b] = g_bank[b].u_update.bypass;
    assign queue_valid_now[b] = g_bank[b].u_update.queue_valid;
    assign queue_word_now[b] = g_bank[b].u_update.queue_word;
  end

  // Plusargs
  int seed;
  int scenario;
  int length;
  int adaptive;
  int midreset;

  // Hsiao columns, data bit 31 first
  localparam logic [31:0][6:0] COLUMN = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

  function automatic logic [38:0] encode(logic [31:0] data, logic poisoned);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) if (data[i]) check ^= COLUMN[i];
    encode = {check, data};
    if (poisoned) encode[33:32] ^= 2'b11;
  endfunction

  function automatic void decode(logic [38:0] word, output logic [31:0] data,
                                 output logic corrected, output logic uncorrectable);
    logic [6:0]  check;
    logic [6:0]  syndrome;
    logic [31:0] flip;
    logic        check_error;
    check = '0;
    for (int i = 0; i < 32; i++) if (word[i]) check ^= COLUMN[i];
    syndrome = word[38:32] ^ check;
    for (int i = 0; i < 32; i++) flip[i] = syndrome == COLUMN[i];
    check_error = syndrome != 0 && (syndrome & (syndrome - 7'h01)) == 0;
    data = word[31:0] ^ flip;
    corrected = check_error || flip != 0;
    uncorrectable = syndrome != 0 && !corrected;
  endfunction

  // Reference
  typedef struct {
    logic [13:0] series;
    logic        has_bid;
    logic        has_ask;
    logic        absolute;
    logic [31:0] bid;
    logic [31:0] ask;
    int          release_cycle;
  } message_t;

  typedef struct {
    logic [31:0] bid;
    logic [31:0] ask;
    logic        corrected;
    logic        poisoned;
    int          grant_cycle;
  } result_t;

  typedef struct {
    logic        write;
    logic [3:0]  table_index;
    logic [10:0] address;
    logic [38:0] wdata;
    int          issue_cycle;
  } window_t;

  logic [38:0] raw [16][2048];
  int          last_grant_cycle [16][2048];

  message_t    messages [4][$];
  result_t     expected [4][$];
  window_t     window_list [$];

  int          presented [4];
  int          max_wait [4];
  int          grants [4];
  int          cycle = 0;
  int          base = 0;
  logic        based = 1'b0;

  logic        window_busy = 1'b0;
  int          window_issued;
  int          window_max_wait = 0;
  int          window_grants = 0;
  logic [38:0] window_expect;
  logic        window_expect_read;
  int          window_grant_cycle;

  int          worst_lane_wait [WORST_PHASES][3];
  int          worst_window_wait [WORST_PHASES];

  int          errors = 0;
  int          checked = 0;
  int          window_checked = 0;
  int          forwarded_sides = 0;
  int          bypass_reads = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR cycle %0d: %s", cycle - base, message);
    if (errors == SHOWN_ERRORS + 1) $display("ERROR: more errors follow, not shown");
  endfunction

  // One side of an update, applied at its grant
  function automatic void apply_side(int bank, logic [10:0] word, logic absolute, logic [31:0] delta,
                                     ref logic [31:0] result, ref logic corrected, ref logic poisoned);
    logic [31:0] data;
    logic        read_corrected;
    logic        read_uncorrectable;
    logic        forwarded;
    decode(raw[bank][word], data, read_corrected, read_uncorrectable);
    forwarded = last_grant_cycle[bank][word] >= cycle - 2;
    if (forwarded) forwarded_sides++;
    result = (absolute ? 32'h0 : data) + delta;
    poisoned = read_uncorrectable && !absolute;
    corrected = read_corrected && !forwarded;
    raw[bank][word] = encode(result, poisoned);
    last_grant_cycle[bank][word] = cycle;
  endfunction

  // Checks and stimulus at every edge, on the values before it
  always @(posedge clk) begin
    if (!rst) begin
      // results
      for (int lane = 0; lane < 4; lane++) begin
        if (ret_valid[lane]) begin
          result_t result;
          if (expected[lane].size() == 0) begin
            fail($sformatf("lane %0d: result without a grant", lane));
          end else begin
            result = expected[lane].pop_front();
            checked++;
            if (ret_bid[lane] !== result.bid || ret_ask[lane] !== result.ask
                || ret_corrected[lane] !== result.corrected || ret_poisoned[lane] !== result.poisoned) begin
              fail($sformatf("lane %0d (granted %0d): got bid %h ask %h c%b p%b, expected bid %h ask %h c%b p%b",
                             lane, result.grant_cycle - base, ret_bid[lane], ret_ask[lane], ret_corrected[lane],
                             ret_poisoned[lane], result.bid, result.ask, result.corrected, result.poisoned));
            end
          end
        end
      end

      // window acknowledge
      if (twin_ack) begin
        if (window_expect_read) begin
          window_checked++;
          if (twin_rdata !== window_expect) begin
            fail($sformatf("window read of table %0d word %0d (granted %0d) got %h, expected %h",
                           twin_table, twin_addr, window_grant_cycle - base, twin_rdata, window_expect));
          end
        end
        twin_req <= 1'b0;
        window_busy <= 1'b0;
      end

      // window grant
      if (u_xbar.window_grant) begin
        int waited;
        waited = cycle - window_issued;
        window_grant_cycle = cycle;
        if (waited > window_max_wait) window_max_wait = waited;
        if (waited > WAIT_LIMIT) fail($sformatf("window granted after %0d cycles, over %0d", waited, WAIT_LIMIT));
        if (scenario == 3 && window_grants < WORST_PHASES) worst_window_wait[window_grants] = waited;
        window_grants++;
        if (twin_write) begin
          raw[twin_table][twin_addr] = twin_wdata;
          window_expect_read = 1'b0;
        end else begin
          window_expect = raw[twin_table][twin_addr];
          window_expect_read = 1'b1;
        end
      end

      // lane grants, at most one per pair and edge
      for (int lane = 0; lane < 4; lane++) begin
        if (head_valid[lane] && !lane_grant[lane]) presented[lane]++;
        if (lane_grant[lane]) begin
          message_t message;
          result_t  result;
          int       pair;
          int       word;
          message = messages[lane].pop_front();
          pair = message.series[2:0];
          word = message.series[13:3];
          result.bid = 0;
          result.ask = 0;
          result.corrected = 0;
          result.poisoned = 0;
          result.grant_cycle = cycle;
          if (message.has_bid) begin
            logic [31:0] value;
            logic        corrected;
            logic        poisoned;
            apply_side(pair, word, message.absolute, message.bid, value, corrected, poisoned);
            result.bid = value;
            result.corrected |= corrected;
            result.poisoned |= poisoned;
          end
          if (message.has_ask) begin
            logic [31:0] value;
            logic        corrected;
            logic        poisoned;
            apply_side(8 + pair, word, message.absolute, message.ask, value, corrected, poisoned);
            result.ask = value;
            result.corrected |= corrected;
            result.poisoned |= poisoned;
          end
          expected[lane].push_back(result);
          if (presented[lane] > WAIT_LIMIT)
            fail($sformatf("lane %0d granted after %0d cycles, over %0d", lane, presented[lane], WAIT_LIMIT));
          if (scenario == 3 && lane < 3 && grants[lane] < WORST_PHASES) worst_lane_wait[grants[lane]][lane] = presented[lane];
          if (presented[lane] > max_wait[lane]) max_wait[lane] = presented[lane];
          grants[lane]++;
          presented[lane] = 0;
        end
      end

      cycle++;
    end

    if (init_done === 1'b1 && !based) begin
      based = 1'b1;
      base = cycle;
    end

    // next heads
    for (int lane = 0; lane < 4; lane++) begin
      if (messages[lane].size() > 0 && messages[lane][0].release_cycle <= cycle - base && init_done && based) begin
        head_valid[lane] <= 1'b1;
        head_series[lane] <= messages[lane][0].series;
        head_has_bid[lane] <= messages[lane][0].has_bid;
        head_has_ask[lane] <= messages[lane][0].has_ask;
        head_absolute[lane] <= messages[lane][0].absolute;
        head_bid[lane] <= messages[lane][0].bid;
        head_ask[lane] <= messages[lane][0].ask;
      end else begin
        head_valid[lane] <= 1'b0;
      end
    end

    // next window command
    // With +adaptive=1 most accesses are moved to a word that the table's queue holds at issue.
    if (!rst && init_done && !window_busy && !twin_ack && window_list.size() > 0
        && window_list[0].issue_cycle <= cycle - base && based) begin
      window_t access;
      access = window_list.pop_front();
      if (adaptive && $urandom_range(0, 99) < 80) begin
        int slots [$];
        for (int slot = 0; slot < 4; slot++) if (queue_valid_now[access.table_index][slot]) slots.push_back(slot);
        if (slots.size() > 0) access.address = queue_word_now[access.table_index][slots[$urandom_range(0, slots.size() - 1)]];
      end
      twin_req <= 1'b1;
      twin_write <= access.write;
      twin_table <= access.table_index;
      twin_addr <= access.address;
      twin_wdata <= access.wdata;
      window_busy <= 1'b1;
      window_issued = cycle;
    end
  end

  // Coverage counts
  int cover_window_drop = 0;
  int cover_window_bypass = 0;
  int cover_replace = 0;
  int cover_full_replace = 0;
  int cover_direct_drop = 0;
  int cover_drain = 0;
  int cover_full_due = 0;
  int cover_hold = 0;
  logic window_read_pending = 1'b0;

  for (genvar b = 0; b < 16; b++) begin : g_cover
    always @(posedge clk) begin
      if (!rst) begin
        if (g_bank[b].u_update.read_valid && g_bank[b].u_update.read_from_table && g_bank[b].u_update.bypass) bypass_reads++;
        if (g_bank[b].u_update.written_window && g_bank[b].u_update.word_match != 0) cover_window_drop++;
        if (g_bank[b].u_update.queue_insert && g_bank[b].u_update.result_match != 0) cover_replace++;
        if (g_bank[b].u_update.queue_insert && g_bank[b].u_update.queue_full && g_bank[b].u_update.result_match != 0) cover_full_replace++;
        if (g_bank[b].u_update.direct_write && g_bank[b].u_update.result_match != 0) cover_direct_drop++;
        if (g_bank[b].u_update.queue_drain) cover_drain++;
        if (g_bank[b].u_update.queue_full && u_xbar.granted_3[b]) cover_full_due++;
        if (bank_win_hold[b] && g_bank[b].u_update.queue_busy && !g_bank[b].u_update.result_valid
            && !g_bank[b].u_update.table_read) cover_hold++;
      end
    end
  end

  always @(posedge clk) begin
    window_read_pending <= u_xbar.window_grant && !twin_write;
    if (window_read_pending && bypass_now[twin_table]) cover_window_bypass++;
  end

  // Traffic

  function automatic logic [38:0] planted(logic [31:0] data);
    int          kind;
    logic [38:0] word;
    kind = $urandom_range(0, 9);
    word = encode(data, 1'b0);
    if (kind < 5) return word;
    if (kind < 7) begin
      word[$urandom_range(0, 38)] ^= 1'b1;
      return word;
    end
    if (kind < 8) begin
      word[33:32] ^= 2'b11;
      return word;
    end
    begin
      int first;
      int second;
      first = $urandom_range(0, 38);
      second = (first + $urandom_range(1, 38)) % 39;
      word[first] ^= 1'b1;
      word[second] ^= 1'b1;
      return word;
    end
  endfunction

  // Scenario 0: four lanes on two pairs, mostly on a small pool of words, with window accesses
  task automatic random_traffic();
    int pairs [2];
    int pool [2][$];
    int next_word [8];
    pairs[0] = $urandom_range(0, 7);
    pairs[1] = $urandom_range(0, 7);
    for (int pair = 0; pair < 8; pair++) next_word[pair] = 100;
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 6; k++) pool[i].push_back($urandom_range(0, 20));
    end
    for (int lane = 0; lane < 4; lane++) begin
      int       at;
      message_t message;
      at = 0;
      message.series = 0;
      for (int n = 0; n < length; n++) begin
        int choice;
        int which;
        int pair;
        int word;
        choice = $urandom_range(0, 99);
        which = $urandom_range(0, 99) < 80 ? 0 : 1;
        pair = pairs[which];
        if (n > 0 && choice < 15) begin
          word = message.series[13:3];
          pair = message.series[2:0];
        end else if (choice < 55) begin
          word = pool[which][$urandom_range(0, 5)];
        end else begin
          word = next_word[pair] + lane * 400;
          next_word[pair]++;
        end
        message.series = {11'(word), 3'(pair)};
        case ($urandom_range(0, 9))
          0, 1: begin message.has_bid = 1; message.has_ask = 0; end
          2, 3: begin message.has_bid = 0; message.has_ask = 1; end
          default: begin message.has_bid = 1; message.has_ask = 1; end
        endcase
        message.absolute = $urandom_range(0, 9) == 0;
        message.bid = $urandom();
        message.ask = $urandom();
        if ($urandom_range(0, 99) < 8) at += $urandom_range(1, 8);
        message.release_cycle = at;
        messages[lane].push_back(message);
      end
    end
    begin
      int at;
      at = 10;
      while (at < length * 2) begin
        window_t access;
        int      which;
        which = $urandom_range(0, 99) < 80 ? 0 : 1;
        access.write = $urandom_range(0, 1);
        access.table_index = {1'($urandom_range(0, 1)), 3'(pairs[which])};
        access.address = $urandom_range(0, 3) == 0 ? 11'(100 + $urandom_range(0, 30)) : 11'(pool[which][$urandom_range(0, 5)]);
        access.wdata = planted($urandom());
        access.issue_cycle = at;
        window_list.push_back(access);
        at += $urandom_range(2, 25);
      end
    end
  endtask

  // Scenario 1: streams of new words keep one pair's queues full, and the window goes to queued words
  task automatic queued_traffic();
    int pair;
    int lanes;
    pair = $urandom_range(0, 7);
    lanes = $urandom_range(1, 4);
    for (int lane = 0; lane < lanes; lane++) begin
      int at;
      at = 0;
      for (int n = 0; n < length; n++) begin
        message_t message;
        int       word;
        int       choice;
        choice = $urandom_range(0, 99);
        if (n < length - 12 && choice < 85) word = 100 + lane * 500 + n;
        else if (choice < 92) word = 100 + lane * 500 + $urandom_range(0, 5);
        else word = $urandom_range(0, 7);
        message.series = {11'(word), 3'(pair)};
        case ($urandom_range(0, 9))
          0: begin message.has_bid = 1; message.has_ask = 0; end
          1: begin message.has_bid = 0; message.has_ask = 1; end
          default: begin message.has_bid = 1; message.has_ask = 1; end
        endcase
        message.absolute = $urandom_range(0, 19) == 0;
        message.bid = $urandom();
        message.ask = $urandom();
        if ($urandom_range(0, 99) < 3) at += $urandom_range(1, 4);
        message.release_cycle = at;
        messages[lane].push_back(message);
      end
    end
    begin
      int at;
      at = 20;
      while (at < length) begin
        window_t access;
        access.write = $urandom_range(0, 2) == 0;
        access.table_index = {1'($urandom_range(0, 1)), 3'(pair)};
        access.address = $urandom_range(0, 4) == 0 ? 11'($urandom_range(0, 7))
                       : 11'(100 + $urandom_range(0, lanes - 1) * 500 + $urandom_range(0, 5));
        access.wdata = planted($urandom());
        access.issue_cycle = at;
        window_list.push_back(access);
        at += $urandom_range(2, 15);
      end
    end
  endtask

  // Scenario 2: a forwarded run on one lane, reads of new words on the others, and the window
  task automatic aging_traffic();
    int pair;
    int runner;
    pair = $urandom_range(0, 7);
    runner = $urandom_range(0, 3);
    for (int lane = 0; lane < 4; lane++) begin
      int at;
      int run_word;
      at = 0;
      run_word = 50;
      for (int n = 0; n < length; n++) begin
        message_t message;
        int       word;
        if (lane == runner) begin
          if ($urandom_range(0, 99) < 10) run_word = 50 + $urandom_range(0, 3);
          word = $urandom_range(0, 99) < 90 ? run_word : 100 + n;
        end else begin
          word = 100 + lane * 500 + n;
          if ($urandom_range(0, 99) < 20) at += $urandom_range(1, 12);
        end
        message.series = {11'(word), 3'(pair)};
        case ($urandom_range(0, 9))
          0: begin message.has_bid = 1; message.has_ask = 0; end
          1: begin message.has_bid = 0; message.has_ask = 1; end
          default: begin message.has_bid = 1; message.has_ask = 1; end
        endcase
        message.absolute = 0;
        message.bid = $urandom();
        message.ask = $urandom();
        message.release_cycle = at;
        messages[lane].push_back(message);
      end
    end
    begin
      int at;
      at = 20;
      while (at < length) begin
        window_t access;
        access.write = $urandom_range(0, 1);
        access.table_index = {1'($urandom_range(0, 1)), 3'(pair)};
        access.address = 11'($urandom_range(0, 60));
        access.wdata = encode($urandom(), 1'b0);
        access.issue_cycle = at;
        window_list.push_back(access);
        at += $urandom_range(2, 30);
      end
    end
  endtask

  // Scenario 3: the aging worst case, in four phases on one pair
  // Lane 0 arrives one cycle after the others in phases 1 and 3, and phases 2 and 3 use a window write.
  task automatic worst_case(int phase);
    int   start;
    logic lane_0_late;
    logic window_write;
    start = phase * WORST_SPACING;
    lane_0_late = phase[0];
    window_write = phase[1];
    for (int n = 0; n < 9; n++) begin
      message_t message;
      message.series = {11'(200 + n), 3'(WORST_PAIR)};
      message.has_bid = 1;
      message.has_ask = 1;
      message.absolute = 0;
      message.bid = n;
      message.ask = n;
      message.release_cycle = start;
      messages[3].push_back(message);
    end
    for (int n = 0; n < 80; n++) begin
      message_t message;
      message.series = {11'(300), 3'(WORST_PAIR)};
      message.has_bid = 1;
      message.has_ask = 1;
      message.absolute = 0;
      message.bid = 1;
      message.ask = 1;
      message.release_cycle = start;
      messages[3].push_back(message);
    end
    for (int lane = 0; lane < 3; lane++) begin
      message_t message;
      message.series = {11'(400 + lane), 3'(WORST_PAIR)};
      message.has_bid = 1;
      message.has_ask = 1;
      message.absolute = 0;
      message.bid = 5;
      message.ask = 5;
      message.release_cycle = start + WORST_ARRIVAL + (lane == 0 && lane_0_late);
      messages[lane].push_back(message);
    end
    begin
      window_t access;
      access.write = window_write;
      access.table_index = {1'b0, 3'(WORST_PAIR)};
      access.address = 11'(201);
      access.wdata = encode(32'h1234 + phase, 1'b0);
      access.issue_cycle = start + WORST_ARRIVAL;
      window_list.push_back(access);
    end
  endtask

  // A shorter wait fails too, because a window that reaches the arbiter late lets lane 0 through early.
  task automatic check_worst_case();
    for (int phase = 0; phase < WORST_PHASES; phase++) begin
      $display("worst case %0d (window %s, lane 0 %s): lanes 0 to 2 waited %0d %0d %0d cycles, the window %0d",
               phase, phase[1] ? "write" : "read", phase[0] ? "one cycle later" : "with the others",
               worst_lane_wait[phase][0], worst_lane_wait[phase][1], worst_lane_wait[phase][2],
               worst_window_wait[phase]);
      if (!phase[0] && worst_window_wait[phase] != WORST_WINDOW_WAIT)
        fail($sformatf("worst case %0d: the window waited %0d cycles, not %0d",
                       phase, worst_window_wait[phase], WORST_WINDOW_WAIT));
      if (phase[0] && worst_lane_wait[phase][0] != WORST_LANE_WAIT)
        fail($sformatf("worst case %0d: lane 0 waited %0d cycles, not %0d",
                       phase, worst_lane_wait[phase][0], WORST_LANE_WAIT));
    end
  endtask

  // Scenario 4: random bursts of new words and forwarded runs on lane 3 against the other lanes and the window
  task automatic worst_search();
    int pair;
    int at_3;
    int word_3;
    pair = $urandom_range(0, 7);
    at_3 = 0;
    word_3 = 1000;
    while (messages[3].size() < length) begin
      int burst;
      int run;
      int run_word;
      burst = $urandom_range(1, 12);
      run = $urandom_range(0, 40);
      run_word = word_3++;
      for (int n = 0; n < burst; n++) begin
        message_t message;
        message.series = {11'(word_3++), 3'(pair)};
        message.has_bid = $urandom_range(0, 4) != 0;
        message.has_ask = !message.has_bid || $urandom_range(0, 3) != 0;
        message.absolute = 0;
        message.bid = 1;
        message.ask = 1;
        message.release_cycle = at_3;
        messages[3].push_back(message);
      end
      for (int n = 0; n < run; n++) begin
        message_t message;
        message.series = {11'(run_word), 3'(pair)};
        message.has_bid = 1;
        message.has_ask = 1;
        message.absolute = 0;
        message.bid = 1;
        message.ask = 1;
        message.release_cycle = at_3;
        messages[3].push_back(message);
      end
      if ($urandom_range(0, 3) == 0) at_3 += $urandom_range(1, 20);
    end
    for (int lane = 0; lane < 3; lane++) begin
      int at;
      at = $urandom_range(0, 20);
      for (int n = 0; n < length / 4; n++) begin
        message_t message;
        message.series = {11'(100 + lane * 300 + n), 3'(pair)};
        case ($urandom_range(0, 3))
          0: begin message.has_bid = 1; message.has_ask = 0; end
          1: begin message.has_bid = 0; message.has_ask = 1; end
          default: begin message.has_bid = 1; message.has_ask = 1; end
        endcase
        message.absolute = 0;
        message.bid = 2;
        message.ask = 2;
        message.release_cycle = at;
        messages[lane].push_back(message);
        if ($urandom_range(0, 2) == 0) at += $urandom_range(1, 16);
      end
    end
    begin
      int at;
      at = $urandom_range(0, 20);
      while (at < length * 2) begin
        window_t access;
        access.write = $urandom_range(0, 1);
        access.table_index = {1'($urandom_range(0, 1)), 3'(pair)};
        access.address = 11'($urandom_range(1000, 1100));
        access.wdata = encode($urandom(), 1'b0);
        access.issue_cycle = at;
        window_list.push_back(access);
        at += $urandom_range(2, 20);
      end
    end
  endtask

  // Scenario 5: lane 0 alone on pair 0, two-sided, returning to a small pool between new words
  task automatic lone_pool();
    int next_word;
    next_word = 100;
    for (int n = 0; n < length; n++) begin
      message_t message;
      int       choice;
      int       word;
      choice = $urandom_range(0, 99);
      if (n > 0 && choice < 20) word = messages[0][$].series[13:3];
      else if (choice < 55) word = $urandom_range(0, 5);
      else word = next_word++;
      message.series = {11'(word), 3'(0)};
      message.has_bid = 1;
      message.has_ask = 1;
      message.absolute = 0;
      message.bid = 1;
      message.ask = 1;
      message.release_cycle = 0;
      messages[0].push_back(message);
    end
  endtask

  function automatic int traffic_left();
    return messages[0].size() + messages[1].size() + messages[2].size() + messages[3].size()
         + expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()
         + window_list.size() + window_busy;
  endfunction

  task automatic await_init();
    for (int n = 0; n < INIT_CYCLES && init_done !== 1'b1; n++) @(posedge clk);
    if (init_done !== 1'b1) fail($sformatf("init_done not set %0d cycles after reset", INIT_CYCLES));
  endtask

  task automatic drain(string what);
    int guard;
    guard = 0;
    while (traffic_left() != 0 && guard < GUARD_CYCLES) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= GUARD_CYCLES) fail($sformatf("time-out %s, traffic left", what));
  endtask

  function automatic void clear_reference();
    for (int bank = 0; bank < 16; bank++) begin
      for (int word = 0; word < 2048; word++) begin
        raw[bank][word] = '0;
        last_grant_cycle[bank][word] = -100;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    if (!$value$plusargs("length=%d", length)) length = 400;
    if (!$value$plusargs("adaptive=%d", adaptive)) adaptive = 0;
    if (!$value$plusargs("midreset=%d", midreset)) midreset = 0;
    void'($urandom(seed));
    clear_reference();
    for (int lane = 0; lane < 4; lane++) begin
      presented[lane] = 0;
      max_wait[lane] = 0;
      grants[lane] = 0;
    end
    for (int phase = 0; phase < WORST_PHASES; phase++) begin
      worst_window_wait[phase] = -1;
      for (int lane = 0; lane < 3; lane++) worst_lane_wait[phase][lane] = -1;
    end
    head_valid = '0;
    twin_req = 1'b0;
    twin_write = 1'b0;
    twin_table = '0;
    twin_addr = '0;
    twin_wdata = '0;
    window_expect_read = 1'b0;
    case (scenario)
      1: queued_traffic();
      2: aging_traffic();
      3: for (int phase = 0; phase < WORST_PHASES; phase++) worst_case(phase);
      4: worst_search();
      5: lone_pool();
      default: random_traffic();
    endcase
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    await_init();
    drain("in the run");
    repeat (10) @(posedge clk);
    if (scenario == 3) check_worst_case();

    // With +midreset=N a feed reset of N cycles falls while the queues hold words, and traffic
    // starts again on the cleared tables.
    if (midreset) begin
      queued_traffic();
      repeat (200) @(posedge clk);
      $display("feed reset at cycle %0d, queues of pair %0d hold %b %b", cycle - base, u_xbar.request_pair[0],
               queue_valid_now[u_xbar.request_pair[0]], queue_valid_now[8 + u_xbar.request_pair[0]]);
      rst <= 1'b1;
      repeat (midreset) @(posedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        messages[lane].delete();
        expected[lane].delete();
        presented[lane] = 0;
      end
      window_list.delete();
      twin_req <= 1'b0;
      window_busy <= 1'b0;
      clear_reference();
      based = 1'b0;
      rst <= 1'b0;
      @(posedge clk);
      await_init();
      queued_traffic();
      drain("after the feed reset");
      repeat (10) @(posedge clk);
    end

    $display("seed %0d: %0d results and %0d window reads checked, %0d forwarded sides, %0d queue bypass reads, max wait per lane %0d %0d %0d %0d, window %0d, %0d errors",
             seed, checked, window_checked, forwarded_sides, bypass_reads,
             max_wait[0], max_wait[1], max_wait[2], max_wait[3], window_max_wait, errors);
    $display("cover: window drops %0d, window bypass reads %0d, replaced %0d (full %0d), direct drops %0d, drains %0d, full with due %0d, drains held %0d",
             cover_window_drop, cover_window_bypass, cover_replace, cover_full_replace, cover_direct_drop,
             cover_drain, cover_full_due, cover_hold);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in scenario %0d, seed %0d", errors, scenario, seed);
    end
  end

endmodule
