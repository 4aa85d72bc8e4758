// Reference line

module hrc_refline #(
  parameter int TAPS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic                 ref_valid,
  input  logic [9:0]           ref_index,
  input  logic [31:0]          ref_word,
  input  logic                 read_enable,
  input  logic [9:0]           read_top,
  input  logic [1:0]           read_offset,
  output logic [32*TAPS-1:0]   reference_words,
  output logic [10:0]          written_count
);

  logic        write_active;
  logic        write_active_delayed;
  logic        writer_clk;
  logic [31:0] even_word;
  logic        even_held;
  logic [63:0] write_data;
  logic [6:0]  write_address;
  logic [3:0]  write_strobe;
  logic [3:0]  current_banks;
  logic [6:0]  previous_word;
  logic [63:0] bank_data [4];
  logic [2:0]  read_stage_top;
  logic [1:0]  read_stage_offset;

  // Register the enable
  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_active_delayed <= 1'b0;
    end else begin
      write_active <= write_enable;
      write_active_delayed <= write_active;
    end
  end

  // Gate the writer clock
  // The gate stays open one cycle after the enable falls, so that a pending
  // pair is written and the strobes are cleared before the clock stops.
  hrc_clock_gate writer_gate (
    .clk         (clk),
    .enable      (write_active | write_active_delayed | reset),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  // Pair up even and odd samples
  always_ff @(posedge writer_clk) begin
    even_word <= ref_word;
    write_data <= {ref_word, even_word};
    write_address <= ref_index[9:3];
  end

  always_ff @(posedge writer_clk) begin
    if (reset) begin
      even_held <= 1'b0;
      write_strobe <= 4'b0;
    end else begin
      even_held <= write_active & ref_valid & ~ref_index[0];
      for (int bank = 0; bank < 4; bank++) begin
        write_strobe[bank] <= write_active & ref_valid & ref_index[0] & even_held & (ref_index[2:1] == bank[1:0]);
      end
    end
  end

  // Count samples written since the enable
  always_ff @(posedge clk) begin
    if (reset || !write_active) begin
      written_count <= 11'd0;
    end else if (|write_strobe && written_count < 11'd2046) begin
      written_count <= written_count + 11'd2;
    end
  end

  // Address the banks
  // A read window of up to five samples spans at most three pairs, so each
  // bank reads either the word of the window top or the word before it.
  always_comb begin
    case (read_top[2:1])
      2'd0: current_banks = 4'b0001;
      2'd1: current_banks = 4'b0011;
      2'd2: current_banks = 4'b0111;
      default: current_banks = 4'b1111;
    endcase
  end

  assign previous_word = read_top[9:3] - 7'd1;

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic [6:0] read_address;

    assign read_address = current_banks[bank] ? read_top[9:3] : previous_word;

    hrc_sram_2p memory (
      .write_clk     (writer_clk),
      .write_enable  (write_strobe[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_data[bank])
    );
  end

  // Hold the window position
  always_ff @(posedge clk) begin
    read_stage_top <= read_top[2:0];
    read_stage_offset <= read_offset;
  end

  // Pick each tap's sample out of the banks
  for (genvar tap = 0; tap < TAPS; tap++) begin : taps
    logic [2:0]  position;
    logic [63:0] pair;

    assign position = read_stage_top - 3'(read_stage_offset) - 3'(tap);
    assign pair = bank_data[position[2:1]];

    always_ff @(posedge clk) begin
      reference_words[32*tap +: 32] <= position[0] ? pair[63:32] : pair[31:0];
    end
  end

endmodule
