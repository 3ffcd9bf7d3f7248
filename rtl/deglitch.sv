// Spike deglitcher
module deglitch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        deglitch_en,
  input  logic [63:0] threshold,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [15:0] in_time,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [15:0] out_time,
  output logic [2:0]  spikes
);

  // Raw samples x[m-3], x[m-2], x[m-1] of each detector, shifted as each detector is issued
  logic [15:0] sample_oldest [4];
  logic [15:0] sample_older  [4];
  logic [15:0] sample_old    [4];

  // Magnitudes of d[m-3] and d[m-2]
  logic [16:0] curve_old [4];
  logic [16:0] curve_mid [4];

  // Detectors 1 to 3 of instant m and their parameters, held while they wait for the datapath
  logic [47:0] input_held;
  logic [47:0] threshold_held;
  logic        enable_held;
  logic [15:0] time_older;
  logic [15:0] time_old;

  // Instants seen since reset or flush, saturating at 3
  logic [1:0]  depth;
  logic [1:0]  depth_held;
  logic        emit_held;

  logic        issuing;
  logic [1:0]  issue_lane;
  logic        accept;

  // Register the flush at the input; the BIST holds it for thousands of cycles, so a cycle of delay is harmless.
  // The register is kept, because synthesis would otherwise merge it with the copies in the other units.
  logic        flush_q;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_q <= 1'b0;
    else
      flush_q <= flush;
  end

  assign accept = in_valid & ~flush_q;

  // Hold the instant for the issue of detectors 1 to 3
  logic accept_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    input_held     <= in_data[63:16];
    threshold_held <= threshold[63:16];
    enable_held    <= deglitch_en;
    out_time       <= time_older;
    time_older     <= time_old;
    time_old       <= in_time;
  end

  // Issue detector 0 in the arrival cycle and detectors 1 to 3 after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth      <= 2'd0;
      depth_held <= 2'd0;
      emit_held  <= 1'b0;
      issuing    <= 1'b0;
      issue_lane <= 2'd0;
    end else if (flush_q) begin
      depth      <= 2'd0;
      depth_held <= 2'd0;
      emit_held  <= 1'b0;
      issuing    <= 1'b0;
      issue_lane <= 2'd0;
    end else if (accept) begin
      depth      <= (depth == 2'd3) ? depth : depth + 2'd1;
      depth_held <= depth;
      emit_held  <= depth[1];
      issuing    <= 1'b1;
      issue_lane <= 2'd1;
    end else if (issuing) begin
      issuing    <= (issue_lane != 2'd3);
      issue_lane <= issue_lane + 2'd1;
    end
  end

  // Select the issued detector, reading samples before the first instant as zero.
  // An arrival always finds the datapath idle, so the selects are taken from the issue flops and not from in_valid.
  logic        lane_issue;
  logic [1:0]  lane;
  logic [1:0]  lane_depth;
  logic [15:0] held_threshold;
  logic [15:0] held_sample;

  assign lane_issue = accept | issuing;
  assign lane       = issuing ? issue_lane : 2'd0;
  assign lane_depth = issuing ? depth_held : depth;

  always_comb begin
    case (issue_lane)
      2'd1:    begin held_threshold = threshold_held[15:0];  held_sample = input_held[15:0];  end
      2'd2:    begin held_threshold = threshold_held[31:16]; held_sample = input_held[31:16]; end
      default: begin held_threshold = threshold_held[47:32]; held_sample = input_held[47:32]; end
    endcase
  end

  // Stage 0: register the operands of the issued detector
  logic        select_valid;
  logic        select_last;
  logic [1:0]  select_lane;
  logic [15:0] select_threshold;
  logic        select_enable;
  logic [15:0] select_oldest;
  logic [15:0] select_older;
  logic [15:0] select_old;
  logic [15:0] select_new;
  logic [16:0] select_curve_old;
  logic [16:0] select_curve_mid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= lane_issue & ~flush_q;
      select_last  <= issuing & ~flush_q & (issue_lane == 2'd3) & emit_held;
    end
  end

  always_ff @(posedge clk) begin
    select_lane      <= lane;
    select_threshold <= issuing ? held_threshold : threshold[15:0];
    select_enable    <= issuing ? enable_held : deglitch_en;
    select_oldest    <= (lane_depth == 2'd3) ? sample_oldest[lane] : 16'd0;
    select_older     <= lane_depth[1] ? sample_older[lane] : 16'd0;
    select_old       <= (lane_depth != 2'd0) ? sample_old[lane] : 16'd0;
    select_new       <= issuing ? held_sample : in_data[15:0];
    select_curve_old <= curve_old[lane];
    select_curve_mid <= curve_mid[lane];
  end

  // Shift the history of the selected detector; its next issue is at least four cycles away
  for (genvar detector = 0; detector < 4; detector++) begin : g_history
    logic        history_clk;
    logic [15:0] oldest_q;
    logic [15:0] older_q;
    logic [15:0] old_q;
    logic [16:0] curve_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select_valid && select_lane == 2'(detector)),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      oldest_q <= older_q;
      older_q  <= old_q;
      old_q    <= select_new;
      curve_q  <= select_curve_mid;
    end

    assign sample_oldest[detector] = oldest_q;
    assign sample_older[detector]  = older_q;
    assign sample_old[detector]    = old_q;
    assign curve_old[detector]     = curve_q;
  end

  // Stage 1: second difference d[m-1], neighbour mean and the tests on d[m-2]
  logic signed [17:0] curve_next;
  logic signed [16:0] neighbour_sum;
  logic        [15:0] neighbour_mean;

  assign curve_next     = 18'(signed'(select_older)) - (18'(signed'(select_old)) <<< 1) + 18'(signed'(select_new));
  assign neighbour_sum  = 17'(signed'(select_oldest)) + 17'(signed'(select_old));
  assign neighbour_mean = 16'(neighbour_sum >>> 1);

  logic               stage_valid;
  logic               stage_last;
  logic [1:0]         stage_lane;
  logic signed [17:0] stage_curve;
  logic [15:0]        stage_patch;
  logic [15:0]        stage_pass;
  logic [16:0]        stage_mid;
  logic signed [17:0] stage_mid_less;
  logic               stage_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= select_valid & ~flush_q;
      stage_last  <= select_last & ~flush_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane      <= select_lane;
    stage_curve     <= curve_next;
    stage_patch     <= neighbour_mean;
    stage_pass      <= select_older;
    stage_mid       <= select_curve_mid;
    stage_mid_less  <= signed'({1'b0, select_curve_mid}) - 18'sd1;
    stage_candidate <= select_enable
                       & (select_curve_mid > {1'b0, select_threshold})
                       & (select_curve_mid > select_curve_old);
  end

  // Stage 2: abs(d[m-2]) > abs(d[m-1]) holds when both mid - d - 1 and (mid - 1) + d are non-negative.
  // Only the sign of each sum is needed, so each is taken from a parallel-prefix carry rather than a ripple adder.
  function automatic logic carry_out(input logic [17:0] x, input logic [17:0] y);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    generate_bits  = x & y;
    propagate_bits = x | y;
    for (int span = 1; span < 18; span *= 2) begin
      for (int i = 17; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return generate_bits[17];
  endfunction

  function automatic logic sum_negative(input logic [18:0] x, input logic [18:0] y);
    return x[18] ^ y[18] ^ carry_out(x[17:0], y[17:0]);
  endfunction

  logic [16:0] curve_magnitude;
  logic [18:0] curve_wide;
  logic        beats_next;
  logic        spike;

  assign curve_magnitude = stage_curve[17] ? 17'(-stage_curve) : stage_curve[16:0];
  assign curve_wide      = 19'(stage_curve);
  assign beats_next      = ~sum_negative({2'b00, stage_mid}, ~curve_wide)
                           & ~sum_negative(19'(stage_mid_less), curve_wide);
  assign spike           = stage_candidate & beats_next;

  logic [2:0] spike_lanes;

  always_ff @(posedge clk) begin
    if (stage_valid)
      spike_lanes <= {spike, spike_lanes[2:1]};
  end

  for (genvar detector = 0; detector < 4; detector++) begin : g_result
    logic        result_clk;
    logic [16:0] curve_q;
    logic [15:0] sample_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid && stage_lane == 2'(detector)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      curve_q  <= curve_magnitude;
      sample_q <= spike ? stage_patch : stage_pass;
    end

    assign curve_mid[detector]         = curve_q;
    assign out_data[16*detector +: 16] = sample_q;
  end

  // Release instant m-2 with its patch count
  logic [2:0] spike_total;

  assign spike_total = 3'(spike_lanes[0]) + 3'(spike_lanes[1]) + 3'(spike_lanes[2]) + 3'(spike);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spikes    <= 3'd0;
    end else begin
      out_valid <= stage_last & ~flush_q;
      spikes    <= (stage_last & ~flush_q) ? spike_total : 3'd0;
    end
  end

  // Instants are at least 18 cycles apart, so one never arrives during the issue of the last
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(accept && issuing)) else $error("deglitch: instant arrived while the datapath was busy");
  end

endmodule
