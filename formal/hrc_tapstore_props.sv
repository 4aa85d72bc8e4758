// Tap store request flags

module hrc_tapstore_props (
  input  logic clk,
  input  logic reset,
  input  logic store_request,
  input  logic command_request,
  input  logic store_done,
  input  logic command_done,
  input  logic restore_load,
  input  logic store_outstanding,
  input  logic command_outstanding,
  input  logic idle,
  input  logic window_operation,
  input  logic command_operation,
  input  logic window_read,
  input  logic window_empty,
  input  logic fill_low
);

  logic reset_seen = 1'b0;
  logic store_requested;
  logic command_requested;

  // Mark the cycle after each request
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    store_requested <= !reset && store_request;
    command_requested <= !reset && command_request;
  end

  always_comb begin
    if (reset_seen && !reset) begin
      // Requests reach an idle tap store, one at a time
      if (store_request || command_request) begin
        assert (idle && !store_outstanding && !command_outstanding);
      end
      assert (!(store_request && command_request));

      // Each flag covers its whole operation and nothing else
      assert (store_outstanding == (window_operation || (idle && store_requested)));
      assert (command_outstanding == (command_operation || (idle && command_requested)));

      // Done pulses find the flag clear
      if (store_done) begin
        assert (idle && !store_outstanding);
      end
      if (command_done) begin
        assert (idle && !command_outstanding);
      end
    end
  end

  // Reach every kind of operation
  always_comb begin
    if (reset_seen && !reset) begin
      cover (window_read);
      cover (window_empty);
      cover (fill_low);
      cover (restore_load);
      cover (store_done);
      cover (command_done);
    end
  end

endmodule

bind hrc_tapstore hrc_tapstore_props properties (
  .clk                 (clk),
  .reset               (reset),
  .store_request       (store_request),
  .command_request     (command_request),
  .store_done          (store_done),
  .command_done        (command_done),
  .restore_load        (restore_load),
  .store_outstanding   (store_outstanding),
  .command_outstanding (command_outstanding),
  .idle                (state == IDLE),
  .window_operation    (state inside {WINDOW_READ, WINDOW_UPDATE, WINDOW_EMPTY, FILL_LOW, FILL_HIGH}),
  .command_operation   (state inside {SAVE_LOW, SAVE_HIGH, RESTORE_LOW, RESTORE_HIGH, RESTORE_CAPTURE,
                                      RESTORE_ZERO, RESTORE_LOAD, COMMAND_FINISH}),
  .window_read         (state == WINDOW_READ),
  .window_empty        (state == WINDOW_EMPTY),
  .fill_low            (state == FILL_LOW)
);
