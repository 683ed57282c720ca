// Subframe noise sum

module wus_noise (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        window_close,

  // REs written to the banks
  input  logic        feed_valid,
  input  logic [31:0] feed_data,
  input  logic        feed_first,
  input  logic        feed_last,
  input  logic        feed_error,
  input  logic [4:0]  feed_count,

  // closed subframes
  output logic        noise_push,
  output logic [4:0]  noise_count,
  output logic [31:0] noise_value,
  output logic        noise_error
);

  // Markers travel with each RE; index 0 is the magnitude stage
  localparam int STAGES = 6;

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_error;
  logic [STAGES-1:0]      stage_first;
  logic [STAGES-1:0]      stage_last;
  logic [STAGES-1:0][4:0] stage_count;

  logic [15:0]            magnitude_i;
  logic [15:0]            magnitude_q;
  logic [15:0]            high_high_i;
  logic [16:0]            high_low_i;
  logic [15:0]            low_low_i;
  logic [15:0]            high_high_q;
  logic [16:0]            high_low_q;
  logic [15:0]            low_low_q;
  logic [30:0]            square_i;
  logic [30:0]            square_q;
  logic [16:0]            power_low;
  logic [14:0]            power_high_i;
  logic [14:0]            power_high_q;
  logic [23:0]            power;
  logic [16:0]            sum_low_next;
  logic [15:0]            sum_low;
  logic                   sum_carry;
  logic [7:0]             power_upper;
  logic [15:0]            sum_high_next;
  logic [15:0]            sum_high;
  logic [15:0]            record_low;

  // Move the markers along; a close empties the pipeline
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || window_close) begin
      stage_valid <= '0;
      stage_error <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], feed_valid};
      stage_error <= {stage_error[STAGES-2:0], feed_error};
    end
  end

  always_ff @(posedge clk_core) begin
    stage_first <= {stage_first[STAGES-2:0], feed_first};
    stage_last  <= {stage_last[STAGES-2:0], feed_last};
    stage_count <= {stage_count[STAGES-2:0], feed_count};
  end

  // Take the magnitudes. The square of -32768 still fits because the
  // magnitude keeps 16 bits.
  always_ff @(posedge clk_core) begin
    magnitude_i <= feed_data[31] ? 16'(-feed_data[31:16]) : feed_data[31:16];
    magnitude_q <= feed_data[15] ? 16'(-feed_data[15:0]) : feed_data[15:0];
  end

  // Multiply the bytes of each magnitude
  always_ff @(posedge clk_core) begin
    high_high_i <= magnitude_i[15:8] * magnitude_i[15:8];
    high_low_i  <= 17'(magnitude_i[15:8] * magnitude_i[7:0]) << 1;
    low_low_i   <= magnitude_i[7:0] * magnitude_i[7:0];
    high_high_q <= magnitude_q[15:8] * magnitude_q[15:8];
    high_low_q  <= 17'(magnitude_q[15:8] * magnitude_q[7:0]) << 1;
    low_low_q   <= magnitude_q[7:0] * magnitude_q[7:0];
  end

  // Form each square; the outer products do not overlap, so only the cross
  // product is added
  always_ff @(posedge clk_core) begin
    square_i <= 31'({high_high_i, low_low_i} + {7'd0, high_low_i, 8'd0});
    square_q <= 31'({high_high_q, low_low_q} + {7'd0, high_low_q, 8'd0});
  end

  // Add the squares in two halves and drop eight bits
  always_ff @(posedge clk_core) begin
    power_low    <= 17'(square_i[15:0]) + 17'(square_q[15:0]);
    power_high_i <= square_i[30:16];
    power_high_q <= square_q[30:16];
  end

  always_ff @(posedge clk_core) begin
    power <= {16'(power_high_i) + 16'(power_high_q) + 16'(power_low[16]), power_low[15:8]};
  end

  // Sum the subframe, the high half one cycle behind the low half. A
  // subframe holds at most 264 REs of at most 2^23 each, so the sum never
  // reaches 2^32 and needs no saturation.
  assign sum_low_next = (stage_first[4] ? 17'd0 : 17'(sum_low)) + 17'(power[15:0]);

  always_ff @(posedge clk_core) begin
    if (stage_valid[4]) begin
      sum_low <= sum_low_next[15:0];
    end
    sum_carry   <= stage_valid[4] && sum_low_next[16];
    power_upper <= stage_valid[4] ? power[23:16] : 8'd0;
    if (stage_valid[4] && stage_last[4]) begin
      record_low <= sum_low_next[15:0];
    end
  end

  assign sum_high_next = (stage_valid[5] && stage_first[5] ? 16'd0 : sum_high)
                       + 16'(power_upper) + 16'(sum_carry);

  always_ff @(posedge clk_core) begin
    sum_high <= sum_high_next;
  end

  // Close the record at the subframe's last RE or at a framing error
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || window_close) begin
      noise_push <= 1'b0;
    end else begin
      noise_push <= (stage_valid[5] && stage_last[5]) || stage_error[5];
    end
  end

  always_ff @(posedge clk_core) begin
    noise_count <= stage_count[5];
    noise_value <= stage_error[5] ? 32'd0 : {sum_high_next, record_low};
    noise_error <= stage_error[5];
  end

endmodule
