// Tap store proof harness

module tapstore_formal (
  input  logic        reset,
  input  logic        cfg_reset,
  input  logic        scan_en,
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
  input  logic        live_done,
  input  logic [23:0] live_read_data,
  input  logic [383:0] store_image,
  input  logic        origin_set,
  input  logic [9:0]  origin,
  input  logic [15:0] origin_steps,
  input  logic [31:0] obs_words,
  input  logic [15:0] drop_count
);

  logic        clk;
  logic        started = 1'b0;
  logic        store_request;
  logic        store_write;
  logic [5:0]  store_set;
  logic [3:0]  store_word;
  logic [31:0] store_write_data;
  logic        store_done;
  logic [31:0] store_read_data;
  logic        command_request;
  logic        command_save;
  logic [5:0]  command_save_set;
  logic        command_restore;
  logic [5:0]  command_restore_set;
  logic        command_done;
  logic        tapstore_busy;
  logic [63:0] valid_flags;

  // Toggle the core clock at every solver step. The clock gate's latch then opens in the low
  // half, as in the cell.
  clock_source source (
    .clk (clk)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Tie the agent's operation to the tap store's
  // Induction needs this. Without it, an agent that takes an earlier done pulse as its own can
  // issue a request while the tap store is still busy.
  always_comb begin
    if (started && !reset) begin
      assert ((store_request || tapstore.store_outstanding || store_done)
              == (agent.active && agent.kind == agent.KIND_STORE));
      assert ((command_request || tapstore.command_outstanding || command_done)
              == (agent.active && agent.kind == agent.KIND_COMMAND));
    end
  end

  hrc_regs_core agent (
    .clk                 (clk),
    .reset               (reset),
    .cfg_reset           (cfg_reset),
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
    .done_toggle         (),
    .response_data       (),
    .live_request        (),
    .live_write          (),
    .live_index          (),
    .live_write_data     (),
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
    .status_busy         (),
    .status_origin_set   (),
    .status_origin       (),
    .status_origin_steps (),
    .status_obs_words    (),
    .status_drops        (),
    .status_valid        ()
  );

  hrc_tapstore #(.TAPS(2)) tapstore (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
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
    .store_image         (store_image),
    .restore_load        (),
    .restore_image       ()
  );

endmodule
