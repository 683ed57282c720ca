// Subframe pair combiner

module wus_combiner #(
  parameter int LANES = 2,
  parameter int LANE  = 0,
  parameter int SLOTS = 16
) (
  input  logic        clk_core,
  input  logic        pipe_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        window_open,

  // stage L6 flags of the RE that enters the accumulate
  input  logic        final_valid,
  input  logic [3:0]  final_slot,
  input  logic        final_pair_second,
  input  logic        final_window_first_pair,

  // the running sum at stage L7, one cycle after the flags
  input  logic [23:0] sum_i,
  input  logic [23:0] sum_q,

  // energy stream and read-back
  output logic        energy_valid,
  output logic [4:0]  energy_hyp,
  output logic [31:0] energy_value,
  input  logic [3:0]  read_slot,
  output logic [31:0] read_energy,
  output logic        busy
);

  localparam int SLOT_BITS = (SLOTS > 8) ? 4 : 3;

  function automatic logic [47:0] majority(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Reduce the square of a 24-bit sum to a sum row and a carry row. The
  // magnitude is w + s, where w is the value with its bits inverted when the
  // sign s is set, and (w + s)^2 = w^2 + s (2 w + 1).
  function automatic logic [95:0] square_rows(input logic [23:0] value);
    logic [22:0] folded;
    logic [22:0][47:0] triangle;
    logic [12:0][47:0] partial;
    logic [8:0][47:0] first;
    logic [5:0][47:0] second;
    logic [3:0][47:0] third;
    logic [2:0][47:0] fourth;
    logic [47:0] sum;
    logic [47:0] carry;

    folded = value[22:0] ^ {23{value[23]}};

    // Form the rows of w^2: the diagonal bit and the doubled cross products
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      triangle[bit_index] = folded[bit_index] ? (((48'(folded) >> (bit_index + 1)) << (2 * bit_index + 2))
                                                 | (48'd1 << (2 * bit_index))) : 48'd0;
    end

    // Pack rows i and i + 12, which never overlap, and add the sign term
    for (int row = 0; row < 11; row++) begin
      partial[row] = triangle[row] | triangle[row + 12];
    end
    partial[11] = triangle[11];
    partial[12] = value[23] ? {24'd0, folded, 1'b1} : 48'd0;

    // Compress 13 rows to 9
    for (int group = 0; group < 4; group++) begin
      first[2 * group]     = partial[3 * group] ^ partial[3 * group + 1] ^ partial[3 * group + 2];
      first[2 * group + 1] = majority(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]) << 1;
    end
    first[8] = partial[12];

    // Compress 9 rows to 6
    for (int group = 0; group < 3; group++) begin
      second[2 * group]     = first[3 * group] ^ first[3 * group + 1] ^ first[3 * group + 2];
      second[2 * group + 1] = majority(first[3 * group], first[3 * group + 1], first[3 * group + 2]) << 1;
    end

    // Compress 6 rows to 4
    for (int group = 0; group < 2; group++) begin
      third[2 * group]     = second[3 * group] ^ second[3 * group + 1] ^ second[3 * group + 2];
      third[2 * group + 1] = majority(second[3 * group], second[3 * group + 1], second[3 * group + 2]) << 1;
    end

    // Compress 4 rows to 3, then to 2
    fourth[0] = third[0] ^ third[1] ^ third[2];
    fourth[1] = majority(third[0], third[1], third[2]) << 1;
    fourth[2] = third[3];
    sum       = fourth[0] ^ fourth[1] ^ fourth[2];
    carry     = majority(fourth[0], fourth[1], fourth[2]) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [23:0] saturate(input logic [24:0] value);
    return (value[24] != value[23]) ? {value[24], {23{!value[24]}}} : value[23:0];
  endfunction

  logic [SLOTS-1:0][47:0] pair_bank;
  logic [SLOTS-1:0][31:0] energy_bank;
  logic [SLOTS-1:0]       energy_stored;

  logic                   tap_valid;
  logic [3:0]             tap_slot;
  logic                   tap_pair_second;
  logic                   tap_window_first_pair;
  logic [47:0]            first_sum;
  logic                   valid_k1;
  logic [3:0]             slot_k1;
  logic                   pair_second_k1;
  logic [23:0]            square_input;
  logic [23:0]            pair_q_k1;
  logic                   square_valid;
  logic                   square_second;
  logic                   second_phase;
  logic [95:0]            square_rows_k2;
  logic [47:0]            total;
  logic [47:0]            scaled_energy_k3;
  logic                   valid_k3;
  logic [3:0]             slot_k4;
  logic                   pair_second_k4;
  logic [SLOT_BITS-1:0]   read_entry;

  // Read the first subframe's sum while the final sum is formed
  always_ff @(posedge pipe_clk) begin
    if (!core_rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= final_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (final_valid) begin
      tap_slot              <= final_slot;
      tap_pair_second       <= final_pair_second;
      tap_window_first_pair <= final_window_first_pair;
      first_sum             <= pair_bank[final_slot];
    end
  end

  // Stage K1: add the pair, or pass the first subframe on
  always_ff @(posedge pipe_clk) begin
    if (!core_rst_n) begin
      valid_k1 <= 1'b0;
    end else begin
      valid_k1 <= tap_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (tap_valid) begin
      slot_k1              <= tap_slot;
      pair_second_k1       <= tap_pair_second;
      pair_q_k1            <= tap_pair_second ? saturate({first_sum[23], first_sum[23:0]} + {sum_q[23], sum_q}) : sum_q;
    end
  end

  // Store the first subframe of a pair
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_pair
    logic        entry_write;
    logic        entry_clk;
    logic [47:0] entry_sum;

    assign entry_write = tap_valid && !tap_pair_second && (tap_slot == 4'(entry));

    wus_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_sum <= {sum_i, sum_q};
    end

    assign pair_bank[entry] = entry_sum;
  end

  // Stage K2: square I, then Q in the next cycle with the same squarer. The
  // K1 registers hold still meanwhile, because sums arrive N cycles apart.
  assign second_phase = square_valid && !square_second;

  always_ff @(posedge pipe_clk) begin
    if (tap_valid) begin
      square_input <= tap_pair_second ? saturate({first_sum[47], first_sum[47:24]} + {sum_i[23], sum_i}) : sum_i;
    end else if (valid_k1) begin
      square_input <= pair_q_k1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!core_rst_n) begin
      square_valid  <= 1'b0;
      square_second <= 1'b0;
    end else begin
      square_valid  <= valid_k1 || second_phase;
      square_second <= second_phase;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid_k1 || second_phase) begin
      square_rows_k2 <= square_rows(square_input);
    end
  end

  // Stage K3: start from the slot's stored energy scaled by 2^15, read at
  // the tap, and add I^2 and then Q^2. Bits 47:15 of (E << 15) + I^2 + Q^2
  // are E + t.
  assign total = square_rows_k2[47:0] + square_rows_k2[95:48] + scaled_energy_k3;

  always_ff @(posedge pipe_clk) begin
    if (tap_valid) begin
      scaled_energy_k3 <= {1'b0, tap_window_first_pair ? 32'd0 : energy_bank[tap_slot], 15'd0};
    end else if (square_valid) begin
      scaled_energy_k3 <= total;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!core_rst_n) begin
      valid_k3 <= 1'b0;
    end else begin
      valid_k3 <= square_valid && square_second;
    end
  end

  // Stage K4: saturate E + t at 2^32 - 1, which also covers the term's own
  // clamp, since t reaches 2^32 only at (-2^23, -2^23)
  always_ff @(posedge pipe_clk) begin
    if (!core_rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= valid_k3;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid_k3) begin
      slot_k4        <= slot_k1;
      pair_second_k4 <= pair_second_k1;
      energy_value   <= scaled_energy_k3[47] ? 32'hFFFF_FFFF : scaled_energy_k3[46:15];
    end
  end

  // Number the hypothesis from the slot. The lane's own bits are constant,
  // so they are not held in flip-flops.
  assign energy_hyp = 5'(slot_k4 * LANES + LANE);

  // Store the energy of a completed pair
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_energy
    logic        entry_write;
    logic        entry_clk;
    logic [31:0] entry_energy;

    assign entry_write = energy_valid && pair_second_k4 && (slot_k4 == 4'(entry));

    wus_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_energy <= energy_value;
    end

    assign energy_bank[entry] = entry_energy;
  end

  // Mark the stored energies of this window
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      energy_stored <= '0;
    end else if (energy_valid && pair_second_k4) begin
      energy_stored[slot_k4[SLOT_BITS-1:0]] <= 1'b1;
    end else if (window_open) begin
      energy_stored <= '0;
    end
  end

  // Register the read slot next to the banks. The slot comes from the AXI
  // slave in the center, so its wire gets a core cycle of its own and the
  // bank read starts from a local flip-flop.
  always_ff @(posedge clk_core) begin
    read_entry <= read_slot[SLOT_BITS-1:0];
  end

  // Read back a stored energy
  always_ff @(posedge clk_core) begin
    read_energy <= energy_stored[read_entry] ? energy_bank[read_entry] : 32'd0;
  end

  assign busy = tap_valid || valid_k1 || square_valid || valid_k3 || energy_valid;

endmodule
