// Harmonic NCO

module hrc_nco (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] word,
  input  logic [31:0] sample_index,
  output logic [4:0]  sine_negative,
  output logic [4:0]  sine_one,
  output logic [4:0]  sine_two,
  output logic [4:0]  cosine_negative,
  output logic [4:0]  cosine_one,
  output logic [4:0]  cosine_two
);

  logic        nco_clk;
  logic        running;
  logic        changed;
  logic        start;
  logic        finish;
  logic        busy;
  logic        load;
  logic        offset_bit;
  logic        index_bit;
  logic        index_carry;
  logic [4:0]  count;
  logic [31:0] step;
  logic [31:0] target_word;
  logic [31:0] multiplier;
  logic [31:0] addend;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] partial_next;
  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic        phase_carry;
  logic [16:0] phase_low_next;
  logic [1:0]  quadrant;
  logic [7:0]  address;
  logic [8:0]  direct_value;
  logic [8:0]  mirror_value;
  logic [8:0]  direct_reg;
  logic [8:0]  mirror_reg;
  logic [8:0]  sine_magnitude;
  logic [8:0]  cosine_magnitude;
  logic        sine_sign;
  logic        cosine_sign;
  logic [4:0]  sine_code_negative;
  logic [4:0]  sine_code_one;
  logic [4:0]  sine_code_two;
  logic [4:0]  cosine_code_negative;
  logic [4:0]  cosine_code_one;
  logic [4:0]  cosine_code_two;

  hrc_clock_gate gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  // Track the clock gate on the free-running clock
  always_ff @(posedge clk) begin
    running <= reset | enable;
  end

  // Reload on a new word, or when the clock gate opens again. The word compare
  // is registered to keep it off the capture paths. It is masked in the cycle
  // of a start because target_word does not hold the new word until after it.
  always_ff @(posedge nco_clk) begin
    if (reset) begin
      changed <= 1'b0;
    end else begin
      changed <= ~start & (word != (busy | load ? target_word : step));
    end
  end

  assign start = changed | (enable & ~running);
  assign finish = busy & (count == 5'd31);

  // Sequence the reload
  always_ff @(posedge nco_clk) begin
    if (reset) begin
      busy <= 1'b0;
      count <= '0;
      offset_bit <= 1'b0;
      load <= 1'b0;
    end else begin
      busy <= start | (busy & ~finish);
      count <= start ? 5'd0 : count + {4'd0, busy};
      offset_bit <= start | (busy & ((count == 5'd0) | (count == 5'd4)));
      load <= finish & ~start;
    end
  end

  // Multiply word * (n + 35) serially, least significant bit first, with the
  // partial product in carry-save form. Each step emits one product bit into
  // the top of the multiplier register, so no carry-propagate add is needed.
  assign index_bit = multiplier[0] ^ offset_bit ^ index_carry;
  assign addend = index_bit ? target_word : '0;
  assign partial_next = partial_sum ^ partial_carry ^ addend;

  always_ff @(posedge nco_clk) begin
    if (start) begin
      target_word <= word;
      multiplier <= sample_index;
      index_carry <= 1'b0;
      partial_sum <= '0;
      partial_carry <= '0;
    end else if (busy) begin
      multiplier <= {partial_next[0], multiplier[31:1]};
      index_carry <= (multiplier[0] & offset_bit) | (multiplier[0] & index_carry) | (offset_bit & index_carry);
      partial_sum <= {1'b0, partial_next[31:1]};
      partial_carry <= (partial_sum & partial_carry) | (partial_sum & addend) | (partial_carry & addend);
    end
  end

  // Phase accumulator in two halves. The high half holds the phase of sample
  // input_index + 1 and the low half runs one sample ahead, so that its carry
  // reaches the high half through a register.
  assign phase_low_next = (load ? {1'b0, multiplier[15:0]} : {1'b0, phase_low})
                        + (load ? {1'b0, target_word[15:0]} : {1'b0, step[15:0]});

  always_ff @(posedge nco_clk) begin
    if (reset) begin
      phase_low <= word[15:0];
      phase_high <= '0;
      phase_carry <= 1'b0;
      step <= word;
    end else begin
      phase_low <= phase_low_next[15:0];
      phase_carry <= phase_low_next[16];
      if (load) begin
        phase_high <= multiplier[31:16];
        step <= target_word;
      end else begin
        phase_high <= phase_high + step[31:16] + {15'd0, phase_carry};
      end
    end
  end

  // Look up the quarter wave. The table outputs go straight into registers, so
  // that synthesis merges them into the table and keeps the phase add apart.
  assign address = phase_high[13:6];

  hrc_nco_table direct_table (
    .address (address),
    .value   (direct_value)
  );

  hrc_nco_table mirror_table (
    .address (~address),
    .value   (mirror_value)
  );

  always_ff @(posedge nco_clk) begin
    if (reset) begin
      direct_reg <= '0;
      mirror_reg <= '0;
      quadrant <= '0;
    end else begin
      direct_reg <= direct_value;
      mirror_reg <= mirror_value;
      quadrant <= phase_high[15:14];
    end
  end

  // Pick the magnitudes and signs of both outputs
  assign sine_magnitude = quadrant[0] ? mirror_reg : direct_reg;
  assign cosine_magnitude = quadrant[0] ? direct_reg : mirror_reg;
  assign sine_sign = quadrant[1];
  assign cosine_sign = quadrant[1] ^ quadrant[0];

  // Booth-code the magnitudes and apply the sign to every digit
  hrc_booth_encoder #(
    .WIDTH (10)
  ) sine_encoder (
    .value    ({1'b0, sine_magnitude}),
    .negative (sine_code_negative),
    .one      (sine_code_one),
    .two      (sine_code_two)
  );

  hrc_booth_encoder #(
    .WIDTH (10)
  ) cosine_encoder (
    .value    ({1'b0, cosine_magnitude}),
    .negative (cosine_code_negative),
    .one      (cosine_code_one),
    .two      (cosine_code_two)
  );

  always_ff @(posedge nco_clk) begin
    if (reset) begin
      sine_negative <= '0;
      sine_one <= '0;
      sine_two <= '0;
      cosine_negative <= '0;
      cosine_one <= '0;
      cosine_two <= '0;
    end else begin
      sine_negative <= sine_code_negative ^ {5{sine_sign}};
      sine_one <= sine_code_one;
      sine_two <= sine_code_two;
      cosine_negative <= cosine_code_negative ^ {5{cosine_sign}};
      cosine_one <= cosine_code_one;
      cosine_two <= cosine_code_two;
    end
  end

endmodule
