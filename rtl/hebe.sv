// Hebe-SIC tap-weight adaptation engine, top level.
module hebe #(
  parameter int TAPS_PER_BRANCH = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         irq,

  output logic [127:0] tap_weight,
  output logic         tap_load,

  input  logic         lane_clk0,
  input  logic         lane_rst_n0,
  input  logic [19:0]  lane_data0,
  input  logic         lane_clk1,
  input  logic         lane_rst_n1,
  input  logic [19:0]  lane_data1,
  input  logic         lane_clk2,
  input  logic         lane_rst_n2,
  input  logic [19:0]  lane_data2,
  input  logic         lane_clk3,
  input  logic         lane_rst_n3,
  input  logic [19:0]  lane_data3,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCK ROOTS
  logic       core_clock;
  logic       axi_clock;
  logic [3:0] lane_clock;

  clock_mux u_core_clock_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (core_clock)
  );

  clock_mux u_axi_clock_mux (
    .functional_clock (axi_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (axi_clock)
  );

  // RESETS
  logic core_reset_n;
  logic axi_reset_n;

  reset_sync u_core_reset_sync (
    .clock          (core_clock),
    .reset_n        (core_rst_n),
    .test_mode      (test_mode),
    .synced_reset_n (core_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clock          (axi_clock),
    .reset_n        (axi_rst_n),
    .test_mode      (test_mode),
    .synced_reset_n (axi_reset_n)
  );

  // SEQUENCER AND GATED CLOCKS
  logic       start_request;
  logic       clear_taps_request;
  logic       run;
  logic [2:0] phase;
  logic       busy;
  logic       iteration_done;
  logic       iteration_abandoned;
  logic       capture_start;
  logic       capture_done;
  logic       capture_abandoned;
  logic       capture_first_write;
  logic       channelizer_clock_enable;
  logic       channelizer_start;
  logic       channelizer_done;
  logic       bin_update_clock_enable;
  logic       bin_update_start;
  logic       bin_update_done;
  logic       fit_clock_enable;
  logic       fit_start;
  logic       fit_clear_taps;
  logic       fit_done;
  logic       deskew_locked;
  logic       channelizer_clock;
  logic       bin_update_clock;
  logic       fit_clock;

  sequencer u_sequencer (
    .clock                    (core_clock),
    .reset_n                  (core_reset_n),
    .start_request            (start_request),
    .clear_taps_request       (clear_taps_request),
    .run                      (run),
    .phase                    (phase),
    .busy                     (busy),
    .iteration_done           (iteration_done),
    .iteration_abandoned      (iteration_abandoned),
    .deskew_locked            (deskew_locked),
    .capture_start            (capture_start),
    .capture_done             (capture_done),
    .capture_abandoned        (capture_abandoned),
    .channelizer_clock_enable (channelizer_clock_enable),
    .channelizer_start        (channelizer_start),
    .channelizer_done         (channelizer_done),
    .bin_update_clock_enable  (bin_update_clock_enable),
    .bin_update_start         (bin_update_start),
    .bin_update_done          (bin_update_done),
    .fit_clock_enable         (fit_clock_enable),
    .fit_start                (fit_start),
    .fit_clear_taps           (fit_clear_taps),
    .tap_load                 (tap_load),
    .fit_done                 (fit_done)
  );

  clock_gate u_channelizer_clock_gate (
    .clock       (core_clock),
    .enable      (channelizer_clock_enable),
    .test_enable (scan_en),
    .gated_clock (channelizer_clock)
  );

  clock_gate u_bin_update_clock_gate (
    .clock       (core_clock),
    .enable      (bin_update_clock_enable),
    .test_enable (scan_en),
    .gated_clock (bin_update_clock)
  );

  clock_gate u_fit_clock_gate (
    .clock       (core_clock),
    .enable      (fit_clock_enable),
    .test_enable (scan_en),
    .gated_clock (fit_clock)
  );

  // LANES
  logic [3:0]       read_enable;
  logic [3:0]       head_valid;
  logic [3:0]       head_marker;
  logic [3:0][17:0] head_word;
  logic [3:0]       word_lock;
  logic [3:0]       buffer_high;
  logic [3:0]       lane_in_reset;
  logic [3:0]       overflow;

  clock_mux u_lane0_clock_mux (
    .functional_clock (lane_clk0),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (lane_clock[0])
  );

  lane_rx u_lane_rx0 (
    .lane_clock    (lane_clock[0]),
    .lane_rst_n    (lane_rst_n0),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .lane_data     (lane_data0),
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .read_enable   (read_enable[0]),
    .head_valid    (head_valid[0]),
    .head_marker   (head_marker[0]),
    .head_word     (head_word[0]),
    .word_lock     (word_lock[0]),
    .buffer_high   (buffer_high[0]),
    .lane_in_reset (lane_in_reset[0]),
    .overflow      (overflow[0])
  );

  clock_mux u_lane1_clock_mux (
    .functional_clock (lane_clk1),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (lane_clock[1])
  );

  lane_rx u_lane_rx1 (
    .lane_clock    (lane_clock[1]),
    .lane_rst_n    (lane_rst_n1),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .lane_data     (lane_data1),
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .read_enable   (read_enable[1]),
    .head_valid    (head_valid[1]),
    .head_marker   (head_marker[1]),
    .head_word     (head_word[1]),
    .word_lock     (word_lock[1]),
    .buffer_high   (buffer_high[1]),
    .lane_in_reset (lane_in_reset[1]),
    .overflow      (overflow[1])
  );

  clock_mux u_lane2_clock_mux (
    .functional_clock (lane_clk2),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (lane_clock[2])
  );

  lane_rx u_lane_rx2 (
    .lane_clock    (lane_clock[2]),
    .lane_rst_n    (lane_rst_n2),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .lane_data     (lane_data2),
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .read_enable   (read_enable[2]),
    .head_valid    (head_valid[2]),
    .head_marker   (head_marker[2]),
    .head_word     (head_word[2]),
    .word_lock     (word_lock[2]),
    .buffer_high   (buffer_high[2]),
    .lane_in_reset (lane_in_reset[2]),
    .overflow      (overflow[2])
  );

  clock_mux u_lane3_clock_mux (
    .functional_clock (lane_clk3),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (lane_clock[3])
  );

  lane_rx u_lane_rx3 (
    .lane_clock    (lane_clock[3]),
    .lane_rst_n    (lane_rst_n3),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .lane_data     (lane_data3),
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .read_enable   (read_enable[3]),
    .head_valid    (head_valid[3]),
    .head_marker   (head_marker[3]),
    .head_word     (head_word[3]),
    .word_lock     (word_lock[3]),
    .buffer_high   (buffer_high[3]),
    .lane_in_reset (lane_in_reset[3]),
    .overflow      (overflow[3])
  );

  logic [15:0]      lane_error_event;
  logic             word_valid;
  logic             word_marker;
  logic [3:0][15:0] word_data;

  deskew u_deskew (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .word_lock        (word_lock),
    .lane_in_reset    (lane_in_reset),
    .overflow         (overflow),
    .head_valid       (head_valid),
    .head_marker      (head_marker),
    .head_word        (head_word),
    .read_enable      (read_enable),
    .deskew_locked    (deskew_locked),
    .lane_error_event (lane_error_event),
    .word_valid       (word_valid),
    .word_marker      (word_marker),
    .word_data        (word_data)
  );

  // CAPTURE
  logic                  sample_marker;
  logic [1:0]            sample_count;
  logic [1:0][1:0][11:0] reference_sample;
  logic [1:0][1:0][11:0] residual_sample;
  logic [3:0]            bank_write_request;
  logic [3:0][8:0]       bank_write_address;
  logic [3:0][31:0]      bank_write_data;

  unpack u_unpack (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .word_valid       (word_valid),
    .word_marker      (word_marker),
    .word_data        (word_data),
    .marker           (sample_marker),
    .sample_count     (sample_count),
    .reference_sample (reference_sample),
    .residual_sample  (residual_sample)
  );

  capture u_capture (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .capture_start       (capture_start),
    .deskew_locked       (deskew_locked),
    .marker              (sample_marker),
    .sample_count        (sample_count),
    .reference_sample    (reference_sample),
    .residual_sample     (residual_sample),
    .bank_write_request  (bank_write_request),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .capture_first_write (capture_first_write),
    .capture_done        (capture_done),
    .capture_abandoned   (capture_abandoned)
  );

  // SNAPSHOT BANKS
  logic [3:0]       bank_read_request;
  logic [3:0][8:0]  bank_read_address;
  logic [3:0][31:0] bank_read_data;
  logic [3:0]       regs_bank_request;
  logic [8:0]       regs_bank_address;
  logic [3:0][31:0] regs_bank_read_data;

  sram_512x32 #(.REQUESTERS(2)) u_bank0 (
    .clock            (core_clock),
    .port0_request    ({regs_bank_request[0], bank_write_request[0]}),
    .port0_write      ({1'b0, 1'b1}),
    .port0_mask       ({4'b0000, 4'b1111}),
    .port0_address    ({regs_bank_address, bank_write_address[0]}),
    .port0_write_data ({32'd0, bank_write_data[0]}),
    .port0_read_data  (regs_bank_read_data[0]),
    .port1_request    (bank_read_request[0]),
    .port1_address    (bank_read_address[0]),
    .port1_read_data  (bank_read_data[0])
  );

  sram_512x32 #(.REQUESTERS(2)) u_bank1 (
    .clock            (core_clock),
    .port0_request    ({regs_bank_request[1], bank_write_request[1]}),
    .port0_write      ({1'b0, 1'b1}),
    .port0_mask       ({4'b0000, 4'b1111}),
    .port0_address    ({regs_bank_address, bank_write_address[1]}),
    .port0_write_data ({32'd0, bank_write_data[1]}),
    .port0_read_data  (regs_bank_read_data[1]),
    .port1_request    (bank_read_request[1]),
    .port1_address    (bank_read_address[1]),
    .port1_read_data  (bank_read_data[1])
  );

  sram_512x32 #(.REQUESTERS(2)) u_bank2 (
    .clock            (core_clock),
    .port0_request    ({regs_bank_request[2], bank_write_request[2]}),
    .port0_write      ({1'b0, 1'b1}),
    .port0_mask       ({4'b0000, 4'b1111}),
    .port0_address    ({regs_bank_address, bank_write_address[2]}),
    .port0_write_data ({32'd0, bank_write_data[2]}),
    .port0_read_data  (regs_bank_read_data[2]),
    .port1_request    (bank_read_request[2]),
    .port1_address    (bank_read_address[2]),
    .port1_read_data  (bank_read_data[2])
  );

  sram_512x32 #(.REQUESTERS(2)) u_bank3 (
    .clock            (core_clock),
    .port0_request    ({regs_bank_request[3], bank_write_request[3]}),
    .port0_write      ({1'b0, 1'b1}),
    .port0_mask       ({4'b0000, 4'b1111}),
    .port0_address    ({regs_bank_address, bank_write_address[3]}),
    .port0_write_data ({32'd0, bank_write_data[3]}),
    .port0_read_data  (regs_bank_read_data[3]),
    .port1_request    (bank_read_request[3]),
    .port1_address    (bank_read_address[3]),
    .port1_read_data  (bank_read_data[3])
  );

  // CHANNELIZER
  logic               bin_valid;
  logic               bin_stream;
  logic [3:0]         bin_frame;
  logic [5:0]         bin_index;
  logic               bin_last;
  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;

  channelizer #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) u_channelizer (
    .clock             (channelizer_clock),
    .reset_n           (core_reset_n),
    .start             (channelizer_start),
    .bank_read_request (bank_read_request),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .bin_valid         (bin_valid),
    .bin_stream        (bin_stream),
    .bin_frame         (bin_frame),
    .bin_index         (bin_index),
    .bin_last          (bin_last),
    .bin_i             (bin_i),
    .bin_q             (bin_q),
    .done              (channelizer_done)
  );

  // BIN UPDATE
  logic [4:0]  mu_shift;
  logic [2:0]  p_shift;
  logic [31:0] eps;
  logic        refbins_request;
  logic        refbins_write;
  logic [7:0]  refbins_address;
  logic [31:0] refbins_write_data;
  logic [31:0] refbins_read_data;
  logic [31:0] refbins_unused_data;
  logic        update_estimates_request;
  logic        update_estimates_write;
  logic [7:0]  update_estimates_address;
  logic [31:0] update_estimates_write_data;
  logic        fit_estimates_request;
  logic [7:0]  fit_estimates_address;
  logic [31:0] estimates_read_data;
  logic        regs_estimates_request;
  logic [7:0]  regs_estimates_address;
  logic [31:0] regs_estimates_read_data;

  bin_update u_bin_update (
    .clock                (bin_update_clock),
    .reset_n              (core_reset_n),
    .start                (bin_update_start),
    .mu_shift             (mu_shift),
    .p_shift              (p_shift),
    .eps                  (eps),
    .bin_valid            (bin_valid),
    .bin_stream           (bin_stream),
    .bin_frame            (bin_frame),
    .bin_index            (bin_index),
    .bin_last             (bin_last),
    .bin_i                (bin_i),
    .bin_q                (bin_q),
    .refbins_request      (refbins_request),
    .refbins_write        (refbins_write),
    .refbins_address      (refbins_address),
    .refbins_write_data   (refbins_write_data),
    .refbins_read_data    (refbins_read_data),
    .estimates_request    (update_estimates_request),
    .estimates_write      (update_estimates_write),
    .estimates_address    (update_estimates_address),
    .estimates_write_data (update_estimates_write_data),
    .estimates_read_data  (estimates_read_data),
    .done                 (bin_update_done)
  );

  // Port 1 of refbins has no user, so its chip select stays high.
  sram_256x32 #(.REQUESTERS(1)) u_refbins (
    .clock            (core_clock),
    .port0_request    (refbins_request),
    .port0_write      (refbins_write),
    .port0_mask       (4'b1111),
    .port0_address    (refbins_address),
    .port0_write_data (refbins_write_data),
    .port0_read_data  (refbins_read_data),
    .port1_request    (1'b0),
    .port1_address    (8'd0),
    .port1_read_data  (refbins_unused_data)
  );

  sram_256x32 #(.REQUESTERS(2)) u_estimates (
    .clock            (core_clock),
    .port0_request    ({fit_estimates_request, update_estimates_request}),
    .port0_write      ({1'b0, update_estimates_write}),
    .port0_mask       ({4'b0000, 4'b1111}),
    .port0_address    ({fit_estimates_address, update_estimates_address}),
    .port0_write_data ({32'd0, update_estimates_write_data}),
    .port0_read_data  (estimates_read_data),
    .port1_request    (regs_estimates_request),
    .port1_address    (regs_estimates_address),
    .port1_read_data  (regs_estimates_read_data)
  );

  // FIT
  logic        fit_matrix_request;
  logic [8:0]  fit_matrix_address;
  logic [31:0] fit_matrix_read_data;
  logic        regs_matrix_request;
  logic        regs_matrix_write;
  logic [3:0]  regs_matrix_mask;
  logic [8:0]  regs_matrix_address;
  logic [31:0] regs_matrix_write_data;
  logic [31:0] regs_matrix_read_data;

  fit u_fit (
    .clock                 (fit_clock),
    .reset_n               (core_reset_n),
    .start                 (fit_start),
    .clear_taps            (fit_clear_taps),
    .fit_estimates_request (fit_estimates_request),
    .fit_estimates_address (fit_estimates_address),
    .estimates_read_data   (estimates_read_data),
    .matrix_request        (fit_matrix_request),
    .matrix_address        (fit_matrix_address),
    .matrix_read_data      (fit_matrix_read_data),
    .tap_weight            (tap_weight),
    .tap_load              (tap_load),
    .done                  (fit_done)
  );

  sram_512x32 #(.REQUESTERS(1)) u_matrix (
    .clock            (core_clock),
    .port0_request    (regs_matrix_request),
    .port0_write      (regs_matrix_write),
    .port0_mask       (regs_matrix_mask),
    .port0_address    (regs_matrix_address),
    .port0_write_data (regs_matrix_write_data),
    .port0_read_data  (regs_matrix_read_data),
    .port1_request    (fit_matrix_request),
    .port1_address    (fit_matrix_address),
    .port1_read_data  (fit_matrix_read_data)
  );

  // AXI AND REGISTERS
  logic        axi_request;
  logic        axi_write;
  logic [15:2] axi_address;
  logic [31:0] axi_write_data;
  logic [3:0]  axi_strobe;
  logic        core_ready;
  logic        core_in_reset;
  logic        core_busy;
  logic        core_acknowledge;
  logic [1:0]  core_response;
  logic [31:0] core_read_data;
  logic        core_interrupt;

  axi_slave u_axi_slave (
    .clock            (axi_clock),
    .reset_n          (axi_reset_n),
    .test_mode        (test_mode),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .irq              (irq),
    .request          (axi_request),
    .write            (axi_write),
    .address          (axi_address),
    .write_data       (axi_write_data),
    .strobe           (axi_strobe),
    .core_ready       (core_ready),
    .core_in_reset    (core_in_reset),
    .core_busy        (core_busy),
    .core_acknowledge (core_acknowledge),
    .core_response    (core_response),
    .core_read_data   (core_read_data),
    .core_interrupt   (core_interrupt)
  );

  regs #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) u_regs (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .axi_request         (axi_request),
    .axi_write           (axi_write),
    .axi_address         (axi_address),
    .axi_write_data      (axi_write_data),
    .axi_strobe          (axi_strobe),
    .core_ready          (core_ready),
    .core_in_reset       (core_in_reset),
    .core_busy           (core_busy),
    .core_acknowledge    (core_acknowledge),
    .core_response       (core_response),
    .core_read_data      (core_read_data),
    .core_interrupt      (core_interrupt),
    .start_request       (start_request),
    .clear_taps_request  (clear_taps_request),
    .run                 (run),
    .busy                (busy),
    .phase               (phase),
    .iteration_done      (iteration_done),
    .iteration_abandoned (iteration_abandoned),
    .mu_shift            (mu_shift),
    .p_shift             (p_shift),
    .eps                 (eps),
    .word_lock           (word_lock),
    .buffer_high         (buffer_high),
    .deskew_locked       (deskew_locked),
    .lane_error_event    (lane_error_event),
    .capture_first_write (capture_first_write),
    .capture_done        (capture_done),
    .tap_weight          (tap_weight),
    .tap_load            (tap_load),
    .bank_request        (regs_bank_request),
    .bank_address        (regs_bank_address),
    .bank_read_data      (regs_bank_read_data),
    .matrix_request      (regs_matrix_request),
    .matrix_write        (regs_matrix_write),
    .matrix_mask         (regs_matrix_mask),
    .matrix_address      (regs_matrix_address),
    .matrix_write_data   (regs_matrix_write_data),
    .matrix_read_data    (regs_matrix_read_data),
    .estimates_request   (regs_estimates_request),
    .estimates_address   (regs_estimates_address),
    .estimates_read_data (regs_estimates_read_data)
  );

  // SCAN
  // The chains are stitched after placement, which rewires scan_out.
  assign scan_out = 8'd0;

endmodule
