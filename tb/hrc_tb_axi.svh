// Bench AXI4-Lite master and register access

localparam int RESP_OKAY = 0;
localparam int RESP_SLVERR = 2;
localparam int AXI_LIMIT = 4000;

localparam int ADDR_ID = 'h000;
localparam int ADDR_CTRL = 'h004;
localparam int ADDR_STATUS = 'h008;
localparam int ADDR_MU = 'h00C;
localparam int ADDR_NCO3 = 'h010;
localparam int ADDR_NCO5 = 'h014;
localparam int ADDR_ALIGN = 'h018;
localparam int ADDR_BAND = 'h01C;
localparam int ADDR_TAP_CMD = 'h020;
localparam int ADDR_ORIGIN = 'h024;
localparam int ADDR_STEPS = 'h028;
localparam int ADDR_OBS_WORDS = 'h02C;
localparam int ADDR_OBS_DROPS = 'h030;
localparam int ADDR_VALID_LO = 'h034;
localparam int ADDR_VALID_HI = 'h038;
localparam int ADDR_STORE_SET = 'h03C;
localparam int ADDR_CLIPS = 'h040;
localparam int ADDR_LIVE = 'h100;
localparam int ADDR_STORED = 'h200;

localparam int CTRL_CORR = 1;
localparam int CTRL_ADAPT = 2;

// Outputs are not compared for this many core cycles after a write response. The NCO window covers the
// 64 cycles that a new word may take, the FIR history and the chain latency.
localparam int TAP_WINDOW = 24;
localparam int NCO_WINDOW = 100;

int aw_present_edge = 0;
int aw_accept_edge = 0;
int ar_present_edge = 0;
int ar_accept_edge = 0;
int ar_present_core_edge = 0;
int ar_accept_core_edge = 0;
int b_edge = 0;
int b_core_edge = 0;
int aw_accept_core_edge = 0;

// Protocol checks at every clk_cfg edge
initial begin : axi_monitor
  wait (clocks_configured);
  forever begin
    @(cfg_sample_point);
    if (bench_started) begin
      if (core_in_reset(core_edge + 1) || cfg_in_reset(cfg_edge + 1)) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
          error($sformatf("AXI ready outputs (%b %b %b) high during a reset", axi_awready, axi_wready,
                          axi_arready));
        end
      end
      if (cfg_in_reset(cfg_edge + 1) && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
        error("axi_bvalid or axi_rvalid high during the configuration reset");
      end

      // Only OKAY and SLVERR are ever given
      if (axi_bvalid === 1'b1 && axi_bresp !== 2'd0 && axi_bresp !== 2'd2) begin
        error($sformatf("axi_bresp is %b with axi_bvalid high", axi_bresp));
      end
      if (axi_rvalid === 1'b1 && axi_rresp !== 2'd0 && axi_rresp !== 2'd2) begin
        error($sformatf("axi_rresp is %b with axi_rvalid high", axi_rresp));
      end

      // Bit 0 of both responses is low in every cycle, valid or not
      if (axi_bresp[0] !== 1'b0 || axi_rresp[0] !== 1'b0) begin
        error($sformatf("bit 0 of a response is not low: axi_bresp %b (axi_bvalid %b), axi_rresp %b (axi_rvalid %b)",
                        axi_bresp, axi_bvalid, axi_rresp, axi_rvalid));
      end
    end
  end
end

task automatic cfg_drive_point();
  @(posedge clk_cfg);
  #(core_period * 0.1);
endtask

task automatic aw_present(input int address, input int unsigned data, input int strobe);
  cfg_drive_point();
  axi_awaddr = address[11:0];
  axi_wdata = data;
  axi_wstrb = strobe[3:0];
  axi_awvalid = 1;
  axi_wvalid = 1;
  aw_present_edge = cfg_edge + 1;
endtask

task automatic aw_accept(output bit accepted);
  int waited = 0;
  accepted = 0;
  while (waited < AXI_LIMIT) begin
    @(cfg_sample_point);
    if (axi_awready !== axi_wready) error("axi_awready and axi_wready differ");
    if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
      accepted = 1;
      break;
    end
    waited++;
  end
  aw_accept_edge = cfg_edge + 1;
  aw_accept_core_edge = core_edge + 1;
  cfg_drive_point();
  axi_awvalid = 0;
  axi_wvalid = 0;
  if (!accepted) error($sformatf("write to 0x%03h not accepted", axi_awaddr));
endtask

task automatic b_wait(output bit received, output int response);
  int waited = 0;
  received = 0;
  response = -1;
  while (waited < AXI_LIMIT) begin
    @(cfg_sample_point);
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      received = 1;
      response = int'(axi_bresp);
      break;
    end
    waited++;
  end
  b_edge = cfg_edge + 1;
  b_core_edge = core_edge + 1;
  if (!received) error("no write response");
endtask

task automatic ar_present(input int address);
  cfg_drive_point();
  axi_araddr = address[11:0];
  axi_arvalid = 1;
  ar_present_edge = cfg_edge + 1;
  ar_present_core_edge = cfg_core_edge + 2;
endtask

task automatic ar_accept(output bit accepted);
  int waited = 0;
  accepted = 0;
  while (waited < AXI_LIMIT) begin
    @(cfg_sample_point);
    if (axi_arready === 1'b1) begin
      accepted = 1;
      break;
    end
    waited++;
  end
  ar_accept_edge = cfg_edge + 1;
  ar_accept_core_edge = core_edge + 1;
  cfg_drive_point();
  axi_arvalid = 0;
  if (!accepted) error($sformatf("read of 0x%03h not accepted", axi_araddr));
endtask

task automatic r_wait(output bit received, output int unsigned data, output int response);
  int waited = 0;
  received = 0;
  data = 0;
  response = -1;
  while (waited < AXI_LIMIT) begin
    @(cfg_sample_point);
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      received = 1;
      data = axi_rdata;
      response = int'(axi_rresp);
      break;
    end
    waited++;
  end
  if (!received) error("no read response");
endtask

task automatic expect_okay(input int response, input string label);
  if (response != RESP_OKAY) error($sformatf("%s: response %0d", label, response));
endtask

task automatic axi_write(input int address, input int unsigned data, input int strobe, output int response);
  bit done;
  aw_present(address, data, strobe);
  aw_accept(done);
  response = -1;
  if (done) b_wait(done, response);
endtask

task automatic axi_read(input int address, output int unsigned data, output int response);
  bit done;
  ar_present(address);
  ar_accept(done);
  data = 0;
  response = -1;
  if (done) r_wait(done, data, response);
endtask

// AXI transfers on scan_clk, for scan mode. Inputs change and outputs are sampled at its falling edge.
task automatic scan_axi_write(input int address, input int unsigned data, output int response);
  int waited = 0;
  response = -1;
  @(negedge scan_clk);
  axi_awaddr = address[11:0];
  axi_wdata = data;
  axi_wstrb = 4'hF;
  axi_awvalid = 1;
  axi_wvalid = 1;
  while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 40) begin
    @(negedge scan_clk);
    waited++;
  end
  @(negedge scan_clk);
  axi_awvalid = 0;
  axi_wvalid = 0;
  if (waited >= 40) begin
    error($sformatf("scan mode: write to 0x%03h not accepted", address));
    return;
  end

  waited = 0;
  while (axi_bvalid !== 1'b1 && waited < 40) begin
    @(negedge scan_clk);
    waited++;
  end
  if (axi_bvalid !== 1'b1) error($sformatf("scan mode: no response to the write to 0x%03h", address));
  else response = int'(axi_bresp);
  @(negedge scan_clk);
endtask

task automatic scan_axi_read(input int address, output int unsigned data, output int response);
  int waited = 0;
  data = 0;
  response = -1;
  @(negedge scan_clk);
  axi_araddr = address[11:0];
  axi_arvalid = 1;
  while (axi_arready !== 1'b1 && waited < 40) begin
    @(negedge scan_clk);
    waited++;
  end
  @(negedge scan_clk);
  axi_arvalid = 0;
  if (waited >= 40) begin
    error($sformatf("scan mode: read of 0x%03h not accepted", address));
    return;
  end

  waited = 0;
  while (axi_rvalid !== 1'b1 && waited < 40) begin
    @(negedge scan_clk);
    waited++;
  end
  if (axi_rvalid !== 1'b1) begin
    error($sformatf("scan mode: no response to the read of 0x%03h", address));
  end else begin
    data = axi_rdata;
    response = int'(axi_rresp);
  end
  @(negedge scan_clk);
endtask

// Update the model for a register write and return its settling window
task automatic model_register_write(input int address, input int unsigned data, output int window);
  int word = address & 'hFFC;
  window = 0;
  if (word >= ADDR_LIVE && word < ADDR_LIVE + 4 * components) begin
    model_live[(word - ADDR_LIVE) / 4] = sign_extend24(int'(data));
    window = TAP_WINDOW;
  end else if (word >= ADDR_STORED && word < ADDR_STORED + 4 * SET_WORDS) begin
    store_write_word(model_store_set, (word - ADDR_STORED) / 4, data);
  end else begin
    case (word)
      ADDR_CTRL: begin
        model_corr_en = data[0];
        model_adapt_en = data[1];
        window = NCO_WINDOW;
      end
      ADDR_MU: model_mu = int'(data & 7);
      ADDR_NCO3: begin
        model_nco3 = data;
        window = NCO_WINDOW;
      end
      ADDR_NCO5: begin
        model_nco5 = data;
        window = NCO_WINDOW;
      end
      ADDR_ALIGN: begin
        model_align_delay = int'(data & 1023);
        if (model_align_delay < 16) model_align_delay = 16;
        if (model_align_delay > 1000) model_align_delay = 1000;
      end
      ADDR_BAND: begin
        if (int'(data & 63) != model_band) begin
          store_save(model_band);
          model_band = int'(data & 63);
          store_restore(model_band);
          window = TAP_WINDOW;
        end
      end
      ADDR_TAP_CMD: begin
        if (data[0]) store_save(model_band);
        if (data[1]) begin
          store_restore(model_band);
          window = TAP_WINDOW;
        end
      end
      ADDR_STORE_SET: model_store_set = int'(data & 63);
      default: ;
    endcase
  end
endtask

// Model value of a readable register, with the mask of its defined bits
task automatic model_register_read(input int address, output int unsigned value, output int unsigned mask);
  int word = address & 'hFFC;
  value = 0;
  mask = 32'hFFFFFFFF;
  if (word >= ADDR_LIVE && word < ADDR_LIVE + 4 * components) begin
    value = model_live[(word - ADDR_LIVE) / 4];
  end else if (word >= ADDR_STORED && word < ADDR_STORED + 4 * SET_WORDS) begin
    value = store_read_word(model_store_set, (word - ADDR_STORED) / 4);
  end else begin
    case (word)
      ADDR_ID: value = 32'h48524300 + taps;
      ADDR_CTRL: begin
        value = {30'd0, model_adapt_en, model_corr_en};
        mask = 3;
      end
      ADDR_MU: begin
        value = model_mu;
        mask = 7;
      end
      ADDR_NCO3: value = model_nco3;
      ADDR_NCO5: value = model_nco5;
      ADDR_ALIGN: begin
        value = model_align_delay;
        mask = 1023;
      end
      ADDR_BAND: begin
        value = model_band;
        mask = 63;
      end
      ADDR_TAP_CMD: value = 0;
      ADDR_VALID_LO: value = valid_flags(0);
      ADDR_VALID_HI: value = valid_flags(1);
      ADDR_STORE_SET: begin
        value = model_store_set;
        mask = 63;
      end
      default: mask = 0;
    endcase
  end
endtask

// Register access runs in two agents, one per AXI channel, so that each access is compiled once
bit write_request = 0;
bit write_modelled = 0;
int write_address = 0;
int unsigned write_data = 0;
int write_strobe = 15;
int write_response = 0;
bit read_request = 0;
int read_address = 0;
int unsigned read_data = 0;
int read_response = 0;

initial begin : write_agent
  int window;
  wait (clocks_configured);
  forever begin
    wait (write_request);
    window = 0;
    if (write_modelled) model_register_write(write_address, write_data, window);
    if (window > 0) settle_hold++;
    axi_write(write_address, write_data, write_strobe, write_response);
    if (write_modelled && write_response != RESP_OKAY) begin
      error($sformatf("write 0x%08h to 0x%03h: response %0d", write_data, write_address, write_response));
    end
    if (window > 0) begin
      settle_hold--;
      if (b_core_edge + window > settle_until) settle_until = b_core_edge + window;
    end
    write_request = 0;
  end
end

initial begin : read_agent
  wait (clocks_configured);
  forever begin
    wait (read_request);
    axi_read(read_address, read_data, read_response);
    read_request = 0;
  end
end

task automatic reg_write(input int address, input int unsigned data);
  wait (!write_request);
  write_address = address;
  write_data = data;
  write_strobe = 15;
  write_modelled = 1;
  write_request = 1;
  wait (!write_request);
endtask

// Write that bypasses the model, for responses other than OKAY
task automatic raw_write(input int address, input int unsigned data, input int strobe, output int response);
  wait (!write_request);
  write_address = address;
  write_data = data;
  write_strobe = strobe;
  write_modelled = 0;
  write_request = 1;
  wait (!write_request);
  response = write_response;
endtask

task automatic raw_read(input int address, output int unsigned data, output int response);
  wait (!read_request);
  read_address = address;
  read_request = 1;
  wait (!read_request);
  data = read_data;
  response = read_response;
endtask

task automatic reg_read(input int address, output int unsigned data);
  int response;
  raw_read(address, data, response);
  if (response != RESP_OKAY) error($sformatf("read of 0x%03h: response %0d", address, response));
endtask

task automatic reg_expect(input int address, input int unsigned expected, input int unsigned mask,
                          input string label);
  int unsigned data;
  reg_read(address, data);
  if ((data & mask) !== (expected & mask)) begin
    error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", label, address, data,
                    expected, mask));
  end
endtask

// Read a register and compare it with the model
task automatic perform_register_check(input int address, input string label);
  int unsigned expected;
  int unsigned mask;
  model_register_read(address, expected, mask);
  reg_expect(address, expected, mask, label);
endtask

task automatic perform_live_check(input string label);
  int unsigned data;
  int mismatches = 0;
  for (int c = 0; c < components; c++) begin
    reg_read(ADDR_LIVE + 4 * c, data);
    if (data !== model_live[c]) begin
      mismatches++;
      error($sformatf("%s: LIVE[%0d] reads 0x%08h, expected 0x%08h", label, c, data, model_live[c]));
    end
  end
  if (mismatches == 0) phase($sformatf("%s: all %0d live components match", label, components));
endtask

task automatic perform_stored_check(input int set, input string label);
  int mismatches = 0;
  int unsigned data;
  if (model_store_set != set) reg_write(ADDR_STORE_SET, set);
  for (int w = 0; w < SET_WORDS; w++) begin
    reg_read(ADDR_STORED + 4 * w, data);
    if (data !== store_read_word(set, w)) begin
      mismatches++;
      error($sformatf("%s: set %0d word %0d reads 0x%08h, expected 0x%08h", label, set, w, data,
                      store_read_word(set, w)));
    end
  end
  if (mismatches == 0) phase($sformatf("%s: set %0d matches in all %0d words", label, set, SET_WORDS));
endtask

task automatic check_valid_flags(input string label);
  reg_expect(ADDR_VALID_LO, valid_flags(0), 32'hFFFFFFFF, {label, ": VALID_LO"});
  reg_expect(ADDR_VALID_HI, valid_flags(1), 32'hFFFFFFFF, {label, ": VALID_HI"});
endtask

task automatic write_all_live(input int tap_range);
  for (int c = 0; c < components; c++) begin
    int value = random_range(test_seed, -tap_range * 16384, tap_range * 16384 - 1);
    reg_write(ADDR_LIVE + 4 * c, value);
  end
endtask

task automatic zero_all_live();
  for (int c = 0; c < components; c++) reg_write(ADDR_LIVE + 4 * c, 0);
endtask

// Poll STATUS until an origin is set
task automatic perform_origin_wait(input int limit, input string label);
  int unsigned status;
  int start = core_edge;
  forever begin
    reg_read(ADDR_STATUS, status);
    if (status[0]) break;
    if (core_edge - start > limit) begin
      error($sformatf("%s: no origin set within %0d core cycles", label, limit));
      break;
    end
    core_cycles(20);
  end
endtask

// Read ORIGIN and ORIGIN_STEPS between the next marker and the one after it
task automatic perform_origin_read(output int origin, output int steps, output int count);
  int unsigned data;
  @(marker_sent);
  count = last_marker_count;
  core_cycles(30);
  reg_read(ADDR_ORIGIN, data);
  if (!data[31]) error("ORIGIN bit 31 is low after a marker");
  origin = int'(data & 1023);
  reg_read(ADDR_STEPS, data);
  steps = int'(data & 16'hFFFF);
endtask
