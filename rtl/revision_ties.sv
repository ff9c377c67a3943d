// Constant register value, one kit tie cell a bit

module revision_ties #(
  parameter logic [31:0] VALUE = 32'd0
) (
  output logic [31:0] revision
);

  // Every bit keeps a tie cell of its own through synthesis and layout, so a
  // metal-only change can flip one bit by moving its single connection to a
  // spare tie cell of the other value.
  for (genvar b = 0; b < 32; b++) begin : g_bit
    if (VALUE[b]) begin : g_high
      (* keep *) sg13g2_tiehi u_tie (
        .L_HI (revision[b])
      );
    end else begin : g_low
      (* keep *) sg13g2_tielo u_tie (
        .L_LO (revision[b])
      );
    end
  end

endmodule
