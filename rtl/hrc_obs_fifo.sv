// Observation FIFO

module hrc_obs_fifo (
  input  logic        obs_clk,
  input  logic        obs_reset,
  input  logic        obs_valid,
  input  logic        obs_frame,
  input  logic [13:0] obs_i,
  input  logic [13:0] obs_q,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  output logic        fifo_valid,
  output logic [45:0] fifo_word,
  output logic        obs_reset_seen,
  output logic [15:0] drop_count
);

  // Carry each domain reset to the other side
  logic core_reset_seen;

  hrc_reset_sync core_reset_to_obs (
    .clk       (obs_clk),
    .reset_n   (~reset),
    .scan_mode (scan_mode),
    .reset     (core_reset_seen)
  );

  hrc_reset_sync obs_reset_to_core (
    .clk       (clk),
    .reset_n   (~obs_reset),
    .scan_mode (scan_mode),
    .reset     (obs_reset_seen)
  );

  // A pointer that returns to zero changes several Gray bits at once, so a
  // side clears its pointer only while the other side is held. After a core
  // reset the read side stays held until the write side's view of it has
  // come back (core_reset_returned), because a short core reset can end
  // before the write side has seen it. After an observation reset the order
  // rests on the clock ratio instead, which holds while the core period is
  // at most three quarters of the observation period (it is one half).
  logic core_reset_returned;
  logic core_reset_waiting;
  logic write_hold;
  logic read_hold;
  logic read_clear;

  hrc_reset_sync core_reset_back (
    .clk       (clk),
    .reset_n   (~core_reset_seen),
    .scan_mode (scan_mode),
    .reset     (core_reset_returned)
  );

  assign write_hold = obs_reset | core_reset_seen;
  assign read_clear = obs_reset_seen | core_reset_returned;
  assign read_hold  = reset | core_reset_waiting | read_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_waiting <= 1'b1;
    end else if (core_reset_returned) begin
      core_reset_waiting <= 1'b0;
    end
  end

  // South input registers
  logic [16:0] count;
  logic        sample_valid;
  logic        sample_frame;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic [16:0] sample_count;

  always_ff @(posedge obs_clk) begin
    if (obs_reset) begin
      count        <= '0;
      sample_valid <= 1'b0;
    end else begin
      count        <= count + 17'd1;
      sample_valid <= obs_valid;
    end
  end

  always_ff @(posedge obs_clk) begin
    sample_frame <= obs_frame;
    sample_i     <= obs_i;
    sample_q     <= obs_q;
    sample_count <= count;
  end

  // Pointers
  logic [5:0] write_pointer;
  logic [5:0] write_next;
  logic [5:0] write_gray;
  logic [5:0] read_gray_obs;
  logic       full;
  logic       write_enable;
  logic       drop;

  logic [5:0] read_pointer;
  logic [5:0] read_next;
  logic [5:0] read_gray;
  logic [5:0] write_gray_core;
  logic       pop;

  // Write side
  hrc_sync #(.WIDTH(6)) read_pointer_sync (
    .clk      (obs_clk),
    .reset    (write_hold),
    .data_in  (read_gray),
    .data_out (read_gray_obs)
  );

  assign full         = write_gray == {~read_gray_obs[5:4], read_gray_obs[3:0]};
  assign write_enable = sample_valid & ~full & ~write_hold;
  assign drop         = sample_valid & full & ~write_hold;
  assign write_next   = write_pointer + 6'd1;

  always_ff @(posedge obs_clk) begin
    if (write_hold) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // Drop counter
  logic [15:0] drop_binary;
  logic [15:0] drop_next;
  logic [15:0] drop_gray;

  assign drop_next = drop_binary + 16'd1;

  always_ff @(posedge obs_clk) begin
    if (obs_reset) begin
      drop_binary <= '0;
      drop_gray   <= '0;
    end else if (drop) begin
      drop_binary <= drop_next;
      drop_gray   <= drop_next ^ (drop_next >> 1);
    end
  end

  // Storage
  hrc_sram_fifo storage (
    .write_clk     (obs_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[4:0]),
    .write_data    ({sample_frame, sample_count, sample_q, sample_i}),
    .write_mask    ({46{1'b1}}),
    .read_clk      (clk),
    .read_enable   (pop),
    .read_address  (read_pointer[4:0]),
    .read_data     (fifo_word)
  );

  // Read side
  hrc_sync #(.WIDTH(6)) write_pointer_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign pop       = (write_gray_core != read_gray) & ~read_hold;
  assign read_next = read_pointer + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_valid <= 1'b0;
    end else begin
      fifo_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // Drop count into the core domain
  logic [15:0] drop_gray_core;
  logic [15:0] drop_core_binary;

  hrc_sync #(.WIDTH(16)) drop_count_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (drop_gray),
    .data_out (drop_gray_core)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      drop_core_binary[bit_index] = ^(drop_gray_core >> bit_index);
    end
  end

  always_ff @(posedge clk) begin
    if (obs_reset_seen) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_core_binary;
    end
  end

endmodule
