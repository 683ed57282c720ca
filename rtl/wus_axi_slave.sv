// AXI4-Lite slave

module wus_axi_slave (
  input  logic        clk_axi,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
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
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // write to the register file
  output logic        write_request,
  output logic        write_toggle,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,

  // read from the register file
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic       awready;
  logic       wready;
  logic       arready;
  logic       write_issued;
  logic       read_issued;
  logic       bvalid;
  logic       rvalid;
  logic [1:0] bresp;
  logic [1:0] rresp;
  logic       write_held;
  logic       write_completing;
  logic       b_taken;
  logic       r_taken;

  // Hold address and data while their ready is low
  always_ff @(posedge clk_axi) begin
    if (awready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (wready) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (arready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // Track the write
  assign write_held       = !awready && !wready;
  assign write_completing = !write_held && (!awready || axi_awvalid) && (!wready || axi_wvalid);
  assign b_taken          = bvalid && axi_bready;
  assign write_request    = write_held && !write_issued;

  // Each ready falls with its handshake and rises with the B handshake, so
  // one write is accepted at a time.
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      awready      <= 1'b1;
      wready       <= 1'b1;
      write_issued <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (awready) begin
        awready <= !axi_awvalid;
      end else if (b_taken) begin
        awready <= 1'b1;
      end

      if (wready) begin
        wready <= !axi_wvalid;
      end else if (b_taken) begin
        wready <= 1'b1;
      end

      if (write_request) begin
        write_issued <= 1'b1;
      end else if (b_taken) begin
        write_issued <= 1'b0;
      end

      if (write_completing) begin
        write_toggle <= !write_toggle;
      end
    end
  end

  // Hold the B beat until the master takes it
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      bvalid <= 1'b0;
    end else if (!bvalid || axi_bready) begin
      bvalid <= write_done;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!bvalid || axi_bready) begin
      bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // Track the read
  assign r_taken      = rvalid && axi_rready;
  assign read_request = !arready && !read_issued;

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      arready     <= 1'b1;
      read_issued <= 1'b0;
    end else begin
      if (arready) begin
        arready <= !axi_arvalid;
      end else if (r_taken) begin
        arready <= 1'b1;
      end

      if (read_request) begin
        read_issued <= 1'b1;
      end else if (r_taken) begin
        read_issued <= 1'b0;
      end
    end
  end

  // Hold the R beat until the master takes it
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      rvalid <= 1'b0;
    end else if (!rvalid || axi_rready) begin
      rvalid <= read_done;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rvalid || axi_rready) begin
      axi_rdata <= read_data;
      rresp     <= read_error ? SLVERR : OKAY;
    end
  end

  // Force handshakes low during the AXI reset
  assign axi_awready = awready && axi_rst_n;
  assign axi_wready  = wready && axi_rst_n;
  assign axi_arready = arready && axi_rst_n;
  assign axi_bvalid  = bvalid && axi_rst_n;
  assign axi_rvalid  = rvalid && axi_rst_n;
  assign axi_bresp   = bresp;
  assign axi_rresp   = rresp;

endmodule
