// Hsiao (39,32) check-bit encoder
module ofd_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] word
);

  localparam logic [31:0][6:0] COLUMN = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check = check ^ COLUMN[i];
      end
    end
  end

  assign word = {check, data};

endmodule
