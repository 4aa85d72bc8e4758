// Bench reference model

localparam int HISTORY = 4096;
localparam int MAX_COMPONENTS = 36;
localparam int SETS = 64;
localparam int SET_WORDS = 12;

int taps = 2;
int components = 24;

// NCO quarter-wave table
int sine_table [256];

// Model state of the sample path
int model_live [MAX_COMPONENTS];
bit model_corr_en = 0;
bit model_adapt_en = 0;
int unsigned model_nco3 = 0;
int unsigned model_nco5 = 0;
int model_mu = 0;
int model_align_delay = 16;
int model_band = 0;
int model_store_set = 0;
bit model_taps_known = 1;

// Saturation seen by the model, by component
bit rail_high [MAX_COMPONENTS];
bit rail_low [MAX_COMPONENTS];

// Frames steered towards the rails
int rail_target [MAX_COMPONENTS];
int steer_live [MAX_COMPONENTS];
bit steer_clipped [MAX_COMPONENTS];

// Tap store model
int unsigned store_words [SETS][SET_WORDS];
bit store_valid [SETS];

// Injected harmonic residue, as taps on the bases at t = 0
int residue_h_i [3];
int residue_h_q [3];
int residue_g_i [3];
int residue_g_q [3];

// History by sample index, slot n mod HISTORY
bit history_valid [HISTORY];
int history_x12_i [HISTORY];
int history_x12_q [HISTORY];
int history_basis_i [3][HISTORY];
int history_basis_q [3][HISTORY];
bit history_zero [HISTORY];
int history_expect_i [HISTORY];
int history_expect_q [HISTORY];
bit history_expect_known [HISTORY];
int history_residue_i [HISTORY];
int history_residue_q [HISTORY];
int history_dac_i [HISTORY];
int history_dac_q [HISTORY];
bit history_dac_seen [HISTORY];
bit history_corr [HISTORY];
bit [1:0] history_clamped [HISTORY];

// Saturation count, by the edge at which the DAC interface takes a sample
localparam int CLIP_EDGES = 1 << 17;
localparam int CLIPS_TAKE = 7;
localparam int CLIPS_MAX = 65535;
int clip_total = 0;
int unsure_total = 0;
int clip_before [CLIP_EDGES];
int unsure_before [CLIP_EDGES];
int clips_from_edge = 0;

// Saturation cases seen at the DAC interface: I alone, Q alone, both, dac_valid low, correction off
int clip_i_only = 0;
int clip_q_only = 0;
int clip_both = 0;
int clamped_invalid = 0;
int clamped_uncorrected = 0;

function automatic int round_half_away(real value);
  if (value >= 0.0) return int'($floor(value + 0.5));
  return -int'($floor(-value + 0.5));
endfunction

task automatic build_sine_table();
  for (int a = 0; a < 256; a++) begin
    sine_table[a] = round_half_away(511.0 * $sin(2.0 * 3.14159265358979323846 * (a + 0.5) / 1024.0));
  end
endtask

function automatic int nco_sine(int index);
  int a = index & 255;
  case ((index >> 8) & 3)
    0: return sine_table[a];
    1: return sine_table[255 - a];
    2: return -sine_table[a];
    default: return -sine_table[255 - a];
  endcase
endfunction

function automatic int nco_cosine(int index);
  return nco_sine((index + 256) & 1023);
endfunction

function automatic int phase_index(int unsigned word, int unsigned sample);
  int unsigned phase = word * sample;
  return int'(phase >> 22);
endfunction

function automatic int sat511(int value);
  if (value > 511) return 511;
  if (value < -511) return -511;
  return value;
endfunction

function automatic int clamp12(int value);
  if (value > 2047) return 2047;
  if (value < -2048) return -2048;
  return value;
endfunction

function automatic int clamp14(int value);
  if (value > 8191) return 8191;
  if (value < -8192) return -8192;
  return value;
endfunction

function automatic int sat24(int value);
  if (value > 8388607) return 8388607;
  if (value < -8388608) return -8388608;
  return value;
endfunction

function automatic int sign_extend24(int value);
  return (value <<< 8) >>> 8;
endfunction

function automatic int sign_extend(int value, int width);
  return (value <<< (32 - width)) >>> (32 - width);
endfunction

function automatic int component_index(int basis, int branch, int tap, int part);
  return ((basis * 2 + branch) * taps + tap) * 2 + part;
endfunction

function automatic int tap_of(int component);
  return model_live[component] >>> 14;
endfunction

function automatic int slot_of(int sample);
  return sample & (HISTORY - 1);
endfunction

// Wrap a difference into -512 .. 511
function automatic int wrap1024(int value);
  int folded = value & 1023;
  return (folded >= 512) ? folded - 1024 : folded;
endfunction

// Recover a full sample index from its value mod 1,024 and a later reference
function automatic int full_index(int low_bits, int reference);
  return reference - ((reference - low_bits) & 1023);
endfunction

// Rotate x10 by the phase of sample n
task automatic rotate(input int x_i, input int x_q, input int unsigned word, input int sample,
                      output int b_i, output int b_q);
  int index = phase_index(word, sample);
  int s = nco_sine(index);
  int c = nco_cosine(index);
  b_i = sat511((x_i * c - x_q * s + 256) >>> 9);
  b_q = sat511((x_i * s + x_q * c + 256) >>> 9);
endtask

// Model one input sample
task automatic model_sample(input int sample, input bit valid, input int in_i, input int in_q);
  int slot = slot_of(sample);
  int x12_i = valid ? in_i : 0;
  int x12_q = valid ? in_q : 0;
  int x10_i = sat511((x12_i + 2) >>> 2);
  int x10_q = sat511((x12_q + 2) >>> 2);
  int sum_i = 0;
  int sum_q = 0;
  int residue_i = 0;
  int residue_q = 0;
  int difference_i;
  int difference_q;
  int b_i, b_q;

  history_valid[slot] = valid;
  history_x12_i[slot] = x12_i;
  history_x12_q[slot] = x12_q;
  history_zero[slot] = (x10_i == 0) && (x10_q == 0);
  history_basis_i[0][slot] = x10_i;
  history_basis_q[0][slot] = -x10_q;
  rotate(x10_i, x10_q, model_nco3, sample, b_i, b_q);
  history_basis_i[1][slot] = b_i;
  history_basis_q[1][slot] = b_q;
  rotate(x10_i, x10_q, model_nco5, sample, b_i, b_q);
  history_basis_i[2][slot] = b_i;
  history_basis_q[2][slot] = b_q;
  history_dac_seen[slot] = 0;

  // Widely-linear FIRs
  for (int k = 0; k < 3; k++) begin
    for (int t = 0; t < taps; t++) begin
      int u = sample - t;
      int h_i, h_q, g_i, g_q;
      if (u < 0) continue;
      b_i = history_basis_i[k][slot_of(u)];
      b_q = history_basis_q[k][slot_of(u)];
      h_i = tap_of(component_index(k, 0, t, 0));
      h_q = tap_of(component_index(k, 0, t, 1));
      g_i = tap_of(component_index(k, 1, t, 0));
      g_q = tap_of(component_index(k, 1, t, 1));
      sum_i += h_i * b_i - h_q * b_q + g_i * b_i + g_q * b_q;
      sum_q += h_i * b_q + h_q * b_i + g_q * b_i - g_i * b_q;
    end
  end

  // Note which parts correction clamps, whether or not it is enabled
  difference_i = x12_i - ((sum_i + 256) >>> 9);
  difference_q = x12_q - ((sum_q + 256) >>> 9);
  history_corr[slot] = model_corr_en;
  history_clamped[slot] = {clamp12(difference_q) != difference_q, clamp12(difference_i) != difference_i};
  if (model_corr_en) begin
    history_expect_i[slot] = clamp12(difference_i);
    history_expect_q[slot] = clamp12(difference_q);
  end else begin
    history_expect_i[slot] = x12_i;
    history_expect_q[slot] = x12_q;
  end
  history_expect_known[slot] = model_taps_known;

  // Harmonic residue that the loopback adds
  for (int k = 0; k < 3; k++) begin
    b_i = history_basis_i[k][slot];
    b_q = history_basis_q[k][slot];
    residue_i += residue_h_i[k] * b_i - residue_h_q[k] * b_q + residue_g_i[k] * b_i + residue_g_q[k] * b_q;
    residue_q += residue_h_i[k] * b_q + residue_h_q[k] * b_i + residue_g_q[k] * b_i - residue_g_i[k] * b_q;
  end
  history_residue_i[slot] = (residue_i + 256) >>> 9;
  history_residue_q[slot] = (residue_q + 256) >>> 9;
endtask

// Move one accumulator and note which rail it was clipped at
task automatic move_component(input int component, input int delta, input bit shadow);
  int sum;
  if (shadow) begin
    sum = steer_live[component] + delta;
    if (sum * rail_target[component] > 8388607) steer_clipped[component] = 1;
    steer_live[component] = sat24(sum);
  end else begin
    sum = model_live[component] + delta;
    if (sum > 8388607) rail_high[component] = 1;
    if (sum < -8388608) rail_low[component] = 1;
    model_live[component] = sat24(sum);
  end
endtask

task automatic clear_rails();
  for (int c = 0; c < MAX_COMPONENTS; c++) begin
    rail_high[c] = 0;
    rail_low[c] = 0;
  end
endtask

// Update table of one tap for the signs of its basis sample
task automatic update_terms(input bit negative_i, input bit negative_q, input int term_a, input int term_b,
                            output int dh_i, output int dh_q, output int dg_i, output int dg_q);
  case ({negative_i, negative_q})
    2'b00: begin dh_i =  term_a; dh_q = -term_b; dg_i =  term_b; dg_q =  term_a; end
    2'b01: begin dh_i =  term_b; dh_q =  term_a; dg_i =  term_a; dg_q = -term_b; end
    2'b10: begin dh_i = -term_b; dh_q = -term_a; dg_i = -term_a; dg_q =  term_b; end
    default: begin dh_i = -term_a; dh_q =  term_b; dg_i = -term_b; dg_q = -term_a; end
  endcase
endtask

// Weigh a push by the distance that is left to the rail, for components not clipped there yet
function automatic int steer_gain(int component, int direction);
  int weight = 1 + (8388607 - steer_live[component] * rail_target[component]) / 1048576;
  if (steer_clipped[component]) return 0;
  return direction * rail_target[component] * weight * weight;
endfunction

// Pick the signs of A and B that push most components of sample m towards their own rail
task automatic steer_offsets(input int sample, input int magnitude, output int offset_i, output int offset_q);
  int best = -1;
  int best_a = 1;
  int best_b = 1;
  for (int choice = 0; choice < 4; choice++) begin
    int a = (choice & 2) ? -1 : 1;
    int b = (choice & 1) ? -1 : 1;
    int score = 0;
    for (int t = 0; t < taps; t++) begin
      int u = slot_of(sample - t);
      if (history_zero[u]) continue;
      for (int k = 0; k < 3; k++) begin
        int dh_i, dh_q, dg_i, dg_q;
        update_terms(history_basis_i[k][u] < 0, history_basis_q[k][u] < 0, a, b, dh_i, dh_q, dg_i, dg_q);
        score += steer_gain(component_index(k, 0, t, 0), dh_i);
        score += steer_gain(component_index(k, 0, t, 1), dh_q);
        score += steer_gain(component_index(k, 1, t, 0), dg_i);
        score += steer_gain(component_index(k, 1, t, 1), dg_q);
      end
    end
    if (score > best) begin
      best = score;
      best_a = a;
      best_b = b;
    end
  end

  // A = e.I + e.Q and B = e.I - e.Q
  offset_i = magnitude * (best_a + best_b) / 2;
  offset_q = magnitude * (best_a - best_b) / 2;
endtask

// Apply one LMS word paired with sample m
task automatic model_lms_word(input int sample, input int observed_i, input int observed_q, input int mu,
                              input bit shadow, output int positions);
  int slot = slot_of(sample);
  int error_i = observed_i - 4 * history_x12_i[slot];
  int error_q = observed_q - 4 * history_x12_q[slot];
  int term_a = (error_i + error_q) * (1 << mu);
  int term_b = (error_i - error_q) * (1 << mu);
  positions = 0;
  for (int t = 0; t < taps; t++) begin
    int u = slot_of(sample - t);
    if (history_zero[u]) continue;
    positions++;
    for (int k = 0; k < 3; k++) begin
      bit negative_i = history_basis_i[k][u] < 0;
      bit negative_q = history_basis_q[k][u] < 0;
      int dh_i, dh_q, dg_i, dg_q;
      update_terms(negative_i, negative_q, term_a, term_b, dh_i, dh_q, dg_i, dg_q);
      move_component(component_index(k, 0, t, 0), dh_i, shadow);
      move_component(component_index(k, 0, t, 1), dh_q, shadow);
      move_component(component_index(k, 1, t, 0), dg_i, shadow);
      move_component(component_index(k, 1, t, 1), dg_q, shadow);
    end
  end
endtask

// Tap store fields of 16 bits, or 10 bits at TAPS 3
function automatic int field_width();
  return (taps == 3) ? 10 : 16;
endfunction

task automatic store_save(input int set);
  int width = field_width();
  for (int w = 0; w < SET_WORDS; w++) store_words[set][w] = 0;
  for (int c = 0; c < components; c++) begin
    int field = model_live[c] >>> (24 - width);
    for (int b = 0; b < width; b++) begin
      int position = width * c + b;
      if ((field >> b) & 1) store_words[set][position / 32] |= (32'd1 << (position % 32));
    end
  end
  store_valid[set] = 1;
endtask

function automatic int stored_component(int set, int component);
  int width = field_width();
  int field = 0;
  for (int b = 0; b < width; b++) begin
    int position = width * component + b;
    if ((store_words[set][position / 32] >> (position % 32)) & 1) field |= (1 << b);
  end
  return sign_extend(field, width) * (1 << (24 - width));
endfunction

task automatic store_restore(input int set);
  for (int c = 0; c < MAX_COMPONENTS; c++) begin
    model_live[c] = (store_valid[set] && c < components) ? stored_component(set, c) : 0;
  end
endtask

task automatic store_write_word(input int set, input int word, input int unsigned data);
  if (!store_valid[set]) begin
    for (int w = 0; w < SET_WORDS; w++) store_words[set][w] = 0;
  end
  store_words[set][word] = data;
  store_valid[set] = 1;
endtask

function automatic int unsigned store_read_word(int set, int word);
  return store_valid[set] ? store_words[set][word] : 0;
endfunction

function automatic int unsigned valid_flags(int half);
  int unsigned flags = 0;
  for (int s = 0; s < 32; s++) if (store_valid[half * 32 + s]) flags |= (32'd1 << s);
  return flags;
endfunction

// Core reset of the model
task automatic model_core_reset();
  for (int c = 0; c < MAX_COMPONENTS; c++) model_live[c] = 0;
  for (int s = 0; s < SETS; s++) store_valid[s] = 0;
  model_band = 0;
  model_taps_known = 1;
endtask

// Configuration reset of the model
task automatic model_cfg_reset();
  model_corr_en = 0;
  model_adapt_en = 0;
  model_nco3 = 0;
  model_nco5 = 0;
  model_mu = 0;
  model_align_delay = 16;
  model_store_set = 0;
endtask

task automatic clear_history();
  for (int s = 0; s < HISTORY; s++) begin
    history_valid[s] = 0;
    history_x12_i[s] = 0;
    history_x12_q[s] = 0;
    history_zero[s] = 1;
    history_expect_i[s] = 0;
    history_expect_q[s] = 0;
    history_expect_known[s] = 0;
    history_residue_i[s] = 0;
    history_residue_q[s] = 0;
    history_dac_i[s] = 0;
    history_dac_q[s] = 0;
    history_dac_seen[s] = 0;
    history_corr[s] = 0;
    history_clamped[s] = 0;
    for (int k = 0; k < 3; k++) begin
      history_basis_i[k][s] = 0;
      history_basis_q[k][s] = 0;
    end
  end
endtask

task automatic model_init();
  for (int c = 0; c < MAX_COMPONENTS; c++) model_live[c] = 0;
  for (int s = 0; s < SETS; s++) begin
    store_valid[s] = 0;
    for (int w = 0; w < SET_WORDS; w++) store_words[s][w] = 0;
  end
  for (int k = 0; k < 3; k++) begin
    residue_h_i[k] = 0;
    residue_h_q[k] = 0;
    residue_g_i[k] = 0;
    residue_g_q[k] = 0;
  end
  clear_history();
endtask
