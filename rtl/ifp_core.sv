// Interferogram processor core
module ifp_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        in_clk,
  input  logic [15:0] in_data,
  input  logic [2:0]  in_tag,
  input  logic        in_valid,
  input  logic        fringe,
  input  logic        sweep,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_clk,
  output logic        out_last,
  output logic [3:0]  scan_out,
  output logic        bist_pass,
  output logic        bist_fail
);

  // Clocks and resets
  logic link_clk;
  logic core_rst_n;
  logic link_rst_n;

  clock_mux u_link_clk_mux (
    .clk0    (in_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (link_clk)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'b0000;

  // Shared control
  logic [15:0] now;
  logic        bist_busy;
  logic        bist_done;
  logic        fft_idle;
  logic        tx_spectrum_idle;

  // Link input
  logic        word_valid;
  logic [2:0]  word_tag;
  logic [15:0] word_data;

  link_rx u_link_rx (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .in_data    (in_data),
    .in_tag     (in_tag),
    .in_valid   (in_valid),
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .word_valid (word_valid),
    .word_tag   (word_tag),
    .word_data  (word_data)
  );

  // Packet parser
  logic        parsed_valid;
  logic [63:0] parsed_data;
  logic [15:0] parsed_time;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_data;
  logic        coef_write_req;
  logic [8:0]  coef_write_addr;
  logic [63:0] coef_write_data;
  logic        coef_write_gnt;
  logic        bist_start;
  logic        bist_inject;
  logic        status_request;
  logic        link_error;
  logic        config_ignored;

  packet_parser u_packet_parser (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_tag        (word_tag),
    .word_data       (word_data),
    .now             (now),
    .bist_busy       (bist_busy),
    .inst_valid      (parsed_valid),
    .inst_data       (parsed_data),
    .inst_time       (parsed_time),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_data        (reg_data),
    .coef_write_req  (coef_write_req),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .coef_write_gnt  (coef_write_gnt),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .status_request  (status_request),
    .link_error      (link_error),
    .config_ignored  (config_ignored)
  );

  // Configuration and status registers
  logic         deglitch_en;
  logic [1:0]   view;
  logic [2:0]   avg_shift;
  logic [8:0]   band_start;
  logic [63:0]  threshold;
  logic         sweep_dropped;
  logic         crossing_dropped;
  logic         sweep_accepted;
  logic [2:0]   spikes;
  logic         kernel_valid;
  logic         twiddle_valid;
  logic [3:0]   hot_valid;
  logic [3:0]   cold_valid;
  logic [111:0] status_words;

  cfg_regs u_cfg_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_data         (reg_data),
    .deglitch_en      (deglitch_en),
    .view             (view),
    .avg_shift        (avg_shift),
    .band_start       (band_start),
    .threshold        (threshold),
    .sweep_dropped    (sweep_dropped),
    .crossing_dropped (crossing_dropped),
    .config_ignored   (config_ignored),
    .link_error       (link_error),
    .spikes           (spikes),
    .sweep_accepted   (sweep_accepted),
    .kernel_valid     (kernel_valid),
    .twiddle_valid    (twiddle_valid),
    .hot_valid        (hot_valid),
    .cold_valid       (cold_valid),
    .bist_busy        (bist_busy),
    .status_words     (status_words)
  );

  // Deglitcher
  logic        clean_valid;
  logic [63:0] clean_data;
  logic [15:0] clean_time;

  deglitch u_deglitch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .flush       (bist_busy),
    .deglitch_en (deglitch_en),
    .threshold   (threshold),
    .in_valid    (parsed_valid),
    .in_data     (parsed_data),
    .in_time     (parsed_time),
    .out_valid   (clean_valid),
    .out_data    (clean_data),
    .out_time    (clean_time),
    .spikes      (spikes)
  );

  // Sample ring
  logic        inst_valid;
  logic [15:0] inst_index;
  logic [15:0] inst_time;
  logic [15:0] ring_count;
  logic        ring_rd_req;
  logic        ring_backlog;
  logic [8:0]  ring_rd_addr;
  logic [63:0] ring_rd_data;
  logic        ring_mem_en;
  logic        ring_write_en;
  logic [8:0]  ring_addr;
  logic [63:0] ring_wdata;
  logic [63:0] ring_rdata;

  sample_ring u_sample_ring (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .flush         (bist_busy),
    .in_valid      (clean_valid),
    .in_data       (clean_data),
    .in_time       (clean_time),
    .inst_valid    (inst_valid),
    .inst_index    (inst_index),
    .inst_time     (inst_time),
    .ring_count    (ring_count),
    .backlog       (ring_backlog),
    .rd_req        (ring_rd_req),
    .rd_addr       (ring_rd_addr),
    .rd_data       (ring_rd_data),
    .ring_mem_en   (ring_mem_en),
    .ring_write_en (ring_write_en),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .ring_rdata    (ring_rdata)
  );

  // Fringe timer and crossing queue
  logic        buf_release_valid;
  logic        buf_release_id;
  logic        entry_valid;
  logic        entry_pop;
  logic        entry_marker;
  logic        entry_buffer;
  logic [8:0]  entry_index;
  logic [15:0] entry_base;
  logic [3:0]  entry_phase;
  logic [9:0]  entry_count;
  logic [1:0]  entry_view;
  logic        entry_coef_ok;
  logic [7:0]  entry_seq;

  fringe_timer u_fringe_timer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fringe            (fringe),
    .sweep             (sweep),
    .now               (now),
    .inst_valid        (inst_valid),
    .inst_index        (inst_index),
    .inst_time         (inst_time),
    .ring_count        (ring_count),
    .view              (view),
    .coef_ok           (kernel_valid & twiddle_valid),
    .flush             (bist_busy),
    .buf_release_valid (buf_release_valid),
    .buf_release_id    (buf_release_id),
    .entry_valid       (entry_valid),
    .entry_pop         (entry_pop),
    .entry_marker      (entry_marker),
    .entry_buffer      (entry_buffer),
    .entry_index       (entry_index),
    .entry_base        (entry_base),
    .entry_phase       (entry_phase),
    .entry_count       (entry_count),
    .entry_view        (entry_view),
    .entry_coef_ok     (entry_coef_ok),
    .entry_seq         (entry_seq),
    .crossing_dropped  (crossing_dropped),
    .sweep_dropped     (sweep_dropped),
    .sweep_accepted    (sweep_accepted)
  );

  // Resampler
  logic        kernel_rd_req;
  logic [8:0]  kernel_rd_addr;
  logic [63:0] coef_rd_data;
  logic        ifg_write_en;
  logic        ifg_write_buffer;
  logic [8:0]  ifg_write_addr;
  logic [63:0] ifg_write_data;
  logic        sweep_valid;
  logic        sweep_ready;
  logic        sweep_buffer;
  logic [9:0]  sweep_count;
  logic [1:0]  sweep_view;
  logic        sweep_coef_ok;
  logic [7:0]  sweep_seq;

  resampler #(
    .LANES (LANES)
  ) u_resampler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .flush            (bist_busy),
    .scan_en          (scan_en),
    .entry_valid      (entry_valid),
    .entry_pop        (entry_pop),
    .entry_marker     (entry_marker),
    .entry_buffer     (entry_buffer),
    .entry_index      (entry_index),
    .entry_base       (entry_base),
    .entry_phase      (entry_phase),
    .entry_count      (entry_count),
    .entry_view       (entry_view),
    .entry_coef_ok    (entry_coef_ok),
    .entry_seq        (entry_seq),
    .ring_backlog     (ring_backlog),
    .ring_rd_req      (ring_rd_req),
    .ring_rd_addr     (ring_rd_addr),
    .ring_rd_data     (ring_rd_data),
    .kernel_rd_req    (kernel_rd_req),
    .kernel_rd_addr   (kernel_rd_addr),
    .kernel_rd_data   (coef_rd_data),
    .ifg_write_en     (ifg_write_en),
    .ifg_write_buffer (ifg_write_buffer),
    .ifg_write_addr   (ifg_write_addr),
    .ifg_write_data   (ifg_write_data),
    .sweep_valid      (sweep_valid),
    .sweep_ready      (sweep_ready),
    .sweep_buffer     (sweep_buffer),
    .sweep_count      (sweep_count),
    .sweep_view       (sweep_view),
    .sweep_coef_ok    (sweep_coef_ok),
    .sweep_seq        (sweep_seq)
  );

  // Kernel and twiddle memory port
  logic        twiddle_rd_req;
  logic [8:0]  twiddle_rd_addr;
  logic        twiddle_rd_gnt;
  logic        coef_mem_en;
  logic        coef_write_en;
  logic [8:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic [63:0] coef_rdata;

  coef_port u_coef_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .kernel_rd_req   (kernel_rd_req),
    .kernel_rd_addr  (kernel_rd_addr),
    .twiddle_rd_req  (twiddle_rd_req),
    .twiddle_rd_addr (twiddle_rd_addr),
    .twiddle_rd_gnt  (twiddle_rd_gnt),
    .rd_data         (coef_rd_data),
    .write_req       (coef_write_req),
    .write_addr      (coef_write_addr),
    .write_data      (coef_write_data),
    .write_gnt       (coef_write_gnt),
    .invalidate      (bist_done),
    .kernel_valid    (kernel_valid),
    .twiddle_valid   (twiddle_valid),
    .coef_mem_en     (coef_mem_en),
    .coef_write_en   (coef_write_en),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (coef_rdata)
  );

  // FFT engine with butterfly and calibrator
  logic        ifg_read_en;
  logic        ifg_read_buffer;
  logic [8:0]  ifg_read_addr;
  logic [63:0] ifg0_rdata;
  logic [63:0] ifg1_rdata;
  logic        bank0_mem_en;
  logic        bank0_write_en;
  logic [7:0]  bank0_addr;
  logic [47:0] bank0_wdata;
  logic [47:0] bank0_rdata;
  logic        bank1_mem_en;
  logic        bank1_write_en;
  logic [7:0]  bank1_addr;
  logic [47:0] bank1_wdata;
  logic [47:0] bank1_rdata;
  logic        hot_mem_en;
  logic        hot_write_en;
  logic [8:0]  hot_addr;
  logic [63:0] hot_wdata;
  logic [63:0] hot_rdata;
  logic        cold_mem_en;
  logic        cold_write_en;
  logic [8:0]  cold_addr;
  logic [63:0] cold_wdata;
  logic [63:0] cold_rdata;
  logic        tx_valid;
  logic [15:0] tx_data;
  logic        tx_last;
  logic        tx_ready;

  fft_engine u_fft_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .flush             (bist_busy),
    .scan_en           (scan_en),
    .band_start        (band_start),
    .avg_shift         (avg_shift),
    .sweep_valid       (sweep_valid),
    .sweep_ready       (sweep_ready),
    .sweep_buffer      (sweep_buffer),
    .sweep_count       (sweep_count),
    .sweep_view        (sweep_view),
    .sweep_coef_ok     (sweep_coef_ok),
    .sweep_seq         (sweep_seq),
    .buf_release_valid (buf_release_valid),
    .buf_release_id    (buf_release_id),
    .ifg_read_en       (ifg_read_en),
    .ifg_read_buffer   (ifg_read_buffer),
    .ifg_read_addr     (ifg_read_addr),
    .ifg0_rdata        (ifg0_rdata),
    .ifg1_rdata        (ifg1_rdata),
    .twiddle_rd_req    (twiddle_rd_req),
    .twiddle_rd_addr   (twiddle_rd_addr),
    .twiddle_rd_gnt    (twiddle_rd_gnt),
    .twiddle_rd_data   (coef_rd_data),
    .bank0_mem_en      (bank0_mem_en),
    .bank0_write_en    (bank0_write_en),
    .bank0_addr        (bank0_addr),
    .bank0_wdata       (bank0_wdata),
    .bank0_rdata       (bank0_rdata),
    .bank1_mem_en      (bank1_mem_en),
    .bank1_write_en    (bank1_write_en),
    .bank1_addr        (bank1_addr),
    .bank1_wdata       (bank1_wdata),
    .bank1_rdata       (bank1_rdata),
    .hot_mem_en        (hot_mem_en),
    .hot_write_en      (hot_write_en),
    .hot_addr          (hot_addr),
    .hot_wdata         (hot_wdata),
    .hot_rdata         (hot_rdata),
    .cold_mem_en       (cold_mem_en),
    .cold_write_en     (cold_write_en),
    .cold_addr         (cold_addr),
    .cold_wdata        (cold_wdata),
    .cold_rdata        (cold_rdata),
    .invalidate        (bist_done),
    .hot_valid         (hot_valid),
    .cold_valid        (cold_valid),
    .tx_valid          (tx_valid),
    .tx_data           (tx_data),
    .tx_last           (tx_last),
    .tx_ready          (tx_ready),
    .idle              (fft_idle)
  );

  // Output link
  link_tx u_link_tx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_last        (tx_last),
    .tx_ready       (tx_ready),
    .status_request (status_request),
    .status_words   ({threshold, band_start, avg_shift, view, deglitch_en, status_words}),
    .spectrum_idle  (tx_spectrum_idle),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_clk        (out_clk)
  );

  // Memory BIST
  logic       bist_en;
  logic [7:0] bist_mem_en;
  logic       bist_write_en;
  logic [8:0] bist_addr;
  logic       bist_data_even;
  logic       bist_data_odd;
  logic [7:0] bist_check;
  logic [7:0] bist_expect_even;
  logic [7:0] bist_expect_odd;
  logic [7:0] bist_error;

  mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .inject           (bist_inject),
    .datapath_idle    (fft_idle & tx_spectrum_idle),
    .busy             (bist_busy),
    .done             (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_error       (bist_error)
  );

  // Interferogram buffer ports: the resampler writes one buffer while the FFT engine reads the other
  logic        ifg0_write;
  logic        ifg1_write;
  logic        ifg0_read;
  logic        ifg1_read;
  logic        ifg0_mem_en;
  logic        ifg1_mem_en;
  logic [8:0]  ifg0_addr;
  logic [8:0]  ifg1_addr;

  assign ifg0_write  = ifg_write_en & ~ifg_write_buffer;
  assign ifg1_write  = ifg_write_en & ifg_write_buffer;
  assign ifg0_read   = ifg_read_en & ~ifg_read_buffer;
  assign ifg1_read   = ifg_read_en & ifg_read_buffer;
  assign ifg0_mem_en = ifg0_write | ifg0_read;
  assign ifg1_mem_en = ifg1_write | ifg1_read;
  assign ifg0_addr   = ifg0_write ? ifg_write_addr : ifg_read_addr;
  assign ifg1_addr   = ifg1_write ? ifg_write_addr : ifg_read_addr;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(ifg0_write && ifg0_read)) else $error("u_ifg0 written and read in one cycle");
      assert (!(ifg1_write && ifg1_read)) else $error("u_ifg1 written and read in one cycle");
    end
  end

  // SRAMs, in the order of the BIST vectors
  sram_512x64 u_ring (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mem_en           (ring_mem_en),
    .write_en         (ring_write_en),
    .addr             (ring_addr),
    .wdata            (ring_wdata),
    .rdata            (ring_rdata),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en[0]),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check[0]),
    .bist_expect_even (bist_expect_even[0]),
    .bist_expect_odd  (bist_expect_odd[0]),
    .bist_error       (bist_error[0])
  );

  sram_512x64 u_coef (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mem_en           (coef_mem_en),
    .write_en         (coef_write_en),
    .addr             (coef_addr),
    .wdata            (coef_wdata),
    .rdata            (coef_rdata),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en[1]),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check[1]),
    .bist_expect_even (bist_expect_even[1]),
    .bist_expect_odd  (bist_expect_odd[1]),
    .bist_error       (bist_error[1])
  );

  sram_512x64 u_ifg0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mem_en           (ifg0_mem_en),
    .write_en         (ifg0_write),
    .addr             (ifg0_addr),
    .wdata            (ifg_write_data),
    .rdata            (ifg0_rdata),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en[2]),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check[2]),
    .bist_expect_even (bist_expect_even[2]),
    .bist_expect_odd  (bist_expect_odd[2]),
    .bist_error       (bist_error[2])
  );

  sram_512x64 u_ifg1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mem_en           (ifg1_mem_en),
    .write_en         (ifg1_write),
    .addr             (ifg1_addr),
    .wdata            (ifg_write_data),
    .rdata            (ifg1_rdata),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en[3]),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check[3]),
    .bist_expect_even (bist_expect_even[3]),
    .bist_expect_odd  (bist_expect_odd[3]),
    .bist_error       (bist_error[3])
  );

  sram_256x48 u_fftbank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mem_en           (bank0_mem_en),
    .write_en         (bank0_write_en),
    .addr             (bank0_addr),
    .wdata            (bank0_wdata),
    .rdata            (bank0_rdata),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en[4]),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr[7:0]),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check[4]),
    .bist_expect_even (bist_expect_even[4]),
    .bist_expect_odd  (bist_expect_odd[4]),
    .bist_error       (bist_error[4])
  );

  sram_256x48 u_fftbank1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mem_en           (bank1_mem_en),
    .write_en         (bank1_write_en),
    .addr             (bank1_addr),
    .wdata            (bank1_wdata),
    .rdata            (bank1_rdata),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en[5]),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr[7:0]),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check[5]),
    .bist_expect_even (bist_expect_even[5]),
    .bist_expect_odd  (bist_expect_odd[5]),
    .bist_error       (bist_error[5])
  );

  sram_512x64 u_calhot (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mem_en           (hot_mem_en),
    .write_en         (hot_write_en),
    .addr             (hot_addr),
    .wdata            (hot_wdata),
    .rdata            (hot_rdata),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en[6]),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check[6]),
    .bist_expect_even (bist_expect_even[6]),
    .bist_expect_odd  (bist_expect_odd[6]),
    .bist_error       (bist_error[6])
  );

  sram_512x64 u_calcold (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mem_en           (cold_mem_en),
    .write_en         (cold_write_en),
    .addr             (cold_addr),
    .wdata            (cold_wdata),
    .rdata            (cold_rdata),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en[7]),
    .bist_write_en    (bist_write_en),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bist_check       (bist_check[7]),
    .bist_expect_even (bist_expect_even[7]),
    .bist_expect_odd  (bist_expect_odd[7]),
    .bist_error       (bist_error[7])
  );

endmodule
