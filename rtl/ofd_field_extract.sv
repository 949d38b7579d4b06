// One field unit: offset shift, width mask and sign extension of a window field
module ofd_field_extract (
  input  logic [127:0] window,
  input  logic [6:0]   offset,
  input  logic [4:0]   width,
  input  logic         is_signed,
  output logic [31:0]  value
);

  logic [31:0] shifted;
  logic        sign;

  assign shifted = 32'(window >> offset);
  assign sign = is_signed & shifted[width];

  // Bits above the field's top bit take its sign or 0
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      value[i] = (5'(i) <= width) ? shifted[i] : sign;
    end
  end

endmodule
