// Basis generator

module hrc_basis #(
  // Unused here, kept so that the top sets TAPS on every sample path unit alike
  // verilator lint_off UNUSEDPARAM
  parameter int TAPS = 2
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        tx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  logic [31:0] nco3_word,
  input  logic [31:0] nco5_word,
  input  logic        nco_enable,

  // Input register, holding sample input_index
  output logic [31:0] input_index,
  output logic        input_valid,
  output logic [11:0] input_i,
  output logic [11:0] input_q,

  // Reference word of sample input_index - 3
  output logic        ref_valid,
  output logic [9:0]  ref_index,
  output logic [31:0] ref_word,

  // Edge-4 registers, holding sample input_index - 3
  output logic [9:0]  basis0_i,
  output logic [9:0]  basis0_q,
  output logic [9:0]  basis1_i,
  output logic [9:0]  basis1_q,
  output logic [9:0]  basis2_i,
  output logic [9:0]  basis2_q
);

  logic        index_carry;
  logic [9:0]  x10_i;
  logic [9:0]  x10_q;
  logic [9:0]  conjugate_i;
  logic [9:0]  conjugate_q;
  logic [3:0]  started;
  logic [1:0]  zero_mark;
  logic [2:0]  delayed_valid;
  logic [11:0] delayed_i [3];
  logic [11:0] delayed_q [3];
  logic [4:0]  nco3_sine_negative;
  logic [4:0]  nco3_sine_one;
  logic [4:0]  nco3_sine_two;
  logic [4:0]  nco3_cosine_negative;
  logic [4:0]  nco3_cosine_one;
  logic [4:0]  nco3_cosine_two;
  logic [4:0]  nco5_sine_negative;
  logic [4:0]  nco5_sine_one;
  logic [4:0]  nco5_sine_two;
  logic [4:0]  nco5_cosine_negative;
  logic [4:0]  nco5_cosine_one;
  logic [4:0]  nco5_cosine_two;

  function automatic logic [9:0] round_to_basis(logic [11:0] sample);
    logic signed [12:0] biased;
    logic signed [10:0] shifted;
    biased = $signed({sample[11], sample}) + 13'sd2;
    shifted = 11'(biased >>> 2);
    if (shifted > 11'sd511) begin
      return 10'sd511;
    end
    if (shifted < -11'sd511) begin
      return -10'sd511;
    end
    return shifted[9:0];
  endfunction

  // Register the input at edge 1
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_i <= '0;
      input_q <= '0;
    end else begin
      input_valid <= tx_valid;
      input_i <= tx_valid ? tx_i : 12'd0;
      input_q <= tx_valid ? tx_q : 12'd0;
    end
  end

  // The count rests at -1 in reset, so the first sample after reset is sample 0.
  // Its carry at bit 16 is registered, to keep the increment short.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_index <= '1;
      index_carry <= 1'b1;
    end else begin
      input_index[15:0] <= input_index[15:0] + 16'd1;
      input_index[31:16] <= input_index[31:16] + {15'd0, index_carry};
      index_carry <= input_index[15:0] == 16'hfffe;
    end
  end

  // Round to 10 bits at edge 2
  always_ff @(posedge clk) begin
    x10_i <= round_to_basis(input_i);
    x10_q <= round_to_basis(input_q);
  end

  // Delay the conjugate basis to edge 4
  always_ff @(posedge clk) begin
    conjugate_i <= x10_i;
    conjugate_q <= -x10_q;
    basis0_i <= conjugate_i;
    basis0_q <= conjugate_q;
  end

  // Rotate by both NCOs
  hrc_nco nco3 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .enable          (nco_enable),
    .word            (nco3_word),
    .sample_index    (input_index),
    .sine_negative   (nco3_sine_negative),
    .sine_one        (nco3_sine_one),
    .sine_two        (nco3_sine_two),
    .cosine_negative (nco3_cosine_negative),
    .cosine_one      (nco3_cosine_one),
    .cosine_two      (nco3_cosine_two)
  );

  hrc_rotator rotator3 (
    .clk             (clk),
    .x_i             (x10_i),
    .x_q             (x10_q),
    .sine_negative   (nco3_sine_negative),
    .sine_one        (nco3_sine_one),
    .sine_two        (nco3_sine_two),
    .cosine_negative (nco3_cosine_negative),
    .cosine_one      (nco3_cosine_one),
    .cosine_two      (nco3_cosine_two),
    .b_i             (basis1_i),
    .b_q             (basis1_q)
  );

  hrc_nco nco5 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .enable          (nco_enable),
    .word            (nco5_word),
    .sample_index    (input_index),
    .sine_negative   (nco5_sine_negative),
    .sine_one        (nco5_sine_one),
    .sine_two        (nco5_sine_two),
    .cosine_negative (nco5_cosine_negative),
    .cosine_one      (nco5_cosine_one),
    .cosine_two      (nco5_cosine_two)
  );

  hrc_rotator rotator5 (
    .clk             (clk),
    .x_i             (x10_i),
    .x_q             (x10_q),
    .sine_negative   (nco5_sine_negative),
    .sine_one        (nco5_sine_one),
    .sine_two        (nco5_sine_two),
    .cosine_negative (nco5_cosine_negative),
    .cosine_one      (nco5_cosine_one),
    .cosine_two      (nco5_cosine_two),
    .b_i             (basis2_i),
    .b_q             (basis2_q)
  );

  // Assemble the reference word at edge 4
  always_ff @(posedge clk) begin
    if (reset) begin
      started <= '0;
      delayed_valid <= '0;
    end else begin
      started <= {started[2:0], 1'b1};
      delayed_valid <= {delayed_valid[1:0], input_valid};
    end
  end

  always_ff @(posedge clk) begin
    zero_mark[0] <= (x10_i == 10'd0) & (x10_q == 10'd0);
    zero_mark[1] <= zero_mark[0];
    delayed_i[0] <= input_i;
    delayed_q[0] <= input_q;
    for (int stage = 1; stage < 3; stage++) begin
      delayed_i[stage] <= delayed_i[stage-1];
      delayed_q[stage] <= delayed_q[stage-1];
    end
  end

  assign ref_valid = started[3];
  assign ref_index = input_index[9:0] - 10'd3;
  assign ref_word = {
    zero_mark[1],
    delayed_valid[2],
    basis2_q[9],
    basis2_i[9],
    basis1_q[9],
    basis1_i[9],
    basis0_q[9],
    basis0_i[9],
    delayed_q[2],
    delayed_i[2]
  };

endmodule
