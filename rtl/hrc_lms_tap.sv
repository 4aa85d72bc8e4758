// LMS tap accumulators

module hrc_lms_tap (
  input  logic        clk,
  input  logic        accumulator_clk,
  input  logic        reset,
  input  logic        sign_i,
  input  logic        sign_q,
  input  logic        update_enable,
  input  logic [3:0]  update_block,
  input  logic [23:0] plus_a,
  input  logic [23:0] plus_b,
  input  logic [23:0] minus_a,
  input  logic [23:0] minus_b,
  input  logic [3:0]  load,
  input  logic [95:0] load_value,
  output logic [95:0] accumulators
);

  logic [3:0] code;
  logic [3:0] select [4];

  // Decode the sign pair
  assign code = update_enable ? (4'b0001 << {sign_i, sign_q}) : 4'b0000;

  // Register one-hot term selects
  // Bits pick +A, +B, -A and -B. A part that is loaded at the next edge gets
  // no term, so that a written value is kept whole.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int part = 0; part < 4; part++) begin
        select[part] <= 4'b0000;
      end
    end else begin
      select[0] <= {code[2], code[3], code[1], code[0]} & {4{!update_block[0]}};
      select[1] <= {code[0], code[2], code[3], code[1]} & {4{!update_block[1]}};
      select[2] <= {code[3], code[2], code[0], code[1]} & {4{!update_block[2]}};
      select[3] <= {code[1], code[3], code[2], code[0]} & {4{!update_block[3]}};
    end
  end

  // Accumulate with saturation
  // A load goes through the adder as zero plus the loaded value, which keeps
  // the mux off the carry path. The load value is zero when no load is due.
  for (genvar part = 0; part < 4; part++) begin : parts
    logic [23:0] augend;
    logic [23:0] addend;
    logic [23:0] sum;
    logic        overflow;
    logic [23:0] saturated;

    assign augend = load[part] ? 24'd0 : accumulators[24*part +: 24];
    assign addend = ({24{select[part][0]}} & plus_a) | ({24{select[part][1]}} & plus_b) | ({24{select[part][2]}} & minus_a) | ({24{select[part][3]}} & minus_b) | load_value[24*part +: 24];
    assign sum = augend + addend;

    // Saturate to the rail of the accumulator sign
    // Overflow needs both operands of one sign, so the rail is known from the
    // accumulator long before the carry settles.
    assign overflow = (augend[23] == addend[23]) && (sum[23] != augend[23]);
    assign saturated = overflow ? {augend[23], {23{!augend[23]}}} : sum;

    always_ff @(posedge accumulator_clk) begin
      if (reset) begin
        accumulators[24*part +: 24] <= 24'd0;
      end else begin
        accumulators[24*part +: 24] <= saturated;
      end
    end
  end

endmodule
