// Bench runs

task automatic set_harmonic_residue();
  residue_h_i[1] = 48;
  residue_h_q[1] = -32;
  residue_h_i[2] = -24;
  residue_h_q[2] = 40;
  residue_g_i[2] = 16;
  residue_g_q[2] = 12;
endtask

// Sustained traffic for the throughput, latency and activity figures
task automatic test_workload();
  int unsigned words;
  real power_start;
  real power_end;
  int latency_start;
  int latency_end;

  bring_up();
  set_harmonic_residue();
  tx_amplitude = 1800;
  tx_gap_percent = 0;
  tx_mode = TX_RANDOM;

  phase("NCOs running, adaptation on, loopback with frame markers");
  reg_write(ADDR_NCO3, 32'h1c71c71c);
  reg_write(ADDR_NCO5, 32'hd5555555);
  reg_write(ADDR_MU, 0);
  reg_write(ADDR_CTRL, CTRL_ADAPT);
  obs_mode = OBS_LOOP;
  marker_every = 64;
  calibrate_alignment(24);

  phase("clearing taps");
  obs_mode = OBS_IDLE;
  core_cycles(40);
  zero_all_live();
  reg_write(ADDR_MU, 5);
  model_taps_known = 0;
  reg_write(ADDR_CTRL, CTRL_CORR | CTRL_ADAPT);
  obs_mode = OBS_LOOP;
  tolerance_check = 1;

  phase("sustained workload with correction and adaptation");
  measure_residue(512, power_start);
  fork
    core_cycles(2400);
    workload_clips();
  join
  measure_residue(512, power_end);
  phase($sformatf("residue power %0.1f over the first 512 samples, %0.2f over the last 512", power_start,
                  power_end));

  // Drop tx_valid to see the latency at the end as well
  tx_mode = TX_IDLE;
  obs_mode = OBS_IDLE;
  fork
    core_cycles(60);
    begin
      core_cycles(20);
      clips_read(-1, 1, "CLIPS at the end");
      if (clips_expected == 0) error("bench: no saturation since the middle read");
    end
  join
  tolerance_check = 0;
  reg_read(ADDR_OBS_WORDS, words);

  latency_start = dac_rise_edge - tx_rise_edge;
  latency_end = dac_fall_edge - tx_fall_edge;
  phase($sformatf("latency %0d cycles at the first sample, %0d at the last", latency_start, latency_end));
  if (latency_start != latency_end) error("chain latency varies");
  if (latency_start != 10) error($sformatf("chain latency %0d, expected 10", latency_start));
  if (tolerance_failures > 0) error("output left the input path during the workload");
  if (words != obs_valid_cycles) begin
    error($sformatf("OBS_WORDS %0d, but %0d words were sent", words, obs_valid_cycles));
  end
  $display("FIGURE samples_per_cycle %0.4f", real'(valid_outputs) / real'(last_valid_edge - first_valid_edge + 1));
  $display("FIGURE obs_samples_per_cycle %0.4f", real'(words) / real'(obs_valid_cycles));
  $display("FIGURE latency_cycles %0d", latency_start);
endtask

// Saturations in the middle of the workload, once the taps have settled
task automatic workload_clips();
  int unsigned data;
  int start = core_edge;

  core_cycles(1000);

  // Stop saturated outputs from moving a tap, then take the trained taps into the model
  phase("loading the trained taps into the model");
  loop_skip_rails = 1;
  for (int c = 0; c < components; c++) begin
    reg_read(ADDR_LIVE + 4 * c, data);
    model_live[c] = sign_extend24(int'(data));
  end
  model_taps_known = 1;
  core_cycles(20);
  clips_read(-1, 0, "CLIPS over the adaptation");

  phase("full-scale inputs on one sample in ten");
  tx_extreme_percent = 10;
  core_cycles(400);
  clips_read(-1, 1, "CLIPS with full-scale inputs");
  if (clips_expected == 0) error("bench: no saturation in the workload");
  core_cycles(300);
  tx_extreme_percent = 0;
  phase($sformatf("saturation phase done after %0d of 2400 cycles", core_edge - start));
endtask

// Bit-exact sample path against the model
task automatic test_sample_path();
  int unsigned words3 [6];
  int unsigned words5 [6];
  words3 = '{32'h0, 32'h40000000, 32'h80000000, 32'hffffffff, 32'h00400000, 32'h9e3779b9};
  words5 = '{32'h0, 32'hc0000000, 32'h00000001, 32'h7fffffff, 32'hffc00000, 32'h3c6ef372};

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  tx_extreme_percent = 5;

  phase("correction off");
  run_checked(100, "output equals input");

  phase("taps over the LIVE window, correction on");
  reg_write(ADDR_NCO3, 32'h12345678);
  reg_write(ADDR_NCO5, 32'h9abcdef1);
  write_all_live(48);
  reg_write(ADDR_CTRL, CTRL_CORR);
  run_checked(300, "moderate taps");

  phase("full-range taps");
  write_all_live(512);
  run_checked(200, "full-range taps");

  write_all_live(40);
  for (int w = 0; w < 6; w++) begin
    phase($sformatf("NCO words 0x%08h and 0x%08h", words3[w], words5[w]));
    reg_write(ADDR_NCO3, words3[w]);
    reg_write(ADDR_NCO5, words5[w]);
    run_checked(220, "NCO words");
  end

  phase("full-scale and saturating inputs");
  tx_mode = TX_EXTREME;
  write_all_live(200);
  run_checked(200, "full-scale inputs");

  phase("tx_valid gaps with junk data");
  tx_mode = TX_RANDOM;
  tx_extreme_percent = 0;
  tx_gap_percent = 50;
  run_checked(200, "tx_valid gaps");

  phase("one tap per branch");
  zero_all_live();
  reg_write(ADDR_LIVE + 4 * component_index(1, 0, 0, 0), 256 << 14);
  reg_write(ADDR_LIVE + 4 * component_index(0, 1, taps - 1, 1), -(100 << 14));
  reg_write(ADDR_LIVE + 4 * component_index(2, 1, 0, 0), 511 << 14);
  reg_write(ADDR_LIVE + 4 * component_index(2, 0, taps - 1, 1), -(512 << 14));
  tx_gap_percent = 10;
  run_checked(200, "single taps");

  phase("correction off and on again");
  write_all_live(100);
  reg_write(ADDR_CTRL, 0);
  run_checked(150, "correction off");
  reg_write(ADDR_CTRL, CTRL_CORR);
  run_checked(150, "correction on after a stale history");
  phase($sformatf("%0d output samples compared in all", output_checks));
endtask

// Make sure the exact frames drove every component past both rails
task automatic check_rails(input string label);
  int both = 0;
  int high = 0;
  int low = 0;
  for (int c = 0; c < components; c++) begin
    if (rail_high[c]) high++;
    if (rail_low[c]) low++;
    if (rail_high[c] && rail_low[c]) both++;
  end
  phase($sformatf("%s: %0d components clipped at the upper rail, %0d at the lower, %0d at both", label, high, low,
                  both));
  for (int c = 0; c < components; c++) begin
    if (!(rail_high[c] && rail_low[c])) error($sformatf("%s: component %0d was not clipped at both rails", label, c));
  end
endtask

// Compare outputs already seen with the model's current taps, from sample first onwards
task automatic recheck_outputs(input int first, input string label);
  int last = current_sample() - 12;
  int mismatches = 0;
  if (last - first > HISTORY - 64) error($sformatf("%s: samples %0d to %0d are no longer kept", label, first, last));
  for (int n = first; n <= last; n++) begin
    int slot = slot_of(n);
    bit seen = history_dac_seen[slot];
    model_sample(n, history_valid[slot], history_x12_i[slot], history_x12_q[slot]);
    history_dac_seen[slot] = seen;
    if (!seen) continue;
    output_checks++;
    if (history_dac_i[slot] != history_expect_i[slot] || history_dac_q[slot] != history_expect_q[slot]) begin
      mismatches++;
      error($sformatf("%s: sample %0d: dac (%0d, %0d), expected (%0d, %0d)", label, n, history_dac_i[slot],
                      history_dac_q[slot], history_expect_i[slot], history_expect_q[slot]));
    end
  end
  phase($sformatf("%s: samples %0d to %0d compared again, %0d mismatches", label, first, last, mismatches));
endtask

// Exact LMS updates, then convergence on an injected residue
task automatic test_lms();
  real power_start;
  real power_end;
  real reduction;
  int unsigned data;
  int probe_component [3];
  int probe_expected [3];
  int moved = 0;

  bring_up();
  set_harmonic_residue();
  tx_mode = TX_RANDOM;
  tx_amplitude = 1800;
  tx_gap_percent = 5;
  reg_write(ADDR_NCO3, 32'h2aaaaaab);
  reg_write(ADDR_NCO5, 32'h6e38e38e);
  reg_write(ADDR_MU, 0);
  reg_write(ADDR_CTRL, CTRL_ADAPT);
  obs_mode = OBS_LOOP;
  marker_every = 32;
  calibrate_alignment(24);

  lms_exact_frame(3, 0, 12, 6, 200, 1, "lms exact from zero taps");

  lms_exact_frame(7, 2, 12, 3, 8191, 0, "lms exact near saturation");

  // Start every component next to one rail and push it there, then do the same at the other rail
  clear_rails();
  steer_magnitude = 6000;
  for (int c = 0; c < components; c++) rail_target[c] = (c % 2 == 0) ? 1 : -1;
  lms_exact_frame(7, 2, 20, 3, 0, 1, "lms exact pushed into saturation");
  for (int c = 0; c < components; c++) rail_target[c] = -rail_target[c];
  lms_exact_frame(7, 3, 20, 3, 0, 1, "lms exact pushed into the opposite rails");
  steer_magnitude = 0;
  check_rails("saturation");

  lms_exact_frame(0, 1, 16, 12, 3000, 1, "lms exact from random taps");

  // Single update with correction on
  // The word is the frame's marker, so ORIGIN then holds its paired sample m. The aligner registers it
  // with sample W = m + D, give or take one, and the update lands 4 edges later. The tap bus takes up to 4
  // more edges and the FIR uses the taps at edge 5 or 6 of the sample path, so every sample from
  // m + D + 6 on must see the new taps.
  phase("tap bus: one update with correction on");
  obs_mode = OBS_IDLE;
  core_cycles(40);
  reg_write(ADDR_CTRL, CTRL_CORR | CTRL_ADAPT);
  model_taps_known = 0;
  lms_exact_frame(7, 1, 1, 8, 8191, 0, "lms tap bus after one update");

  // Count the taps that moved, against the start taps kept in steer_live
  for (int c = 0; c < components; c++) begin
    if (tap_of(c) != (steer_live[c] >>> 14)) moved++;
  end
  phase($sformatf("tap bus: %0d components moved in bits 23 to 14", moved));
  if (moved == 0) error("tap bus: the update moved no tap the FIR sees");

  // Check outputs with the new taps, first those already out, then new ones
  // No register write may come first, because a write opens the accumulator gate and would refresh a tap
  // bus that missed the update.
  model_taps_known = 1;
  reg_read(ADDR_ORIGIN, data);
  recheck_outputs(full_index(int'(data & 1023), current_sample()) + model_align_delay + 6, "tap bus");
  run_checked(200, "tap bus after one update");

  phase("convergence: zero taps, correction on");
  obs_mode = OBS_IDLE;
  core_cycles(40);
  zero_all_live();
  reg_write(ADDR_MU, 6);
  reg_write(ADDR_CTRL, CTRL_CORR | CTRL_ADAPT);
  core_cycles(40);
  measure_residue(512, power_start);
  model_taps_known = 0;
  obs_mode = OBS_LOOP;
  core_cycles(3000);
  measure_residue(512, power_end);
  reduction = decibels(power_start, power_end);
  if (power_end < 0.01) begin
    phase($sformatf("residue power %0.1f before adaptation, below 0.01 after 3000 cycles (more than %0.1f dB)",
                    power_start, reduction));
  end else begin
    phase($sformatf("residue power %0.1f before adaptation, %0.2f after 3000 cycles (%0.1f dB)", power_start,
                    power_end, reduction));
  end
  if (reduction < 20.0) error($sformatf("residue fell by %0.1f dB, less than 20 dB", reduction));

  // Compare the trained taps with the injected residue
  obs_mode = OBS_IDLE;
  core_cycles(40);
  probe_component[0] = component_index(1, 0, 0, 0);
  probe_expected[0] = residue_h_i[1];
  probe_component[1] = component_index(2, 0, 0, 1);
  probe_expected[1] = residue_h_q[2];
  probe_component[2] = component_index(2, 1, 0, 0);
  probe_expected[2] = residue_g_i[2];
  for (int p = 0; p < 3; p++) begin
    int tap;
    reg_read(ADDR_LIVE + 4 * probe_component[p], data);
    tap = int'(data) >>> 14;
    phase($sformatf("component %0d trained to %0d, residue tap %0d", probe_component[p], tap, probe_expected[p]));
    if (tap - probe_expected[p] > 4 || tap - probe_expected[p] < -4) begin
      error($sformatf("component %0d trained to %0d, expected %0d", probe_component[p], tap, probe_expected[p]));
    end
  end
endtask

// Save, restore and band changes through the tap store
task automatic test_tapstore();
  bit busy_seen;
  bit accepted;
  bit received;
  int response;
  int window;
  int overlapped;
  int unsigned value;
  int unsigned data;
  int baseline;
  int same_band;
  int fence_end;
  int changed;
  int probe;

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  reg_write(ADDR_NCO3, 32'h0a3d70a4);
  reg_write(ADDR_NCO5, 32'hf5c28f5c);
  reg_write(ADDR_CTRL, CTRL_CORR);

  phase("fresh tap store");
  check_valid_flags("after the core reset");
  check_stored_set(0, "never-saved set");

  phase("save of set 0");
  write_all_live(60);
  reg_write(ADDR_TAP_CMD, 1);
  check_valid_flags("after the save");
  check_stored_set(0, "saved set");
  check_all_live("live taps after the save");

  // Restores with STATUS read at staggered offsets, so that one read lands inside the operation
  phase("restores of set 0 with STATUS read during them");
  write_all_live(60);
  busy_seen = 0;
  for (int offset = 0; offset < 6; offset++) begin
    fork
      reg_write(ADDR_TAP_CMD, 2);
      begin
        repeat (offset) cfg_drive_point();
        reg_read(ADDR_STATUS, data);
        if (data[1]) busy_seen = 1;
      end
    join
  end
  if (!busy_seen) error("STATUS never showed the tap store busy during a restore");
  check_all_live("after the restore");
  run_checked(100, "restored taps");

  // A LIVE read issued during a restore waits for it
  phase("LIVE read during a restore");
  write_all_live(60);
  probe = component_index(1, 1, 0, 1);
  fork
    reg_write(ADDR_TAP_CMD, 2);
    begin
      repeat (3) cfg_drive_point();
      reg_read(ADDR_LIVE + 4 * probe, data);
    end
  join
  if (data !== model_live[probe]) begin
    error($sformatf("LIVE[%0d] read during a restore returns 0x%08h, restored value 0x%08h", probe, data,
                    model_live[probe]));
  end

  // Stored-window accesses that arrive while a save or restore runs wait for it, in order of arrival
  phase("stored-window reads during saves, restores and band changes");
  reg_write(ADDR_STORE_SET, 0);
  overlapped = 0;
  for (int attempt = 0; attempt < 12; attempt++) begin
    int command = attempt / 4;
    int word = attempt % 6;
    if (model_band != 0) reg_write(ADDR_BAND, 0);
    write_all_live(60);
    fork
      begin
        if (command == 2) reg_write(ADDR_BAND, 7);
        else reg_write(ADDR_TAP_CMD, (command == 0) ? 1 : 3);
      end
      begin
        repeat (attempt % 4) cfg_drive_point();
        raw_read(ADDR_STORED + 4 * word, data, response);
      end
    join
    if (ar_accept_edge >= aw_accept_edge && ar_accept_edge <= b_edge) overlapped++;
    if (response != RESP_OKAY || data !== store_read_word(0, word)) begin
      error($sformatf("set 0 word %0d read during %0s reads 0x%08h with response %0d, saved 0x%08h", word,
                      (command == 0) ? "a save" : (command == 1) ? "a save and restore" : "a band change", data,
                      response, store_read_word(0, word)));
    end
  end
  phase($sformatf("%0d of 12 stored-window reads were accepted before the command's response", overlapped));
  if (overlapped < 6) error("too few stored-window reads arrived while the tap store was busy");
  check_all_live("after the band changes");
  if (model_band != 0) reg_write(ADDR_BAND, 0);

  // A stored-window write presented while a save runs is taken after it
  phase("stored-window write presented during a save");
  write_all_live(60);
  model_register_write(ADDR_TAP_CMD, 1, window);
  aw_present(ADDR_TAP_CMD, 1, 15);
  aw_accept(accepted);
  value = next_random(test_seed);
  model_register_write(ADDR_STORED + 16, value, window);
  aw_present(ADDR_STORED + 16, value, 15);
  b_wait(received, response);
  expect_okay(response, "TAP_CMD save");
  if (aw_present_edge > b_edge) error("bench: stored-window write presented after the save had finished");
  aw_accept(accepted);
  b_wait(received, response);
  expect_okay(response, "stored-window write after the save");
  check_stored_set(0, "saved set with one word written after the save");

  phase("band change to never-saved set 5");
  reg_write(ADDR_BAND, 5);
  check_all_live("after the restore of a never-saved set");
  check_valid_flags("after the band change");
  write_all_live(60);
  reg_write(ADDR_TAP_CMD, 2);
  check_all_live("TAP_CMD restore of a never-saved set");
  run_checked(100, "zero taps");

  phase("band changes 5 to 40 and back");
  write_all_live(60);
  reg_write(ADDR_BAND, 40);
  check_all_live("band 40");
  write_all_live(60);
  reg_write(ADDR_BAND, 5);
  check_all_live("band 5 again");
  check_valid_flags("after the band changes");
  check_stored_set(40, "set saved by the band change");
  check_stored_set(5, "set saved by the band change");
  run_checked(150, "taps restored by a band change");

  phase("BAND written with its own value");
  write_all_live(60);
  reg_write(ADDR_CTRL, CTRL_CORR);
  baseline = b_edge - aw_present_edge;
  reg_write(ADDR_BAND, 5);
  same_band = b_edge - aw_present_edge;
  if (same_band > baseline + 2) begin
    error($sformatf("BAND written with its own value took %0d cycles, a CTRL write %0d", same_band, baseline));
  end
  check_all_live("unchanged band");
  check_valid_flags("unchanged band");
  check_stored_set(5, "unchanged band");

  phase("TAP_CMD save and restore together");
  reg_write(ADDR_TAP_CMD, 3);
  check_all_live("save then restore");
  check_stored_set(5, "save then restore");
  run_checked(100, "truncated taps");

  phase("stored window");
  check_stored_set(63, "never-saved set");
  reg_write(ADDR_STORED, random_range(test_seed, 0, 32'h7fffffff));
  check_stored_set(63, "one word written into a never-saved set");
  check_valid_flags("after a stored-window write");
  reg_write(ADDR_STORED + 44, next_random(test_seed));
  check_stored_set(63, "second word");
  reg_write(ADDR_STORE_SET, 5);
  reg_write(ADDR_STORED + 12, next_random(test_seed));
  check_stored_set(5, "word written into a saved set");
  reg_write(ADDR_BAND, 63);
  check_all_live("restore of a set written over AXI");
  check_stored_set(5, "set saved on the way out");
  run_checked(150, "taps from the stored window");

  // Check the restore fence, behind which words paired with earlier samples make no update
  phase("restore during adaptation");
  reg_write(ADDR_TAP_CMD, 1);
  reg_write(ADDR_ALIGN, 400);
  reg_write(ADDR_MU, 2);
  obs_mode = OBS_RANDOM;
  obs_amplitude = 6000;
  marker_every = 32;
  model_taps_known = 0;
  reg_write(ADDR_CTRL, CTRL_CORR | CTRL_ADAPT);
  wait_origin(2000, "restore fence");
  core_cycles(300);
  changed = 0;
  for (int c = 0; c < components; c++) begin
    reg_read(ADDR_LIVE + 4 * c, data);
    if (data !== model_live[c]) changed++;
  end
  phase($sformatf("%0d components moved by adaptation", changed));
  if (changed == 0) error("adaptation moved no tap before the restore");
  reg_write(ADDR_TAP_CMD, 2);
  fence_end = b_core_edge;
  for (int c = 0; c < components && c < 16; c++) begin
    reg_read(ADDR_LIVE + 4 * c, data);
    if (data !== model_live[c]) begin
      error($sformatf("LIVE[%0d] reads 0x%08h %0d cycles after the restore, restored 0x%08h", c, data,
                      core_edge - fence_end, model_live[c]));
    end
  end
  phase($sformatf("restored taps held for %0d cycles after the restore", core_edge - fence_end));
  if (core_edge - fence_end > 380) error("reads after the restore were too slow to test the fence");
  core_cycles(700);
  changed = 0;
  for (int c = 0; c < components; c++) begin
    reg_read(ADDR_LIVE + 4 * c, data);
    if (data !== model_live[c]) changed++;
  end
  phase($sformatf("%0d components moved once the fence had passed", changed));
  if (changed == 0) error("no update after the restore fence");
endtask

// Registers, responses and the AXI4-Lite handshake
task automatic test_axi();
  int unsigned data;
  int response;
  int unmapped [12];
  int align_written [9];
  int align_read [9];
  int address;
  int live_probe [3];

  bring_up();

  phase("reset values");
  reg_check(ADDR_ID, "ID");
  reg_expect(ADDR_CTRL, 0, 3, "CTRL");
  reg_expect(ADDR_STATUS, 0, 3, "STATUS");
  reg_expect(ADDR_MU, 0, 7, "MU");
  reg_expect(ADDR_NCO3, 0, 32'hffffffff, "NCO3_WORD");
  reg_expect(ADDR_NCO5, 0, 32'hffffffff, "NCO5_WORD");
  reg_expect(ADDR_ALIGN, 16, 1023, "ALIGN_DELAY");
  reg_expect(ADDR_BAND, 0, 63, "BAND");
  reg_expect(ADDR_TAP_CMD, 0, 32'hffffffff, "TAP_CMD");
  reg_expect(ADDR_ORIGIN, 0, 32'h800003ff, "ORIGIN");
  reg_expect(ADDR_OBS_WORDS, 0, 32'hffffffff, "OBS_WORDS");
  reg_expect(ADDR_OBS_DROPS, 0, 32'hffff, "OBS_DROPS");
  reg_expect(ADDR_VALID_LO, 0, 32'hffffffff, "VALID_LO");
  reg_expect(ADDR_VALID_HI, 0, 32'hffffffff, "VALID_HI");
  reg_expect(ADDR_STORE_SET, 0, 63, "STORE_SET");
  reg_expect(ADDR_CLIPS, 0, 32'hffff, "CLIPS");
  check_all_live("reset");
  check_stored_set(0, "reset");

  phase("read-write registers");
  for (int v = 0; v < 4; v++) begin
    reg_write(ADDR_CTRL, v);
    reg_check(ADDR_CTRL, "CTRL");
  end
  for (int v = 0; v < 8; v++) begin
    reg_write(ADDR_MU, (v * 5) & 7);
    reg_check(ADDR_MU, "MU");
  end
  for (int v = 0; v < 3; v++) begin
    reg_write(ADDR_NCO3, next_random(test_seed));
    reg_check(ADDR_NCO3, "NCO3_WORD");
    reg_write(ADDR_NCO5, next_random(test_seed));
    reg_check(ADDR_NCO5, "NCO5_WORD");
  end
  reg_write(ADDR_STORE_SET, 37);
  reg_check(ADDR_STORE_SET, "STORE_SET");
  reg_write(ADDR_STORE_SET, 0);
  for (int v = 0; v < 3; v++) begin
    reg_write(ADDR_BAND, random_range(test_seed, 0, 63));
    reg_check(ADDR_BAND, "BAND");
  end

  phase("ALIGN_DELAY clamp");
  align_written = '{0, 15, 16, 17, 999, 1000, 1001, 1023, 32'h5f4};
  align_read = '{16, 16, 16, 17, 999, 1000, 1000, 1000, 500};
  for (int v = 0; v < 9; v++) begin
    reg_write(ADDR_ALIGN, align_written[v]);
    reg_expect(ADDR_ALIGN, align_read[v], 1023, $sformatf("ALIGN_DELAY written with %0d", align_written[v]));
  end

  phase("read-only registers ignore writes");
  reg_write(ADDR_NCO3, 32'h13579bdf);
  reg_write(ADDR_ID, 32'hffffffff);
  reg_check(ADDR_ID, "ID after a write");
  reg_write(ADDR_STATUS, 32'hffffffff);
  reg_expect(ADDR_STATUS, 0, 3, "STATUS after a write");
  reg_write(ADDR_ORIGIN, 32'hffffffff);
  reg_expect(ADDR_ORIGIN, 0, 32'h800003ff, "ORIGIN after a write");
  reg_write(ADDR_OBS_WORDS, 32'hffffffff);
  reg_expect(ADDR_OBS_WORDS, 0, 32'hffffffff, "OBS_WORDS after a write");
  reg_write(ADDR_OBS_DROPS, 32'hffffffff);
  reg_expect(ADDR_OBS_DROPS, 0, 32'hffff, "OBS_DROPS after a write");
  reg_write(ADDR_VALID_LO, 32'hffffffff);
  reg_write(ADDR_VALID_HI, 32'hffffffff);
  check_valid_flags("after writes to the valid flags");
  reg_write(ADDR_TAP_CMD, 0);
  reg_expect(ADDR_TAP_CMD, 0, 32'hffffffff, "TAP_CMD");
  reg_write(ADDR_CLIPS, 32'hffffffff);
  reg_expect(ADDR_CLIPS, 0, 32'hffff, "CLIPS after a write");

  phase("low address bits");
  reg_write(ADDR_NCO5 + 3, 32'h2468ace0);
  reg_check(ADDR_NCO5 + 1, "NCO5_WORD at an unaligned address");
  reg_check(ADDR_NCO5, "NCO5_WORD");

  phase("LIVE sign extension");
  live_probe = '{32'h00800000, 32'h127fffff, 32'h00123456};
  for (int v = 0; v < 3; v++) begin
    reg_write(ADDR_LIVE + 4 * (components - 1), live_probe[v]);
    reg_check(ADDR_LIVE + 4 * (components - 1), "LIVE sign extension");
  end

  phase("SLVERR on unmapped addresses");
  unmapped = '{'h048, 'h044, 'h0fc, 'h100 + 4 * components, 'h1fc, 'h230, 'h2fc, 'h300, 'h400, 'h800, 'hffc, 'h0c0};
  for (int u = 0; u < 12; u++) begin
    raw_read(unmapped[u], data, response);
    if (response != RESP_SLVERR || data != 0) begin
      error($sformatf("read of unmapped 0x%03h: response %0d, data 0x%08h", unmapped[u], response, data));
    end
    raw_write(unmapped[u], 32'hffffffff, 15, response);
    if (response != RESP_SLVERR) error($sformatf("write to unmapped 0x%03h: response %0d", unmapped[u], response));
  end
  reg_check(ADDR_CTRL, "CTRL after unmapped writes");
  reg_check(ADDR_NCO3, "NCO3_WORD after unmapped writes");
  reg_check(ADDR_ALIGN, "ALIGN_DELAY after unmapped writes");
  check_all_live("after unmapped writes");

  phase("SLVERR on partial strobes");
  for (int s = 0; s < 15; s++) begin
    address = (s % 5 == 0) ? ADDR_CTRL : (s % 5 == 1) ? ADDR_NCO3 : (s % 5 == 2) ? ADDR_LIVE + 4 :
              (s % 5 == 3) ? ADDR_STORED + 8 : ADDR_TAP_CMD;
    raw_write(address, 32'hffffffff, s, response);
    if (response != RESP_SLVERR) error($sformatf("write with strobe 0x%0h to 0x%03h: response %0d", s, address,
                                                 response));
  end
  raw_write(ADDR_BAND, 32'h0000002a, 1, response);
  if (response != RESP_SLVERR) error("BAND write with a partial strobe was not SLVERR");
  reg_check(ADDR_CTRL, "CTRL after partial writes");
  reg_check(ADDR_NCO3, "NCO3_WORD after partial writes");
  reg_check(ADDR_BAND, "BAND after a partial write");
  check_valid_flags("after partial writes to the stored window and TAP_CMD");
  check_all_live("after partial writes");
  check_stored_set(0, "after partial writes");

  phase("write and read of one address in the same cycle");
  test_same_cycle(ADDR_NCO5, next_random(test_seed));
  test_same_cycle(ADDR_LIVE + 8, random_range(test_seed, -8388608, 8388607));
  test_same_cycle(ADDR_STORED + 20, next_random(test_seed));

  phase("held write and read responses");
  test_backpressure();

  phase("live tap writes while adaptation runs");
  tx_mode = TX_RANDOM;
  tx_amplitude = 100;
  obs_mode = OBS_DC;
  obs_dc_i = 300;
  obs_dc_q = -200;
  marker_every = 16;
  reg_write(ADDR_MU, 0);
  reg_write(ADDR_ALIGN, 16);
  model_taps_known = 0;
  reg_write(ADDR_CTRL, CTRL_ADAPT);
  wait_origin(2000, "live writes");
  for (int p = 0; p < 3; p++) begin
    int component = component_index(p, p % 2, 0, p % 2);
    int written = 32'h300000 - p * 32'h240000;
    int unsigned later;
    int difference;
    core_cycles(100);
    reg_write(ADDR_LIVE + 4 * component, written);
    reg_read(ADDR_LIVE + 4 * component, later);
    difference = int'(later) - written;
    phase($sformatf("LIVE[%0d] written with %0d during adaptation reads %0d", component, written, int'(later)));
    if (difference > 20000 || difference < -20000) begin
      error($sformatf("LIVE[%0d] reads %0d right after a write of %0d", component, int'(later), written));
    end
  end
  core_cycles(200);
  reg_read(ADDR_LIVE + 4 * component_index(0, 0, 0, 0), data);
  if (data == 32'h300000) error("adaptation did not move a tap after the live write");
endtask

task automatic test_same_cycle(input int address, input int unsigned value);
  int window;
  bit accepted_write;
  bit accepted_read;
  bit received;
  int response;
  int unsigned data;
  int write_edge;
  int read_edge;

  model_register_write(address, value, window);
  settle_hold++;
  fork
    begin
      aw_present(address, value, 15);
      aw_accept(accepted_write);
      write_edge = aw_accept_edge;
      b_wait(received, response);
      if (response != RESP_OKAY) error($sformatf("same-cycle write to 0x%03h: response %0d", address, response));
    end
    begin
      ar_present(address);
      ar_accept(accepted_read);
      read_edge = ar_accept_edge;
      r_wait(received, data, response);
      if (response != RESP_OKAY) error($sformatf("same-cycle read of 0x%03h: response %0d", address, response));
    end
  join
  settle_hold--;
  if (core_edge + window > settle_until) settle_until = core_edge + window;
  if (write_edge != read_edge) begin
    error($sformatf("write and read of 0x%03h accepted at different clk_cfg edges (%0d, %0d)", address,
                    write_edge, read_edge));
  end
  if (address >= ADDR_LIVE && address < ADDR_STORED) value = sign_extend24(int'(value));
  if (data !== value) error($sformatf("same-cycle read of 0x%03h returns 0x%08h, written 0x%08h", address, data,
                                      value));
  else phase($sformatf("same-cycle write and read of 0x%03h agree", address));
endtask

task automatic test_backpressure();
  bit accepted;
  bit held;
  int unsigned data;
  int unsigned first_data;

  // Write response held by axi_bready
  cfg_drive_point();
  axi_bready = 0;
  aw_present(ADDR_MU, 5, 15);
  model_mu = 5;
  aw_accept(accepted);
  held = 0;
  repeat (40) begin
    @(cfg_sample_point);
    if (axi_bvalid === 1'b1) held = 1;
    if (held && axi_bvalid !== 1'b1) error("axi_bvalid dropped before axi_bready");
  end
  if (!held) error("no write response while axi_bready was low");
  cfg_drive_point();
  axi_bready = 1;
  @(cfg_sample_point);
  if (axi_bvalid !== 1'b1 || axi_bresp !== 2'd0) error("write response lost while held");
  cfg_drive_point();
  @(cfg_sample_point);
  if (axi_bvalid === 1'b1) error("axi_bvalid still high after the response was taken");

  // Read data held by axi_rready
  cfg_drive_point();
  axi_rready = 0;
  ar_present(ADDR_NCO3);
  ar_accept(accepted);
  held = 0;
  repeat (40) begin
    @(cfg_sample_point);
    if (axi_rvalid === 1'b1) begin
      if (!held) first_data = axi_rdata;
      else if (axi_rdata !== first_data) error("axi_rdata changed while axi_rready was low");
      held = 1;
    end else if (held) error("axi_rvalid dropped before axi_rready");
  end
  if (!held) error("no read response while axi_rready was low");
  cfg_drive_point();
  axi_rready = 1;
  @(cfg_sample_point);
  data = axi_rdata;
  if (axi_rvalid !== 1'b1 || data !== model_nco3 || axi_rresp !== 2'd0) begin
    error($sformatf("held read returns 0x%08h with response %0d", data, axi_rresp));
  end
  cfg_drive_point();
  reg_check(ADDR_MU, "MU after the held response");
endtask

// Core reset alone in mid-traffic
task automatic test_reset_core();
  bit accepted;
  bit received;
  int response;
  int unsigned data;
  int window;
  int first_edge;
  int read_latency;
  int latency;
  int threshold;
  int targets [3];
  int marker_samples [3];
  int word_latency;
  int origin;

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  obs_mode = OBS_RANDOM;
  marker_every = 16;

  phase("traffic with taps, a saved set and BAND 3");
  reg_write(ADDR_NCO3, 32'h11111111);
  reg_write(ADDR_NCO5, 32'hdeadbeef);
  reg_write(ADDR_MU, 3);
  reg_write(ADDR_ALIGN, 77);
  reg_write(ADDR_STORE_SET, 9);
  write_all_live(60);
  reg_write(ADDR_TAP_CMD, 1);
  reg_write(ADDR_BAND, 3);
  write_all_live(60);
  reg_write(ADDR_CTRL, CTRL_CORR);
  run_checked(200, "before the reset");
  check_valid_flags("before the reset");

  // Normal read latency, for the access after the reset
  ar_present(ADDR_NCO3);
  ar_accept(accepted);
  read_latency = ar_accept_edge - ar_present_edge;
  r_wait(received, data, response);
  expect_okay(response, "NCO3_WORD read");

  phase("correction and adaptation off, so every clock gate is closed");
  reg_write(ADDR_CTRL, 0);
  run_checked(200, "gates closed");

  phase("core reset in mid-traffic, with a write held off");
  core_reset_pin(0);
  core_cycles(4);
  model_register_write(ADDR_CTRL, CTRL_CORR, window);
  settle_hold++;
  fork
    begin
      aw_present(ADDR_CTRL, CTRL_CORR, 15);
      aw_accept(accepted);
      b_wait(received, response);
      if (response != RESP_OKAY) error($sformatf("held write: response %0d", response));
    end
    begin
      core_cycles(30);
      core_reset_pin(1);

      // Read presented in the first clk_cfg cycle with the core out of reset
      first_edge = next_cfg_core_edge(core_rise + 5);
      while (cfg_core_edge < first_edge - 4) @(posedge clk_cfg);
      ar_present(ADDR_LIVE + 4);
      if (core_edge + 2 != first_edge) error("bench: read not presented in the first cycle after the reset");
      ar_accept(accepted);
      latency = ar_accept_edge - ar_present_edge;
      if (latency != read_latency) begin
        error($sformatf("read in the first cycle after the core reset accepted after %0d cycles, normally %0d",
                        latency, read_latency));
      end
      r_wait(received, data, response);
      expect_okay(response, "LIVE[1] read in the first cycle after the core reset");
      if (data !== 0) error($sformatf("LIVE[1] reads 0x%08h in the first cycle after the core reset", data));
    end
  join
  settle_hold--;
  settle_until = core_edge + NCO_WINDOW;
  phase($sformatf("held write accepted at core edge %0d, the core domain left reset at edge %0d",
                  aw_accept_core_edge, core_rise + 5));
  if (aw_accept_core_edge < core_rise + 5) error("held write accepted while the core domain was in reset");
  if (aw_accept_core_edge > first_edge + 2 * read_latency + 2) error("held write accepted late after the reset");

  phase("state after the core reset");
  check_valid_flags("after the core reset");
  check_all_live("after the core reset");
  reg_check(ADDR_CTRL, "CTRL written during the reset");
  reg_check(ADDR_NCO3, "NCO3_WORD kept");
  reg_check(ADDR_NCO5, "NCO5_WORD kept");
  reg_check(ADDR_MU, "MU kept");
  reg_check(ADDR_ALIGN, "ALIGN_DELAY kept");
  reg_check(ADDR_STORE_SET, "STORE_SET kept");
  reg_check(ADDR_BAND, "BAND after the core reset");
  check_stored_set(9, "never-saved set after the core reset");
  run_checked(300, "output passes the input");

  // Word latency, so that markers can be placed at chosen samples
  phase("origin held back after the core reset");
  marker_every = 0;
  reg_write(ADDR_ALIGN, 16);
  reg_write(ADDR_CTRL, CTRL_ADAPT);
  core_cycles(100);
  marker_request = 1;
  @(marker_sent);
  core_cycles(40);
  reg_read(ADDR_ORIGIN, data);
  if (!data[31]) error("no origin after a marker");
  origin = full_index(int'(data & 1023), log_edge[slot_of(last_marker_count)] - sample_zero_edge + 40);
  word_latency = origin + 16 - (log_edge[slot_of(last_marker_count)] - sample_zero_edge);
  phase($sformatf("a marker sent at sample %0d is registered at sample %0d", origin + 16 - word_latency,
                  origin + 16));

  // Markers below the threshold, then one just above it, each after its own core reset
  reg_write(ADDR_ALIGN, 200);
  threshold = 200 + taps + 15;
  targets = '{40, threshold - 3, threshold + 6};
  for (int t = 0; t < 3; t++) begin
    if (t != 1) begin
      core_reset_pin(0);
      core_cycles(20);
      core_reset_pin(1);
    end
    wait_sample(targets[t] - word_latency - 2);
    marker_request = 1;
    @(marker_sent);
    marker_samples[t] = log_edge[slot_of(last_marker_count)] - sample_zero_edge + word_latency;
    core_cycles(20);
    reg_read(ADDR_STATUS, data);
    phase($sformatf("marker registered at sample %0d (setting allowed from %0d): origin set %0b",
                    marker_samples[t], threshold, data[0]));
    if (marker_samples[t] < threshold && data[0]) begin
      error($sformatf("origin set by a marker at sample %0d, before D + TAPS + 15 = %0d samples", marker_samples[t],
                      threshold));
    end
    if (marker_samples[t] >= threshold + 4 && !data[0]) error("no origin after an allowed marker");
  end
  reg_expect(ADDR_ORIGIN, (1 << 31) | ((marker_samples[2] - 200) & 1023), 32'h800003ff,
             "ORIGIN set by the allowed marker");
endtask

// Configuration reset alone in mid-traffic
task automatic test_reset_cfg();
  bit accepted;
  bit received;
  int response;
  int unsigned data;
  int read_latency;
  int write_latency;
  int first_edge;

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;

  phase("traffic with taps and two saved sets");
  reg_write(ADDR_NCO3, 32'h31415926);
  reg_write(ADDR_NCO5, 32'h27182818);
  reg_write(ADDR_MU, 5);
  reg_write(ADDR_ALIGN, 300);
  write_all_live(60);
  reg_write(ADDR_TAP_CMD, 1);
  reg_write(ADDR_BAND, 2);
  write_all_live(60);
  reg_write(ADDR_TAP_CMD, 1);
  reg_write(ADDR_STORE_SET, 7);
  reg_write(ADDR_CTRL, CTRL_CORR);
  run_checked(200, "before the reset");

  ar_present(ADDR_NCO3);
  ar_accept(accepted);
  read_latency = ar_accept_edge - ar_present_edge;
  r_wait(received, data, response);
  expect_okay(response, "NCO3_WORD read");
  aw_present(ADDR_MU, 5, 15);
  aw_accept(accepted);
  write_latency = aw_accept_edge - aw_present_edge;
  b_wait(received, response);
  expect_okay(response, "MU write");

  // Save of the set that already holds the live taps, so its outcome does not matter
  phase("configuration reset with a save and a stored-window read outstanding");
  fork
    begin
      aw_present(ADDR_TAP_CMD, 1, 15);
      aw_accept(accepted);
    end
    begin
      ar_present(ADDR_STORED + 8);
      ar_accept(accepted);
    end
  join
  cfg_reset_pin(0);
  repeat (8) begin
    @(cfg_sample_point);
    if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) error("response given for a transfer dropped by the reset");
  end

  // Write and read presented in the first cycle after the reset
  cfg_drive_point();
  cfg_reset_pin(1);
  first_edge = cfg_rise + 5;
  while (cfg_edge < first_edge - 2) @(posedge clk_cfg);
  model_mu = 6;
  fork
    begin
      aw_present(ADDR_MU, 6, 15);
      if (aw_present_edge != first_edge) error("bench: write not presented in the first cycle after the reset");
      aw_accept(accepted);
      if (aw_accept_edge - aw_present_edge != write_latency) begin
        error($sformatf("write in the first cycle after the reset accepted after %0d cycles, normally %0d",
                        aw_accept_edge - aw_present_edge, write_latency));
      end
      b_wait(received, response);
      expect_okay(response, "MU write in the first cycle after the reset");
    end
    begin
      ar_present(ADDR_NCO3);
      ar_accept(accepted);
      if (ar_accept_edge - ar_present_edge != read_latency) begin
        error($sformatf("read in the first cycle after the reset accepted after %0d cycles, normally %0d",
                        ar_accept_edge - ar_present_edge, read_latency));
      end
      r_wait(received, data, response);
      expect_okay(response, "NCO3_WORD read in the first cycle after the reset");
      if (data !== 0) error($sformatf("NCO3_WORD reads 0x%08h in the first cycle after the reset", data));
    end
  join
  repeat (40) begin
    @(cfg_sample_point);
    if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) error("response given for a transfer dropped by the reset");
  end

  phase("registers back at their defaults, taps and tap store kept");
  reg_expect(ADDR_CTRL, 0, 3, "CTRL");
  reg_check(ADDR_MU, "MU written after the reset");
  reg_expect(ADDR_NCO3, 0, 32'hffffffff, "NCO3_WORD");
  reg_expect(ADDR_NCO5, 0, 32'hffffffff, "NCO5_WORD");
  reg_expect(ADDR_ALIGN, 16, 1023, "ALIGN_DELAY");
  reg_expect(ADDR_STORE_SET, 0, 63, "STORE_SET");
  reg_check(ADDR_BAND, "BAND kept");
  check_all_live("after the configuration reset");
  check_valid_flags("after the configuration reset");
  check_stored_set(0, "after the configuration reset");
  check_stored_set(2, "after the configuration reset");
  run_checked(200, "correction off after the reset");

  phase("correction on with the kept taps");
  reg_write(ADDR_NCO3, 32'h31415926);
  reg_write(ADDR_NCO5, 32'h27182818);
  reg_write(ADDR_CTRL, CTRL_CORR);
  run_checked(200, "kept taps");
endtask

// Observation reset alone in mid-traffic
task automatic test_reset_obs();
  int unsigned words_before;
  int unsigned data;
  int marker_word [2];

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  reg_write(ADDR_NCO3, 32'h5851f42d);
  reg_write(ADDR_NCO5, 32'h4c957f2d);
  reg_write(ADDR_MU, 4);
  reg_write(ADDR_CTRL, CTRL_ADAPT);
  obs_mode = OBS_LOOP;
  marker_every = 16;
  calibrate_alignment(24);

  // With zero taps and a loopback of the output, a word paired with the wrong sample moves a tap
  phase("zero-error loopback with correction on and gaps in obs_valid");
  obs_mode = OBS_IDLE;
  core_cycles(40);
  zero_all_live();
  reg_write(ADDR_CTRL, CTRL_CORR | CTRL_ADAPT);
  obs_gap_percent = 10;
  obs_mode = OBS_LOOP;
  run_checked(300, "zero-error loopback");

  marker_word = '{0, 5};
  for (int r = 0; r < 2; r++) begin
    phase($sformatf("observation reset in mid-traffic, first marker on word %0d after it", marker_word[r]));
    for (int p = 0; p < 40; p++) begin
      script_valid[p] = 1;
      script_frame[p] = (p == marker_word[r]);
      script_loop[p] = 1;
      script_i[p] = 0;
      script_q[p] = 0;
    end
    script_length = 40;
    script_position = 0;
    script_wait_taken = 1;
    obs_reset_pin(0);
    obs_cycles(4);
    obs_mode = OBS_SCRIPT;
    core_cycles(20);
    reg_expect(ADDR_STATUS, 0, 1, "origin during the observation reset");
    reg_expect(ADDR_ORIGIN, 0, 32'h800003ff, "ORIGIN during the observation reset");
    reg_read(ADDR_OBS_WORDS, words_before);
    obs_cycles(4);
    obs_reset_pin(1);
    wait (obs_mode == OBS_IDLE);
    core_cycles(60);
    if (script_count[0] != 0) error($sformatf("bench: first word sent at count %0d", script_count[0]));
    reg_expect(ADDR_OBS_WORDS, words_before + 40, 32'hffffffff, "OBS_WORDS after 40 words");
    reg_expect(ADDR_OBS_DROPS, 0, 32'hffff, "OBS_DROPS after the observation reset");
    reg_expect(ADDR_ORIGIN, (1 << 31) | (log_sample[slot_of(marker_word[r])] & 1023), 32'h800003ff,
               "ORIGIN set by the first marker after the reset");
    check_all_live("taps after the observation reset");
    obs_mode = OBS_LOOP;
    run_checked(200, "zero-error loopback after the reset");
  end

  phase("observation reset with markers running");
  obs_reset_pin(0);
  obs_cycles(6);
  obs_reset_pin(1);
  run_checked(400, "zero-error loopback");
  obs_mode = OBS_IDLE;
  core_cycles(40);
  check_all_live("taps at the end");
  reg_read(ADDR_ORIGIN, data);
  if (data[31] && (data & 1023) != (log_sample[slot_of(last_marker_count)] & 1023)) begin
    error($sformatf("ORIGIN 0x%08h, last marker carried sample %0d", data, log_sample[slot_of(last_marker_count)]));
  end
  if (!data[31]) error("no origin after markers resumed");
endtask

// Origin tracking, gaps, delays of 16 and 1,000
task automatic test_align();
  int origin;
  int steps;
  int count;
  int origin_last;
  int count_last;
  int steps_last;
  int expected;
  int latency16;
  int latency1000;
  int first_count;
  int adapt_sample;
  int last_step;
  int total_steps;
  int drift;
  int deviation;

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  reg_write(ADDR_NCO3, 32'h3243f6a8);
  reg_write(ADDR_NCO5, 32'h85a308d3);
  reg_write(ADDR_MU, 2);
  obs_mode = OBS_RANDOM;
  obs_amplitude = 6000;
  marker_every = 32;
  reg_write(ADDR_CTRL, CTRL_ADAPT);

  phase("delay 16");
  wait_origin(2000, "delay 16");
  origin_after_marker(origin, steps, count);
  if (steps != 0) error($sformatf("ORIGIN_STEPS %0d with a fixed clock ratio", steps));
  latency16 = full_index(origin, log_edge[slot_of(count)] - sample_zero_edge + 40) + 16 -
              (log_edge[slot_of(count)] - sample_zero_edge);
  lms_exact_frame(2, 1, 14, 40, 6000, 0, "gap of 40 cycles before a marker");
  lms_exact_frame(5, 0, 10, 200, 2000, 0, "gap of 200 cycles before a marker");

  phase("no origin while ADAPT_EN is low");
  marker_every = 64;
  reg_write(ADDR_CTRL, 0);
  core_cycles(200);
  reg_expect(ADDR_STATUS, 0, 1, "origin with adaptation off");
  reg_expect(ADDR_ORIGIN, 0, 32'h800003ff, "ORIGIN with adaptation off");

  phase("delay 1000");
  reg_write(ADDR_ALIGN, 1000);
  adapt_sample = current_sample();
  reg_write(ADDR_CTRL, CTRL_ADAPT);
  wait_sample(adapt_sample + 900);
  reg_expect(ADDR_STATUS, 0, 1, "origin 900 samples after ADAPT_EN rose, delay 1000");
  wait_origin(2000, "delay 1000");
  origin_after_marker(origin, steps, count);
  if (steps != 0) error($sformatf("ORIGIN_STEPS %0d after the origin was set", steps));
  latency1000 = full_index(origin, log_edge[slot_of(count)] - sample_zero_edge + 10) + 1000 -
                (log_edge[slot_of(count)] - sample_zero_edge);
  phase($sformatf("marker to aligner: %0d samples at delay 16, %0d at delay 1000", latency16, latency1000));
  if (latency1000 - latency16 > 1 || latency1000 - latency16 < -1) begin
    error("origin at delay 1000 is not 984 samples below the one at delay 16");
  end
  lms_exact_frame(3, 1, 10, 30, 4000, 0, "delay 1000");

  // A stop of two core periods moves the sampled origin two samples below the prediction
  phase("tracking after the core clock lost two cycles");
  origin_after_marker(origin_last, steps_last, count_last);
  stop_core_clocks(2);
  for (int k = 1; k <= 10; k++) begin
    int step = (k == 4 || k == 8) ? -1 : 0;
    origin_after_marker(origin, steps, count);
    expected = (origin_last + 2 * (count - count_last) + step) & 1023;
    if (origin != expected || steps != steps_last - step) begin
      error($sformatf("marker %0d after the stop: ORIGIN %0d steps %0d, expected %0d steps %0d", k, origin, steps,
                      expected, steps_last - step));
    end
    origin_last = origin;
    count_last = count;
    steps_last = steps;
  end
  phase($sformatf("origin stepped down at the 4th and 8th markers, ORIGIN_STEPS %0d", steps));

  phase("ALIGN_DELAY write clears the origin");
  markers_enabled = 0;
  reg_write(ADDR_ALIGN, 1000);
  reg_expect(ADDR_STATUS, 0, 1, "origin after an ALIGN_DELAY write");
  reg_expect(ADDR_ORIGIN, 0, 32'h800003ff, "ORIGIN after an ALIGN_DELAY write");
  markers_enabled = 1;
  origin_after_marker(origin, steps, count);
  if (steps != 0) error($sformatf("ORIGIN_STEPS %0d after the origin was set again", steps));

  // Slow the observation clock by 0.2 %, then speed it up by as much, so that the sampled origin drifts up by
  // 0.148 sample per marker and then down by 0.164. The odd marker spacings make the origin's low bits differ
  // from one step to the next.
  for (int pass = 0; pass < 2; pass++) begin
    int direction = (pass == 0) ? 1 : -1;
    int low_values = 0;
    int landed = 0;
    marker_every = (pass == 0) ? 37 : 41;
    obs_half_next = core_period * ((pass == 0) ? 1.002 : 0.998);
    phase($sformatf("observation clock %0s, a marker every %0d cycles", (pass == 0) ? "0.2 % slow" : "0.2 % fast",
                    marker_every));

    // Let a run left from the previous rate finish
    repeat (6) origin_after_marker(origin_last, steps_last, count_last);
    first_count = count_last;
    last_step = -10;
    total_steps = 0;
    for (int k = 1; k <= 40; k++) begin
      origin_after_marker(origin, steps, count);
      deviation = wrap1024(origin - (origin_last + 2 * (count - count_last)));
      if (deviation != 0 && deviation != direction) error($sformatf("marker %0d: origin moved by %0d", k, deviation));
      if (((steps - steps_last) & 16'hffff) != (deviation != 0 ? 1 : 0)) begin
        error($sformatf("marker %0d: ORIGIN_STEPS %0d after %0d with a step of %0d", k, steps, steps_last, deviation));
      end
      if (deviation != 0) begin
        if (k - last_step < 4) error($sformatf("origin stepped at markers %0d and %0d", last_step, k));
        last_step = k;
        total_steps++;
        low_values |= 1 << (origin & 15);
      end
      origin_last = origin;
      count_last = count;
      steps_last = steps;
    end
    drift = (log_edge[slot_of(count)] - log_edge[slot_of(first_count)]) - 2 * (count - first_count);
    for (int v = 0; v < 16; v++) landed += (low_values >> v) & 1;
    phase($sformatf("%0d steps while the sampled origin drifted by %0d samples, onto %0d values of ORIGIN mod 16",
                    total_steps, drift, landed));
    if (total_steps < direction * drift - 2 || total_steps > direction * drift + 1 || total_steps < 3) begin
      error($sformatf("%0d tracking steps for a drift of %0d samples", total_steps, drift));
    end

    // Each of the four low bits must have been seen both set and clear in an ORIGIN read after a step
    for (int b = 0; b < 4; b++) begin
      int set_mask = 0;
      for (int v = 0; v < 16; v++) if ((v >> b) & 1) set_mask |= 1 << v;
      if ((low_values & set_mask) == 0 || (low_values & ~set_mask) == 0) begin
        error($sformatf("steps landed on ORIGIN mod 16 values 0x%04h only, so bit %0d never changed", low_values, b));
      end
    end
  end
  obs_half_next = core_period;
endtask

// FIFO overflow with the core clock stopped
task automatic test_overflow();
  int origin;
  int steps;
  int count;
  int origin_last;
  int count_last;
  int steps_last;
  int expected;
  int unsigned words_before;
  int unsigned drops_before;
  int unsigned words_after;
  int unsigned drops_after;
  int sent_before;
  int sent;
  int read;
  int dropped;

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  reg_write(ADDR_NCO3, 32'h0f0f0f0f);
  reg_write(ADDR_NCO5, 32'h33333333);
  reg_write(ADDR_MU, 0);
  reg_write(ADDR_ALIGN, 1000);
  obs_mode = OBS_RANDOM;
  obs_amplitude = 6000;
  marker_every = 48;
  reg_write(ADDR_CTRL, CTRL_ADAPT);
  wait_origin(3000, "overflow");
  origin_after_marker(origin_last, steps_last, count_last);

  phase("counters at a quiet point");
  markers_enabled = 0;
  obs_mode = OBS_IDLE;
  core_cycles(60);
  reg_read(ADDR_OBS_WORDS, words_before);
  reg_read(ADDR_OBS_DROPS, drops_before);
  if ((drops_before & 16'hffff) != 0) error($sformatf("OBS_DROPS %0d before any overflow", drops_before));
  sent_before = words_sent;
  obs_mode = OBS_RANDOM;
  core_cycles(20);

  phase("clk_core and clk_cfg stopped for 300 ns with a word every clk_obs cycle");
  stop_core_clocks(300);
  core_cycles(100);
  markers_enabled = 1;

  // The sampled origin is now far below the prediction, so the origin steps at every fourth marker
  for (int k = 1; k <= 9; k++) begin
    int step = (k % 4 == 0) ? -1 : 0;
    origin_after_marker(origin, steps, count);
    expected = (origin_last + 2 * (count - count_last) + step) & 1023;
    if (origin != expected || steps != steps_last - step) begin
      error($sformatf("marker %0d after the overflow: ORIGIN %0d steps %0d, expected %0d steps %0d", k, origin,
                      steps, expected, steps_last - step));
    end
    origin_last = origin;
    count_last = count;
    steps_last = steps;
  end
  phase($sformatf("origin followed the free-running count, ORIGIN_STEPS %0d", steps));

  obs_mode = OBS_IDLE;
  core_cycles(60);
  reg_read(ADDR_OBS_WORDS, words_after);
  reg_read(ADDR_OBS_DROPS, drops_after);
  sent = words_sent - sent_before;
  read = int'(words_after - words_before);
  dropped = int'((drops_after - drops_before) & 16'hffff);
  phase($sformatf("%0d words sent, %0d read, %0d dropped", sent, read, dropped));
  if (read + dropped != sent) error("words read and dropped do not add up to the words sent");
  if (dropped < 110 || dropped > 130) error($sformatf("%0d words dropped for 150 sent into a stopped core", dropped));

  lms_exact_frame(1, 1, 12, 40, 4000, 0, "pairing after the overflow");

  phase("observation reset clears OBS_DROPS");
  obs_mode = OBS_IDLE;
  obs_reset_pin(0);
  obs_cycles(8);
  obs_reset_pin(1);
  obs_cycles(10);
  core_cycles(20);
  reg_expect(ADDR_OBS_DROPS, 0, 32'hffff, "OBS_DROPS after the observation reset");

  // Words flow again after the reset
  reg_read(ADDR_OBS_WORDS, words_before);
  sent_before = words_sent;
  obs_mode = OBS_RANDOM;
  core_cycles(200);
  obs_mode = OBS_IDLE;
  core_cycles(60);
  reg_read(ADDR_OBS_WORDS, words_after);
  sent = words_sent - sent_before;
  phase($sformatf("%0d words sent after the observation reset, %0d read", sent, words_after - words_before));
  if (int'(words_after - words_before) != sent) error("words lost after the observation reset");
endtask

// Directed cases
task automatic test_directed();
  int unsigned data;
  int changed;
  int target;
  int word;
  int unsigned value;
  int unsigned old_value;
  bit accepted;
  bit flag;

  bring_up();

  // Silent input must not move a tap, whatever the observation holds (zero mark)
  phase("silent input with a DC observation");
  tx_mode = TX_SILENT;
  reg_write(ADDR_NCO3, 32'h6a09e667);
  reg_write(ADDR_NCO5, 32'hbb67ae85);
  reg_write(ADDR_MU, 7);
  write_all_live(60);
  obs_mode = OBS_DC;
  obs_dc_i = 400;
  obs_dc_q = -300;
  marker_every = 16;
  reg_write(ADDR_CTRL, CTRL_CORR | CTRL_ADAPT);
  wait_origin(1000, "silent input");
  run_checked(600, "silent input");
  obs_mode = OBS_IDLE;
  core_cycles(40);
  check_all_live("after silent input");
  model_taps_known = 0;
  tx_mode = TX_RANDOM;
  obs_mode = OBS_DC;
  core_cycles(300);
  obs_mode = OBS_IDLE;
  core_cycles(40);
  changed = 0;
  for (int c = 0; c < components; c++) begin
    reg_read(ADDR_LIVE + 4 * c, data);
    if (data !== model_live[c]) changed++;
  end
  phase($sformatf("%0d components moved once the input was live", changed));
  if (changed == 0) error("taps did not move with live input either");

  // A restored set must be right at once after the NCO words went away and came back
  phase("restored set after NCO words changed and changed back");
  reg_write(ADDR_CTRL, CTRL_CORR);
  model_taps_known = 1;
  write_all_live(60);
  run_checked(200, "taps for set 0");
  reg_write(ADDR_TAP_CMD, 1);
  reg_write(ADDR_NCO3, 32'h3c6ef372);
  reg_write(ADDR_NCO5, 32'ha54ff53a);
  write_all_live(60);
  run_checked(200, "other NCO words and taps");
  reg_write(ADDR_NCO3, 32'h6a09e667);
  reg_write(ADDR_NCO5, 32'hbb67ae85);
  run_checked(150, "NCO words changed back");
  reg_write(ADDR_TAP_CMD, 2);
  run_checked(150, "restored set");

  // Configuration reset during a stored-window write
  phase("configuration reset during stored-window writes");
  reg_write(ADDR_TAP_CMD, 1);
  reg_write(ADDR_STORE_SET, 9);
  for (int w = 0; w < SET_WORDS; w++) reg_write(ADDR_STORED + 4 * w, next_random(test_seed));
  for (int k = 0; k < 10; k++) begin
    target = (k < 5) ? 9 : 15 + k;
    word = 1 + (k % 5) * 2;
    value = next_random(test_seed);
    old_value = store_read_word(target, word);
    reg_write(ADDR_STORE_SET, target);
    aw_present(ADDR_STORED + 4 * word, value, 15);
    aw_accept(accepted);
    repeat (k % 5) cfg_drive_point();
    cfg_reset_pin(0);
    repeat (6) begin
      @(cfg_sample_point);
      if (axi_bvalid === 1'b1) error("response given for a write dropped by the reset");
    end
    cfg_drive_point();
    cfg_reset_pin(1);
    repeat (20) begin
      @(cfg_sample_point);
      if (axi_bvalid === 1'b1) error("response given for a write dropped by the reset");
    end

    // Either outcome is allowed for the target, and no other set may change
    reg_read(ADDR_VALID_LO, data);
    flag = (target < 32) ? data[target] : 1'b0;
    if (!store_valid[target] && flag) store_write_word(target, word, value);
    if (store_valid[target]) begin
      reg_write(ADDR_STORE_SET, target);
      reg_read(ADDR_STORED + 4 * word, data);
      if (data == value) store_write_word(target, word, value);
      else if (data != old_value) error($sformatf("set %0d word %0d reads 0x%08h", target, word, data));
      phase($sformatf("reset %0d cycles after the write to set %0d: write %0s", k % 5, target,
                      (data == value) ? "done" : "dropped"));
    end else begin
      phase($sformatf("reset %0d cycles after the write to never-saved set %0d: write dropped", k % 5, target));
    end
    check_valid_flags("after the reset");
    reg_write(ADDR_STORE_SET, 0);
    reg_read(ADDR_STORED + 4 * word, data);
    if (data != store_read_word(0, word)) error($sformatf("set 0 word %0d changed to 0x%08h", word, data));
  end
  check_stored_set(0, "set 0 after the resets");
  check_stored_set(9, "set 9 after the resets");
  for (int s = 20; s < 25; s++) check_stored_set(s, "target set");

  // One word into a never-saved set, then a restore of that set
  phase("one word into never-saved set 13, then a restore");
  reg_write(ADDR_NCO3, 32'h6a09e667);
  reg_write(ADDR_NCO5, 32'hbb67ae85);
  reg_write(ADDR_CTRL, CTRL_CORR);
  reg_write(ADDR_STORE_SET, 13);
  reg_write(ADDR_STORED + 16, next_random(test_seed));
  check_stored_set(13, "partly written set");
  check_valid_flags("after one word");
  reg_write(ADDR_BAND, 13);
  check_all_live("restore of the partly written set");
  check_stored_set(0, "set saved by the band change");
  run_checked(150, "taps of the partly written set");

  check_scan_mode();
endtask

// Scan mode with scan_en low, where every domain runs on scan_clk, then back to functional mode
task automatic check_scan_mode();
  int unsigned words_before;
  int unsigned words_after;
  int unsigned data;
  int response;
  int window;
  int checks_before;
  int scan_edges = 0;
  int words_driven = 0;
  bit transfers_done = 0;
  real stopped_at;
  real elapsed;

  phase("scan mode: correction and adaptation off, observation quiet");
  reg_write(ADDR_CTRL, 0);
  obs_mode = OBS_IDLE;
  core_cycles(NCO_WINDOW + 20);
  reg_read(ADDR_OBS_WORDS, words_before);
  obs_mode = OBS_MANUAL;

  // Stop clk_core with clk_cfg low and switch while every clock at the muxes is low, so that no root glitches
  @(posedge clk_core);
  #(core_period * 0.2);
  if (clk_cfg) begin
    @(posedge clk_core);
    #(core_period * 0.2);
  end
  core_stop = 1;
  stopped_at = $realtime;
  wait (clk_core == 0);
  @(negedge scan_clk);
  if (clk_obs) @(negedge clk_obs);
  #(0.05);
  scan_mode = 1;
  obs_valid = 0;
  phase("scan_mode high, scan_en low");

  // Run the sample path on scan_clk while AXI and the observation port are used on it too
  checks_before = output_checks;
  fork
    begin
      while (!transfers_done || scan_edges < 40) begin
        check_output(core_edge + 1);
        @(posedge scan_clk);
        sample_zero_edge--;
        scan_edges++;
        #(1.0);
        drive_sample(core_edge + 1);
        @(negedge scan_clk);
      end
    end
    begin
      scan_axi_read(ADDR_ID, data, response);
      if (response != RESP_OKAY || data != 32'h48524300 + taps) begin
        error($sformatf("scan mode: ID reads 0x%08h with response %0d", data, response));
      end
      model_register_write(ADDR_MU, 3, window);
      scan_axi_write(ADDR_MU, 3, response);
      if (response != RESP_OKAY) error($sformatf("scan mode: MU write response %0d", response));
      scan_axi_read(ADDR_MU, data, response);
      if (response != RESP_OKAY || (data & 7) != 3) begin
        error($sformatf("scan mode: MU reads 0x%08h with response %0d after a write of 3", data, response));
      end

      // Send observation words, then give them time to cross the FIFO
      repeat (12) begin
        @(negedge scan_clk);
        obs_valid = 1;
        obs_frame = 0;
        obs_i = 14'(random_range(obs_seed, -8192, 8191));
        obs_q = 14'(random_range(obs_seed, -8192, 8191));
        words_driven++;
      end
      @(negedge scan_clk);
      obs_valid = 0;
      repeat (12) @(negedge scan_clk);
      transfers_done = 1;
    end
  join
  phase($sformatf("scan mode: %0d scan_clk cycles, %0d output samples compared", scan_edges,
                  output_checks - checks_before));
  if (output_checks - checks_before < scan_edges) error("scan mode: outputs were not compared in every cycle");

  // Return at the core clock phase at which it stopped
  if (clk_obs) @(negedge clk_obs);
  #(0.05);
  scan_mode = 0;
  elapsed = $realtime - stopped_at;
  #(core_period * $ceil(elapsed / core_period) - elapsed);
  core_stop = 0;
  obs_mode = OBS_IDLE;
  phase("functional mode again");

  run_checked(150, "output after scan mode");
  reg_check(ADDR_MU, "MU written in scan mode");
  reg_read(ADDR_OBS_WORDS, words_after);
  phase($sformatf("OBS_WORDS moved by %0d for %0d words sent in scan mode", words_after - words_before,
                  words_driven));
  if (words_after - words_before != words_driven) error("observation words lost in scan mode");
endtask

// Saturation count (CLIPS)
task automatic test_clips();
  int response;
  int first;
  int present;
  int take;
  int normal_delay;
  int before_first;
  int counted_i;
  int counted_q;
  int counted_both;
  int invalid_before;
  int uncorrected_before;
  int pattern_i [4];
  int pattern_q [4];
  int pattern_count [4];
  int offsets [3];
  int split [4][2];
  string placement [4];

  bring_up();
  tx_mode = TX_PLAN;
  plan_window(0, 0, PLAN_IDLE, PLAN_IDLE);

  phase("count after the resets");
  clips_read(-1, 1, "after the resets");
  normal_delay = clips_accept_delay;
  phase($sformatf("CLIPS read accepted %0d core cycles after it was presented", normal_delay));

  // One conjugate tap of -512 on basis 0 makes each output x12 + x10, which saturates beyond 1,637 or -1,638
  phase("conjugate tap of -512 on basis 0, correction on");
  reg_write(ADDR_LIVE + 4 * component_index(0, 1, 0, 0), -512 << 14);
  reg_write(ADDR_CTRL, CTRL_CORR);
  core_cycles(NCO_WINDOW + 20);
  clips_read(-1, 1, "idle input");

  phase("one saturated sample at a time");
  pattern_i = '{2000, -300, 1900, 1637};
  pattern_q = '{300, -2000, -1900, -1638};
  pattern_count = '{1, 1, 1, 0};
  for (int p = 0; p < 4; p++) begin
    first = current_sample() + 20;
    plan_window(first, 16, PLAN_QUIET, PLAN_IDLE);
    plan_set(first + 8, 1, pattern_i[p], pattern_q[p]);
    core_cycles(50);
    clips_read(-1, 1, $sformatf("one sample (%0d, %0d)", pattern_i[p], pattern_q[p]));
    if (clips_expected != pattern_count[p]) begin
      error($sformatf("bench: the model counts %0d for sample (%0d, %0d)", clips_expected, pattern_i[p],
                      pattern_q[p]));
    end
  end

  phase("mixed traffic with gaps in tx_valid");
  counted_i = clip_i_only;
  counted_q = clip_q_only;
  counted_both = clip_both;
  plan_window(current_sample() + 10, 600, PLAN_MIXED, PLAN_IDLE);
  core_cycles(640);
  clips_read(-1, 1, "mixed traffic");
  counted_i = clip_i_only - counted_i;
  counted_q = clip_q_only - counted_q;
  counted_both = clip_both - counted_both;
  phase($sformatf("%0d samples saturated in I alone, %0d in Q alone, %0d in both", counted_i, counted_q,
                  counted_both));
  if (counted_i == 0 || counted_q == 0 || counted_both == 0 ||
      clips_expected != counted_i + counted_q + counted_both) begin
    error("bench: mixed traffic does not cover the three kinds of saturation");
  end

  // Taps at t = 1 clamp the output of an invalid sample that follows a large one
  if (taps > 1) begin
    phase("clamped outputs with tx_valid low");
    for (int k = 0; k < 3; k++) begin
      reg_write(ADDR_LIVE + 4 * component_index(k, 0, 1, 0), -512 << 14);
      reg_write(ADDR_LIVE + 4 * component_index(k, 1, 1, 0), -512 << 14);
    end
    core_cycles(40);
    clips_read(-1, 1, "after the tap writes");
    invalid_before = clamped_invalid;
    first = current_sample() + 20;
    plan_window(first, 0, PLAN_IDLE, PLAN_IDLE);
    plan_set(first, 1, 1500, 0);
    plan_set(first + 1, 0, 2047, -2048);
    plan_set(first + 8, 1, 1500, 0);
    plan_set(first + 9, 1, 0, 0);
    core_cycles(50);
    clips_read(-1, 1, "clamped outputs with tx_valid low and high");
    if (clamped_invalid - invalid_before != 1 || clips_expected != 1) begin
      error($sformatf("bench: %0d clamped outputs with tx_valid low, %0d counted", clamped_invalid - invalid_before,
                      clips_expected));
    end
    for (int k = 0; k < 3; k++) begin
      reg_write(ADDR_LIVE + 4 * component_index(k, 0, 1, 0), 0);
      reg_write(ADDR_LIVE + 4 * component_index(k, 1, 1, 0), 0);
    end
  end else begin
    phase("TAPS 1 has no earlier tap, so an output with tx_valid low cannot be clamped");
  end

  phase("correction disabled");
  reg_write(ADDR_CTRL, 0);
  core_cycles(NCO_WINDOW + 20);
  clips_read(-1, 1, "after CORR_EN fell");
  uncorrected_before = clamped_uncorrected;
  plan_window(current_sample() + 10, 400, PLAN_MIXED, PLAN_IDLE);
  core_cycles(440);
  clips_read(-1, 1, "correction disabled");
  phase($sformatf("%0d valid samples would have saturated with correction on",
                  clamped_uncorrected - uncorrected_before));
  if (clamped_uncorrected - uncorrected_before < 50 || clips_expected != 0) begin
    error("bench: correction-off traffic does not test the count");
  end
  reg_write(ADDR_CTRL, CTRL_CORR);
  core_cycles(NCO_WINDOW + 20);
  clips_read(-1, 1, "after CORR_EN rose again");

  phase("read and clear");
  plan_window(current_sample() + 10, 400, PLAN_MIXED, PLAN_IDLE);
  core_cycles(300);
  clips_read(-1, 1, "read during traffic");
  before_first = clips_expected;
  clips_read(-1, 1, "read right after it");
  if (before_first == 0 || clips_expected >= before_first) error("bench: read and clear case is too weak");
  core_cycles(150);
  clips_read(-1, 1, "read after the traffic");
  clips_read(-1, 1, "read right after it, no traffic");
  if (clips_expected != 0) error("bench: traffic still running");

  // Place saturated samples against a planned take edge. The dense case saturates every sample from 12 before
  // the take edge to 11 after it.
  phase("saturations at, before and after the take edge");
  offsets = '{-1, 0, 1};
  placement = '{"saturation one edge before the take edge", "saturation at the take edge",
                "saturation one edge after the take edge", "saturations on every edge around the take edge"};
  split = '{'{1, 0}, '{0, 1}, '{0, 1}, '{12, 12}};
  for (int k = 0; k < 4; k++) begin
    present = next_cfg_core_edge(core_edge + 40);
    take = present + normal_delay + CLIPS_TAKE;
    first = take - 10 - sample_zero_edge;
    if (k < 3) begin
      plan_window(first - 12, 24, PLAN_QUIET, PLAN_IDLE);
      plan_set(first + offsets[k], 1, 1900, 1900);
    end else begin
      plan_window(first - 12, 24, PLAN_LOUD, PLAN_IDLE);
    end
    clips_read(present, 1, placement[k]);
    if (clips_take_edge != take) error($sformatf("bench: take edge %0d, planned %0d", clips_take_edge, take));
    if (clips_expected != split[k][0]) error($sformatf("bench: the model gives %0d to the read", clips_expected));
    core_cycles(30);
    clips_read(-1, 1, "next read");
    if (clips_expected != split[k][1]) error($sformatf("bench: the model gives %0d to the next read", clips_expected));
  end

  phase("every sample saturated for 66,000 cycles");
  plan_window(current_sample() + 10, HISTORY, PLAN_LOUD, PLAN_LOUD);
  for (int k = 1; k <= 4; k++) begin
    core_cycles(16500);
    phase($sformatf("%0d saturated samples since the last read", clips_pending()));
  end
  clips_read(-1, 1, "count standing at 65,535");
  if (clips_expected != CLIPS_MAX) error("bench: the count did not reach 65,535");
  clips_read(-1, 1, "read right after it");
  plan_window(current_sample() + 2, 0, PLAN_IDLE, PLAN_IDLE);
  core_cycles(30);
  clips_read(-1, 1, "after the saturations stopped");

  phase("writes to CLIPS");
  plan_window(current_sample() + 10, 300, PLAN_MIXED, PLAN_IDLE);
  core_cycles(330);
  raw_write(ADDR_CLIPS, 0, 15, response);
  if (response != RESP_OKAY) error($sformatf("write of 0 to CLIPS: response %0d", response));
  raw_write(ADDR_CLIPS, 32'hffffffff, 15, response);
  if (response != RESP_OKAY) error($sformatf("write of 0xffffffff to CLIPS: response %0d", response));
  raw_write(ADDR_CLIPS, 32'h0000ffff, 3, response);
  if (response != RESP_SLVERR) error($sformatf("write to CLIPS with strobe 0x3: response %0d", response));
  clips_read(-1, 1, "count after the writes");
  if (clips_expected == 0) error("bench: no count for the writes to change");

  phase("core reset in mid-traffic");
  plan_window(current_sample() + 10, HISTORY, PLAN_MIXED, PLAN_MIXED);
  core_cycles(200);
  if (clips_pending() == 0) error("bench: no count before the core reset");
  core_reset_pin(0);
  core_cycles(20);
  core_reset_pin(1);
  clips_read(next_cfg_core_edge(core_rise + 5), 1, "first clk_cfg cycle after the core reset");
  if (clips_accept_delay != normal_delay) begin
    error($sformatf("read after the core reset accepted after %0d cycles, normally %0d", clips_accept_delay,
                    normal_delay));
  end
  plan_window(current_sample() + 2, 0, PLAN_QUIET, PLAN_QUIET);
  reg_write(ADDR_LIVE + 4 * component_index(0, 1, 0, 0), -512 << 14);
  core_cycles(40);
  plan_window(current_sample() + 2, 300, PLAN_MIXED, PLAN_QUIET);
  core_cycles(330);
  clips_read(-1, 1, "count after the core reset");
  if (clips_expected == 0) error("bench: no saturation after the core reset");

  phase("configuration reset in mid-traffic, read later");
  plan_window(current_sample() + 2, 300, PLAN_MIXED, PLAN_QUIET);
  core_cycles(330);
  before_first = clips_pending();
  cfg_drive_point();
  cfg_reset_pin(0);
  repeat (8) cfg_drive_point();
  cfg_reset_pin(1);
  core_cycles(20);
  reg_write(ADDR_CTRL, CTRL_CORR);
  core_cycles(NCO_WINDOW + 20);
  plan_window(current_sample() + 2, 300, PLAN_MIXED, PLAN_QUIET);
  core_cycles(330);
  clips_read(-1, 1, "count kept through the configuration reset");
  if (before_first == 0 || clips_expected <= before_first) error("bench: weak configuration reset case");

  phase("configuration reset in mid-traffic, read at once");
  plan_window(current_sample() + 2, 300, PLAN_MIXED, PLAN_QUIET);
  core_cycles(330);
  cfg_drive_point();
  cfg_reset_pin(0);
  repeat (8) cfg_drive_point();
  cfg_reset_pin(1);
  clips_read(cfg_core_edge + 2 * (cfg_rise + 5 - cfg_edge), 1, "first clk_cfg cycle after the configuration reset");
  if (clips_expected == 0) error("bench: no count before the configuration reset");
  if (clips_accept_delay != normal_delay) begin
    error($sformatf("read after the configuration reset accepted after %0d cycles, normally %0d",
                    clips_accept_delay, normal_delay));
  end
  reg_write(ADDR_CTRL, CTRL_CORR);
  core_cycles(NCO_WINDOW + 20);

  // Saturate the 24 samples before the take edge, which the cut-off read takes and loses, and none after it
  phase("CLIPS read cut off by a configuration reset just after its take edge");
  present = next_cfg_core_edge(core_edge + 40);
  take = present + normal_delay + CLIPS_TAKE;
  first = take - 10 - sample_zero_edge;
  plan_window(first - 24, 24, PLAN_LOUD, PLAN_QUIET);
  clips_cut(present, 2, "read cut off at once");
  clips_read(-1, 1, "first read after the cut-off read");
  if (clips_expected != 0) error($sformatf("bench: the model counts %0d after the take edge", clips_expected));
  reg_write(ADDR_CTRL, CTRL_CORR);
  core_cycles(NCO_WINDOW + 20);

  // Saturate the 30 samples from the take edge on as well. They must survive the reset, and the pin falls
  // only once they have left the DAC interface, because the bench does not know when correction stops.
  phase("CLIPS read cut off by a configuration reset while its response waits");
  present = next_cfg_core_edge(core_edge + 40);
  take = present + normal_delay + CLIPS_TAKE;
  first = take - 10 - sample_zero_edge;
  plan_window(first - 24, 24, PLAN_LOUD, PLAN_QUIET);
  for (int n = first; n < first + 30; n++) plan_set(n, 1, loud_value(test_seed), loud_value(test_seed));
  clips_cut(present, 22, "read cut off later");
  clips_read(-1, 1, "first read after the cut-off read");
  if (clips_expected != 30) begin
    error($sformatf("bench: the model counts %0d after the take edge, planned 30", clips_expected));
  end
  reg_write(ADDR_CTRL, CTRL_CORR);
  core_cycles(NCO_WINDOW + 20);

  // Every sample saturates, so the value of a queued read gives its take edge
  phase("CLIPS read queued behind a write to another register");
  plan_window(current_sample() + 2, HISTORY, PLAN_LOUD, PLAN_LOUD);
  core_cycles(30);
  clips_read(-1, 1, "read before the queued reads");
  clips_queued(ADDR_TAP_CMD, 1, "read behind a tap store save");
  clips_read(-1, 1, "read after it");
  reg_write(ADDR_STORE_SET, 5);
  clips_queued(ADDR_STORED + 4, 32'h13579bdf, "read behind a write of the stored window");
  clips_read(-1, 1, "read after it");
  plan_window(current_sample() + 2, 0, PLAN_QUIET, PLAN_QUIET);
  core_cycles(30);
  clips_read(-1, 1, "read after the saturations stopped");

  phase("observation reset in mid-traffic");
  obs_mode = OBS_RANDOM;
  obs_amplitude = 6000;
  plan_window(current_sample() + 2, HISTORY, PLAN_MIXED, PLAN_MIXED);
  core_cycles(200);
  obs_reset_pin(0);
  obs_cycles(8);
  obs_reset_pin(1);

  // Present the read for the first clk_cfg edge after the reset falls, just after the fourth clk_obs edge
  while (obs_edge < obs_rise + 4) @(posedge clk_obs);
  #(core_period * 0.05);
  clips_read(-2, 1, "first clk_cfg cycle after the observation reset");
  if (clips_expected == 0) error("bench: no count through the observation reset");
  core_cycles(100);
  clips_read(-1, 1, "count after the observation reset");
  obs_mode = OBS_IDLE;
  plan_window(current_sample() + 2, 0, PLAN_IDLE, PLAN_IDLE);
  core_cycles(30);
  clips_read(-1, 1, "idle input at the end");
  phase($sformatf("%0d saturated samples in I alone, %0d in Q alone, %0d in both, %0d clamped with tx_valid low",
                  clip_i_only, clip_q_only, clip_both, clamped_invalid));
endtask

// Each run is its own process, so that the compiler sees twelve moderate functions
bit test_started = 0;
bit test_finished = 0;

initial begin : workload_run
  wait (test_started);
  if (test_name == "workload") begin
    test_workload();
    test_finished = 1;
  end
end

initial begin : sample_path_run
  wait (test_started);
  if (test_name == "sample_path") begin
    test_sample_path();
    test_finished = 1;
  end
end

initial begin : lms_run
  wait (test_started);
  if (test_name == "lms") begin
    test_lms();
    test_finished = 1;
  end
end

initial begin : tapstore_run
  wait (test_started);
  if (test_name == "tapstore") begin
    test_tapstore();
    test_finished = 1;
  end
end

initial begin : axi_run
  wait (test_started);
  if (test_name == "axi") begin
    test_axi();
    test_finished = 1;
  end
end

initial begin : reset_core_run
  wait (test_started);
  if (test_name == "reset_core") begin
    test_reset_core();
    test_finished = 1;
  end
end

initial begin : reset_cfg_run
  wait (test_started);
  if (test_name == "reset_cfg") begin
    test_reset_cfg();
    test_finished = 1;
  end
end

initial begin : reset_obs_run
  wait (test_started);
  if (test_name == "reset_obs") begin
    test_reset_obs();
    test_finished = 1;
  end
end

initial begin : align_run
  wait (test_started);
  if (test_name == "align") begin
    test_align();
    test_finished = 1;
  end
end

initial begin : overflow_run
  wait (test_started);
  if (test_name == "overflow") begin
    test_overflow();
    test_finished = 1;
  end
end

initial begin : directed_run
  wait (test_started);
  if (test_name == "directed") begin
    test_directed();
    test_finished = 1;
  end
end

initial begin : clips_run
  wait (test_started);
  if (test_name == "clips") begin
    test_clips();
    test_finished = 1;
  end
end
