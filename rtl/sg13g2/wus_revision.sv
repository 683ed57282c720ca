// Metal revision for SG13G2

module wus_revision (
  output logic [7:0] metal_revision
);

  // Take each bit from a tie cell of its own, with a spare tie of the
  // other value beside it. A metal-only change moves the bit's wire from
  // one to the other, so the cells are kept through synthesis and layout.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (metal_revision[bit_index])
    );

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI ()
    );
  end

endmodule
