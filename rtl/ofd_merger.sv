// Merger of the four lanes onto the two record ports. Each lane keeps its
// messages' record fields and its returned results in two queues, in message
// order, and a record is ready when the head fields have their result, either
// queued or arriving from the crossbar in this cycle. Record port p takes lanes
// 2p and 2p+1 and alternates between them when both are ready. The lanes are
// held while a field queue is short of room for the messages still in flight.
module ofd_merger #(
  parameter int FIELD_DEPTH   = 14,
  parameter int RESULT_DEPTH  = 6,
  parameter int HOLD_HEADROOM = 7
) (
  input  logic                   feed_clk,
  input  logic                   feed_rst,
  input  logic                   scan_en,

  // lane messages
  input  logic [3:0]             msg_valid,
  input  logic [3:0][3:0]        msg_type,
  input  logic [3:0][13:0]       msg_series,
  input  logic [3:0]             msg_has_bid,
  input  logic [3:0]             msg_has_ask,
  input  logic [3:0][19:0]       msg_bid_size,
  input  logic [3:0][19:0]       msg_ask_size,

  // results from the crossbar
  input  logic [3:0]             ret_valid,
  input  logic [3:0][31:0]       ret_bid,
  input  logic [3:0][31:0]       ret_ask,
  input  logic [3:0]             ret_corrected,
  input  logic [3:0]             ret_poisoned,
  output logic [3:0]             result_release,

  // lane hold
  input  logic [3:0]             xbar_hold,
  output logic [3:0]             lane_hold,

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

  localparam int FIELD_COUNT_BITS = $clog2(FIELD_DEPTH + 1);
  localparam int RESULT_COUNT_BITS = $clog2(RESULT_DEPTH + 1);

  logic [3:0]        record_ready;
  logic [3:0]        take;
  logic [3:0][59:0]  head_fields;
  logic [3:0][65:0]  head_result;
  logic [3:0]        merger_hold;

  logic [1:0]        port_ready;
  logic [1:0]        port_valid;
  logic [1:0][127:0] port_data;

  // per-lane field and result queues
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [FIELD_DEPTH-1:0][59:0]   field_entries;
    logic [59:0]                    field_incoming;
    logic [FIELD_DEPTH-1:0]         field_write_select;
    logic [FIELD_DEPTH-1:0]         field_read_select;
    logic [59:0]                    field_stored_head;
    logic [FIELD_COUNT_BITS-1:0]    field_count;
    logic                           field_pop;

    logic [RESULT_DEPTH-1:0][65:0]  result_entries;
    logic [65:0]                    result_incoming;
    logic [RESULT_DEPTH-1:0]        result_write_select;
    logic [RESULT_DEPTH-1:0]        result_read_select;
    logic [65:0]                    result_stored_head;
    logic [RESULT_COUNT_BITS-1:0]   result_count;
    logic                           result_empty;
    logic                           result_push;
    logic                           result_pop;

    // fields
    assign field_incoming = {msg_ask_size[lane], msg_bid_size[lane], msg_series[lane], msg_type[lane], msg_has_ask[lane], msg_has_bid[lane]};
    assign field_pop = take[lane];

    for (genvar slot = 0; slot < FIELD_DEPTH; slot++) begin : g_field
      logic        entry_clk;
      logic [59:0] stored;

      ofd_clock_gate u_entry_gate (
        .clk         (feed_clk),
        .enable      ((msg_valid[lane] && field_write_select[slot]) || feed_rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= field_incoming;
      end

      assign field_entries[slot] = stored;
    end

    always_ff @(posedge feed_clk) begin
      if (feed_rst) begin
        field_write_select <= FIELD_DEPTH'(1);
        field_read_select <= FIELD_DEPTH'(1);
        field_count <= '0;
      end else begin
        if (msg_valid[lane]) begin
          field_write_select <= {field_write_select[FIELD_DEPTH-2:0], field_write_select[FIELD_DEPTH-1]};
        end
        if (field_pop) begin
          field_read_select <= {field_read_select[FIELD_DEPTH-2:0], field_read_select[FIELD_DEPTH-1]};
        end
        field_count <= field_count + FIELD_COUNT_BITS'(msg_valid[lane]) - FIELD_COUNT_BITS'(field_pop);
      end
    end

    always_comb begin
      field_stored_head = '0;
      for (int slot = 0; slot < FIELD_DEPTH; slot++) begin
        field_stored_head = field_stored_head | ({60{field_read_select[slot]}} & field_entries[slot]);
      end
    end

    assign head_fields[lane] = field_stored_head;
    assign merger_hold[lane] = 32'(field_count) + 32'(msg_valid[lane]) + HOLD_HEADROOM >= FIELD_DEPTH;

    // results, which bypass the queue when it is empty
    assign result_empty = result_count == '0;
    assign result_incoming = {ret_poisoned[lane], ret_corrected[lane], ret_ask[lane], ret_bid[lane]};
    assign result_pop = take[lane] && !result_empty;
    assign result_push = ret_valid[lane] && !(take[lane] && result_empty);

    for (genvar slot = 0; slot < RESULT_DEPTH; slot++) begin : g_result
      logic        entry_clk;
      logic [65:0] stored;

      ofd_clock_gate u_entry_gate (
        .clk         (feed_clk),
        .enable      ((result_push && result_write_select[slot]) || feed_rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= result_incoming;
      end

      assign result_entries[slot] = stored;
    end

    always_ff @(posedge feed_clk) begin
      if (feed_rst) begin
        result_write_select <= RESULT_DEPTH'(1);
        result_read_select <= RESULT_DEPTH'(1);
        result_count <= '0;
      end else begin
        if (result_push) begin
          result_write_select <= {result_write_select[RESULT_DEPTH-2:0], result_write_select[RESULT_DEPTH-1]};
        end
        if (result_pop) begin
          result_read_select <= {result_read_select[RESULT_DEPTH-2:0], result_read_select[RESULT_DEPTH-1]};
        end
        result_count <= result_count + RESULT_COUNT_BITS'(result_push) - RESULT_COUNT_BITS'(result_pop);
      end
    end

    always_comb begin
      result_stored_head = '0;
      for (int slot = 0; slot < RESULT_DEPTH; slot++) begin
        result_stored_head = result_stored_head | ({66{result_read_select[slot]}} & result_entries[slot]);
      end
    end

    // the arriving result goes last through the mux, being the late input
    assign head_result[lane] = result_empty ? result_incoming : result_stored_head;
    assign record_ready[lane] = field_count != '0 && (!result_empty || ret_valid[lane]);
  end

  // lane hold and result credits
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      lane_hold <= '0;
      result_release <= '0;
    end else begin
      lane_hold <= xbar_hold | merger_hold;
      result_release <= take;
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
    assign record[5:4] = pick_second ? 2'(SECOND) : 2'(FIRST);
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
        record_data <= '0;
      end else begin
        record_data <= record;
      end
    end

    assign port_valid[port] = record_valid;
    assign port_data[port] = record_data;
  end

  assign rec0_valid = port_valid[0];
  assign rec0_data = port_data[0];
  assign rec1_valid = port_valid[1];
  assign rec1_data = port_data[1];

endmodule
