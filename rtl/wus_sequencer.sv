// Issue sequencer

module wus_sequencer #(
  parameter int LANES = 2
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,

  // configuration, copied at START
  input  logic                   start_command,
  input  logic                   cfg_mode,
  input  logic [8:0]             cfg_cell_id,
  input  logic [7:0][7:0]        cfg_root,
  input  logic [9:0]             cfg_symbol_step,
  input  logic [9:0]             cfg_gap_step,

  // symbol hand-over
  input  logic [1:0][23:0][31:0] bank_data,
  input  logic                   sym_valid,
  input  logic                   sym_bank,
  input  logic                   sym_first_of_window,
  input  logic                   sym_first_of_subframe,
  input  logic                   sym_last_of_subframe,
  input  logic [4:0]             sym_count,
  input  logic [3:0]             sym_index,
  output logic                   sym_take,
  output logic                   sym_release,
  output logic                   sym_release_bank,
  output logic                   near_done,

  // broadcast to the lanes
  output logic                   issue_valid,
  output logic [3:0]             issue_slot,
  output logic                   issue_first,
  output logic                   issue_last,
  output logic [31:0]            issue_data,
  output logic [8:0]             issue_zc_term,
  output logic [1:0]             issue_x1,
  output logic [9:0]             issue_derotation,
  output logic                   issue_subframe_first,
  output logic                   issue_subframe_last,
  output logic                   issue_pair_second,
  output logic                   issue_window_first_pair,
  output logic [3:0][10:0]       issue_gold_base,
  output logic [8:0]             issue_cell_id,
  output logic [7:0][7:0]        issue_root
);

  localparam int SLOTS = 32 / LANES;
  localparam int SEQUENCE_LENGTH = 131;
  localparam int LAST_INDEX = 263;
  localparam int GOLD_OFFSET = 1600;

  // Zadoff-Chu term n (n + 1) mod 262, n = m mod 131, for every m of a subframe
  function automatic logic [2375:0] build_term_table();
    logic [2375:0] table_bits;
    int n;
    for (int m = 0; m <= LAST_INDEX; m++) begin
      n = m % SEQUENCE_LENGTH;
      table_bits[m * 9 +: 9] = 9'((n * (n + 1)) % (2 * SEQUENCE_LENGTH));
    end
    return table_bits;
  endfunction

  // Bits x1(2m + 1600) and x1(2m + 1601) of the Gold sequence, for every m
  function automatic logic [527:0] build_x1_table();
    logic [527:0] table_bits;
    logic [30:0] state;
    state = 31'd1;
    for (int step = 0; step < GOLD_OFFSET + 2 * (LAST_INDEX + 1); step++) begin
      if (step >= GOLD_OFFSET) begin
        table_bits[step - GOLD_OFFSET] = state[0];
      end
      state = {state[3] ^ state[0], state[30:1]};
    end
    return table_bits;
  endfunction

  localparam logic [2375:0] TERM_TABLE = build_term_table();
  localparam logic [527:0] X1_TABLE = build_x1_table();

  logic              mode;
  logic [9:0]        symbol_step;
  logic [9:0]        gap_step;
  logic [4:0]        last_k;
  logic [10:0]       identity_step;
  logic [10:0]       identity_step_triple;

  logic              take;
  logic              start;
  logic              pending_valid;
  logic              pending_ready;
  logic              pending_bank;
  logic              pending_first_of_window;
  logic              pending_first_of_subframe;
  logic              pending_last_of_subframe;
  logic [4:0]        pending_count;
  logic [3:0]        pending_index;
  logic [10:0]       pending_product;
  logic [8:0]        pending_m_base;
  logic              next_pending_valid;

  logic              address_valid;
  logic              address_symbol_start;
  logic              address_bank;
  logic [3:0]        address_slot;
  logic [4:0]        address_k;
  logic [8:0]        address_m;
  logic [8:0]        address_m_base;
  logic              symbol_end;
  logic              next_address_valid;
  logic [3:0]        next_slot;
  logic [4:0]        next_k;
  logic [8:0]        next_m;
  logic              next_near_end;
  logic [9:0]        derotation_advance;
  logic              next_bank;
  logic [1:0][23:0]  next_select;
  logic [1:0][23:0]  address_select;
  logic [31:0]       selected_word;

  // Copy the configuration at START
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      mode <= 1'b0;
    end else if (start_command) begin
      mode <= cfg_mode;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_command) begin
      issue_cell_id <= cfg_cell_id;
      issue_root    <= cfg_root;
      symbol_step   <= cfg_symbol_step;
      gap_step      <= cfg_gap_step;
    end
  end

  // End a slot at k >= N - 1, so that a mode copied while discarded work of a
  // closed window still drains cannot run k past the bank
  assign last_k = mode ? 5'd23 : 5'd11;

  // Form N_ID + 1 and 3 (N_ID + 1), which only change with the copy
  always_ff @(posedge clk_core) begin
    identity_step        <= 11'(issue_cell_id) + 11'd1;
    identity_step_triple <= identity_step + (identity_step << 1);
  end

  // Take a waiting symbol. sym_take blocks a second take while the intake
  // still presents the taken symbol.
  assign take = sym_valid && !pending_valid && !sym_take;
  assign start = pending_ready && (!address_valid || symbol_end);
  assign next_pending_valid = take || (pending_valid && !start);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sym_take      <= 1'b0;
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
    end else begin
      sym_take      <= take;
      pending_valid <= next_pending_valid;
      pending_ready <= pending_valid && !start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      pending_bank              <= sym_bank;
      pending_first_of_window   <= sym_first_of_window;
      pending_first_of_subframe <= sym_first_of_subframe;
      pending_last_of_subframe  <= sym_last_of_subframe;
      pending_count             <= sym_count;
      pending_index             <= sym_index;
    end
  end

  // Prepare (N_ID + 1) c and the symbol's first m in the cycle after the take
  always_ff @(posedge clk_core) begin
    pending_product <= 11'(pending_count * identity_step);
    pending_m_base  <= mode ? 9'(pending_index * 24) : 9'(pending_index * 12);
  end

  // Step through the slots, all N REs of a slot at a time
  assign symbol_end = address_valid && (address_k >= last_k) && (address_slot == 4'(SLOTS - 1));
  assign next_address_valid = start || (address_valid && !symbol_end);

  always_comb begin
    next_slot = address_slot;
    next_k    = address_k;
    next_m    = address_m;
    if (start) begin
      next_slot = 4'd0;
      next_k    = 5'd0;
      next_m    = pending_m_base;
    end else if (address_valid && (address_k >= last_k)) begin
      next_slot = address_slot + 4'd1;
      next_k    = 5'd0;
      next_m    = address_m_base;
    end else if (address_valid) begin
      next_k    = address_k + 5'd1;
      next_m    = address_m + 9'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      address_valid        <= 1'b0;
      address_symbol_start <= 1'b0;
    end else begin
      address_valid        <= next_address_valid;
      address_symbol_start <= start;
    end
  end

  always_ff @(posedge clk_core) begin
    address_slot <= next_slot;
    address_k    <= next_k;
    address_m    <= next_m;
    if (start) begin
      address_bank   <= pending_bank;
      address_m_base <= pending_m_base;
    end
  end

  // Decode the bank and RE a cycle ahead into one select per word. A bank
  // select and RE index that fanned out to every word of both banks set the
  // worst ASAP7 path after routing, so each flip-flop here selects 32 bits.
  assign next_bank = start ? pending_bank : address_bank;

  always_comb begin
    next_select = '0;
    next_select[next_bank][next_k] = 1'b1;
  end

  always_ff @(posedge clk_core) begin
    address_select <= next_select;
  end

  // Report the end of the symbol in progress to the intake's throttle
  assign next_near_end = (next_slot == 4'(SLOTS - 1))
                      || ((next_slot == 4'(SLOTS - 2)) && (next_k >= last_k - 5'd3));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      near_done        <= 1'b1;
      sym_release      <= 1'b0;
      sym_release_bank <= 1'b0;
    end else begin
      near_done        <= next_address_valid ? next_near_end : !next_pending_valid;
      sym_release      <= symbol_end;
      sym_release_bank <= address_bank;
    end
  end

  // Issue the RE and its per-RE terms
  always_comb begin
    selected_word = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 24; k++) begin
        selected_word = selected_word | (address_select[bank][k] ? bank_data[bank][k] : 32'd0);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= address_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (address_valid) begin
      issue_slot    <= address_slot;
      issue_first   <= address_k == 5'd0;
      issue_last    <= address_k >= last_k;
      issue_data    <= selected_word;
      issue_zc_term <= TERM_TABLE[address_m * 9 +: 9];
      issue_x1      <= X1_TABLE[address_m * 2 +: 2];
    end
  end

  // Issue the per-symbol terms with the symbol's first RE. The pending
  // fields still hold this symbol here: a new take writes them at this
  // same edge at the earliest.
  always_ff @(posedge clk_core) begin
    if (address_symbol_start) begin
      issue_subframe_first    <= pending_first_of_subframe;
      issue_subframe_last     <= pending_last_of_subframe;
      issue_pair_second       <= !pending_count[0];
      issue_window_first_pair <= pending_count <= 5'd2;
      issue_derotation        <= pending_first_of_window ? 10'd0 : issue_derotation + derotation_advance;
      derotation_advance      <= symbol_step + (pending_last_of_subframe ? gap_step : 10'd0);
      issue_gold_base[0]      <= pending_product;
      issue_gold_base[1]      <= pending_product + identity_step;
      issue_gold_base[2]      <= pending_product + (identity_step << 1);
      issue_gold_base[3]      <= pending_product + identity_step_triple;
    end
  end

endmodule
