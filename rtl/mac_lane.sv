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

  localparam int ACC_WIDTH = 38;

  // The accumulator starts at the rounding constant, so the result needs only a shift
  localparam logic signed [ACC_WIDTH-1:0] ROUNDING = ACC_WIDTH'(1 << 14);

  logic signed [23:0]          partial_low;
  logic signed [23:0]          partial_high;
  logic signed [31:0]          product;
  logic signed [ACC_WIDTH-1:0] sum [DETECTORS];
  logic                        first_1, first_2;
  logic                        last_1, last_2, last_3;

  // Control along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      last_1  <= 1'b0;
      last_2  <= 1'b0;
      last_3  <= 1'b0;
    end else begin
      first_1 <= first;
      first_2 <= first_1;
      last_1  <= last;
      last_2  <= last_1;
      last_3  <= last_2;
    end
  end

  // Multiply in two halves of the tap
  always_ff @(posedge clk) begin
    partial_low  <= $signed(sample) * $signed({1'b0, tap[7:0]});
    partial_high <= $signed(sample) * $signed(tap[15:8]);
  end

  // Add the halves
  always_ff @(posedge clk) begin
    product <= (32'(partial_high) <<< 8) + 32'(partial_low);
  end

  // Accumulate; with two detectors the sums rotate so that each product meets its own sum
  always_ff @(posedge clk) begin
    sum[0] <= (first_2 ? ROUNDING : sum[DETECTORS-1]) + ACC_WIDTH'(product);
    for (int i = 1; i < DETECTORS; i++)
      sum[i] <= sum[i-1];
  end

  // Shift and saturate each sum
  function automatic logic [15:0] saturate(input logic signed [ACC_WIDTH-1:0] value);
    if (value[ACC_WIDTH-1:30] == '0 || value[ACC_WIDTH-1:30] == '1)
      return value[30:15];
    else
      return value[ACC_WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (last_3)
      for (int i = 0; i < DETECTORS; i++)
        point[16*i +: 16] <= saturate(sum[DETECTORS-1-i]);
  end

endmodule
