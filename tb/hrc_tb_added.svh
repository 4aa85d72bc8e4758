// Tests added after release 1.1

function automatic bit added_after(input string name);
  return name == "reset_core" || name == "reset_cfg" || name == "align";
endfunction

// Requests placed on the clk_cfg edge at which a core reset begins
localparam int REQUESTS = 13;

int request_address [REQUESTS] = '{ADDR_CTRL, ADDR_MU, ADDR_STORE_SET, ADDR_CLIPS, ADDR_LIVE, ADDR_BAND,
                                   ADDR_STORED, ADDR_ID, ADDR_MU, ADDR_STATUS, ADDR_BAND, ADDR_VALID_LO,
                                   ADDR_LIVE};
int unsigned request_data [REQUESTS] = '{0, 2, 9, 0, 32'h00123456, 6, 32'h5a5a5a5a, 0, 0, 0, 0, 0, 0};
bit request_write [REQUESTS] = '{1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0};
string request_name [REQUESTS] = '{"CTRL write", "MU write", "STORE_SET write", "CLIPS write", "LIVE[0] write",
                                   "BAND write", "STORED[0] write", "ID read", "MU read", "STATUS read",
                                   "BAND read", "VALID_LO read", "LIVE[0] read"};

// Read a register after the reset and write its value back if it changed
task automatic expect_kept(input int address, input int unsigned expected, input int unsigned mask,
                           input string label);
  int unsigned data;
  reg_read(address, data);
  if ((data & mask) !== (expected & mask)) begin
    error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", label, address, data, expected));
    reg_write(address, expected);
  end
endtask

// One request accepted at core edge fall + landing, with the pin low for length edges
task automatic core_reset_transfer_case(input int request, input int delay, input int landing, input int length);
  string label = $sformatf("%s on edge %0d after the fall, pin low %0d edges", request_name[request], landing,
                           length);
  int accept_edge = next_cfg_core_edge(core_edge + delay + 12);
  int present_edge = accept_edge - delay;
  int fall_edge = accept_edge - landing;
  int seen_edge = -1;
  int first_edge = -1;
  int response = -1;
  int unsigned data = 0;
  bit accepted;
  bit received;

  fork
    begin
      while (cfg_core_edge < present_edge - 4) @(posedge clk_cfg);
      if (request_write[request]) begin
        aw_present(request_address[request], request_data[request], 15);
        first_edge = cfg_core_edge + 2;
        aw_accept(accepted);
        seen_edge = aw_accept_core_edge;
        if (accepted) b_wait(received, response);
      end else begin
        ar_present(request_address[request]);
        first_edge = ar_present_core_edge;
        ar_accept(accepted);
        seen_edge = ar_accept_core_edge;
        if (accepted) r_wait(received, data, response);
      end
    end

    // Mask the bench monitor at the planned edge alone. It takes the core domain to be in reset from the
    // third edge after the fall, so it would flag the very handshake that the interface allows here.
    begin
      while (core_edge < accept_edge - 1) @(posedge clk_core);
      #(core_period * 0.1);
      bench_started = 0;
      @(cfg_sample_point);
      if ((request_write[request] ? axi_arready : axi_awready) === 1'b1) begin
        error($sformatf("%s: ready of the idle channel high during the reset", label));
      end
      @(posedge clk_core);
      bench_started = 1;
    end
    begin
      while (core_edge < fall_edge) @(posedge clk_core);
      #(core_period * 0.1);
      if (core_edge != fall_edge) error($sformatf("bench: %s: pin fell after edge %0d, planned %0d", label,
                                                  core_edge, fall_edge));
      core_reset_pin(0);
      core_cycles(length);
      core_reset_pin(1);
    end
  join

  // Make sure the handshake landed where planned
  if (first_edge != present_edge) begin
    error($sformatf("bench: %s: request first seen at edge %0d, planned %0d", label, first_edge, present_edge));
  end
  if (seen_edge != accept_edge || seen_edge - core_fall != landing) begin
    error($sformatf("%s: accepted at edge %0d, %0d edges after the fall at %0d, planned %0d", label, seen_edge,
                    seen_edge - core_fall, core_fall, accept_edge));
  end
  if (request_write[request]) phase($sformatf("%s: response %0d", label, response));
  else phase($sformatf("%s: response %0d, data 0x%08h", label, response, data));
  if (response != RESP_SLVERR) error($sformatf("%s: response %0d, expected SLVERR", label, response));
  if (!request_write[request] && data !== 0) error($sformatf("%s: returns 0x%08h, expected zero", label, data));

  // Check that nothing took effect
  while (core_edge < core_rise + 5) core_cycles(1);
  core_cycles(20);
  reg_expect(ADDR_BAND, 0, 63, {label, ": BAND"});
  reg_expect(ADDR_VALID_LO, 0, 32'hffffffff, {label, ": VALID_LO"});
  expect_kept(ADDR_CTRL, CTRL_CORR, 3, {label, ": CTRL"});
  expect_kept(ADDR_MU, 5, 7, {label, ": MU"});
  expect_kept(ADDR_STORE_SET, 0, 63, {label, ": STORE_SET"});
  expect_kept(ADDR_LIVE, 0, 32'hffffffff, {label, ": LIVE[0]"});
endtask

// Transfers accepted in the clk_cfg cycle in which a core reset begins
task automatic test_reset_core_transfer();
  bit accepted;
  bit received;
  int response;
  int unsigned data;
  int first_edge;
  int write_delay;
  int read_delay;
  int start_errors;

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  reg_write(ADDR_CTRL, CTRL_CORR);
  reg_write(ADDR_MU, 5);
  core_cycles(NCO_WINDOW);
  run_checked(200, "before the resets");

  // Measure the accept delays of an idle port
  aw_present(ADDR_MU, 5, 15);
  first_edge = cfg_core_edge + 2;
  aw_accept(accepted);
  write_delay = aw_accept_core_edge - first_edge;
  b_wait(received, response);
  expect_okay(response, "MU write");
  ar_present(ADDR_ID);
  ar_accept(accepted);
  read_delay = ar_accept_core_edge - ar_present_core_edge;
  r_wait(received, data, response);
  expect_okay(response, "ID read");
  phase($sformatf("write accepted %0d core cycles after it is first seen, read %0d", write_delay, read_delay));

  for (int request = 0; request < REQUESTS; request++) begin
    start_errors = errors;
    for (int landing = 3; landing <= 4; landing++) begin
      for (int length = 3; length <= 8; length++) begin
        core_reset_transfer_case(request, request_write[request] ? write_delay : read_delay, landing, length);
      end
    end
    phase($sformatf("%s: 12 cases, %0d errors", request_name[request], errors - start_errors));
  end
  run_checked(200, "after the resets");
endtask

initial begin : reset_core_transfer_run
  wait (added_started);
  if (test_name == "reset_core") begin
    test_reset_core_transfer();
    added_finished = 1;
  end
end

// BAND write of 63 with the configuration reset pin falling waits clk_cfg cycles after the handshake
task automatic cfg_reset_band_case(input int waits, input int length, input bit saved, output bit kept,
                                   output bit done);
  string label = $sformatf("reset %0d cycles after the BAND write, pin low %0d edges, set 63 %0s", waits, length,
                           saved ? "saved" : "never saved");
  int unsigned band;
  int unsigned flags_lo;
  int unsigned flags_hi;
  int unsigned live [MAX_COMPONENTS];
  int live_kept = 0;
  int live_restored = 0;
  int answer_edge = -1;
  bit watching = 1;
  bit accepted;
  int window;

  // Start from a core reset, which leaves BAND 0, every flag clear and zero taps
  core_reset_pin(0);
  core_cycles(6);
  core_reset_pin(1);
  core_cycles(10);
  if (saved) begin
    reg_write(ADDR_STORE_SET, 63);
    for (int w = 0; w < SET_WORDS; w++) reg_write(ADDR_STORED + 4 * w, next_random(test_seed));
  end

  // Load live taps that no restore can give, since bit 0 is never stored
  for (int c = 0; c < components; c++) reg_write(ADDR_LIVE + 4 * c, random_range(test_seed, -8388608, 8388607) | 1);

  // Cut the write off and watch for a response until well after the reset
  aw_present(ADDR_BAND, 63, 15);
  aw_accept(accepted);
  fork
    begin
      repeat (waits) cfg_drive_point();
      cfg_reset_pin(0);
      repeat (length) cfg_drive_point();
      cfg_reset_pin(1);
      repeat (20) cfg_drive_point();
      watching = 0;
    end
    begin
      while (watching) begin
        @(cfg_sample_point);
        if (axi_bvalid === 1'b1 && answer_edge < 0) answer_edge = cfg_edge + 1;
      end
    end
  join
  core_cycles(100);

  reg_read(ADDR_BAND, band);
  reg_read(ADDR_VALID_LO, flags_lo);
  reg_read(ADDR_VALID_HI, flags_hi);
  for (int c = 0; c < components; c++) reg_read(ADDR_LIVE + 4 * c, live[c]);

  // Compare with the state before the write and with the state after a whole band change
  for (int c = 0; c < components; c++) begin
    if (int'(live[c]) == model_live[c]) live_kept++;
    if (int'(live[c]) == (store_valid[63] ? stored_component(63, c) : 0)) live_restored++;
  end
  kept = (band & 63) == 0 && flags_lo == valid_flags(0) && flags_hi == valid_flags(1) && live_kept == components;
  done = (band & 63) == 63 && flags_lo == (valid_flags(0) | 1) && flags_hi == valid_flags(1) &&
         live_restored == components;
  if (!kept && !done) begin
    error($sformatf("%s: BAND %0d, VALID_LO 0x%08h, VALID_HI 0x%08h, %0d of %0d live taps kept, %0d restored",
                    label, band & 63, flags_lo, flags_hi, live_kept, components, live_restored));
  end else if (answer_edge >= 0 && answer_edge < cfg_fall + 3) begin
    if (!done) error($sformatf("%s: answered at clk_cfg edge %0d before the reset, but BAND is 0", label, answer_edge));
  end else if (answer_edge >= 0) begin
    error($sformatf("%s: response at clk_cfg edge %0d to a write dropped by the reset", label, answer_edge));
  end
  if (kept || done) phase($sformatf("%s: band change %0s", label, done ? "done" : "dropped"));

  // Bring the model along for the outputs that follow
  if (done) model_register_write(ADDR_BAND, 63, window);
endtask

// Configuration reset just after a BAND write
task automatic test_reset_cfg_band();
  int kept_count = 0;
  int done_count = 0;
  bit kept;
  bit done;

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  run_checked(100, "correction off");

  for (int saved = 0; saved < 2; saved++) begin
    for (int waits = 0; waits < 4; waits++) begin
      for (int length = 3; length <= 6; length++) begin
        cfg_reset_band_case(waits, length, saved != 0, kept, done);
        kept_count += kept;
        done_count += done;
      end
    end
  end
  phase($sformatf("%0d of 32 band changes done, %0d dropped, %0d partly done", done_count, kept_count,
                  32 - done_count - kept_count));
  run_checked(200, "after the resets");
endtask

initial begin : reset_cfg_band_run
  wait (added_started);
  if (test_name == "reset_cfg") begin
    test_reset_cfg_band();
    added_finished = 1;
  end
end

// Put the sampled origin one sample below or above the prediction, just after a marker has been read
task automatic offset_sampled_origin(input int direction);
  @(marker_sent);
  core_cycles(20);
  if (direction < 0) begin
    stop_core_clocks(1);
  end else begin
    obs_half_next = 1.5 * core_period;
    @(posedge clk_obs);
    obs_half_next = core_period;
  end
endtask

// Step the origin onto a chosen value mod 8 with a frame's marker, and compare every accumulator
// The three markers before the frame disagree with the prediction on the same side, so the frame's own
// marker is the fourth and steps. The stepped word reads its window at offset 0 or 2, and the chosen
// value decides which banks read the word before the window top.
task automatic perform_step_frame(input int direction, input int mu, inout bit [7:0] used, output int target);
  string name = (direction < 0) ? "down" : "up";
  string label;
  int unsigned data;
  int origin_before;
  int steps_before;
  int count_before;
  int parity;
  int wanted;
  int first_count;
  int position = 0;
  int marker_position = -1;
  int marker_count;
  int origin_expected;
  int updates = 0;
  int paired = 0;

  offset_sampled_origin(direction);
  repeat (3) @(marker_sent);
  obs_mode = OBS_IDLE;
  core_cycles(60);

  // Read the origin left by the third marker
  reg_read(ADDR_ORIGIN, data);
  if (!data[31]) error($sformatf("step %0s: no origin before the frame", name));
  origin_before = int'(data & 1023);
  reg_read(ADDR_STEPS, data);
  steps_before = int'(data & 16'hFFFF);
  count_before = last_marker_count;

  // Pick an unused landing value of the parity that a step gives
  parity = (origin_before + direction) & 1;
  target = -1;
  for (int r = 7; r >= 0; r--) if ((r & 1) == parity && !used[r]) target = r;
  if (target < 0) target = parity;
  used[target] = 1;
  wanted = (count_before + (((target - direction - origin_before) & 7) >> 1)) & 3;
  label = $sformatf("step %0s onto ORIGIN mod 8 = %0d", name, target);

  for (int c = 0; c < components; c++) reg_write(ADDR_LIVE + 4 * c, start_value(1, c));
  reg_write(ADDR_MU, mu);

  // Build the frame at a clk_obs edge, so that the marker lands on a count of the wanted value mod 4
  @(posedge clk_obs);
  #(core_period * 0.05);
  first_count = obs_edge + 1 - obs_zero_edge;
  for (int w = 0; w < 12; w++) begin
    if (w == 6) begin
      repeat (2 + ((wanted - first_count - position - 2) & 3)) begin
        script_valid[position] = 0;
        script_frame[position] = 0;
        script_loop[position] = 0;
        position++;
      end
      marker_position = position;
    end else if (random_range(test_seed, 0, 99) < 25) begin
      script_valid[position] = 0;
      script_frame[position] = 0;
      script_loop[position] = 0;
      position++;
    end
    script_valid[position] = 1;
    script_frame[position] = (position == marker_position);
    script_loop[position] = 0;
    script_i[position] = random_range(test_seed, -4000, 4000);
    script_q[position] = random_range(test_seed, -4000, 4000);
    position++;
  end
  script_length = position;
  script_position = 0;
  obs_mode = OBS_SCRIPT;
  wait (obs_mode == OBS_IDLE);
  core_cycles(60);

  // Check that the marker stepped the origin where planned
  marker_count = script_count[marker_position];
  if (marker_count != first_count + marker_position || (marker_count & 3) != wanted) begin
    error($sformatf("bench: %s: marker sent at count %0d, planned %0d", label, marker_count,
                    first_count + marker_position));
  end
  origin_expected = (origin_before + 2 * (marker_count - count_before) + direction) & 1023;
  reg_read(ADDR_ORIGIN, data);
  if (int'(data & 1023) != origin_expected) begin
    error($sformatf("%s: ORIGIN %0d, expected %0d + 2 * (%0d - %0d) %0s 1 mod 1024", label, data & 1023,
                    origin_before, marker_count, count_before, (direction < 0) ? "-" : "+"));
  end
  reg_read(ADDR_STEPS, data);
  if (int'(data & 16'hFFFF) != ((steps_before + 1) & 16'hFFFF)) begin
    error($sformatf("%s: ORIGIN_STEPS %0d after %0d", label, data & 16'hFFFF, steps_before));
  end

  // Apply the update table word by word
  for (int p = 0; p < script_length; p++) begin
    int count = script_count[p];
    int low;
    int positions;
    if (!script_valid[p] || count < 0) continue;
    if (count < marker_count) low = (origin_before + 2 * (count - count_before)) & 1023;
    else low = (origin_expected + 2 * (count - marker_count)) & 1023;
    model_lms_word(full_index(low, log_edge[slot_of(count)] - sample_zero_edge + 20), log_i[slot_of(count)],
                   log_q[slot_of(count)], mu, 0, positions);
    updates += positions;
    paired++;
  end
  phase($sformatf("%s: %0d words, %0d tap positions updated, MU %0d", label, paired, updates, mu));
  check_all_live(label);
  obs_mode = OBS_RANDOM;
endtask

// LMS words at tracking steps, with the origin landing on each value mod 8 in both directions
task automatic test_align_steps();
  bit [7:0] landed [2];
  bit [7:0] used;
  int target;

  bring_up();
  tx_mode = TX_RANDOM;
  tx_gap_percent = 10;
  reg_write(ADDR_NCO3, 32'h1e2d3c4b);
  reg_write(ADDR_NCO5, 32'h6a5b4c3d);
  obs_mode = OBS_RANDOM;
  obs_gap_percent = 0;
  obs_amplitude = 6000;
  marker_every = 32;
  reg_write(ADDR_CTRL, CTRL_ADAPT);
  wait_origin(2000, "tracking steps");

  landed[0] = 0;
  landed[1] = 0;
  for (int round = 0; round < 2; round++) begin
    for (int side = 0; side < 2; side++) begin
      used = 0;
      for (int k = 0; k < 8; k++) begin
        perform_step_frame(side ? 1 : -1, 1 + (k + round) % 5, used, target);
        landed[side][target] = 1;
      end
    end
  end
  phase($sformatf("steps down landed on ORIGIN mod 8 values 0x%02h, steps up on 0x%02h", landed[0], landed[1]));
  if (landed[0] != 8'hff || landed[1] != 8'hff) error("a step never landed on some value of ORIGIN mod 8");
endtask

initial begin : align_steps_run
  wait (added_started);
  if (test_name == "align") begin
    test_align_steps();
    added_finished = 1;
  end
end
