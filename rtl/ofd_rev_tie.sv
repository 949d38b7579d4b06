// Metal revision of the block, read in ID[3:0]
// Each bit is the output of a tie cell of its own, which synthesis keeps (tools/synth.tcl) and
// the layout places beside a spare-cell group (doc/plan.rst, Spare cells), so that a metal-only
// revision sets another value by joining a bit's net to the group's tie cell of the other level.
module ofd_rev_tie #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] value
);

  for (genvar b = 0; b < 4; b++) begin : g_bit
    if (VALUE[b]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (.H (value[b]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (.L (value[b]));
    end
  end

endmodule
