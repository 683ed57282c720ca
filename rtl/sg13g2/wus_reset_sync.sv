// Reset synchronizer for SG13G2

module wus_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first;
  logic released;
  logic retimed;

  // Release on the clock edge
  sg13g2_dfrbp_1 u_first (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_in_n),
    .Q       (first),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_second (
    .CLK     (clk),
    .D       (first),
    .RESET_B (rst_in_n),
    .Q       (released),
    .Q_N     ()
  );

  // Retime the assertion too
  wus_sync u_retime (
    .clk (clk),
    .d   (released),
    .q   (retimed)
  );

  // Bypass for scan
  assign rst_out_n = scan_mode ? rst_in_n : retimed;

endmodule
