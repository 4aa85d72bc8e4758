// Adaptation latency bench

`timescale 1ns/1ps

module adaptation_latency_tb #(
  parameter int TAPS = 2
);

  localparam int COMPONENTS = 12 * TAPS;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_obs = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic        tx_valid = 1'b0;
  logic [11:0] tx_i = '0;
  logic [11:0] tx_q = '0;
  logic        dac_valid;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        obs_valid = 1'b0;
  logic        obs_frame = 1'b0;
  logic [13:0] obs_i = '0;
  logic [13:0] obs_q = '0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  ilvaite_hrc #(.TAPS(TAPS)) dut (.*);

  // Clocks, clk_cfg edge-aligned at half the core rate
  always #0.5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_cfg <= ~clk_cfg;
  end

  initial begin
    #0.37;
    forever #1.001 clk_obs = ~clk_obs;
  end

  // Write one register and wait for its response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_cfg);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    do @(posedge clk_cfg); while (!(axi_awready && axi_wready));
    @(negedge clk_cfg);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(posedge clk_cfg);
    if (axi_bresp != 2'b00) begin
      $display("adaptation_latency: write of %h to %h answered %b", data, address, axi_bresp);
      $display("RESULT error");
      $finish;
    end
    $display("adaptation_latency: wrote %h to %h", data, address);
  endtask

  // Core edges, the marked word and the first accumulator change
  int          edge_count = 0;
  int          marker_edge = -1;
  int          change_edge = -1;
  int          changed = 0;
  bit          watching = 1'b0;
  logic [23:0] previous [COMPONENTS];

  always @(posedge clk_core) begin
    edge_count++;
  end

  // Sample between the core edges, after the last edge has settled
  always @(negedge clk_core) begin
    if (marker_edge < 0 && dut.obs_fifo.fifo_valid === 1'b1 && dut.obs_fifo.fifo_word[45] === 1'b1) begin
      marker_edge = edge_count;
      $display("adaptation_latency: marked word valid at the FIFO read port after core edge %0d", marker_edge);
    end
    for (int component = 0; component < COMPONENTS; component++) begin
      if (dut.lms.accumulator[component] !== previous[component]) begin
        if (marker_edge >= 0 && change_edge < 0) begin
          change_edge = edge_count;
        end
        if (marker_edge >= 0 && change_edge == edge_count) begin
          changed++;
        end
        if (watching && marker_edge < 0) begin
          $display("adaptation_latency: accumulator %0d moved before the marked word", component);
          $display("RESULT error");
          $finish;
        end
      end
      previous[component] = dut.lms.accumulator[component];
    end
  end

  // Stimulus
  initial begin
    $display("adaptation_latency: holding the three resets");
    repeat (20) @(posedge clk_core);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    @(negedge clk_obs);
    rst_obs_n = 1'b1;
    repeat (20) @(posedge clk_core);
    watching = 1'b1;

    // Send a constant, nonzero input so that no reference word carries the zero mark
    @(negedge clk_core);
    tx_valid = 1'b1;
    tx_i = 12'sd400;
    tx_q = -12'sd300;

    // Turn adaptation on with a step that moves the accumulators
    axi_write(12'h00C, 32'd4);
    axi_write(12'h018, 32'd16);
    axi_write(12'h004, 32'h2);

    // Let the reference line fill past the alignment delay
    repeat (200) @(posedge clk_core);

    // Send one frame of eight words, marked on the first
    $display("adaptation_latency: sending one marked frame");
    for (int word = 0; word < 8; word++) begin
      @(negedge clk_obs);
      obs_valid = 1'b1;
      obs_frame = (word == 0);
      obs_i = 14'sd1700;
      obs_q = -14'sd900;
    end
    @(negedge clk_obs);
    obs_valid = 1'b0;
    obs_frame = 1'b0;

    repeat (60) @(posedge clk_core);
    if (marker_edge < 0) begin
      $display("adaptation_latency: the marked word never left the FIFO");
      $display("RESULT error");
    end else if (change_edge < 0) begin
      $display("adaptation_latency: no accumulator changed after the marked word");
      $display("RESULT error");
    end else begin
      $display("adaptation_latency: %0d accumulators changed at core edge %0d", changed, change_edge);
      $display("RESULT latency=%0d", change_edge - marker_edge);
    end
    $finish;
  end

endmodule
