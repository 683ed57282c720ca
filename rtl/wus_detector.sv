// Hypothesis decision

module wus_detector #(
  parameter int LANES = 2
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   axi_rst_n,
  input  logic                   scan_en,

  // configuration, copied at START
  input  logic                   start_command,
  input  logic [3:0]             cfg_duration,
  input  logic [15:0][15:0]      cfg_threshold_detect,
  input  logic [15:0][15:0]      cfg_threshold_absent,

  // energy streams from the lanes
  input  logic [LANES-1:0]       energy_valid,
  input  logic [LANES-1:0][4:0]  energy_hyp,
  input  logic [LANES-1:0][31:0] energy_value,

  // subframe records
  input  logic                   record_valid,
  input  logic [4:0]             record_count,
  input  logic [31:0]            record_noise,
  input  logic                   record_error,
  output logic                   record_take,

  // window
  input  logic                   stop_request,
  output logic                   window_close,

  // decision
  output logic                   dec_valid,
  output logic [1:0]             dec_status,
  output logic [2:0]             dec_group,
  output logic [1:0]             dec_offset,
  output logic [4:0]             decision_count,
  output logic [31:0]            decision_energy,
  output logic [31:0]            decision_noise,

  // interrupt
  output logic                   event_decision,
  output logic                   event_window_end,
  input  logic                   irq_pending,
  output logic                   irq
);

  localparam int LEVELS = $clog2(LANES);
  localparam int NODES = 2 * LANES - 1;
  localparam int HYPOTHESES = 32;

  localparam logic [1:0] CONTINUE = 2'd0;
  localparam logic [1:0] DETECTED = 2'd1;
  localparam logic [1:0] ABSENT   = 2'd2;
  localparam logic [1:0] ERROR    = 2'd3;

  typedef enum logic [2:0] {
    WAIT_RECORD   = 3'd0,
    ADD_LOW       = 3'd1,
    ADD_HIGH      = 3'd2,
    MULTIPLY_LOW  = 3'd3,
    MULTIPLY_HIGH = 3'd4,
    WAIT_ENERGY   = 3'd5,
    COMPARE       = 3'd6,
    DECIDE        = 3'd7
  } state_t;

  state_t state;

  logic                   copy_clk;
  logic [3:0]             duration;
  logic [15:0][15:0]      threshold_detect;
  logic [15:0][15:0]      threshold_absent;

  logic [NODES-1:0]       node_valid;
  logic [NODES-1:0][4:0]  node_hyp;
  logic [NODES-1:0][31:0] node_value;
  logic [LEVELS:0]        node_last;

  logic [5:0]             energy_count;
  logic [5:0]             arrivals;
  logic                   best_empty;
  logic [4:0]             best_hyp;
  logic [31:0]            best_value;
  logic                   merged_wins;
  logic [4:0]             merged_hyp;
  logic [31:0]            merged_value;
  logic                   batch_ready;
  logic [4:0]             batch_hyp;
  logic [31:0]            batch_value;

  logic [4:0]             count;
  logic                   error;
  logic [31:0]            subframe_noise;
  logic [31:0]            window_noise;
  logic [16:0]            noise_low;
  logic [16:0]            noise_high;
  logic [3:0]             step;
  logic [31:0]            detect_high;
  logic [15:0]            detect_low;
  logic [31:0]            absent_high;
  logic [15:0]            absent_low;
  logic [16:0]            detect_sum_low;
  logic [16:0]            absent_sum_low;
  logic [16:0]            detect_sum_high;
  logic [16:0]            absent_sum_high;
  logic [1:0]             detect_order;
  logic [1:0]             absent_order;
  logic                   above_detect;
  logic                   below_absent;
  logic                   at_duration;
  logic [1:0]             status;
  logic                   decision_seen;
  logic                   window_end_seen;
  logic                   irq_flop;
  logic                   decision_pulse;

  // Copy the duration and thresholds at START through one clock gate
  wus_clock_gate u_copy_gate (
    .clk         (clk_core),
    .enable      (start_command),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    duration         <= cfg_duration;
    threshold_detect <= cfg_threshold_detect;
    threshold_absent <= cfg_threshold_absent;
  end

  // Compare byte by byte and merge the results, so that no carry chain
  // runs over the whole word
  function automatic logic [1:0] compare(input logic [31:0] value_a, input logic [31:0] value_b);
    logic greater;
    logic equal;
    greater = 1'b0;
    equal   = 1'b1;
    for (int index = 3; index >= 0; index--) begin
      greater = greater || (equal && value_a[8*index +: 8] > value_b[8*index +: 8]);
      equal   = equal && value_a[8*index +: 8] == value_b[8*index +: 8];
    end
    return {greater, equal};
  endfunction

  // Tell whether (value_b, hyp_b) beats (value_a, hyp_a); the lower h wins a tie
  function automatic logic beats(
    input logic [31:0] value_a,
    input logic [4:0]  hyp_a,
    input logic [31:0] value_b,
    input logic [4:0]  hyp_b
  );
    logic [1:0] order;
    order = compare(value_b, value_a);
    return order[1] || (order[0] && hyp_b < hyp_a);
  endfunction

  // Register the streams from the far lanes as the leaves of a tree
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      node_valid[NODES-1:LANES-1] <= '0;
    end else begin
      node_valid[NODES-1:LANES-1] <= energy_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    node_hyp[NODES-1:LANES-1]   <= energy_hyp;
    node_value[NODES-1:LANES-1] <= energy_value;
  end

  // Count the energies of the subframe and mark its last arrival
  always_comb begin
    arrivals = 6'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrivals = arrivals + 6'(node_valid[LANES-1+lane]);
    end
  end

  assign node_last[0] = |node_valid[NODES-1:LANES-1] && energy_count + arrivals == 6'(HYPOTHESES);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || start_command) begin
      energy_count <= 6'd0;
    end else if (node_last[0]) begin
      energy_count <= 6'd0;
    end else begin
      energy_count <= energy_count + arrivals;
    end
  end

  // Reduce the lanes pairwise, one tree level per cycle. Node i takes the
  // better of nodes 2i+1 and 2i+2, and node 0 holds the result.
  for (genvar node = 0; node < LANES - 1; node++) begin : g_node
    logic take_right;

    assign take_right = node_valid[2*node+2]
                     && (!node_valid[2*node+1]
                      || beats(node_value[2*node+1], node_hyp[2*node+1],
                               node_value[2*node+2], node_hyp[2*node+2]));

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        node_valid[node] <= 1'b0;
      end else begin
        node_valid[node] <= node_valid[2*node+1] || node_valid[2*node+2];
      end
    end

    always_ff @(posedge clk_core) begin
      node_hyp[node]   <= take_right ? node_hyp[2*node+2] : node_hyp[2*node+1];
      node_value[node] <= take_right ? node_value[2*node+2] : node_value[2*node+1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      node_last[LEVELS:1] <= '0;
    end else begin
      node_last[LEVELS:1] <= node_last[LEVELS-1:0];
    end
  end

  // Keep the running best of the subframe
  assign merged_wins  = best_empty || beats(best_value, best_hyp, node_value[0], node_hyp[0]);
  assign merged_hyp   = merged_wins ? node_hyp[0] : best_hyp;
  assign merged_value = merged_wins ? node_value[0] : best_value;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || start_command) begin
      best_empty <= 1'b1;
    end else if (node_valid[0]) begin
      best_empty <= node_last[LEVELS];
    end
  end

  always_ff @(posedge clk_core) begin
    if (node_valid[0]) begin
      best_hyp   <= merged_hyp;
      best_value <= merged_value;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || start_command) begin
      batch_ready <= 1'b0;
    end else if (node_valid[0] && node_last[LEVELS]) begin
      batch_ready <= 1'b1;
    end else if (state == COMPARE) begin
      batch_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (node_valid[0] && node_last[LEVELS]) begin
      batch_hyp   <= merged_hyp;
      batch_value <= merged_value;
    end
  end

  // Sum the window noise in two halves; the first subframe starts it afresh
  assign noise_high = (count == 5'd1 ? 17'd0 : 17'(window_noise[31:16])) + 17'(subframe_noise[31:16])
                    + 17'(noise_low[16]);

  // Form T_det·W and T_abs·W, one multiplier bit per two cycles with the
  // add split into halves
  assign detect_sum_high = 17'(detect_high[31:16]) + (detect_low[0] ? 17'(window_noise[31:16]) : 17'd0)
                         + 17'(detect_sum_low[16]);
  assign absent_sum_high = 17'(absent_high[31:16]) + (absent_low[0] ? 17'(window_noise[31:16]) : 17'd0)
                         + 17'(absent_sum_low[16]);

  // Compare E_max·2^16 with each product. The low 16 bits of E_max·2^16 are
  // zero, so only the high word of the product and whether its low half is
  // zero matter.
  assign detect_order = compare(batch_value, detect_high);
  assign absent_order = compare(absent_high, batch_value);
  assign at_duration  = count == 5'(duration) + 5'd1;

  always_comb begin
    if (error) begin
      status = ERROR;
    end else if (above_detect) begin
      status = DETECTED;
    end else if (at_duration || stop_request || below_absent) begin
      status = ABSENT;
    end else begin
      status = CONTINUE;
    end
  end

  // Step through one record. The record after a closing decision belongs to
  // the closed window and is dropped by the intake, so it is not taken.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state          <= WAIT_RECORD;
      record_take    <= 1'b0;
      window_close   <= 1'b0;
      decision_pulse <= 1'b0;
    end else begin
      record_take    <= 1'b0;
      window_close   <= 1'b0;
      decision_pulse <= 1'b0;
      case (state)
        WAIT_RECORD: begin
          if (record_valid && !window_close) begin
            record_take <= 1'b1;
            if (record_error) begin
              state <= DECIDE;
            end else begin
              state <= ADD_LOW;
            end
          end
        end
        ADD_LOW: begin
          state <= ADD_HIGH;
        end
        ADD_HIGH: begin
          state <= MULTIPLY_LOW;
        end
        MULTIPLY_LOW: begin
          state <= MULTIPLY_HIGH;
        end
        MULTIPLY_HIGH: begin
          if (step == 4'd15) begin
            state <= WAIT_ENERGY;
          end else begin
            state <= MULTIPLY_LOW;
          end
        end
        WAIT_ENERGY: begin
          if (batch_ready) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          state <= DECIDE;
        end
        default: begin
          decision_pulse <= 1'b1;
          window_close   <= status != CONTINUE;
          state          <= WAIT_RECORD;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    case (state)
      WAIT_RECORD: begin
        count          <= record_count;
        error          <= record_error;
        subframe_noise <= record_noise;
      end
      ADD_LOW: begin
        noise_low <= (count == 5'd1 ? 17'd0 : 17'(window_noise[15:0])) + 17'(subframe_noise[15:0]);
      end
      ADD_HIGH: begin
        window_noise <= noise_high[16] ? 32'hFFFF_FFFF : {noise_high[15:0], noise_low[15:0]};
        detect_high  <= 32'd0;
        absent_high  <= 32'd0;
        detect_low   <= threshold_detect[4'(count - 5'd1)];
        absent_low   <= threshold_absent[4'(count - 5'd1)];
        step         <= 4'd0;
      end
      MULTIPLY_LOW: begin
        detect_sum_low <= 17'(detect_high[15:0]) + (detect_low[0] ? 17'(window_noise[15:0]) : 17'd0);
        absent_sum_low <= 17'(absent_high[15:0]) + (absent_low[0] ? 17'(window_noise[15:0]) : 17'd0);
      end
      MULTIPLY_HIGH: begin
        detect_high <= {detect_sum_high, detect_sum_low[15:1]};
        detect_low  <= {detect_sum_low[0], detect_low[15:1]};
        absent_high <= {absent_sum_high, absent_sum_low[15:1]};
        absent_low  <= {absent_sum_low[0], absent_low[15:1]};
        step        <= step + 4'd1;
      end
      COMPARE: begin
        above_detect <= detect_order[1];
        below_absent <= absent_order[1] || (absent_order[0] && absent_low != 16'd0);
      end
      default: begin
      end
    endcase
  end

  // Drive the decision ports and the registers behind DECISION
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      dec_status      <= CONTINUE;
      dec_group       <= 3'd0;
      dec_offset      <= 2'd0;
      decision_count  <= 5'd0;
      decision_energy <= 32'd0;
      decision_noise  <= 32'd0;
    end else if (state == DECIDE) begin
      dec_status      <= status;
      dec_group       <= error ? 3'd0 : batch_hyp[4:2];
      dec_offset      <= error ? 2'd0 : batch_hyp[1:0];
      decision_count  <= count;
      decision_energy <= error ? 32'd0 : batch_value;
      decision_noise  <= error ? 32'd0 : window_noise;
    end
  end

  // Hold each event for two cycles, so that the AXI domain sees it at one
  // of its edges
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      decision_seen    <= 1'b0;
      window_end_seen  <= 1'b0;
      event_decision   <= 1'b0;
      event_window_end <= 1'b0;
    end else begin
      decision_seen    <= state == DECIDE;
      window_end_seen  <= state == DECIDE && status != CONTINUE;
      event_decision   <= state == DECIDE || decision_seen;
      event_window_end <= (state == DECIDE && status != CONTINUE) || window_end_seen;
    end
  end

  // Force dec_valid low during the core reset
  assign dec_valid = decision_pulse && core_rst_n;

  // Drive the interrupt from the core clock. It is forced low during the AXI
  // reset, which clears the flags behind it.
  always_ff @(posedge clk_core) begin
    irq_flop <= irq_pending;
  end

  assign irq = irq_flop && axi_rst_n;

endmodule
