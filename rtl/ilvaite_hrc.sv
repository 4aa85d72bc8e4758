// Ilvaite-HRC top

module ilvaite_hrc #(
  parameter int TAPS = 2
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_obs,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_obs_n,

  input  logic        tx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  output logic        dac_valid,
  output logic [11:0] dac_i,
  output logic [11:0] dac_q,

  input  logic        obs_valid,
  input  logic        obs_frame,
  input  logic [13:0] obs_i,
  input  logic [13:0] obs_q,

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

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int IMAGE_BITS = (TAPS == 3) ? 360 : 192 * TAPS;
  localparam int BASIS_TAP_BITS = 4 * TAPS * 10;

  // Domain roots
  logic clk_core_root;
  logic clk_cfg_root;
  logic clk_obs_root;

  hrc_clock_mux core_clock_mux (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_root)
  );

  hrc_clock_mux cfg_clock_mux (
    .clk       (clk_cfg),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_cfg_root)
  );

  hrc_clock_mux obs_clock_mux (
    .clk       (clk_obs),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_obs_root)
  );

  // Domain resets
  logic core_reset;
  logic cfg_reset;
  logic obs_reset;

  hrc_reset_sync core_reset_sync (
    .clk       (clk_core_root),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  hrc_reset_sync cfg_reset_sync (
    .clk       (clk_cfg_root),
    .reset_n   (rst_cfg_n),
    .scan_mode (scan_mode),
    .reset     (cfg_reset)
  );

  hrc_reset_sync obs_reset_sync (
    .clk       (clk_obs_root),
    .reset_n   (rst_obs_n),
    .scan_mode (scan_mode),
    .reset     (obs_reset)
  );

  // Register file
  logic        corr_en;
  logic        adapt_en;
  logic [2:0]  mu;
  logic [31:0] nco3_word;
  logic [31:0] nco5_word;
  logic [9:0]  align_delay;
  logic        align_delay_toggle;
  logic        nco_enable;

  logic        live_request;
  logic        live_write;
  logic [5:0]  live_index;
  logic [23:0] live_write_data;
  logic        live_done;
  logic [23:0] live_read_data;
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
  logic        origin_set;
  logic [9:0]  origin;
  logic [15:0] origin_steps;
  logic [31:0] obs_words;
  logic [15:0] drop_count;
  logic        clip;

  assign nco_enable = corr_en | adapt_en;

  hrc_regs #(.TAPS(TAPS)) regs (
    .clk                 (clk_cfg_root),
    .reset               (cfg_reset),
    .core_clk            (clk_core_root),
    .core_reset          (core_reset),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .corr_en             (corr_en),
    .adapt_en            (adapt_en),
    .mu                  (mu),
    .nco3_word           (nco3_word),
    .nco5_word           (nco5_word),
    .align_delay         (align_delay),
    .align_delay_toggle  (align_delay_toggle),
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
    .clip                (clip)
  );

  // Basis generator
  logic [31:0] input_index;
  logic        input_valid;
  logic [11:0] input_i;
  logic [11:0] input_q;
  logic        ref_valid;
  logic [9:0]  ref_index;
  logic [31:0] ref_word;
  logic [9:0]  basis0_i;
  logic [9:0]  basis0_q;
  logic [9:0]  basis1_i;
  logic [9:0]  basis1_q;
  logic [9:0]  basis2_i;
  logic [9:0]  basis2_q;

  hrc_basis #(.TAPS(TAPS)) basis (
    .clk         (clk_core_root),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .tx_valid    (tx_valid),
    .tx_i        (tx_i),
    .tx_q        (tx_q),
    .nco3_word   (nco3_word),
    .nco5_word   (nco5_word),
    .nco_enable  (nco_enable),
    .input_index (input_index),
    .input_valid (input_valid),
    .input_i     (input_i),
    .input_q     (input_q),
    .ref_valid   (ref_valid),
    .ref_index   (ref_index),
    .ref_word    (ref_word),
    .basis0_i    (basis0_i),
    .basis0_q    (basis0_q),
    .basis1_i    (basis1_i),
    .basis1_q    (basis1_q),
    .basis2_i    (basis2_i),
    .basis2_q    (basis2_q)
  );

  // FIRs, one slice of the tap bus each
  logic [12*TAPS*10-1:0] taps;
  logic [23:0]           fir0_i;
  logic [23:0]           fir0_q;
  logic [23:0]           fir1_i;
  logic [23:0]           fir1_q;
  logic [23:0]           fir2_i;
  logic [23:0]           fir2_q;

  hrc_wlfir #(.TAPS(TAPS)) fir0 (
    .clk     (clk_core_root),
    .reset   (core_reset),
    .scan_en (scan_en),
    .enable  (corr_en),
    .basis_i (basis0_i),
    .basis_q (basis0_q),
    .taps    (taps[0*BASIS_TAP_BITS +: BASIS_TAP_BITS]),
    .fir_i   (fir0_i),
    .fir_q   (fir0_q)
  );

  hrc_wlfir #(.TAPS(TAPS)) fir1 (
    .clk     (clk_core_root),
    .reset   (core_reset),
    .scan_en (scan_en),
    .enable  (corr_en),
    .basis_i (basis1_i),
    .basis_q (basis1_q),
    .taps    (taps[1*BASIS_TAP_BITS +: BASIS_TAP_BITS]),
    .fir_i   (fir1_i),
    .fir_q   (fir1_q)
  );

  hrc_wlfir #(.TAPS(TAPS)) fir2 (
    .clk     (clk_core_root),
    .reset   (core_reset),
    .scan_en (scan_en),
    .enable  (corr_en),
    .basis_i (basis2_i),
    .basis_q (basis2_q),
    .taps    (taps[2*BASIS_TAP_BITS +: BASIS_TAP_BITS]),
    .fir_i   (fir2_i),
    .fir_q   (fir2_q)
  );

  // Output stage
  hrc_residue output_stage (
    .clk         (clk_core_root),
    .reset       (core_reset),
    .corr_en     (corr_en),
    .fir0_i      (fir0_i),
    .fir0_q      (fir0_q),
    .fir1_i      (fir1_i),
    .fir1_q      (fir1_q),
    .fir2_i      (fir2_i),
    .fir2_q      (fir2_q),
    .input_valid (input_valid),
    .input_i     (input_i),
    .input_q     (input_q),
    .dac_valid   (dac_valid),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .clip        (clip)
  );

  // Observation FIFO
  logic        fifo_valid;
  logic [45:0] fifo_word;
  logic        obs_reset_seen;

  hrc_obs_fifo obs_fifo (
    .obs_clk        (clk_obs_root),
    .obs_reset      (obs_reset),
    .obs_valid      (obs_valid),
    .obs_frame      (obs_frame),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .clk            (clk_core_root),
    .reset          (core_reset),
    .scan_mode      (scan_mode),
    .fifo_valid     (fifo_valid),
    .fifo_word      (fifo_word),
    .obs_reset_seen (obs_reset_seen),
    .drop_count     (drop_count)
  );

  // Reference line and aligner
  logic                read_enable;
  logic [9:0]          read_top;
  logic [1:0]          read_offset;
  logic [32*TAPS-1:0]  reference_words;
  logic [10:0]         written_count;
  logic                pair_valid;
  logic [13:0]         pair_obs_i;
  logic [13:0]         pair_obs_q;
  logic                restore_load;
  logic [IMAGE_BITS-1:0] restore_image;
  logic [383:0]        store_image;

  hrc_refline #(.TAPS(TAPS)) refline (
    .clk             (clk_core_root),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .write_enable    (adapt_en),
    .ref_valid       (ref_valid),
    .ref_index       (ref_index),
    .ref_word        (ref_word),
    .read_enable     (read_enable),
    .read_top        (read_top),
    .read_offset     (read_offset),
    .reference_words (reference_words),
    .written_count   (written_count)
  );

  hrc_align #(.TAPS(TAPS)) align (
    .clk                (clk_core_root),
    .reset              (core_reset),
    .fifo_valid         (fifo_valid),
    .fifo_word          (fifo_word),
    .obs_reset_seen     (obs_reset_seen),
    .input_index        (input_index),
    .adapt_en           (adapt_en),
    .align_delay        (align_delay),
    .align_delay_toggle (align_delay_toggle),
    .written_count      (written_count),
    .restore_load       (restore_load),
    .read_enable        (read_enable),
    .read_top           (read_top),
    .read_offset        (read_offset),
    .pair_valid         (pair_valid),
    .pair_obs_i         (pair_obs_i),
    .pair_obs_q         (pair_obs_q),
    .origin_set         (origin_set),
    .origin             (origin),
    .origin_steps       (origin_steps),
    .obs_words          (obs_words)
  );

  // LMS and tap store
  hrc_lms #(.TAPS(TAPS)) lms (
    .clk             (clk_core_root),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .adapt_en        (adapt_en),
    .mu              (mu),
    .pair_valid      (pair_valid),
    .pair_obs_i      (pair_obs_i),
    .pair_obs_q      (pair_obs_q),
    .reference_words (reference_words),
    .tapstore_busy   (tapstore_busy),
    .restore_load    (restore_load),
    .restore_image   (restore_image),
    .live_request    (live_request),
    .live_write      (live_write),
    .live_index      (live_index),
    .live_write_data (live_write_data),
    .live_done       (live_done),
    .live_read_data  (live_read_data),
    .store_image     (store_image),
    .taps            (taps)
  );

  hrc_tapstore #(.TAPS(TAPS)) tapstore (
    .clk                 (clk_core_root),
    .reset               (core_reset),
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
    .restore_load        (restore_load),
    .restore_image       (restore_image)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
