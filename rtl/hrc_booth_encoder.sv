// Radix-4 Booth encoder

module hrc_booth_encoder #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] negative,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two
);

  logic [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  always_comb begin
    for (int digit = 0; digit < WIDTH / 2; digit++) begin
      negative[digit] = padded[2*digit+2];
      one[digit] = padded[2*digit+1] ^ padded[2*digit];
      two[digit] = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit])
                 | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
    end
  end

endmodule
