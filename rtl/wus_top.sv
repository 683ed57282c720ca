// Tricot-WUS top level

module wus_top #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  // RE stream
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [31:0] re_data,
  input  logic        re_symbol_last,
  input  logic        re_subframe_last,

  // decision
  output logic        dec_valid,
  output logic [1:0]  dec_status,
  output logic [2:0]  dec_group,
  output logic [1:0]  dec_offset,
  output logic        irq,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // placeholder body until the units land
  assign re_ready    = 1'b0;
  assign dec_valid   = 1'b0;
  assign dec_status  = 2'd0;
  assign dec_group   = 3'd0;
  assign dec_offset  = 2'd0;
  assign irq         = 1'b0;
  assign axi_awready = 1'b0;
  assign axi_wready  = 1'b0;
  assign axi_bvalid  = 1'b0;
  assign axi_bresp   = 2'd0;
  assign axi_arready = 1'b0;
  assign axi_rvalid  = 1'b0;
  assign axi_rdata   = 32'd0;
  assign axi_rresp   = 2'd0;
  assign scan_out    = 16'd0;

endmodule
