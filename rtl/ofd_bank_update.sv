// Update unit of one table bank. An update granted at edge G reads its word at
// G, registers the SEC-DED corrected value at G+1 and the sum at G+2, and writes
// the encoded sum back at G+3. An update that the crossbar marks as matching the
// grant at G-1 or G-2 skips the read and adds to the result or hold register.
// Reads have the port first: a write-back that meets a read waits in a queue of
// four and is written in a later cycle without a read, and a read of a queued
// word takes the queued word in place of the table's. The crossbar refuses a
// read only when the queue is full and a write-back is due. Clearing and window
// accesses use the same port. A window read sees queued words as a read does,
// and a window write drops the queued copy of its word.
module ofd_bank_update #(
  parameter int QUEUE = 4
) (
  input  logic        feed_clk,
  input  logic        feed_rst,
  input  logic        scan_en,

  // clearing
  input  logic        clear_valid,
  input  logic [10:0] clear_word,

  // request, before edge G
  input  logic        grant,
  input  logic [10:0] word,
  input  logic        match_newer,
  input  logic        match_older,
  input  logic        absolute,
  input  logic [31:0] delta,

  // table window, before edge G
  input  logic        win_read,
  input  logic        win_write,
  input  logic [38:0] win_wdata,
  input  logic        win_hold,

  // result register, after edge G+2
  output logic [31:0] result,
  output logic        result_poisoned,
  output logic        result_corrected,

  // error log taps, after edge G+2
  output logic        log_valid,
  output logic        log_uncorrectable,
  output logic [10:0] log_word,

  // write-back queue full, for the crossbar
  output logic        queue_full,

  // raw table word of a window read, after edge G
  output logic [38:0] ram_rdata
);

  logic        table_read;
  logic        ram_enable;
  logic        ram_write;
  logic [38:0] table_rdata;
  logic [10:0] ram_address;
  logic [38:0] ram_wdata;

  logic        read_valid;
  logic        read_from_table;
  logic        read_newer;
  logic        read_older;
  logic        read_absolute;
  logic [31:0] read_delta;
  logic [10:0] read_word;

  logic [31:0] decoded;
  logic        decode_corrected;
  logic        decode_uncorrectable;

  logic        ecc_valid;
  logic [31:0] ecc_value;
  logic        ecc_corrected;
  logic        ecc_poisoned;
  logic        ecc_newer;
  logic        ecc_older;
  logic        ecc_absolute;
  logic [31:0] ecc_delta;
  logic [10:0] ecc_word;

  logic [31:0] base;
  logic        base_poisoned;
  logic [31:0] sum;

  logic        result_valid;
  logic        result_uncorrectable;
  logic [10:0] result_word;
  logic [31:0] hold_value;
  logic        hold_poisoned;

  logic [38:0] encoded;
  logic [38:0] writeback_data;
  logic [38:0] drain_data;
  logic [10:0] write_word;

  logic [QUEUE-1:0]        queue_valid;
  logic [QUEUE-1:0][10:0]  queue_word;
  logic [QUEUE-1:0][38:0]  queue_data;
  logic [QUEUE-1:0]        queue_poisoned;
  logic [QUEUE-1:0]        queue_load;
  logic [QUEUE-1:0]        result_match;
  logic [QUEUE-1:0]        word_match;
  logic [QUEUE-1:0]        free_slot;
  logic [QUEUE-1:0]        insert_slot;
  logic [QUEUE-1:0]        drain_slot;
  logic                    queue_insert;
  logic                    direct_write;
  logic                    queue_drain;
  logic                    queue_busy;
  logic                    written_window;
  logic                    bypass;
  logic [38:0]             bypass_data;
  logic                    bypass_poisoned;

  logic        read_clk;
  logic        ecc_clk;
  logic        result_clk;
  logic        hold_clk;

  // table port, by priority: clearing, a read or window access, the due
  // write-back, a queued write
  assign table_read = (grant && !match_newer && !match_older) || win_read;
  assign queue_insert = result_valid && table_read;
  assign direct_write = result_valid && !table_read;
  assign queue_drain = queue_busy && !result_valid && !table_read && !win_hold && !written_window && !clear_valid;
  assign ram_enable = clear_valid || win_write || table_read || result_valid || queue_drain;
  assign ram_write = clear_valid || win_write || direct_write || queue_drain;

  // The request word and the read decision come late, so they enter the address
  // mux last. Clearing and window writes never meet a due write-back, and a
  // waiting window write stops the drain, so the write data needs no grant.
  always_comb begin
    if (table_read || win_write) begin
      ram_address = word;
    end else if (clear_valid) begin
      ram_address = clear_word;
    end else begin
      ram_address = write_word;
    end
  end

  always_comb begin
    if (clear_valid) begin
      ram_wdata = '0;
    end else if (result_valid) begin
      ram_wdata = writeback_data;
    end else if (win_hold) begin
      ram_wdata = win_wdata;
    end else begin
      ram_wdata = drain_data;
    end
  end

  ofd_table_ram u_table (
    .clk        (feed_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_wdata),
    .read_data  (table_rdata)
  );

  // read stage, edge G
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant;
    end
  end

  // Window accesses load the word too, for the queue lookup in the next cycle.
  ofd_clock_gate u_read_gate (
    .clk         (feed_clk),
    .enable      (grant || win_read || win_write || feed_rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_from_table <= !match_newer && !match_older;
    read_newer <= match_newer;
    read_older <= match_older;
    read_absolute <= absolute;
    read_delta <= delta;
    read_word <= word;
  end

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      written_window <= 1'b0;
    end else begin
      written_window <= win_write;
    end
  end

  // A read of a queued word takes the queued word, which the table would have
  // given after the write. The queue already holds a write-back that met the
  // read, and no slot is written or freed at a read's edge. A queued word is a
  // fresh encoding, so it decodes to its data bits, uncorrectable only when
  // poisoned and never corrected.
  always_comb begin
    bypass = word_match != '0;
    bypass_data = '0;
    bypass_poisoned = 1'b0;
    for (int slot = 0; slot < QUEUE; slot++) begin
      bypass_data = bypass_data | (queue_data[slot] & {39{word_match[slot]}});
      bypass_poisoned = bypass_poisoned | (queue_poisoned[slot] && word_match[slot]);
    end
  end

  assign ram_rdata = bypass ? bypass_data : table_rdata;

  // correction stage, edge G+1
  ofd_secded_dec u_decode (
    .word          (table_rdata),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      ecc_valid <= 1'b0;
    end else begin
      ecc_valid <= read_valid;
    end
  end

  ofd_clock_gate u_ecc_gate (
    .clk         (feed_clk),
    .enable      (read_valid || feed_rst),
    .test_enable (scan_en),
    .gated_clk   (ecc_clk)
  );

  always_ff @(posedge ecc_clk) begin
    ecc_value <= bypass ? bypass_data[31:0] : decoded;
    ecc_corrected <= read_from_table && !bypass && decode_corrected;
    ecc_poisoned <= read_from_table && (bypass ? bypass_poisoned : decode_uncorrectable);
    ecc_newer <= read_newer;
    ecc_older <= read_older;
    ecc_absolute <= read_absolute;
    ecc_delta <= read_delta;
    ecc_word <= read_word;
  end

  // forwarding select and add
  always_comb begin
    if (ecc_newer) begin
      base = result;
      base_poisoned = result_poisoned;
    end else if (ecc_older) begin
      base = hold_value;
      base_poisoned = hold_poisoned;
    end else begin
      base = ecc_value;
      base_poisoned = ecc_poisoned;
    end
  end

  assign sum = (ecc_absolute ? 32'h0 : base) + ecc_delta;

  // result and hold registers, edge G+2
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= ecc_valid;
    end
  end

  ofd_clock_gate u_result_gate (
    .clk         (feed_clk),
    .enable      (ecc_valid || feed_rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= sum;
    result_poisoned <= base_poisoned && !ecc_absolute;
    result_corrected <= ecc_corrected;
    result_uncorrectable <= ecc_poisoned;
    result_word <= ecc_word;
  end

  assign log_valid = result_valid;
  assign log_uncorrectable = result_uncorrectable;
  assign log_word = result_word;

  ofd_clock_gate u_hold_gate (
    .clk         (feed_clk),
    .enable      (result_valid || feed_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_value <= result;
    hold_poisoned <= result_poisoned;
  end

  // write-back queue
  always_comb begin
    logic found;
    logic free_found;
    logic drain_found;
    found = 1'b0;
    free_found = 1'b0;
    drain_found = 1'b0;
    for (int slot = 0; slot < QUEUE; slot++) begin
      result_match[slot] = queue_valid[slot] && queue_word[slot] == result_word;
      word_match[slot] = queue_valid[slot] && queue_word[slot] == read_word;
      free_slot[slot] = !queue_valid[slot] && !free_found;
      free_found = free_found || !queue_valid[slot];
      drain_slot[slot] = queue_valid[slot] && !drain_found;
      drain_found = drain_found || queue_valid[slot];
      found = found || result_match[slot];
    end
    insert_slot = found ? result_match : free_slot;
  end

  assign queue_full = queue_valid == '1;
  assign queue_busy = queue_valid != '0;

  // In the cycle after a window write, the queued copy of its word is dropped
  // and nothing is drained.
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      queue_valid <= '0;
    end else if (queue_insert) begin
      queue_valid <= queue_valid | insert_slot;
    end else if (direct_write) begin
      queue_valid <= queue_valid & ~result_match;
    end else if (written_window) begin
      queue_valid <= queue_valid & ~word_match;
    end else if (queue_drain) begin
      queue_valid <= queue_valid & ~drain_slot;
    end
  end

  for (genvar slot = 0; slot < QUEUE; slot++) begin : g_queue
    logic slot_clk;

    assign queue_load[slot] = queue_insert && insert_slot[slot];

    ofd_clock_gate u_slot_gate (
      .clk         (feed_clk),
      .enable      (queue_load[slot] || feed_rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      queue_word[slot] <= result_word;
      queue_data[slot] <= writeback_data;
      queue_poisoned[slot] <= result_poisoned;
    end
  end

  // The crossbar never grants a read that would overflow the queue.
  always_ff @(posedge feed_clk) begin
    if (!feed_rst) begin
      assert (!(queue_insert && queue_full && result_match == '0));
    end
  end

  // write-back data, the due result or a queued word
  ofd_secded_enc u_encode (
    .data (result),
    .word (encoded)
  );

  // A poisoned result is stored with check bits 1 and 0 inverted, so that the
  // next read finds syndrome 03 and flags it again.
  assign writeback_data = {encoded[38:34], encoded[33:32] ^ {2{result_poisoned}}, encoded[31:0]};

  always_comb begin
    drain_data = '0;
    write_word = result_word;
    for (int slot = 0; slot < QUEUE; slot++) begin
      drain_data = drain_data | (queue_data[slot] & {39{drain_slot[slot]}});
      if (!result_valid && drain_slot[slot]) begin
        write_word = queue_word[slot];
      end
    end
  end

endmodule
