// Tap store

module hrc_tapstore #(
  parameter  int TAPS = 2,
  localparam int IMAGE_BITS = (TAPS == 3) ? 360 : 192 * TAPS
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         store_request,
  input  logic         store_write,
  input  logic [5:0]   store_set,
  input  logic [3:0]   store_word,
  input  logic [31:0]  store_write_data,
  output logic         store_done,
  output logic [31:0]  store_read_data,
  input  logic         command_request,
  input  logic         command_save,
  input  logic [5:0]   command_save_set,
  input  logic         command_restore,
  input  logic [5:0]   command_restore_set,
  output logic         command_done,
  output logic         tapstore_busy,
  output logic [63:0]  valid_flags,
  input  logic [383:0] store_image,
  output logic         restore_load,
  output logic [IMAGE_BITS-1:0] restore_image
);

  typedef enum logic [3:0] {
    IDLE,
    SAVE_LOW,
    SAVE_HIGH,
    RESTORE_LOW,
    RESTORE_HIGH,
    RESTORE_CAPTURE,
    RESTORE_ZERO,
    RESTORE_LOAD,
    COMMAND_FINISH,
    WINDOW_READ,
    WINDOW_UPDATE,
    WINDOW_EMPTY,
    FILL_LOW,
    FILL_HIGH
  } state_t;

  logic         command_outstanding;
  logic         pending_save;
  logic [5:0]   pending_save_set;
  logic         pending_restore;
  logic [5:0]   pending_restore_set;
  logic         store_outstanding;
  logic         pending_write;
  logic [5:0]   pending_set;
  logic [3:0]   pending_word;
  logic [31:0]  pending_data;

  logic         store_clk;
  state_t       state;
  state_t       state_next;
  logic         restore_valid;
  logic         window_valid;
  logic [1:0]   window_macro;
  logic [63:0]  window_placed;
  logic [63:0]  window_read;

  logic [2:0]   macro_enable;
  logic [2:0]   macro_write;
  logic [6:0]   macro_address [3];
  logic [63:0]  macro_write_data [3];
  logic [63:0]  macro_read_data [3];

  // Take requests
  always_ff @(posedge clk) begin
    if (reset) begin
      command_outstanding <= 1'b0;
      store_outstanding <= 1'b0;
    end else begin
      if (command_request) begin
        command_outstanding <= 1'b1;
      end else if (state == COMMAND_FINISH) begin
        command_outstanding <= 1'b0;
      end
      if (store_request) begin
        store_outstanding <= 1'b1;
      end else if (state == WINDOW_UPDATE || state == WINDOW_EMPTY || state == FILL_HIGH) begin
        store_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_request) begin
      pending_save <= command_save;
      pending_save_set <= command_save_set;
      pending_restore <= command_restore;
      pending_restore_set <= command_restore_set;
    end
    if (store_request) begin
      pending_write <= store_write;
      pending_set <= store_set;
      pending_word <= store_word;
      pending_data <= store_write_data;
    end
  end

  assign tapstore_busy = command_outstanding;

  // Report completion
  always_ff @(posedge clk) begin
    if (reset) begin
      command_done <= 1'b0;
      store_done <= 1'b0;
    end else begin
      command_done <= (state == COMMAND_FINISH);
      store_done <= (state == WINDOW_UPDATE || state == WINDOW_EMPTY || state == FILL_HIGH);
    end
  end

  // Gate the tap store clock
  hrc_clock_gate store_gate (
    .clk         (clk),
    .enable      (reset | command_outstanding | store_outstanding | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Sequence the operations
  // A restore right after a save of the same set sees the flag that the save
  // sets at the end of this cycle.
  assign restore_valid = valid_flags[pending_restore_set] || (state == SAVE_HIGH && pending_save_set == pending_restore_set);
  assign window_valid = valid_flags[pending_set];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (command_outstanding) begin
          if (pending_save) begin
            state_next = SAVE_LOW;
          end else if (pending_restore && restore_valid) begin
            state_next = RESTORE_LOW;
          end else if (pending_restore) begin
            state_next = RESTORE_ZERO;
          end else begin
            state_next = COMMAND_FINISH;
          end
        end else if (store_outstanding) begin
          if (window_valid) begin
            state_next = WINDOW_READ;
          end else if (pending_write) begin
            state_next = FILL_LOW;
          end else begin
            state_next = WINDOW_EMPTY;
          end
        end
      end
      SAVE_LOW: state_next = SAVE_HIGH;
      SAVE_HIGH: begin
        if (pending_restore && restore_valid) begin
          state_next = RESTORE_LOW;
        end else if (pending_restore) begin
          state_next = RESTORE_ZERO;
        end else begin
          state_next = COMMAND_FINISH;
        end
      end
      RESTORE_LOW: state_next = RESTORE_HIGH;
      RESTORE_HIGH: state_next = RESTORE_CAPTURE;
      RESTORE_CAPTURE: state_next = RESTORE_LOAD;
      RESTORE_ZERO: state_next = RESTORE_LOAD;
      RESTORE_LOAD: state_next = COMMAND_FINISH;
      WINDOW_READ: state_next = WINDOW_UPDATE;
      FILL_LOW: state_next = FILL_HIGH;
      default: state_next = IDLE;
    endcase
  end

  // Announce the load one cycle ahead
  // The LMS registers a load flag for each component from this pulse, so the
  // accumulators take the restored set at the end of RESTORE_LOAD.
  always_ff @(posedge store_clk) begin
    if (reset) begin
      state <= IDLE;
      restore_load <= 1'b0;
    end else begin
      state <= state_next;
      restore_load <= (state_next == RESTORE_CAPTURE || state_next == RESTORE_ZERO);
    end
  end

  // Drive the macros
  assign window_macro = pending_word[3:2];
  assign window_placed = pending_word[0] ? {pending_data, 32'd0} : {32'd0, pending_data};

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      macro_enable[macro] = 1'b0;
      macro_write[macro] = 1'b0;
      macro_address[macro] = {pending_set, pending_word[1]};
      macro_write_data[macro] = 64'd0;
      case (state)
        SAVE_LOW, SAVE_HIGH: begin
          macro_enable[macro] = 1'b1;
          macro_write[macro] = 1'b1;
          macro_address[macro] = {pending_save_set, state == SAVE_HIGH};
          macro_write_data[macro] = store_image[128*macro + 64*(state == SAVE_HIGH) +: 64];
        end
        RESTORE_LOW, RESTORE_HIGH: begin
          macro_enable[macro] = 1'b1;
          macro_address[macro] = {pending_restore_set, state == RESTORE_HIGH};
        end
        WINDOW_READ: begin
          macro_enable[macro] = (window_macro == 2'(macro));
        end
        WINDOW_UPDATE: begin
          macro_enable[macro] = pending_write && (window_macro == 2'(macro));
          macro_write[macro] = 1'b1;
          if (pending_word[0]) begin
            macro_write_data[macro] = {pending_data, macro_read_data[macro][31:0]};
          end else begin
            macro_write_data[macro] = {macro_read_data[macro][63:32], pending_data};
          end
        end
        FILL_LOW, FILL_HIGH: begin
          macro_enable[macro] = 1'b1;
          macro_write[macro] = 1'b1;
          macro_address[macro] = {pending_set, state == FILL_HIGH};
          if (window_macro == 2'(macro) && pending_word[1] == (state == FILL_HIGH)) begin
            macro_write_data[macro] = window_placed;
          end
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar macro = 0; macro < 3; macro++) begin : macros
    hrc_sram_1p memory (
      .clk          (store_clk),
      .enable       (macro_enable[macro]),
      .write_enable (macro_write[macro]),
      .address      (macro_address[macro]),
      .write_data   (macro_write_data[macro]),
      .read_data    (macro_read_data[macro])
    );
  end

  always_comb begin
    case (window_macro)
      2'd0: window_read = macro_read_data[0];
      2'd1: window_read = macro_read_data[1];
      2'd2: window_read = macro_read_data[2];
      default: window_read = 64'd0;
    endcase
  end

  // Capture the set being restored
  // Only the bits that hold components are kept.
  for (genvar position = 0; position < IMAGE_BITS; position++) begin : image
    localparam int MACRO = position / 128;
    localparam state_t CAPTURE_STATE = ((position % 128) < 64) ? RESTORE_HIGH : RESTORE_CAPTURE;

    always_ff @(posedge store_clk) begin
      if (state == RESTORE_ZERO) begin
        restore_image[position] <= 1'b0;
      end else if (state == CAPTURE_STATE) begin
        restore_image[position] <= macro_read_data[MACRO][position % 64];
      end
    end
  end

  // Return window reads
  always_ff @(posedge store_clk) begin
    if (reset) begin
      store_read_data <= 32'd0;
    end else if (state == WINDOW_UPDATE && !pending_write) begin
      store_read_data <= pending_word[0] ? window_read[63:32] : window_read[31:0];
    end else if (state == WINDOW_EMPTY) begin
      store_read_data <= 32'd0;
    end
  end

  // Set the valid flags
  always_ff @(posedge store_clk) begin
    if (reset) begin
      valid_flags <= 64'd0;
    end else if (state == SAVE_HIGH) begin
      valid_flags[pending_save_set] <= 1'b1;
    end else if (state == FILL_HIGH) begin
      valid_flags[pending_set] <= 1'b1;
    end
  end

endmodule
