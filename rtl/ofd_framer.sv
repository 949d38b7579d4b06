// Lane framer. Accepted beats go into a 128-word reassembly ring, which is
// read back one word per cycle into a four-word buffer that starts at the
// current message. Each cycle the message at the buffer head is issued as a
// byte-aligned window, dropped by its type enable, or found malformed, and
// then the rest of its packet is discarded. Packet ends are kept as byte
// positions in a small queue beside the ring.
module ofd_framer (
  input  logic         feed_clk,
  input  logic         feed_rst,
  input  logic         scan_en,

  // Lane port
  input  logic         lane_valid,
  input  logic         lane_start,
  input  logic         lane_end,
  input  logic [7:0]   lane_byte_valid,
  input  logic [63:0]  lane_data,
  output logic         lane_ready,

  // Configuration and table side
  input  logic [15:0]  type_enable,
  input  logic         init_done,
  input  logic         lane_hold,
  output logic         ev_decoded,
  output logic         ev_dropped,
  output logic         ev_malformed,

  // Window to the extractor
  output logic         win_valid,
  output logic [3:0]   win_type,
  output logic [127:0] win_data,
  input  logic         ext_stall
);

  // A registered ready can admit two more beats, each of which may push two
  // packet ends. The ring limit also keeps ring and buffer below 128 words,
  // so a packet end is never 1,024 bytes ahead and the positions never alias.
  localparam int RING_LIMIT = 118;
  localparam int ENDS_DEPTH = 8;
  localparam int ENDS_LIMIT = ENDS_DEPTH - 4;

  // Ring and end queue pointers
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [2:0] ends_head;
  logic [2:0] ends_tail;
  logic [3:0] ends_count;
  logic [9:0] ends_position [ENDS_DEPTH];

  // Stage 1 IN
  logic        accept;
  logic [3:0]  byte_count;
  logic        packet_open;
  logic        beat_empty;
  logic        capture;
  logic        close_packet;
  logic        stray;
  logic        stray_pending;
  logic        in_valid;
  logic        in_clk;
  logic [63:0] in_data;
  logic        in_end;
  logic [3:0]  in_count;

  assign accept = lane_valid & lane_ready;

  always_comb begin
    byte_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      byte_count = byte_count + 4'(lane_byte_valid[k]);
    end
  end

  // An empty last beat is never written. Like a start beat that arrives in
  // an open packet, it closes the packet at the last word written.
  assign beat_empty = lane_end & (byte_count == 4'd0);
  assign capture = accept & (lane_start | packet_open) & !beat_empty;
  assign close_packet = accept & packet_open & (lane_start | beat_empty);
  assign stray = accept & !lane_start & !packet_open;

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      packet_open <= 1'b0;
      in_valid <= 1'b0;
      stray_pending <= 1'b0;
    end else begin
      if (accept & (lane_start | packet_open)) begin
        packet_open <= !lane_end;
      end
      in_valid <= capture;
      stray_pending <= stray;
    end
  end

  ofd_clock_gate u_in_gate (
    .clk         (feed_clk),
    .enable      (accept | feed_rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= lane_data;
    in_end <= lane_end;
    in_count <= lane_end ? byte_count : 4'd8;
  end

  // Stage 2 BW
  logic [63:0] read_data;
  logic        read_request;

  ofd_reasm_ram u_ring (
    .clk           (feed_clk),
    .write_enable  (in_valid),
    .write_address (write_pointer),
    .write_data    (in_data),
    .read_enable   (read_request),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      write_pointer <= 7'd0;
    end else begin
      write_pointer <= write_pointer + 7'(in_valid);
    end
  end

  // End queue
  logic       ends_push;
  logic       ends_pop;
  logic [6:0] close_word;
  logic [9:0] last_position;
  logic [9:0] push_position;

  // A closing beat and a written last beat never push at the same edge,
  // because the packet is no longer open once its last beat is in the input
  // register.
  assign ends_push = close_packet | (in_valid & in_end);
  assign close_word = write_pointer + 7'(in_valid);
  assign last_position = {write_pointer, 3'b000} + 10'(in_count);
  assign push_position = close_packet ? {close_word, 3'b000} : last_position;

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      ends_head <= 3'd0;
      ends_tail <= 3'd0;
      ends_count <= 4'd0;
    end else begin
      ends_head <= ends_head + 3'(ends_pop);
      ends_tail <= ends_tail + 3'(ends_push);
      ends_count <= ends_count + 4'(ends_push) - 4'(ends_pop);
    end
  end

  generate
    for (genvar e = 0; e < ENDS_DEPTH; e++) begin : g_end
      logic       entry_clk;
      logic [9:0] position;

      ofd_clock_gate u_entry_gate (
        .clk         (feed_clk),
        .enable      ((ends_push & (ends_tail == 3'(e))) | feed_rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        position <= push_position;
      end

      assign ends_position[e] = position;
    end
  endgenerate

  // Stage 3 BR
  logic [2:0] buffer_words;
  logic       read_pending;

  // The buffer may lose words at this edge, but counting them would put the
  // window decision in front of the ring address, so the test ignores them.
  assign read_request = (read_pointer != write_pointer) & (buffer_words + 3'(read_pending) <= 3'd3);

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      read_pointer <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 7'(read_request);
      read_pending <= read_request;
    end
  end

  // Stage 4 WIN, buffer merge
  logic [63:0]  buffer_word [4];
  logic [1:0]   buffer_head;
  logic [63:0]  merged [3];
  logic [2:0]   available_words;
  logic [5:0]   available_bytes;
  logic [6:0]   start_word;
  logic [2:0]   start_byte;
  logic [191:0] source;
  logic [127:0] aligned;
  logic [7:0]   length;
  logic [3:0]   message_type;

  // The word read in the last cycle stands in for the first empty slot
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      merged[j] = (read_pending && buffer_words == 3'(j)) ? read_data : buffer_word[2'(buffer_head + 2'(j))];
    end
  end

  assign available_words = buffer_words + 3'(read_pending);
  assign available_bytes = {available_words, 3'b000} - 6'(start_byte);

  assign source = {merged[2], merged[1], merged[0]};
  assign aligned = 128'(source >> {start_byte, 3'b000});
  assign length = aligned[7:0];
  assign message_type = aligned[11:8];

  // Packet end checks
  logic       end_known;
  logic [9:0] end_position;
  logic [9:0] remaining;
  logic [6:0] end_word;
  logic [6:0] words_left;

  assign end_known = ends_count != 4'd0;
  assign end_position = ends_position[ends_head];
  assign remaining = end_position - {start_word, start_byte};
  assign end_word = 7'((end_position + 10'd7) >> 3);
  assign words_left = end_word - start_word;

  // Decision
  logic       discarding;
  logic       act;
  logic       have_header;
  logic       length_bad;
  logic       past_end;
  logic       at_end;
  logic       one_left;
  logic       message;
  logic       issue;
  logic       drop;
  logic       malformed;
  logic       exact_end;
  logic       discard_done;
  logic [4:0] message_end;
  logic [2:0] consumed;
  logic [2:0] next_start_byte;
  logic       next_discarding;

  assign act = !discarding & !ext_stall & !lane_hold;
  assign have_header = available_bytes != 6'd0;
  assign length_bad = (length < 8'd2) | (length > 8'd16);
  assign at_end = end_known & (remaining == 10'd0);
  assign one_left = end_known & (remaining == 10'd1);
  assign past_end = end_known & ({2'b00, length} > remaining);
  assign exact_end = end_known & ({2'b00, length} == remaining);

  // A stray beat takes the malformed pulse of this cycle, so a malformed
  // message waits one cycle for its own.
  assign malformed = act & !at_end & !stray_pending & (one_left | (have_header & (length_bad | past_end)));
  assign message = act & !at_end & !one_left & have_header & !length_bad & !past_end & ({2'b00, available_bytes} >= length);
  assign issue = message & type_enable[message_type];
  assign drop = message & !type_enable[message_type];
  assign discard_done = discarding & end_known & (words_left <= 7'(available_words));
  assign message_end = 5'(start_byte) + length[4:0];

  always_comb begin
    consumed = 3'd0;
    next_start_byte = start_byte;
    next_discarding = discarding;
    ends_pop = 1'b0;
    if (act & at_end) begin
      consumed = 3'(start_byte != 3'd0);
      next_start_byte = 3'd0;
      ends_pop = 1'b1;
    end else if (malformed) begin
      next_discarding = 1'b1;
    end else if (message & exact_end) begin
      consumed = 3'((message_end + 5'd7) >> 3);
      next_start_byte = 3'd0;
      ends_pop = 1'b1;
    end else if (message) begin
      consumed = 3'(message_end[4:3]);
      next_start_byte = message_end[2:0];
    end else if (discard_done) begin
      consumed = 3'(words_left);
      next_start_byte = 3'd0;
      next_discarding = 1'b0;
      ends_pop = 1'b1;
    end else if (discarding & (available_words != 3'd0)) begin
      consumed = available_words;
      next_start_byte = 3'd0;
    end
  end

  // Buffer and message start
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      buffer_words <= 3'd0;
      buffer_head <= 2'd0;
      start_word <= 7'd0;
      start_byte <= 3'd0;
      discarding <= 1'b0;
    end else begin
      buffer_words <= available_words - consumed;
      buffer_head <= buffer_head + 2'(consumed);
      start_word <= start_word + 7'(consumed);
      start_byte <= next_start_byte;
      discarding <= next_discarding;
    end
  end

  // The buffer is a circle of four slots, and the read word goes into the
  // slot behind the last one held, whatever this cycle consumes.
  logic [1:0] fill_slot;

  assign fill_slot = buffer_head + 2'(buffer_words);

  generate
    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic        slot_clk;
      logic [63:0] word;

      ofd_clock_gate u_slot_gate (
        .clk         (feed_clk),
        .enable      ((read_pending & (fill_slot == 2'(i))) | feed_rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= read_data;
      end

      assign buffer_word[i] = word;
    end
  endgenerate

  // Window register
  logic         window_clk;
  logic [127:0] byte_keep;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      byte_keep[8*m +: 8] = {8{5'(m) < length[4:0]}};
    end
  end

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      win_valid <= 1'b0;
    end else if (!ext_stall) begin
      win_valid <= issue;
    end
  end

  ofd_clock_gate u_window_gate (
    .clk         (feed_clk),
    .enable      (!ext_stall | feed_rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_data <= aligned & byte_keep;
    win_type <= message_type;
  end

  // Counter events and ready
  logic [6:0] ring_words;
  logic [3:0] ends_owed;

  assign ring_words = write_pointer - read_pointer;
  assign ends_owed = ends_count + 4'(in_valid & in_end);

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      ev_decoded <= 1'b0;
      ev_dropped <= 1'b0;
      ev_malformed <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      ev_decoded <= issue;
      ev_dropped <= drop;
      ev_malformed <= stray_pending | malformed;
      lane_ready <= init_done & (8'(ring_words) + 8'(in_valid) <= 8'(RING_LIMIT)) & (ends_owed <= 4'(ENDS_LIMIT));
    end
  end

endmodule
