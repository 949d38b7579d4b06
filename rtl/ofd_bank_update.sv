// Update unit of one table bank. An update granted at edge G reads its word at
// G, registers the SEC-DED corrected value at G+1 and the sum at G+2, and writes
// the encoded sum back at G+3. An update that the crossbar marks as matching the
// grant at G-1 or G-2 skips the read and adds to the result or hold register.
// Clearing and window accesses use the same port, and the crossbar schedules
// them so that no two accesses meet.
module ofd_bank_update (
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

  // result register, after edge G+2
  output logic [31:0] result,
  output logic        result_poisoned,
  output logic        result_corrected,

  // error log taps, after edge G+2
  output logic        log_valid,
  output logic        log_uncorrectable,
  output logic [10:0] log_word,

  // raw table word, after edge G
  output logic [38:0] ram_rdata
);

  logic        table_read;
  logic        ram_enable;
  logic        ram_write;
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

  logic        read_clk;
  logic        ecc_clk;
  logic        result_clk;
  logic        hold_clk;

  // table port
  assign table_read = (grant && !match_newer && !match_older) || win_read;
  assign ram_enable = clear_valid || result_valid || win_write || table_read;
  assign ram_write = clear_valid || result_valid || win_write;

  // The request word is the late input, so it enters the address mux last.
  always_comb begin
    if (clear_valid) begin
      ram_address = clear_word;
    end else if (result_valid) begin
      ram_address = result_word;
    end else begin
      ram_address = word;
    end
  end

  always_comb begin
    if (clear_valid) begin
      ram_wdata = '0;
    end else if (result_valid) begin
      ram_wdata = writeback_data;
    end else begin
      ram_wdata = win_wdata;
    end
  end

  ofd_table_ram u_table (
    .clk        (feed_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_wdata),
    .read_data  (ram_rdata)
  );

  // read stage, edge G
  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant;
    end
  end

  ofd_clock_gate u_read_gate (
    .clk         (feed_clk),
    .enable      (grant || feed_rst),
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

  // correction stage, edge G+1
  ofd_secded_dec u_decode (
    .word          (ram_rdata),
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
    ecc_value <= decoded;
    ecc_corrected <= read_from_table && decode_corrected;
    ecc_poisoned <= read_from_table && decode_uncorrectable;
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

  // write-back, edge G+3
  ofd_secded_enc u_encode (
    .data (result),
    .word (encoded)
  );

  // A poisoned result is stored with check bits 1 and 0 inverted, so that the
  // next read finds syndrome 03 and flags it again.
  assign writeback_data = {encoded[38:34], encoded[33:32] ^ {2{result_poisoned}}, encoded[31:0]};

endmodule
