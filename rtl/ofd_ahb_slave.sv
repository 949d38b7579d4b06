// The slave serves the register map on the fabric clock, decoding each transfer in its
// address phase. STATUS is served here with no wait state, every other register goes
// through the bridge while hreadyout is held low, and a bad size, alignment or address,
// or a feed domain in reset, gives the two-cycle ERROR.
module ofd_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // bridge
  output logic        bus_start,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_idle,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata,
  input  logic        feed_in_reset
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic        status;
  logic        status_write;
  logic        pending_write;
  logic [9:0]  pending_addr;

  // address phase decode
  logic       take;
  logic [9:0] word;
  logic       mapped;
  logic       refused;
  logic       status_access;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1] & ((state == STATE_IDLE) | (state == STATE_ERROR_SECOND));
  assign word = ahb_haddr[11:2];

  always_comb begin
    mapped = 1'b0;
    if (word[9:7] == 3'd0) begin
      if (word[6]) begin
        mapped = 1'b1;
      end else begin
        case (word[5:4])
          2'd0:    mapped = word[3:0] <= 4'h9;
          2'd3:    mapped = word[3:0] <= 4'h8;
          default: mapped = 1'b1;
        endcase
      end
    end
  end

  assign refused       = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~mapped | feed_in_reset;
  assign status_access = word == 10'h002;

  // transfer state
  assign bus_start = (state == STATE_START) & bus_idle & ~feed_in_reset;
  assign bus_write = pending_write;
  assign bus_addr  = pending_addr;
  assign bus_wdata = ahb_hwdata;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      state        <= STATE_IDLE;
      status_write <= 1'b0;
    end else begin
      status_write <= take & ~refused & status_access & ahb_hwrite;
      case (state)
        STATE_START: begin
          if (feed_in_reset) begin
            state <= STATE_ERROR_FIRST;
          end else if (bus_idle) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (bus_done & bus_error) begin
            state <= STATE_ERROR_FIRST;
          end else if (bus_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
        end
        default: begin
          if (take & refused) begin
            state <= STATE_ERROR_FIRST;
          end else if (take & ~status_access) begin
            state <= STATE_START;
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (take) begin
      pending_write <= ahb_hwrite;
      pending_addr  <= word;
    end
  end

  // read data
  always_ff @(posedge fabric_clk) begin
    if (take & status_access & ~ahb_hwrite) begin
      ahb_hrdata <= {31'd0, status};
    end else if ((state == STATE_WAIT) & bus_done) begin
      ahb_hrdata <= bus_rdata;
    end
  end

  // STATUS, sticky feed reset
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst | feed_in_reset) begin
      status <= 1'b1;
    end else if (status_write & ahb_hwdata[0]) begin
      status <= 1'b0;
    end
  end

  // Outputs are forced while the fabric reset is asserted, so the bus sees a ready,
  // OKAY slave from the first reset cycle on rather than one edge later.
  assign ahb_hreadyout = fabric_rst | (state == STATE_IDLE) | (state == STATE_ERROR_SECOND);
  assign ahb_hresp     = ~fabric_rst & ((state == STATE_ERROR_FIRST) | (state == STATE_ERROR_SECOND));

endmodule
