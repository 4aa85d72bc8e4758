// Ilvaite-HRC top-level testbench

`timescale 1ns/1ps

module ilvaite_hrc_tb;

  logic        clk_core;
  logic        clk_cfg;
  logic        clk_obs;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_obs_n;
  logic        tx_valid;
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic        dac_valid;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        obs_valid;
  logic        obs_frame;
  logic [13:0] obs_i;
  logic [13:0] obs_q;
  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        scan_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  ilvaite_hrc dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .clk_obs     (clk_obs),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rst_obs_n   (rst_obs_n),
    .tx_valid    (tx_valid),
    .tx_i        (tx_i),
    .tx_q        (tx_q),
    .dac_valid   (dac_valid),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .obs_valid   (obs_valid),
    .obs_frame   (obs_frame),
    .obs_i       (obs_i),
    .obs_q       (obs_q),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "hrc_tb_model.svh"
  `include "hrc_tb_drive.svh"
  `include "hrc_tb_axi.svh"
  `include "hrc_tb_flow.svh"
  `include "hrc_tb_tests.svh"

  // Tests added after release 1.1, in a file of their own, run inside the twelve locked runs: after the
  // locked test of a run that added_after names, in the same simulation, the top holds every reset again
  // and raises added_started; the added tests begin with bring_up and set added_finished.
  bit added_started = 0;
  bit added_finished = 0;
  `include "hrc_tb_added.svh"

  // Functional mode and idle AXI
  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 1;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 1;
  end

  // Stop a run that hangs
  initial begin : watchdog
    real limit;
    limit = 100000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    wait (clocks_configured);
    #(limit);
    $display("ERROR %0.1f ns %s: watchdog expired", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int unsigned seed;
    model_init();
    build_sine_table();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));

    // Place clk_obs 0.37 core period after clk_core, so that rising edges of the two never coincide, even
    // with the slow clk_obs of the align run
    obs_half_next = core_period;
    obs_offset = 0.37 * core_period;
    if ($value$plusargs("seed=%d", seed)) begin
      tx_seed ^= seed * 32'h9e3779b9;
      obs_seed ^= seed * 32'h85ebca6b;
      test_seed ^= seed * 32'hc2b2ae35;
    end

    // Hold every reset from the start
    core_reset_pin(0);
    cfg_reset_pin(0);
    obs_reset_pin(0);
    clocks_configured = 1;
    phase($sformatf("clk_core period %0.3f ns", core_period));

    case (test_name)
      "workload", "sample_path", "lms", "tapstore", "axi", "reset_core", "reset_cfg", "reset_obs", "align",
      "overflow", "directed", "clips": begin
        test_started = 1;
        wait (test_finished);
        if (added_after(test_name)) begin
          phase("added tests");
          @(posedge clk_core);
          #(core_period * 0.1);
          bench_started = 0;
          core_reset_pin(0);
          cfg_reset_pin(0);
          obs_reset_pin(0);
          added_started = 1;
          wait (added_finished);
        end
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(20);
    $display("FIGURE cycles %0d", core_edge);
    phase($sformatf("%0d errors, %0d output samples compared", errors, output_checks));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
