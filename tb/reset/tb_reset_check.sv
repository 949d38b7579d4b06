// Control outputs after each reset, in four states
`timescale 1ns/1ps

module tb_reset_check;

  localparam real FEED_PERIOD_NS = 0.943;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int READY_TIMEOUT_CYCLES = 2300;
  localparam int TRAFFIC_CYCLES = 120;

  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FEED_STATUS_ADDR = 12'h00C;

  // Ports
  logic         feed_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         feed_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         lane0_valid = 1'b0, lane1_valid = 1'b0, lane2_valid = 1'b0, lane3_valid = 1'b0;
  logic         lane0_start = 1'b0, lane1_start = 1'b0, lane2_start = 1'b0, lane3_start = 1'b0;
  logic         lane0_end = 1'b0, lane1_end = 1'b0, lane2_end = 1'b0, lane3_end = 1'b0;
  logic [7:0]   lane0_byte_valid = '0, lane1_byte_valid = '0, lane2_byte_valid = '0, lane3_byte_valid = '0;
  logic [63:0]  lane0_data = '0, lane1_data = '0, lane2_data = '0, lane3_data = '0;
  logic         lane0_ready, lane1_ready, lane2_ready, lane3_ready;
  logic         rec0_valid, rec1_valid;
  logic [127:0] rec0_data, rec1_data;
  logic         rec0_ready = 1'b1, rec1_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout, ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  // The bench is the only master on the bus.
  assign ahb_hready = ahb_hreadyout;

  mazurka_ofd dut (.*);

  // Clocks
  always #(FEED_PERIOD_NS / 2) feed_clk = ~feed_clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  // Checks
  // Outputs are sampled on the falling edge, away from the register updates. A domain is
  // watched from the fourth rising edge after its first reset falls, when the reset acts.
  string scenario = "power_up";
  bit feed_watched = 1'b0;
  bit fabric_watched = 1'b0;
  int feed_checks = 0;
  int fabric_checks = 0;
  int unknown_count = 0;
  string first_unknown = "";
  bit stalled = 1'b0;

  function automatic void note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s is %b at %.3f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge feed_clk) begin
    if (feed_watched) begin
      feed_checks++;
      note_unknown("lane0_ready", lane0_ready);
      note_unknown("lane1_ready", lane1_ready);
      note_unknown("lane2_ready", lane2_ready);
      note_unknown("lane3_ready", lane3_ready);
      note_unknown("rec0_valid", rec0_valid);
      note_unknown("rec1_valid", rec1_valid);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_watched) begin
      fabric_checks++;
      note_unknown("ahb_hreadyout", ahb_hreadyout);
      note_unknown("ahb_hresp", ahb_hresp);
    end
  end

  // Traffic seen, to show that each scenario carried some
  int beats = 0;
  int records = 0;
  int transfers = 0;

  always @(posedge feed_clk) begin
    beats += (lane0_valid & lane0_ready) + (lane1_valid & lane1_ready) + (lane2_valid & lane2_ready)
             + (lane3_valid & lane3_ready);
    records += (rec0_valid & rec0_ready) + (rec1_valid & rec1_ready);
  end

  always @(posedge fabric_clk) begin
    transfers += ahb_hsel & ahb_hready & ahb_htrans[1];
  end

  int failed = 0;

  task automatic report_scenario();
    if (unknown_count != 0) begin
      failed++;
      $display("FAIL reset_%s: %0d unknown samples, first %s", scenario, unknown_count, first_unknown);
    end else if (stalled) begin
      failed++;
      $display("FAIL reset_%s: the lanes were not all ready %0d cycles after the reset", scenario,
               READY_TIMEOUT_CYCLES);
    end else begin
      $display("PASS reset_%s: control outputs known on %0d feed and %0d fabric edges (%0d beats, %0d records, %0d transfers)",
               scenario, feed_checks, fabric_checks, beats, records, transfers);
    end
    feed_checks = 0;
    fabric_checks = 0;
    beats = 0;
    records = 0;
    transfers = 0;
    unknown_count = 0;
    first_unknown = "";
    stalled = 1'b0;
  endtask

  // Traffic
  // One-beat packets, each one 8-byte message of a random type, on every lane, and reads of
  // STATUS and FEED_STATUS. Every type is enabled with the reset layout, whose descriptors are
  // all unused, so each message gives a record that reads no table. Lane and bus traffic stop
  // at the edge where a reset falls, so that only the block's own state is in flight.
  localparam logic [11:0] TYPE_ENABLE_ADDR = 12'h024;

  bit lanes_on = 1'b0;
  bit bus_on = 1'b0;
  bit bus_task = 1'b0;

  function automatic logic [63:0] message_beat();
    return {$urandom, $urandom_range(65535, 0), 4'h0, 4'($urandom_range(15, 0)), 8'd8};
  endfunction

  task automatic drive_lanes();
    lane0_valid <= lanes_on;
    lane1_valid <= lanes_on;
    lane2_valid <= lanes_on;
    lane3_valid <= lanes_on;
    {lane0_start, lane1_start, lane2_start, lane3_start} <= {4{lanes_on}};
    {lane0_end, lane1_end, lane2_end, lane3_end} <= {4{lanes_on}};
    {lane0_byte_valid, lane1_byte_valid, lane2_byte_valid, lane3_byte_valid} <= {4{8'hFF}};
    lane0_data <= message_beat();
    lane1_data <= message_beat();
    lane2_data <= message_beat();
    lane3_data <= message_beat();
  endtask

  always @(posedge feed_clk) begin
    rec0_ready <= $urandom_range(3, 0) != 0;
    rec1_ready <= $urandom_range(3, 0) != 0;
    if (!lanes_on || !(lane0_valid && !lane0_ready || lane1_valid && !lane1_ready
                       || lane2_valid && !lane2_ready || lane3_valid && !lane3_ready)) begin
      drive_lanes();
    end
  end

  always @(posedge fabric_clk) begin
    if (!bus_task && (ahb_hreadyout === 1'b1 || !bus_on)) begin
      ahb_hsel <= bus_on;
      ahb_htrans <= bus_on ? 2'b10 : 2'b00;
      ahb_haddr <= $urandom_range(1, 0) ? STATUS_ADDR : FEED_STATUS_ADDR;
      ahb_hwrite <= 1'b0;
    end
  end

  task automatic wait_bus_ready();
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    bus_task = 1'b1;
    wait_bus_ready();
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= addr;
    wait_bus_ready();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    wait_bus_ready();
    bus_task = 1'b0;
  endtask

  // Resets
  // Each is held for its minimum length: feed 16 feed and 4 fabric cycles, fabric 4 fabric
  // and 8 feed cycles.
  task automatic hold_reset(input bit feed, input bit fabric);
    int feed_edges = 0;
    int fabric_edges = 0;
    if (feed) begin
      feed_edges = 16;
      fabric_edges = 4;
    end
    if (fabric) begin
      feed_edges = feed_edges > 8 ? feed_edges : 8;
      fabric_edges = fabric_edges > 4 ? fabric_edges : 4;
    end
    fork
      repeat (feed_edges) @(posedge feed_clk);
      repeat (fabric_edges) @(posedge fabric_clk);
    join
    @(negedge feed_clk);
  endtask

  task automatic apply_reset(input string name, input bit feed, input bit fabric);
    @(negedge feed_clk);
    lanes_on = 1'b0;
    bus_on = 1'b0;
    scenario = name;
    if (feed) begin
      feed_rst_n = 1'b0;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
    end
    hold_reset(feed, fabric);
    feed_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // After a feed reset the lanes are ready once the tables are cleared; after a fabric reset
  // the bus may start on the fourth fabric edge.
  task automatic resume_traffic();
    fork
      begin : ready_wait
        wait (lane0_ready === 1'b1 && lane1_ready === 1'b1 && lane2_ready === 1'b1 && lane3_ready === 1'b1);
      end
      begin
        repeat (READY_TIMEOUT_CYCLES) @(posedge feed_clk);
        stalled = 1'b1;
      end
    join_any
    disable fork;
    repeat (4) @(posedge fabric_clk);
    ahb_write(TYPE_ENABLE_ADDR, 32'h0000_FFFF);
    @(negedge feed_clk);
    lanes_on = 1'b1;
    bus_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge feed_clk);
  endtask

  // Run
  initial begin
    fork
      begin
        repeat (4) @(posedge feed_clk);
        feed_watched = 1'b1;
      end
      begin
        repeat (4) @(posedge fabric_clk);
        fabric_watched = 1'b1;
      end
    join_none
    hold_reset(1'b1, 1'b1);
    feed_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    resume_traffic();
    report_scenario();

    apply_reset("feed", 1'b1, 1'b0);
    resume_traffic();
    report_scenario();

    apply_reset("fabric", 1'b0, 1'b1);
    resume_traffic();
    report_scenario();

    apply_reset("both", 1'b1, 1'b1);
    resume_traffic();
    report_scenario();

    if (failed == 0) begin
      $display("PASS reset_check: 4 resets, 8 control outputs");
    end else begin
      $error("FAIL reset_check: %0d of 4 resets leave a control output unknown", failed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(4 * (READY_TIMEOUT_CYCLES + TRAFFIC_CYCLES + 100) * FEED_PERIOD_NS * 1.0ns);
    $error("FAIL reset_check: watchdog");
    $finish;
  end

endmodule
