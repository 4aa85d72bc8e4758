// Sign-data LMS

module hrc_lms #(
  parameter  int TAPS = 2,
  localparam int IMAGE_BITS = (TAPS == 3) ? 360 : 192 * TAPS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  adapt_en,
  input  logic [2:0]            mu,
  input  logic                  pair_valid,
  input  logic [13:0]           pair_obs_i,
  input  logic [13:0]           pair_obs_q,
  input  logic [32*TAPS-1:0]    reference_words,
  input  logic                  tapstore_busy,
  input  logic                  restore_load,
  input  logic [IMAGE_BITS-1:0] restore_image,
  input  logic                  live_request,
  input  logic                  live_write,
  input  logic [5:0]            live_index,
  input  logic [23:0]           live_write_data,
  output logic                  live_done,
  output logic [23:0]           live_read_data,
  output logic [383:0]          store_image,
  output logic [12*TAPS*10-1:0] taps
);

  localparam int COMPONENTS = 12 * TAPS;
  localparam int FIELD = (TAPS == 3) ? 10 : 16;

  logic               adapt_active;
  logic [2:0]         step_size;

  logic signed [11:0] reference_i;
  logic signed [11:0] reference_q;
  logic signed [12:0] reference_sum;
  logic signed [12:0] reference_difference;
  logic signed [14:0] observed_sum;
  logic signed [14:0] observed_difference;
  logic signed [16:0] raw_a;
  logic signed [16:0] raw_b;
  logic signed [16:0] raw_minus_a;
  logic signed [16:0] raw_minus_b;

  logic [23:0]        plus_a;
  logic [23:0]        plus_b;
  logic [23:0]        minus_a;
  logic [23:0]        minus_b;
  logic               update_any;
  logic [TAPS-1:0]    enable_next;

  logic               live_outstanding;
  logic               live_pending_write;
  logic [5:0]         live_pending_index;
  logic [23:0]        live_pending_data;
  logic               live_execute;
  logic               live_stage_valid;
  logic               live_stage_write;
  logic [5:0]         live_stage_index;
  logic [23:0]        live_stage_data;
  logic               live_load;
  logic [COMPONENTS-1:0] live_block;
  logic [COMPONENTS-1:0] live_component;
  logic [COMPONENTS-1:0] restore_component;
  logic               restore_loading;
  logic [23:0]        live_selected;

  logic               accumulator_change;
  logic               tap_follow;
  logic               accumulator_clk;
  logic [23:0]        accumulator [COMPONENTS];
  logic [23:0]        load_value [COMPONENTS];

  // Register the controls
  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_active <= 1'b0;
      step_size <= 3'd0;
    end else begin
      adapt_active <= adapt_en;
      step_size <= mu;
    end
  end

  // Form the error terms
  assign reference_i = reference_words[11:0];
  assign reference_q = reference_words[23:12];
  assign reference_sum = 13'(reference_i) + 13'(reference_q);
  assign reference_difference = 13'(reference_i) - 13'(reference_q);
  assign observed_sum = 15'(signed'(pair_obs_i)) + 15'(signed'(pair_obs_q));
  assign observed_difference = 15'(signed'(pair_obs_i)) - 15'(signed'(pair_obs_q));
  assign raw_a = 17'(observed_sum) - (17'(reference_sum) <<< 2);
  assign raw_b = 17'(observed_difference) - (17'(reference_difference) <<< 2);
  assign raw_minus_a = (17'(reference_sum) <<< 2) - 17'(observed_sum);
  assign raw_minus_b = (17'(reference_difference) <<< 2) - 17'(observed_difference);

  // Enable each tap position
  for (genvar tap = 0; tap < TAPS; tap++) begin : enables
    assign enable_next[tap] = pair_valid && adapt_active && !tapstore_busy && !reference_words[32*tap + 31];
  end

  // Register the terms
  always_ff @(posedge clk) begin
    plus_a <= 24'(raw_a) << step_size;
    plus_b <= 24'(raw_b) << step_size;
    minus_a <= 24'(raw_minus_a) << step_size;
    minus_b <= 24'(raw_minus_b) << step_size;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_any <= 1'b0;
    end else begin
      update_any <= |enable_next;
    end
  end

  // Hold a live request until the tap store is free
  assign live_execute = live_outstanding && !tapstore_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      live_outstanding <= 1'b0;
      live_stage_valid <= 1'b0;
      live_done <= 1'b0;
    end else begin
      live_stage_valid <= live_execute;
      live_done <= live_stage_valid;
      if (live_request) begin
        live_outstanding <= 1'b1;
      end else if (live_execute) begin
        live_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live_request) begin
      live_pending_write <= live_write;
      live_pending_index <= live_index;
      live_pending_data <= live_write_data;
    end
    if (live_execute) begin
      live_stage_write <= live_pending_write;
      live_stage_index <= live_pending_index;
      live_stage_data <= live_pending_data;
    end
  end

  // Drop the update of a component that is written
  // The write lands one cycle after it is taken, at the same edge as any
  // update whose terms are registered now.
  for (genvar component = 0; component < COMPONENTS; component++) begin : blocks
    assign live_block[component] = live_execute && live_pending_write && live_pending_index == 6'(component);
  end

  assign live_load = live_stage_valid && live_stage_write;

  // Register load flags for each component
  // A restore is announced one cycle ahead, so that its flag fans out from a
  // register of its own in every component rather than from one pulse. The
  // flags differ by the live write of their component, which a restore never
  // meets, so that synthesis keeps them apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      live_component <= '0;
      restore_component <= '0;
      restore_loading <= 1'b0;
    end else begin
      live_component <= live_block;
      restore_component <= {COMPONENTS{restore_load}} & ~live_block;
      restore_loading <= restore_load;
    end
  end

  // Read one accumulator
  always_comb begin
    live_selected = 24'd0;
    for (int component = 0; component < COMPONENTS; component++) begin
      if (live_stage_index == 6'(component)) begin
        live_selected = accumulator[component];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_read_data <= 24'd0;
    end else if (live_stage_valid && !live_stage_write) begin
      live_read_data <= live_selected;
    end
  end

  // Gate the accumulator clock
  // The gate stays open one cycle after the last change so that the tap bus
  // register picks up the new values.
  assign accumulator_change = update_any || restore_loading || live_load;

  always_ff @(posedge clk) begin
    tap_follow <= reset || accumulator_change;
  end

  hrc_clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (reset | accumulator_change | tap_follow),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Choose the load values
  for (genvar component = 0; component < COMPONENTS; component++) begin : loads
    assign load_value[component] = ({24{restore_component[component]}} & {restore_image[FIELD*component +: FIELD], {(24-FIELD){1'b0}}}) | ({24{live_component[component]}} & live_stage_data);
  end

  // Build the tap accumulators
  for (genvar basis = 0; basis < 3; basis++) begin : bases
    for (genvar tap = 0; tap < TAPS; tap++) begin : taps_of_basis
      localparam int DIRECT = ((basis * 2) * TAPS + tap) * 2;
      localparam int CONJUGATE = ((basis * 2 + 1) * TAPS + tap) * 2;

      logic [95:0] values;

      hrc_lms_tap lms_tap (
        .clk             (clk),
        .accumulator_clk (accumulator_clk),
        .reset           (reset),
        .sign_i          (reference_words[32*tap + 24 + 2*basis]),
        .sign_q          (reference_words[32*tap + 25 + 2*basis]),
        .update_enable   (enable_next[tap]),
        .update_block    ({live_block[CONJUGATE + 1], live_block[CONJUGATE], live_block[DIRECT + 1], live_block[DIRECT]}),
        .plus_a          (plus_a),
        .plus_b          (plus_b),
        .minus_a         (minus_a),
        .minus_b         (minus_b),
        .load            ({live_component[CONJUGATE + 1], live_component[CONJUGATE], live_component[DIRECT + 1], live_component[DIRECT]} | {restore_component[CONJUGATE + 1], restore_component[CONJUGATE], restore_component[DIRECT + 1], restore_component[DIRECT]}),
        .load_value      ({load_value[CONJUGATE + 1], load_value[CONJUGATE], load_value[DIRECT + 1], load_value[DIRECT]}),
        .accumulators    (values)
      );

      assign accumulator[DIRECT] = values[23:0];
      assign accumulator[DIRECT + 1] = values[47:24];
      assign accumulator[CONJUGATE] = values[71:48];
      assign accumulator[CONJUGATE + 1] = values[95:72];
    end
  end

  // Pack the live taps for a save
  always_comb begin
    store_image = 384'd0;
    for (int component = 0; component < COMPONENTS; component++) begin
      store_image[FIELD*component +: FIELD] = accumulator[component][23 -: FIELD];
    end
  end

  // Register the tap bus
  always_ff @(posedge accumulator_clk) begin
    if (reset) begin
      taps <= '0;
    end else begin
      for (int component = 0; component < COMPONENTS; component++) begin
        taps[10*component +: 10] <= accumulator[component][23:14];
      end
    end
  end

endmodule
