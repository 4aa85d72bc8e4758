diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -89,7 +89,8 @@
       "+test=reset_obs",
       "+test=align",
       "+test=overflow",
-      "+test=directed"
+      "+test=directed",
+      "+test=clips"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/hrc_tb_axi.svh b/tb/hrc_tb_axi.svh
--- a/tb/hrc_tb_axi.svh
+++ b/tb/hrc_tb_axi.svh
@@ -20,6 +20,7 @@
 localparam int ADDR_VALID_LO = 'h034;
 localparam int ADDR_VALID_HI = 'h038;
 localparam int ADDR_STORE_SET = 'h03C;
+localparam int ADDR_CLIPS = 'h040;
 localparam int ADDR_LIVE = 'h100;
 localparam int ADDR_STORED = 'h200;
 
@@ -35,6 +36,8 @@
 int aw_accept_edge = 0;
 int ar_present_edge = 0;
 int ar_accept_edge = 0;
+int ar_present_core_edge = 0;
+int ar_accept_core_edge = 0;
 int b_edge = 0;
 int b_core_edge = 0;
 int aw_accept_core_edge = 0;
@@ -130,6 +133,7 @@
   axi_araddr = address[11:0];
   axi_arvalid = 1;
   ar_present_edge = cfg_edge + 1;
+  ar_present_core_edge = cfg_core_edge + 2;
 endtask
 
 task automatic ar_accept(output bit accepted);
@@ -144,6 +148,7 @@
     waited++;
   end
   ar_accept_edge = cfg_edge + 1;
+  ar_accept_core_edge = core_edge + 1;
   cfg_drive_point();
   axi_arvalid = 0;
   if (!accepted) error($sformatf("read of 0x%03h not accepted", axi_araddr));
diff -ruN a/tb/hrc_tb_drive.svh b/tb/hrc_tb_drive.svh
--- a/tb/hrc_tb_drive.svh
+++ b/tb/hrc_tb_drive.svh
@@ -51,6 +51,7 @@
 localparam int TX_RANDOM = 1;
 localparam int TX_SILENT = 2;
 localparam int TX_EXTREME = 3;
+localparam int TX_PLAN = 4;
 int tx_mode = TX_IDLE;
 int tx_gap_percent = 0;
 int tx_amplitude = 2047;
@@ -60,6 +61,11 @@
 int tx_fall_edge = -1;
 int unsigned tx_seed = 32'h1f2e3d4c;
 
+// Planned input, by sample slot
+bit plan_valid [HISTORY];
+int plan_i [HISTORY];
+int plan_q [HISTORY];
+
 // Observation stimulus
 localparam int OBS_IDLE = 0;
 localparam int OBS_LOOP = 1;
@@ -74,6 +80,7 @@
 bit markers_enabled = 1;
 bit marker_request = 0;
 int loop_delay = 2;
+bit loop_skip_rails = 0;
 int obs_amplitude = 8191;
 int obs_dc_i = 0;
 int obs_dc_q = 0;
@@ -222,6 +229,7 @@
     rst_core_n = 1;
     core_rise = core_edge;
     sample_zero_edge = core_edge + 5;
+    clips_from_edge = core_edge + 5;
     clear_history();
   end
 endtask
@@ -306,6 +314,11 @@
         value_q = random_range(tx_seed, -2, 1);
       end
     end
+    TX_PLAN: begin
+      valid = plan_valid[slot_of(clock_edge - sample_zero_edge)];
+      value_i = plan_i[slot_of(clock_edge - sample_zero_edge)];
+      value_q = plan_q[slot_of(clock_edge - sample_zero_edge)];
+    end
     default: ;
   endcase
 
@@ -342,7 +355,10 @@
   int slot;
   int seen_i;
   int seen_q;
+  bit settled;
 
+  clip_before[dac_edge & (CLIP_EDGES - 1)] = clip_total;
+  unsure_before[dac_edge & (CLIP_EDGES - 1)] = unsure_total;
   if (!bench_started) return;
   if (core_in_reset(last)) begin
     if (dac_valid !== 1'b0) error($sformatf("dac_valid is %b while the core domain is in reset", dac_valid));
@@ -376,7 +392,27 @@
   if (dac_valid === 1'b0 && dac_was_valid) dac_fall_edge = dac_edge;
   dac_was_valid = (dac_valid === 1'b1);
 
-  if (settle_hold == 0 && dac_edge > settle_until && history_expect_known[slot]) begin
+  // Count saturated valid samples. A sample is unsure while the taps are unknown, and in a settling window
+  // when the model's taps clamp it.
+  settled = settle_hold == 0 && dac_edge > settle_until;
+  if (history_valid[slot]) begin
+    if (!history_expect_known[slot] || (!settled && history_clamped[slot] != 0)) unsure_total++;
+    if (history_corr[slot]) begin
+      case (history_clamped[slot])
+        2'b01: clip_i_only++;
+        2'b10: clip_q_only++;
+        2'b11: clip_both++;
+        default: ;
+      endcase
+      if (history_clamped[slot] != 0) clip_total++;
+    end else if (history_clamped[slot] != 0) begin
+      clamped_uncorrected++;
+    end
+  end else if (history_corr[slot] && history_clamped[slot] != 0) begin
+    clamped_invalid++;
+  end
+
+  if (settled && history_expect_known[slot]) begin
     output_checks++;
     if (seen_i !== history_expect_i[slot] || seen_q !== history_expect_q[slot] || $isunknown({dac_i, dac_q})) begin
       error($sformatf("sample %0d: dac (%0d, %0d), expected (%0d, %0d), input (%0d, %0d) valid %0b", sample,
@@ -441,6 +477,13 @@
     OBS_LOOP: begin
       valid = random_range(obs_seed, 0, 99) >= obs_gap_percent;
       loop_value(sample, value_i, value_q);
+
+      // Send no word for an output at a rail, so that a saturated sample never moves a tap
+      if (loop_skip_rails && sample >= 0 && history_dac_seen[slot_of(sample)] &&
+          (history_dac_i[slot_of(sample)] == 2047 || history_dac_i[slot_of(sample)] == -2048 ||
+           history_dac_q[slot_of(sample)] == 2047 || history_dac_q[slot_of(sample)] == -2048)) begin
+        valid = 0;
+      end
     end
     OBS_RANDOM: begin
       valid = random_range(obs_seed, 0, 99) >= obs_gap_percent;
diff -ruN a/tb/hrc_tb_flow.svh b/tb/hrc_tb_flow.svh
--- a/tb/hrc_tb_flow.svh
+++ b/tb/hrc_tb_flow.svh
@@ -176,6 +176,218 @@
   obs_mode = saved_mode;
 endtask
 
+// Planned input styles. Loud parts saturate under a conjugate tap of -512, quiet ones never do.
+localparam int PLAN_IDLE = 0;
+localparam int PLAN_QUIET = 1;
+localparam int PLAN_LOUD = 2;
+localparam int PLAN_MIXED = 3;
+
+function automatic int loud_value(inout int unsigned state);
+  int magnitude = random_range(state, 1700, 2047);
+  return (next_random(state) & 1) ? magnitude : -magnitude - 1;
+endfunction
+
+// Plan count samples from first in one style and the rest of the ring in another
+task automatic plan_window(input int first, input int count, input int style, input int rest);
+  for (int n = first; n < first + HISTORY; n++) begin
+    int slot = slot_of(n);
+    int kind = (n < first + count) ? style : rest;
+    plan_valid[slot] = kind != PLAN_IDLE;
+    plan_i[slot] = random_range(test_seed, -1500, 1500);
+    plan_q[slot] = random_range(test_seed, -1500, 1500);
+    case (kind)
+      PLAN_IDLE: begin
+        plan_i[slot] = random_range(test_seed, -2048, 2047);
+        plan_q[slot] = random_range(test_seed, -2048, 2047);
+      end
+      PLAN_LOUD: begin
+        plan_i[slot] = loud_value(test_seed);
+        plan_q[slot] = loud_value(test_seed);
+      end
+      PLAN_MIXED: begin
+        plan_valid[slot] = random_range(test_seed, 0, 99) >= 10;
+        if (random_range(test_seed, 0, 99) < 30) plan_i[slot] = loud_value(test_seed);
+        if (random_range(test_seed, 0, 99) < 30) plan_q[slot] = loud_value(test_seed);
+      end
+      default: ;
+    endcase
+  end
+endtask
+
+task automatic plan_set(input int sample, input bit valid, input int value_i, input int value_q);
+  plan_valid[slot_of(sample)] = valid;
+  plan_i[slot_of(sample)] = value_i;
+  plan_q[slot_of(sample)] = value_q;
+endtask
+
+// Saturated samples the model has counted since the last take edge
+function automatic int clips_pending();
+  return clip_total - clip_before[clips_from_edge & (CLIP_EDGES - 1)];
+endfunction
+
+int clips_value = 0;
+int clips_expected = 0;
+int clips_take_edge = 0;
+int clips_accept_delay = 0;
+
+// Read CLIPS and compare it with the model's count between the last take edge and this one. The read is
+// presented at a planned core edge, after the next clk_cfg edge (-1), or at once for the coming edge (-2).
+task automatic perform_clips_read(input int present_edge, input bit exact, input string label);
+  bit accepted;
+  bit received;
+  int response;
+  int unsure;
+  int unsigned data;
+
+  if (write_request || read_request) error($sformatf("bench: %s: CLIPS read with another access running", label));
+  if (present_edge == -2) begin
+    axi_araddr = ADDR_CLIPS;
+    axi_arvalid = 1;
+    ar_present_edge = cfg_edge + 1;
+    ar_present_core_edge = next_cfg_core_edge(core_edge + 1);
+  end else begin
+    if (present_edge >= 0) begin
+      if (cfg_core_edge > present_edge - 4) error($sformatf("bench: %s: too late for edge %0d", label, present_edge));
+      while (cfg_core_edge < present_edge - 4) @(posedge clk_cfg);
+    end
+    ar_present(ADDR_CLIPS);
+    if (present_edge >= 0 && ar_present_core_edge != present_edge) begin
+      error($sformatf("bench: %s: read presented at edge %0d, planned %0d", label, ar_present_core_edge,
+                      present_edge));
+    end
+  end
+  ar_accept(accepted);
+  r_wait(received, data, response);
+
+  clips_accept_delay = ar_accept_core_edge - ar_present_core_edge;
+  clips_take_edge = ar_accept_core_edge + CLIPS_TAKE;
+  clips_value = int'(data & 32'hffff);
+  clips_expected = clip_before[clips_take_edge & (CLIP_EDGES - 1)] -
+                   clip_before[clips_from_edge & (CLIP_EDGES - 1)];
+  unsure = unsure_before[clips_take_edge & (CLIP_EDGES - 1)] - unsure_before[clips_from_edge & (CLIP_EDGES - 1)];
+  if (clips_take_edge - clips_from_edge >= CLIP_EDGES || core_edge + 1 < clips_take_edge) unsure++;
+  if (clips_expected > CLIPS_MAX) clips_expected = CLIPS_MAX;
+  clips_from_edge = clips_take_edge;
+
+  if (response != RESP_OKAY) error($sformatf("%s: CLIPS read response %0d", label, response));
+  if (!exact) begin
+    phase($sformatf("%s: CLIPS %0d, not compared", label, clips_value));
+  end else if (unsure > 0) begin
+    error($sformatf("bench: %s: %0d samples of the count are not known to the model", label, unsure));
+  end else if (clips_value != clips_expected) begin
+    error($sformatf("%s: CLIPS reads %0d (0x%08h), expected %0d, take edge %0d", label, clips_value, data,
+                    clips_expected, clips_take_edge));
+  end else begin
+    phase($sformatf("%s: CLIPS %0d as expected, take edge %0d", label, clips_value, clips_take_edge));
+  end
+endtask
+
+// Read CLIPS and cut the read off with a configuration reset after its take edge. axi_rready is held low, so
+// that the response cannot complete before the reset however early it comes. The pin falls waits clk_cfg
+// edges after acceptance, and the domain reset starts just after the second clk_cfg edge after that.
+task automatic perform_clips_cut(input int present_edge, input int waits, input string label);
+  bit accepted;
+  int take;
+  int reset_edge;
+  int lost;
+  int lost_unsure;
+
+  if (write_request || read_request) error($sformatf("bench: %s: CLIPS read with another access running", label));
+  cfg_drive_point();
+  axi_rready = 0;
+  if (cfg_core_edge > present_edge - 4) error($sformatf("bench: %s: too late for edge %0d", label, present_edge));
+  while (cfg_core_edge < present_edge - 4) @(posedge clk_cfg);
+  ar_present(ADDR_CLIPS);
+  ar_accept(accepted);
+  take = ar_accept_core_edge + CLIPS_TAKE;
+
+  repeat (waits) cfg_drive_point();
+  reset_edge = cfg_core_edge + 4;
+  if (reset_edge < take) error($sformatf("bench: %s: reset starts at edge %0d, before the take edge %0d", label,
+                                         reset_edge, take));
+  phase($sformatf("%s: take edge %0d, domain reset rises after edge %0d, axi_rvalid %b", label, take, reset_edge,
+                  axi_rvalid));
+  cfg_reset_pin(0);
+  repeat (8) cfg_drive_point();
+  cfg_reset_pin(1);
+  axi_rready = 1;
+
+  // Check that the dropped read gives no response after the reset
+  repeat (24) begin
+    @(cfg_sample_point);
+    if (axi_rvalid === 1'b1) error($sformatf("%s: response 0x%08h to the cut-off read", label, axi_rdata));
+  end
+
+  lost = clip_before[take & (CLIP_EDGES - 1)] - clip_before[clips_from_edge & (CLIP_EDGES - 1)];
+  lost_unsure = unsure_before[take & (CLIP_EDGES - 1)] - unsure_before[clips_from_edge & (CLIP_EDGES - 1)];
+  phase($sformatf("%s: %0d saturated samples taken and lost, %0d of them unsure", label, lost, lost_unsure));
+  if (lost - lost_unsure == 0) error($sformatf("bench: %s: no count for the cut-off read to lose", label));
+  clips_from_edge = take;
+endtask
+
+// Read CLIPS while a write to another register is still running in the core domain. A queued read has no
+// fixed take edge, so the edge is found from the value. It must come after the edge of an unqueued read and
+// before the response. Every sample must saturate, so that each edge gives its own count.
+task automatic perform_clips_queued(input int address, input int unsigned data, input string label);
+  bit accepted;
+  bit received;
+  int response;
+  int unsigned read_value;
+  int value;
+  int unqueued_take;
+  int response_edge;
+  int take;
+  int unsure;
+
+  if (write_request || read_request) error($sformatf("bench: %s: CLIPS read with another access running", label));
+  write_address = address;
+  write_data = data;
+  write_strobe = 15;
+  write_modelled = 1;
+  write_request = 1;
+
+  // Present the read in the clk_cfg cycle after the write is accepted
+  do @(cfg_sample_point); while (axi_awvalid !== 1'b1 || axi_awready !== 1'b1);
+  ar_present(ADDR_CLIPS);
+  ar_accept(accepted);
+  r_wait(received, read_value, response);
+  response_edge = core_edge + 1;
+  wait (!write_request);
+  if (b_core_edge <= ar_accept_core_edge) begin
+    error($sformatf("bench: %s: write answered at edge %0d, before the read was accepted at %0d", label,
+                    b_core_edge, ar_accept_core_edge));
+  end
+
+  // Find the edge whose count matches
+  value = int'(read_value & 32'hffff);
+  unqueued_take = ar_accept_core_edge + CLIPS_TAKE;
+  take = -1;
+  for (int t = clips_from_edge + 1; t < response_edge; t++) begin
+    if (clip_before[t & (CLIP_EDGES - 1)] - clip_before[clips_from_edge & (CLIP_EDGES - 1)] == value) begin
+      if (take < 0) take = t;
+      else error($sformatf("bench: %s: CLIPS %0d matches more than one edge", label, value));
+    end
+  end
+  if (take >= 0) begin
+    unsure = unsure_before[take & (CLIP_EDGES - 1)] - unsure_before[clips_from_edge & (CLIP_EDGES - 1)];
+    if (unsure > 0) error($sformatf("bench: %s: %0d samples of the count are not known to the model", label, unsure));
+  end
+
+  if (response != RESP_OKAY) error($sformatf("%s: CLIPS read response %0d", label, response));
+  if (take < 0) begin
+    error($sformatf("%s: CLIPS reads %0d (0x%08h), the count at no edge from %0d to the response at %0d", label,
+                    value, read_value, clips_from_edge, response_edge));
+    take = unqueued_take;
+  end else if (take <= unqueued_take) begin
+    error($sformatf("%s: CLIPS %0d was taken at edge %0d, not after %0d, though the write ahead ran until edge %0d",
+                    label, value, take, unqueued_take, b_core_edge));
+  end else begin
+    phase($sformatf("%s: CLIPS %0d, take edge %0d, %0d after the unqueued one, write answered at %0d, read at %0d",
+                    label, value, take, take - unqueued_take, b_core_edge, response_edge));
+  end
+  clips_from_edge = take;
+endtask
+
 task automatic measure_residue(input int cycles, output real power);
   residue_energy = 0.0;
   residue_count = 0;
@@ -200,6 +412,9 @@
 localparam int SERVICE_CALIBRATE = 5;
 localparam int SERVICE_FRAME = 6;
 localparam int SERVICE_REGISTER = 7;
+localparam int SERVICE_CLIPS = 8;
+localparam int SERVICE_CLIPS_CUT = 9;
+localparam int SERVICE_CLIPS_QUEUED = 10;
 int service = SERVICE_NONE;
 int service_argument [6];
 string service_label = "";
@@ -216,6 +431,9 @@
       SERVICE_ORIGIN_READ: perform_origin_read(service_result[0], service_result[1], service_result[2]);
       SERVICE_CALIBRATE: perform_calibration(service_argument[0]);
       SERVICE_REGISTER: perform_register_check(service_argument[0], service_label);
+      SERVICE_CLIPS: perform_clips_read(service_argument[0], service_argument[1] != 0, service_label);
+      SERVICE_CLIPS_CUT: perform_clips_cut(service_argument[0], service_argument[1], service_label);
+      SERVICE_CLIPS_QUEUED: perform_clips_queued(service_argument[0], service_argument[1], service_label);
       SERVICE_FRAME: begin
         perform_exact_frame(service_argument[0], service_argument[1], service_argument[2], service_argument[3],
                             service_argument[4], service_argument[5] != 0, service_label);
@@ -273,3 +491,21 @@
   service_argument[5] = loop_based;
   call_service(SERVICE_FRAME, label);
 endtask
+
+task automatic clips_read(input int present_edge, input bit exact, input string label);
+  service_argument[0] = present_edge;
+  service_argument[1] = exact;
+  call_service(SERVICE_CLIPS, label);
+endtask
+
+task automatic clips_cut(input int present_edge, input int waits, input string label);
+  service_argument[0] = present_edge;
+  service_argument[1] = waits;
+  call_service(SERVICE_CLIPS_CUT, label);
+endtask
+
+task automatic clips_queued(input int address, input int unsigned data, input string label);
+  service_argument[0] = address;
+  service_argument[1] = data;
+  call_service(SERVICE_CLIPS_QUEUED, label);
+endtask
diff -ruN a/tb/hrc_tb_model.svh b/tb/hrc_tb_model.svh
--- a/tb/hrc_tb_model.svh
+++ b/tb/hrc_tb_model.svh
@@ -57,6 +57,25 @@
 int history_dac_i [HISTORY];
 int history_dac_q [HISTORY];
 bit history_dac_seen [HISTORY];
+bit history_corr [HISTORY];
+bit [1:0] history_clamped [HISTORY];
+
+// Saturation count, by the edge at which the DAC interface takes a sample
+localparam int CLIP_EDGES = 1 << 17;
+localparam int CLIPS_TAKE = 7;
+localparam int CLIPS_MAX = 65535;
+int clip_total = 0;
+int unsure_total = 0;
+int clip_before [CLIP_EDGES];
+int unsure_before [CLIP_EDGES];
+int clips_from_edge = 0;
+
+// Saturation cases seen at the DAC interface: I alone, Q alone, both, dac_valid low, correction off
+int clip_i_only = 0;
+int clip_q_only = 0;
+int clip_both = 0;
+int clamped_invalid = 0;
+int clamped_uncorrected = 0;
 
 function automatic int round_half_away(real value);
   if (value >= 0.0) return int'($floor(value + 0.5));
@@ -164,6 +183,8 @@
   int sum_q = 0;
   int residue_i = 0;
   int residue_q = 0;
+  int difference_i;
+  int difference_q;
   int b_i, b_q;
 
   history_valid[slot] = valid;
@@ -196,9 +217,15 @@
       sum_q += h_i * b_q + h_q * b_i + g_q * b_i - g_i * b_q;
     end
   end
+
+  // Note which parts correction clamps, whether or not it is enabled
+  difference_i = x12_i - ((sum_i + 256) >>> 9);
+  difference_q = x12_q - ((sum_q + 256) >>> 9);
+  history_corr[slot] = model_corr_en;
+  history_clamped[slot] = {clamp12(difference_q) != difference_q, clamp12(difference_i) != difference_i};
   if (model_corr_en) begin
-    history_expect_i[slot] = clamp12(x12_i - ((sum_i + 256) >>> 9));
-    history_expect_q[slot] = clamp12(x12_q - ((sum_q + 256) >>> 9));
+    history_expect_i[slot] = clamp12(difference_i);
+    history_expect_q[slot] = clamp12(difference_q);
   end else begin
     history_expect_i[slot] = x12_i;
     history_expect_q[slot] = x12_q;
@@ -400,6 +427,8 @@
     history_dac_i[s] = 0;
     history_dac_q[s] = 0;
     history_dac_seen[s] = 0;
+    history_corr[s] = 0;
+    history_clamped[s] = 0;
     for (int k = 0; k < 3; k++) begin
       history_basis_i[k][s] = 0;
       history_basis_q[k][s] = 0;
diff -ruN a/tb/hrc_tb_tests.svh b/tb/hrc_tb_tests.svh
--- a/tb/hrc_tb_tests.svh
+++ b/tb/hrc_tb_tests.svh
@@ -44,7 +44,10 @@
 
   phase("sustained workload with correction and adaptation");
   measure_residue(512, power_start);
-  core_cycles(2400);
+  fork
+    core_cycles(2400);
+    workload_clips();
+  join
   measure_residue(512, power_end);
   phase($sformatf("residue power %0.1f over the first 512 samples, %0.2f over the last 512", power_start,
                   power_end));
@@ -52,7 +55,14 @@
   // Drop tx_valid to see the latency at the end as well
   tx_mode = TX_IDLE;
   obs_mode = OBS_IDLE;
-  core_cycles(60);
+  fork
+    core_cycles(60);
+    begin
+      core_cycles(20);
+      clips_read(-1, 1, "CLIPS at the end");
+      if (clips_expected == 0) error("bench: no saturation since the middle read");
+    end
+  join
   tolerance_check = 0;
   reg_read(ADDR_OBS_WORDS, words);
 
@@ -70,6 +80,34 @@
   $display("FIGURE latency_cycles %0d", latency_start);
 endtask
 
+// Saturations in the middle of the workload, once the taps have settled
+task automatic workload_clips();
+  int unsigned data;
+  int start = core_edge;
+
+  core_cycles(1000);
+
+  // Stop saturated outputs from moving a tap, then take the trained taps into the model
+  phase("loading the trained taps into the model");
+  loop_skip_rails = 1;
+  for (int c = 0; c < components; c++) begin
+    reg_read(ADDR_LIVE + 4 * c, data);
+    model_live[c] = sign_extend24(int'(data));
+  end
+  model_taps_known = 1;
+  core_cycles(20);
+  clips_read(-1, 0, "CLIPS over the adaptation");
+
+  phase("full-scale inputs on one sample in ten");
+  tx_extreme_percent = 10;
+  core_cycles(400);
+  clips_read(-1, 1, "CLIPS with full-scale inputs");
+  if (clips_expected == 0) error("bench: no saturation in the workload");
+  core_cycles(300);
+  tx_extreme_percent = 0;
+  phase($sformatf("saturation phase done after %0d of 2400 cycles", core_edge - start));
+endtask
+
 // Bit-exact sample path against the model
 task automatic test_sample_path();
   int unsigned words3 [6];
@@ -518,6 +556,7 @@
   reg_expect(ADDR_VALID_LO, 0, 32'hffffffff, "VALID_LO");
   reg_expect(ADDR_VALID_HI, 0, 32'hffffffff, "VALID_HI");
   reg_expect(ADDR_STORE_SET, 0, 63, "STORE_SET");
+  reg_expect(ADDR_CLIPS, 0, 32'hffff, "CLIPS");
   check_all_live("reset");
   check_stored_set(0, "reset");
 
@@ -569,6 +608,8 @@
   check_valid_flags("after writes to the valid flags");
   reg_write(ADDR_TAP_CMD, 0);
   reg_expect(ADDR_TAP_CMD, 0, 32'hffffffff, "TAP_CMD");
+  reg_write(ADDR_CLIPS, 32'hffffffff);
+  reg_expect(ADDR_CLIPS, 0, 32'hffff, "CLIPS after a write");
 
   phase("low address bits");
   reg_write(ADDR_NCO5 + 3, 32'h2468ace0);
@@ -583,7 +624,7 @@
   end
 
   phase("SLVERR on unmapped addresses");
-  unmapped = '{'h040, 'h044, 'h0fc, 'h100 + 4 * components, 'h1fc, 'h230, 'h2fc, 'h300, 'h400, 'h800, 'hffc, 'h0c0};
+  unmapped = '{'h048, 'h044, 'h0fc, 'h100 + 4 * components, 'h1fc, 'h230, 'h2fc, 'h300, 'h400, 'h800, 'hffc, 'h0c0};
   for (int u = 0; u < 12; u++) begin
     raw_read(unmapped[u], data, response);
     if (response != RESP_SLVERR || data != 0) begin
@@ -1548,7 +1589,303 @@
   if (words_after - words_before != words_driven) error("observation words lost in scan mode");
 endtask
 
-// Each run is its own process, so that the compiler sees eleven moderate functions
+// Saturation count (CLIPS)
+task automatic test_clips();
+  int response;
+  int first;
+  int present;
+  int take;
+  int normal_delay;
+  int before_first;
+  int counted_i;
+  int counted_q;
+  int counted_both;
+  int invalid_before;
+  int uncorrected_before;
+  int pattern_i [4];
+  int pattern_q [4];
+  int pattern_count [4];
+  int offsets [3];
+  int split [4][2];
+  string placement [4];
+
+  bring_up();
+  tx_mode = TX_PLAN;
+  plan_window(0, 0, PLAN_IDLE, PLAN_IDLE);
+
+  phase("count after the resets");
+  clips_read(-1, 1, "after the resets");
+  normal_delay = clips_accept_delay;
+  phase($sformatf("CLIPS read accepted %0d core cycles after it was presented", normal_delay));
+
+  // One conjugate tap of -512 on basis 0 makes each output x12 + x10, which saturates beyond 1,637 or -1,638
+  phase("conjugate tap of -512 on basis 0, correction on");
+  reg_write(ADDR_LIVE + 4 * component_index(0, 1, 0, 0), -512 << 14);
+  reg_write(ADDR_CTRL, CTRL_CORR);
+  core_cycles(NCO_WINDOW + 20);
+  clips_read(-1, 1, "idle input");
+
+  phase("one saturated sample at a time");
+  pattern_i = '{2000, -300, 1900, 1637};
+  pattern_q = '{300, -2000, -1900, -1638};
+  pattern_count = '{1, 1, 1, 0};
+  for (int p = 0; p < 4; p++) begin
+    first = current_sample() + 20;
+    plan_window(first, 16, PLAN_QUIET, PLAN_IDLE);
+    plan_set(first + 8, 1, pattern_i[p], pattern_q[p]);
+    core_cycles(50);
+    clips_read(-1, 1, $sformatf("one sample (%0d, %0d)", pattern_i[p], pattern_q[p]));
+    if (clips_expected != pattern_count[p]) begin
+      error($sformatf("bench: the model counts %0d for sample (%0d, %0d)", clips_expected, pattern_i[p],
+                      pattern_q[p]));
+    end
+  end
+
+  phase("mixed traffic with gaps in tx_valid");
+  counted_i = clip_i_only;
+  counted_q = clip_q_only;
+  counted_both = clip_both;
+  plan_window(current_sample() + 10, 600, PLAN_MIXED, PLAN_IDLE);
+  core_cycles(640);
+  clips_read(-1, 1, "mixed traffic");
+  counted_i = clip_i_only - counted_i;
+  counted_q = clip_q_only - counted_q;
+  counted_both = clip_both - counted_both;
+  phase($sformatf("%0d samples saturated in I alone, %0d in Q alone, %0d in both", counted_i, counted_q,
+                  counted_both));
+  if (counted_i == 0 || counted_q == 0 || counted_both == 0 ||
+      clips_expected != counted_i + counted_q + counted_both) begin
+    error("bench: mixed traffic does not cover the three kinds of saturation");
+  end
+
+  // Taps at t = 1 clamp the output of an invalid sample that follows a large one
+  if (taps > 1) begin
+    phase("clamped outputs with tx_valid low");
+    for (int k = 0; k < 3; k++) begin
+      reg_write(ADDR_LIVE + 4 * component_index(k, 0, 1, 0), -512 << 14);
+      reg_write(ADDR_LIVE + 4 * component_index(k, 1, 1, 0), -512 << 14);
+    end
+    core_cycles(40);
+    clips_read(-1, 1, "after the tap writes");
+    invalid_before = clamped_invalid;
+    first = current_sample() + 20;
+    plan_window(first, 0, PLAN_IDLE, PLAN_IDLE);
+    plan_set(first, 1, 1500, 0);
+    plan_set(first + 1, 0, 2047, -2048);
+    plan_set(first + 8, 1, 1500, 0);
+    plan_set(first + 9, 1, 0, 0);
+    core_cycles(50);
+    clips_read(-1, 1, "clamped outputs with tx_valid low and high");
+    if (clamped_invalid - invalid_before != 1 || clips_expected != 1) begin
+      error($sformatf("bench: %0d clamped outputs with tx_valid low, %0d counted", clamped_invalid - invalid_before,
+                      clips_expected));
+    end
+    for (int k = 0; k < 3; k++) begin
+      reg_write(ADDR_LIVE + 4 * component_index(k, 0, 1, 0), 0);
+      reg_write(ADDR_LIVE + 4 * component_index(k, 1, 1, 0), 0);
+    end
+  end else begin
+    phase("TAPS 1 has no earlier tap, so an output with tx_valid low cannot be clamped");
+  end
+
+  phase("correction disabled");
+  reg_write(ADDR_CTRL, 0);
+  core_cycles(NCO_WINDOW + 20);
+  clips_read(-1, 1, "after CORR_EN fell");
+  uncorrected_before = clamped_uncorrected;
+  plan_window(current_sample() + 10, 400, PLAN_MIXED, PLAN_IDLE);
+  core_cycles(440);
+  clips_read(-1, 1, "correction disabled");
+  phase($sformatf("%0d valid samples would have saturated with correction on",
+                  clamped_uncorrected - uncorrected_before));
+  if (clamped_uncorrected - uncorrected_before < 50 || clips_expected != 0) begin
+    error("bench: correction-off traffic does not test the count");
+  end
+  reg_write(ADDR_CTRL, CTRL_CORR);
+  core_cycles(NCO_WINDOW + 20);
+  clips_read(-1, 1, "after CORR_EN rose again");
+
+  phase("read and clear");
+  plan_window(current_sample() + 10, 400, PLAN_MIXED, PLAN_IDLE);
+  core_cycles(300);
+  clips_read(-1, 1, "read during traffic");
+  before_first = clips_expected;
+  clips_read(-1, 1, "read right after it");
+  if (before_first == 0 || clips_expected >= before_first) error("bench: read and clear case is too weak");
+  core_cycles(150);
+  clips_read(-1, 1, "read after the traffic");
+  clips_read(-1, 1, "read right after it, no traffic");
+  if (clips_expected != 0) error("bench: traffic still running");
+
+  // Place saturated samples against a planned take edge. The dense case saturates every sample from 12 before
+  // the take edge to 11 after it.
+  phase("saturations at, before and after the take edge");
+  offsets = '{-1, 0, 1};
+  placement = '{"saturation one edge before the take edge", "saturation at the take edge",
+                "saturation one edge after the take edge", "saturations on every edge around the take edge"};
+  split = '{'{1, 0}, '{0, 1}, '{0, 1}, '{12, 12}};
+  for (int k = 0; k < 4; k++) begin
+    present = next_cfg_core_edge(core_edge + 40);
+    take = present + normal_delay + CLIPS_TAKE;
+    first = take - 10 - sample_zero_edge;
+    if (k < 3) begin
+      plan_window(first - 12, 24, PLAN_QUIET, PLAN_IDLE);
+      plan_set(first + offsets[k], 1, 1900, 1900);
+    end else begin
+      plan_window(first - 12, 24, PLAN_LOUD, PLAN_IDLE);
+    end
+    clips_read(present, 1, placement[k]);
+    if (clips_take_edge != take) error($sformatf("bench: take edge %0d, planned %0d", clips_take_edge, take));
+    if (clips_expected != split[k][0]) error($sformatf("bench: the model gives %0d to the read", clips_expected));
+    core_cycles(30);
+    clips_read(-1, 1, "next read");
+    if (clips_expected != split[k][1]) error($sformatf("bench: the model gives %0d to the next read", clips_expected));
+  end
+
+  phase("every sample saturated for 66,000 cycles");
+  plan_window(current_sample() + 10, HISTORY, PLAN_LOUD, PLAN_LOUD);
+  for (int k = 1; k <= 4; k++) begin
+    core_cycles(16500);
+    phase($sformatf("%0d saturated samples since the last read", clips_pending()));
+  end
+  clips_read(-1, 1, "count standing at 65,535");
+  if (clips_expected != CLIPS_MAX) error("bench: the count did not reach 65,535");
+  clips_read(-1, 1, "read right after it");
+  plan_window(current_sample() + 2, 0, PLAN_IDLE, PLAN_IDLE);
+  core_cycles(30);
+  clips_read(-1, 1, "after the saturations stopped");
+
+  phase("writes to CLIPS");
+  plan_window(current_sample() + 10, 300, PLAN_MIXED, PLAN_IDLE);
+  core_cycles(330);
+  raw_write(ADDR_CLIPS, 0, 15, response);
+  if (response != RESP_OKAY) error($sformatf("write of 0 to CLIPS: response %0d", response));
+  raw_write(ADDR_CLIPS, 32'hffffffff, 15, response);
+  if (response != RESP_OKAY) error($sformatf("write of 0xffffffff to CLIPS: response %0d", response));
+  raw_write(ADDR_CLIPS, 32'h0000ffff, 3, response);
+  if (response != RESP_SLVERR) error($sformatf("write to CLIPS with strobe 0x3: response %0d", response));
+  clips_read(-1, 1, "count after the writes");
+  if (clips_expected == 0) error("bench: no count for the writes to change");
+
+  phase("core reset in mid-traffic");
+  plan_window(current_sample() + 10, HISTORY, PLAN_MIXED, PLAN_MIXED);
+  core_cycles(200);
+  if (clips_pending() == 0) error("bench: no count before the core reset");
+  core_reset_pin(0);
+  core_cycles(20);
+  core_reset_pin(1);
+  clips_read(next_cfg_core_edge(core_rise + 5), 1, "first clk_cfg cycle after the core reset");
+  if (clips_accept_delay != normal_delay) begin
+    error($sformatf("read after the core reset accepted after %0d cycles, normally %0d", clips_accept_delay,
+                    normal_delay));
+  end
+  plan_window(current_sample() + 2, 0, PLAN_QUIET, PLAN_QUIET);
+  reg_write(ADDR_LIVE + 4 * component_index(0, 1, 0, 0), -512 << 14);
+  core_cycles(40);
+  plan_window(current_sample() + 2, 300, PLAN_MIXED, PLAN_QUIET);
+  core_cycles(330);
+  clips_read(-1, 1, "count after the core reset");
+  if (clips_expected == 0) error("bench: no saturation after the core reset");
+
+  phase("configuration reset in mid-traffic, read later");
+  plan_window(current_sample() + 2, 300, PLAN_MIXED, PLAN_QUIET);
+  core_cycles(330);
+  before_first = clips_pending();
+  cfg_drive_point();
+  cfg_reset_pin(0);
+  repeat (8) cfg_drive_point();
+  cfg_reset_pin(1);
+  core_cycles(20);
+  reg_write(ADDR_CTRL, CTRL_CORR);
+  core_cycles(NCO_WINDOW + 20);
+  plan_window(current_sample() + 2, 300, PLAN_MIXED, PLAN_QUIET);
+  core_cycles(330);
+  clips_read(-1, 1, "count kept through the configuration reset");
+  if (before_first == 0 || clips_expected <= before_first) error("bench: weak configuration reset case");
+
+  phase("configuration reset in mid-traffic, read at once");
+  plan_window(current_sample() + 2, 300, PLAN_MIXED, PLAN_QUIET);
+  core_cycles(330);
+  cfg_drive_point();
+  cfg_reset_pin(0);
+  repeat (8) cfg_drive_point();
+  cfg_reset_pin(1);
+  clips_read(cfg_core_edge + 2 * (cfg_rise + 5 - cfg_edge), 1, "first clk_cfg cycle after the configuration reset");
+  if (clips_expected == 0) error("bench: no count before the configuration reset");
+  if (clips_accept_delay != normal_delay) begin
+    error($sformatf("read after the configuration reset accepted after %0d cycles, normally %0d",
+                    clips_accept_delay, normal_delay));
+  end
+  reg_write(ADDR_CTRL, CTRL_CORR);
+  core_cycles(NCO_WINDOW + 20);
+
+  // Saturate the 24 samples before the take edge, which the cut-off read takes and loses, and none after it
+  phase("CLIPS read cut off by a configuration reset just after its take edge");
+  present = next_cfg_core_edge(core_edge + 40);
+  take = present + normal_delay + CLIPS_TAKE;
+  first = take - 10 - sample_zero_edge;
+  plan_window(first - 24, 24, PLAN_LOUD, PLAN_QUIET);
+  clips_cut(present, 2, "read cut off at once");
+  clips_read(-1, 1, "first read after the cut-off read");
+  if (clips_expected != 0) error($sformatf("bench: the model counts %0d after the take edge", clips_expected));
+  reg_write(ADDR_CTRL, CTRL_CORR);
+  core_cycles(NCO_WINDOW + 20);
+
+  // Saturate the 30 samples from the take edge on as well. They must survive the reset, and the pin falls
+  // only once they have left the DAC interface, because the bench does not know when correction stops.
+  phase("CLIPS read cut off by a configuration reset while its response waits");
+  present = next_cfg_core_edge(core_edge + 40);
+  take = present + normal_delay + CLIPS_TAKE;
+  first = take - 10 - sample_zero_edge;
+  plan_window(first - 24, 24, PLAN_LOUD, PLAN_QUIET);
+  for (int n = first; n < first + 30; n++) plan_set(n, 1, loud_value(test_seed), loud_value(test_seed));
+  clips_cut(present, 22, "read cut off later");
+  clips_read(-1, 1, "first read after the cut-off read");
+  if (clips_expected != 30) begin
+    error($sformatf("bench: the model counts %0d after the take edge, planned 30", clips_expected));
+  end
+  reg_write(ADDR_CTRL, CTRL_CORR);
+  core_cycles(NCO_WINDOW + 20);
+
+  // Every sample saturates, so the value of a queued read gives its take edge
+  phase("CLIPS read queued behind a write to another register");
+  plan_window(current_sample() + 2, HISTORY, PLAN_LOUD, PLAN_LOUD);
+  core_cycles(30);
+  clips_read(-1, 1, "read before the queued reads");
+  clips_queued(ADDR_TAP_CMD, 1, "read behind a tap store save");
+  clips_read(-1, 1, "read after it");
+  reg_write(ADDR_STORE_SET, 5);
+  clips_queued(ADDR_STORED + 4, 32'h13579bdf, "read behind a write of the stored window");
+  clips_read(-1, 1, "read after it");
+  plan_window(current_sample() + 2, 0, PLAN_QUIET, PLAN_QUIET);
+  core_cycles(30);
+  clips_read(-1, 1, "read after the saturations stopped");
+
+  phase("observation reset in mid-traffic");
+  obs_mode = OBS_RANDOM;
+  obs_amplitude = 6000;
+  plan_window(current_sample() + 2, HISTORY, PLAN_MIXED, PLAN_MIXED);
+  core_cycles(200);
+  obs_reset_pin(0);
+  obs_cycles(8);
+  obs_reset_pin(1);
+
+  // Present the read for the first clk_cfg edge after the reset falls, just after the fourth clk_obs edge
+  while (obs_edge < obs_rise + 4) @(posedge clk_obs);
+  #(core_period * 0.05);
+  clips_read(-2, 1, "first clk_cfg cycle after the observation reset");
+  if (clips_expected == 0) error("bench: no count through the observation reset");
+  core_cycles(100);
+  clips_read(-1, 1, "count after the observation reset");
+  obs_mode = OBS_IDLE;
+  plan_window(current_sample() + 2, 0, PLAN_IDLE, PLAN_IDLE);
+  core_cycles(30);
+  clips_read(-1, 1, "idle input at the end");
+  phase($sformatf("%0d saturated samples in I alone, %0d in Q alone, %0d in both, %0d clamped with tx_valid low",
+                  clip_i_only, clip_q_only, clip_both, clamped_invalid));
+endtask
+
+// Each run is its own process, so that the compiler sees twelve moderate functions
 bit test_started = 0;
 bit test_finished = 0;
 
@@ -1639,3 +1976,11 @@
     test_finished = 1;
   end
 end
+
+initial begin : clips_run
+  wait (test_started);
+  if (test_name == "clips") begin
+    test_clips();
+    test_finished = 1;
+  end
+end
diff -ruN a/tb/ilvaite_hrc_tb.sv b/tb/ilvaite_hrc_tb.sv
--- a/tb/ilvaite_hrc_tb.sv
+++ b/tb/ilvaite_hrc_tb.sv
@@ -144,7 +144,7 @@
 
     case (test_name)
       "workload", "sample_path", "lms", "tapstore", "axi", "reset_core", "reset_cfg", "reset_obs", "align",
-      "overflow", "directed": begin
+      "overflow", "directed", "clips": begin
         test_started = 1;
         wait (test_finished);
       end
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -6,7 +6,7 @@
 
 out=build/bench
 taps=""
-tests=(workload sample_path lms tapstore axi reset_core reset_cfg reset_obs align overflow directed)
+tests=(workload sample_path lms tapstore axi reset_core reset_cfg reset_obs align overflow directed clips)
 
 usage() {
   echo "usage: tb/run_bench.sh [-t TAPS] [test ...]"
