// Observation aligner

module hrc_align #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        fifo_valid,
  input  logic [45:0] fifo_word,
  input  logic        obs_reset_seen,
  input  logic [31:0] input_index,
  input  logic        adapt_en,
  input  logic [9:0]  align_delay,
  input  logic        align_delay_toggle,
  input  logic [10:0] written_count,
  input  logic        restore_load,
  output logic        read_enable,
  output logic [9:0]  read_top,
  output logic [1:0]  read_offset,
  output logic        pair_valid,
  output logic [13:0] pair_obs_i,
  output logic [13:0] pair_obs_q,
  output logic        origin_set,
  output logic [9:0]  origin,
  output logic [15:0] origin_steps,
  output logic [31:0] obs_words
);

  logic        adapt_active;
  logic        toggle_seen;
  logic        toggle_previous;
  logic        observation_reset;
  logic [9:0]  delay;
  logic        eligible;
  logic        clear;

  logic [16:0] fifo_count;
  logic [16:0] delta;
  logic [16:0] delta_less;

  logic        word_valid;
  logic        word_marker;
  logic [16:0] word_count;
  logic [13:0] word_obs_i;
  logic [13:0] word_obs_q;
  logic [16:0] word_delta;
  logic [17:0] word_delta_less;
  logic [31:0] word_sampled;
  logic [9:0]  word_sampled_next;

  logic [31:0] origin_index;
  logic [16:0] marker_count;
  logic [31:0] lag;
  logic [1:0]  run_length;
  logic        run_above;
  logic        stepped;

  logic [17:0] delta2;
  logic [31:0] predicted;
  logic [31:0] predicted_up;
  logic [31:0] predicted_down;
  logic        lag_small;
  logic        above;
  logic        below;
  logic        setting;
  logic        predicting;
  logic        same_side;
  logic        step_up;
  logic        step_down;
  logic [31:0] origin_next;
  logic [16:0] count_next;
  logic [31:0] lag_next;
  logic        paired;
  logic [31:0] paired_sample;

  logic        pair_stage_valid;
  logic [31:0] pair_stage_sample;
  logic [13:0] pair_stage_obs_i;
  logic [13:0] pair_stage_obs_q;

  logic        fence_active;
  logic [11:0] fence_age;
  logic [31:0] fence;
  logic        fence_behind;

  // Register the controls
  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_active <= 1'b0;
      toggle_seen <= 1'b0;
      toggle_previous <= 1'b0;
      observation_reset <= 1'b0;
      delay <= 10'd16;
      eligible <= 1'b0;
    end else begin
      adapt_active <= adapt_en;
      toggle_seen <= align_delay_toggle;
      toggle_previous <= toggle_seen;
      observation_reset <= obs_reset_seen;
      delay <= align_delay;
      eligible <= {1'b0, written_count} >= {2'b0, delay} + 12'(TAPS + 15);
    end
  end

  // The origin is also held clear while adaptation is off, because the
  // reference line is not written then.
  assign clear = !adapt_active || (toggle_seen != toggle_previous) || observation_reset;

  // Count distance from the marker count that holds after this edge
  // The distance less one has its own adder, and it reads minus one when
  // the counts are equal.
  assign fifo_count = fifo_word[44:28];
  assign delta = fifo_count - count_next;
  assign delta_less = fifo_count + ~count_next;

  // Register the word
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_marker <= fifo_word[45];
    word_count <= fifo_count;
    word_obs_i <= fifo_word[13:0];
    word_obs_q <= fifo_word[27:14];
    word_delta <= delta;
    word_delta_less <= {fifo_count == count_next, delta_less};
    word_sampled <= input_index + 32'd1 - {22'b0, delay};
    word_sampled_next <= input_index[9:0] + 10'd2 - delay;
  end

  // Predict the origin and its two neighbours
  assign delta2 = {word_delta, 1'b0};
  assign predicted = origin_index + {14'b0, delta2};
  assign predicted_up = origin_index + {14'b0, word_delta, 1'b1};
  assign predicted_down = origin_index + {{13{word_delta_less[17]}}, word_delta_less, 1'b1};

  // Compare the sampled origin with the prediction
  // The lag register holds sampled origin minus origin for the word in this
  // stage, so the compare needs no wide subtraction.
  assign lag_small = (lag[30:18] == 13'd0);
  assign above = !lag[31] && (!lag_small || (lag[17:0] > delta2));
  assign below = lag[31] || (lag_small && (lag[17:0] < delta2));

  // Decide setting, prediction and tracking
  assign setting = word_valid && word_marker && !origin_set && eligible && !clear;
  assign predicting = word_valid && word_marker && origin_set && !clear;
  assign same_side = run_above ? above : below;
  assign step_up = predicting && above && run_above && (run_length == 2'd3);
  assign step_down = predicting && below && !run_above && (run_length == 2'd3);

  always_comb begin
    origin_next = origin_index;
    count_next = marker_count;
    lag_next = lag + 32'd1;
    if (setting) begin
      origin_next = word_sampled;
      count_next = word_count;
      lag_next = 32'd1;
    end else if (predicting) begin
      count_next = word_count;
      if (step_up) begin
        origin_next = predicted_up;
        lag_next = lag - {14'b0, delta2};
      end else if (step_down) begin
        origin_next = predicted_down;
        lag_next = lag + 32'd2 - {14'b0, delta2};
      end else begin
        origin_next = predicted;
        lag_next = lag + 32'd1 - {14'b0, delta2};
      end
    end
  end

  // Pair the word
  assign paired = word_valid && !clear && (origin_set || setting);
  assign paired_sample = (setting || predicting) ? origin_next : predicted;

  // Request the read window
  // The window starts one sample above the prediction, and the offset picks
  // the paired sample inside it once the tracking step is known.
  assign read_enable = word_valid;
  assign read_top = setting ? word_sampled_next : predicted_up[9:0];
  assign read_offset = step_up ? 2'd0 : (step_down ? 2'd2 : 2'd1);

  // Update the origin
  always_ff @(posedge clk) begin
    if (reset) begin
      origin_set <= 1'b0;
      origin_index <= 32'd0;
      marker_count <= 17'd0;
      lag <= 32'd0;
      run_length <= 2'd0;
      run_above <= 1'b0;
      stepped <= 1'b0;
      origin_steps <= 16'd0;
    end else begin
      origin_set <= !clear && (origin_set || setting);
      origin_index <= origin_next;
      marker_count <= count_next;
      lag <= lag_next;
      stepped <= step_up || step_down;
      if (setting) begin
        origin_steps <= 16'd0;
      end else if (stepped) begin
        origin_steps <= origin_steps + 16'd1;
      end
      if (setting) begin
        run_length <= 2'd0;
      end else if (predicting) begin
        if (step_up || step_down || !(above || below)) begin
          run_length <= 2'd0;
        end else if (same_side && run_length != 2'd0) begin
          run_length <= run_length + 2'd1;
        end else begin
          run_length <= 2'd1;
          run_above <= above;
        end
      end
    end
  end

  assign origin = origin_index[9:0];

  // Register the paired sample
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_stage_valid <= 1'b0;
    end else begin
      pair_stage_valid <= paired;
    end
  end

  always_ff @(posedge clk) begin
    pair_stage_sample <= paired_sample;
    pair_stage_obs_i <= word_obs_i;
    pair_stage_obs_q <= word_obs_q;
  end

  // Fence off samples near a restore
  // The load pulse comes one cycle before the accumulators load, and samples
  // up to 16 after the one that enters at the load edge are fenced.
  // The fence lapses after 4,096 cycles, long before the index compare could
  // wrap, because no later word can pair with a sample that old.
  always_ff @(posedge clk) begin
    if (reset) begin
      fence_active <= 1'b0;
      fence_age <= 12'd0;
      fence <= 32'd0;
    end else if (restore_load) begin
      fence_active <= 1'b1;
      fence_age <= 12'd0;
      fence <= input_index + 32'd18;
    end else if (fence_active) begin
      fence_age <= fence_age + 12'd1;
      if (fence_age == 12'hFFF) begin
        fence_active <= 1'b0;
      end
    end
  end

  assign fence_behind = signed'(pair_stage_sample - fence) < 0;

  // Pass the word to the LMS
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_stage_valid && !(fence_active && fence_behind);
    end
  end

  always_ff @(posedge clk) begin
    pair_obs_i <= pair_stage_obs_i;
    pair_obs_q <= pair_stage_obs_q;
  end

  // Count words read
  always_ff @(posedge clk) begin
    if (reset) begin
      obs_words <= 32'd0;
    end else if (fifo_valid) begin
      obs_words <= obs_words + 32'd1;
    end
  end

endmodule
