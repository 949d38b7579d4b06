// Lane price scaler. Each side's field is multiplied by the scale of its
// denominator code, modulo 2^32, in two stages: MUL1 forms the products by
// the low and high bytes of the scale, and MUL2 adds them and registers the
// lane request. Every other field travels along with its message.
module ofd_price_scale (
  input  logic        feed_clk,
  input  logic        feed_rst,
  input  logic        scan_en,

  // Fields from the extractor
  input  logic        fld_valid,
  input  logic [3:0]  fld_type,
  input  logic [13:0] fld_series,
  input  logic [3:0]  fld_code,
  input  logic        fld_has_bid,
  input  logic        fld_has_ask,
  input  logic        fld_absolute,
  input  logic [31:0] fld_bid,
  input  logic [31:0] fld_ask,
  input  logic [19:0] fld_bid_size,
  input  logic [19:0] fld_ask_size,

  // Scale lookup
  output logic [3:0]  scale_code,
  input  logic [15:0] scale_value,

  // Lane request
  output logic        msg_valid,
  output logic [3:0]  msg_type,
  output logic [13:0] msg_series,
  output logic        msg_has_bid,
  output logic        msg_has_ask,
  output logic        msg_absolute,
  output logic [31:0] msg_bid,
  output logic [31:0] msg_ask,
  output logic [19:0] msg_bid_size,
  output logic [19:0] msg_ask_size
);

  // MUL1
  logic        mul_valid;
  logic        mul_clk;
  logic [3:0]  mul_type;
  logic [13:0] mul_series;
  logic        mul_has_bid;
  logic        mul_has_ask;
  logic        mul_absolute;
  logic [19:0] mul_bid_size;
  logic [19:0] mul_ask_size;
  logic [31:0] bid_low;
  logic [23:0] bid_high;
  logic [31:0] ask_low;
  logic [23:0] ask_high;

  assign scale_code = fld_code;

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= fld_valid;
    end
  end

  ofd_clock_gate u_mul_gate (
    .clk         (feed_clk),
    .enable      (fld_valid | feed_rst),
    .test_enable (scan_en),
    .gated_clk   (mul_clk)
  );

  // The high byte's product only reaches bits 31:8, so it is kept to 24 bits.
  always_ff @(posedge mul_clk) begin
    mul_type <= fld_type;
    mul_series <= fld_series;
    mul_has_bid <= fld_has_bid;
    mul_has_ask <= fld_has_ask;
    mul_absolute <= fld_absolute;
    mul_bid_size <= fld_bid_size;
    mul_ask_size <= fld_ask_size;
    bid_low <= fld_bid * {24'b0, scale_value[7:0]};
    bid_high <= fld_bid[23:0] * {16'b0, scale_value[15:8]};
    ask_low <= fld_ask * {24'b0, scale_value[7:0]};
    ask_high <= fld_ask[23:0] * {16'b0, scale_value[15:8]};
  end

  // MUL2
  logic msg_clk;

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      msg_valid <= 1'b0;
    end else begin
      msg_valid <= mul_valid;
    end
  end

  ofd_clock_gate u_msg_gate (
    .clk         (feed_clk),
    .enable      (mul_valid | feed_rst),
    .test_enable (scan_en),
    .gated_clk   (msg_clk)
  );

  always_ff @(posedge msg_clk) begin
    msg_type <= mul_type;
    msg_series <= mul_series;
    msg_has_bid <= mul_has_bid;
    msg_has_ask <= mul_has_ask;
    msg_absolute <= mul_absolute;
    msg_bid_size <= mul_bid_size;
    msg_ask_size <= mul_ask_size;
    msg_bid <= bid_low + {bid_high, 8'b0};
    msg_ask <= ask_low + {ask_high, 8'b0};
  end

endmodule
