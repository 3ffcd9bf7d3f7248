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

  // Multiply with radix-4 Booth rows, summed in two halves of six rows
  // Each row is kept unsigned by inverting its sign bit, and the constant
  // below takes back the 2^25 that this adds to each row. Both halves are
  // exact in 36 bits, so they are summed modulo 2^36 and sign-extended.
  localparam logic [35:0] ROW_OFFSET = 36'h556000000;

  logic signed [35:0] half_low  [4];
  logic signed [35:0] half_high [4];
  logic signed [47:0] product   [4];

  function automatic logic [25:0] booth_row(input logic [23:0] multiplicand, input logic [2:0] digit);
    logic [25:0] value;
    case (digit)
      3'b001, 3'b010: value = {{2{multiplicand[23]}}, multiplicand};
      3'b101, 3'b110: value = ~{{2{multiplicand[23]}}, multiplicand};
      3'b011:         value = {multiplicand[23], multiplicand, 1'b0};
      3'b100:         value = ~{multiplicand[23], multiplicand, 1'b0};
      default:        value = 26'd0;
    endcase
    return {~value[25], value[24:0]};
  endfunction

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    logic [24:0] y_ext;
    logic [25:0] row [12];
    logic [11:0] negate;
    logic [35:0] sum_low;
    logic [35:0] sum_high;

    assign y_ext = {y[m], 1'b0};

    always_comb begin
      for (int r = 0; r < 12; r++) begin
        row[r]    = booth_row(x[m], y_ext[2*r +: 3]);
        negate[r] = y_ext[2*r + 2] && !(y_ext[2*r +: 3] == 3'b111);
      end
      sum_low  = ROW_OFFSET;
      sum_high = ROW_OFFSET;
      for (int r = 0; r < 6; r++) begin
        sum_low  = sum_low + (36'(row[r]) << (2 * r)) + (36'(negate[r]) << (2 * r));
        sum_high = sum_high + (36'(row[r + 6]) << (2 * r)) + (36'(negate[r + 6]) << (2 * r));
      end
    end

    always_ff @(posedge clk) begin
      half_low[m]  <= sum_low;
      half_high[m] <= sum_high;
      product[m]   <= 48'(half_low[m]) + (48'(half_high[m]) <<< 12);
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
