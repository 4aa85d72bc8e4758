// Model of ICGx1_ASAP7_75t_R

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Open the latch while CLK is low. A nonblocking update keeps flops on the
  // same edge from seeing the new value.
  always @(edge CLK or edge ENA or edge SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
