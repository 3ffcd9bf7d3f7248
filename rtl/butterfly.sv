// Radix-2 butterfly
module butterfly (
  input  logic        clk,
  input  logic        calibrate,
  input  logic [47:0] a,
  input  logic [47:0] b,
  input  logic [47:0] w,
  output logic [48:0] sum_real,
  output logic [48:0] sum_imag,
  output logic [47:0] top,
  output logic [47:0] bottom
);

  // Pair and register the multiplier operands
  // The calibrator drives b and w with its D and G terms, so the last two
  // multipliers square G instead of forming the cross products.
  logic signed [23:0] x [4];
  logic signed [23:0] y [4];
  logic               calibrate_q1;
  logic               calibrate_q2;
  logic               calibrate_q3;
  logic [47:0]        a_q1;
  logic [47:0]        a_q2;
  logic [47:0]        a_q3;
  logic [47:0]        a_q4;

  always_ff @(posedge clk) begin
    x[0]         <= b[23:0];
    y[0]         <= w[23:0];
    x[1]         <= b[47:24];
    y[1]         <= w[47:24];
    x[2]         <= calibrate ? w[23:0] : b[23:0];
    y[2]         <= calibrate ? w[23:0] : w[47:24];
    x[3]         <= calibrate ? w[47:24] : b[47:24];
    y[3]         <= calibrate ? w[47:24] : w[23:0];
    calibrate_q1 <= calibrate;
    calibrate_q2 <= calibrate_q1;
    calibrate_q3 <= calibrate_q2;
    a_q1         <= a;
    a_q2         <= a_q1;
    a_q3         <= a_q2;
    a_q4         <= a_q3;
  end

  // Multiply: 12x12 partial products, then one three-operand sum
  logic signed [23:0] high_high [4];
  logic signed [24:0] high_low  [4];
  logic signed [24:0] low_high  [4];
  logic        [23:0] low_low   [4];
  logic signed [47:0] product   [4];

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    logic signed [11:0] x_high;
    logic signed [11:0] y_high;
    logic signed [12:0] x_low;
    logic signed [12:0] y_low;

    assign x_high = x[m][23:12];
    assign y_high = y[m][23:12];
    assign x_low  = {1'b0, x[m][11:0]};
    assign y_low  = {1'b0, y[m][11:0]};

    always_ff @(posedge clk) begin
      high_high[m] <= x_high * y_high;
      high_low[m]  <= x_high * y_low;
      low_high[m]  <= x_low * y_high;
      low_low[m]   <= x[m][11:0] * y[m][11:0];
      product[m]   <= $signed({high_high[m], low_low[m]}) + (48'(high_low[m]) <<< 12) +
                      (48'(low_high[m]) <<< 12);
    end
  end

  // Sum the products, with the twiddle rounding constant in butterfly mode
  // The subtraction is folded into one adder as p0 + ~p1 + 1.
  logic signed [48:0] product_ext [4];
  logic signed [48:0] second;
  logic signed [48:0] rounding;

  always_comb begin
    for (int m = 0; m < 4; m++)
      product_ext[m] = 49'(product[m]);
    second   = calibrate_q3 ? product_ext[1] : ~product_ext[1];
    rounding = calibrate_q3 ? 49'sd0 : 49'sd16384;
  end

  always_ff @(posedge clk) begin
    sum_real <= product_ext[0] + second + (rounding | 49'(!calibrate_q3));
    sum_imag <= product_ext[2] + product_ext[3] + rounding;
  end

  // Add and subtract, halve and saturate
  function automatic logic [23:0] saturate(input logic signed [26:0] value);
    logic signed [25:0] half;
    half = 26'(value >>> 1);
    if (half > 26'sd8388607)
      return 24'h7fffff;
    else if (half < -26'sd8388608)
      return 24'h800000;
    else
      return half[23:0];
  endfunction

  logic signed [25:0] t_real;
  logic signed [25:0] t_imag;
  logic signed [26:0] a_real;
  logic signed [26:0] a_imag;

  always_comb begin
    t_real = sum_real[40:15];
    t_imag = sum_imag[40:15];
    a_real = 27'($signed(a_q4[23:0]));
    a_imag = 27'($signed(a_q4[47:24]));
    top    = {saturate(a_imag + 27'(t_imag)), saturate(a_real + 27'(t_real))};
    bottom = {saturate(a_imag - 27'(t_imag)), saturate(a_real - 27'(t_real))};
  end

endmodule
