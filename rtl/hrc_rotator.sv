// Basis rotator

module hrc_rotator (
  input  logic       clk,
  input  logic [9:0] x_i,
  input  logic [9:0] x_q,
  input  logic [4:0] sine_negative,
  input  logic [4:0] sine_one,
  input  logic [4:0] sine_two,
  input  logic [4:0] cosine_negative,
  input  logic [4:0] cosine_one,
  input  logic [4:0] cosine_two,
  output logic [9:0] b_i,
  output logic [9:0] b_q
);

  localparam int WIDTH = 21;
  localparam logic [WIDTH-1:0] HALF = WIDTH'(256);

  logic [6*WIDTH-1:0]   i_cosine_rows;
  logic [6*WIDTH-1:0]   q_sine_rows;
  logic [6*WIDTH-1:0]   i_sine_rows;
  logic [6*WIDTH-1:0]   q_cosine_rows;
  logic [WIDTH-1:0]     real_sum;
  logic [WIDTH-1:0]     real_carry;
  logic [WIDTH-1:0]     imag_sum;
  logic [WIDTH-1:0]     imag_carry;
  logic [WIDTH-1:0]     real_sum_reg;
  logic [WIDTH-1:0]     real_carry_reg;
  logic [WIDTH-1:0]     imag_sum_reg;
  logic [WIDTH-1:0]     imag_carry_reg;
  logic [WIDTH-1:0]     real_total;
  logic [WIDTH-1:0]     imag_total;
  logic signed [11:0]   real_shifted;
  logic signed [11:0]   imag_shifted;

  function automatic logic [9:0] saturate(logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'sd511;
    end else if (value < -12'sd511) begin
      return -10'sd511;
    end
    return value[9:0];
  endfunction

  // Form x.I*c - x.Q*s and x.I*s + x.Q*c as partial products
  hrc_partial_products #(
    .MULTIPLICAND_WIDTH (10),
    .DIGITS             (5),
    .WIDTH              (WIDTH)
  ) i_cosine (
    .multiplicand (x_i),
    .negative     (cosine_negative),
    .one          (cosine_one),
    .two          (cosine_two),
    .rows         (i_cosine_rows)
  );

  hrc_partial_products #(
    .MULTIPLICAND_WIDTH (10),
    .DIGITS             (5),
    .WIDTH              (WIDTH)
  ) q_sine (
    .multiplicand (x_q),
    .negative     (~sine_negative),
    .one          (sine_one),
    .two          (sine_two),
    .rows         (q_sine_rows)
  );

  hrc_partial_products #(
    .MULTIPLICAND_WIDTH (10),
    .DIGITS             (5),
    .WIDTH              (WIDTH)
  ) i_sine (
    .multiplicand (x_i),
    .negative     (sine_negative),
    .one          (sine_one),
    .two          (sine_two),
    .rows         (i_sine_rows)
  );

  hrc_partial_products #(
    .MULTIPLICAND_WIDTH (10),
    .DIGITS             (5),
    .WIDTH              (WIDTH)
  ) q_cosine (
    .multiplicand (x_q),
    .negative     (cosine_negative),
    .one          (cosine_one),
    .two          (cosine_two),
    .rows         (q_cosine_rows)
  );

  // Reduce each sum with its rounding constant to carry-save form
  hrc_compressor #(
    .ROWS  (13),
    .WIDTH (WIDTH)
  ) real_tree (
    .rows  ({HALF, q_sine_rows, i_cosine_rows}),
    .sum   (real_sum),
    .carry (real_carry)
  );

  hrc_compressor #(
    .ROWS  (13),
    .WIDTH (WIDTH)
  ) imag_tree (
    .rows  ({HALF, q_cosine_rows, i_sine_rows}),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_reg <= real_sum;
    real_carry_reg <= real_carry;
    imag_sum_reg <= imag_sum;
    imag_carry_reg <= imag_carry;
  end

  // Add, shift by 9 and saturate
  assign real_total = real_sum_reg + real_carry_reg;
  assign imag_total = imag_sum_reg + imag_carry_reg;
  assign real_shifted = 12'(real_total >> 9);
  assign imag_shifted = 12'(imag_total >> 9);

  always_ff @(posedge clk) begin
    b_i <= saturate(real_shifted);
    b_q <= saturate(imag_shifted);
  end

endmodule
