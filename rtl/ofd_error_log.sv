// First-error logs of the tables. Each log takes, one edge after the result registers, the
// lowest-numbered table whose update read was uncorrectable (or corrected), and keeps it until
// a clear. An event at the edge of a clear is kept, so no error after a clear is lost.
module ofd_error_log (
  input  logic              feed_clk,
  input  logic              feed_rst,
  input  logic              scan_en,

  input  logic              clear,

  // result registers of the sixteen update units, after edge G+2
  input  logic [15:0]       table_valid,
  input  logic [15:0]       table_corrected,
  input  logic [15:0]       table_uncorrectable,
  input  logic [15:0][10:0] table_word,

  // entries: bit 15 valid, bit 14 side, bits 13:0 series
  output logic [15:0]       poisoned_entry,
  output logic [15:0]       corrected_entry
);

  typedef struct packed {
    logic        seen;
    logic [3:0]  table_index;
    logic [10:0] word;
  } pick_t;

  // The lower half wins wherever it has an event. The selection is a tree of four levels
  // rather than a priority chain, because the sixteen tables lie across the whole block.
  function automatic pick_t pick(pick_t low, pick_t high);
    return low.seen ? low : high;
  endfunction

  logic [1:0][15:0] event_tables;
  logic [1:0][15:0] entries;

  assign event_tables[0] = table_valid & table_uncorrectable;
  assign event_tables[1] = table_valid & table_corrected;

  for (genvar kind = 0; kind < 2; kind++) begin : g_log
    pick_t       level_0 [16];
    pick_t       level_1 [8];
    pick_t       level_2 [4];
    pick_t       level_3 [2];
    pick_t       first;
    logic        seen;
    logic [14:0] found;
    logic        log_clk;
    logic [15:0] entry;

    for (genvar t = 0; t < 16; t++) begin : g_leaf
      assign level_0[t] = '{seen: event_tables[kind][t], table_index: 4'(t), word: table_word[t]};
    end
    for (genvar i = 0; i < 8; i++) begin : g_level_1
      assign level_1[i] = pick(level_0[2 * i], level_0[2 * i + 1]);
    end
    for (genvar i = 0; i < 4; i++) begin : g_level_2
      assign level_2[i] = pick(level_1[2 * i], level_1[2 * i + 1]);
    end
    for (genvar i = 0; i < 2; i++) begin : g_level_3
      assign level_3[i] = pick(level_2[2 * i], level_2[2 * i + 1]);
    end
    assign first = pick(level_3[0], level_3[1]);

    assign seen  = first.seen;
    assign found = {first.table_index[3], first.word, first.table_index[2:0]};

    ofd_clock_gate u_gate (
      .clk         (feed_clk),
      .enable      (feed_rst | clear | (seen & ~entry[15])),
      .test_enable (scan_en),
      .gated_clk   (log_clk)
    );

    // The gate opens only for a reset, a clear, or an event while empty.
    always_ff @(posedge log_clk) begin
      if (feed_rst | (clear & ~seen)) begin
        entry <= '0;
      end else begin
        entry <= {1'b1, found};
      end
    end

    assign entries[kind] = entry;
  end

  assign poisoned_entry  = entries[0];
  assign corrected_entry = entries[1];

endmodule
