// Configuration and status registers
module cfg_regs (
  input  logic          clk,
  input  logic          rst_n,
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
      band_start  <= 9'd64;
      threshold   <= {4{16'hFFFF}};
    end else if (reg_write) begin
      case (reg_addr)
        AddrCtrl:      deglitch_en <= reg_data[0];
        AddrView:      view        <= reg_data[1:0];
        AddrAvgShift:  avg_shift   <= reg_data[2:0];
        AddrBandStart: band_start  <= reg_data[8:0];
        8'h04:         threshold[15:0]  <= reg_data;
        8'h05:         threshold[31:16] <= reg_data;
        8'h06:         threshold[47:32] <= reg_data;
        8'h07:         threshold[63:48] <= reg_data;
        default: begin
        end
      endcase
    end
  end

  // Saturating event counters
  assign spike_sum = {1'b0, spike_count} + {14'd0, spikes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps_dropped    <= 16'd0;
      crossings_dropped <= 16'd0;
      configs_ignored   <= 16'd0;
      link_errors       <= 16'd0;
      spike_count       <= 16'd0;
      sweeps_accepted   <= 16'd0;
    end else begin
      if (sweep_dropped && sweeps_dropped != 16'hFFFF) begin
        sweeps_dropped <= sweeps_dropped + 16'd1;
      end
      if (crossing_dropped && crossings_dropped != 16'hFFFF) begin
        crossings_dropped <= crossings_dropped + 16'd1;
      end
      if (config_ignored && configs_ignored != 16'hFFFF) begin
        configs_ignored <= configs_ignored + 16'd1;
      end
      if (link_error && link_errors != 16'hFFFF) begin
        link_errors <= link_errors + 16'd1;
      end
      if (sweep_accepted && sweeps_accepted != 16'hFFFF) begin
        sweeps_accepted <= sweeps_accepted + 16'd1;
      end
      spike_count <= spike_sum[16] ? 16'hFFFF : spike_sum[15:0];
    end
  end

  // Status packet words 1 to 7
  assign flags = {5'd0, bist_busy, cold_valid, hot_valid, twiddle_valid, kernel_valid};

  assign status_words = {sweeps_accepted, flags, spike_count, link_errors,
                         configs_ignored, crossings_dropped, sweeps_dropped};

endmodule
