// Merger of the four lanes onto the two record ports. Each lane keeps its
// messages in one ring, in message order: a slot takes the record fields and
// prices at msg_valid, offers the prices to the crossbar while the message is
// the lane's oldest ungranted one, and then holds the returned result until the
// record is taken. Record port p takes lanes 2p and 2p+1 and alternates between
// them when both are ready. The lane is held as soon as the ring could not take
// every message that its front end may still deliver.
module ofd_merger #(
  parameter int DEPTH = 9
) (
  input  logic                   feed_clk,
  input  logic                   feed_rst,
  input  logic                   scan_en,

  // lane front ends
  input  logic [3:0]             win_valid,
  input  logic [3:0]             ext_stall,
  output logic [3:0]             lane_hold,

  // lane messages
  input  logic [3:0]             msg_valid,
  input  logic [3:0][3:0]        msg_type,
  input  logic [3:0][13:0]       msg_series,
  input  logic [3:0]             msg_has_bid,
  input  logic [3:0]             msg_has_ask,
  input  logic [3:0]             msg_absolute,
  input  logic [3:0][31:0]       msg_bid,
  input  logic [3:0][31:0]       msg_ask,
  input  logic [3:0][19:0]       msg_bid_size,
  input  logic [3:0][19:0]       msg_ask_size,

  // request heads to the crossbar
  output logic [3:0]             head_valid,
  output logic [3:0][13:0]       head_series,
  output logic [3:0]             head_has_bid,
  output logic [3:0]             head_has_ask,
  output logic [3:0]             head_absolute,
  output logic [3:0][31:0]       head_bid,
  output logic [3:0][31:0]       head_ask,
  input  logic [3:0]             lane_grant,

  // results from the crossbar
  input  logic [3:0]             ret_valid,
  input  logic [3:0][31:0]       ret_bid,
  input  logic [3:0][31:0]       ret_ask,
  input  logic [3:0]             ret_corrected,
  input  logic [3:0]             ret_poisoned,

  // record ports
  output logic                   rec0_valid,
  output logic [127:0]           rec0_data,
  input  logic                   rec0_ready,
  output logic                   rec1_valid,
  output logic [127:0]           rec1_data,
  input  logic                   rec1_ready,

  // counter events
  output logic [1:0]             ev_record,
  output logic [1:0]             ev_corrected,
  output logic [1:0]             ev_poisoned
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [3:0]        record_ready;
  logic [3:0]        take;
  logic [3:0][59:0]  head_fields;
  logic [3:0][65:0]  head_result;
  logic [3:0]        hold_request;

  logic [1:0]        port_ready;
  logic [1:0]        port_valid;
  logic [1:0][127:0] port_data;

  function automatic logic [INDEX_BITS-1:0] next_index(logic [INDEX_BITS-1:0] index);
    return (32'(index) == DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // per-lane message rings
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [DEPTH-1:0][59:0] fields;
    logic [DEPTH-1:0][65:0] payload;
    logic [59:0]            incoming_fields;
    logic [65:0]            incoming_prices;
    logic [65:0]            incoming_result;
    logic [81:0]            stored_request;
    logic [125:0]           stored_record;

    logic [INDEX_BITS-1:0]  write_index;
    logic [INDEX_BITS-1:0]  result_index;
    logic [INDEX_BITS-1:0]  read_index;
    logic [DEPTH-1:0]       grant_select;
    logic [COUNT_BITS-1:0]  occupied;
    logic [COUNT_BITS-1:0]  waiting;
    logic [COUNT_BITS-1:0]  resulted;
    logic [2:0]             in_front;
    logic [COUNT_BITS+1:0]  committed;

    assign incoming_fields = {msg_ask_size[lane], msg_bid_size[lane], msg_series[lane], msg_type[lane], msg_has_ask[lane], msg_has_bid[lane]};
    assign incoming_prices = {1'b0, msg_absolute[lane], msg_ask[lane], msg_bid[lane]};
    assign incoming_result = {ret_poisoned[lane], ret_corrected[lane], ret_ask[lane], ret_bid[lane]};

    // Slot storage. The payload holds the prices until the grant and the
    // result after it, and the two never meet in one slot at one edge.
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic        write_here;
      logic        result_here;
      logic        fields_clk;
      logic        payload_clk;
      logic [59:0] stored_fields;
      logic [65:0] stored_payload;

      assign write_here = msg_valid[lane] && 32'(write_index) == slot;
      assign result_here = ret_valid[lane] && 32'(result_index) == slot;

      ofd_clock_gate u_fields_gate (
        .clk         (feed_clk),
        .enable      (write_here || feed_rst),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
      );

      always_ff @(posedge fields_clk) begin
        stored_fields <= incoming_fields;
      end

      ofd_clock_gate u_payload_gate (
        .clk         (feed_clk),
        .enable      (write_here || result_here || feed_rst),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
      );

      always_ff @(posedge payload_clk) begin
        stored_payload <= result_here ? incoming_result : incoming_prices;
      end

      assign fields[slot] = stored_fields;
      assign payload[slot] = stored_payload;
    end

    // Request head, the arriving message itself when nothing stored waits. The
    // grant pointer is one-hot to keep this mux short on the arbiter path.
    always_comb begin
      stored_request = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        stored_request = stored_request | ({82{grant_select[slot]}} & {fields[slot][19:6], fields[slot][1:0], payload[slot]});
      end
    end

    assign head_valid[lane] = waiting != '0 || msg_valid[lane];
    assign head_series[lane] = waiting == '0 ? msg_series[lane] : stored_request[81:68];
    assign head_has_ask[lane] = waiting == '0 ? msg_has_ask[lane] : stored_request[67];
    assign head_has_bid[lane] = waiting == '0 ? msg_has_bid[lane] : stored_request[66];
    assign head_absolute[lane] = waiting == '0 ? msg_absolute[lane] : stored_request[64];
    assign head_bid[lane] = waiting == '0 ? msg_bid[lane] : stored_request[31:0];
    assign head_ask[lane] = waiting == '0 ? msg_ask[lane] : stored_request[63:32];

    // The hold must keep the ring from ever taking a message while full.
    always_ff @(posedge feed_clk) begin
      if (!feed_rst) begin
        assert (!(msg_valid[lane] && 32'(occupied) == DEPTH));
      end
    end

    // pointers and counts
    always_ff @(posedge feed_clk) begin
      if (feed_rst) begin
        write_index <= '0;
        result_index <= '0;
        read_index <= '0;
        grant_select <= DEPTH'(1);
        occupied <= '0;
        waiting <= '0;
        resulted <= '0;
      end else begin
        if (msg_valid[lane]) begin
          write_index <= next_index(write_index);
        end
        if (ret_valid[lane]) begin
          result_index <= next_index(result_index);
        end
        if (take[lane]) begin
          read_index <= next_index(read_index);
        end
        if (lane_grant[lane]) begin
          grant_select <= {grant_select[DEPTH-2:0], grant_select[DEPTH-1]};
        end
        occupied <= occupied + COUNT_BITS'(msg_valid[lane]) - COUNT_BITS'(take[lane]);
        waiting <= waiting + COUNT_BITS'(msg_valid[lane]) - COUNT_BITS'(lane_grant[lane]);
        resulted <= resulted + COUNT_BITS'(ret_valid[lane]) - COUNT_BITS'(take[lane]);
      end
    end

    // Messages between the window register and msg_valid. A window enters the
    // extractor at an edge where it is valid and not stalled, and every such
    // window reaches msg_valid exactly once.
    always_ff @(posedge feed_clk) begin
      if (feed_rst) begin
        in_front <= '0;
      end else begin
        in_front <= in_front + 3'(win_valid[lane] && !ext_stall[lane]) - 3'(msg_valid[lane]);
      end
    end

    // Every message from the window register on is counted against the ring,
    // less a record taken at this edge. The framer may still issue a window at
    // this edge while the hold is low, and the hold set here stops only the
    // edge after, so we hold when those two windows could overflow the ring.
    assign committed = (COUNT_BITS+2)'(occupied) + (COUNT_BITS+2)'(in_front) + (COUNT_BITS+2)'(win_valid[lane])
                     + (COUNT_BITS+2)'(!lane_hold[lane]) - (COUNT_BITS+2)'(take[lane]);
    assign hold_request[lane] = 32'(committed) >= DEPTH;

    // record head, the arriving result going straight through when none is stored
    always_comb begin
      stored_record = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        stored_record = stored_record | ({126{32'(read_index) == slot}} & {fields[slot], payload[slot]});
      end
    end

    assign head_fields[lane] = stored_record[125:66];
    assign head_result[lane] = resulted == '0 ? incoming_result : stored_record[65:0];
    assign record_ready[lane] = resulted != '0 || ret_valid[lane];
  end

  // lane hold
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      lane_hold <= '0;
    end else begin
      lane_hold <= hold_request;
    end
  end

  // record ports
  assign port_ready = {rec1_ready, rec0_ready};

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int FIRST = 2 * port;
    localparam int SECOND = 2 * port + 1;

    logic         load;
    logic         pick_second;
    logic         last_second;
    logic [59:0]  fields;
    logic [65:0]  values;
    logic [127:0] record;
    logic         record_clk;
    logic         record_valid;
    logic [127:0] record_data;
    logic [126:0] stored_data;

    assign load = !record_valid || port_ready[port];
    assign pick_second = record_ready[SECOND] && (!record_ready[FIRST] || !last_second);
    assign take[FIRST] = load && record_ready[FIRST] && !pick_second;
    assign take[SECOND] = load && pick_second;

    assign fields = pick_second ? head_fields[SECOND] : head_fields[FIRST];
    assign values = pick_second ? head_result[SECOND] : head_result[FIRST];

    // record layout
    assign record[1:0] = fields[1:0];
    assign record[2] = values[64];
    assign record[3] = values[65];
    assign record[4] = pick_second;
    assign record[5] = 1'(port);
    assign record[9:6] = fields[5:2];
    assign record[23:10] = fields[19:6];
    assign record[55:24] = values[31:0];
    assign record[87:56] = values[63:32];
    assign record[107:88] = fields[39:20];
    assign record[127:108] = fields[59:40];

    always_ff @(posedge feed_clk) begin
      if (feed_rst) begin
        record_valid <= 1'b0;
        last_second <= 1'b0;
        ev_record[port] <= 1'b0;
        ev_corrected[port] <= 1'b0;
        ev_poisoned[port] <= 1'b0;
      end else begin
        if (load) begin
          record_valid <= record_ready[FIRST] || record_ready[SECOND];
        end
        if (take[FIRST] || take[SECOND]) begin
          last_second <= pick_second;
        end
        ev_record[port] <= record_valid && port_ready[port];
        ev_corrected[port] <= record_valid && port_ready[port] && record_data[2];
        ev_poisoned[port] <= record_valid && port_ready[port] && record_data[3];
      end
    end

    ofd_clock_gate u_record_gate (
      .clk         (feed_clk),
      .enable      (take[FIRST] || take[SECOND] || feed_rst),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (feed_rst) begin
        stored_data <= '0;
      end else begin
        stored_data <= {record[127:6], record[4:0]};
      end
    end

    // The upper lane bit is the port number, so it needs no register.
    assign record_data = {stored_data[126:5], record[5], stored_data[4:0]};

    assign port_valid[port] = record_valid;
    assign port_data[port] = record_data;
  end

  assign rec0_valid = port_valid[0];
  assign rec0_data = port_data[0];
  assign rec1_valid = port_valid[1];
  assign rec1_data = port_data[1];

endmodule
