// 512x64 SRAM model with a bit-line bridge
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] array_dout;
  reg         bridged;

  // The kit's behavioural core is compiled with the kit model of the 256x48 macro
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (array_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Bridge the instance whose path holds the text of +bridge=TEXT
  initial begin : select
    string target;
    string path;
    bridged = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("bridge=%s", target))
      for (int index = 0; index + target.len() <= path.len(); index++)
        if (path.substr(index, index + target.len() - 1) == target)
          bridged = 1'b1;
    if (bridged)
      $display("%s: data bits 5 and 6 shorted as a wired AND", path);
  end

  // Short data bits 5 and 6
  assign A_DOUT = bridged ? {array_dout[63:7], {2{array_dout[6] & array_dout[5]}}, array_dout[4:0]} : array_dout;

endmodule
