// Revision number wrapper around the kit's tie cells, one cell for each bit.
module tsr_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar n = 0; n < 8; n++) begin : g_bit
    if (VALUE[n]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (revision[n])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (
        .L (revision[n])
      );
    end
  end

endmodule
