// Residue output stage

module hrc_residue (
  input  logic        clk,
  input  logic        reset,
  input  logic        corr_en,
  input  logic [23:0] fir0_i,
  input  logic [23:0] fir0_q,
  input  logic [23:0] fir1_i,
  input  logic [23:0] fir1_q,
  input  logic [23:0] fir2_i,
  input  logic [23:0] fir2_q,
  input  logic        input_valid,
  input  logic [11:0] input_i,
  input  logic [11:0] input_q,
  output logic        dac_valid,
  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  output logic        clip
);

  localparam int DELAY = 8;

  logic [DELAY-1:0]   delayed_valid;
  logic [11:0]        delayed_i [DELAY];
  logic [11:0]        delayed_q [DELAY];
  logic signed [24:0] total_i;
  logic signed [24:0] total_q;
  logic signed [15:0] residue_i;
  logic signed [15:0] residue_q;

  function automatic logic [11:0] corrected(logic [11:0] sample, logic signed [15:0] residue);
    logic signed [16:0] difference;
    difference = 17'($signed(sample)) - 17'(residue);
    if (difference > 17'sd2047) begin
      return 12'h7ff;
    end
    if (difference < -17'sd2048) begin
      return 12'h800;
    end
    return difference[11:0];
  endfunction

  function automatic logic saturates(logic [11:0] sample, logic signed [15:0] residue);
    logic signed [16:0] difference;
    difference = 17'($signed(sample)) - 17'(residue);
    return difference > 17'sd2047 || difference < -17'sd2048;
  endfunction

  // Delay the input to edge 9
  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_valid <= '0;
    end else begin
      delayed_valid <= {delayed_valid[DELAY-2:0], input_valid};
    end
  end

  always_ff @(posedge clk) begin
    delayed_i[0] <= input_i;
    delayed_q[0] <= input_q;
    for (int stage = 1; stage < DELAY; stage++) begin
      delayed_i[stage] <= delayed_i[stage-1];
      delayed_q[stage] <= delayed_q[stage-1];
    end
  end

  // Sum the bases and round at edge 9
  assign total_i = 25'($signed(fir0_i)) + 25'($signed(fir1_i)) + 25'($signed(fir2_i)) + 25'sd256;
  assign total_q = 25'($signed(fir0_q)) + 25'($signed(fir1_q)) + 25'($signed(fir2_q)) + 25'sd256;

  always_ff @(posedge clk) begin
    residue_i <= 16'(total_i >>> 9);
    residue_q <= 16'(total_q >>> 9);
  end

  // Subtract and clamp at edge 10
  always_ff @(posedge clk) begin
    if (reset) begin
      dac_valid <= 1'b0;
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_valid <= delayed_valid[DELAY-1];
      dac_i <= corr_en ? corrected(delayed_i[DELAY-1], residue_i) : delayed_i[DELAY-1];
      dac_q <= corr_en ? corrected(delayed_q[DELAY-1], residue_q) : delayed_q[DELAY-1];
    end
  end

  // Flag a valid output that was saturated
  always_ff @(posedge clk) begin
    if (reset) begin
      clip <= 1'b0;
    end else begin
      clip <= corr_en & delayed_valid[DELAY-1] & (saturates(delayed_i[DELAY-1], residue_i) | saturates(delayed_q[DELAY-1], residue_q));
    end
  end

endmodule
