// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module tb_scan_shift;

  import scan_chains_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  // The fabric clock runs at the shift period too, a quarter period behind the feed clock.
  localparam real FABRIC_DELAY_NS = 2.5;
  localparam int PATTERN_BITS = 200;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS;

  // Ports
  logic         feed_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         feed_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         lane0_valid = 1'b0, lane1_valid = 1'b0, lane2_valid = 1'b0, lane3_valid = 1'b0;
  logic         lane0_start = 1'b0, lane1_start = 1'b0, lane2_start = 1'b0, lane3_start = 1'b0;
  logic         lane0_end = 1'b0, lane1_end = 1'b0, lane2_end = 1'b0, lane3_end = 1'b0;
  logic [7:0]   lane0_byte_valid = '0, lane1_byte_valid = '0, lane2_byte_valid = '0, lane3_byte_valid = '0;
  logic [63:0]  lane0_data = '0, lane1_data = '0, lane2_data = '0, lane3_data = '0;
  logic         lane0_ready, lane1_ready, lane2_ready, lane3_ready;
  logic         rec0_valid, rec1_valid;
  logic [127:0] rec0_data, rec1_data;
  logic         rec0_ready = 1'b1, rec1_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout, ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  mazurka_ofd dut (.*);

  // Clocks
  always #(SHIFT_PERIOD_NS / 2) feed_clk = ~feed_clk;

  initial begin
    #(FABRIC_DELAY_NS);
    forever #(SHIFT_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  // Patterns
  bit stream [CHAINS][SHIFT_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        stream[chain][cycle] = $urandom_range(1, 0);
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end
  end

  // Each chain's input changes on the falling edge of its clock, and its output is
  // compared there too, just before the new bit goes in. A bit driven at falling edge k
  // reaches scan_out after CHAIN_LENGTH rising edges, at falling edge k + CHAIN_LENGTH.
  task automatic shift(input bit fabric);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (fabric) begin
        @(negedge fabric_clk);
      end else begin
        @(negedge feed_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_FABRIC[chain] != fabric) begin
          continue;
        end
        if (cycle >= CHAIN_LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle - CHAIN_LENGTH[chain];
              first_seen[chain] = scan_out[chain];
            end
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end
  endtask

  // Run
  int failed = 0;
  int flops = 0;

  initial begin
    fork
      shift(1'b0);
      shift(1'b1);
    join
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      if (mismatches[chain] == 0 && checked[chain] >= PATTERN_BITS) begin
        $display("PASS chain_%0d: %0d bits through %0d flops on %s, %s", chain, checked[chain],
                 CHAIN_LENGTH[chain], CHAIN_ON_FABRIC[chain] ? "fabric_clk" : "feed_clk",
                 CHAIN_INVERTS[chain] ? "inverted" : "not inverted");
      end else begin
        failed++;
        $display("FAIL chain_%0d: %0d of %0d bits wrong through %0d flops, first at bit %0d (scan_out %b)",
                 chain, mismatches[chain], checked[chain], CHAIN_LENGTH[chain], first_bad[chain],
                 first_seen[chain]);
      end
    end
    if (failed == 0) begin
      $display("PASS scan_shift: %0d chains, %0d flops, %0d shift cycles at %.0f ns", CHAINS, flops,
               SHIFT_CYCLES, SHIFT_PERIOD_NS);
    end else begin
      $error("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((SHIFT_CYCLES + 10) * SHIFT_PERIOD_NS * 1.0ns);
    $error("FAIL scan_shift: watchdog");
    $finish;
  end

endmodule
