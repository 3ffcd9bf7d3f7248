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

  // Pair the multiplier operands
  // The calibrator drives b and w with its D and G terms, so the last two
  // multipliers square G instead of forming the cross products.
  logic [23:0] x_next [4];
  logic [23:0] y_next [4];

  always_comb begin
    x_next[0] = b[23:0];
    y_next[0] = w[23:0];
    x_next[1] = b[47:24];
    y_next[1] = w[47:24];
    x_next[2] = calibrate ? w[23:0] : b[23:0];
    y_next[2] = calibrate ? w[23:0] : w[47:24];
    x_next[3] = calibrate ? w[47:24] : b[47:24];
    y_next[3] = calibrate ? w[47:24] : w[23:0];
  end

  // Register the multiplicands and the radix-4 Booth digits of the multipliers
  logic [23:0] x      [4];
  logic [11:0] single [4];
  logic [11:0] double [4];
  logic [11:0] negate [4];
  logic        calibrate_q1;
  logic        calibrate_q2;
  logic        calibrate_q3;
  logic [47:0] a_q1;
  logic [47:0] a_q2;
  logic [47:0] a_q3;
  logic [47:0] a_q4;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      x[m] <= x_next[m];
      for (int r = 0; r < 12; r++) begin
        logic [2:0] digit;
        digit = r == 0 ? {y_next[m][1:0], 1'b0} : y_next[m][2*r-1 +: 3];
        single[m][r] <= digit[1] ^ digit[0];
        double[m][r] <= digit == 3'b011 || digit == 3'b100;
        negate[m][r] <= digit[2] && digit != 3'b111;
      end
    end
    calibrate_q1 <= calibrate;
    calibrate_q2 <= calibrate_q1;
    calibrate_q3 <= calibrate_q2;
    a_q1         <= a;
    a_q2         <= a_q1;
    a_q3         <= a_q2;
    a_q4         <= a_q3;
  end

  // Sum the Booth rows in three registered groups of four, then add the groups
  // Each row is kept unsigned by inverting its sign bit, and the constant
  // below takes back the 2^25 that this adds to each row. A group is exact
  // in 32 bits, so it is summed modulo 2^32 and sign-extended.
  localparam logic [31:0] ROW_OFFSET = 32'h56000000;

  logic signed [31:0] group   [4][3];
  logic signed [47:0] product [4];

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    logic [25:0] extended;
    logic [25:0] row [12];
    logic [31:0] sum [3];

    assign extended = {{2{x[m][23]}}, x[m]};

    always_comb begin
      for (int r = 0; r < 12; r++) begin
        logic [25:0] magnitude;
        magnitude = single[m][r] ? extended : double[m][r] ? {extended[24:0], 1'b0} : 26'd0;
        magnitude = negate[m][r] ? ~magnitude : magnitude;
        row[r]    = {~magnitude[25], magnitude[24:0]};
      end
      for (int g = 0; g < 3; g++) begin
        sum[g] = ROW_OFFSET;
        for (int r = 0; r < 4; r++)
          sum[g] = sum[g] + (32'(row[4*g + r]) << (2 * r)) + (32'(negate[m][4*g + r]) << (2 * r));
      end
    end

    always_ff @(posedge clk) begin
      for (int g = 0; g < 3; g++)
        group[m][g] <= sum[g];
      product[m] <= 48'(group[m][0]) + (48'(group[m][1]) <<< 8) + (48'(group[m][2]) <<< 16);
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
