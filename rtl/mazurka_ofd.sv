// Mazurka-OFD options quote-feed decoder, top level
module mazurka_ofd #(
  parameter int EXTRACTORS = 6
) (
  input  logic         feed_clk,
  input  logic         fabric_clk,
  input  logic         feed_rst_n,
  input  logic         fabric_rst_n,

  // lane 0
  input  logic         lane0_valid,
  input  logic         lane0_start,
  input  logic         lane0_end,
  input  logic [7:0]   lane0_byte_valid,
  input  logic [63:0]  lane0_data,
  output logic         lane0_ready,

  // lane 1
  input  logic         lane1_valid,
  input  logic         lane1_start,
  input  logic         lane1_end,
  input  logic [7:0]   lane1_byte_valid,
  input  logic [63:0]  lane1_data,
  output logic         lane1_ready,

  // lane 2
  input  logic         lane2_valid,
  input  logic         lane2_start,
  input  logic         lane2_end,
  input  logic [7:0]   lane2_byte_valid,
  input  logic [63:0]  lane2_data,
  output logic         lane2_ready,

  // lane 3
  input  logic         lane3_valid,
  input  logic         lane3_start,
  input  logic         lane3_end,
  input  logic [7:0]   lane3_byte_valid,
  input  logic [63:0]  lane3_data,
  output logic         lane3_ready,

  // record ports
  output logic         rec0_valid,
  output logic [127:0] rec0_data,
  input  logic         rec0_ready,
  output logic         rec1_valid,
  output logic [127:0] rec1_data,
  input  logic         rec1_ready,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan
  input  logic         scan_en,
  // The chains are stitched after placement, so scan_in stays unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic feed_rst;
  logic fabric_rst;

  ofd_reset_sync u_feed_reset (
    .clk   (feed_clk),
    .rst_n (feed_rst_n),
    .rst   (feed_rst)
  );

  ofd_reset_sync u_fabric_reset (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .rst   (fabric_rst)
  );

  // lane ports as vectors
  logic [3:0]        lane_valid;
  logic [3:0]        lane_start;
  logic [3:0]        lane_end;
  logic [3:0][7:0]   lane_byte_valid;
  logic [3:0][63:0]  lane_data;
  logic [3:0]        lane_ready;

  assign lane_valid      = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_start      = {lane3_start, lane2_start, lane1_start, lane0_start};
  assign lane_end        = {lane3_end, lane2_end, lane1_end, lane0_end};
  assign lane_byte_valid = {lane3_byte_valid, lane2_byte_valid, lane1_byte_valid, lane0_byte_valid};
  assign lane_data       = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane0_ready     = lane_ready[0];
  assign lane1_ready     = lane_ready[1];
  assign lane2_ready     = lane_ready[2];
  assign lane3_ready     = lane_ready[3];

  // signals between units
  logic [15:0]       type_enable;
  logic              init_done;
  logic [3:0]        lane_hold;
  logic [3:0]        ev_decoded;
  logic [3:0]        ev_dropped;
  logic [3:0]        ev_malformed;
  logic [1:0]        ev_record;
  logic [1:0]        ev_corrected;
  logic [1:0]        ev_poisoned;

  logic [3:0][3:0]   lay_type;
  logic [3:0][127:0] lay_desc;
  logic [3:0][3:0]   scale_code;
  logic [3:0][15:0]  scale_value;

  logic [3:0]        msg_valid;
  logic [3:0][3:0]   msg_type;
  logic [3:0][13:0]  msg_series;
  logic [3:0]        msg_has_bid;
  logic [3:0]        msg_has_ask;
  logic [3:0]        msg_absolute;
  logic [3:0][31:0]  msg_bid;
  logic [3:0][31:0]  msg_ask;
  logic [3:0][19:0]  msg_bid_size;
  logic [3:0][19:0]  msg_ask_size;
  logic [3:0]        win_valid;
  logic [3:0]        ext_stall;
  logic [3:0][3:0]   drop_type;

  // lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [3:0]   win_type;
    logic [127:0] win_data;

    logic         fld_valid;
    logic [3:0]   fld_type;
    logic [13:0]  fld_series;
    logic [3:0]   fld_code;
    logic         fld_has_bid;
    logic         fld_has_ask;
    logic         fld_absolute;
    logic [31:0]  fld_bid;
    logic [31:0]  fld_ask;
    logic [19:0]  fld_bid_size;
    logic [19:0]  fld_ask_size;

    ofd_framer u_framer (
      .feed_clk        (feed_clk),
      .feed_rst        (feed_rst),
      .scan_en         (scan_en),
      .lane_valid      (lane_valid[i]),
      .lane_start      (lane_start[i]),
      .lane_end        (lane_end[i]),
      .lane_byte_valid (lane_byte_valid[i]),
      .lane_data       (lane_data[i]),
      .lane_ready      (lane_ready[i]),
      .type_enable     (type_enable),
      .init_done       (init_done),
      .lane_hold       (lane_hold[i]),
      .ev_decoded      (ev_decoded[i]),
      .ev_dropped      (ev_dropped[i]),
      .ev_malformed    (ev_malformed[i]),
      .win_valid       (win_valid[i]),
      .win_type        (win_type),
      .win_data        (win_data),
      .ext_stall       (ext_stall[i])
    );

    assign drop_type[i] = win_type;

    ofd_extractor #(
      .EXTRACTORS (EXTRACTORS)
    ) u_extractor (
      .feed_clk     (feed_clk),
      .feed_rst     (feed_rst),
      .scan_en      (scan_en),
      .win_valid    (win_valid[i]),
      .win_type     (win_type),
      .win_data     (win_data),
      .ext_stall    (ext_stall[i]),
      .lay_type     (lay_type[i]),
      .lay_desc     (lay_desc[i]),
      .fld_valid    (fld_valid),
      .fld_type     (fld_type),
      .fld_series   (fld_series),
      .fld_code     (fld_code),
      .fld_has_bid  (fld_has_bid),
      .fld_has_ask  (fld_has_ask),
      .fld_absolute (fld_absolute),
      .fld_bid      (fld_bid),
      .fld_ask      (fld_ask),
      .fld_bid_size (fld_bid_size),
      .fld_ask_size (fld_ask_size)
    );

    ofd_price_scale u_price_scale (
      .feed_clk     (feed_clk),
      .feed_rst     (feed_rst),
      .scan_en      (scan_en),
      .fld_valid    (fld_valid),
      .fld_type     (fld_type),
      .fld_series   (fld_series),
      .fld_code     (fld_code),
      .fld_has_bid  (fld_has_bid),
      .fld_has_ask  (fld_has_ask),
      .fld_absolute (fld_absolute),
      .fld_bid      (fld_bid),
      .fld_ask      (fld_ask),
      .fld_bid_size (fld_bid_size),
      .fld_ask_size (fld_ask_size),
      .scale_code   (scale_code[i]),
      .scale_value  (scale_value[i]),
      .msg_valid    (msg_valid[i]),
      .msg_type     (msg_type[i]),
      .msg_series   (msg_series[i]),
      .msg_has_bid  (msg_has_bid[i]),
      .msg_has_ask  (msg_has_ask[i]),
      .msg_absolute (msg_absolute[i]),
      .msg_bid      (msg_bid[i]),
      .msg_ask      (msg_ask[i]),
      .msg_bid_size (msg_bid_size[i]),
      .msg_ask_size (msg_ask_size[i])
    );
  end

  // crossbar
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
    .feed_clk              (feed_clk),
    .feed_rst              (feed_rst),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_series           (head_series),
    .head_has_bid          (head_has_bid),
    .head_has_ask          (head_has_ask),
    .head_absolute         (head_absolute),
    .head_bid              (head_bid),
    .head_ask              (head_ask),
    .lane_grant            (lane_grant),
    .ret_valid             (ret_valid),
    .ret_bid               (ret_bid),
    .ret_ask               (ret_ask),
    .ret_corrected         (ret_corrected),
    .ret_poisoned          (ret_poisoned),
    .twin_req              (twin_req),
    .twin_write            (twin_write),
    .twin_table            (twin_table),
    .twin_addr             (twin_addr),
    .twin_wdata            (twin_wdata),
    .twin_ack              (twin_ack),
    .twin_rdata            (twin_rdata),
    .init_done             (init_done),
    .bank_clear_valid      (bank_clear_valid),
    .bank_clear_word       (bank_clear_word),
    .bank_grant            (bank_grant),
    .bank_word             (bank_word),
    .bank_match_newer      (bank_match_newer),
    .bank_match_older      (bank_match_older),
    .bank_absolute         (bank_absolute),
    .bank_delta            (bank_delta),
    .bank_win_read         (bank_win_read),
    .bank_win_write        (bank_win_write),
    .bank_win_wdata        (bank_win_wdata),
    .bank_win_hold         (bank_win_hold),
    .bank_result           (bank_result),
    .bank_result_poisoned  (bank_result_poisoned),
    .bank_result_corrected (bank_result_corrected),
    .bank_ram_rdata        (bank_ram_rdata),
    .bank_queue_full       (bank_queue_full)
  );

  // update units, 0 to 7 bid bank k, 8 to 15 ask bank k
  for (genvar b = 0; b < 16; b++) begin : g_bank
    ofd_bank_update u_update (
      .feed_clk         (feed_clk),
      .feed_rst         (feed_rst),
      .scan_en          (scan_en),
      .clear_valid      (bank_clear_valid),
      .clear_word       (bank_clear_word),
      .grant            (bank_grant[b]),
      .word             (bank_word[b]),
      .match_newer      (bank_match_newer[b]),
      .match_older      (bank_match_older[b]),
      .absolute         (bank_absolute[b]),
      .delta            (bank_delta[b]),
      .win_read         (bank_win_read[b]),
      .win_write        (bank_win_write[b]),
      .win_wdata        (bank_win_wdata),
      .win_hold         (bank_win_hold[b]),
      .result           (bank_result[b]),
      .result_poisoned  (bank_result_poisoned[b]),
      .result_corrected (bank_result_corrected[b]),
      .log_valid         (bank_log_valid[b]),
      .log_uncorrectable (bank_log_uncorrectable[b]),
      .log_word          (bank_log_word[b]),
      .queue_full       (bank_queue_full[b]),
      .ram_rdata        (bank_ram_rdata[b])
    );
  end

  // merger
  ofd_merger u_merger (
    .feed_clk       (feed_clk),
    .feed_rst       (feed_rst),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .ext_stall      (ext_stall),
    .lane_hold      (lane_hold),
    .msg_valid      (msg_valid),
    .msg_type       (msg_type),
    .msg_series     (msg_series),
    .msg_has_bid    (msg_has_bid),
    .msg_has_ask    (msg_has_ask),
    .msg_absolute   (msg_absolute),
    .msg_bid        (msg_bid),
    .msg_ask        (msg_ask),
    .msg_bid_size   (msg_bid_size),
    .msg_ask_size   (msg_ask_size),
    .head_valid     (head_valid),
    .head_series    (head_series),
    .head_has_bid   (head_has_bid),
    .head_has_ask   (head_has_ask),
    .head_absolute  (head_absolute),
    .head_bid       (head_bid),
    .head_ask       (head_ask),
    .lane_grant     (lane_grant),
    .ret_valid      (ret_valid),
    .ret_bid        (ret_bid),
    .ret_ask        (ret_ask),
    .ret_corrected  (ret_corrected),
    .ret_poisoned   (ret_poisoned),
    .rec0_valid     (rec0_valid),
    .rec0_data      (rec0_data),
    .rec0_ready     (rec0_ready),
    .rec1_valid     (rec1_valid),
    .rec1_data      (rec1_data),
    .rec1_ready     (rec1_ready),
    .ev_record      (ev_record),
    .ev_corrected   (ev_corrected),
    .ev_poisoned    (ev_poisoned)
  );

  // configuration and AHB-Lite front end
  logic              bus_start;
  logic              bus_write;
  logic [9:0]        bus_addr;
  logic [31:0]       bus_wdata;
  logic              bus_idle;
  logic              bus_done;
  logic              bus_error;
  logic [31:0]       bus_rdata;
  logic              feed_in_reset;

  logic              config_req;
  logic              config_write;
  logic [9:0]        config_addr;
  logic [31:0]       config_wdata;
  logic              config_done;
  logic [31:0]       config_rdata;
  logic              config_error;
  logic [31:0]       config_rdata_late;
  logic              log_clear;
  logic [15:0]       log_poisoned;
  logic [15:0]       log_corrected;

  ofd_config u_config (
    .feed_clk     (feed_clk),
    .feed_rst     (feed_rst),
    .scan_en      (scan_en),
    .config_req   (config_req),
    .config_write (config_write),
    .config_addr  (config_addr),
    .config_wdata (config_wdata),
    .config_done  (config_done),
    .config_rdata (config_rdata),
    .config_error (config_error),
    .config_rdata_late (config_rdata_late),
    .lay_type     (lay_type),
    .lay_desc     (lay_desc),
    .scale_code   (scale_code),
    .scale_value  (scale_value),
    .type_enable  (type_enable),
    .ev_decoded   (ev_decoded),
    .ev_dropped   (ev_dropped),
    .drop_type    (drop_type),
    .ev_malformed (ev_malformed),
    .ev_record    (ev_record),
    .ev_corrected (ev_corrected),
    .ev_poisoned  (ev_poisoned),
    .twin_req     (twin_req),
    .twin_write   (twin_write),
    .twin_table   (twin_table),
    .twin_addr    (twin_addr),
    .twin_wdata   (twin_wdata),
    .twin_ack     (twin_ack),
    .twin_rdata   (twin_rdata),
    .init_done    (init_done),
    .log_clear     (log_clear),
    .log_poisoned  (log_poisoned),
    .log_corrected (log_corrected)
  );

  ofd_error_log u_error_log (
    .feed_clk            (feed_clk),
    .feed_rst            (feed_rst),
    .scan_en             (scan_en),
    .clear               (log_clear),
    .table_valid         (bank_log_valid),
    .table_corrected     (bank_result_corrected),
    .table_uncorrectable (bank_log_uncorrectable),
    .table_word          (bank_log_word),
    .poisoned_entry      (log_poisoned),
    .corrected_entry     (log_corrected)
  );

  ofd_ahb_bridge u_bridge (
    .fabric_clk    (fabric_clk),
    .fabric_rst    (fabric_rst),
    .feed_clk      (feed_clk),
    .feed_rst      (feed_rst),
    .bus_start     (bus_start),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_idle      (bus_idle),
    .bus_done      (bus_done),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata),
    .feed_in_reset (feed_in_reset),
    .config_req    (config_req),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done),
    .config_rdata  (config_rdata),
    .config_error  (config_error),
    .config_rdata_late (config_rdata_late)
  );

  ofd_ahb_slave u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst    (fabric_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bus_start     (bus_start),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_idle      (bus_idle),
    .bus_done      (bus_done),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata),
    .feed_in_reset (feed_in_reset)
  );

endmodule
