// Spectrum calibrator
module calibrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        datapath_clk,
  input  logic        start,
  input  logic [1:0]  detector,
  input  logic [1:0]  view,
  input  logic [7:0]  sweep_seq,
  input  logic [8:0]  band_start,
  input  logic [2:0]  avg_shift,
  input  logic        invalidate,
  output logic [3:0]  hot_valid,
  output logic [3:0]  cold_valid,
  output logic        bank_read,
  output logic        bank_select,
  output logic [7:0]  bank_addr,
  input  logic [47:0] bank0_rdata,
  input  logic [47:0] bank1_rdata,
  output logic        hot_mem_en,
  output logic        hot_write_en,
  output logic [8:0]  hot_addr,
  output logic [63:0] hot_wdata,
  input  logic [63:0] hot_rdata,
  output logic        cold_mem_en,
  output logic        cold_write_en,
  output logic [8:0]  cold_addr,
  output logic [63:0] cold_wdata,
  input  logic [63:0] cold_rdata,
  output logic [47:0] difference,
  output logic [47:0] gain,
  input  logic [48:0] numerator,
  input  logic [48:0] denominator,
  output logic        tx_valid,
  output logic [15:0] tx_data,
  output logic        tx_last,
  input  logic        tx_ready,
  output logic        reads_done,
  output logic        idle
);

  localparam int UNITS = 6;
  localparam int FIFO_DEPTH = 8;
  // Bins issued and not yet sent may fill every divider unit and the result
  // FIFO but no more, so that a unit has always passed its result on before
  // it is loaded again.
  localparam int CREDIT = UNITS + FIFO_DEPTH;

  // Parameters of the detector in work
  logic       running;
  logic       scene;
  logic       update_hot;
  logic [1:0] detector_q;
  logic [7:0] sequence_q;
  logic [8:0] band_q;
  logic [2:0] shift_q;
  logic       average_valid;
  logic       start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      scene         <= 1'b0;
      update_hot    <= 1'b0;
      detector_q    <= 2'd0;
      sequence_q    <= 8'd0;
      band_q        <= 9'd0;
      shift_q       <= 3'd0;
      average_valid <= 1'b0;
    end else begin
      scene         <= !(view == 2'd1 || view == 2'd2);
      update_hot    <= view == 2'd1;
      detector_q    <= detector;
      sequence_q    <= sweep_seq;
      band_q        <= band_start;
      shift_q       <= avg_shift;
      average_valid <= view == 2'd1 ? hot_valid[detector] : cold_valid[detector];
    end
  end

  // Issue one bin every three cycles while credit lasts
  logic [7:0] bin;
  logic [1:0] slot;
  logic [3:0] outstanding;
  logic       issue;
  logic       bin_sent;
  logic [8:0] bin_index;

  assign issue       = running && slot == 2'd0 && (!scene || outstanding < 4'(CREDIT));
  assign bin_index   = band_q + {2'b00, bin[6:0]};
  assign bank_read   = issue;
  assign bank_select = ^bin_index;
  assign bank_addr   = bin_index[8:1];
  assign reads_done  = issue && bin == 8'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      slot        <= 2'd0;
      outstanding <= 4'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
        slot    <= 2'd0;
      end else if (issue) begin
        running <= bin != 8'd127;
        slot    <= 2'd1;
      end else if (slot != 2'd0) begin
        slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
      end

      if (issue && scene && !bin_sent)
        outstanding <= outstanding + 4'd1;
      else if (bin_sent && !(issue && scene))
        outstanding <= outstanding - 4'd1;
    end
  end

  // Count the bins issued
  logic bin_clk;

  clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (start || issue),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n)
      bin <= 8'd0;
    else
      bin <= start ? 8'd0 : bin + 8'd1;
  end

  // Track each bin to its read data
  logic [3:1] track_valid;
  logic [3:1] track_parity;
  logic [6:0] track_bin [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      track_valid <= '0;
    else
      track_valid <= {track_valid[2:1], issue};
  end

  always_ff @(posedge clk) begin
    track_parity <= {track_parity[2:1], bank_select};
    track_bin[1] <= bin[6:0];
    track_bin[2] <= track_bin[1];
    track_bin[3] <= track_bin[2];
  end

  // Split the read words
  logic signed [23:0] x_real;
  logic signed [23:0] x_imag;
  logic signed [31:0] hot_real;
  logic signed [31:0] hot_imag;
  logic signed [31:0] cold_real;
  logic signed [31:0] cold_imag;

  always_comb begin
    x_real    = track_parity[3] ? bank1_rdata[23:0]  : bank0_rdata[23:0];
    x_imag    = track_parity[3] ? bank1_rdata[47:24] : bank0_rdata[47:24];
    hot_real  = hot_rdata[31:0];
    hot_imag  = hot_rdata[63:32];
    cold_real = cold_rdata[31:0];
    cold_imag = cold_rdata[63:32];
  end

  // Update view: running average
  logic               update_valid;
  logic [6:0]         update_bin;
  logic signed [31:0] base_real;
  logic signed [31:0] base_imag;
  logic signed [32:0] step_real;
  logic signed [32:0] step_imag;
  logic signed [31:0] average_real;
  logic signed [31:0] average_imag;
  logic [2:0]         shift_eff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= track_valid[3] && !scene;
  end

  always_ff @(posedge clk)
    update_bin <= track_bin[3];

  // Start an invalid average at zero with no weighting, so that A' = S
  logic signed [31:0] old_real;
  logic signed [31:0] old_imag;

  always_comb begin
    old_real = 32'sd0;
    old_imag = 32'sd0;
    if (average_valid) begin
      old_real = update_hot ? hot_real : cold_real;
      old_imag = update_hot ? hot_imag : cold_imag;
    end
  end

  always_ff @(posedge datapath_clk) begin
    base_real <= old_real;
    base_imag <= old_imag;
    step_real <= 33'($signed({x_real, 8'h00})) - 33'(old_real);
    step_imag <= 33'($signed({x_imag, 8'h00})) - 33'(old_imag);
  end

  assign shift_eff    = average_valid ? shift_q : 3'd0;
  assign average_real = 32'(33'(base_real) + (step_real >>> shift_eff));
  assign average_imag = 32'(33'(base_imag) + (step_imag >>> shift_eff));

  // Drive the average memories: reads on issue, write-back four cycles after the read
  logic [8:0]  average_addr;
  logic [63:0] average_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hot_mem_en    <= 1'b0;
      cold_mem_en   <= 1'b0;
      hot_write_en  <= 1'b0;
      cold_write_en <= 1'b0;
    end else begin
      hot_mem_en    <= (issue && (scene || update_hot)) || (update_valid && update_hot);
      cold_mem_en   <= (issue && (scene || !update_hot)) || (update_valid && !update_hot);
      hot_write_en  <= update_valid && update_hot;
      cold_write_en <= update_valid && !update_hot;
    end
  end

  always_ff @(posedge clk)
    average_addr <= {detector_q, update_valid ? update_bin : bin[6:0]};

  always_ff @(posedge datapath_clk)
    average_wdata <= {average_imag, average_real};

  assign hot_addr   = average_addr;
  assign cold_addr  = average_addr;
  assign hot_wdata  = average_wdata;
  assign cold_wdata = average_wdata;

  // Mark the view valid with the write of the last bin
  logic       valid_clk;
  logic [3:0] detector_bit;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (invalidate || (update_valid && update_bin == 7'd127)),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  assign detector_bit = 4'd1 << detector_q;

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      hot_valid  <= 4'd0;
      cold_valid <= 4'd0;
    end else if (invalidate) begin
      hot_valid  <= 4'd0;
      cold_valid <= 4'd0;
    end else begin
      hot_valid  <= hot_valid | (update_hot ? detector_bit : 4'd0);
      cold_valid <= cold_valid | (update_hot ? 4'd0 : detector_bit);
    end
  end

  // Scene view: D and G terms
  function automatic logic [23:0] saturate(input logic signed [24:0] value);
    if (value[24] != value[23])
      return value[24] ? 24'h800000 : 24'h7fffff;
    return value[23:0];
  endfunction

  logic signed [24:0] offset_real;
  logic signed [24:0] offset_imag;
  logic signed [24:0] span_real;
  logic signed [24:0] span_imag;

  always_ff @(posedge datapath_clk) begin
    offset_real <= 25'(x_real) - 25'($signed(cold_real[31:8]));
    offset_imag <= 25'(x_imag) - 25'($signed(cold_imag[31:8]));
    span_real   <= 25'((33'(hot_real) - 33'(cold_real)) >>> 8);
    span_imag   <= 25'((33'(hot_imag) - 33'(cold_imag)) >>> 8);
    difference  <= {saturate(offset_imag), saturate(offset_real)};
    gain        <= {saturate(span_imag), saturate(span_real)};
  end

  // Follow the bin through the butterfly multipliers
  logic [9:4] scene_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scene_valid <= '0;
    else
      scene_valid <= {scene_valid[8:4], track_valid[3] && scene};
  end

  // Take the magnitude of the numerator
  logic        magnitude_valid;
  logic [47:0] magnitude;
  logic [47:0] divisor;
  logic        negative;
  logic        divisor_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= scene_valid[9];
  end

  always_ff @(posedge datapath_clk) begin
    magnitude    <= numerator[48] ? 48'(-numerator) : numerator[47:0];
    negative     <= numerator[48];
    divisor      <= denominator[47:0];
    divisor_zero <= denominator == 49'd0;
  end

  // Divide in six rotating units, one quotient bit a cycle
  // A unit holds the remainder, the divisor and a 16-bit register that
  // shifts the last dividend bits out and the quotient bits in. The first
  // quotient bit is weight 2^15 and only flags saturation.
  logic [2:0]  load_unit;
  logic [2:0]  take_unit;
  logic [4:0]  steps [UNITS];
  logic        done [UNITS];
  logic [47:0] remainder [UNITS];
  logic [47:0] unit_divisor [UNITS];
  logic [15:0] quotient [UNITS];
  logic        unit_negative [UNITS];
  logic        unit_zero [UNITS];
  logic        take;
  logic        fifo_full;

  assign take = done[take_unit] && !fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_unit <= 3'd0;
      take_unit <= 3'd0;
    end else begin
      if (magnitude_valid)
        load_unit <= load_unit == 3'(UNITS - 1) ? 3'd0 : load_unit + 3'd1;
      if (take)
        take_unit <= take_unit == 3'(UNITS - 1) ? 3'd0 : take_unit + 3'd1;
    end
  end

  // The units' enables imply the datapath enable, so their gates run from the core clock
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic        load;
    logic [48:0] trial;
    logic        divisor_clk;
    logic        remainder_clk;
    logic [4:0]  steps_q;
    logic [47:0] remainder_q;
    logic [15:0] quotient_q;
    logic [47:0] divisor_q;
    logic        negative_q;
    logic        zero_q;

    // The trial difference stays within 49 bits because the remainder is below the divisor
    assign load  = magnitude_valid && load_unit == 3'(u);
    assign trial = {remainder[u], quotient[u][15]} - {1'b0, unit_divisor[u]};

    clock_gate u_divisor_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (divisor_clk)
    );

    clock_gate u_remainder_gate (
      .clk         (clk),
      .enable      (load || steps[u] != 5'd0),
      .test_enable (scan_en),
      .gated_clk   (remainder_clk)
    );

    always_ff @(posedge divisor_clk) begin
      divisor_q  <= divisor;
      negative_q <= negative;
      zero_q     <= divisor_zero;
    end

    always_ff @(posedge remainder_clk or negedge rst_n) begin
      if (!rst_n)
        steps_q <= 5'd0;
      else
        steps_q <= load ? 5'd16 : steps_q - 5'd1;
    end

    always_ff @(posedge remainder_clk) begin
      if (load) begin
        remainder_q <= {3'b000, magnitude[47:3]};
        quotient_q  <= {magnitude[2:0], 13'd0};
      end else begin
        if (!trial[48])
          remainder_q <= trial[47:0];
        else
          remainder_q <= {remainder_q[46:0], quotient_q[15]};
        quotient_q <= {quotient_q[14:0], !trial[48]};
      end
    end

    // Flag the result until it is taken
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        done[u] <= 1'b0;
      else if (load)
        done[u] <= 1'b0;
      else if (steps[u] != 5'd0)
        done[u] <= steps[u] == 5'd1;
      else if (take && take_unit == 3'(u))
        done[u] <= 1'b0;
    end

    assign steps[u]         = steps_q;
    assign remainder[u]     = remainder_q;
    assign quotient[u]      = quotient_q;
    assign unit_divisor[u]  = divisor_q;
    assign unit_negative[u] = negative_q;
    assign unit_zero[u]     = zero_q;
  end

  // Round off the quotient to the output format
  logic [15:0] result;
  logic [15:0] magnitude_q;

  always_comb begin
    magnitude_q = {1'b0, quotient[take_unit][14:0]};
    if (unit_zero[take_unit])
      result = 16'h7fff;
    else if (quotient[take_unit][15])
      result = unit_negative[take_unit] ? 16'h8000 : 16'h7fff;
    else
      result = unit_negative[take_unit] ? -magnitude_q : magnitude_q;
  end

  // Queue results for the link
  logic [15:0] fifo_data [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        fifo_pop;

  assign fifo_full = fifo_count == 4'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 3'd0;
      fifo_read  <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (take)
        fifo_write <= fifo_write + 3'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 3'd1;
      if (take && !fifo_pop)
        fifo_count <= fifo_count + 4'd1;
      else if (fifo_pop && !take)
        fifo_count <= fifo_count - 4'd1;
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo_entry
    logic        entry_clk;
    logic [15:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take && fifo_write == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= result;

    assign fifo_data[e] = word;
  end

  // Count the bins where hot equals cold
  logic [7:0] zero_count;
  logic       zero_clk;

  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (start || (take && unit_zero[take_unit])),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  always_ff @(posedge zero_clk or negedge rst_n) begin
    if (!rst_n)
      zero_count <= 8'd0;
    else
      zero_count <= start ? 8'd0 : zero_count + 8'd1;
  end

  // Send header, bins and trailer
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_BINS,
    SEND_TRAILER
  } send_state_t;

  send_state_t send_state;
  logic [7:0]  sent;

  assign bin_sent = send_state == SEND_BINS && fifo_count != 4'd0 && tx_ready;
  assign fifo_pop = bin_sent;

  always_comb begin
    tx_valid = 1'b0;
    tx_last  = 1'b0;
    tx_data  = 16'h0000;
    case (send_state)
      SEND_HEADER: begin
        tx_valid = 1'b1;
        tx_data  = {4'h1, detector_q, 2'b00, sequence_q};
      end
      SEND_BINS: begin
        tx_valid = fifo_count != 4'd0;
        tx_data  = fifo_data[fifo_read];
      end
      SEND_TRAILER: begin
        tx_valid = 1'b1;
        tx_last  = 1'b1;
        tx_data  = {8'h00, zero_count};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      sent       <= 8'd0;
    end else begin
      case (send_state)
        SEND_IDLE:
          if (start && !(view == 2'd1 || view == 2'd2)) begin
            send_state <= SEND_HEADER;
            sent       <= 8'd0;
          end
        SEND_HEADER:
          if (tx_ready)
            send_state <= SEND_BINS;
        SEND_BINS:
          if (bin_sent) begin
            sent <= sent + 8'd1;
            if (sent == 8'd127)
              send_state <= SEND_TRAILER;
          end
        SEND_TRAILER:
          if (tx_ready)
            send_state <= SEND_IDLE;
      endcase
    end
  end

  // Report idle once every bin has left
  logic units_busy;

  always_comb begin
    units_busy = 1'b0;
    for (int u = 0; u < UNITS; u++)
      units_busy = units_busy || steps[u] != 5'd0 || done[u];
  end

  assign idle = !running && track_valid == '0 && !update_valid && scene_valid == '0 &&
                !magnitude_valid && !units_busy && fifo_count == 4'd0 && send_state == SEND_IDLE;

  // Check the credit rule
  logic unit_holds_result;

  assign unit_holds_result = steps[load_unit] != 5'd0 || (done[load_unit] && !(take && take_unit == load_unit));

  always_ff @(posedge clk)
    if (rst_n)
      assert (!(magnitude_valid && unit_holds_result))
        else $error("calibrator: divider unit reloaded before its result was taken");

endmodule
