// Spike deglitcher
module deglitch (
  input  logic        clk,
  input  logic        rst_n,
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

  assign accept = in_valid & ~flush;

  always_ff @(posedge clk) begin
    if (accept) begin
      input_held     <= in_data[63:16];
      threshold_held <= threshold[63:16];
      enable_held    <= deglitch_en;
      out_time       <= time_older;
      time_older     <= time_old;
      time_old       <= in_time;
    end
  end

  // Issue detector 0 in the arrival cycle and detectors 1 to 3 after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth      <= 2'd0;
      depth_held <= 2'd0;
      emit_held  <= 1'b0;
      issuing    <= 1'b0;
      issue_lane <= 2'd0;
    end else if (flush) begin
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

  // Select the issued detector, reading samples before the first instant as zero
  logic        lane_issue;
  logic [1:0]  lane;
  logic [1:0]  lane_depth;
  logic [15:0] lane_threshold;
  logic        lane_enable;
  logic [15:0] lane_oldest;
  logic [15:0] lane_older;
  logic [15:0] lane_old;
  logic [15:0] lane_new;
  logic [16:0] lane_curve_old;
  logic [16:0] lane_curve_mid;

  assign lane_issue     = accept | issuing;
  assign lane           = accept ? 2'd0 : issue_lane;
  assign lane_depth     = accept ? depth : depth_held;
  logic [15:0] held_threshold;
  logic [15:0] held_sample;

  always_comb begin
    case (issue_lane)
      2'd1:    begin held_threshold = threshold_held[15:0];  held_sample = input_held[15:0];  end
      2'd2:    begin held_threshold = threshold_held[31:16]; held_sample = input_held[31:16]; end
      default: begin held_threshold = threshold_held[47:32]; held_sample = input_held[47:32]; end
    endcase
  end

  assign lane_threshold = accept ? threshold[15:0] : held_threshold;
  assign lane_enable    = accept ? deglitch_en : enable_held;
  assign lane_new       = accept ? in_data[15:0] : held_sample;
  assign lane_oldest    = (lane_depth == 2'd3) ? sample_oldest[lane] : 16'd0;
  assign lane_older     = lane_depth[1] ? sample_older[lane] : 16'd0;
  assign lane_old       = (lane_depth != 2'd0) ? sample_old[lane] : 16'd0;
  assign lane_curve_old = curve_old[lane];
  assign lane_curve_mid = curve_mid[lane];

  always_ff @(posedge clk) begin
    if (lane_issue) begin
      sample_oldest[lane] <= sample_older[lane];
      sample_older[lane]  <= sample_old[lane];
      sample_old[lane]    <= lane_new;
      curve_old[lane]     <= lane_curve_mid;
    end
  end

  // Stage 1: second difference d[m-1], neighbour mean and the tests on d[m-2]
  logic signed [17:0] curve_next;
  logic signed [16:0] neighbour_sum;
  logic        [15:0] neighbour_mean;

  assign curve_next     = 18'(signed'(lane_older)) - (18'(signed'(lane_old)) <<< 1) + 18'(signed'(lane_new));
  assign neighbour_sum  = 17'(signed'(lane_oldest)) + 17'(signed'(lane_old));
  assign neighbour_mean = 16'(neighbour_sum >>> 1);

  logic               stage_valid;
  logic               stage_last;
  logic [1:0]         stage_lane;
  logic signed [17:0] stage_curve;
  logic [15:0]        stage_patch;
  logic [15:0]        stage_pass;
  logic [16:0]        stage_mid;
  logic               stage_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= lane_issue & ~flush;
      stage_last  <= issuing & ~flush & (issue_lane == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_issue) begin
      stage_lane      <= lane;
      stage_curve     <= curve_next;
      stage_patch     <= neighbour_mean;
      stage_pass      <= lane_older;
      stage_mid       <= lane_curve_mid;
      stage_candidate <= lane_enable
                         & (lane_curve_mid > {1'b0, lane_threshold})
                         & (lane_curve_mid > lane_curve_old);
    end
  end

  // Stage 2: compare abs(d[m-2]) with abs(d[m-1]) without waiting for the magnitude
  logic [16:0]        curve_magnitude;
  logic signed [17:0] mid_minus;
  logic signed [17:0] mid_plus;
  logic               beats_next;
  logic               spike;

  assign curve_magnitude = stage_curve[17] ? 17'(-stage_curve) : stage_curve[16:0];
  assign mid_minus       = signed'({1'b0, stage_mid}) - stage_curve;
  assign mid_plus        = signed'({1'b0, stage_mid}) + stage_curve;
  assign beats_next      = stage_curve[17] ? (mid_plus > 18'sd0) : (mid_minus > 18'sd0);
  assign spike           = stage_candidate & beats_next;

  logic [2:0] spike_lanes;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      curve_mid[stage_lane]         <= curve_magnitude;
      out_data[16*stage_lane +: 16] <= spike ? stage_patch : stage_pass;
      spike_lanes                   <= {spike, spike_lanes[2:1]};
    end
  end

  // Release instant m-2 with its patch count
  logic [2:0] spike_total;

  assign spike_total = 3'(spike_lanes[0]) + 3'(spike_lanes[1]) + 3'(spike_lanes[2]) + 3'(spike);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spikes    <= 3'd0;
    end else begin
      out_valid <= stage_last & emit_held & ~flush;
      spikes    <= (stage_last & emit_held & ~flush) ? spike_total : 3'd0;
    end
  end

  // Instants are at least 18 cycles apart, so one never arrives during the issue of the last
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(accept && issuing)) else $error("deglitch: instant arrived while the datapath was busy");
  end

endmodule
