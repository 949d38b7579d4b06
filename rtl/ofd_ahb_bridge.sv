// The bridge carries one AHB-Lite transfer at a time from the fabric domain to the feed domain.
// The fabric side raises request with its address and data registers loaded, and the feed side
// copies them, runs the transfer in the configuration and raises acknowledge with the reply loaded.
// Both lines are four-phase and cross through two-stage synchronizers. The data registers carry no
// reset, so a reset on one side never disturbs a word that the other side may still be reading.
module ofd_ahb_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        feed_clk,
  input  logic        feed_rst,

  // fabric side
  input  logic        bus_start,
  input  logic        bus_write,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_idle,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_rdata,
  output logic        feed_in_reset,

  // feed side
  output logic        config_req,
  output logic        config_write,
  output logic [9:0]  config_addr,
  output logic [31:0] config_wdata,
  input  logic        config_done,
  input  logic [31:0] config_rdata,
  input  logic        config_error,
  input  logic [31:0] config_rdata_late
);

  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        fabric_in_reset;

  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic [31:0] reply_rdata;
  logic        reply_error;

  // synchronizers
  ofd_sync u_request_sync (
    .clk (feed_clk),
    .d   (request),
    .q   (request_seen)
  );

  ofd_sync u_fabric_reset_sync (
    .clk (feed_clk),
    .d   (fabric_rst),
    .q   (fabric_in_reset)
  );

  ofd_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  ofd_sync u_feed_reset_sync (
    .clk (fabric_clk),
    .d   (feed_rst),
    .q   (feed_in_reset)
  );

  // fabric handshake
  logic finish;

  assign bus_idle = ~request & ~acknowledge_seen;
  assign finish   = request & (acknowledge_seen | feed_in_reset);

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      request  <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      bus_done <= finish;
      if (bus_start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
    end
  end

  // fabric data
  always_ff @(posedge fabric_clk) begin
    if (bus_start) begin
      request_write <= bus_write;
      request_addr  <= bus_addr;
      request_wdata <= bus_wdata;
    end
  end

  // A feed reset ends the transfer with ERROR. An acknowledge seen at the same edge wins,
  // because the reply was complete before that reset.
  always_ff @(posedge fabric_clk) begin
    if (finish) begin
      bus_rdata <= reply_rdata;
      bus_error <= ~acknowledge_seen | reply_error;
    end
  end

  // feed handshake
  logic armed;
  logic busy;
  logic accept;

  // A request is accepted only once it has been seen low since the last accept or the
  // end of a feed reset. A request that a fabric reset withdraws while we are busy is
  // therefore finished without acknowledge, and a new one is taken after it.
  assign accept = request_seen & armed & ~busy & ~acknowledge & ~fabric_in_reset;

  always_ff @(posedge feed_clk) begin
    if (feed_rst) begin
      armed       <= 1'b0;
      busy        <= 1'b0;
      acknowledge <= 1'b0;
      config_req  <= 1'b0;
    end else begin
      config_req <= accept;
      if (accept) begin
        armed <= 1'b0;
      end else if (~request_seen | fabric_in_reset) begin
        armed <= 1'b1;
      end
      if (accept) begin
        busy <= 1'b1;
      end else if (config_done) begin
        busy <= 1'b0;
      end
      if (busy & config_done) begin
        acknowledge <= request_seen & ~armed;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // feed copies of the request
  always_ff @(posedge feed_clk) begin
    if (accept) begin
      config_write <= request_write;
      config_addr  <= request_addr;
      config_wdata <= request_wdata;
    end
  end

  // reply
  // A word that the configuration answers a cycle late is ORed in as it comes, so the reply
  // holds the read mux's word and the late word together.
  logic [31:0] reply_next;

  assign reply_next = (busy & config_done) ? config_rdata : reply_rdata;

  always_ff @(posedge feed_clk) begin
    reply_rdata <= reply_next | config_rdata_late;
    if (busy & config_done) begin
      reply_error <= config_error;
    end
  end

endmodule
