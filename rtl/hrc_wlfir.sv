// Widely-linear FIR

module hrc_wlfir #(
  parameter int TAPS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic [9:0]           basis_i,
  input  logic [9:0]           basis_q,
  input  logic [4*TAPS*10-1:0] taps,
  output logic [23:0]          fir_i,
  output logic [23:0]          fir_q
);

  localparam int WIDTH = 24;
  localparam int ROWS = 6;

  logic              fir_clk;
  logic [4:0]        basis_i_negative;
  logic [4:0]        basis_i_one;
  logic [4:0]        basis_i_two;
  logic [4:0]        basis_q_negative;
  logic [4:0]        basis_q_one;
  logic [4:0]        basis_q_two;
  logic [4:0]        i_negative [TAPS];
  logic [4:0]        i_one [TAPS];
  logic [4:0]        i_two [TAPS];
  logic [4:0]        q_negative [TAPS];
  logic [4:0]        q_one [TAPS];
  logic [4:0]        q_two [TAPS];
  logic [10:0]       real_from_i [TAPS];
  logic [10:0]       real_from_q [TAPS];
  logic [10:0]       imag_from_i [TAPS];
  logic [10:0]       imag_from_q [TAPS];
  logic [WIDTH-1:0]  tap_real_sum [TAPS];
  logic [WIDTH-1:0]  tap_real_carry [TAPS];
  logic [WIDTH-1:0]  tap_imag_sum [TAPS];
  logic [WIDTH-1:0]  tap_imag_carry [TAPS];
  logic [2*TAPS*WIDTH-1:0] tap_real_rows;
  logic [2*TAPS*WIDTH-1:0] tap_imag_rows;
  logic [WIDTH-1:0]  real_sum;
  logic [WIDTH-1:0]  real_carry;
  logic [WIDTH-1:0]  imag_sum;
  logic [WIDTH-1:0]  imag_carry;
  logic [WIDTH-1:0]  real_sum_reg;
  logic [WIDTH-1:0]  real_carry_reg;
  logic [WIDTH-1:0]  imag_sum_reg;
  logic [WIDTH-1:0]  imag_carry_reg;

  hrc_clock_gate gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (fir_clk)
  );

  // Register tap sums in place of the taps. With them h*b + g*conj(b) takes
  // two real products for each part of the output instead of four.
  for (genvar tap = 0; tap < TAPS; tap++) begin : coefficients
    localparam int DIRECT = 10 * (2 * tap);
    localparam int CONJUGATE = 10 * (2 * (TAPS + tap));

    logic signed [9:0] h_i;
    logic signed [9:0] h_q;
    logic signed [9:0] g_i;
    logic signed [9:0] g_q;

    assign h_i = taps[DIRECT +: 10];
    assign h_q = taps[DIRECT + 10 +: 10];
    assign g_i = taps[CONJUGATE +: 10];
    assign g_q = taps[CONJUGATE + 10 +: 10];

    always_ff @(posedge fir_clk) begin
      if (reset) begin
        real_from_i[tap] <= '0;
        real_from_q[tap] <= '0;
        imag_from_i[tap] <= '0;
        imag_from_q[tap] <= '0;
      end else begin
        real_from_i[tap] <= 11'(h_i) + 11'(g_i);
        real_from_q[tap] <= 11'(g_q) - 11'(h_q);
        imag_from_i[tap] <= 11'(h_q) + 11'(g_q);
        imag_from_q[tap] <= 11'(h_i) - 11'(g_i);
      end
    end
  end

  // Booth-code the basis at edge 5 and keep its history
  hrc_booth_encoder #(
    .WIDTH (10)
  ) i_encoder (
    .value    (basis_i),
    .negative (basis_i_negative),
    .one      (basis_i_one),
    .two      (basis_i_two)
  );

  hrc_booth_encoder #(
    .WIDTH (10)
  ) q_encoder (
    .value    (basis_q),
    .negative (basis_q_negative),
    .one      (basis_q_one),
    .two      (basis_q_two)
  );

  always_ff @(posedge fir_clk) begin
    if (reset) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        i_negative[tap] <= '0;
        i_one[tap] <= '0;
        i_two[tap] <= '0;
        q_negative[tap] <= '0;
        q_one[tap] <= '0;
        q_two[tap] <= '0;
      end
    end else begin
      i_negative[0] <= basis_i_negative;
      i_one[0] <= basis_i_one;
      i_two[0] <= basis_i_two;
      q_negative[0] <= basis_q_negative;
      q_one[0] <= basis_q_one;
      q_two[0] <= basis_q_two;
      for (int tap = 1; tap < TAPS; tap++) begin
        i_negative[tap] <= i_negative[tap-1];
        i_one[tap] <= i_one[tap-1];
        i_two[tap] <= i_two[tap-1];
        q_negative[tap] <= q_negative[tap-1];
        q_one[tap] <= q_one[tap-1];
        q_two[tap] <= q_two[tap-1];
      end
    end
  end

  // Form the products of each tap at edge 6
  for (genvar tap = 0; tap < TAPS; tap++) begin : products
    logic [ROWS*WIDTH-1:0] real_i_rows;
    logic [ROWS*WIDTH-1:0] real_q_rows;
    logic [ROWS*WIDTH-1:0] imag_i_rows;
    logic [ROWS*WIDTH-1:0] imag_q_rows;
    logic [WIDTH-1:0]      real_sum_next;
    logic [WIDTH-1:0]      real_carry_next;
    logic [WIDTH-1:0]      imag_sum_next;
    logic [WIDTH-1:0]      imag_carry_next;

    hrc_partial_products #(
      .MULTIPLICAND_WIDTH (11),
      .DIGITS             (5),
      .WIDTH              (WIDTH)
    ) real_i (
      .multiplicand (real_from_i[tap]),
      .negative     (i_negative[tap]),
      .one          (i_one[tap]),
      .two          (i_two[tap]),
      .rows         (real_i_rows)
    );

    hrc_partial_products #(
      .MULTIPLICAND_WIDTH (11),
      .DIGITS             (5),
      .WIDTH              (WIDTH)
    ) real_q (
      .multiplicand (real_from_q[tap]),
      .negative     (q_negative[tap]),
      .one          (q_one[tap]),
      .two          (q_two[tap]),
      .rows         (real_q_rows)
    );

    hrc_partial_products #(
      .MULTIPLICAND_WIDTH (11),
      .DIGITS             (5),
      .WIDTH              (WIDTH)
    ) imag_i (
      .multiplicand (imag_from_i[tap]),
      .negative     (i_negative[tap]),
      .one          (i_one[tap]),
      .two          (i_two[tap]),
      .rows         (imag_i_rows)
    );

    hrc_partial_products #(
      .MULTIPLICAND_WIDTH (11),
      .DIGITS             (5),
      .WIDTH              (WIDTH)
    ) imag_q (
      .multiplicand (imag_from_q[tap]),
      .negative     (q_negative[tap]),
      .one          (q_one[tap]),
      .two          (q_two[tap]),
      .rows         (imag_q_rows)
    );

    hrc_compressor #(
      .ROWS  (2 * ROWS),
      .WIDTH (WIDTH)
    ) real_tree (
      .rows  ({real_q_rows, real_i_rows}),
      .sum   (real_sum_next),
      .carry (real_carry_next)
    );

    hrc_compressor #(
      .ROWS  (2 * ROWS),
      .WIDTH (WIDTH)
    ) imag_tree (
      .rows  ({imag_q_rows, imag_i_rows}),
      .sum   (imag_sum_next),
      .carry (imag_carry_next)
    );

    always_ff @(posedge fir_clk) begin
      tap_real_sum[tap] <= real_sum_next;
      tap_real_carry[tap] <= real_carry_next;
      tap_imag_sum[tap] <= imag_sum_next;
      tap_imag_carry[tap] <= imag_carry_next;
    end

    assign tap_real_rows[2*tap*WIDTH +: 2*WIDTH] = {tap_real_carry[tap], tap_real_sum[tap]};
    assign tap_imag_rows[2*tap*WIDTH +: 2*WIDTH] = {tap_imag_carry[tap], tap_imag_sum[tap]};
  end

  // Sum across the taps at edge 7
  hrc_compressor #(
    .ROWS  (2 * TAPS),
    .WIDTH (WIDTH)
  ) real_taps (
    .rows  (tap_real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  hrc_compressor #(
    .ROWS  (2 * TAPS),
    .WIDTH (WIDTH)
  ) imag_taps (
    .rows  (tap_imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  always_ff @(posedge fir_clk) begin
    real_sum_reg <= real_sum;
    real_carry_reg <= real_carry;
    imag_sum_reg <= imag_sum;
    imag_carry_reg <= imag_carry;
  end

  // Add the carry-save rows at edge 8
  always_ff @(posedge fir_clk) begin
    fir_i <= real_sum_reg + real_carry_reg;
    fir_q <= imag_sum_reg + imag_carry_reg;
  end

endmodule
