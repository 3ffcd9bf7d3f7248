// Configuration and status registers
module cfg_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [15:0]   reg_data,
  output logic          deglitch_en,
  output logic [1:0]    view,
  output logic [2:0]    avg_shift,
  output logic [8:0]    band_start,
  output logic [63:0]   threshold,
  input  logic          sweep_dropped,
  input  logic          crossing_dropped,
  input  logic          config_ignored,
  input  logic          link_error,
  input  logic [2:0]    spikes,
  input  logic          sweep_accepted,
  input  logic          kernel_valid,
  input  logic          twiddle_valid,
  input  logic [3:0]    hot_valid,
  input  logic [3:0]    cold_valid,
  input  logic          bist_busy,
  output logic [111:0]  status_words
);

  localparam logic [7:0] AddrCtrl      = 8'h00;
  localparam logic [7:0] AddrView      = 8'h01;
  localparam logic [7:0] AddrAvgShift  = 8'h02;
  localparam logic [7:0] AddrBandStart = 8'h03;

  logic [15:0] sweeps_dropped;
  logic [15:0] crossings_dropped;
  logic [15:0] configs_ignored;
  logic [15:0] link_errors;
  logic [15:0] spike_count;
  logic [15:0] sweeps_accepted;
  logic [16:0] spike_sum;
  logic [15:0] flags;

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deglitch_en <= 1'b1;
      view        <= 2'd0;
      avg_shift   <= 3'd3;
    end else if (reg_write) begin
      case (reg_addr)
        AddrCtrl:     deglitch_en <= reg_data[0];
        AddrView:     view        <= reg_data[1:0];
        AddrAvgShift: avg_shift   <= reg_data[2:0];
        default: begin
        end
      endcase
    end
  end

  // Gate the wide registers, one gate for each address
  // Their gates also open in reset. The reset values are not zero, and a reset held low from
  // power-up gives the flops no reset edge in simulation, only clock edges.
  logic band_clk;

  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (!rst_n || (reg_write && reg_addr == AddrBandStart)),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n)
      band_start <= 9'd64;
    else
      band_start <= reg_data[8:0];
  end

  for (genvar detector = 0; detector < 4; detector++) begin : g_threshold
    logic        threshold_clk;
    logic [15:0] threshold_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (reg_write && reg_addr == 8'(4 + detector))),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n)
        threshold_q <= 16'hFFFF;
      else
        threshold_q <= reg_data;
    end

    assign threshold[16*detector +: 16] = threshold_q;
  end

  // Saturating event counters, each behind its own gate
  logic [4:0]  event_seen;
  logic [15:0] event_count [5];

  assign event_seen = {sweep_accepted, link_error, config_ignored, crossing_dropped, sweep_dropped};

  for (genvar counter = 0; counter < 5; counter++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_seen[counter] && count_q != 16'hFFFF),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n)
        count_q <= 16'd0;
      else
        count_q <= count_q + 16'd1;
    end

    assign event_count[counter] = count_q;
  end

  assign sweeps_dropped    = event_count[0];
  assign crossings_dropped = event_count[1];
  assign configs_ignored   = event_count[2];
  assign link_errors       = event_count[3];
  assign sweeps_accepted   = event_count[4];

  // Add the patched samples of each released instant
  logic spike_clk;

  assign spike_sum = {1'b0, spike_count} + {14'd0, spikes};

  clock_gate u_spike_gate (
    .clk         (clk),
    .enable      (spikes != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (spike_clk)
  );

  always_ff @(posedge spike_clk or negedge rst_n) begin
    if (!rst_n)
      spike_count <= 16'd0;
    else
      spike_count <= spike_sum[16] ? 16'hFFFF : spike_sum[15:0];
  end

  // Status packet words 1 to 7
  assign flags = {5'd0, bist_busy, cold_valid, hot_valid, twiddle_valid, kernel_valid};

  assign status_words = {sweeps_accepted, flags, spike_count, link_errors,
                         configs_ignored, crossings_dropped, sweeps_dropped};

endmodule
