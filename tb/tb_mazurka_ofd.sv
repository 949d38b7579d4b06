// Self-checking top-level testbench of mazurka_ofd; cases come from model/gen_cases.py
`timescale 1ns/1ps

module tb_mazurka_ofd;

  // Command words, as model/gen_cases.py writes them
  localparam int OP_WRITE = 1, OP_READ = 2, OP_SEND = 3, OP_DRAIN = 4, OP_WAIT = 5;
  localparam int OP_READY = 6, OP_RESET = 7, OP_LATENCY = 8, OP_MEASURE = 9;
  localparam int OP_BLOCKED = 10, OP_SWEEP = 11, OP_RANDOM = 12, OP_ORDER = 13;
  localparam int OP_VERSIONS = 14, OP_END = 15, OP_IDLE = 16, OP_OVERTAKEN = 17;
  localparam int OP_AWAIT = 18, OP_RACE = 19, OP_RACE_CHECK = 20;
  localparam int OP_SAME_EDGE = 21, OP_DROP_RACE = 22, OP_DROP_RACE_CHECK = 23;
  localparam int OP_IDENTITY = 24, OP_BURST = 25, OP_BEAT = 26;
  localparam int OP_RATE = 27, OP_LANE_READY = 28;

  // Flags of a burst beat
  localparam int BEAT_IDLE_ON_ERROR = 8'h04, BEAT_ERROR = 8'h08, BEAT_NOCHECK = 8'h10, BEAT_ZERO_WAIT = 8'h20;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;

  localparam int RESET_FEED = 1, RESET_FABRIC = 2;
  localparam int LOSSY = 1, CLEARING = 2, ALIGN = 8;
  localparam int SWEEP_EARLY = 4;

  localparam int MAX_CMDS = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_RECS = 8192;

  localparam logic [11:0] A_FEED_STATUS = 12'h00C, A_SCALE = 12'h040, A_ID = 12'h000;
  localparam logic [11:0] A_TWIN_ADDR = 12'h0C0, A_TWIN_WDATA_LO = 12'h0C4;
  localparam logic [11:0] A_TWIN_WDATA_HI = 12'h0C8, A_TWIN_CMD = 12'h0CC;
  localparam logic [11:0] A_CTRL = 12'h004, A_POISONED = 12'h0BC, A_ERR_POISONED = 12'h0D8;
  localparam logic [11:0] A_DROPPED = 12'h090, A_LAST_DROPPED = 12'h0E0;

  // Expected ID, from the bench's defines in design.json, so that this file stays the same from
  // one release to the next. A build without them stops at the undefined macros.
  localparam logic [31:0] ID_VALUE = {24'h4F4644, 4'(`OFD_BASE_REVISION), 4'(`OFD_METAL_REVISION)};

  localparam real WATCHDOG_NS = 100000.0;

  // Clocks and resets

  real feed_period = 0.943;
  real fabric_period = 2.5;
  logic feed_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic feed_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // DUT ports

  logic [3:0] lane_valid;
  logic [3:0] lane_start;
  logic [3:0] lane_end;
  logic [7:0] lane_byte_valid [4];
  logic [63:0] lane_data [4];
  logic [3:0] lane_ready;
  logic [1:0] rec_valid;
  logic [127:0] rec_data [2];
  logic [1:0] rec_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // A single slave on the bus sees its own HREADYOUT as HREADY
  assign ahb_hready = ahb_hreadyout;

  // OFD_EXTRACTORS sizes the extractors for the rate runs. Without it the DUT keeps its default of 6.
  mazurka_ofd
`ifdef OFD_EXTRACTORS
    #(.EXTRACTORS (`OFD_EXTRACTORS))
`endif
    dut (
    .feed_clk         (feed_clk),
    .fabric_clk       (fabric_clk),
    .feed_rst_n       (feed_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .lane0_valid      (lane_valid[0]),
    .lane0_start      (lane_start[0]),
    .lane0_end        (lane_end[0]),
    .lane0_byte_valid (lane_byte_valid[0]),
    .lane0_data       (lane_data[0]),
    .lane0_ready      (lane_ready[0]),
    .lane1_valid      (lane_valid[1]),
    .lane1_start      (lane_start[1]),
    .lane1_end        (lane_end[1]),
    .lane1_byte_valid (lane_byte_valid[1]),
    .lane1_data       (lane_data[1]),
    .lane1_ready      (lane_ready[1]),
    .lane2_valid      (lane_valid[2]),
    .lane2_start      (lane_start[2]),
    .lane2_end        (lane_end[2]),
    .lane2_byte_valid (lane_byte_valid[2]),
    .lane2_data       (lane_data[2]),
    .lane2_ready      (lane_ready[2]),
    .lane3_valid      (lane_valid[3]),
    .lane3_start      (lane_start[3]),
    .lane3_end        (lane_end[3]),
    .lane3_byte_valid (lane_byte_valid[3]),
    .lane3_data       (lane_data[3]),
    .lane3_ready      (lane_ready[3]),
    .rec0_valid       (rec_valid[0]),
    .rec0_data        (rec_data[0]),
    .rec0_ready       (rec_ready[0]),
    .rec1_valid       (rec_valid[1]),
    .rec1_data        (rec_data[1]),
    .rec1_ready       (rec_ready[1]),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Case files

  logic [95:0] cmd_mem [MAX_CMDS];
  logic [103:0] beat_mem [MAX_BEATS];
  logic [159:0] rec_mem [MAX_RECS];
  int cmd_count;
  int beat_count;
  int rec_count;
  int beat_lane_index [MAX_BEATS];

  // Expected messages: the first record word of each, its alternatives and its update
  int msg_count;
  int msg_first [MAX_RECS];
  int msg_versions [MAX_RECS];
  int msg_info [MAX_RECS];

  // Run state

  string test_name;
  int errors = 0;
  bit finished = 1'b0;
  longint feed_cycle = 0;
  longint fabric_cycle = 0;
  bit order_free = 1'b0;
  bit random_drive = 1'b0;
  bit ahb_aligned = 1'b0;
  bit fabric_in_reset = 1'b0;
  bit feed_acted = 1'b0;
  bit fabric_acted = 1'b0;
  int feed_low_edges = 0;
  int fabric_low_edges = 0;
  longint feed_high_edges = 0;
  bit feed_was_reset = 1'b0;

  int lane_queue [4][$];
  int expect_queue [4][$];
  bit lane_holding [4];
  int lane_gap [4];
  int lane_current [4];
  bit lane_ready_seen [4];
  longint capture_cycle [4][MAX_BEATS];
  int phase_beats [4][$];
  int lane_version [4];
  int lane_taken [4];
  int versions_seen = 0;

  int ready_mode [2];
  int ready_percent [2];
  bit rec_holding [2];
  logic [127:0] rec_held [2];
  longint valid_since [2];

  int latency_bound = 0;
  int latency_lanes = 0;
  bit one_per_cycle = 1'b0;
  longint last_transfer [4];
  int max_latency = 0;
  int held_cycles = 0;
  int lane_max_latency [4] = '{0, 0, 0, 0};
  int phase_records = 0;
  int port_records [2];
  int total_records = 0;
  int measure_first = -1;
  int measure_last = -1;
  longint measure_first_cycle = 0;
  longint measure_last_cycle = 0;
  int late_records [4];
  logic [3:0] rate_lanes = '0;
  int rate_first = 0;
  int rate_last = 0;
  int rate_minimum = 0;
  longint rate_first_cycle = 0;
  longint rate_last_cycle = 0;

  // Trials of the clear race
  localparam int RACE_LENGTH = 8;
  localparam int RACE_TRIALS = 128;
  localparam int RACE_COUNTER = 0, RACE_LOG = 1, RACE_CLEAR = 2;
  bit race_active = 1'b0;
  int race_count = 0;
  int race_kind [RACE_TRIALS];
  longint race_address [RACE_TRIALS][4];
  logic [31:0] race_value [RACE_TRIALS];
  logic [31:0] race_entry [RACE_TRIALS];
  longint race_edge [RACE_TRIALS][RACE_LENGTH];
  int race_series [RACE_TRIALS][RACE_LENGTH];

  // Records and window accesses of an order-free phase
  int of_count = 0;
  logic [127:0] of_record [MAX_RECS];
  int of_message [MAX_RECS];
  longint of_cycle [MAX_RECS];
  int overtaken = 0;
  int win_count = 0;
  bit win_is_read [1024];
  logic [14:0] win_addr [1024];
  logic [38:0] win_value [1024];
  logic [38:0] shadow [int];
  logic [14:0] twin_addr_written = '0;
  logic [31:0] twin_lo_written = '0;
  logic [6:0] twin_hi_written = '0;

  // Hsiao columns
  logic [6:0] hsiao [32];

  // Failures

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %.1f ns (feed cycle %0d): %s", $realtime, feed_cycle, message);
    if (errors >= 10) finish_run();
  endtask

  // $finish ends the run only at the end of the time step, so nothing may print after it.
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in run %s", errors, test_name);
    end
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // Clock generation

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) feed_period = value;
    forever begin
      #(feed_period * 0.5 * 1ns) feed_clk = ~feed_clk;
    end
  end

  initial begin
    #((($urandom % 2500) / 1000.0) * 1ns);
    forever begin
      #(fabric_period * 0.5 * 1ns) fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge feed_clk) begin
    feed_cycle <= feed_cycle + 1;
    if (!feed_rst_n) begin
      feed_low_edges <= feed_low_edges + 1;
      feed_high_edges <= 0;
    end else begin
      feed_low_edges <= 0;
      feed_high_edges <= feed_high_edges + 1;
    end
  end

  // Feed edges seen at each fabric edge, for the clear race
  longint feed_at_fabric [64];
  longint address_fabric = 0;

  always @(posedge fabric_clk) feed_at_fabric[fabric_cycle % 64] = feed_cycle;

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    fabric_low_edges <= fabric_rst_n ? 0 : fabric_low_edges + 1;
  end

  // ECC helpers

  initial begin
    int n;
    n = 0;
    for (int c = 0; c < 128 && n < 32; c++) begin
      if ($countones(c[6:0]) == 3) begin
        hsiao[n] = c[6:0];
        n++;
      end
    end
  end

  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [6:0] check = '0;
    for (int i = 0; i < 32; i++) if (data[i]) check ^= hsiao[i];
    return check;
  endfunction

  function automatic logic [38:0] encode(input logic [31:0] value, input bit poisoned);
    return {check_bits(value) ^ (poisoned ? 7'h03 : 7'h00), value};
  endfunction

  // One side of an update, as the tables apply it
  function automatic void apply_side(input logic [38:0] raw, input logic [31:0] scaled, input bit absolute,
                                     output logic [38:0] new_raw, output logic [31:0] value,
                                     output bit corrected, output bit poisoned);
    logic [31:0] data = raw[31:0];
    logic [6:0] syndrome = raw[38:32] ^ check_bits(raw[31:0]);
    corrected = 1'b0;
    poisoned = 1'b0;
    if (syndrome != 0) begin
      if ($countones(syndrome) == 1) begin
        corrected = 1'b1;
      end else begin
        poisoned = 1'b1;
        for (int i = 0; i < 32; i++) begin
          if (hsiao[i] == syndrome) begin
            data[i] = ~data[i];
            corrected = 1'b1;
            poisoned = 1'b0;
          end
        end
      end
    end
    if (absolute) begin
      value = scaled;
      poisoned = 1'b0;
    end else begin
      value = data + scaled;
    end
    new_raw = encode(value, poisoned);
  endfunction

  // Case loading

  task automatic load_cases();
    string dir = "tests/cases";
    int lane_beats [4] = '{0, 0, 0, 0};
    void'($value$plusargs("cases=%s", dir));
    for (int i = 0; i < MAX_CMDS; i++) cmd_mem[i] = 'x;
    beat_mem[0] = '0;
    rec_mem[0] = '0;
    $readmemh({dir, "/", test_name, "_cmd.hex"}, cmd_mem);
    $readmemh({dir, "/", test_name, "_beat.hex"}, beat_mem);
    $readmemh({dir, "/", test_name, "_rec.hex"}, rec_mem);
    if ($isunknown(cmd_mem[0]) || cmd_mem[0] == 0) begin
      fail($sformatf("no commands for run '%s' in %s", test_name, dir));
      finish_run();
    end
    cmd_count = int'(cmd_mem[0]);
    beat_count = int'(beat_mem[0]);
    rec_count = int'(rec_mem[0]);
    if ($isunknown(cmd_mem[cmd_count]) || int'(cmd_mem[cmd_count][95:88]) != OP_END) begin
      fail("the command file does not end with END");
      finish_run();
    end
    for (int i = 1; i <= beat_count; i++) begin
      int lane = int'(beat_mem[i][79:78]);
      beat_lane_index[i] = lane_beats[lane];
      lane_beats[lane]++;
    end
    msg_count = 0;
    for (int i = 1; i <= rec_count; i++) begin
      if (rec_mem[i][159:156] == 4'd0 && rec_mem[i][153:152] == 2'd0) begin
        msg_first[msg_count] = i;
        msg_versions[msg_count] = 1;
        msg_info[msg_count] = -1;
        msg_count++;
      end else if (rec_mem[i][159:156] == 4'd0) begin
        msg_versions[msg_count - 1]++;
      end else begin
        msg_info[msg_count - 1] = i;
      end
    end
  endtask

  // Lane drivers

  always @(negedge feed_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_holding[lane] && lane_valid[lane] && lane_ready_seen[lane]) begin
        capture_cycle[lane][beat_lane_index[lane_current[lane]]] = feed_cycle;
        lane_holding[lane] = 1'b0;
        void'(lane_queue[lane].pop_front());
      end
      if (random_drive) begin
        lane_valid[lane] <= 1'($urandom);
        lane_start[lane] <= 1'($urandom);
        lane_end[lane] <= 1'($urandom);
        lane_byte_valid[lane] <= 8'($urandom);
        lane_data[lane] <= {$urandom, $urandom};
      end else if (!lane_holding[lane] && lane_queue[lane].size() != 0) begin
        int beat;
        beat = lane_queue[lane][0];
        if (lane_gap[lane] < 0) lane_gap[lane] = int'(beat_mem[beat][95:88]);
        if (lane_gap[lane] > 0) begin
          lane_gap[lane]--;
          lane_valid[lane] <= 1'b0;
        end else begin
          lane_gap[lane] = -1;
          lane_holding[lane] = 1'b1;
          lane_current[lane] = beat;
          lane_valid[lane] <= 1'b1;
          lane_start[lane] <= beat_mem[beat][77];
          lane_end[lane] <= beat_mem[beat][76];
          lane_byte_valid[lane] <= beat_mem[beat][87:80];
          lane_data[lane] <= beat_mem[beat][63:0];
        end
      end else if (!lane_holding[lane]) begin
        lane_valid[lane] <= 1'b0;
        lane_start[lane] <= 1'b0;
        lane_end[lane] <= 1'b0;
      end
      lane_ready_seen[lane] = (lane_ready[lane] === 1'b1);
    end
  end

  task automatic flush_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_holding[lane] = 1'b0;
      lane_gap[lane] = -1;
    end
  endtask

  // Record ports

  function automatic logic [127:0] price_mask(input logic [127:0] expected);
    logic [127:0] mask = '1;
    mask[3:2] = 2'b00;
    if (expected[0]) mask[55:24] = '0;
    if (expected[1]) mask[87:56] = '0;
    return mask;
  endfunction

  function automatic int rate_taken();
    int taken = 0;
    for (int lane = 0; lane < 4; lane++) if (rate_lanes[lane]) taken += lane_taken[lane];
    return taken;
  endfunction

  task automatic take_record(input int port, input logic [127:0] data, input longint since);
    int lane = int'(data[5:4]);
    int message;
    int matched = -1;
    int latency;
    if ($isunknown(data)) begin
      fail($sformatf("record port %0d transferred unknown bits: %h", port, data));
      return;
    end
    if (lane / 2 != port) begin
      fail($sformatf("record of lane %0d on port %0d", lane, port));
      return;
    end
    if (expect_queue[lane].size() == 0) begin
      fail($sformatf("unexpected record on port %0d: %h", port, data));
      return;
    end
    message = expect_queue[lane].pop_front();
    for (int v = lane_version[lane]; v < msg_versions[message]; v++) begin
      logic [127:0] expected = rec_mem[msg_first[message] + v][127:0];
      logic [127:0] mask = order_free ? price_mask(expected) : '1;
      if (matched < 0 && (data & mask) == (expected & mask)) matched = v;
    end
    if (matched < 0) begin
      fail($sformatf("lane %0d record %h, expected %h (beat %0d)", lane, data,
                     rec_mem[msg_first[message]][127:0], rec_mem[msg_first[message]][143:128]));
    end else begin
      lane_version[lane] = matched;
      versions_seen |= 1 << matched;
    end
    if (order_free) begin
      of_record[of_count] = data;
      of_message[of_count] = message;
      of_cycle[of_count] = feed_cycle;
      of_count++;
    end
    latency = int'(since - capture_cycle[lane][int'(rec_mem[msg_first[message]][143:128])]);
    if (latency > max_latency) max_latency = latency;
    if (latency > lane_max_latency[lane]) lane_max_latency[lane] = latency;
    if (latency_bound > 0 && latency_lanes[lane] && latency > latency_bound)
      fail($sformatf("lane %0d record %h left %0d cycles after its beat (bound %0d)",
                     lane, data, latency, latency_bound));
    // Only the first late record of a phase fails, so that the run goes on to its rate figures.
    if (one_per_cycle && latency_lanes[lane] && last_transfer[lane] >= 0 && feed_cycle + 1 - last_transfer[lane] != 1) begin
      if (late_records[lane] == 0)
        fail($sformatf("lane %0d records %0d cycles apart in a one-per-cycle run", lane,
                       feed_cycle + 1 - last_transfer[lane]));
      late_records[lane]++;
    end
    last_transfer[lane] = feed_cycle + 1;
    if (race_active && lane == 0 && lane_taken[0] < RACE_LENGTH) begin
      race_edge[race_count][lane_taken[0]] = feed_cycle + 1;
      race_series[race_count][lane_taken[0]] = int'(data[23:10]);
    end
    lane_taken[lane]++;
    if (rate_lanes[lane]) begin
      if (rate_taken() == rate_first) rate_first_cycle = feed_cycle + 1;
      if (rate_taken() == rate_last) rate_last_cycle = feed_cycle + 1;
    end
    phase_records++;
    total_records++;
    port_records[port]++;
    if (phase_records == measure_first) measure_first_cycle = feed_cycle + 1;
    if (phase_records == measure_last) measure_last_cycle = feed_cycle + 1;
  endtask

  always @(negedge feed_clk) begin
    for (int port = 0; port < 2; port++) begin
      bit valid;
      bit ready;
      valid = (rec_valid[port] === 1'b1);
      if (random_drive || ready_mode[port] == 2) ready = ($urandom % 100) < ready_percent[port];
      else ready = (ready_mode[port] == 0);
      if (random_drive) ready = 1'($urandom);
      rec_ready[port] <= ready;
      if (feed_acted && feed_rst_n && feed_high_edges > 4 && rec_holding[port]) begin
        if (!valid) fail($sformatf("record port %0d dropped valid before ready", port));
        else if (rec_data[port] !== rec_held[port])
          fail($sformatf("record port %0d data changed while not ready", port));
      end
      if (valid && !rec_holding[port]) valid_since[port] = feed_cycle;
      if (feed_acted && !random_drive && valid && ready) take_record(port, rec_data[port], valid_since[port]);
      rec_holding[port] = valid && !ready;
      if (rec_holding[port]) held_cycles++;
      rec_held[port] = rec_data[port];
    end
  end

  // Reset and unknown-value checks

  always @(negedge feed_clk) begin
    if (!feed_rst_n && feed_low_edges >= 4) begin
      feed_acted = 1'b1;
      feed_was_reset = 1'b1;
    end
    if (feed_was_reset && ((!feed_rst_n && feed_low_edges >= 4) || (feed_rst_n && feed_high_edges < 2048))) begin
      if (lane_ready !== 4'b0000) fail($sformatf("lane ready %b in feed reset or table clearing", lane_ready));
      if (rec_valid !== 2'b00) fail($sformatf("record valid %b in feed reset or table clearing", rec_valid));
    end
    if (feed_acted && $isunknown({lane_ready, rec_valid}))
      fail($sformatf("unknown control output: lane ready %b, record valid %b", lane_ready, rec_valid));
  end

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n && fabric_low_edges >= 4) begin
      fabric_acted = 1'b1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("HREADYOUT %b HRESP %b in fabric reset", ahb_hreadyout, ahb_hresp));
    end
    if (fabric_acted && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("unknown AHB output: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
  end

  // AHB-Lite master

  bit ahb_address_flag = 1'b0;

  task automatic ahb_idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = '0;
  endtask

  // Returns with done = 0 when a fabric reset cuts the transfer.
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output bit error, output logic [31:0] rdata,
                              output bit done);
    int waited = 0;
    bit taken = 1'b0;
    bit error_first = 1'b0;
    error = 1'b0;
    rdata = '0;
    done = 1'b0;
    if (!ahb_aligned) @(negedge fabric_clk);
    ahb_aligned = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_haddr = addr;
    ahb_address_flag = 1'b1;
    forever begin
      taken = (ahb_hreadyout === 1'b1) && !fabric_in_reset;
      @(negedge fabric_clk);
      if (fabric_in_reset) begin
        ahb_idle_bus();
        return;
      end
      if (taken) begin
        address_fabric = fabric_cycle - 1;
        break;
      end
      if (++waited > 4000) begin
        fail($sformatf("AHB address phase at %h never taken", addr));
        ahb_idle_bus();
        return;
      end
    end
    ahb_idle_bus();
    ahb_hwdata = write ? wdata : 32'h0;
    waited = 0;
    forever begin
      if (fabric_in_reset) return;
      if (ahb_hreadyout === 1'b1) begin
        error = (ahb_hresp === 1'b1);
        rdata = ahb_hrdata;
        if (error && !error_first) fail($sformatf("ERROR response to %h without its first cycle", addr));
        if (!error && !write && $isunknown(rdata)) fail($sformatf("unknown read data from %h", addr));
        done = 1'b1;
        return;
      end
      error_first = (ahb_hresp === 1'b1);
      if (++waited > 6000) begin
        fail($sformatf("AHB transfer to %h never ended", addr));
        return;
      end
      @(negedge fabric_clk);
    end
  endtask


  task automatic ahb_checked(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata);
    bit error;
    bit done;
    ahb_transfer(write, addr, 3'd2, data, error, rdata, done);
    if (!done || error) fail($sformatf("%s %h failed (done %0d, error %0d)", write ? "write" : "read", addr, done, error));
  endtask

  task automatic ahb_idle_transfer(input logic [11:0] addr, input bit write, input bit busy);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = busy ? 2'b01 : 2'b00;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = addr;
    @(negedge fabric_clk);
    ahb_idle_bus();
    ahb_hwdata = 32'h5A5A5A5A;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s transfer at %h answered HREADYOUT %b HRESP %b", busy ? "BUSY" : "IDLE", addr,
                     ahb_hreadyout, ahb_hresp));
    @(negedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s transfer at %h stalled the bus", busy ? "BUSY" : "IDLE", addr));
  endtask

  // Burst of the beats that follow the command in the script, pipelined as AHB-Lite has it: the
  // address phase of each beat is on the bus during the data phase of the one before, and is
  // taken at the edge that ends it. A BUSY beat gets a data phase of its own here, which must be
  // a zero-wait OKAY. A beat flagged to be cancelled has the master drive IDLE in the second
  // cycle of its ERROR, and the next beat is presented after it.
  task automatic ahb_burst(input int first, input int count, input bit write);
    int address_beat = 0;
    int data_beat = -1;
    int presented;
    int waited = 0;
    bit error_first = 1'b0;
    bit cancel = 1'b0;
    bit ready;
    bit response;
    logic [31:0] rdata;
    for (int k = 0; k < count; k++) begin
      if ($isunknown(cmd_mem[first + k]) || int'(cmd_mem[first + k][95:88]) != OP_BEAT) begin
        fail($sformatf("burst of %0d beats at command %0d: command %0d is not a beat", count, first - 1, first + k));
        return;
      end
    end
    if (!ahb_aligned) @(negedge fabric_clk);
    ahb_aligned = 1'b0;
    forever begin
      logic [95:0] beat;

      // Address phase and write data of this cycle
      presented = (address_beat < count && !cancel) ? address_beat : -1;
      if (address_beat < count) begin
        beat = cmd_mem[first + address_beat];
        ahb_hsel = 1'b1;
        ahb_htrans = cancel ? HTRANS_IDLE : beat[81:80];
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        ahb_haddr = beat[75:64];
      end else begin
        ahb_idle_bus();
      end
      if (data_beat >= 0 && write) ahb_hwdata = cmd_mem[first + data_beat][63:32];
      #(0.1ns);
      ready = (ahb_hreadyout === 1'b1);
      response = (ahb_hresp === 1'b1);
      rdata = ahb_hrdata;
      if (fabric_in_reset) begin
        fail("burst cut by a fabric reset");
        ahb_idle_bus();
        return;
      end

      // Response of the beat in its data phase
      if (data_beat >= 0) begin
        logic [95:0] done_beat = cmd_mem[first + data_beat];
        logic [7:0] flags = done_beat[87:80];
        logic [11:0] addr = done_beat[75:64];
        string name = $sformatf("burst beat %0d (%s %h)", data_beat, write ? "write" : "read", addr);
        if (error_first && !(ready && response))
          fail($sformatf("%s: ERROR without its second cycle (HREADYOUT %b HRESP %b)", name, ready, response));
        if (ready) begin
          if (response && !error_first) fail($sformatf("%s: ERROR without its first cycle", name));
          if ((flags & BEAT_ZERO_WAIT) != 0 && waited != 0)
            fail($sformatf("%s: %0d wait states, expected none", name, waited));
          if ((flags & BEAT_NOCHECK) == 0 && response != ((flags & BEAT_ERROR) != 0))
            fail($sformatf("%s answered %s, expected %s", name, response ? "ERROR" : "OKAY",
                           (flags & BEAT_ERROR) != 0 ? "ERROR" : "OKAY"));
          if (flags[1] && !write && !response) begin
            if ($isunknown(rdata)) fail($sformatf("%s: unknown read data", name));
            else if ((flags & BEAT_NOCHECK) == 0 && ((rdata ^ done_beat[63:32]) & done_beat[31:0]) != 0)
              fail($sformatf("%s = %h, expected %h (mask %h)", name, rdata, done_beat[63:32], done_beat[31:0]));
          end
          if (flags[1] && write) snoop_write(addr, done_beat[63:32], response);
        end else begin
          if (response) error_first = 1'b1;
          if (++waited > 6000) begin
            fail($sformatf("%s never ended", name));
            ahb_idle_bus();
            return;
          end
        end
      end else if (!ready || response) begin
        fail($sformatf("burst: HREADYOUT %b HRESP %b with no transfer in its data phase", ready, response));
      end

      // The edge: a ready bus ends the data phase and takes the address phase
      @(negedge fabric_clk);
      if (ready) begin
        data_beat = presented;
        if (presented >= 0) address_beat++;
        waited = 0;
        error_first = 1'b0;
        cancel = 1'b0;
      end else if (response && data_beat >= 0 && (cmd_mem[first + data_beat][87:80] & BEAT_IDLE_ON_ERROR) != 0) begin
        cancel = 1'b1;
      end
      if (data_beat < 0 && address_beat >= count) break;
    end
    ahb_idle_bus();
    ahb_hwdata = 32'h0;
  endtask

  // Window accesses of an order-free phase are checked by the order search.
  task automatic snoop_write(input logic [11:0] addr, input logic [31:0] data, input bit error);
    if (error) return;
    case (addr)
      A_TWIN_ADDR: twin_addr_written = data[14:0];
      A_TWIN_WDATA_LO: twin_lo_written = data;
      A_TWIN_WDATA_HI: twin_hi_written = data[6:0];
      A_TWIN_CMD: begin
        if (order_free && (data == 1 || data == 2)) begin
          win_is_read[win_count] = (data == 1);
          win_addr[win_count] = twin_addr_written;
          win_value[win_count] = {twin_hi_written, twin_lo_written};
          win_count++;
        end
      end
      default: ;
    endcase
  endtask

  task automatic do_write(input logic [95:0] word);
    logic [7:0] flags = word[87:80];
    logic [11:0] addr = word[75:64];
    logic [31:0] data = word[63:32];
    bit error;
    bit done;
    logic [31:0] rdata;
    ahb_transfer(1'b1, addr, flags[2:0], data, error, rdata, done);
    if (!done) fail($sformatf("write %h cut", addr));
    else if (!flags[4] && error != flags[3])
      fail($sformatf("write %h = %h (size %0d) answered %s, expected %s", addr, data, flags[2:0],
                     error ? "ERROR" : "OKAY", flags[3] ? "ERROR" : "OKAY"));
    snoop_write(addr, data, error);
  endtask

  task automatic do_read(input logic [95:0] word);
    logic [7:0] flags = word[87:80];
    logic [11:0] addr = word[75:64];
    logic [31:0] expected = word[63:32];
    logic [31:0] mask = word[31:0];
    bit error;
    bit done;
    logic [31:0] rdata;
    ahb_transfer(1'b0, addr, flags[2:0], 32'h0, error, rdata, done);
    if (!done) begin
      fail($sformatf("read %h cut", addr));
      return;
    end
    if (!flags[4] && error != flags[3])
      fail($sformatf("read %h (size %0d) answered %s, expected %s", addr, flags[2:0],
                     error ? "ERROR" : "OKAY", flags[3] ? "ERROR" : "OKAY"));
    if (flags[7]) begin
      if (!error && (rdata < expected || rdata > mask))
        fail($sformatf("read %h = %0d, expected %0d to %0d", addr, rdata, expected, mask));
    end else if (flags[5] || flags[6]) begin
      if (win_count == 0 || !win_is_read[win_count - 1]) fail("window data read with no window read before it");
      else if (flags[5]) win_value[win_count - 1][31:0] = rdata;
      else win_value[win_count - 1][38:32] = rdata[6:0];
    end else if (!flags[4] && !error && ((rdata ^ expected) & mask) != 0) begin
      fail($sformatf("read %h = %h, expected %h (mask %h)", addr, rdata, expected, mask));
    end
  endtask

  // Resets

  real feed_rise_time = 0.0;
  real fabric_rise_time = 0.0;

  function automatic real max_real(input real a, input real b);
    return a > b ? a : b;
  endfunction

  task automatic assert_resets(input int which, input real low_ns);
    if ((which & RESET_FEED) != 0) feed_rst_n = 1'b0;
    if ((which & RESET_FABRIC) != 0) begin
      fabric_rst_n = 1'b0;
      fabric_in_reset = 1'b1;
    end
    #(low_ns * 1ns);
    if ((which & RESET_FEED) != 0) begin
      feed_rst_n = 1'b1;
      feed_rise_time = $realtime;
    end
    if ((which & RESET_FABRIC) != 0) begin
      fabric_rst_n = 1'b1;
      fabric_rise_time = $realtime;
      fabric_in_reset = 1'b0;
    end
  endtask

  function automatic real minimum_low(input int which);
    real low = 0.0;
    if ((which & RESET_FEED) != 0) low = max_real(16.0 * feed_period, 4.0 * fabric_period);
    if ((which & RESET_FABRIC) != 0) low = max_real(low, max_real(4.0 * fabric_period, 8.0 * feed_period));
    return low + 0.002;
  endfunction

  // Leaves the bench just after the fabric negedge before the first address phase that the
  // reset rules allow, so the next transfer is presented at exactly that edge.
  task automatic align_after_reset(input int which);
    real feed_time = 0.0;
    real fabric_time = 0.0;
    real earliest;
    fork
      if ((which & RESET_FEED) != 0) begin
        repeat (3) @(posedge feed_clk);
        feed_time = $realtime + 4.0 * fabric_period;
      end
      if ((which & RESET_FABRIC) != 0) begin
        repeat (3) @(posedge fabric_clk);
        fabric_time = $realtime + fabric_period;
      end
    join
    earliest = max_real(feed_time, fabric_time);
    forever begin
      @(negedge fabric_clk);
      if ($realtime + 0.5 * fabric_period >= earliest - 0.001) break;
    end
    ahb_aligned = 1'b1;
  endtask

  task automatic wait_clearing();
    logic [31:0] rdata;
    for (int k = 0; k < 3000; k++) begin
      ahb_checked(1'b0, A_FEED_STATUS, 32'h0, rdata);
      if (rdata[0] === 1'b1) return;
    end
    fail("table clearing never ended");
  endtask

  task automatic do_reset(input int which, input int options, input int extra);
    #((($urandom % 1000) / 1000.0) * fabric_period * 1ns);
    if ((options & LOSSY) != 0) flush_lanes();
    assert_resets(which, minimum_low(which) + extra * feed_period);
    if ((options & LOSSY) != 0) begin
      for (int lane = 0; lane < 4; lane++) expect_queue[lane].delete();
    end
    if ((options & (ALIGN | CLEARING)) != 0) align_after_reset(which);
    if ((options & CLEARING) != 0) wait_clearing();
  endtask

  // Random pins before the first reset
  task automatic random_start(input int cycles);
    random_drive = 1'b1;
    fork
      begin
        for (int k = 0; k < cycles * 2; k++) begin
          @(negedge fabric_clk);
          if (!random_drive) break;
          ahb_hsel = 1'($urandom);
          ahb_htrans = 2'($urandom);
          ahb_hwrite = 1'($urandom);
          ahb_hsize = 3'($urandom);
          ahb_haddr = 12'($urandom);
          ahb_hwdata = $urandom;
        end
      end
      begin
        real low = minimum_low(RESET_FEED | RESET_FABRIC);
        repeat (cycles / 2) @(posedge feed_clk);
        #((($urandom % 1000) / 1000.0) * fabric_period * 1ns);
        feed_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        fabric_in_reset = 1'b1;
        #((low - 2.0 * fabric_period) * 1ns);
        random_drive = 1'b0;
        ahb_idle_bus();
        #((2.0 * fabric_period) * 1ns);
        feed_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        feed_rise_time = $realtime;
        fabric_rise_time = $realtime;
        fabric_in_reset = 1'b0;
      end
    join
    flush_lanes();
    align_after_reset(RESET_FEED | RESET_FABRIC);
    wait_clearing();
  endtask

  // A reset swept over the cycles of one AHB-Lite transfer. With early set, the reset
  // instead falls 1 ns to 9 ns before the address phase is taken, in equal steps, so that
  // the fabric side sees the feed domain enter reset just before, at and just after that edge.
  task automatic sweep(input int which, input bit write, input int steps, input logic [11:0] addr,
                       input bit early);
    logic [31:0] old_value = 32'h1111;
    logic [31:0] new_value = 32'h2222;
    int okay = 0;
    int refused = 0;
    int cut = 0;
    string reset_name = which == RESET_FEED ? "feed" : which == RESET_FABRIC ? "fabric" : "both";
    string transfer_name = write ? "write" : "read";
    string timing_name = early ? "just before" : "over";
    for (int step = 0; step < steps; step++) begin
      bit error;
      bit done;
      logic [31:0] rdata;
      logic [31:0] first;
      logic [31:0] second;
      ahb_checked(1'b1, addr, old_value, rdata);
      ahb_address_flag = 1'b0;
      if (early) begin
        real early_ns = 1.0 + 8.0 * step / (steps > 1 ? steps - 1 : 1);
        @(negedge fabric_clk);
        fork
          begin
            repeat (4) @(negedge fabric_clk);
            ahb_aligned = 1'b1;
            ahb_transfer(write, addr, 3'd2, new_value, error, rdata, done);
          end
          begin
            #((4.5 * fabric_period - early_ns) * 1ns);
            assert_resets(which, minimum_low(which));
          end
        join
      end else begin
        fork
          ahb_transfer(write, addr, 3'd2, new_value, error, rdata, done);
          begin
            wait (ahb_address_flag);
            #((step * fabric_period + (($urandom % 1000) / 1000.0) * fabric_period * 0.5) * 1ns);
            assert_resets(which, minimum_low(which));
          end
        join
      end
      if (!done) cut++;
      else if (error) refused++;
      else okay++;
      align_after_reset(which);
      ahb_checked(1'b0, addr, 32'h0, first);
      repeat (20) @(negedge fabric_clk);
      ahb_checked(1'b0, addr, 32'h0, second);
      if ((which & RESET_FEED) != 0) begin
        if (first !== 32'h0 || second !== 32'h0)
          fail($sformatf("step %0d: register reads %h then %h after a feed reset", step, first, second));
        if (!write && done && !error && rdata !== old_value)
          fail($sformatf("step %0d: read cut by a feed reset returned %h with OKAY", step, rdata));
      end else begin
        if (first !== second)
          fail($sformatf("step %0d: cut %s carried out after the reset (%h then %h)", step,
                         write ? "write" : "read", first, second));
        if (write && first !== old_value && first !== new_value)
          fail($sformatf("step %0d: cut write left %h", step, first));
        if (write && done && !error && first !== new_value)
          fail($sformatf("step %0d: write answered OKAY but left %h", step, first));
        if (!write && first !== old_value)
          fail($sformatf("step %0d: cut read changed the register to %h", step, first));
        ahb_checked(1'b0, A_ID, 32'h0, first);
        if (first !== ID_VALUE) fail($sformatf("step %0d: ID reads %h after the reset", step, first));
      end
    end
    ahb_checked(1'b1, addr, 32'h0, old_value);
    $display("sweep of %s reset %s a %s: %0d OKAY, %0d ERROR, %0d cut", reset_name, timing_name,
             transfer_name, okay, refused, cut);
  endtask

  // Clear race
  //
  // Every trial runs eight poisoned records of lane 0, one per feed edge, and moves one
  // transfer over them. A read of POISONED tells the edge at which a read samples, given
  // the feed edges counted up to the fabric edges around its address phase. Reads of
  // ERR_POISONED then place the first log event against the record edges. A write of CTRL
  // clears counters and logs in one feed cycle, and the count left in POISONED gives that
  // cycle, so the logged series shows whether the event of that same cycle was kept.

  task automatic race_trial(input int kind, input int wait_cycles);
    logic [31:0] rdata;
    if (race_count >= RACE_TRIALS) begin
      fail("clear race: too many trials");
      return;
    end
    race_active = 1'b1;
    for (int k = 0; k < RACE_LENGTH; k++) race_edge[race_count][k] = -1;
    repeat (wait_cycles) @(posedge feed_clk);
    case (kind)
      RACE_COUNTER: ahb_checked(1'b0, A_POISONED, 32'h0, race_value[race_count]);
      RACE_LOG: ahb_checked(1'b0, A_ERR_POISONED, 32'h0, race_entry[race_count]);
      default: ahb_checked(1'b1, A_CTRL, 32'h3, rdata);
    endcase
    repeat (5) @(posedge fabric_clk);
    for (int m = 0; m < 4; m++) race_address[race_count][m] = feed_at_fabric[(address_fabric + m) % 64];
    drain(20000, 8);
    if (kind == RACE_CLEAR) begin
      ahb_checked(1'b0, A_POISONED, 32'h0, race_value[race_count]);
      ahb_checked(1'b0, A_ERR_POISONED, 32'h0, race_entry[race_count]);
    end
    ahb_checked(1'b1, A_CTRL, 32'h3, rdata);
    race_kind[race_count] = kind;
    race_active = 1'b0;
    for (int k = 1; k < RACE_LENGTH; k++)
      if (race_edge[race_count][k] != race_edge[race_count][k - 1] + 1)
        fail($sformatf("race trial %0d: poisoned records not on consecutive edges", race_count));
    race_count++;
  endtask

  function automatic longint race_before(input int trial, input int index);
    if (index <= 0) return -(longint'(1) << 40);
    return race_edge[trial][index - 1];
  endfunction

  function automatic longint race_at(input int trial, input int index);
    if (index >= RACE_LENGTH) return longint'(1) << 40;
    return race_edge[trial][index];
  endfunction

  // Index of the logged record in its trial, RACE_LENGTH when the log is empty
  function automatic int race_logged(input int trial);
    if (!race_entry[trial][31]) return RACE_LENGTH;
    for (int k = 0; k < RACE_LENGTH; k++) if (race_series[trial][k] == int'(race_entry[trial][13:0])) return k;
    return -1;
  endfunction

  task automatic race_check();
    int chosen = -1;
    longint delay = 0;
    longint lag = 0;
    int kept = 0;
    int beyond = 0;

    // A fabric edge of the address phase and a sample delay must fit every counter read
    // (a count v puts the sample after record v-1 and at or before record v) and pin the
    // first log event against its record in the log reads. Every fit must agree.
    for (int m = 0; m < 4; m++) begin
      longint low = -(longint'(1) << 40);
      longint high = longint'(1) << 40;
      longint lag_low = -(longint'(1) << 40);
      longint lag_high = longint'(1) << 40;
      for (int t = 0; t < race_count; t++) begin
        if (race_kind[t] == RACE_COUNTER) begin
          int v = int'(race_value[t]);
          if (race_before(t, v) + 1 - race_address[t][m] > low) low = race_before(t, v) + 1 - race_address[t][m];
          if (race_at(t, v) - race_address[t][m] < high) high = race_at(t, v) - race_address[t][m];
        end
      end
      if (low != high) continue;
      for (int t = 0; t < race_count; t++) begin
        if (race_kind[t] == RACE_LOG) begin
          longint sample = race_address[t][m] + low - race_edge[t][0];
          if (race_entry[t][31]) begin
            if (sample - 1 < lag_high) lag_high = sample - 1;
          end else if (sample > lag_low) lag_low = sample;
        end
      end
      if (lag_low != lag_high) continue;
      if (chosen >= 0 && lag_low != lag) begin
        fail($sformatf("clear race: fabric edges %0d and %0d both fit and place the first log event differently",
                       chosen, m));
        return;
      end
      if (chosen < 0) begin
        chosen = m;
        delay = low;
        lag = lag_low;
      end
    end
    if (chosen < 0) begin
      fail("clear race: no fixed read sampling fits the counter reads and pins the first log event");
      return;
    end

    // Clears: a count n puts the clear at record 7-n; the event of that edge must stay
    for (int t = 0; t < race_count; t++) begin
      if (race_kind[t] == RACE_CLEAR) begin
        int n = int'(race_value[t]);
        int logged = race_logged(t);
        int expected = RACE_LENGTH;
        longint clear_edge;
        if (n < 1 || n >= RACE_LENGTH) begin
          beyond++;
          continue;
        end
        clear_edge = race_edge[t][RACE_LENGTH - 1 - n];
        for (int k = RACE_LENGTH - 1; k >= 0; k--) if (race_edge[t][k] + lag >= clear_edge) expected = k;
        if (logged != expected)
          fail($sformatf("clear race trial %0d: clear at record %0d, log holds record %0d, expected %0d (entry %h)",
                         t, RACE_LENGTH - 1 - n, logged, expected, race_entry[t]));
        else if (expected < RACE_LENGTH) kept++;
      end
    end
    $display("clear race: reads sample %0d feed edges after fabric edge %0d of the address phase, first event %0d edges from its record",
             delay, chosen, lag);
    $display("clear race: %0d clears met an event of their own cycle and kept it, %0d fell outside the run", kept, beyond);
    if (kept < 2) fail("clear race: fewer than two clears met an event of their own cycle");
  endtask

  // Drop race
  //
  // In every trial each lane drops one message a feed edge for DROP_RUN edges, the lanes a
  // fixed number of edges apart, and CTRL bit 0 is written into the runs. DROPPED[i] then
  // counts the drops after the clear, which gives what LAST_DROPPED must hold. Where two
  // lanes both count inside their runs (1 to DROP_RUN - 1), the difference of the counts is
  // the distance between their last drops. A lane that counts 0 while another lane's count
  // equals that distance had its last drop at the clear's own edge.

  localparam int DROP_RUN = 8;
  localparam int DROP_TRIALS = 64;
  int drop_count = 0;
  int drop_group [DROP_TRIALS];
  int drop_left [DROP_TRIALS][4];

  task automatic drop_trial(input int group, input int wait_cycles, input logic [31:0] full);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] expected = '0;
    if (drop_count >= DROP_TRIALS) begin
      fail("drop race: too many trials");
      return;
    end
    repeat (wait_cycles) @(posedge feed_clk);
    ahb_checked(1'b1, A_CTRL, 32'h1, rdata);
    drain(20000, 16);
    for (int lane = 0; lane < 4; lane++) begin
      ahb_checked(1'b0, A_DROPPED + 12'(4 * lane), 32'h0, rdata);
      drop_left[drop_count][lane] = int'(rdata);
      if (rdata > DROP_RUN) fail($sformatf("drop race trial %0d: lane %0d counts %0d drops", drop_count, lane, rdata));
      if (rdata != 0) begin
        expected[4 * lane +: 4] = full[4 * lane +: 4];
        expected[16 + lane] = 1'b1;
      end
    end
    ahb_checked(1'b0, A_LAST_DROPPED, 32'h0, value);
    if (value !== expected)
      fail($sformatf("drop race trial %0d: LAST_DROPPED %h after drops left %0d %0d %0d %0d, expected %h",
                     drop_count, value, drop_left[drop_count][0], drop_left[drop_count][1],
                     drop_left[drop_count][2], drop_left[drop_count][3], expected));
    ahb_checked(1'b1, A_CTRL, 32'h1, rdata);
    drop_group[drop_count] = group;
    drop_count++;
  endtask

  task automatic drop_race_check();
    int distance [2][4][4];
    bit known [2][4][4];
    int met [4] = '{0, 0, 0, 0};
    int next_kept [4] = '{0, 0, 0, 0};
    for (int g = 0; g < 2; g++)
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) known[g][i][j] = 1'b0;

    // Distances between the lanes' last drops, which must agree over every trial of a group
    for (int t = 0; t < drop_count; t++) begin
      int g = drop_group[t];
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          int left_i = drop_left[t][i];
          int left_j = drop_left[t][j];
          if (i == j || left_i < 1 || left_i >= DROP_RUN || left_j < 1 || left_j >= DROP_RUN) continue;
          if (known[g][i][j] && distance[g][i][j] != left_j - left_i) begin
            fail($sformatf("drop race trial %0d: lanes %0d and %0d are %0d drops apart, %0d before", t, i, j,
                           left_j - left_i, distance[g][i][j]));
            return;
          end
          known[g][i][j] = 1'b1;
          distance[g][i][j] = left_j - left_i;
        end
      end
    end

    // Clears at a lane's last drop, and clears one edge before it
    for (int t = 0; t < drop_count; t++) begin
      int g = drop_group[t];
      for (int i = 0; i < 4; i++) begin
        if (drop_left[t][i] == 1) next_kept[i]++;
        if (drop_left[t][i] != 0) continue;
        for (int j = 0; j < 4; j++) begin
          if (j != i && known[g][i][j] && drop_left[t][j] >= 1 && drop_left[t][j] < DROP_RUN
              && drop_left[t][j] == distance[g][i][j]) begin
            met[i]++;
            break;
          end
        end
      end
    end
    $display("drop race: %0d trials; clears at the last drop of lanes 0 to 3: %0d %0d %0d %0d, one edge before it: %0d %0d %0d %0d",
             drop_count, met[0], met[1], met[2], met[3], next_kept[0], next_kept[1], next_kept[2], next_kept[3]);
    for (int i = 0; i < 4; i++)
      if (met[i] == 0 || next_kept[i] == 0)
        fail($sformatf("drop race: no clear met lane %0d's last drop or fell one edge before it", i));
  endtask

  // Order search over the records and window accesses of one series

  localparam int SEARCH_LIMIT = 200000;
  localparam int MAX_SERIES_EVENTS = 1024;

  function automatic bit try_event(input int slot, input int item, input logic [38:0] bid_raw,
                                   input logic [38:0] ask_raw, output logic [38:0] bid_next,
                                   output logic [38:0] ask_next);
    bid_next = bid_raw;
    ask_next = ask_raw;
    if (slot < 4) begin
      logic [127:0] record = of_record[item];
      logic [159:0] info = rec_mem[msg_info[of_message[item]]];
      logic [31:0] value;
      bit corrected = 1'b0;
      bit poisoned = 1'b0;
      bit c;
      bit p;
      if (record[0]) begin
        apply_side(bid_raw, info[63:32], info[64], bid_next, value, c, p);
        if (value != record[55:24]) return 1'b0;
        corrected |= c;
        poisoned |= p;
      end
      if (record[1]) begin
        apply_side(ask_raw, info[31:0], info[64], ask_next, value, c, p);
        if (value != record[87:56]) return 1'b0;
        corrected |= c;
        poisoned |= p;
      end
      return corrected == record[2] && poisoned == record[3];
    end
    if (win_addr[item][14:11] < 8) begin
      if (win_is_read[item]) return win_value[item] == bid_raw;
      bid_next = win_value[item];
    end else begin
      if (win_is_read[item]) return win_value[item] == ask_raw;
      ask_next = win_value[item];
    end
    return 1'b1;
  endfunction

  function automatic int window_series(input logic [14:0] addr);
    return int'({addr[10:0], addr[13:11]});
  endfunction

  function automatic int bid_key(input int series);
    return (series & 7) * 2048 + (series >> 3);
  endfunction

  function automatic int ask_key(input int series);
    return (8 + (series & 7)) * 2048 + (series >> 3);
  endfunction

  task automatic search_order();
    int series_seen [int];
    for (int k = 0; k < of_count; k++) series_seen[int'(of_record[k][23:10])] = 1;
    for (int k = 0; k < win_count; k++) series_seen[window_series(win_addr[k])] = 1;
    foreach (series_seen[series]) begin
      int items [5][MAX_SERIES_EVENTS];
      int length [5] = '{0, 0, 0, 0, 0};
      int position [5] = '{0, 0, 0, 0, 0};
      int stack_slot [$];
      logic [38:0] stack_bid [$];
      logic [38:0] stack_ask [$];
      logic [38:0] bid_raw = shadow.exists(bid_key(series)) ? shadow[bid_key(series)] : '0;
      logic [38:0] ask_raw = shadow.exists(ask_key(series)) ? shadow[ask_key(series)] : '0;
      int total = 0;
      int next = 0;
      int steps = 0;
      int deepest = 0;
      bit ok = 1'b0;
      for (int k = 0; k < of_count; k++) begin
        if (int'(of_record[k][23:10]) == series) begin
          int lane;
          lane = int'(of_record[k][5:4]);
          items[lane][length[lane]] = k;
          length[lane]++;
          total++;
        end
      end
      for (int k = 0; k < win_count; k++) begin
        if (window_series(win_addr[k]) == series) begin
          items[4][length[4]] = k;
          length[4]++;
          total++;
        end
      end
      while (steps < SEARCH_LIMIT) begin
        bit found = 1'b0;
        int slot;
        logic [38:0] bid_next;
        logic [38:0] ask_next;
        steps++;
        if (stack_slot.size() == total) begin
          ok = 1'b1;
          break;
        end
        for (slot = next; slot < 5; slot++) begin
          if (position[slot] < length[slot]
              && try_event(slot, items[slot][position[slot]], bid_raw, ask_raw, bid_next, ask_next)) begin
            found = 1'b1;
            break;
          end
        end
        if (found) begin
          stack_slot.push_back(slot);
          stack_bid.push_back(bid_raw);
          stack_ask.push_back(ask_raw);
          bid_raw = bid_next;
          ask_raw = ask_next;
          position[slot]++;
          next = 0;
          if (stack_slot.size() > deepest) deepest = stack_slot.size();
        end else begin
          if (stack_slot.size() == 0) break;
          slot = stack_slot.pop_back();
          bid_raw = stack_bid.pop_back();
          ask_raw = stack_ask.pop_back();
          position[slot]--;
          next = slot + 1;
        end
      end
      if (!ok) begin
        fail($sformatf("series %0d: no grant order explains its %0d records and window accesses (%0d placed)",
                       series, total, deepest));
        for (int slot = 0; slot < 5; slot++)
          for (int k = 0; k < length[slot]; k++)
            if (slot < 4) $display("  lane %0d record %h", slot, of_record[items[slot][k]]);
            else $display("  window %s %h = %h", win_is_read[items[slot][k]] ? "read" : "write",
                          win_addr[items[slot][k]], win_value[items[slot][k]]);
      end else begin
        int granted [$];
        int seen [5] = '{0, 0, 0, 0, 0};
        int passed = 0;
        shadow[bid_key(series)] = bid_raw;
        shadow[ask_key(series)] = ask_raw;

        // Pairs of records that left in the opposite order to their grants
        foreach (stack_slot[k]) begin
          if (stack_slot[k] < 4) granted.push_back(items[stack_slot[k]][seen[stack_slot[k]]]);
          seen[stack_slot[k]]++;
        end
        for (int later = 1; later < granted.size(); later++)
          for (int earlier = 0; earlier < later; earlier++)
            if (of_cycle[granted[later]] < of_cycle[granted[earlier]]) passed++;
        if (passed != 0)
          $display("series %0d: pairs of records that left in the opposite order to their grants: %0d",
                   series, passed);
        overtaken += passed;
        if (length[4] != 0 && total != length[4]) begin
          string placed = "";
          int updates = 0;
          foreach (stack_slot[k]) begin
            if (stack_slot[k] == 4) placed = {placed, $sformatf(" %0d", updates)};
            else updates++;
          end
          $display("series %0d: window accesses placed after%s of %0d updates", series, placed, updates);
        end
      end
    end
    of_count = 0;
    win_count = 0;
  endtask

  // Script commands

  task automatic send_phase(input int phase);
    for (int lane = 0; lane < 4; lane++) phase_beats[lane].delete();
    for (int i = 1; i <= beat_count; i++) begin
      if (int'(beat_mem[i][103:96]) == phase) begin
        lane_queue[int'(beat_mem[i][79:78])].push_back(i);
        phase_beats[int'(beat_mem[i][79:78])].push_back(beat_lane_index[i]);
      end
    end
    for (int m = 0; m < msg_count; m++)
      if (int'(rec_mem[msg_first[m]][151:144]) == phase) expect_queue[int'(rec_mem[msg_first[m]][155:154])].push_back(m);
    phase_records = 0;
    overtaken = 0;
    port_records = '{0, 0};
    measure_first = -1;
    measure_last = -1;
    rate_lanes = '0;
    for (int lane = 0; lane < 4; lane++) begin
      last_transfer[lane] = -1;
      lane_taken[lane] = 0;
      late_records[lane] = 0;
    end
  endtask

  // Records per cycle of the rate lanes between two of their records, rounded to thousandths
  task automatic report_rate();
    longint records = longint'(rate_last) - longint'(rate_first);
    longint cycles = rate_last_cycle - rate_first_cycle;
    longint milli;
    if (finished) return;
    if (rate_taken() < rate_last || cycles <= 0) begin
      fail($sformatf("rate of lanes %b: %0d records of %0d to %0d left", rate_lanes, rate_taken(), rate_first,
                     rate_last));
      return;
    end
    milli = (1000 * records + cycles / 2) / cycles;
    $display("FIGURE records_per_cycle %0d.%03d", milli / 1000, milli % 1000);
    $display("rate of lanes %b: records %0d to %0d, %0d records in %0d cycles", rate_lanes, rate_first, rate_last,
             records, cycles);
    if (milli < longint'(rate_minimum))
      fail($sformatf("lanes %b gave %0d.%03d records per cycle over records %0d to %0d, below the minimum %0d.%03d",
                     rate_lanes, milli / 1000, milli % 1000, rate_first, rate_last, rate_minimum / 1000,
                     rate_minimum % 1000));
  endtask

  task automatic await_ready(input logic [3:0] lanes, input int timeout);
    for (int waited = 0; waited < timeout; waited++) begin
      @(negedge feed_clk);
      if ((lane_ready & lanes) === lanes) return;
    end
    fail($sformatf("lanes %b not ready within %0d cycles", lanes, timeout));
  endtask

  // Returns in the first cycle in which record number count of the phase on this lane is valid.
  task automatic await_record(input int lane, input int count);
    int port = lane / 2;
    for (int waited = 0; waited < 20000; waited++) begin
      @(negedge feed_clk);
      if (lane_taken[lane] >= count) return;
      if (lane_taken[lane] == count - 1 && rec_valid[port] === 1'b1 && int'(rec_data[port][5:4]) == lane) return;
    end
    fail($sformatf("record %0d of lane %0d never became valid", count, lane));
  endtask

  // Every beat of the last phase on the lanes of the mask was captured at the same edge as
  // the beat in the same place on the others.
  task automatic same_edge(input logic [3:0] lanes);
    int first = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) continue;
      if (first < 0) begin
        first = lane;
        continue;
      end
      if (phase_beats[lane].size() != phase_beats[first].size()) begin
        fail($sformatf("same edge: lane %0d has %0d beats, lane %0d %0d", lane, phase_beats[lane].size(), first,
                       phase_beats[first].size()));
        return;
      end
      foreach (phase_beats[lane][k]) begin
        if (capture_cycle[lane][phase_beats[lane][k]] != capture_cycle[first][phase_beats[first][k]]) begin
          fail($sformatf("same edge: beat %0d captured at cycle %0d on lane %0d and %0d on lane %0d", k,
                         capture_cycle[lane][phase_beats[lane][k]], lane,
                         capture_cycle[first][phase_beats[first][k]], first));
          return;
        end
      end
    end
  endtask

  function automatic bit traffic_pending();
    for (int lane = 0; lane < 4; lane++)
      if (lane_queue[lane].size() != 0 || expect_queue[lane].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain(input int timeout, input int idle);
    int waited = 0;
    while (traffic_pending() && waited < timeout) begin
      @(posedge feed_clk);
      waited++;
    end
    if (traffic_pending()) begin
      for (int lane = 0; lane < 4; lane++)
        fail($sformatf("drain: lane %0d has %0d beats to send and %0d records missing (ready %b)", lane,
                       lane_queue[lane].size(), expect_queue[lane].size(), lane_ready[lane]));
      for (int lane = 0; lane < 4; lane++) begin
        lane_queue[lane].delete();
        expect_queue[lane].delete();
      end
    end
    repeat (idle) @(posedge feed_clk);
    if (measure_first > 0) begin
      if (measure_last_cycle > measure_first_cycle)
        $display("FIGURE messages_per_cycle %.3f", real'(measure_last - measure_first)
                 / real'(measure_last_cycle - measure_first_cycle));
      else fail("throughput window never closed");
      $display("records port0 %0d port1 %0d in %0d cycles", port_records[0], port_records[1],
               measure_last_cycle - measure_first_cycle);
      measure_first = -1;
    end
    for (int lane = 0; lane < 4; lane++)
      if (late_records[lane] > 1)
        $display("lane %0d: %0d records of the phase left later than one cycle after the one before", lane,
                 late_records[lane]);
    if (rate_lanes != 0) begin
      report_rate();
      rate_lanes = '0;
    end
    if (order_free) search_order();
  endtask

  task automatic run_script();
    for (int pc = 1; pc <= cmd_count; pc++) begin
      logic [95:0] word = cmd_mem[pc];
      int op = int'(word[95:88]);
      logic [7:0] flags = word[87:80];
      logic [15:0] a = word[79:64];
      logic [31:0] d = word[63:32];
      logic [31:0] m = word[31:0];
      case (op)
        OP_WRITE: do_write(word);
        OP_READ: do_read(word);
        OP_SEND: send_phase(int'(a));
        OP_DRAIN: drain(int'(d), int'(a));
        OP_WAIT: repeat (int'(d)) @(posedge feed_clk);
        OP_READY: begin
          for (int port = 0; port < 2; port++) begin
            if (a[port]) begin
              ready_mode[port] = int'(d[7:0]);
              ready_percent[port] = int'(d[15:8]);
            end
          end
        end
        OP_RESET: do_reset(int'(flags), int'(a), int'(d));
        OP_LATENCY: begin
          latency_bound = int'(d);
          latency_lanes = int'(a[3:0]);
          one_per_cycle = a[4];
        end
        OP_MEASURE: begin
          measure_first = int'(d);
          measure_last = int'(m);
        end
        OP_RATE: begin
          rate_lanes = flags[3:0];
          rate_minimum = int'(a);
          rate_first = int'(d);
          rate_last = int'(m);
        end
        OP_LANE_READY: await_ready(a[3:0], int'(d));
        OP_BLOCKED: begin
          @(negedge feed_clk);
          for (int lane = 0; lane < 4; lane++)
            if (a[lane] && lane_ready[lane] !== 1'b0)
              fail($sformatf("lane %0d still ready with both of its record paths held", lane));
        end
        OP_SWEEP: sweep(int'(flags[1:0]), a[0], int'(d), m[11:0], flags[2]);
        OP_RANDOM: random_start(int'(d));
        OP_ORDER: order_free = a[0];
        OP_VERSIONS: begin
          if ((versions_seen & int'(a)) != int'(a))
            fail($sformatf("layout versions seen %b, expected %b", versions_seen, a[7:0]));
        end
        OP_IDLE: ahb_idle_transfer(a[11:0], flags[1], flags[0]);
        OP_BURST: begin
          ahb_burst(pc + 1, int'(a), flags[0]);
          pc += int'(a);
        end
        OP_AWAIT: await_record(int'(a[1:0]), int'(d));
        OP_RACE: race_trial(int'(flags), int'(d));
        OP_RACE_CHECK: race_check();
        OP_SAME_EDGE: same_edge(a[3:0]);
        OP_DROP_RACE: drop_trial(int'(flags), int'(d), m);
        OP_DROP_RACE_CHECK: drop_race_check();
        OP_IDENTITY: begin
          if (d !== ID_VALUE) begin
            fail($sformatf("the cases expect ID %h and the bench %h: generate them again", d, ID_VALUE));
            finish_run();
            return;
          end
        end
        OP_OVERTAKEN: begin
          if (overtaken < int'(a))
            fail($sformatf("%0d pairs of records left in the opposite order to their grants, expected at least %0d",
                           overtaken, a));
        end
        OP_END: begin
          $display("run %s: %0d records, longest latency %0d cycles (lanes %0d %0d %0d %0d)", test_name,
                   total_records, max_latency, lane_max_latency[0], lane_max_latency[1], lane_max_latency[2],
                   lane_max_latency[3]);
          $display("run %s: records held not ready for %0d port cycles", test_name, held_cycles);
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", word, pc));
          finish_run();
          return;
        end
      endcase
    end
  endtask

  initial begin
    lane_valid = '0;
    lane_start = '0;
    lane_end = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_byte_valid[lane] = '0;
      lane_data[lane] = '0;
      lane_gap[lane] = -1;
      lane_holding[lane] = 1'b0;
      lane_version[lane] = 0;
      lane_taken[lane] = 0;
      last_transfer[lane] = -1;
    end
    rec_ready = '0;
    ready_mode = '{0, 0};
    ready_percent = '{100, 100};
    rec_holding = '{1'b0, 1'b0};
    port_records = '{0, 0};
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = '0;
    ahb_hwdata = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    load_cases();
    $display("run %s: %0d commands, %0d beats, %0d messages, feed clock %.3f ns", test_name, cmd_count,
             beat_count, msg_count, feed_period);
`ifdef OFD_EXTRACTORS
    $display("run %s: EXTRACTORS %0d", test_name, `OFD_EXTRACTORS);
`endif
    run_script();
    if (!finished) begin
      fail("script ended without END");
      finish_run();
    end
  end

endmodule
