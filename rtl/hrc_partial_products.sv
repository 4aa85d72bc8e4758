// Booth partial product rows

module hrc_partial_products #(
  parameter int MULTIPLICAND_WIDTH = 10,
  parameter int DIGITS = 5,
  parameter int WIDTH = 21
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  output logic [(DIGITS+1)*WIDTH-1:0]   rows
);

  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [WIDTH-1:0] magnitude [DIGITS];
  logic [WIDTH-1:0] correction;

  assign single = WIDTH'($signed(multiplicand));
  assign double = single << 1;

  // Select, invert and shift each row
  always_comb begin
    correction = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      magnitude[digit] = ({WIDTH{one[digit]}} & single) | ({WIDTH{two[digit]}} & double);
      rows[digit*WIDTH +: WIDTH] = ({WIDTH{negative[digit]}} ^ magnitude[digit]) << (2 * digit);
      correction[2*digit] = negative[digit];
    end
    rows[DIGITS*WIDTH +: WIDTH] = correction;
  end

endmodule
