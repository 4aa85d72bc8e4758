// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_obs = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        rst_obs_n = 1'b1;
  logic        tx_valid = 1'b0;
  logic [11:0] tx_i = '0;
  logic [11:0] tx_q = '0;
  wire         dac_valid;
  wire  [11:0] dac_i;
  wire  [11:0] dac_q;
  logic        obs_valid = 1'b0;
  logic        obs_frame = 1'b0;
  logic [13:0] obs_i = '0;
  logic [13:0] obs_q = '0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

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

  // Shift clock, 100 MHz
  always #5 scan_clk = ~scan_clk;

  // Shift the pattern in and record scan_out after every edge
  localparam int MAX_CYCLES = 4096;

  logic [11:0] pattern [MAX_CYCLES];
  int          cycles;
  int          output_file;
  string       pattern_name;
  string       output_name;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_name) || !$value$plusargs("output=%s", output_name)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift: give +pattern=FILE +output=FILE +cycles=N (at most %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_name, pattern, 0, cycles - 1);
    output_file = $fopen(output_name, "w");
    $display("scan_shift: shifting %0d cycles with scan_mode and scan_en high", cycles);

    scan_in = pattern[0];
    #1;
    $fdisplay(output_file, "%b", scan_out);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge scan_clk);
      $fdisplay(output_file, "%b", scan_out);
      if (cycle < cycles) begin
        scan_in = pattern[cycle];
      end
      if (cycle % 100 == 0) begin
        $display("scan_shift: %0d cycles shifted", cycle);
      end
    end
    $fclose(output_file);
    $display("RESULT done");
    $finish;
  end

endmodule
