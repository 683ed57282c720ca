// Register file

module wus_regs #(
  parameter int LANES = 2
) (
  input  logic               clk_axi,
  input  logic               axi_rst_n,
  input  logic               scan_en,

  // requests from the slave
  input  logic               write_request,
  input  logic [9:0]         write_address,
  input  logic [31:0]        write_data,
  input  logic [3:0]         write_strobe,
  output logic               write_done,
  output logic               write_error,
  input  logic               read_request,
  input  logic [9:0]         read_address,
  output logic               read_done,
  output logic               read_error,
  output logic [31:0]        read_data,

  // core state, read through timed paths
  input  logic               core_rst_n,
  input  logic               status_busy,
  input  logic               status_aligned,
  input  logic [1:0]         decision_status,
  input  logic [2:0]         decision_group,
  input  logic [1:0]         decision_offset,
  input  logic [4:0]         decision_count,
  input  logic [31:0]        decision_energy,
  input  logic [31:0]        decision_noise,
  input  logic [31:0]        read_energy,

  // core events, each held for two core cycles
  input  logic               event_decision,
  input  logic               event_window_end,
  input  logic               event_stream_error,
  output logic               irq_pending,

  // configuration
  output logic               cfg_mode,
  output logic [3:0]         cfg_duration,
  output logic [8:0]         cfg_cell_id,
  output logic [7:0][7:0]    cfg_root,
  output logic [9:0]         cfg_symbol_step,
  output logic [9:0]         cfg_gap_step,
  output logic [15:0][15:0]  cfg_threshold_detect,
  output logic [15:0][15:0]  cfg_threshold_absent
);

  localparam int SLOTS = 32 / LANES;

  // word addresses
  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CAPABILITY  = 10'h001;
  localparam logic [9:0] STATUS      = 10'h003;
  localparam logic [9:0] CONFIG      = 10'h004;
  localparam logic [9:0] FREQ        = 10'h005;
  localparam logic [9:0] IRQ_STATUS  = 10'h006;
  localparam logic [9:0] IRQ_ENABLE  = 10'h007;
  localparam logic [9:0] DECISION    = 10'h008;
  localparam logic [9:0] BEST_ENERGY = 10'h009;
  localparam logic [9:0] NOISE       = 10'h00A;

  // identification: block code, base revision and metal revision
  localparam logic [15:0] BLOCK_CODE    = 16'h5755;
  localparam logic [7:0]  BASE_REVISION = 8'h01;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic        write_config;
  logic        write_freq;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_root;
  logic        write_threshold;
  logic        read_core_state;
  logic        read_from_lane;
  logic        read_waiting;
  logic        read_load;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [7:0]  metal_revision;

  // Read the metal revision from its tie cells
  wus_revision u_revision (
    .metal_revision (metal_revision)
  );

  // Decode the write
  assign write_config     = write_request && write_address == CONFIG;
  assign write_freq       = write_request && write_address == FREQ;
  assign write_irq_status = write_request && write_address == IRQ_STATUS;
  assign write_irq_enable = write_request && write_address == IRQ_ENABLE;
  assign write_root       = write_request && write_address[9:3] == 7'd2;
  assign write_threshold  = write_request && write_address[9:4] == 6'd2;

  assign write_mapped = write_address <= NOISE
                     || write_address[9:3] == 7'd2
                     || write_address[9:4] == 6'd2
                     || write_address[9:5] == 5'd2;

  // Update CONFIG and FREQ by byte
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      cfg_mode        <= 1'b1;
      cfg_duration    <= 4'hF;
      cfg_cell_id     <= 9'd0;
      cfg_symbol_step <= 10'd0;
      cfg_gap_step    <= 10'd0;
    end else begin
      if (write_config && write_strobe[0]) begin
        cfg_mode <= write_data[0];
      end
      if (write_config && write_strobe[1]) begin
        cfg_duration <= write_data[11:8];
      end
      if (write_config && write_strobe[2]) begin
        cfg_cell_id[7:0] <= write_data[23:16];
      end
      if (write_config && write_strobe[3]) begin
        cfg_cell_id[8] <= write_data[24];
      end
      if (write_freq && write_strobe[0]) begin
        cfg_symbol_step[7:0] <= write_data[7:0];
      end
      if (write_freq && write_strobe[1]) begin
        cfg_symbol_step[9:8] <= write_data[9:8];
      end
      if (write_freq && write_strobe[2]) begin
        cfg_gap_step[7:0] <= write_data[23:16];
      end
      if (write_freq && write_strobe[3]) begin
        cfg_gap_step[9:8] <= write_data[25:24];
      end
    end
  end

  // Set and clear the interrupt flags, the set winning
  assign irq_set   = {event_stream_error, event_window_end, event_decision};
  assign irq_clear = write_irq_status && write_strobe[0] ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_irq_enable && write_strobe[0]) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  assign irq_pending = |(irq_status & irq_enable);

  // Store the roots, each through its own clock gate. The gate also opens
  // during the reset, so that the reset value is loaded.
  for (genvar group = 0; group < 8; group++) begin : g_root
    logic       root_write;
    logic       root_clk;
    logic [7:0] root;

    assign root_write = !axi_rst_n || (write_root && write_address[2:0] == group && write_strobe[0]);

    wus_clock_gate u_gate (
      .clk         (clk_axi),
      .enable      (root_write),
      .test_enable (scan_en),
      .gated_clk   (root_clk)
    );

    always_ff @(posedge root_clk) begin
      if (!axi_rst_n) begin
        root <= 8'(3 + 16 * group);
      end else begin
        root <= write_data[7:0];
      end
    end

    assign cfg_root[group] = root;
  end

  // Store the thresholds by byte, each byte through its own clock gate
  for (genvar entry = 0; entry < 16; entry++) begin : g_threshold
    logic [31:0] threshold;

    for (genvar index = 0; index < 4; index++) begin : g_byte
      logic       byte_write;
      logic       byte_clk;
      logic [7:0] byte_value;

      assign byte_write = !axi_rst_n
                       || (write_threshold && write_address[3:0] == entry && write_strobe[index]);

      wus_clock_gate u_gate (
        .clk         (clk_axi),
        .enable      (byte_write),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!axi_rst_n) begin
          byte_value <= index < 2 ? 8'hFF : 8'h00;
        end else begin
          byte_value <= write_data[8 * index +: 8];
        end
      end

      assign threshold[8 * index +: 8] = byte_value;
    end

    assign cfg_threshold_detect[entry] = threshold[15:0];
    assign cfg_threshold_absent[entry] = threshold[31:16];
  end

  // Answer the write one cycle after its request
  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_request;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_request) begin
      write_error <= !write_mapped;
    end
  end

  // Select the read value
  assign read_mapped = read_address <= NOISE
                    || read_address[9:3] == 7'd2
                    || read_address[9:4] == 6'd2
                    || read_address[9:5] == 5'd2;

  assign read_from_lane = read_address[9:5] == 5'd2;

  assign read_core_state = read_address == DECISION
                        || read_address == BEST_ENERGY
                        || read_address == NOISE
                        || read_from_lane;

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ID:          read_value = {BLOCK_CODE, BASE_REVISION, metal_revision};
      CAPABILITY:  read_value = {16'd0, 8'(SLOTS), 8'(LANES)};
      STATUS:      read_value = {29'd0, status_aligned, !core_rst_n, status_busy};
      CONFIG:      read_value = {7'd0, cfg_cell_id, 4'd0, cfg_duration, 7'd0, cfg_mode};
      FREQ:        read_value = {6'd0, cfg_gap_step, 6'd0, cfg_symbol_step};
      IRQ_STATUS:  read_value = {29'd0, irq_status};
      IRQ_ENABLE:  read_value = {29'd0, irq_enable};
      DECISION:    read_value = {11'd0, decision_count, 6'd0, decision_offset, 1'b0, decision_group, 2'd0, decision_status};
      BEST_ENERGY: read_value = decision_energy;
      NOISE:       read_value = decision_noise;
      default: begin
        if (read_address[9:3] == 7'd2) begin
          read_value = {24'd0, cfg_root[read_address[2:0]]};
        end else if (read_address[9:4] == 6'd2) begin
          read_value = {cfg_threshold_absent[read_address[3:0]], cfg_threshold_detect[read_address[3:0]]};
        end else if (read_address[9:5] == 5'd2) begin
          read_value = read_energy;
        end
      end
    endcase
  end

  // Answer the read one cycle after its request. An ENERGY read waits one
  // cycle more, because each lane registers the slot before it reads its
  // banks. Core state reads as 0 with SLVERR while the core reset is
  // asserted at the edge that loads the data.
  assign read_load = (read_request && !read_from_lane) || read_waiting;

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      read_waiting <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_waiting <= read_request && read_from_lane;
      read_done    <= read_load;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_load) begin
      if (!read_mapped || (read_core_state && !core_rst_n)) begin
        read_data  <= 32'd0;
        read_error <= 1'b1;
      end else begin
        read_data  <= read_value;
        read_error <= 1'b0;
      end
    end
  end

endmodule
