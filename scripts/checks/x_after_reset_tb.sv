// Unknown outputs after reset

`timescale 1ns/1ps

module x_after_reset_tb;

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

  ilvaite_hrc dut (.*);

  // Toggle clk_cfg on every rising clk_core edge, so the two stay edge-aligned at 2:1. clk_obs is
  // offset and slightly slow, so its edges drift across the core edges.
  always #0.5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_cfg <= ~clk_cfg;
  end

  initial begin
    #0.37;
    forever #1.001 clk_obs = ~clk_obs;
  end

  // Control outputs, every output but the DAC data
  localparam int CONTROL_BITS = 54;

  logic [CONTROL_BITS-1:0] control;
  string                   control_names [CONTROL_BITS];

  assign control = {dac_valid, axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready,
                    axi_rdata, axi_rresp, axi_rvalid, scan_out};

  initial begin
    int position;

    position = CONTROL_BITS;
    position--; control_names[position] = "dac_valid";
    position--; control_names[position] = "axi_awready";
    position--; control_names[position] = "axi_wready";
    for (int bit_index = 1; bit_index >= 0; bit_index--) begin
      position--; control_names[position] = $sformatf("axi_bresp[%0d]", bit_index);
    end
    position--; control_names[position] = "axi_bvalid";
    position--; control_names[position] = "axi_arready";
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      position--; control_names[position] = $sformatf("axi_rdata[%0d]", bit_index);
    end
    for (int bit_index = 1; bit_index >= 0; bit_index--) begin
      position--; control_names[position] = $sformatf("axi_rresp[%0d]", bit_index);
    end
    position--; control_names[position] = "axi_rvalid";
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      position--; control_names[position] = $sformatf("scan_out[%0d]", bit_index);
    end
  end

  // Resets and the check window
  int reset_cycles = 20;
  int check_cycles = 200;
  logic [CONTROL_BITS-1:0] unknown = '0;
  bit checking = 1'b0;

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("x_after_reset: holding the three resets for %0d core cycles", reset_cycles);
    repeat (reset_cycles) @(posedge clk_core);

    // Release the resets and check from then on
    $display("x_after_reset: releasing the resets, checking %0d control bits for %0d core cycles", CONTROL_BITS, check_cycles);
    checking = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    @(negedge clk_obs);
    rst_obs_n = 1'b1;
    repeat (check_cycles) @(posedge clk_core);
    checking = 1'b0;

    // Report every unknown bit
    for (int position = CONTROL_BITS - 1; position >= 0; position--) begin
      if (unknown[position]) begin
        $display("x_after_reset: %s was unknown", control_names[position]);
      end
    end
    $display("RESULT control_bits=%0d unknown_bits=%0d", CONTROL_BITS, $countones(unknown));
    $finish;
  end

  // Sample between the core edges
  always @(negedge clk_core) begin
    if (checking) begin
      for (int position = 0; position < CONTROL_BITS; position++) begin
        if ($isunknown(control[position]) && !unknown[position]) begin
          unknown[position] = 1'b1;
          $display("x_after_reset: %s is %b at %0t ps", control_names[position], control[position], $time);
        end
      end
    end
  end

endmodule
