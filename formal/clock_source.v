// Core clock for the proofs

// read_slang has no $global_clock, so this module is read with read_verilog.
module clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
