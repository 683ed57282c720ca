// Reference phase generator

module wus_refgen #(
  parameter int SLOTS = 16
) (
  input  logic        clk_core,
  input  logic        pipe_clk,
  input  logic        scan_en,

  // stage L0
  input  logic [3:0]  slot_l0,
  input  logic        subframe_first_l0,
  input  logic [8:0]  zc_term_l0,
  input  logic [1:0]  x1_l0,
  input  logic [9:0]  derotation_l0,
  input  logic [30:0] gold_init_l0,
  input  logic [7:0]  root_l0,

  // stage L1
  input  logic        valid_l1,
  input  logic        first_l1,

  // stage L2
  input  logic        valid_l2,
  input  logic        last_l2,
  input  logic [3:0]  slot_l2,
  output logic [9:0]  phase_l2
);

  localparam int PRIME = 131;
  localparam int GOLD_OFFSET = 1600;

  // Discrete logarithm to base 2 modulo 131 of every 8-bit value, with the
  // roots from 131 on reduced first. 2 is a primitive root of 131.
  function automatic logic [2047:0] build_log_table();
    logic [2047:0] table_bits;
    int power;
    table_bits = '0;
    power = 1;
    for (int exponent = 0; exponent < PRIME - 1; exponent++) begin
      table_bits[power * 8 +: 8] = 8'(exponent);
      if (power + PRIME < 256) begin
        table_bits[(power + PRIME) * 8 +: 8] = 8'(exponent);
      end
      power = (power * 2) % PRIME;
    end
    return table_bits;
  endfunction

  // 10-bit Zadoff-Chu phase floor((1024 q + 131) / 262) for q = 2 (2^e mod 131),
  // indexed by the unreduced exponent sum e up to 258. Entry 511 holds the
  // phase 0 of a zero product.
  function automatic logic [5119:0] build_phase_table();
    logic [5119:0] table_bits;
    int power;
    table_bits = '0;
    power = 1;
    for (int exponent = 0; exponent < 2 * (PRIME - 1) - 1; exponent++) begin
      table_bits[exponent * 10 +: 10] = 10'((2048 * power + PRIME) / (2 * PRIME));
      power = (power * 2) % PRIME;
    end
    return table_bits;
  endfunction

  // Rows of the GF(2) matrix that advances x2 by 1600 steps: bit k of the
  // advanced state is the parity of row k masked with the initial state
  function automatic logic [960:0] build_jump_rows();
    logic [960:0] rows;
    logic [30:0] state;
    rows = '0;
    for (int column = 0; column < 31; column++) begin
      state = 31'(1) << column;
      for (int step = 0; step < GOLD_OFFSET; step++) begin
        state = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
      end
      for (int row = 0; row < 31; row++) begin
        rows[row * 31 + column] = state[row];
      end
    end
    return rows;
  endfunction

  localparam logic [2047:0] LOG_TABLE = build_log_table();
  localparam logic [5119:0] PHASE_TABLE = build_phase_table();
  localparam logic [960:0] JUMP_ROWS = build_jump_rows();

  logic [SLOTS-1:0][30:0] gold_bank;
  logic [30:0]            gold_jumped;
  logic [30:0]            gold_start_l1;
  logic [30:0]            gold_state;
  logic [30:0]            gold_running;
  logic [7:0]             log_term;
  logic [7:0]             log_root;
  logic [8:0]             log_sum_l1;
  logic                   zero_l1;
  logic [1:0]             x1_l1;
  logic [9:0]             derotation_l1;
  logic [8:0]             phase_index;
  logic [9:0]             zadoff_chu;
  logic [1:0]             quadrant;
  logic [9:0]             rotated;

  // Jump the subframe's initial x2 state
  always_comb begin
    for (int row = 0; row < 31; row++) begin
      gold_jumped[row] = ^(JUMP_ROWS[row * 31 +: 31] & gold_init_l0);
    end
  end

  // Multiply the term by the root as a sum of logarithms
  assign log_term = LOG_TABLE[{zc_term_l0[8:1], 3'b000} +: 8];
  assign log_root = LOG_TABLE[{root_l0, 3'b000} +: 8];

  // Stage L1: exponent of (u n (n + 1) / 2) mod 131, starting x2 state
  always_ff @(posedge pipe_clk) begin
    log_sum_l1    <= {1'b0, log_term} + {1'b0, log_root};
    zero_l1       <= (zc_term_l0 == 9'd0) || (root_l0 == 8'd0) || (root_l0 == 8'(PRIME));
    gold_start_l1 <= subframe_first_l0 ? gold_jumped : gold_bank[slot_l0];
    x1_l1         <= x1_l0;
    derotation_l1 <= derotation_l0;
  end

  // Map the product to its 10-bit phase Z. Select the zero entry through the
  // index, so that no register drives the table directly: synthesis would
  // otherwise fold the L1 register into the table and move it past the lookup.
  assign phase_index = zero_l1 ? 9'd511 : log_sum_l1;
  assign zadoff_chu = PHASE_TABLE[phase_index * 10 +: 10];

  // Form the QPSK quadrant from the x1 and x2 bits
  assign gold_state = first_l1 ? gold_start_l1 : gold_running;
  assign quadrant = gold_state[1:0] ^ x1_l1;

  // Stage L2: P = 256 d - Z + R
  assign rotated = derotation_l1 + {quadrant, 8'd0};
  always_ff @(posedge pipe_clk) begin
    phase_l2 <= rotated - zadoff_chu;
  end

  // Advance x2 by two steps per RE
  always_ff @(posedge pipe_clk) begin
    if (valid_l1) begin
      gold_running <= {gold_state[4] ^ gold_state[3] ^ gold_state[2] ^ gold_state[1],
                       gold_state[3] ^ gold_state[2] ^ gold_state[1] ^ gold_state[0],
                       gold_state[30:2]};
    end
  end

  // Keep each slot's x2 state for its next symbol
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_gold
    logic        entry_write;
    logic        entry_clk;
    logic [30:0] entry_state;

    assign entry_write = valid_l2 && last_l2 && (slot_l2 == 4'(entry));

    wus_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_state <= gold_running;
    end

    assign gold_bank[entry] = entry_state;
  end

endmodule
