// Interferogram resampler
module resampler #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        entry_valid,
  output logic        entry_pop,
  input  logic        entry_marker,
  input  logic        entry_buffer,
  input  logic [8:0]  entry_index,
  input  logic [15:0] entry_base,
  input  logic [3:0]  entry_phase,
  input  logic [9:0]  entry_count,
  input  logic [1:0]  entry_view,
  input  logic        entry_coef_ok,
  input  logic [7:0]  entry_seq,
  input  logic        ring_backlog,
  output logic        ring_rd_req,
  output logic [8:0]  ring_rd_addr,
  input  logic [63:0] ring_rd_data,
  output logic        kernel_rd_req,
  output logic [8:0]  kernel_rd_addr,
  input  logic [63:0] kernel_rd_data,
  output logic        ifg_write_en,
  output logic        ifg_write_buffer,
  output logic [8:0]  ifg_write_addr,
  output logic [63:0] ifg_write_data,
  output logic        sweep_valid,
  input  logic        sweep_ready,
  output logic        sweep_buffer,
  output logic [9:0]  sweep_count,
  output logic [1:0]  sweep_view,
  output logic        sweep_coef_ok,
  output logic [7:0]  sweep_seq
);

  localparam int DETECTORS = 4 / LANES;

  always_ff @(posedge clk) begin
    assert (LANES == 2 || LANES == 4) else $error("resampler: LANES must be 2 or 4");
  end

  // Slot of one window word and one detector pass
  typedef struct packed {
    logic       valid;
    logic       load;
    logic       kernel;
    logic       reuse;
    logic       keep;
    logic [1:0] slot;
    logic       pass;
    logic       first;
    logic       last;
  } step_t;

  // Crossing in issue
  logic        active;
  logic [5:0]  word;
  logic        pass;
  logic        pass_last;
  logic        last_step;
  logic [8:0]  window_addr;
  logic [8:0]  kernel_addr;
  logic        reuse_on;
  logic [5:0]  reuse_low;
  logic        reuse_hit;
  logic        point_buffer;
  logic [8:0]  point_index;
  logic [15:0] previous_base;
  logic        previous_valid;

  // Marker waiting for the writes ahead of it
  logic        marker_held;
  logic [1:0]  marker_wait;
  logic [1:0]  outstanding;

  logic pop_crossing;
  logic pop_marker;

  // Register the flush once for the unit, because its source drives every unit of the chip.
  // The cycle of delay is harmless, as the flush lasts the whole BIST run.
  logic flush_q;

  // Keep the unit's own copy: synthesis would merge the equal flush registers of all units
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_q <= 1'b0;
    else
      flush_q <= flush;
  end

  assign pass_last = (DETECTORS == 1) || pass;
  assign last_step = active && word == 6'd47 && pass_last;
  assign reuse_hit = reuse_on && word >= reuse_low && word <= reuse_low + 6'd3;

  // Take a crossing on the last step of the one before, a marker whenever its register is free.
  // A crossing waits while more than two instants wait for the ring port, so that the instants
  // that arrive during its reads fit in the ring's write buffer.
  assign pop_crossing = entry_valid && !entry_marker && !ring_backlog && (!active || last_step) && !flush_q;
  assign pop_marker   = entry_valid && entry_marker && !marker_held && !flush_q;
  assign entry_pop    = pop_crossing || pop_marker;

  // Overlap with the previous window
  logic [15:0] base_step;
  assign base_step = entry_base - previous_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      word           <= '0;
      pass           <= 1'b0;
      previous_valid <= 1'b0;
      reuse_on       <= 1'b0;
    end else if (flush_q) begin
      active         <= 1'b0;
      previous_valid <= 1'b0;
    end else if (pop_crossing) begin
      active         <= 1'b1;
      word           <= '0;
      pass           <= 1'b0;
      previous_valid <= 1'b1;
      reuse_on       <= previous_valid && base_step <= 16'd44;
    end else if (active) begin
      if (last_step)
        active <= 1'b0;
      pass <= !pass_last;
      if (pass_last)
        word <= word + 6'd1;
    end
  end

  // Take the crossing's base and point
  logic crossing_clk;

  clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (pop_crossing),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    previous_base <= entry_base;
    reuse_low     <= 6'd44 - base_step[5:0];
    point_buffer  <= entry_buffer;
    point_index   <= entry_index;
  end

  // Window and kernel row addresses
  always_ff @(posedge clk) begin
    if (pop_crossing)
      window_addr <= entry_base[8:0] - 9'd23;
    else if (active && pass_last)
      window_addr <= window_addr + 9'd1;
  end

  logic kernel_clk;

  clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (pop_crossing || (active && pass_last && word[1:0] == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    if (pop_crossing)
      kernel_addr <= {1'b0, entry_phase, 3'b000} + {2'b00, entry_phase, 2'b00};
    else
      kernel_addr <= kernel_addr + 9'd1;
  end

  // Issue the reads. A crossing taken in the first cycle of a flush issues none.
  logic  running;
  step_t issue;

  assign running = active && !flush_q;

  always_comb begin
    issue.valid  = running;
    issue.load   = running && !pass;
    issue.kernel = running && !pass && word[1:0] == 2'd0;
    issue.reuse  = reuse_hit;
    issue.keep   = running && !pass && word >= 6'd44;
    issue.slot   = window_addr[1:0];
    issue.pass   = pass;
    issue.first  = word == 6'd0;
    issue.last   = last_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd_req   <= 1'b0;
      kernel_rd_req <= 1'b0;
    end else begin
      ring_rd_req   <= issue.load && !reuse_hit;
      kernel_rd_req <= issue.kernel;
    end
  end

  always_ff @(posedge clk) begin
    ring_rd_addr   <= window_addr;
    kernel_rd_addr <= kernel_addr;
  end

  // Follow each step to its read data
  step_t steps [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        steps[i] <= '0;
    end else begin
      steps[0] <= issue;
      for (int i = 1; i < 4; i++)
        steps[i] <= steps[i-1];
    end
  end

  // Select each window word from the ring or the newest words kept
  step_t       arrive;
  logic [63:0] recent [4];
  logic [63:0] window_word;
  logic [63:0] arrive_word;
  logic [63:0] taps;

  assign arrive      = steps[3];
  assign arrive_word = arrive.reuse ? recent[arrive.slot] : ring_rd_data;

  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (arrive.valid && arrive.load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_word <= arrive_word;
    taps        <= arrive.kernel ? kernel_rd_data : taps >> 16;
  end

  // Keep the newest four window words, one gate for each
  for (genvar slot = 0; slot < 4; slot++) begin : g_recent
    logic        recent_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive.valid && arrive.keep && arrive.slot == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (recent_clk)
    );

    always_ff @(posedge recent_clk)
      word_q <= arrive_word;

    assign recent[slot] = word_q;
  end

  // Feed the lanes
  logic       lane_valid;
  logic       lane_pass;
  logic       lane_first;
  logic       lane_last;
  logic [4:0] lane_busy;
  logic [4:0] write_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= 1'b0;
      lane_pass   <= 1'b0;
      lane_first  <= 1'b0;
      lane_last   <= 1'b0;
      lane_busy   <= '0;
      write_delay <= '0;
    end else begin
      lane_valid  <= arrive.valid;
      lane_pass   <= arrive.pass;
      lane_first  <= arrive.first;
      lane_last   <= arrive.last;
      lane_busy   <= {lane_busy[3:0], lane_valid};
      write_delay <= {write_delay[3:0], lane_valid && lane_last};
    end
  end

  // Run the lane clocks from the first operand until the last result is taken
  logic lane_enable;

  assign lane_enable = lane_valid || lane_busy != 5'b00000;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clk;
    logic [15:0] sample;

    // Give every lane its own gate. On one shared clock, synthesis merges the lanes'
    // identical operand and control flops into one copy that drives all four lanes.
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    assign sample = (DETECTORS > 1 && lane_pass) ? window_word[(16*(lane+LANES)) % 64 +: 16] : window_word[16*lane +: 16];

    logic [16*DETECTORS-1:0] point;

    mac_lane #(
      .DETECTORS (DETECTORS)
    ) u_lane (
      .clk    (lane_clk),
      .rst_n  (rst_n),
      .first  (lane_valid && lane_first),
      .last   (lane_valid && lane_last),
      .sample (sample),
      .tap    (taps[15:0]),
      .point  (point)
    );

    for (genvar pass_index = 0; pass_index < DETECTORS; pass_index++) begin : g_point
      assign ifg_write_data[16*(lane+LANES*pass_index) +: 16] = point[16*pass_index +: 16];
    end
  end

  // Write the point word. A flush lasts the whole BIST run, so the steps issued before it drain
  // while it is high and only the write itself needs masking. The mask takes the flush
  // unregistered so that no write leaves after its first cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ifg_write_en <= 1'b0;
    else
      ifg_write_en <= write_delay[4] && !flush;
  end

  always_ff @(posedge clk) begin
    if (last_step) begin
      ifg_write_buffer <= point_buffer;
      ifg_write_addr   <= point_index;
    end
  end

  // Count crossings taken but not yet written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      outstanding <= '0;
    else if (flush_q)
      outstanding <= '0;
    else
      outstanding <= outstanding + 2'(pop_crossing) - 2'(ifg_write_en);
  end

  // Hold the marker until the crossings ahead of it are written and the FFT engine takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_held <= 1'b0;
      marker_wait <= '0;
    end else if (flush_q) begin
      marker_held <= 1'b0;
    end else if (pop_marker) begin
      marker_held <= 1'b1;
      marker_wait <= outstanding - 2'(ifg_write_en);
    end else if (marker_held) begin
      if (sweep_valid && sweep_ready)
        marker_held <= 1'b0;
      if (ifg_write_en && marker_wait != 2'd0)
        marker_wait <= marker_wait - 2'd1;
    end
  end

  logic marker_clk;

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (pop_marker),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    sweep_buffer  <= entry_buffer;
    sweep_count   <= entry_count;
    sweep_view    <= entry_view;
    sweep_coef_ok <= entry_coef_ok;
    sweep_seq     <= entry_seq;
  end

  assign sweep_valid = marker_held && marker_wait == 2'd0 && !flush_q;

  // Check the crossing bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(pop_crossing && !ifg_write_en && outstanding == 2'd2)) else $error("resampler: more than two crossings in flight");
  end

endmodule
