// Metal revision field, read from one tie cell a bit with a tie of the other value beside it.
module ndp_metal_rev #(
  parameter logic [7:0] REVISION = 8'd1
) (
  output logic [7:0] revision
);

  // Each bit's unused tie stands beside the one that drives it, so that a metal-only change can
  // move the bit's net from one to the other. Synthesis and layout keep both as cells of their own.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (REVISION[index]) begin : g_high
      TIELOx1_ASAP7_75t_R u_low  (.L ());
      TIEHIx1_ASAP7_75t_R u_high (.H (revision[index]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_low  (.L (revision[index]));
      TIEHIx1_ASAP7_75t_R u_high (.H ());
    end
  end

endmodule
