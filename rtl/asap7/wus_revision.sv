// Metal revision for ASAP7

module wus_revision (
  output logic [7:0] metal_revision
);

  // Take each bit from a tie cell of its own, with a spare tie of the
  // other value beside it. A metal-only change moves the bit's wire from
  // one to the other, so the cells are kept through synthesis and layout.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (metal_revision[bit_index])
    );

    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H ()
    );
  end

endmodule
