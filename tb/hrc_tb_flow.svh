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
