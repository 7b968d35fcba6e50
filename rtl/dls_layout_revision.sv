// Layout revision as one tie cell a bit, which a metal-only change can rewire.
module dls_layout_revision #(
  parameter logic [3:0] REVISION = 4'd0
) (
  output logic [3:0] revision
);

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (revision[bit_index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (
        .L (revision[bit_index])
      );
    end
  end

endmodule
