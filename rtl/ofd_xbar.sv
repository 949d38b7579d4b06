// Crossbar between the four lanes and the sixteen update units. The merger
// presents each lane's oldest ungranted message, and one arbiter per bank pair
// grants one head per cycle, round-robin, with every side of the message at the
// same edge. A head that needs a table read is refused only while its bank's
// write-back queue is full and a write-back is due, and one that matches a
// grant of the last two cycles on its bank is forwarded without a read. The
// crossbar also runs the table window and the clearing, and returns each lane's
// results to the merger in grant order.
module ofd_xbar #(
  parameter int AGE_LIMIT = 8
) (
  input  logic                   feed_clk,
  input  logic                   feed_rst,
  input  logic                   scan_en,

  // lane request heads from the merger
  input  logic [3:0]             head_valid,
  input  logic [3:0][13:0]       head_series,
  input  logic [3:0]             head_has_bid,
  input  logic [3:0]             head_has_ask,
  input  logic [3:0]             head_absolute,
  input  logic [3:0][31:0]       head_bid,
  input  logic [3:0][31:0]       head_ask,
  output logic [3:0]             lane_grant,

  // results to the merger, after edge G+2
  output logic [3:0]             ret_valid,
  output logic [3:0][31:0]       ret_bid,
  output logic [3:0][31:0]       ret_ask,
  output logic [3:0]             ret_corrected,
  output logic [3:0]             ret_poisoned,

  // table window
  input  logic                   twin_req,
  input  logic                   twin_write,
  input  logic [3:0]             twin_table,
  input  logic [10:0]            twin_addr,
  input  logic [38:0]            twin_wdata,
  output logic                   twin_ack,
  output logic [38:0]            twin_rdata,

  output logic                   init_done,

  // update units, index 0 to 7 bid bank k, 8 to 15 ask bank k
  output logic                   bank_clear_valid,
  output logic [10:0]            bank_clear_word,
  output logic [15:0]            bank_grant,
  output logic [15:0][10:0]      bank_word,
  output logic [15:0]            bank_match_newer,
  output logic [15:0]            bank_match_older,
  output logic [15:0]            bank_absolute,
  output logic [15:0][31:0]      bank_delta,
  output logic [15:0]            bank_win_read,
  output logic [15:0]            bank_win_write,
  output logic [38:0]            bank_win_wdata,
  output logic [15:0]            bank_win_hold,
  input  logic [15:0][31:0]      bank_result,
  input  logic [15:0]            bank_result_poisoned,
  input  logic [15:0]            bank_result_corrected,
  input  logic [15:0][38:0]      bank_ram_rdata,
  input  logic [15:0]            bank_queue_full
);

  localparam int WINDOW = 4;

  logic [3:0]        empty_grant;

  // bank history, bit b is bank b
  logic [15:0]       granted_1;
  logic [15:0]       granted_2;
  logic [15:0]       granted_3;
  logic [7:0][10:0]  history_word_1;
  logic [7:0][10:0]  history_word_2;

  // arbitration
  logic [3:0][2:0]   lane_pair;
  logic [4:0]        requesting;
  logic [4:0][4:0]   wait_count;
  logic [4:0][2:0]   request_pair;
  logic [4:0]        aged;
  logic [4:0]        wait_restart;
  logic [4:0]        blocked;
  logic [3:0]        bid_newer;
  logic [3:0]        bid_older;
  logic [3:0]        ask_newer;
  logic [3:0]        ask_older;
  logic [3:0]        lane_eligible;
  logic [7:0][4:0]   pair_request;
  logic [7:0][4:0]   pair_grant;
  logic [7:0][4:0]   pair_priority;
  logic [7:0][10:0]  pair_word;

  // table window
  logic              window_served;
  logic              window_requesting;
  logic              window_eligible;
  logic              window_grant;

  // clearing
  logic [10:0]       clear_word;

  // head requests, none while the tables are being cleared
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_pair[lane] = head_series[lane][2:0];
      request_pair[lane] = lane_pair[lane];
      requesting[lane] = head_valid[lane] && init_done && (head_has_bid[lane] || head_has_ask[lane]);
      empty_grant[lane] = head_valid[lane] && init_done && !head_has_bid[lane] && !head_has_ask[lane];
    end
    request_pair[WINDOW] = twin_table[2:0];
    requesting[WINDOW] = window_requesting;
  end

  // forwarding matches and read slots
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [10:0] head_word;
      logic        same_1;
      logic        same_2;
      logic        bid_ok;
      logic        ask_ok;
      head_word = head_series[lane][13:3];
      same_1 = history_word_1[lane_pair[lane]] == head_word;
      same_2 = history_word_2[lane_pair[lane]] == head_word;
      bid_newer[lane] = granted_1[{1'b0, lane_pair[lane]}] && same_1;
      bid_older[lane] = granted_2[{1'b0, lane_pair[lane]}] && same_2;
      ask_newer[lane] = granted_1[{1'b1, lane_pair[lane]}] && same_1;
      ask_older[lane] = granted_2[{1'b1, lane_pair[lane]}] && same_2;
      bid_ok = bid_newer[lane] || bid_older[lane] || !(granted_3[{1'b0, lane_pair[lane]}] && bank_queue_full[{1'b0, lane_pair[lane]}]);
      ask_ok = ask_newer[lane] || ask_older[lane] || !(granted_3[{1'b1, lane_pair[lane]}] && bank_queue_full[{1'b1, lane_pair[lane]}]);
      lane_eligible[lane] = requesting[lane] && !blocked[lane] && (!head_has_bid[lane] || bid_ok) && (!head_has_ask[lane] || ask_ok);
    end
  end

  // Aging: a request that has waited AGE_LIMIT cycles blocks every newer
  // request on its pair. Requests that arrived in the same cycle are ordered
  // by index, the window last.
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      aged[index] = requesting[index] && 32'(wait_count[index]) >= AGE_LIMIT;
    end
    for (int index = 0; index < 5; index++) begin
      blocked[index] = 1'b0;
      for (int other = 0; other < 5; other++) begin
        if (other != index && aged[other] && request_pair[other] == request_pair[index]) begin
          if (wait_count[other] > wait_count[index] || (wait_count[other] == wait_count[index] && other < index)) begin
            blocked[index] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      wait_restart[lane] = lane_grant[lane] || !head_valid[lane];
    end
    wait_restart[WINDOW] = window_grant || !window_requesting;
  end

  for (genvar index = 0; index < 5; index++) begin : g_wait
    always_ff @(posedge feed_clk) begin
      if (feed_rst || wait_restart[index]) begin
        wait_count[index] <= '0;
      end else if (requesting[index] && wait_count[index] != '1) begin
        wait_count[index] <= wait_count[index] + 1'b1;
      end
    end
  end

  // window request
  assign window_requesting = twin_req && !window_served && init_done;
  assign window_eligible = window_requesting && !blocked[WINDOW] && !granted_1[twin_table] && !granted_2[twin_table] && !granted_3[twin_table];

  // pair arbiters, round-robin from the requester after the last grant
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      logic [4:0] above;
      for (int lane = 0; lane < 4; lane++) begin
        pair_request[pair][lane] = lane_eligible[lane] && lane_pair[lane] == 3'(pair);
      end
      pair_request[pair][WINDOW] = window_eligible && twin_table[2:0] == 3'(pair);
      above = pair_request[pair] & pair_priority[pair];
      if (above != '0) begin
        pair_grant[pair] = above & (~above + 1'b1);
      end else begin
        pair_grant[pair] = pair_request[pair] & (~pair_request[pair] + 1'b1);
      end
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    always_ff @(posedge feed_clk) begin
      if (feed_rst) begin
        pair_priority[pair] <= '1;
      end else if (pair_grant[pair] != '0) begin
        pair_priority[pair] <= ~((pair_grant[pair] << 1) - 1'b1);
      end
    end
  end

  always_comb begin
    lane_grant = empty_grant;
    window_grant = 1'b0;
    for (int pair = 0; pair < 8; pair++) begin
      lane_grant = lane_grant | pair_grant[pair][3:0];
      window_grant = window_grant | pair_grant[pair][WINDOW];
    end
  end

  // request path to the update units
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_word[pair] = pair_grant[pair][WINDOW] ? twin_addr : '0;
      bank_grant[pair] = 1'b0;
      bank_grant[8 + pair] = 1'b0;
      bank_match_newer[pair] = 1'b0;
      bank_match_newer[8 + pair] = 1'b0;
      bank_match_older[pair] = 1'b0;
      bank_match_older[8 + pair] = 1'b0;
      bank_absolute[pair] = 1'b0;
      bank_delta[pair] = '0;
      bank_delta[8 + pair] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (pair_grant[pair][lane]) begin
          pair_word[pair] = pair_word[pair] | head_series[lane][13:3];
          bank_grant[pair] = bank_grant[pair] | head_has_bid[lane];
          bank_grant[8 + pair] = bank_grant[8 + pair] | head_has_ask[lane];
          bank_match_newer[pair] = bank_match_newer[pair] | bid_newer[lane];
          bank_match_newer[8 + pair] = bank_match_newer[8 + pair] | ask_newer[lane];
          bank_match_older[pair] = bank_match_older[pair] | bid_older[lane];
          bank_match_older[8 + pair] = bank_match_older[8 + pair] | ask_older[lane];
          bank_absolute[pair] = bank_absolute[pair] | head_absolute[lane];
          bank_delta[pair] = bank_delta[pair] | head_bid[lane];
          bank_delta[8 + pair] = bank_delta[8 + pair] | head_ask[lane];
        end
      end
      bank_absolute[8 + pair] = bank_absolute[pair];
      bank_word[pair] = pair_word[pair];
      bank_word[8 + pair] = pair_word[pair];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_win_read[bank] = window_grant && !twin_write && twin_table == 4'(bank);
      bank_win_write[bank] = window_grant && twin_write && twin_table == 4'(bank);
    end
  end

  assign bank_win_wdata = twin_wdata;

  // A waiting window write keeps its table's queue from draining, so that the
  // table's write data can be chosen before the grant.
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_win_hold[bank] = twin_req && twin_write && !window_served && twin_table == 4'(bank);
    end
  end

  // bank history
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      granted_1 <= '0;
      granted_2 <= '0;
      granted_3 <= '0;
    end else begin
      granted_1 <= bank_grant;
      granted_2 <= granted_1;
      granted_3 <= granted_2;
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_history
    logic        word_1_clk;
    logic        word_2_clk;
    logic [10:0] word_1;
    logic [10:0] word_2;

    ofd_clock_gate u_word_1_gate (
      .clk         (feed_clk),
      .enable      (bank_grant[pair] || bank_grant[8 + pair] || feed_rst),
      .test_enable (scan_en),
      .gated_clk   (word_1_clk)
    );

    always_ff @(posedge word_1_clk) begin
      word_1 <= pair_word[pair];
    end

    assign history_word_1[pair] = word_1;

    ofd_clock_gate u_word_2_gate (
      .clk         (feed_clk),
      .enable      (granted_1[pair] || granted_1[8 + pair] || feed_rst),
      .test_enable (scan_en),
      .gated_clk   (word_2_clk)
    );

    always_ff @(posedge word_2_clk) begin
      word_2 <= word_1;
    end

    assign history_word_2[pair] = word_2;
  end

  // return path, one stage per edge from G to G+2
  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    logic [2:0]      stage_valid;
    logic [2:0][4:0] stage_grant;
    logic [4:0]      returning;
    logic [3:0]      return_bid;
    logic [3:0]      return_ask;

    always_ff @(posedge feed_clk) begin
      if (feed_rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[1:0], lane_grant[lane]};
      end
    end

    // pair and sides of the grant
    always_ff @(posedge feed_clk) begin
      stage_grant <= {stage_grant[1:0], {lane_pair[lane], head_has_bid[lane], head_has_ask[lane]}};
    end

    assign ret_valid[lane] = stage_valid[2];

    // Sides are qualified by the valid bit, so sides that the message does not
    // carry read 0 and raise no flags.
    assign returning = stage_valid[2] ? stage_grant[2] : '0;
    assign return_bid = {1'b0, returning[4:2]};
    assign return_ask = {1'b1, returning[4:2]};
    assign ret_bid[lane] = returning[1] ? bank_result[return_bid] : '0;
    assign ret_ask[lane] = returning[0] ? bank_result[return_ask] : '0;
    assign ret_corrected[lane] = (returning[1] && bank_result_corrected[return_bid])
                              || (returning[0] && bank_result_corrected[return_ask]);
    assign ret_poisoned[lane] = (returning[1] && bank_result_poisoned[return_bid])
                             || (returning[0] && bank_result_poisoned[return_ask]);
  end

  // table window, acknowledged at G+1
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      window_served <= 1'b0;
      twin_ack <= 1'b0;
    end else begin
      if (window_grant) begin
        window_served <= 1'b1;
      end else if (!twin_req) begin
        window_served <= 1'b0;
      end
      twin_ack <= window_grant;
    end
  end

  // The configuration registers the read word at the acknowledge edge, while
  // the table still shows the word of the read at G, so no copy is kept here.
  // The window holds its request until then, so its table index is stable.
  assign twin_rdata = bank_ram_rdata[twin_table];

  // table clearing
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      bank_clear_valid <= 1'b1;
      clear_word <= '0;
      init_done <= 1'b0;
    end else if (bank_clear_valid) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == '1) begin
        bank_clear_valid <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign bank_clear_word = clear_word;

endmodule
