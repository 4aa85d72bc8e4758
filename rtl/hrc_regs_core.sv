// Register agent in the core domain

module hrc_regs_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_reset,

  input  logic        request_toggle,
  input  logic [1:0]  request_kind,
  input  logic        request_write,
  input  logic [5:0]  request_index,
  input  logic [3:0]  request_word,
  input  logic [31:0] request_data,
  input  logic        request_save,
  input  logic [5:0]  request_save_set,
  input  logic        request_restore,
  input  logic [5:0]  request_restore_set,
  output logic        done_toggle,
  output logic [31:0] response_data,

  output logic        live_request,
  output logic        live_write,
  output logic [5:0]  live_index,
  output logic [23:0] live_write_data,
  input  logic        live_done,
  input  logic [23:0] live_read_data,

  output logic        store_request,
  output logic        store_write,
  output logic [5:0]  store_set,
  output logic [3:0]  store_word,
  output logic [31:0] store_write_data,
  input  logic        store_done,
  input  logic [31:0] store_read_data,

  output logic        command_request,
  output logic        command_save,
  output logic [5:0]  command_save_set,
  output logic        command_restore,
  output logic [5:0]  command_restore_set,
  input  logic        command_done,

  input  logic        tapstore_busy,
  input  logic [63:0] valid_flags,
  input  logic        origin_set,
  input  logic [9:0]  origin,
  input  logic [15:0] origin_steps,
  input  logic [31:0] obs_words,
  input  logic [15:0] drop_count,
  input  logic        clip,

  output logic        status_busy,
  output logic        status_origin_set,
  output logic [9:0]  status_origin,
  output logic [15:0] status_origin_steps,
  output logic [31:0] status_obs_words,
  output logic [15:0] status_drops,
  output logic [63:0] status_valid
);

  localparam logic [1:0] KIND_LIVE    = 2'd0;
  localparam logic [1:0] KIND_STORE   = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_CLIPS   = 2'd3;

  // A configuration reset clears the handshake but leaves a running
  // operation to finish, because the tap store cannot be stopped midway.
  // Its result is then discarded.
  logic       handshake_reset;
  logic       request_seen;
  logic       active;
  logic       reply;
  logic [1:0] kind;
  logic       start;
  logic       unit_done;

  logic        clips_take;
  logic [15:0] clip_count;

  assign handshake_reset = reset | cfg_reset;
  assign start           = (request_toggle != request_seen) & ~active & ~handshake_reset;
  assign clips_take      = start & (request_kind == KIND_CLIPS);

  always_comb begin
    case (kind)
      KIND_LIVE:    unit_done = live_done;
      KIND_STORE:   unit_done = store_done;
      KIND_COMMAND: unit_done = command_done;
      KIND_CLIPS:   unit_done = 1'b1;
    endcase
  end

  // Handshake with the register file
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      request_seen  <= 1'b0;
      done_toggle   <= 1'b0;
      response_data <= '0;
    end else begin
      if (start) begin
        request_seen <= request_toggle;
      end
      if (clips_take) begin
        response_data <= {16'd0, clip_count};
      end
      if (active && unit_done && reply) begin
        done_toggle <= ~done_toggle;
        case (kind)
          KIND_LIVE:    response_data <= {{8{live_read_data[23]}}, live_read_data};
          KIND_STORE:   response_data <= store_read_data;
          KIND_COMMAND: response_data <= '0;
          KIND_CLIPS:   ;
        endcase
      end
    end
  end

  // Operation state
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      kind   <= KIND_LIVE;
    end else if (start) begin
      active <= 1'b1;
      kind   <= request_kind;
    end else if (unit_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      reply <= 1'b0;
    end else if (start) begin
      reply <= 1'b1;
    end
  end

  // Issue the request to its unit
  always_ff @(posedge clk) begin
    if (reset) begin
      live_request    <= 1'b0;
      store_request   <= 1'b0;
      command_request <= 1'b0;
    end else begin
      live_request    <= start && request_kind == KIND_LIVE;
      store_request   <= start && request_kind == KIND_STORE;
      command_request <= start && request_kind == KIND_COMMAND;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_write          <= 1'b0;
      live_index          <= '0;
      live_write_data     <= '0;
      store_write         <= 1'b0;
      store_set           <= '0;
      store_word          <= '0;
      store_write_data    <= '0;
      command_save        <= 1'b0;
      command_save_set    <= '0;
      command_restore     <= 1'b0;
      command_restore_set <= '0;
    end else if (start) begin
      live_write          <= request_write;
      live_index          <= request_index;
      live_write_data     <= request_data[23:0];
      store_write         <= request_write;
      store_set           <= request_index;
      store_word          <= request_word;
      store_write_data    <= request_data;
      command_save        <= request_save;
      command_save_set    <= request_save_set;
      command_restore     <= request_restore;
      command_restore_set <= request_restore_set;
    end
  end

  // Count saturated outputs for CLIPS. A read takes the count and clears it
  // at one edge, and a flag raised in that cycle starts the next count.
  always_ff @(posedge clk) begin
    if (reset) begin
      clip_count <= '0;
    end else if (clips_take) begin
      clip_count <= {15'd0, clip};
    end else if (clip && clip_count != 16'hffff) begin
      clip_count <= clip_count + 16'd1;
    end
  end

  // Sample the status every cycle. It has no reset of its own, so that
  // OBS_DROPS, which only an observation reset clears, reads right just
  // after a core reset.
  always_ff @(posedge clk) begin
    status_busy         <= tapstore_busy;
    status_origin_set   <= origin_set;
    status_origin       <= origin;
    status_origin_steps <= origin_steps;
    status_obs_words    <= obs_words;
    status_drops        <= drop_count;
    status_valid        <= valid_flags;
  end

endmodule
