// Correlator lane

module wus_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             window_open,

  // broadcast from the sequencer
  input  logic             issue_valid,
  input  logic [3:0]       issue_slot,
  input  logic             issue_first,
  input  logic             issue_last,
  input  logic [31:0]      issue_data,
  input  logic [8:0]       issue_zc_term,
  input  logic [1:0]       issue_x1,
  input  logic [9:0]       issue_derotation,
  input  logic             issue_subframe_first,
  input  logic             issue_subframe_last,
  input  logic             issue_pair_second,
  input  logic             issue_window_first_pair,
  input  logic [3:0][10:0] issue_gold_base,
  input  logic [8:0]       issue_cell_id,
  input  logic [7:0][7:0]  issue_root,

  // energies
  output logic             energy_valid,
  output logic [4:0]       energy_hyp,
  output logic [31:0]      energy_value,
  input  logic [3:0]       read_slot,
  output logic [31:0]      read_energy
);

  localparam int SLOTS = 32 / LANES;

  function automatic logic [23:0] saturate(input logic [24:0] value);
    return (value[24] != value[23]) ? {value[24], {23{!value[24]}}} : value[23:0];
  endfunction

  logic                   pipe_enable;
  logic                   pipe_clk;
  logic                   combiner_busy;
  logic [4:0]             issue_hypothesis;

  // stage flags, index = stage
  logic [7:0]             valid;
  logic [7:0]             first;
  logic [7:0]             last;
  logic [7:0][3:0]        slot;
  logic [7:0]             subframe_first;
  logic [7:0]             subframe_last;
  logic [7:0]             pair_second;
  logic [7:0]             window_first_pair;

  logic [31:0]            data_l0;
  logic [8:0]             zc_term_l0;
  logic [1:0]             x1_l0;
  logic [9:0]             derotation_l0;
  logic [30:0]            gold_init_l0;
  logic [7:0]             root_l0;
  logic [31:0]            data_l1;
  logic [31:0]            data_l2;
  logic [9:0]             phase_l2;
  logic [15:0]            in_phase_magnitude_l3;
  logic                   in_phase_negative_l3;
  logic [15:0]            quadrature_magnitude_l3;
  logic                   quadrature_negative_l3;
  logic [15:0]            in_phase_magnitude_l4;
  logic                   in_phase_negative_l4;
  logic [15:0]            quadrature_magnitude_l4;
  logic                   quadrature_negative_l4;
  logic [8:0]             cosine_magnitude_l4;
  logic                   cosine_negative_l4;
  logic [8:0]             sine_magnitude_l4;
  logic                   sine_negative_l4;
  logic [18:0]            rotated_i_l6;
  logic [18:0]            rotated_q_l6;
  logic [SLOTS-1:0][47:0] coherent_bank;
  logic [47:0]            prefetch_l6;
  logic [23:0]            base_i;
  logic [23:0]            base_q;
  logic [23:0]            sum_i_l7;
  logic [23:0]            sum_q_l7;

  // Close the pipeline clock while the lane is idle
  assign pipe_enable = issue_valid || (|valid) || combiner_busy || !core_rst_n;

  wus_clock_gate u_pipe_gate (
    .clk         (clk_core),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Stage L0: register the broadcast, with the slot's root and Gold initialization
  assign issue_hypothesis = 5'(issue_slot * LANES + LANE);

  always_ff @(posedge pipe_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:0], issue_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    first             <= {first[6:0], issue_first};
    last              <= {last[6:0], issue_last};
    slot              <= {slot[6:0], issue_slot};
    subframe_first    <= {subframe_first[6:0], issue_subframe_first};
    subframe_last     <= {subframe_last[6:0], issue_subframe_last};
    pair_second       <= {pair_second[6:0], issue_pair_second};
    window_first_pair <= {window_first_pair[6:0], issue_window_first_pair};
  end

  always_ff @(posedge pipe_clk) begin
    data_l0       <= issue_data;
    zc_term_l0    <= issue_zc_term;
    x1_l0         <= issue_x1;
    derotation_l0 <= issue_derotation;
    gold_init_l0  <= {8'd0, issue_gold_base[issue_hypothesis[1:0]], issue_hypothesis[4:2], issue_cell_id};
    root_l0       <= issue_root[issue_hypothesis[4:2]];
  end

  // Stages L1 and L2: reference phase
  wus_refgen #(
    .SLOTS (SLOTS)
  ) u_refgen (
    .clk_core          (clk_core),
    .pipe_clk          (pipe_clk),
    .scan_en           (scan_en),
    .slot_l0           (slot[0]),
    .subframe_first_l0 (subframe_first[0]),
    .zc_term_l0        (zc_term_l0),
    .x1_l0             (x1_l0),
    .derotation_l0     (derotation_l0),
    .gold_init_l0      (gold_init_l0),
    .root_l0           (root_l0),
    .valid_l1          (valid[1]),
    .first_l1          (first[1]),
    .valid_l2          (valid[2]),
    .last_l2           (last[2]),
    .slot_l2           (slot[2]),
    .phase_l2          (phase_l2)
  );

  // Carry the RE along, as sign and magnitude from L3 on
  always_ff @(posedge pipe_clk) begin
    data_l1                 <= data_l0;
    data_l2                 <= data_l1;
    in_phase_magnitude_l3   <= data_l2[31] ? 16'(-data_l2[31:16]) : data_l2[31:16];
    in_phase_negative_l3    <= data_l2[31];
    quadrature_magnitude_l3 <= data_l2[15] ? 16'(-data_l2[15:0]) : data_l2[15:0];
    quadrature_negative_l3  <= data_l2[15];
    in_phase_magnitude_l4   <= in_phase_magnitude_l3;
    in_phase_negative_l4    <= in_phase_negative_l3;
    quadrature_magnitude_l4 <= quadrature_magnitude_l3;
    quadrature_negative_l4  <= quadrature_negative_l3;
  end

  // Stages L3 and L4: sine and cosine
  wus_sincos u_sincos (
    .pipe_clk         (pipe_clk),
    .phase            (phase_l2),
    .cosine_magnitude (cosine_magnitude_l4),
    .cosine_negative  (cosine_negative_l4),
    .sine_magnitude   (sine_magnitude_l4),
    .sine_negative    (sine_negative_l4)
  );

  // Stages L5 and L6: RE times the conjugate reference
  wus_rotator u_rotator (
    .pipe_clk             (pipe_clk),
    .in_phase_magnitude   (in_phase_magnitude_l4),
    .in_phase_negative    (in_phase_negative_l4),
    .quadrature_magnitude (quadrature_magnitude_l4),
    .quadrature_negative  (quadrature_negative_l4),
    .cosine_magnitude     (cosine_magnitude_l4),
    .cosine_negative      (cosine_negative_l4),
    .sine_magnitude       (sine_magnitude_l4),
    .sine_negative        (sine_negative_l4),
    .rotated_i            (rotated_i_l6),
    .rotated_q            (rotated_q_l6)
  );

  // Prefetch the coherent sum of the slot that starts next, or 0 at a
  // subframe's first symbol. The entry was last written at least
  // (SLOTS - 1) N + 1 cycles earlier.
  always_ff @(posedge pipe_clk) begin
    if (valid[5] && first[5]) begin
      prefetch_l6 <= subframe_first[5] ? 48'd0 : coherent_bank[slot[5]];
    end
  end

  // Stage L7: saturating accumulate onto the running sum or the prefetched entry
  assign base_i = first[6] ? prefetch_l6[47:24] : sum_i_l7;
  assign base_q = first[6] ? prefetch_l6[23:0] : sum_q_l7;

  always_ff @(posedge pipe_clk) begin
    if (valid[6]) begin
      sum_i_l7 <= saturate({base_i[23], base_i} + {{6{rotated_i_l6[18]}}, rotated_i_l6});
      sum_q_l7 <= saturate({base_q[23], base_q} + {{6{rotated_q_l6[18]}}, rotated_q_l6});
    end
  end

  // Write each slot's sum back at its last RE
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_coherent
    logic        entry_write;
    logic        entry_clk;
    logic [47:0] entry_sum;

    assign entry_write = valid[7] && last[7] && (slot[7] == 4'(entry));

    wus_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_sum <= {sum_i_l7, sum_q_l7};
    end

    assign coherent_bank[entry] = entry_sum;
  end

  // Combine the subframe pairs into energies
  wus_combiner #(
    .LANES (LANES),
    .LANE  (LANE),
    .SLOTS (SLOTS)
  ) u_combiner (
    .clk_core                (clk_core),
    .pipe_clk                (pipe_clk),
    .core_rst_n              (core_rst_n),
    .scan_en                 (scan_en),
    .window_open             (window_open),
    .final_valid             (valid[6] && last[6] && subframe_last[6]),
    .final_slot              (slot[6]),
    .final_pair_second       (pair_second[6]),
    .final_window_first_pair (window_first_pair[6]),
    .sum_i                   (sum_i_l7),
    .sum_q                   (sum_q_l7),
    .energy_valid            (energy_valid),
    .energy_hyp              (energy_hyp),
    .energy_value            (energy_value),
    .read_slot               (read_slot),
    .read_energy             (read_energy),
    .busy                    (combiner_busy)
  );

endmodule
