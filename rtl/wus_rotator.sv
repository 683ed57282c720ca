// Complex derotation

module wus_rotator (
  input  logic        pipe_clk,

  // stage L4
  input  logic [15:0] in_phase_magnitude,
  input  logic        in_phase_negative,
  input  logic [15:0] quadrature_magnitude,
  input  logic        quadrature_negative,
  input  logic [8:0]  cosine_magnitude,
  input  logic        cosine_negative,
  input  logic [8:0]  sine_magnitude,
  input  logic        sine_negative,

  // stage L6
  output logic [18:0] rotated_i,
  output logic [18:0] rotated_q
);

  function automatic logic [23:0] majority(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Reduce the nine partial products of a 16 x 9 magnitude product to a sum
  // row and a carry row. All rows are non-negative and add up to less than
  // 2^24, so no carry is lost at 24 bits.
  function automatic logic [47:0] product_rows(input logic [15:0] multiplicand, input logic [8:0] multiplier);
    logic [8:0][23:0] partial;
    logic [5:0][23:0] first;
    logic [3:0][23:0] second;
    logic [2:0][23:0] third;
    logic [23:0] sum;
    logic [23:0] carry;

    // Form the partial products
    for (int row = 0; row < 9; row++) begin
      partial[row] = multiplier[row] ? (24'(multiplicand) << row) : 24'd0;
    end

    // Compress 9 rows to 6
    for (int group = 0; group < 3; group++) begin
      first[2 * group]     = partial[3 * group] ^ partial[3 * group + 1] ^ partial[3 * group + 2];
      first[2 * group + 1] = majority(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]) << 1;
    end

    // Compress 6 rows to 4
    for (int group = 0; group < 2; group++) begin
      second[2 * group]     = first[3 * group] ^ first[3 * group + 1] ^ first[3 * group + 2];
      second[2 * group + 1] = majority(first[3 * group], first[3 * group + 1], first[3 * group + 2]) << 1;
    end

    // Compress 4 rows to 3, then to 2
    third[0] = second[0] ^ second[1] ^ second[2];
    third[1] = majority(second[0], second[1], second[2]) << 1;
    third[2] = second[3];
    sum      = third[0] ^ third[1] ^ third[2];
    carry    = majority(third[0], third[1], third[2]) << 1;
    return {carry, sum};
  endfunction

  // Add two signed carry-save terms and their corrections down to two rows
  function automatic logic [37:0] sum_terms(input logic [18:0] sum_a, input logic [18:0] carry_a, input logic [1:0] correction_a,
                                            input logic [18:0] sum_b, input logic [18:0] carry_b, input logic [1:0] correction_b);
    logic [18:0] first_sum;
    logic [18:0] first_carry;
    logic [18:0] second_sum;
    logic [18:0] second_carry;
    logic [18:0] third_sum;
    logic [18:0] third_carry;
    logic [18:0] correction;

    correction   = 19'(correction_a) + 19'(correction_b);
    first_sum    = sum_a ^ carry_a ^ sum_b;
    first_carry  = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    second_sum   = carry_b ^ correction ^ first_sum;
    second_carry = ((carry_b & correction) | (carry_b & first_sum) | (correction & first_sum)) << 1;
    third_sum    = first_carry ^ second_sum ^ second_carry;
    third_carry  = ((first_carry & second_sum) | (first_carry & second_carry) | (second_sum & second_carry)) << 1;
    return {third_carry, third_sum};
  endfunction

  logic [3:0][15:0] multiplicand;
  logic [3:0][8:0]  multiplier;
  logic [3:0]       negate;
  logic [3:0][47:0] rows;
  logic [3:0][8:0]  low_sum;
  logic [3:0][1:0]  round_carry;
  logic [3:0][18:0] term_sum_l5;
  logic [3:0][18:0] term_carry_l5;
  logic [3:0][1:0]  term_correction_l5;
  logic [37:0]      rows_i;
  logic [37:0]      rows_q;

  // Pair the operands: yI C and yQ S give xI, yQ C and yI S give xQ
  assign multiplicand[0] = in_phase_magnitude;
  assign multiplier[0]   = cosine_magnitude;
  assign negate[0]       = in_phase_negative ^ cosine_negative;
  assign multiplicand[1] = quadrature_magnitude;
  assign multiplier[1]   = sine_magnitude;
  assign negate[1]       = quadrature_negative ^ sine_negative;
  assign multiplicand[2] = quadrature_magnitude;
  assign multiplier[2]   = cosine_magnitude;
  assign negate[2]       = quadrature_negative ^ cosine_negative;
  assign multiplicand[3] = in_phase_magnitude;
  assign multiplier[3]   = sine_magnitude;
  assign negate[3]       = ~(in_phase_negative ^ sine_negative);

  // Stage L5: carry-save products, with the rounding half added below bit 7.
  // The low seven bits are resolved into a carry k of 0, 1 or 2, and a term
  // to subtract is negated as ~s + ~c + 2 - k, so that it stays in
  // carry-save form until the final add.
  for (genvar term = 0; term < 4; term++) begin : g_product
    assign rows[term] = product_rows(multiplicand[term], multiplier[term]);
    assign low_sum[term] = {2'b00, rows[term][6:0]} + {2'b00, rows[term][30:24]} + 9'd64;
    assign round_carry[term] = low_sum[term][8:7];

    always_ff @(posedge pipe_clk) begin
      term_sum_l5[term]        <= {2'b00, rows[term][23:7]} ^ {19{negate[term]}};
      term_carry_l5[term]      <= {2'b00, rows[term][47:31]} ^ {19{negate[term]}};
      term_correction_l5[term] <= negate[term] ? (2'd2 - round_carry[term]) : round_carry[term];
    end
  end


  // Stage L6: rounded products summed into x
  assign rows_i = sum_terms(term_sum_l5[0], term_carry_l5[0], term_correction_l5[0],
                            term_sum_l5[1], term_carry_l5[1], term_correction_l5[1]);
  assign rows_q = sum_terms(term_sum_l5[2], term_carry_l5[2], term_correction_l5[2],
                            term_sum_l5[3], term_carry_l5[3], term_correction_l5[3]);

  always_ff @(posedge pipe_clk) begin
    rotated_i <= rows_i[18:0] + rows_i[37:19];
    rotated_q <= rows_q[18:0] + rows_q[37:19];
  end

endmodule
