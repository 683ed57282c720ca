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

  localparam int LANE_BITS = $clog2(LANES);

  logic                   core_rst_n;
  logic                   axi_rst_n;

  // AXI requests
  logic                   write_request;
  logic                   write_toggle;
  logic [9:0]             write_address;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;
  logic                   write_done;
  logic                   write_error;
  logic                   read_request;
  logic [9:0]             read_address;
  logic                   read_done;
  logic                   read_error;
  logic [31:0]            read_data;

  // configuration
  logic                   cfg_mode;
  logic [3:0]             cfg_duration;
  logic [8:0]             cfg_cell_id;
  logic [7:0][7:0]        cfg_root;
  logic [9:0]             cfg_symbol_step;
  logic [9:0]             cfg_gap_step;
  logic [15:0][15:0]      cfg_threshold_detect;
  logic [15:0][15:0]      cfg_threshold_absent;

  // window
  logic                   start_command;
  logic                   stop_request;
  logic                   window_open;
  logic                   window_close;
  logic                   status_busy;
  logic                   status_aligned;

  // symbol hand-over
  logic [1:0][23:0][31:0] bank_data;
  logic                   sym_valid;
  logic                   sym_bank;
  logic                   sym_first_of_window;
  logic                   sym_first_of_subframe;
  logic                   sym_last_of_subframe;
  logic [4:0]             sym_count;
  logic [3:0]             sym_index;
  logic                   sym_take;
  logic                   sym_release;
  logic                   sym_release_bank;
  logic                   near_done;

  // RE power and subframe records
  logic                   feed_valid;
  logic [31:0]            feed_data;
  logic                   feed_first;
  logic                   feed_last;
  logic                   feed_error;
  logic [4:0]             feed_count;
  logic                   noise_push;
  logic [4:0]             noise_count;
  logic [31:0]            noise_value;
  logic                   noise_error;
  logic                   record_valid;
  logic [4:0]             record_count;
  logic [31:0]            record_noise;
  logic                   record_error;
  logic                   record_take;

  // broadcast to the lanes
  logic                   issue_valid;
  logic [3:0]             issue_slot;
  logic                   issue_first;
  logic                   issue_last;
  logic [31:0]            issue_data;
  logic [8:0]             issue_zc_term;
  logic [1:0]             issue_x1;
  logic [9:0]             issue_derotation;
  logic                   issue_subframe_first;
  logic                   issue_subframe_last;
  logic                   issue_pair_second;
  logic                   issue_window_first_pair;
  logic [3:0][10:0]       issue_gold_base;
  logic [8:0]             issue_cell_id;
  logic [7:0][7:0]        issue_root;

  // energies
  logic [LANES-1:0]       energy_valid;
  logic [LANES-1:0][4:0]  energy_hyp;
  logic [LANES-1:0][31:0] energy_value;
  logic [3:0]             read_slot;
  logic [LANES-1:0][31:0] lane_energy;
  logic [31:0]            read_energy;

  // decision and interrupt
  logic [4:0]             decision_count;
  logic [31:0]            decision_energy;
  logic [31:0]            decision_noise;
  logic                   event_decision;
  logic                   event_window_end;
  logic                   event_stream_error;
  logic                   irq_pending;

  // Synchronize the resets
  wus_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  wus_reset_sync u_reset_axi (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_rst_n)
  );

  // AXI slave and registers
  wus_axi_slave u_axi_slave (
    .clk_axi       (clk_axi),
    .axi_rst_n     (axi_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_request (write_request),
    .write_toggle  (write_toggle),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  wus_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_axi              (clk_axi),
    .axi_rst_n            (axi_rst_n),
    .scan_en              (scan_en),
    .write_request        (write_request),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .write_done           (write_done),
    .write_error          (write_error),
    .read_request         (read_request),
    .read_address         (read_address),
    .read_done            (read_done),
    .read_error           (read_error),
    .read_data            (read_data),
    .core_rst_n           (core_rst_n),
    .status_busy          (status_busy),
    .status_aligned       (status_aligned),
    .decision_status      (dec_status),
    .decision_group       (dec_group),
    .decision_offset      (dec_offset),
    .decision_count       (decision_count),
    .decision_energy      (decision_energy),
    .decision_noise       (decision_noise),
    .read_energy          (read_energy),
    .event_decision       (event_decision),
    .event_window_end     (event_window_end),
    .event_stream_error   (event_stream_error),
    .irq_pending          (irq_pending),
    .cfg_mode             (cfg_mode),
    .cfg_duration         (cfg_duration),
    .cfg_cell_id          (cfg_cell_id),
    .cfg_root             (cfg_root),
    .cfg_symbol_step      (cfg_symbol_step),
    .cfg_gap_step         (cfg_gap_step),
    .cfg_threshold_detect (cfg_threshold_detect),
    .cfg_threshold_absent (cfg_threshold_absent)
  );

  // RE intake and noise
  wus_intake u_intake (
    .clk_core              (clk_core),
    .core_rst_n            (core_rst_n),
    .axi_rst_n             (axi_rst_n),
    .scan_en               (scan_en),
    .re_valid              (re_valid),
    .re_ready              (re_ready),
    .re_data               (re_data),
    .re_symbol_last        (re_symbol_last),
    .re_subframe_last      (re_subframe_last),
    .write_toggle          (write_toggle),
    .write_address         (write_address),
    .write_data            (write_data[1:0]),
    .write_strobe          (write_strobe[0]),
    .cfg_mode              (cfg_mode),
    .start_command         (start_command),
    .stop_request          (stop_request),
    .window_open           (window_open),
    .window_close          (window_close),
    .bank_data             (bank_data),
    .sym_valid             (sym_valid),
    .sym_bank              (sym_bank),
    .sym_first_of_window   (sym_first_of_window),
    .sym_first_of_subframe (sym_first_of_subframe),
    .sym_last_of_subframe  (sym_last_of_subframe),
    .sym_count             (sym_count),
    .sym_index             (sym_index),
    .sym_take              (sym_take),
    .sym_release           (sym_release),
    .sym_release_bank      (sym_release_bank),
    .near_done             (near_done),
    .feed_valid            (feed_valid),
    .feed_data             (feed_data),
    .feed_first            (feed_first),
    .feed_last             (feed_last),
    .feed_error            (feed_error),
    .feed_count            (feed_count),
    .noise_push            (noise_push),
    .noise_count           (noise_count),
    .noise_value           (noise_value),
    .noise_error           (noise_error),
    .record_valid          (record_valid),
    .record_count          (record_count),
    .record_noise          (record_noise),
    .record_error          (record_error),
    .record_take           (record_take),
    .status_busy           (status_busy),
    .status_aligned        (status_aligned),
    .event_stream_error    (event_stream_error)
  );

  wus_noise u_noise (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .window_close (window_close),
    .feed_valid   (feed_valid),
    .feed_data    (feed_data),
    .feed_first   (feed_first),
    .feed_last    (feed_last),
    .feed_error   (feed_error),
    .feed_count   (feed_count),
    .noise_push   (noise_push),
    .noise_count  (noise_count),
    .noise_value  (noise_value),
    .noise_error  (noise_error)
  );

  // Sequencer
  wus_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk_core                (clk_core),
    .core_rst_n              (core_rst_n),
    .start_command           (start_command),
    .cfg_mode                (cfg_mode),
    .cfg_cell_id             (cfg_cell_id),
    .cfg_root                (cfg_root),
    .cfg_symbol_step         (cfg_symbol_step),
    .cfg_gap_step            (cfg_gap_step),
    .bank_data               (bank_data),
    .sym_valid               (sym_valid),
    .sym_bank                (sym_bank),
    .sym_first_of_window     (sym_first_of_window),
    .sym_first_of_subframe   (sym_first_of_subframe),
    .sym_last_of_subframe    (sym_last_of_subframe),
    .sym_count               (sym_count),
    .sym_index               (sym_index),
    .sym_take                (sym_take),
    .sym_release             (sym_release),
    .sym_release_bank        (sym_release_bank),
    .near_done               (near_done),
    .issue_valid             (issue_valid),
    .issue_slot              (issue_slot),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_data              (issue_data),
    .issue_zc_term           (issue_zc_term),
    .issue_x1                (issue_x1),
    .issue_derotation        (issue_derotation),
    .issue_subframe_first    (issue_subframe_first),
    .issue_subframe_last     (issue_subframe_last),
    .issue_pair_second       (issue_pair_second),
    .issue_window_first_pair (issue_window_first_pair),
    .issue_gold_base         (issue_gold_base),
    .issue_cell_id           (issue_cell_id),
    .issue_root              (issue_root)
  );

  // Read ENERGY[h] from slot h / LANES of lane h mod LANES. The lane
  // registers the slot on the first core edge after the address is held and
  // the energy on every edge from the second on, and the register file
  // samples it on the second AXI edge.
  assign read_slot = 4'(read_address[4:0] >> LANE_BITS);

  // Name each lane's block u_lane_N, because placement finds a lane's cells
  // by that prefix and a generate loop would name them u_lane[N].
  if (LANES > 0) begin : u_lane_0
    wus_lane #(
      .LANES (LANES),
      .LANE  (0)
    ) u_lane (
      .clk_core                (clk_core),
      .core_rst_n              (core_rst_n),
      .scan_en                 (scan_en),
      .window_open             (window_open),
      .issue_valid             (issue_valid),
      .issue_slot              (issue_slot),
      .issue_first             (issue_first),
      .issue_last              (issue_last),
      .issue_data              (issue_data),
      .issue_zc_term           (issue_zc_term),
      .issue_x1                (issue_x1),
      .issue_derotation        (issue_derotation),
      .issue_subframe_first    (issue_subframe_first),
      .issue_subframe_last     (issue_subframe_last),
      .issue_pair_second       (issue_pair_second),
      .issue_window_first_pair (issue_window_first_pair),
      .issue_gold_base         (issue_gold_base),
      .issue_cell_id           (issue_cell_id),
      .issue_root              (issue_root),
      .energy_valid            (energy_valid[0]),
      .energy_hyp              (energy_hyp[0]),
      .energy_value            (energy_value[0]),
      .read_slot               (read_slot),
      .read_energy             (lane_energy[0])
    );
  end

  if (LANES > 1) begin : u_lane_1
    wus_lane #(
      .LANES (LANES),
      .LANE  (1)
    ) u_lane (
      .clk_core                (clk_core),
      .core_rst_n              (core_rst_n),
      .scan_en                 (scan_en),
      .window_open             (window_open),
      .issue_valid             (issue_valid),
      .issue_slot              (issue_slot),
      .issue_first             (issue_first),
      .issue_last              (issue_last),
      .issue_data              (issue_data),
      .issue_zc_term           (issue_zc_term),
      .issue_x1                (issue_x1),
      .issue_derotation        (issue_derotation),
      .issue_subframe_first    (issue_subframe_first),
      .issue_subframe_last     (issue_subframe_last),
      .issue_pair_second       (issue_pair_second),
      .issue_window_first_pair (issue_window_first_pair),
      .issue_gold_base         (issue_gold_base),
      .issue_cell_id           (issue_cell_id),
      .issue_root              (issue_root),
      .energy_valid            (energy_valid[1]),
      .energy_hyp              (energy_hyp[1]),
      .energy_value            (energy_value[1]),
      .read_slot               (read_slot),
      .read_energy             (lane_energy[1])
    );
  end

  if (LANES > 2) begin : u_lane_2
    wus_lane #(
      .LANES (LANES),
      .LANE  (2)
    ) u_lane (
      .clk_core                (clk_core),
      .core_rst_n              (core_rst_n),
      .scan_en                 (scan_en),
      .window_open             (window_open),
      .issue_valid             (issue_valid),
      .issue_slot              (issue_slot),
      .issue_first             (issue_first),
      .issue_last              (issue_last),
      .issue_data              (issue_data),
      .issue_zc_term           (issue_zc_term),
      .issue_x1                (issue_x1),
      .issue_derotation        (issue_derotation),
      .issue_subframe_first    (issue_subframe_first),
      .issue_subframe_last     (issue_subframe_last),
      .issue_pair_second       (issue_pair_second),
      .issue_window_first_pair (issue_window_first_pair),
      .issue_gold_base         (issue_gold_base),
      .issue_cell_id           (issue_cell_id),
      .issue_root              (issue_root),
      .energy_valid            (energy_valid[2]),
      .energy_hyp              (energy_hyp[2]),
      .energy_value            (energy_value[2]),
      .read_slot               (read_slot),
      .read_energy             (lane_energy[2])
    );
  end

  if (LANES > 3) begin : u_lane_3
    wus_lane #(
      .LANES (LANES),
      .LANE  (3)
    ) u_lane (
      .clk_core                (clk_core),
      .core_rst_n              (core_rst_n),
      .scan_en                 (scan_en),
      .window_open             (window_open),
      .issue_valid             (issue_valid),
      .issue_slot              (issue_slot),
      .issue_first             (issue_first),
      .issue_last              (issue_last),
      .issue_data              (issue_data),
      .issue_zc_term           (issue_zc_term),
      .issue_x1                (issue_x1),
      .issue_derotation        (issue_derotation),
      .issue_subframe_first    (issue_subframe_first),
      .issue_subframe_last     (issue_subframe_last),
      .issue_pair_second       (issue_pair_second),
      .issue_window_first_pair (issue_window_first_pair),
      .issue_gold_base         (issue_gold_base),
      .issue_cell_id           (issue_cell_id),
      .issue_root              (issue_root),
      .energy_valid            (energy_valid[3]),
      .energy_hyp              (energy_hyp[3]),
      .energy_value            (energy_value[3]),
      .read_slot               (read_slot),
      .read_energy             (lane_energy[3])
    );
  end

  assign read_energy = lane_energy[read_address[LANE_BITS-1:0]];

  // Detector
  wus_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .axi_rst_n            (axi_rst_n),
    .scan_en              (scan_en),
    .start_command        (start_command),
    .cfg_duration         (cfg_duration),
    .cfg_threshold_detect (cfg_threshold_detect),
    .cfg_threshold_absent (cfg_threshold_absent),
    .energy_valid         (energy_valid),
    .energy_hyp           (energy_hyp),
    .energy_value         (energy_value),
    .record_valid         (record_valid),
    .record_count         (record_count),
    .record_noise         (record_noise),
    .record_error         (record_error),
    .record_take          (record_take),
    .stop_request         (stop_request),
    .window_close         (window_close),
    .dec_valid            (dec_valid),
    .dec_status           (dec_status),
    .dec_group            (dec_group),
    .dec_offset           (dec_offset),
    .decision_count       (decision_count),
    .decision_energy      (decision_energy),
    .decision_noise       (decision_noise),
    .event_decision       (event_decision),
    .event_window_end     (event_window_end),
    .irq_pending          (irq_pending),
    .irq                  (irq)
  );

  // Tie the chains off until they are stitched in layout
  assign scan_out = 16'd0;

endmodule
