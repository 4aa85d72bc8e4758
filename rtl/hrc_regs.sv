// Register file

module hrc_regs #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        corr_en,
  output logic        adapt_en,
  output logic [2:0]  mu,
  output logic [31:0] nco3_word,
  output logic [31:0] nco5_word,
  output logic [9:0]  align_delay,
  output logic        align_delay_toggle,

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
  input  logic        clip
);

  localparam int COMPONENTS = 12 * TAPS;
  localparam int STORED_WORDS = 12;

  localparam logic [31:0] ID_VALUE = 32'h48524300 + TAPS;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL         = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h002;
  localparam logic [9:0] ADDRESS_MU           = 10'h003;
  localparam logic [9:0] ADDRESS_NCO3_WORD    = 10'h004;
  localparam logic [9:0] ADDRESS_NCO5_WORD    = 10'h005;
  localparam logic [9:0] ADDRESS_ALIGN_DELAY  = 10'h006;
  localparam logic [9:0] ADDRESS_BAND         = 10'h007;
  localparam logic [9:0] ADDRESS_TAP_CMD      = 10'h008;
  localparam logic [9:0] ADDRESS_ORIGIN       = 10'h009;
  localparam logic [9:0] ADDRESS_ORIGIN_STEPS = 10'h00A;
  localparam logic [9:0] ADDRESS_OBS_WORDS    = 10'h00B;
  localparam logic [9:0] ADDRESS_OBS_DROPS    = 10'h00C;
  localparam logic [9:0] ADDRESS_VALID_LO     = 10'h00D;
  localparam logic [9:0] ADDRESS_VALID_HI     = 10'h00E;
  localparam logic [9:0] ADDRESS_STORE_SET    = 10'h00F;
  localparam logic [9:0] ADDRESS_CLIPS        = 10'h010;
  localparam logic [9:0] ADDRESS_LIVE         = 10'h040;
  localparam logic [9:0] ADDRESS_STORED       = 10'h080;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [1:0] KIND_LIVE    = 2'd0;
  localparam logic [1:0] KIND_STORE   = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_CLIPS   = 2'd3;

  // Registers
  logic [5:0] band;
  logic [5:0] store_set_register;

  // Address decoding
  function automatic logic is_live(input logic [9:0] address);
    return address[9:6] == ADDRESS_LIVE[9:6] && int'(address[5:0]) < COMPONENTS;
  endfunction

  function automatic logic is_stored(input logic [9:0] address);
    return address[9:4] == ADDRESS_STORED[9:4] && int'(address[3:0]) < STORED_WORDS;
  endfunction

  function automatic logic is_listed(input logic [9:0] address);
    return address[9:4] == 6'd0 || address == ADDRESS_CLIPS || is_live(address) || is_stored(address);
  endfunction

  function automatic logic [9:0] clamp_delay(input logic [9:0] value);
    if (value < 10'd16) begin
      return 10'd16;
    end else if (value > 10'd1000) begin
      return 10'd1000;
    end
    return value;
  endfunction

  // Core status, sampled by the agent
  logic        status_busy;
  logic        status_origin_set;
  logic [9:0]  status_origin;
  logic [15:0] status_origin_steps;
  logic [31:0] status_obs_words;
  logic [15:0] status_drops;
  logic [63:0] status_valid;

  // Requests to the agent
  logic        request_toggle;
  logic [1:0]  request_kind;
  logic        request_write;
  logic [5:0]  request_index;
  logic [3:0]  request_word;
  logic [31:0] request_data;
  logic        request_save;
  logic [5:0]  request_save_set;
  logic        request_restore;
  logic [5:0]  request_restore_set;
  logic        done_toggle;
  logic        done_seen;
  logic [31:0] response_data;

  hrc_regs_core agent (
    .clk                 (core_clk),
    .reset               (core_reset),
    .cfg_reset           (reset),
    .request_toggle      (request_toggle),
    .request_kind        (request_kind),
    .request_write       (request_write),
    .request_index       (request_index),
    .request_word        (request_word),
    .request_data        (request_data),
    .request_save        (request_save),
    .request_save_set    (request_save_set),
    .request_restore     (request_restore),
    .request_restore_set (request_restore_set),
    .done_toggle         (done_toggle),
    .response_data       (response_data),
    .live_request        (live_request),
    .live_write          (live_write),
    .live_index          (live_index),
    .live_write_data     (live_write_data),
    .live_done           (live_done),
    .live_read_data      (live_read_data),
    .store_request       (store_request),
    .store_write         (store_write),
    .store_set           (store_set),
    .store_word          (store_word),
    .store_write_data    (store_write_data),
    .store_done          (store_done),
    .store_read_data     (store_read_data),
    .command_request     (command_request),
    .command_save        (command_save),
    .command_save_set    (command_save_set),
    .command_restore     (command_restore),
    .command_restore_set (command_restore_set),
    .command_done        (command_done),
    .tapstore_busy       (tapstore_busy),
    .valid_flags         (valid_flags),
    .origin_set          (origin_set),
    .origin              (origin),
    .origin_steps        (origin_steps),
    .obs_words           (obs_words),
    .drop_count          (drop_count),
    .clip                (clip),
    .status_busy         (status_busy),
    .status_origin_set   (status_origin_set),
    .status_origin       (status_origin),
    .status_origin_steps (status_origin_steps),
    .status_obs_words    (status_obs_words),
    .status_drops        (status_drops),
    .status_valid        (status_valid)
  );

  // Write channel
  logic        write_ready;
  logic        write_accept;
  logic        write_busy;
  logic        write_act;
  logic        write_waiting;
  logic        write_in_core;
  logic        write_handed;
  logic        write_core_reset;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        write_strobe_full;
  logic [1:0]  write_kind;
  logic [5:0]  write_index;
  logic [3:0]  write_word;
  logic        write_save;
  logic [5:0]  write_save_set;
  logic        write_restore;
  logic [5:0]  write_restore_set;
  logic        bvalid;
  logic [1:0]  bresp;

  assign axi_awready  = write_ready & ~reset;
  assign axi_wready   = write_ready & ~reset;
  assign axi_bvalid   = bvalid & ~reset;
  assign axi_bresp    = bresp;
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;

  // Read channel
  logic        read_ready;
  logic        read_accept;
  logic        read_busy;
  logic        read_delay;
  logic        read_act;
  logic        read_waiting;
  logic        read_in_core;
  logic        read_core_reset_accepted;
  logic        read_core_reset;
  logic [9:0]  read_address;
  logic [1:0]  read_kind;
  logic [5:0]  read_index;
  logic [3:0]  read_word;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic [31:0] read_value;

  assign axi_arready = read_ready & ~reset;
  assign axi_rvalid  = rvalid & ~reset;
  assign axi_rresp   = rresp;
  assign axi_rdata   = rdata;
  assign read_accept = read_ready & axi_arvalid;

  // Dispatch to the agent
  logic core_busy;
  logic write_first;
  logic dispatch_write;
  logic dispatch_read;
  logic core_done;

  assign core_busy      = request_toggle != done_seen;
  assign dispatch_write = ~core_busy & write_waiting & (write_first | ~read_waiting) & ~core_reset & ~write_core_reset;
  assign dispatch_read  = ~core_busy & read_waiting & ~dispatch_write & ~core_reset & ~read_core_reset;
  assign core_done      = core_busy & (done_toggle != done_seen) & ~core_reset;

  // Ready and acceptance
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_busy & axi_awvalid & axi_wvalid & ~core_reset;
      read_ready  <= ~read_ready & ~read_busy & axi_arvalid & ~core_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_address     <= axi_awaddr[11:2];
      write_data        <= axi_wdata;
      write_strobe_full <= &axi_wstrb;
    end
    if (read_accept) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // Order of arrival between the channels
  always_ff @(posedge clk) begin
    if (reset) begin
      write_first <= 1'b1;
    end else if (read_accept) begin
      write_first <= write_busy | write_accept;
    end else if (write_accept) begin
      write_first <= ~read_busy;
    end
  end

  // Record a core reset from the handshake to the hand-over. A transfer
  // accepted in the cycle in which a core reset begins, or still on its way
  // to the core domain during one, is then answered SLVERR and has no effect.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_core_reset         <= 1'b0;
      read_core_reset          <= 1'b0;
      read_core_reset_accepted <= 1'b0;
    end else begin
      if (write_accept) begin
        write_core_reset <= core_reset;
      end else if (core_reset) begin
        write_core_reset <= 1'b1;
      end
      if (read_accept) begin
        read_core_reset          <= core_reset;
        read_core_reset_accepted <= core_reset;
      end else if (core_reset) begin
        read_core_reset <= 1'b1;
      end
    end
  end

  // Configuration registers and write execution
  always_ff @(posedge clk) begin
    if (reset) begin
      corr_en            <= 1'b0;
      adapt_en           <= 1'b0;
      mu                 <= '0;
      nco3_word          <= '0;
      nco5_word          <= '0;
      align_delay        <= 10'd16;
      align_delay_toggle <= 1'b0;
      store_set_register <= '0;
      write_busy         <= 1'b0;
      write_act          <= 1'b0;
      write_waiting      <= 1'b0;
      write_in_core      <= 1'b0;
      write_handed       <= 1'b0;
      write_kind         <= KIND_LIVE;
      write_index        <= '0;
      write_word         <= '0;
      write_save         <= 1'b0;
      write_save_set     <= '0;
      write_restore      <= 1'b0;
      write_restore_set  <= '0;
      bvalid             <= 1'b0;
      bresp              <= RESPONSE_OKAY;
    end else begin
      write_act    <= write_accept;
      write_handed <= dispatch_write;
      if (write_accept) begin
        write_busy <= 1'b1;
      end

      // Take effect one cycle after acceptance
      if (write_act) begin
        if (write_core_reset || !write_strobe_full || !is_listed(write_address)) begin
          bvalid <= 1'b1;
          bresp  <= RESPONSE_SLVERR;
        end else begin
          bresp <= RESPONSE_OKAY;
          bvalid <= 1'b1;
          case (write_address)
            ADDRESS_CTRL: begin
              corr_en  <= write_data[0];
              adapt_en <= write_data[1];
            end
            ADDRESS_MU: begin
              mu <= write_data[2:0];
            end
            ADDRESS_NCO3_WORD: begin
              nco3_word <= write_data;
            end
            ADDRESS_NCO5_WORD: begin
              nco5_word <= write_data;
            end
            ADDRESS_ALIGN_DELAY: begin
              align_delay        <= clamp_delay(write_data[9:0]);
              align_delay_toggle <= ~align_delay_toggle;
            end
            ADDRESS_STORE_SET: begin
              store_set_register <= write_data[5:0];
            end
            ADDRESS_BAND: begin
              if (write_data[5:0] != band) begin
                write_kind        <= KIND_COMMAND;
                write_save        <= 1'b1;
                write_save_set    <= band;
                write_restore     <= 1'b1;
                write_restore_set <= write_data[5:0];
                write_waiting     <= 1'b1;
                bvalid            <= 1'b0;
              end
            end
            ADDRESS_TAP_CMD: begin
              if (write_data[1:0] != 2'b00) begin
                write_kind        <= KIND_COMMAND;
                write_save        <= write_data[0];
                write_save_set    <= band;
                write_restore     <= write_data[1];
                write_restore_set <= band;
                write_waiting     <= 1'b1;
                bvalid            <= 1'b0;
              end
            end
            default: begin
              if (is_live(write_address)) begin
                write_kind    <= KIND_LIVE;
                write_index   <= write_address[5:0];
                write_waiting <= 1'b1;
                bvalid        <= 1'b0;
              end else if (is_stored(write_address)) begin
                write_kind    <= KIND_STORE;
                write_index   <= store_set_register;
                write_word    <= write_address[3:0];
                write_waiting <= 1'b1;
                bvalid        <= 1'b0;
              end
            end
          endcase
        end
      end

      // Hand over to the agent, or drop the operation while the core is in reset
      if (dispatch_write) begin
        write_waiting <= 1'b0;
        write_in_core <= 1'b1;
      end
      if (core_done && write_in_core) begin
        write_in_core <= 1'b0;
        bvalid        <= 1'b1;
        bresp         <= RESPONSE_OKAY;
      end
      if (((core_reset || write_core_reset) && write_waiting) || (core_reset && write_in_core)) begin
        write_waiting <= 1'b0;
        write_in_core <= 1'b0;
        bvalid        <= 1'b1;
        bresp         <= RESPONSE_SLVERR;
      end

      // Release the channel when the response is taken
      if (bvalid && axi_bready) begin
        bvalid     <= 1'b0;
        write_busy <= 1'b0;
      end
    end
  end

  // Band of the live taps. It belongs to the core domain, so only the core
  // reset clears it and a configuration reset leaves it with the taps.
  logic band_load;
  logic band_command_lost;

  assign band_load = write_act & ~write_core_reset & write_strobe_full & (write_address == ADDRESS_BAND) & (write_data[5:0] != band);

  // Return to the old band when a configuration reset drops the command
  // before the agent has started it. That is the case while it waits here,
  // and in the cycle after its hand-over, since the agent takes no request
  // while the configuration domain is in reset.
  assign band_command_lost = reset & (write_kind == KIND_COMMAND) & (write_waiting | (write_in_core & write_handed));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      band <= '0;
    end else if (band_command_lost) begin
      band <= write_save_set;
    end else if (band_load && !reset) begin
      band <= write_data[5:0];
    end
  end

  // A BAND or TAP_CMD command counts as busy from its acceptance, so that
  // STATUS never reads idle while the command is still on its way to the
  // tap store. A cleared origin reads as zero.
  logic       command_outstanding;
  logic [9:0] origin_value;

  assign command_outstanding = (write_waiting | write_in_core) & (write_kind == KIND_COMMAND);
  assign origin_value        = status_origin_set ? status_origin : 10'd0;

  // Read value of the registers held here and of the sampled core status
  always_comb begin
    case (read_address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_CTRL:         read_value = {30'd0, adapt_en, corr_en};
      ADDRESS_STATUS:       read_value = {30'd0, status_busy | command_outstanding, status_origin_set};
      ADDRESS_MU:           read_value = {29'd0, mu};
      ADDRESS_NCO3_WORD:    read_value = nco3_word;
      ADDRESS_NCO5_WORD:    read_value = nco5_word;
      ADDRESS_ALIGN_DELAY:  read_value = {22'd0, align_delay};
      ADDRESS_BAND:         read_value = {26'd0, band};
      ADDRESS_ORIGIN:       read_value = {status_origin_set, 21'd0, origin_value};
      ADDRESS_ORIGIN_STEPS: read_value = {16'd0, status_origin_steps};
      ADDRESS_OBS_WORDS:    read_value = status_obs_words;
      ADDRESS_OBS_DROPS:    read_value = {16'd0, status_drops};
      ADDRESS_VALID_LO:     read_value = status_valid[31:0];
      ADDRESS_VALID_HI:     read_value = status_valid[63:32];
      ADDRESS_STORE_SET:    read_value = {26'd0, store_set_register};
      default:              read_value = '0;
    endcase
  end

  // Read execution. The value is taken two cycles after acceptance, so that
  // a write accepted in the same cycle has already taken effect.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy    <= 1'b0;
      read_delay   <= 1'b0;
      read_act     <= 1'b0;
      read_waiting <= 1'b0;
      read_in_core <= 1'b0;
      read_kind    <= KIND_LIVE;
      read_index   <= '0;
      read_word    <= '0;
      rvalid       <= 1'b0;
      rresp        <= RESPONSE_OKAY;
      rdata        <= '0;
    end else begin
      read_delay <= read_accept;
      read_act   <= read_delay;
      if (read_accept) begin
        read_busy <= 1'b1;
      end

      if (read_act) begin
        if (read_core_reset_accepted || !is_listed(read_address)) begin
          rvalid <= 1'b1;
          rresp  <= RESPONSE_SLVERR;
          rdata  <= '0;
        end else if (is_live(read_address)) begin
          read_kind    <= KIND_LIVE;
          read_index   <= read_address[5:0];
          read_waiting <= 1'b1;
        end else if (is_stored(read_address)) begin
          read_kind    <= KIND_STORE;
          read_index   <= store_set_register;
          read_word    <= read_address[3:0];
          read_waiting <= 1'b1;
        end else if (read_address == ADDRESS_CLIPS) begin
          read_kind    <= KIND_CLIPS;
          read_waiting <= 1'b1;
        end else begin
          rvalid <= 1'b1;
          rresp  <= RESPONSE_OKAY;
          rdata  <= read_value;
        end
      end

      if (dispatch_read) begin
        read_waiting <= 1'b0;
        read_in_core <= 1'b1;
      end
      if (core_done && read_in_core) begin
        read_in_core <= 1'b0;
        rvalid       <= 1'b1;
        rresp        <= RESPONSE_OKAY;
        rdata        <= response_data;
      end
      if (((core_reset || read_core_reset) && read_waiting) || (core_reset && read_in_core)) begin
        read_waiting <= 1'b0;
        read_in_core <= 1'b0;
        rvalid       <= 1'b1;
        rresp        <= RESPONSE_SLVERR;
        rdata        <= '0;
      end

      if (rvalid && axi_rready) begin
        rvalid    <= 1'b0;
        read_busy <= 1'b0;
      end
    end
  end

  // Request handshake. Both sides clear it while either domain is in reset.
  always_ff @(posedge clk) begin
    if (reset || core_reset) begin
      request_toggle      <= 1'b0;
      done_seen           <= 1'b0;
      request_kind        <= KIND_LIVE;
      request_write       <= 1'b0;
      request_index       <= '0;
      request_word        <= '0;
      request_data        <= '0;
      request_save        <= 1'b0;
      request_save_set    <= '0;
      request_restore     <= 1'b0;
      request_restore_set <= '0;
    end else begin
      if (core_done) begin
        done_seen <= done_toggle;
      end
      if (dispatch_write) begin
        request_toggle      <= ~request_toggle;
        request_kind        <= write_kind;
        request_write       <= 1'b1;
        request_index       <= write_index;
        request_word        <= write_word;
        request_data        <= write_data;
        request_save        <= write_save;
        request_save_set    <= write_save_set;
        request_restore     <= write_restore;
        request_restore_set <= write_restore_set;
      end else if (dispatch_read) begin
        request_toggle <= ~request_toggle;
        request_kind   <= read_kind;
        request_write  <= 1'b0;
        request_index  <= read_index;
        request_word   <= read_word;
      end
    end
  end

endmodule
