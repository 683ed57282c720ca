// Four-state reset bench

`timescale 1ps / 1fs

module reset_four_state;

  parameter real CORE_PERIOD = 1017.25;
  parameter int RESET_AXI_CYCLES = 4;
  parameter int CHECK_CYCLES = 40;

  localparam real RELEASE_TIME = RESET_AXI_CYCLES * 2 * CORE_PERIOD;

  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic re_valid;
  logic [31:0] re_data;
  logic re_symbol_last;
  logic re_subframe_last;
  wire re_ready;

  wire dec_valid;
  wire [1:0] dec_status;
  wire [2:0] dec_group;
  wire [1:0] dec_offset;
  wire irq;

  logic axi_awvalid;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  wire axi_awready;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  logic axi_bready;
  logic axi_arvalid;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic axi_rready;

  wus_top dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .re_valid(re_valid),
    .re_data(re_data),
    .re_symbol_last(re_symbol_last),
    .re_subframe_last(re_subframe_last),
    .re_ready(re_ready),
    .dec_valid(dec_valid),
    .dec_status(dec_status),
    .dec_group(dec_group),
    .dec_offset(dec_offset),
    .irq(irq),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready)
  );

  // Hold the test controls off and every other input idle
  initial begin
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    re_valid = 0;
    re_data = '0;
    re_symbol_last = 0;
    re_subframe_last = 0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 0;
  end

  // Drive both clocks from one loop so that their rising edges fall in the
  // same time step. The edges sit a quarter period off the reset release and
  // the samples, to keep them out of zero-delay races.
  initial begin
    clk_core = 0;
    clk_axi = 0;
    #(CORE_PERIOD / 4);
    forever begin
      clk_core = 1;
      clk_axi = 1;
      #(CORE_PERIOD / 2);
      clk_core = 0;
      #(CORE_PERIOD / 2);
      clk_core = 1;
      clk_axi = 0;
      #(CORE_PERIOD / 2);
      clk_core = 0;
      #(CORE_PERIOD / 2);
    end
  end

  // Assert both resets from time zero for the minimum length
  initial begin
    rst_core_n = 0;
    rst_axi_n = 0;
    $display("RESET rst_core_n and rst_axi_n low from 0 ps");
    #(RELEASE_TIME);
    rst_core_n = 1;
    rst_axi_n = 1;
    $display("RESET rst_core_n and rst_axi_n released at %0.2f ps", $realtime);
  end

  // Sample the outputs in the middle of each clk_core high phase
  int samples;
  int checks;
  int unknown_found;

  task automatic check_control(input string name, input logic value);
    checks++;
    if ($isunknown(value)) begin
      unknown_found++;
      $display("UNKNOWN %s %b at %0.2f ps, sample %0d", name, value, $realtime, samples);
    end
  endtask

  task automatic note_other(input string name, input logic [31:0] value, input int width);
    int bits;
    bits = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        bits++;
    if (bits > 0)
      $display("OTHER %s %0d of %0d bits unknown", name, bits, width);
  endtask

  task automatic check_all;
    check_control("re_ready", re_ready);
    check_control("dec_valid", dec_valid);
    check_control("irq", irq);
    check_control("axi_awready", axi_awready);
    check_control("axi_wready", axi_wready);
    check_control("axi_bvalid", axi_bvalid);
    check_control("axi_arready", axi_arready);
    check_control("axi_rvalid", axi_rvalid);
    samples++;
  endtask

  // Check from the last reset cycle through the cycles after release
  initial begin
    samples = 0;
    checks = 0;
    unknown_found = 0;
    #(RELEASE_TIME - CORE_PERIOD / 2);
    check_all;
    repeat (CHECK_CYCLES) begin
      #(CORE_PERIOD);
      check_all;
    end

    // Report the other outputs at the last sample
    note_other("dec_status", dec_status, 2);
    note_other("dec_group", dec_group, 3);
    note_other("dec_offset", dec_offset, 2);
    note_other("axi_bresp", axi_bresp, 2);
    note_other("axi_rdata", axi_rdata, 32);
    note_other("axi_rresp", axi_rresp, 2);
    note_other("scan_out", scan_out, 16);

    $display("SUMMARY cycles %0d outputs %0d unknown %0d", samples, checks / samples, unknown_found);
    $finish;
  end

endmodule
