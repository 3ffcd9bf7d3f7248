// FFT engine
module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic [8:0]  band_start,
  input  logic [2:0]  avg_shift,
  input  logic        sweep_valid,
  output logic        sweep_ready,
  input  logic        sweep_buffer,
  input  logic [9:0]  sweep_count,
  input  logic [1:0]  sweep_view,
  input  logic        sweep_coef_ok,
  input  logic [7:0]  sweep_seq,
  output logic        buf_release_valid,
  output logic        buf_release_id,
  output logic        ifg_read_en,
  output logic        ifg_read_buffer,
  output logic [8:0]  ifg_read_addr,
  input  logic [63:0] ifg0_rdata,
  input  logic [63:0] ifg1_rdata,
  output logic        twiddle_rd_req,
  output logic [8:0]  twiddle_rd_addr,
  input  logic        twiddle_rd_gnt,
  input  logic [63:0] twiddle_rd_data,
  output logic        bank0_mem_en,
  output logic        bank0_write_en,
  output logic [7:0]  bank0_addr,
  output logic [47:0] bank0_wdata,
  input  logic [47:0] bank0_rdata,
  output logic        bank1_mem_en,
  output logic        bank1_write_en,
  output logic [7:0]  bank1_addr,
  output logic [47:0] bank1_wdata,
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
  input  logic        invalidate,
  output logic [3:0]  hot_valid,
  output logic [3:0]  cold_valid,
  output logic        tx_valid,
  output logic [15:0] tx_data,
  output logic        tx_last,
  input  logic        tx_ready,
  output logic        idle
);

  // Stages 7 and 8 use a twiddle word every four cycles, and a burst of 12
  // kernel reads with a held write behind it blocks the port for 13 cycles.
  localparam int TWIDDLE_DEPTH = 6;

  // Gate the datapath clock while the engine and calibrator are idle
  logic datapath_enable;
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Sweep in work and one pending
  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    LOAD,
    TRANSFORM,
    CALIBRATE
  } state_t;

  state_t      state;
  logic        pending_valid;
  logic        pending_buffer;
  logic [9:0]  pending_count;
  logic [1:0]  pending_view;
  logic        pending_coef_ok;
  logic [7:0]  pending_seq;
  logic        current_valid;
  logic        current_buffer;
  logic [9:0]  current_count;
  logic [1:0]  current_view;
  logic        current_coef_ok;
  logic [7:0]  current_seq;
  logic [1:0]  detector;
  logic [8:0]  band_q;
  logic [2:0]  shift_q;
  logic        needed;
  logic        calibrator_idle;
  logic        calibrator_started;
  logic        reads_done;
  logic        last_load;
  logic        last_stage;

  logic promote;

  assign sweep_ready = !pending_valid && !flush;
  assign promote     = state == IDLE && !current_valid && pending_valid && !flush;

  always_comb begin
    needed = current_coef_ok && current_count != 10'd0;
    if (!(current_view == 2'd1 || current_view == 2'd2))
      needed = needed && hot_valid[detector] && cold_valid[detector];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (flush)
      pending_valid <= 1'b0;
    else if (sweep_valid && sweep_ready)
      pending_valid <= 1'b1;
    else if (promote)
      pending_valid <= 1'b0;
  end

  // Take the pending sweep
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (sweep_valid && sweep_ready),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_buffer  <= 1'b0;
      pending_count   <= 10'd0;
      pending_view    <= 2'd0;
      pending_coef_ok <= 1'b0;
      pending_seq     <= 8'd0;
    end else begin
      pending_buffer  <= sweep_buffer;
      pending_count   <= sweep_count;
      pending_view    <= sweep_view;
      pending_coef_ok <= sweep_coef_ok;
      pending_seq     <= sweep_seq;
    end
  end

  // Promote the pending sweep to the current one
  logic current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_buffer  <= 1'b0;
      current_count   <= 10'd0;
      current_view    <= 2'd0;
      current_coef_ok <= 1'b0;
      current_seq     <= 8'd0;
    end else begin
      current_buffer  <= pending_buffer;
      current_count   <= pending_count;
      current_view    <= pending_view;
      current_coef_ok <= pending_coef_ok;
      current_seq     <= pending_seq;
    end
  end

  // Sample the band and the averaging weight in every decision cycle
  // The calibrator takes them only at its start, which always follows a decision that loads the
  // detector, so the cycles that decide against a detector may load them too. The enable then comes
  // straight from the state flops and not from the late hot and cold flags behind needed.
  logic decide_clk;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (state == DECIDE),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q  <= 9'd0;
      shift_q <= 3'd0;
    end else begin
      band_q  <= band_start;
      shift_q <= avg_shift;
    end
  end

  // Step through the detectors of the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      current_valid      <= 1'b0;
      detector           <= 2'd0;
      calibrator_started <= 1'b0;
      buf_release_valid  <= 1'b0;
      buf_release_id     <= 1'b0;
    end else begin
      buf_release_valid <= 1'b0;

      case (state)
        IDLE:
          if (current_valid) begin
            state    <= DECIDE;
            detector <= 2'd0;
          end else if (promote) begin
            current_valid <= 1'b1;
          end

        DECIDE:
          if (flush) begin
            current_valid <= 1'b0;
            state         <= IDLE;
          end else if (needed) begin
            state <= LOAD;
          end else begin
            if (detector == 2'd3) begin
              buf_release_valid <= 1'b1;
              buf_release_id    <= current_buffer;
              current_valid     <= 1'b0;
              state             <= IDLE;
            end
            detector <= detector + 2'd1;
          end

        LOAD:
          if (last_load) begin
            if (detector == 2'd3) begin
              buf_release_valid <= 1'b1;
              buf_release_id    <= current_buffer;
            end
            state <= TRANSFORM;
          end

        TRANSFORM:
          if (last_stage) begin
            calibrator_started <= 1'b0;
            state              <= CALIBRATE;
          end

        CALIBRATE:
          if (!calibrator_started) begin
            calibrator_started <= calibrator_idle;
          end else if (reads_done) begin
            if (detector == 2'd3 || flush) begin
              current_valid <= 1'b0;
              state         <= IDLE;
            end else begin
              state <= DECIDE;
            end
            detector <= detector + 2'd1;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  logic calibrator_start;

  assign calibrator_start = state == CALIBRATE && !calibrator_started && calibrator_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      datapath_enable <= 1'b0;
    else
      datapath_enable <= state != IDLE || !calibrator_idle;
  end

  assign idle = state == IDLE && !current_valid && !pending_valid && calibrator_idle;

  // Load: read the interferogram in natural order, write the workspace bit-reversed
  logic [9:0] load_step;
  logic [3:1] load_valid;
  logic [3:1] load_in_range;
  logic [8:0] load_index [1:3];

  assign last_load = load_step == 10'd514;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step       <= 10'd0;
      load_valid      <= '0;
      ifg_read_en     <= 1'b0;
      ifg_read_buffer <= 1'b0;
      ifg_read_addr   <= 9'd0;
    end else begin
      if (state == LOAD)
        load_step <= load_step + 10'd1;
      else
        load_step <= 10'd0;
      load_valid      <= {load_valid[2:1], state == LOAD && !load_step[9]};
      ifg_read_en     <= state == LOAD && !load_step[9] && {1'b0, load_step[8:0]} < current_count;
      ifg_read_buffer <= current_buffer;
      ifg_read_addr   <= load_step[8:0];
    end
  end

  always_ff @(posedge clk) begin
    load_in_range <= {load_in_range[2:1], {1'b0, load_step[8:0]} < current_count};
    load_index[1] <= load_step[8:0];
    load_index[2] <= load_index[1];
    load_index[3] <= load_index[2];
  end

  logic [63:0] load_word;
  logic [15:0] load_sample;
  logic [47:0] load_value;
  logic        load_bank;
  logic [7:0]  load_addr;

  always_comb begin
    load_word   = current_buffer ? ifg1_rdata : ifg0_rdata;
    load_sample = load_in_range[3] ? load_word[16 * detector +: 16] : 16'h0000;
    load_value  = {24'h000000, load_sample[15], load_sample, 7'h00};
    load_bank   = ^load_index[3];
    for (int p = 0; p < 8; p++)
      load_addr[p] = load_index[3][7 - p];
  end

  // Transform: one butterfly every two cycles, each stage followed by a drain
  logic [3:0] stage;
  logic [7:0] butterfly_step;
  logic       phase;
  logic       draining;
  logic [2:0] drain_step;
  logic       issue;
  logic       twiddle_ready;
  logic [7:0] group_mask;
  logic [7:0] pop_mask;
  logic       twiddle_high;
  logic [8:0] index_top;
  logic [7:0] addr_top;
  logic [7:0] addr_bottom;
  logic       swap;
  logic       twiddle_pop;

  assign issue      = state == TRANSFORM && !draining && !phase && twiddle_ready;
  assign last_stage = draining && drain_step == 3'd7 && stage == 4'd8;

  always_comb begin
    group_mask   = 8'hff >> stage;
    pop_mask     = stage == 4'd8 ? 8'h01 : group_mask;
    twiddle_high = butterfly_step[0] && !group_mask[0];
    index_top    = ({1'b0, butterfly_step & group_mask} << (stage + 4'd1)) |
                   9'(butterfly_step >> (4'd8 - stage));
    addr_top     = index_top[8:1];
    addr_bottom  = addr_top | 8'((9'd1 << stage) >> 1);
    swap         = ^index_top;
    twiddle_pop  = issue && (butterfly_step & pop_mask) == pop_mask;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage          <= 4'd0;
      butterfly_step <= 8'd0;
      phase          <= 1'b0;
      draining       <= 1'b0;
      drain_step     <= 3'd0;
    end else if (state != TRANSFORM) begin
      stage          <= 4'd0;
      butterfly_step <= 8'd0;
      phase          <= 1'b0;
      draining       <= 1'b0;
      drain_step     <= 3'd0;
    end else if (draining) begin
      drain_step <= drain_step + 3'd1;
      if (drain_step == 3'd7) begin
        draining <= 1'b0;
        phase    <= 1'b0;
        stage    <= stage + 4'd1;
      end
    end else begin
      phase <= !phase;
      if (issue) begin
        butterfly_step <= butterfly_step + 8'd1;
        if (butterfly_step == 8'd255) begin
          draining   <= 1'b1;
          drain_step <= 3'd0;
        end
      end
    end
  end

  // Carry each butterfly's addresses to its write-back seven cycles after the read
  logic [6:0] writeback_valid;
  logic [6:0] writeback_swap;
  logic [7:0] writeback_addr0 [7];
  logic [7:0] writeback_addr1 [7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      writeback_valid <= '0;
    else
      writeback_valid <= {writeback_valid[5:0], issue};
  end

  always_ff @(posedge clk) begin
    writeback_swap     <= {writeback_swap[5:0], swap};
    writeback_addr0[0] <= swap ? addr_bottom : addr_top;
    writeback_addr1[0] <= swap ? addr_top : addr_bottom;
    for (int k = 1; k < 7; k++) begin
      writeback_addr0[k] <= writeback_addr0[k-1];
      writeback_addr1[k] <= writeback_addr1[k-1];
    end
  end

  // Twiddle prefetch
  logic       fetch_active;
  logic [3:0] fetch_stage;
  logic [7:0] fetch_j;
  logic [2:0] committed;
  logic [2:0] committed_next;
  logic [3:1] fetch_return;
  logic       fetch_grant;
  logic       fetch_last;
  logic       fetch_last_in_stage;
  logic [3:0] next_stage;
  logic [7:0] next_j;
  logic [6:0] next_offset;
  logic       next_active;

  assign fetch_grant         = twiddle_rd_req && twiddle_rd_gnt;
  assign fetch_last_in_stage = fetch_stage == 4'd8 ? fetch_j == 8'd127 :
                               fetch_j == 8'((9'd1 << fetch_stage) - 9'd1);
  assign fetch_last          = fetch_last_in_stage && fetch_stage == 4'd8;

  always_comb begin
    next_stage  = fetch_stage;
    next_j      = fetch_j;
    next_active = fetch_active;
    if (fetch_grant) begin
      if (fetch_last) begin
        next_active = 1'b0;
      end else if (fetch_last_in_stage) begin
        next_stage = fetch_stage + 4'd1;
        next_j     = 8'd0;
      end else begin
        next_j = fetch_j + 8'd1;
      end
    end
    if (next_stage == 4'd8)
      next_offset = next_j[6:0];
    else
      next_offset = 7'(next_j << (4'd7 - next_stage));
    committed_next = committed + 3'(fetch_grant) - 3'(twiddle_pop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active    <= 1'b0;
      fetch_stage     <= 4'd0;
      fetch_j         <= 8'd0;
      committed       <= 3'd0;
      fetch_return    <= '0;
      twiddle_rd_req  <= 1'b0;
      twiddle_rd_addr <= 9'd256;
    end else begin
      fetch_return <= {fetch_return[2:1], fetch_grant};
      committed    <= committed_next;
      if (state == DECIDE && needed && !flush) begin
        fetch_active    <= 1'b1;
        fetch_stage     <= 4'd0;
        fetch_j         <= 8'd0;
        twiddle_rd_req  <= 1'b1;
        twiddle_rd_addr <= 9'd256;
      end else begin
        fetch_active    <= next_active;
        fetch_stage     <= next_stage;
        fetch_j         <= next_j;
        twiddle_rd_req  <= next_active && committed_next < 3'(TWIDDLE_DEPTH);
        twiddle_rd_addr <= {2'b10, next_offset};
      end
    end
  end

  // Twiddle words waiting for their butterflies
  logic [63:0] twiddle_word [TWIDDLE_DEPTH];
  logic [2:0]  twiddle_write;
  logic [2:0]  twiddle_read;
  logic [2:0]  twiddle_count;

  assign twiddle_ready = twiddle_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_write <= 3'd0;
      twiddle_read  <= 3'd0;
      twiddle_count <= 3'd0;
    end else begin
      if (fetch_return[3])
        twiddle_write <= twiddle_write == 3'(TWIDDLE_DEPTH - 1) ? 3'd0 : twiddle_write + 3'd1;
      if (twiddle_pop)
        twiddle_read <= twiddle_read == 3'(TWIDDLE_DEPTH - 1) ? 3'd0 : twiddle_read + 3'd1;
      twiddle_count <= twiddle_count + 3'(fetch_return[3]) - 3'(twiddle_pop);
    end
  end

  // Gate each entry on the core clock: a returning fetch and an issue both fall in the engine's
  // busy states, so their enables imply the datapath enable.
  for (genvar e = 0; e < TWIDDLE_DEPTH; e++) begin : g_twiddle_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_return[3] && twiddle_write == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= twiddle_rd_data;

    assign twiddle_word[e] = word;
  end

  // Hold the twiddle of the read until its data arrives
  logic [31:0] twiddle;
  logic [31:0] twiddle_q;
  logic        twiddle_clk;

  clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk)
    twiddle <= twiddle_high ? twiddle_word[twiddle_read][63:32] : twiddle_word[twiddle_read][31:0];

  always_ff @(posedge datapath_clk)
    twiddle_q <= twiddle;

  // Butterfly and calibrator
  logic        calibrate;
  logic [47:0] operand_a;
  logic [47:0] operand_b;
  logic [47:0] operand_w;
  logic [47:0] difference;
  logic [47:0] gain;
  logic [48:0] sum_real;
  logic [48:0] sum_imag;
  logic [47:0] top;
  logic [47:0] bottom;

  assign calibrate = state != TRANSFORM;

  always_comb begin
    operand_a = writeback_swap[2] ? bank1_rdata : bank0_rdata;
    operand_b = writeback_swap[2] ? bank0_rdata : bank1_rdata;
    operand_w = {{8{twiddle_q[31]}}, twiddle_q[31:16], {8{twiddle_q[15]}}, twiddle_q[15:0]};
    if (calibrate) begin
      operand_b = difference;
      operand_w = gain;
    end
  end

  butterfly u_butterfly (
    .clk       (datapath_clk),
    .calibrate (calibrate),
    .a         (operand_a),
    .b         (operand_b),
    .w         (operand_w),
    .sum_real  (sum_real),
    .sum_imag  (sum_imag),
    .top       (top),
    .bottom    (bottom)
  );

  logic       calibrator_read;
  logic       calibrator_bank;
  logic [7:0] calibrator_addr;

  calibrator u_calibrator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .datapath_clk  (datapath_clk),
    .start         (calibrator_start),
    .detector      (detector),
    .view          (current_view),
    .sweep_seq     (current_seq),
    .band_start    (band_q),
    .avg_shift     (shift_q),
    .invalidate    (invalidate),
    .hot_valid     (hot_valid),
    .cold_valid    (cold_valid),
    .bank_read     (calibrator_read),
    .bank_select   (calibrator_bank),
    .bank_addr     (calibrator_addr),
    .bank0_rdata   (bank0_rdata),
    .bank1_rdata   (bank1_rdata),
    .hot_mem_en    (hot_mem_en),
    .hot_write_en  (hot_write_en),
    .hot_addr      (hot_addr),
    .hot_wdata     (hot_wdata),
    .hot_rdata     (hot_rdata),
    .cold_mem_en   (cold_mem_en),
    .cold_write_en (cold_write_en),
    .cold_addr     (cold_addr),
    .cold_wdata    (cold_wdata),
    .cold_rdata    (cold_rdata),
    .difference    (difference),
    .gain          (gain),
    .numerator     (sum_real),
    .denominator   (sum_imag),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_last       (tx_last),
    .tx_ready      (tx_ready),
    .reads_done    (reads_done),
    .idle          (calibrator_idle)
  );

  // Drive the workspace banks
  logic write_load;
  logic write_back;

  assign write_load = load_valid[3];
  assign write_back = writeback_valid[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_mem_en   <= 1'b0;
      bank0_write_en <= 1'b0;
      bank0_addr     <= 8'd0;
      bank1_mem_en   <= 1'b0;
      bank1_write_en <= 1'b0;
      bank1_addr     <= 8'd0;
    end else if (write_load) begin
      bank0_mem_en   <= !load_bank;
      bank0_write_en <= 1'b1;
      bank0_addr     <= load_addr;
      bank1_mem_en   <= load_bank;
      bank1_write_en <= 1'b1;
      bank1_addr     <= load_addr;
    end else if (write_back) begin
      bank0_mem_en   <= 1'b1;
      bank0_write_en <= 1'b1;
      bank0_addr     <= writeback_addr0[6];
      bank1_mem_en   <= 1'b1;
      bank1_write_en <= 1'b1;
      bank1_addr     <= writeback_addr1[6];
    end else if (issue) begin
      bank0_mem_en   <= 1'b1;
      bank0_write_en <= 1'b0;
      bank0_addr     <= swap ? addr_bottom : addr_top;
      bank1_mem_en   <= 1'b1;
      bank1_write_en <= 1'b0;
      bank1_addr     <= swap ? addr_top : addr_bottom;
    end else begin
      bank0_mem_en   <= calibrator_read && !calibrator_bank;
      bank0_write_en <= 1'b0;
      bank0_addr     <= calibrator_addr;
      bank1_mem_en   <= calibrator_read && calibrator_bank;
      bank1_write_en <= 1'b0;
      bank1_addr     <= calibrator_addr;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (write_load) begin
      bank0_wdata <= load_value;
      bank1_wdata <= load_value;
    end else begin
      bank0_wdata <= writeback_swap[6] ? bottom : top;
      bank1_wdata <= writeback_swap[6] ? top : bottom;
    end
  end

  // Check the access schedule
  logic pending_hazard;

  always_comb begin
    pending_hazard = 1'b0;
    for (int k = 0; k < 7; k++)
      if (writeback_valid[k] && (writeback_addr0[k] == (swap ? addr_bottom : addr_top) ||
                                 writeback_addr1[k] == (swap ? addr_top : addr_bottom)))
        pending_hazard = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && pending_hazard)) else $error("butterfly read of an address awaiting write-back");
      assert (!(write_back && issue)) else $error("butterfly read and write-back in one cycle");
      assert (!(write_load && (write_back || issue))) else $error("load write during a stage");
      assert (!(calibrator_read && (write_load || write_back || issue)))
        else $error("calibrator read during a load or stage");
      assert (!(fetch_return[3] && twiddle_count == 3'(TWIDDLE_DEPTH))) else $error("twiddle queue overflow");
    end
  end

endmodule
