// Bench procedures shared by the tests

task automatic bring_up();
  int unsigned id;

  phase("holding every reset");
  core_cycles(8);

  // Release the three resets together
  core_reset_pin(1);
  cfg_reset_pin(1);
  obs_reset_pin(1);
  bench_started = 1;
  settle_until = 0;
  core_cycles(10);

  reg_read(ADDR_ID, id);
  taps = int'(id & 255);
  if ((id >> 8) != 32'h485243 || taps < 1 || taps > 3) begin
    error($sformatf("ID reads 0x%08h", id));
    if (taps < 1 || taps > 3) taps = 2;
  end
  components = 12 * taps;
  phase($sformatf("ID 0x%08h, TAPS %0d, %0d live components", id, taps, components));
endtask

// Run for a while and make sure outputs were compared
task automatic run_checked(input int cycles, input string label);
  int checks_before = output_checks;
  core_cycles(cycles);
  phase($sformatf("%s: %0d output samples compared", label, output_checks - checks_before));
  if (output_checks - checks_before < cycles / 4) begin
    error($sformatf("%s: only %0d output samples compared in %0d cycles", label, output_checks - checks_before,
                    cycles));
  end
endtask

// Move ALIGN_DELAY and the loopback delay so that words pair with the samples they carry
task automatic perform_calibration(input int target);
  int origin;
  int steps;
  int count;
  int delta;
  int needed;
  int expected;

  phase("alignment: waiting for an origin");
  perform_origin_wait(4000, "alignment");
  perform_origin_read(origin, steps, count);
  delta = wrap1024(origin - log_sample[slot_of(count)]);
  needed = model_align_delay + delta;
  loop_delay += target - needed;
  phase($sformatf("alignment: origin %0d for a marker carrying sample %0d, delay needed %0d", origin,
                  log_sample[slot_of(count)], needed));
  if (loop_delay < 0) begin
    error($sformatf("alignment: delay %0d needs a negative loopback delay", target));
    loop_delay = 0;
  end

  // Hold markers back so that no marker of the old loopback delay sets the origin
  markers_enabled = 0;
  reg_write(ADDR_ALIGN, target);
  core_cycles(60);
  markers_enabled = 1;
  perform_origin_wait(4000, "alignment");
  perform_origin_read(origin, steps, count);
  expected = log_sample[slot_of(count)] & 1023;
  if (origin != expected) begin
    error($sformatf("alignment: origin %0d after calibration, expected %0d", origin, expected));
  end else begin
    phase($sformatf("alignment: delay %0d, loopback delay %0d, origin %0d matches", target, loop_delay, origin));
  end
endtask

// Taps for the start of an exact LMS frame
function automatic int start_value(int kind, int component);
  case (kind)
    0: return 0;
    1: return random_range(test_seed, -2000000, 2000000);
    2: return (component % 2 == 0) ? 8388607 - random_range(test_seed, 0, 300000)
                                   : -8388608 + random_range(test_seed, 0, 300000);
    default: return (component % 2 == 1) ? 8388607 - random_range(test_seed, 0, 300000)
                                         : -8388608 + random_range(test_seed, 0, 300000);
  endcase
endfunction

// Send one short frame of words and compare every accumulator with the update table
task automatic perform_exact_frame(input int mu, input int start_kind, input int word_count, input int gap_cycles,
                                   input int error_range, input bit loop_based, input string label);
  int unsigned data;
  int origin_before;
  int count_before;
  int origin_after;
  int marker_position = -1;
  int marker_count;
  int position = 0;
  int saved_mode = obs_mode;
  int updates = 0;
  int paired = 0;

  phase($sformatf("%s: quiet observation path", label));
  obs_mode = OBS_IDLE;
  core_cycles(60);
  reg_read(ADDR_ORIGIN, data);
  if (!data[31]) error($sformatf("%s: no origin before the frame", label));
  origin_before = int'(data & 1023);
  count_before = last_marker_count;

  for (int c = 0; c < components; c++) reg_write(ADDR_LIVE + 4 * c, start_value(start_kind, c));
  reg_write(ADDR_MU, mu);
  for (int c = 0; c < components; c++) begin
    steer_live[c] = model_live[c];
    steer_clipped[c] = 0;
  end

  // Build the frame, with a gap just before its marker
  for (int w = 0; w < word_count; w++) begin
    if (w == word_count / 2) begin
      for (int g = 0; g < gap_cycles; g++) begin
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
    script_loop[position] = loop_based;
    script_i[position] = random_range(test_seed, -error_range, error_range);
    script_q[position] = random_range(test_seed, -error_range, error_range);
    position++;
  end
  script_length = position;
  script_position = 0;
  phase($sformatf("%s: %0d words over %0d cycles, gap of %0d before the marker, MU %0d", label, word_count,
                  position, gap_cycles, mu));
  obs_mode = OBS_SCRIPT;
  wait (obs_mode == OBS_IDLE);
  core_cycles(60);

  // Origin of the frame's own marker
  marker_count = script_count[marker_position];
  reg_read(ADDR_ORIGIN, data);
  origin_after = int'(data & 1023);
  if (origin_after != ((origin_before + 2 * (marker_count - count_before)) & 1023)) begin
    error($sformatf("%s: ORIGIN %0d after the marker, expected %0d + 2 * (%0d - %0d) mod 1024", label,
                    origin_after, origin_before, marker_count, count_before));
  end

  // Update table, word by word
  for (int p = 0; p < script_length; p++) begin
    int count = script_count[p];
    int low;
    int sample;
    int positions;
    if (!script_valid[p] || count < 0) continue;
    if (count < marker_count) low = (origin_before + 2 * (count - count_before)) & 1023;
    else low = (origin_after + 2 * (count - marker_count)) & 1023;
    sample = full_index(low, log_edge[slot_of(count)] - sample_zero_edge + 20);
    if (loop_based && sample != log_sample[slot_of(count)]) begin
      error($sformatf("%s: word of count %0d pairs with sample %0d but carries sample %0d", label, count, sample,
                      log_sample[slot_of(count)]));
    end
    model_lms_word(sample, log_i[slot_of(count)], log_q[slot_of(count)], mu, 0, positions);
    updates += positions;
    paired++;
  end
  phase($sformatf("%s: %0d words, %0d tap positions updated", label, paired, updates));
  perform_live_check(label);
  obs_mode = saved_mode;
endtask

// Planned input styles. Loud parts saturate under a conjugate tap of -512, quiet ones never do.
localparam int PLAN_IDLE = 0;
localparam int PLAN_QUIET = 1;
localparam int PLAN_LOUD = 2;
localparam int PLAN_MIXED = 3;

function automatic int loud_value(inout int unsigned state);
  int magnitude = random_range(state, 1700, 2047);
  return (next_random(state) & 1) ? magnitude : -magnitude - 1;
endfunction

// Plan count samples from first in one style and the rest of the ring in another
task automatic plan_window(input int first, input int count, input int style, input int rest);
  for (int n = first; n < first + HISTORY; n++) begin
    int slot = slot_of(n);
    int kind = (n < first + count) ? style : rest;
    plan_valid[slot] = kind != PLAN_IDLE;
    plan_i[slot] = random_range(test_seed, -1500, 1500);
    plan_q[slot] = random_range(test_seed, -1500, 1500);
    case (kind)
      PLAN_IDLE: begin
        plan_i[slot] = random_range(test_seed, -2048, 2047);
        plan_q[slot] = random_range(test_seed, -2048, 2047);
      end
      PLAN_LOUD: begin
        plan_i[slot] = loud_value(test_seed);
        plan_q[slot] = loud_value(test_seed);
      end
      PLAN_MIXED: begin
        plan_valid[slot] = random_range(test_seed, 0, 99) >= 10;
        if (random_range(test_seed, 0, 99) < 30) plan_i[slot] = loud_value(test_seed);
        if (random_range(test_seed, 0, 99) < 30) plan_q[slot] = loud_value(test_seed);
      end
      default: ;
    endcase
  end
endtask

task automatic plan_set(input int sample, input bit valid, input int value_i, input int value_q);
  plan_valid[slot_of(sample)] = valid;
  plan_i[slot_of(sample)] = value_i;
  plan_q[slot_of(sample)] = value_q;
endtask

// Saturated samples the model has counted since the last take edge
function automatic int clips_pending();
  return clip_total - clip_before[clips_from_edge & (CLIP_EDGES - 1)];
endfunction

int clips_value = 0;
int clips_expected = 0;
int clips_take_edge = 0;
int clips_accept_delay = 0;

// Read CLIPS and compare it with the model's count between the last take edge and this one. The read is
// presented at a planned core edge, after the next clk_cfg edge (-1), or at once for the coming edge (-2).
task automatic perform_clips_read(input int present_edge, input bit exact, input string label);
  bit accepted;
  bit received;
  int response;
  int unsure;
  int unsigned data;

  if (write_request || read_request) error($sformatf("bench: %s: CLIPS read with another access running", label));
  if (present_edge == -2) begin
    axi_araddr = ADDR_CLIPS;
    axi_arvalid = 1;
    ar_present_edge = cfg_edge + 1;
    ar_present_core_edge = next_cfg_core_edge(core_edge + 1);
  end else begin
    if (present_edge >= 0) begin
      if (cfg_core_edge > present_edge - 4) error($sformatf("bench: %s: too late for edge %0d", label, present_edge));
      while (cfg_core_edge < present_edge - 4) @(posedge clk_cfg);
    end
    ar_present(ADDR_CLIPS);
    if (present_edge >= 0 && ar_present_core_edge != present_edge) begin
      error($sformatf("bench: %s: read presented at edge %0d, planned %0d", label, ar_present_core_edge,
                      present_edge));
    end
  end
  ar_accept(accepted);
  r_wait(received, data, response);

  clips_accept_delay = ar_accept_core_edge - ar_present_core_edge;
  clips_take_edge = ar_accept_core_edge + CLIPS_TAKE;
  clips_value = int'(data & 32'hffff);
  clips_expected = clip_before[clips_take_edge & (CLIP_EDGES - 1)] -
                   clip_before[clips_from_edge & (CLIP_EDGES - 1)];
  unsure = unsure_before[clips_take_edge & (CLIP_EDGES - 1)] - unsure_before[clips_from_edge & (CLIP_EDGES - 1)];
  if (clips_take_edge - clips_from_edge >= CLIP_EDGES || core_edge + 1 < clips_take_edge) unsure++;
  if (clips_expected > CLIPS_MAX) clips_expected = CLIPS_MAX;
  clips_from_edge = clips_take_edge;

  if (response != RESP_OKAY) error($sformatf("%s: CLIPS read response %0d", label, response));
  if (!exact) begin
    phase($sformatf("%s: CLIPS %0d, not compared", label, clips_value));
  end else if (unsure > 0) begin
    error($sformatf("bench: %s: %0d samples of the count are not known to the model", label, unsure));
  end else if (clips_value != clips_expected) begin
    error($sformatf("%s: CLIPS reads %0d (0x%08h), expected %0d, take edge %0d", label, clips_value, data,
                    clips_expected, clips_take_edge));
  end else begin
    phase($sformatf("%s: CLIPS %0d as expected, take edge %0d", label, clips_value, clips_take_edge));
  end
endtask

// Read CLIPS and cut the read off with a configuration reset after its take edge. axi_rready is held low, so
// that the response cannot complete before the reset however early it comes. The pin falls waits clk_cfg
// edges after acceptance, and the domain reset starts just after the second clk_cfg edge after that.
task automatic perform_clips_cut(input int present_edge, input int waits, input string label);
  bit accepted;
  int take;
  int reset_edge;
  int lost;
  int lost_unsure;

  if (write_request || read_request) error($sformatf("bench: %s: CLIPS read with another access running", label));
  cfg_drive_point();
  axi_rready = 0;
  if (cfg_core_edge > present_edge - 4) error($sformatf("bench: %s: too late for edge %0d", label, present_edge));
  while (cfg_core_edge < present_edge - 4) @(posedge clk_cfg);
  ar_present(ADDR_CLIPS);
  ar_accept(accepted);
  take = ar_accept_core_edge + CLIPS_TAKE;

  repeat (waits) cfg_drive_point();
  reset_edge = cfg_core_edge + 4;
  if (reset_edge < take) error($sformatf("bench: %s: reset starts at edge %0d, before the take edge %0d", label,
                                         reset_edge, take));
  phase($sformatf("%s: take edge %0d, domain reset rises after edge %0d, axi_rvalid %b", label, take, reset_edge,
                  axi_rvalid));
  cfg_reset_pin(0);
  repeat (8) cfg_drive_point();
  cfg_reset_pin(1);
  axi_rready = 1;

  // Check that the dropped read gives no response after the reset
  repeat (24) begin
    @(cfg_sample_point);
    if (axi_rvalid === 1'b1) error($sformatf("%s: response 0x%08h to the cut-off read", label, axi_rdata));
  end

  lost = clip_before[take & (CLIP_EDGES - 1)] - clip_before[clips_from_edge & (CLIP_EDGES - 1)];
  lost_unsure = unsure_before[take & (CLIP_EDGES - 1)] - unsure_before[clips_from_edge & (CLIP_EDGES - 1)];
  phase($sformatf("%s: %0d saturated samples taken and lost, %0d of them unsure", label, lost, lost_unsure));
  if (lost - lost_unsure == 0) error($sformatf("bench: %s: no count for the cut-off read to lose", label));
  clips_from_edge = take;
endtask

// Read CLIPS while a write to another register is still running in the core domain. A queued read has no
// fixed take edge, so the edge is found from the value. It must come after the edge of an unqueued read and
// before the response. Every sample must saturate, so that each edge gives its own count.
task automatic perform_clips_queued(input int address, input int unsigned data, input string label);
  bit accepted;
  bit received;
  int response;
  int unsigned read_value;
  int value;
  int unqueued_take;
  int response_edge;
  int take;
  int unsure;

  if (write_request || read_request) error($sformatf("bench: %s: CLIPS read with another access running", label));
  write_address = address;
  write_data = data;
  write_strobe = 15;
  write_modelled = 1;
  write_request = 1;

  // Present the read in the clk_cfg cycle after the write is accepted
  do @(cfg_sample_point); while (axi_awvalid !== 1'b1 || axi_awready !== 1'b1);
  ar_present(ADDR_CLIPS);
  ar_accept(accepted);
  r_wait(received, read_value, response);
  response_edge = core_edge + 1;
  wait (!write_request);
  if (b_core_edge <= ar_accept_core_edge) begin
    error($sformatf("bench: %s: write answered at edge %0d, before the read was accepted at %0d", label,
                    b_core_edge, ar_accept_core_edge));
  end

  // Find the edge whose count matches
  value = int'(read_value & 32'hffff);
  unqueued_take = ar_accept_core_edge + CLIPS_TAKE;
  take = -1;
  for (int t = clips_from_edge + 1; t < response_edge; t++) begin
    if (clip_before[t & (CLIP_EDGES - 1)] - clip_before[clips_from_edge & (CLIP_EDGES - 1)] == value) begin
      if (take < 0) take = t;
      else error($sformatf("bench: %s: CLIPS %0d matches more than one edge", label, value));
    end
  end
  if (take >= 0) begin
    unsure = unsure_before[take & (CLIP_EDGES - 1)] - unsure_before[clips_from_edge & (CLIP_EDGES - 1)];
    if (unsure > 0) error($sformatf("bench: %s: %0d samples of the count are not known to the model", label, unsure));
  end

  if (response != RESP_OKAY) error($sformatf("%s: CLIPS read response %0d", label, response));
  if (take < 0) begin
    error($sformatf("%s: CLIPS reads %0d (0x%08h), the count at no edge from %0d to the response at %0d", label,
                    value, read_value, clips_from_edge, response_edge));
    take = unqueued_take;
  end else if (take <= unqueued_take) begin
    error($sformatf("%s: CLIPS %0d was taken at edge %0d, not after %0d, though the write ahead ran until edge %0d",
                    label, value, take, unqueued_take, b_core_edge));
  end else begin
    phase($sformatf("%s: CLIPS %0d, take edge %0d, %0d after the unqueued one, write answered at %0d, read at %0d",
                    label, value, take, take - unqueued_take, b_core_edge, response_edge));
  end
  clips_from_edge = take;
endtask

task automatic measure_residue(input int cycles, output real power);
  residue_energy = 0.0;
  residue_count = 0;
  residue_measure = 1;
  core_cycles(cycles);
  residue_measure = 0;
  power = (residue_count > 0) ? residue_energy / residue_count : 0.0;
endtask

// Power ratio in dB, taking a residue below 0.01 as 0.01
function automatic real decibels(real start, real finish);
  return 10.0 * $log10(start / ((finish < 0.01) ? 0.01 : finish));
endfunction

// Longer procedures run in one service process and are called through small wrappers, which keeps
// the compiled bench small because Verilator inlines a task at every call
localparam int SERVICE_NONE = 0;
localparam int SERVICE_LIVE = 1;
localparam int SERVICE_STORED = 2;
localparam int SERVICE_ORIGIN_WAIT = 3;
localparam int SERVICE_ORIGIN_READ = 4;
localparam int SERVICE_CALIBRATE = 5;
localparam int SERVICE_FRAME = 6;
localparam int SERVICE_REGISTER = 7;
localparam int SERVICE_CLIPS = 8;
localparam int SERVICE_CLIPS_CUT = 9;
localparam int SERVICE_CLIPS_QUEUED = 10;
int service = SERVICE_NONE;
int service_argument [6];
string service_label = "";
int service_result [3];

initial begin : service_agent
  wait (clocks_configured);
  forever begin
    wait (service != SERVICE_NONE);
    case (service)
      SERVICE_LIVE: perform_live_check(service_label);
      SERVICE_STORED: perform_stored_check(service_argument[0], service_label);
      SERVICE_ORIGIN_WAIT: perform_origin_wait(service_argument[0], service_label);
      SERVICE_ORIGIN_READ: perform_origin_read(service_result[0], service_result[1], service_result[2]);
      SERVICE_CALIBRATE: perform_calibration(service_argument[0]);
      SERVICE_REGISTER: perform_register_check(service_argument[0], service_label);
      SERVICE_CLIPS: perform_clips_read(service_argument[0], service_argument[1] != 0, service_label);
      SERVICE_CLIPS_CUT: perform_clips_cut(service_argument[0], service_argument[1], service_label);
      SERVICE_CLIPS_QUEUED: perform_clips_queued(service_argument[0], service_argument[1], service_label);
      SERVICE_FRAME: begin
        perform_exact_frame(service_argument[0], service_argument[1], service_argument[2], service_argument[3],
                            service_argument[4], service_argument[5] != 0, service_label);
      end
      default: ;
    endcase
    service = SERVICE_NONE;
  end
end

task automatic call_service(input int code, input string label);
  service_label = label;
  service = code;
  wait (service == SERVICE_NONE);
endtask

task automatic check_all_live(input string label);
  call_service(SERVICE_LIVE, label);
endtask

task automatic reg_check(input int address, input string label);
  service_argument[0] = address;
  call_service(SERVICE_REGISTER, label);
endtask

task automatic check_stored_set(input int set, input string label);
  service_argument[0] = set;
  call_service(SERVICE_STORED, label);
endtask

task automatic wait_origin(input int limit, input string label);
  service_argument[0] = limit;
  call_service(SERVICE_ORIGIN_WAIT, label);
endtask

task automatic origin_after_marker(output int origin, output int steps, output int count);
  call_service(SERVICE_ORIGIN_READ, "");
  origin = service_result[0];
  steps = service_result[1];
  count = service_result[2];
endtask

task automatic calibrate_alignment(input int target);
  service_argument[0] = target;
  call_service(SERVICE_CALIBRATE, "");
endtask

task automatic lms_exact_frame(input int mu, input int start_kind, input int word_count, input int gap_cycles,
                               input int error_range, input bit loop_based, input string label);
  service_argument[0] = mu;
  service_argument[1] = start_kind;
  service_argument[2] = word_count;
  service_argument[3] = gap_cycles;
  service_argument[4] = error_range;
  service_argument[5] = loop_based;
  call_service(SERVICE_FRAME, label);
endtask

task automatic clips_read(input int present_edge, input bit exact, input string label);
  service_argument[0] = present_edge;
  service_argument[1] = exact;
  call_service(SERVICE_CLIPS, label);
endtask

task automatic clips_cut(input int present_edge, input int waits, input string label);
  service_argument[0] = present_edge;
  service_argument[1] = waits;
  call_service(SERVICE_CLIPS_CUT, label);
endtask

task automatic clips_queued(input int address, input int unsigned data, input string label);
  service_argument[0] = address;
  service_argument[1] = data;
  call_service(SERVICE_CLIPS_QUEUED, label);
endtask
