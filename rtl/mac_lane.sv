// Multiply-accumulate lane
module mac_lane #(
  parameter int DETECTORS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        first,
  input  logic                        last,
  input  logic [15:0]                 sample,
  input  logic [15:0]                 tap,
  output logic [16*DETECTORS-1:0]     point
);

  localparam int LOW_WIDTH  = 19;
  localparam int HIGH_WIDTH = 19;

  logic signed [23:0]           partial_low;
  logic signed [23:0]           partial_high;
  logic signed [31:0]           product;
  logic [LOW_WIDTH-1:0]         sum_low [DETECTORS];
  logic [HIGH_WIDTH-1:0]        sum_high [DETECTORS];
  logic [3:0]                   sum_low_top [DETECTORS];
  logic [HIGH_WIDTH-1:0]        product_high;
  logic                         carry;
  logic signed [15:0]           sample_q;
  logic signed [15:0]           tap_q;
  logic                         first_1, first_2, first_3, first_4;
  logic                         last_1, last_2, last_3, last_4, last_5;

  // Control along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
      last_1  <= 1'b0;
      last_2  <= 1'b0;
      last_3  <= 1'b0;
      last_4  <= 1'b0;
      last_5  <= 1'b0;
    end else begin
      first_1 <= first;
      first_2 <= first_1;
      first_3 <= first_2;
      first_4 <= first_3;
      last_1  <= last;
      last_2  <= last_1;
      last_3  <= last_2;
      last_4  <= last_3;
      last_5  <= last_4;
    end
  end

  // Register the operands in the lane, so that the shared tap register of the resampler
  // drives one flop per lane and not the partial products of every lane
  always_ff @(posedge clk) begin
    sample_q <= sample;
    tap_q    <= tap;
  end

  // Multiply in two halves of the tap
  always_ff @(posedge clk) begin
    partial_low  <= sample_q * $signed({1'b0, tap_q[7:0]});
    partial_high <= sample_q * $signed(tap_q[15:8]);
  end

  // Add the halves
  always_ff @(posedge clk) begin
    product <= (32'(partial_high) <<< 8) + 32'(partial_low);
  end

  // Accumulate the low half; the sum starts at the rounding constant, so the result needs only a shift
  logic [LOW_WIDTH:0] low_next;

  assign low_next = {1'b0, first_3 ? LOW_WIDTH'(1 << 14) : sum_low[DETECTORS-1]} + {1'b0, product[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    sum_low[0]   <= low_next[LOW_WIDTH-1:0];
    carry        <= low_next[LOW_WIDTH];
    product_high <= HIGH_WIDTH'($signed(product[31:LOW_WIDTH]));
    for (int i = 1; i < DETECTORS; i++)
      sum_low[i] <= sum_low[i-1];
  end

  // Accumulate the high half one cycle later with the carry of the low half.
  // With two detectors both halves rotate, so each product meets its own sum.
  always_ff @(posedge clk) begin
    sum_high[0] <= (first_4 ? '0 : sum_high[DETECTORS-1]) + product_high + HIGH_WIDTH'(carry);
    for (int i = 1; i < DETECTORS; i++)
      sum_high[i] <= sum_high[i-1];
    for (int i = 0; i < DETECTORS; i++)
      sum_low_top[i] <= sum_low[i][LOW_WIDTH-1:15];
  end

  // Shift and saturate each sum
  function automatic logic [15:0] saturate(input logic [HIGH_WIDTH-1:0] high, input logic [3:0] low);
    if (high[HIGH_WIDTH-1:11] == '0 || high[HIGH_WIDTH-1:11] == '1)
      return {high[11:0], low};
    else
      return high[HIGH_WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (last_5)
      for (int i = 0; i < DETECTORS; i++)
        point[16*i +: 16] <= saturate(sum_high[DETECTORS-1-i], sum_low_top[DETECTORS-1-i]);
  end

endmodule
