// Lane field extractor. The LAY stage sends the window's type to the layout
// lookup and registers the returned descriptors with the window, and the EXT
// stage runs EXTRACTORS field units in parallel and routes each value to its
// role. A layout that uses a descriptor at index EXTRACTORS or above takes a
// second EXT cycle for the upper descriptors, and ext_stall holds the window
// and LAY stages meanwhile.
module ofd_extractor #(
  parameter int EXTRACTORS = 6
) (
  input  logic         feed_clk,
  input  logic         feed_rst,
  input  logic         scan_en,

  // Window from the framer
  input  logic         win_valid,
  input  logic [3:0]   win_type,
  input  logic [127:0] win_data,
  output logic         ext_stall,

  // Layout lookup
  output logic [3:0]   lay_type,
  input  logic [127:0] lay_desc,

  // Fields to the price scaler
  output logic         fld_valid,
  output logic [3:0]   fld_type,
  output logic [13:0]  fld_series,
  output logic [3:0]   fld_code,
  output logic         fld_has_bid,
  output logic         fld_has_ask,
  output logic         fld_absolute,
  output logic [31:0]  fld_bid,
  output logic [31:0]  fld_ask,
  output logic [19:0]  fld_bid_size,
  output logic [19:0]  fld_ask_size
);

  localparam int UPPER = 8 - EXTRACTORS;

  initial assert (EXTRACTORS >= 4 && EXTRACTORS <= 8);

  // Layout lookup
  logic long_layout;

  assign lay_type = win_type;

  always_comb begin
    long_layout = 1'b0;
    for (int j = EXTRACTORS; j < 8; j++) begin
      long_layout = long_layout | (lay_desc[16*j+13 +: 3] != 3'd0);
    end
  end

  // LAY registers
  logic         lay_valid;
  logic         lay_clk;
  logic [127:0] lay_window;
  logic [3:0]   lay_window_type;
  logic [15:0]  unit_desc [EXTRACTORS];
  logic         second;

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      lay_valid <= 1'b0;
      ext_stall <= 1'b0;
      second <= 1'b0;
    end else begin
      if (!ext_stall) begin
        lay_valid <= win_valid;
      end
      ext_stall <= !ext_stall & win_valid & long_layout;
      second <= ext_stall;
    end
  end

  ofd_clock_gate u_lay_gate (
    .clk         (feed_clk),
    .enable      (!ext_stall | feed_rst),
    .test_enable (scan_en),
    .gated_clk   (lay_clk)
  );

  always_ff @(posedge lay_clk) begin
    lay_window <= win_data;
    lay_window_type <= win_type;
  end

  // The upper descriptors wait in their own registers and move into the
  // first units at the stall edge, to keep a select off the shifter path.
  generate
    if (UPPER > 0) begin : g_upper
      logic [15:0] upper_desc [UPPER];

      always_ff @(posedge lay_clk) begin
        for (int j = 0; j < UPPER; j++) begin
          upper_desc[j] <= lay_desc[16*(EXTRACTORS+j) +: 16];
        end
      end

      always_ff @(posedge feed_clk) begin
        for (int i = 0; i < EXTRACTORS; i++) begin
          if (!ext_stall) begin
            unit_desc[i] <= lay_desc[16*i +: 16];
          end else if (i < UPPER) begin
            unit_desc[i] <= upper_desc[i];
          end else begin
            unit_desc[i] <= 16'd0;
          end
        end
      end
    end else begin : g_no_upper
      always_ff @(posedge feed_clk) begin
        for (int i = 0; i < EXTRACTORS; i++) begin
          unit_desc[i] <= lay_desc[16*i +: 16];
        end
      end
    end
  endgenerate

  // Field units
  logic [31:0] unit_value [EXTRACTORS];

  generate
    for (genvar i = 0; i < EXTRACTORS; i++) begin : g_unit
      ofd_field_extract u_field (
        .window    (lay_window),
        .offset    (unit_desc[i][6:0]),
        .width     (unit_desc[i][11:7]),
        .is_signed (unit_desc[i][12]),
        .value     (unit_value[i])
      );
    end
  endgenerate

  // Role routing
  logic [31:0] role_value [1:7];
  logic        bid_present;
  logic        ask_present;

  always_comb begin
    for (int r = 1; r < 8; r++) begin
      role_value[r] = 32'd0;
      for (int i = 0; i < EXTRACTORS; i++) begin
        if (unit_desc[i][15:13] == 3'(r)) begin
          role_value[r] = role_value[r] | unit_value[i];
        end
      end
    end
    bid_present = 1'b0;
    ask_present = 1'b0;
    for (int i = 0; i < EXTRACTORS; i++) begin
      bid_present = bid_present | (unit_desc[i][15:13] == 3'd3);
      ask_present = ask_present | (unit_desc[i][15:13] == 3'd4);
    end
  end

  // EXT registers
  logic fld_clk;

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      fld_valid <= 1'b0;
    end else begin
      fld_valid <= lay_valid & !ext_stall;
    end
  end

  ofd_clock_gate u_fld_gate (
    .clk         (feed_clk),
    .enable      (lay_valid | feed_rst),
    .test_enable (scan_en),
    .gated_clk   (fld_clk)
  );

  // The second cycle adds the upper fields to those of the first, and the
  // roles never repeat in a committed layout, so an OR joins them.
  always_ff @(posedge fld_clk) begin
    fld_type <= lay_window_type;
    fld_series <= (second ? fld_series : 14'd0) | role_value[1][13:0];
    fld_code <= (second ? fld_code : 4'd0) | role_value[2][3:0];
    fld_bid <= (second ? fld_bid : 32'd0) | role_value[3];
    fld_ask <= (second ? fld_ask : 32'd0) | role_value[4];
    fld_bid_size <= (second ? fld_bid_size : 20'd0) | role_value[5][19:0];
    fld_ask_size <= (second ? fld_ask_size : 20'd0) | role_value[6][19:0];
    fld_absolute <= (second & fld_absolute) | role_value[7][0];
    fld_has_bid <= (second & fld_has_bid) | bid_present;
    fld_has_ask <= (second & fld_has_ask) | ask_present;
  end

endmodule
