// Bench clocks, resets, drivers and monitors

localparam int FAR = 1 << 30;

// Timing
real core_period = 1.0;
real obs_half_next = 1.0;
real obs_offset = 0.37;
bit clocks_configured = 0;
bit core_stop = 0;
int core_edge = 0;
int cfg_edge = 0;
int obs_edge = 0;
int cfg_core_edge = 0;
event core_sample_point;
event cfg_sample_point;
event marker_sent;

// Reset pins by the edge index of each domain
int core_fall = -100;
int core_rise = FAR;
int cfg_fall = -100;
int cfg_rise = FAR;
int obs_fall = -100;
int obs_rise = FAR;
int sample_zero_edge = FAR;
int obs_zero_edge = FAR;
bit bench_started = 0;

// Checking and bookkeeping
string test_name = "workload";
int errors = 0;
int output_checks = 0;
int settle_hold = 0;
int settle_until = 0;
bit tolerance_check = 0;
int tolerance_limit = 512;
int tolerance_failures = 0;
int valid_outputs = 0;
int first_valid_edge = -1;
int last_valid_edge = -1;
bit dac_was_valid = 0;
int dac_rise_edge = -1;
int dac_fall_edge = -1;
bit residue_measure = 0;
real residue_energy = 0.0;
int residue_count = 0;

// Input stimulus
localparam int TX_IDLE = 0;
localparam int TX_RANDOM = 1;
localparam int TX_SILENT = 2;
localparam int TX_EXTREME = 3;
localparam int TX_PLAN = 4;
int tx_mode = TX_IDLE;
int tx_gap_percent = 0;
int tx_amplitude = 2047;
int tx_extreme_percent = 0;
bit tx_was_valid = 0;
int tx_rise_edge = -1;
int tx_fall_edge = -1;
int unsigned tx_seed = 32'h1f2e3d4c;

// Planned input, by sample slot
bit plan_valid [HISTORY];
int plan_i [HISTORY];
int plan_q [HISTORY];

// Observation stimulus
localparam int OBS_IDLE = 0;
localparam int OBS_LOOP = 1;
localparam int OBS_RANDOM = 2;
localparam int OBS_DC = 3;
localparam int OBS_SCRIPT = 4;
localparam int OBS_MANUAL = 5;
localparam int SCRIPT_MAX = 256;
int obs_mode = OBS_IDLE;
int obs_gap_percent = 0;
int marker_every = 0;
bit markers_enabled = 1;
bit marker_request = 0;
int loop_delay = 2;
bit loop_skip_rails = 0;
int obs_amplitude = 8191;
int obs_dc_i = 0;
int obs_dc_q = 0;
int unsigned obs_seed = 32'h5a5a1234;
int script_length = 0;
int script_position = 0;
bit script_wait_taken = 0;
bit script_valid [SCRIPT_MAX];
bit script_frame [SCRIPT_MAX];
int script_i [SCRIPT_MAX];
int script_q [SCRIPT_MAX];
bit script_loop [SCRIPT_MAX];
int script_count [SCRIPT_MAX];
int steer_magnitude = 0;
int steer_positions = 0;

// Observation words by count slot
int log_i [HISTORY];
int log_q [HISTORY];
int log_sample [HISTORY];
int log_edge [HISTORY];
int words_sent = 0;
int obs_valid_cycles = 0;
int last_marker_count = -1;

int unsigned test_seed = 32'h0badcafe;

function automatic int unsigned next_random(inout int unsigned state);
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state;
endfunction

function automatic int random_range(inout int unsigned state, input int low, input int high);
  int unsigned span = high - low + 1;
  return low + int'(next_random(state) % span);
endfunction

task automatic error(input string message);
  errors++;
  if (errors <= 40) $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
  if (errors == 40) $display("ERROR further errors are counted but not printed");
endtask

task automatic phase(input string message);
  $display("%0.1f ns %s: %s", $realtime, test_name, message);
endtask

// Clock source of clk_core and clk_cfg, with pre-edge events for sampling
initial begin : core_clock_source
  clk_core = 0;
  clk_cfg = 0;
  wait (clocks_configured);
  forever begin
    #(core_period * 0.45);
    if (!core_stop) begin
      -> core_sample_point;
      if (!clk_cfg) -> cfg_sample_point;
    end
    #(core_period * 0.05);
    if (!core_stop) begin
      core_edge++;
      if (!clk_cfg) begin
        cfg_edge++;
        cfg_core_edge = core_edge;
      end
      clk_core = 1;
      clk_cfg = !clk_cfg;
    end
    #(core_period * 0.5);
    clk_core = 0;
  end
end

// Observation clock, period taken at each rising edge
initial begin : observation_clock
  real half;
  clk_obs = 0;
  wait (clocks_configured);
  #(obs_offset);
  forever begin
    half = obs_half_next;
    obs_edge++;
    clk_obs = 1;
    #(half);
    clk_obs = 0;
    #(half);
  end
end

initial begin : scan_clock
  scan_clk = 0;
  wait (clocks_configured);
  forever #5.0 scan_clk = !scan_clk;
end

// Registers see a domain reset from the third edge after the pin falls through the fourth after it rises,
// because the synchronized reset changes just after the second and the fourth edge
function automatic bit core_in_reset(int clock_edge);
  return clock_edge >= core_fall + 3 && clock_edge <= core_rise + 4;
endfunction

function automatic bit cfg_in_reset(int clock_edge);
  return clock_edge >= cfg_fall + 3 && clock_edge <= cfg_rise + 4;
endfunction

function automatic bit obs_taking(int clock_edge);
  if (clock_edge < obs_zero_edge) return 0;
  if (obs_rise == FAR && clock_edge >= obs_fall + 3) return 0;
  return 1;
endfunction

// First core edge at or after a given one that is also a clk_cfg edge
function automatic int next_cfg_core_edge(int clock_edge);
  return (((clock_edge - cfg_core_edge) & 1) == 0) ? clock_edge : clock_edge + 1;
endfunction

function automatic int current_sample();
  return core_edge - sample_zero_edge;
endfunction

task automatic core_cycles(input int count);
  repeat (count) @(posedge clk_core);
  #(core_period * 0.1);
endtask

task automatic obs_cycles(input int count);
  repeat (count) @(posedge clk_obs);
  #(core_period * 0.2);
endtask

task automatic wait_sample(input int sample);
  while (current_sample() < sample) @(posedge clk_core);
  #(core_period * 0.1);
endtask

// Reset pins, driven just after a core edge
task automatic core_reset_pin(input bit level);
  if (!level) begin
    rst_core_n = 0;
    core_fall = core_edge;
    core_rise = FAR;
    model_core_reset();
  end else begin
    rst_core_n = 1;
    core_rise = core_edge;
    sample_zero_edge = core_edge + 5;
    clips_from_edge = core_edge + 5;
    clear_history();
  end
endtask

task automatic cfg_reset_pin(input bit level);
  if (!level) begin
    rst_cfg_n = 0;
    cfg_fall = cfg_edge;
    cfg_rise = FAR;
    model_cfg_reset();
    settle_hold++;
  end else begin
    rst_cfg_n = 1;
    cfg_rise = cfg_edge;
    settle_hold--;
    settle_until = core_edge + 120;
  end
endtask

task automatic obs_reset_pin(input bit level);
  if (!level) begin
    rst_obs_n = 0;
    obs_fall = obs_edge;
    obs_rise = FAR;
  end else begin
    rst_obs_n = 1;
    obs_rise = obs_edge;
    obs_zero_edge = obs_edge + 5;
  end
endtask

// Stop clk_core and clk_cfg together for whole core periods
task automatic stop_core_clocks(input int periods);
  @(posedge clk_core);
  #(core_period * 0.1);
  core_stop = 1;
  #(core_period * periods);
  core_stop = 0;
  core_cycles(1);
endtask

// Input sample stimulus
function automatic int extreme_value(inout int unsigned state);
  case (next_random(state) % 10)
    0: return 2047;
    1: return -2048;
    2: return 2046;
    3: return -2047;
    4: return 2045;
    5: return -2046;
    6: return 1;
    7: return -2;
    8: return 2;
    default: return -3;
  endcase
endfunction

task automatic drive_sample(input int clock_edge);
  bit valid = 0;
  int value_i = 0;
  int value_q = 0;
  int sample;

  case (tx_mode)
    TX_RANDOM, TX_EXTREME: begin
      valid = random_range(tx_seed, 0, 99) >= tx_gap_percent;
      value_i = random_range(tx_seed, -tx_amplitude, tx_amplitude);
      value_q = random_range(tx_seed, -tx_amplitude, tx_amplitude);
      if (tx_mode == TX_EXTREME || random_range(tx_seed, 0, 99) < tx_extreme_percent) begin
        value_i = extreme_value(tx_seed);
        value_q = extreme_value(tx_seed);
      end
    end
    TX_SILENT: begin
      if (next_random(tx_seed) & 1) begin
        valid = 0;
        value_i = random_range(tx_seed, -2048, 2047);
        value_q = random_range(tx_seed, -2048, 2047);
      end else begin
        valid = 1;
        value_i = random_range(tx_seed, -2, 1);
        value_q = random_range(tx_seed, -2, 1);
      end
    end
    TX_PLAN: begin
      valid = plan_valid[slot_of(clock_edge - sample_zero_edge)];
      value_i = plan_i[slot_of(clock_edge - sample_zero_edge)];
      value_q = plan_q[slot_of(clock_edge - sample_zero_edge)];
    end
    default: ;
  endcase

  tx_valid = valid;
  tx_i = value_i[11:0];
  tx_q = value_q[11:0];
  if (valid && !tx_was_valid && tx_rise_edge < 0) tx_rise_edge = clock_edge;
  if (!valid && tx_was_valid) tx_fall_edge = clock_edge;
  tx_was_valid = valid;

  // Model the sample when the core domain takes it
  sample = clock_edge - sample_zero_edge;
  if (sample >= 0 && !(core_rise == FAR && clock_edge >= core_fall + 3)) begin
    model_sample(sample, valid, value_i, value_q);
  end
endtask

initial begin : sample_driver
  tx_valid = 0;
  tx_i = 0;
  tx_q = 0;
  wait (clocks_configured);
  forever begin
    @(posedge clk_core);
    #(core_period * 0.1);
    drive_sample(core_edge + 1);
  end
end

// Output monitor, sampled just before each core edge
task automatic check_output(input int dac_edge);
  int last = dac_edge - 1;
  int sample;
  int slot;
  int seen_i;
  int seen_q;
  bit settled;

  clip_before[dac_edge & (CLIP_EDGES - 1)] = clip_total;
  unsure_before[dac_edge & (CLIP_EDGES - 1)] = unsure_total;
  if (!bench_started) return;
  if (core_in_reset(last)) begin
    if (dac_valid !== 1'b0) error($sformatf("dac_valid is %b while the core domain is in reset", dac_valid));
    dac_was_valid = 0;
    return;
  end
  sample = dac_edge - 10 - sample_zero_edge;
  if (sample < 0) begin
    if (dac_valid !== 1'b0) error($sformatf("dac_valid is %b before sample 0 reaches the output", dac_valid));
    dac_was_valid = 0;
    return;
  end

  slot = slot_of(sample);
  seen_i = int'($signed(dac_i));
  seen_q = int'($signed(dac_q));
  history_dac_i[slot] = seen_i;
  history_dac_q[slot] = seen_q;
  history_dac_seen[slot] = 1;

  if (dac_valid !== history_valid[slot]) begin
    error($sformatf("sample %0d: dac_valid %b, expected %b (tx_valid 10 edges earlier)", sample, dac_valid,
                    history_valid[slot]));
  end
  if (dac_valid === 1'b1) begin
    valid_outputs++;
    if (first_valid_edge < 0) first_valid_edge = dac_edge;
    last_valid_edge = dac_edge;
    if (!dac_was_valid && dac_rise_edge < 0) dac_rise_edge = dac_edge;
  end
  if (dac_valid === 1'b0 && dac_was_valid) dac_fall_edge = dac_edge;
  dac_was_valid = (dac_valid === 1'b1);

  // Count saturated valid samples. A sample is unsure while the taps are unknown, and in a settling window
  // when the model's taps clamp it.
  settled = settle_hold == 0 && dac_edge > settle_until;
  if (history_valid[slot]) begin
    if (!history_expect_known[slot] || (!settled && history_clamped[slot] != 0)) unsure_total++;
    if (history_corr[slot]) begin
      case (history_clamped[slot])
        2'b01: clip_i_only++;
        2'b10: clip_q_only++;
        2'b11: clip_both++;
        default: ;
      endcase
      if (history_clamped[slot] != 0) clip_total++;
    end else if (history_clamped[slot] != 0) begin
      clamped_uncorrected++;
    end
  end else if (history_corr[slot] && history_clamped[slot] != 0) begin
    clamped_invalid++;
  end

  if (settled && history_expect_known[slot]) begin
    output_checks++;
    if (seen_i !== history_expect_i[slot] || seen_q !== history_expect_q[slot] || $isunknown({dac_i, dac_q})) begin
      error($sformatf("sample %0d: dac (%0d, %0d), expected (%0d, %0d), input (%0d, %0d) valid %0b", sample,
                      seen_i, seen_q, history_expect_i[slot], history_expect_q[slot], history_x12_i[slot],
                      history_x12_q[slot], history_valid[slot]));
    end
  end

  if (tolerance_check && history_valid[slot]) begin
    int difference_i = seen_i - history_x12_i[slot];
    int difference_q = seen_q - history_x12_q[slot];
    if (difference_i > tolerance_limit || difference_i < -tolerance_limit ||
        difference_q > tolerance_limit || difference_q < -tolerance_limit) begin
      tolerance_failures++;
      error($sformatf("sample %0d: dac (%0d, %0d) is not the input (%0d, %0d) of 10 edges earlier", sample,
                      seen_i, seen_q, history_x12_i[slot], history_x12_q[slot]));
    end
  end

  if (residue_measure && history_valid[slot]) begin
    real left_i = real'(seen_i - history_x12_i[slot] + history_residue_i[slot]);
    real left_q = real'(seen_q - history_x12_q[slot] + history_residue_q[slot]);
    residue_energy += left_i * left_i + left_q * left_q;
    residue_count++;
  end
endtask

initial begin : output_monitor
  wait (clocks_configured);
  forever begin
    @(core_sample_point);
    check_output(core_edge + 1);
  end
end

// Observation stimulus, one word per clk_obs cycle
task automatic loop_value(input int sample, output int value_i, output int value_q);
  int slot = slot_of(sample);
  value_i = 0;
  value_q = 0;
  if (sample >= 0 && history_dac_seen[slot]) begin
    value_i = 4 * (history_dac_i[slot] + history_residue_i[slot]);
    value_q = 4 * (history_dac_q[slot] + history_residue_q[slot]);
  end
  value_i = clamp14(value_i);
  value_q = clamp14(value_q);
endtask

task automatic drive_observation(input int clock_edge);
  int count = clock_edge - obs_zero_edge;
  bit taken = obs_taking(clock_edge);
  int sample = core_edge - sample_zero_edge - 10 - loop_delay;
  bit valid = 0;
  bit frame = 0;
  int value_i = 0;
  int value_q = 0;

  // Leave the pins to the test, which drives them on scan_clk
  if (obs_mode == OBS_MANUAL) return;

  case (obs_mode)
    OBS_LOOP: begin
      valid = random_range(obs_seed, 0, 99) >= obs_gap_percent;
      loop_value(sample, value_i, value_q);

      // Send no word for an output at a rail, so that a saturated sample never moves a tap
      if (loop_skip_rails && sample >= 0 && history_dac_seen[slot_of(sample)] &&
          (history_dac_i[slot_of(sample)] == 2047 || history_dac_i[slot_of(sample)] == -2048 ||
           history_dac_q[slot_of(sample)] == 2047 || history_dac_q[slot_of(sample)] == -2048)) begin
        valid = 0;
      end
    end
    OBS_RANDOM: begin
      valid = random_range(obs_seed, 0, 99) >= obs_gap_percent;
      value_i = random_range(obs_seed, -obs_amplitude, obs_amplitude);
      value_q = random_range(obs_seed, -obs_amplitude, obs_amplitude);
    end
    OBS_DC: begin
      valid = random_range(obs_seed, 0, 99) >= obs_gap_percent;
      value_i = obs_dc_i;
      value_q = obs_dc_q;
    end
    OBS_SCRIPT: begin
      if (script_wait_taken && !taken) begin
        // Keep obs_valid high while the observation domain cannot take a sample
        valid = 1;
        loop_value(sample, value_i, value_q);
      end else if (script_position < script_length) begin
        script_wait_taken = 0;
        valid = script_valid[script_position];
        frame = script_frame[script_position];
        if (script_loop[script_position]) begin
          loop_value(sample, value_i, value_q);
          if (steer_magnitude > 0) begin
            steer_offsets(sample, steer_magnitude, script_i[script_position], script_q[script_position]);
          end
          value_i = clamp14(value_i + script_i[script_position]);
          value_q = clamp14(value_q + script_q[script_position]);

          // Follow the taps on a copy, so that the next word is steered from where they now stand
          if (steer_magnitude > 0 && valid) begin
            model_lms_word(sample, value_i, value_q, model_mu, 1, steer_positions);
          end
        end else begin
          value_i = script_i[script_position];
          value_q = script_q[script_position];
        end
        script_count[script_position] = taken ? count : -1;
        script_position++;
      end else begin
        obs_mode = OBS_IDLE;
      end
    end
    default: ;
  endcase

  if (obs_mode != OBS_SCRIPT && valid && taken) begin
    if (marker_every > 0 && markers_enabled && (count % marker_every) == 0) frame = 1;
    if (marker_request) begin
      frame = 1;
      marker_request = 0;
    end
  end

  // Put junk on the data and the marker while obs_valid is low
  if (!valid) begin
    value_i = random_range(obs_seed, -8192, 8191);
    value_q = random_range(obs_seed, -8192, 8191);
    frame = next_random(obs_seed) & 1;
  end

  obs_valid = valid;
  obs_frame = frame;
  obs_i = value_i[13:0];
  obs_q = value_q[13:0];

  if (taken && valid) begin
    int slot = slot_of(count);
    log_i[slot] = value_i;
    log_q[slot] = value_q;
    log_sample[slot] = sample;
    log_edge[slot] = core_edge;
    words_sent++;
    obs_valid_cycles++;
    if (frame) begin
      last_marker_count = count;
      -> marker_sent;
    end
  end
endtask

initial begin : observation_driver
  obs_valid = 0;
  obs_frame = 0;
  obs_i = 0;
  obs_q = 0;
  wait (clocks_configured);
  forever begin
    @(posedge clk_obs);
    #(core_period * 0.15);
    drive_observation(obs_edge + 1);
  end
end
