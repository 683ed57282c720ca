// Reset synchronizer for ASAP7

module wus_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_n;
  logic released;
  logic retimed;

  // Release on the clock edge. The cell has only QN, so the second stage is
  // cleared through SETN: the stages then join with no inverter between them.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (released)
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
