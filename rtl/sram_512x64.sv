// 512x64 single-port SRAM
module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_en,
  input  logic        write_en,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_mem_en,
  input  logic        bist_write_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_check,
  input  logic        bist_expect_even,
  input  logic        bist_expect_odd,
  output logic        bist_error
);

  logic [63:0] dout;
  logic [63:0] expected;

  (* keep *) logic       bist_en_q;
  (* keep *) logic       bist_mem_en_q;
  (* keep *) logic       bist_write_en_q;
  (* keep *) logic [8:0] bist_addr_q;
  (* keep *) logic       bist_data_even_q;
  (* keep *) logic       bist_data_odd_q;
  (* keep *) logic       bist_check_q;
  (* keep *) logic       bist_check_qq;
  (* keep *) logic       bist_check_qqq;
  (* keep *) logic       bist_expect_even_q;
  (* keep *) logic       bist_expect_even_qq;
  (* keep *) logic       bist_expect_even_qqq;
  (* keep *) logic       bist_expect_odd_q;
  (* keep *) logic       bist_expect_odd_qq;
  (* keep *) logic       bist_expect_odd_qqq;

  // BIST register stage beside the macro
  // Keep every flop of the stage, because synthesis would otherwise merge the copies of the eight
  // wrappers into one stage that drives all eight macros across the die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q       <= 1'b0;
      bist_mem_en_q   <= 1'b0;
      bist_write_en_q <= 1'b0;
      bist_check_q    <= 1'b0;
      bist_check_qq   <= 1'b0;
      bist_check_qqq  <= 1'b0;
    end else begin
      bist_en_q       <= bist_en;
      bist_mem_en_q   <= bist_mem_en;
      bist_write_en_q <= bist_write_en;
      bist_check_q    <= bist_check;
      bist_check_qq   <= bist_check_q;
      bist_check_qqq  <= bist_check_qq;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bist_addr_q          <= bist_addr;
    bist_data_even_q     <= bist_data_even;
    bist_data_odd_q      <= bist_data_odd;
    bist_expect_even_q   <= bist_expect_even;
    bist_expect_even_qq  <= bist_expect_even_q;
    bist_expect_even_qqq <= bist_expect_even_qq;
    bist_expect_odd_q    <= bist_expect_odd;
    bist_expect_odd_qq   <= bist_expect_odd_q;
    bist_expect_odd_qqq  <= bist_expect_odd_qq;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (write_en),
    .A_REN       (~write_en),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_mem_en_q),
    .A_BIST_WEN  (bist_write_en_q),
    .A_BIST_REN  (~bist_write_en_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({32{bist_data_odd_q, bist_data_even_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Register the read data with nothing in front of the flops
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // Compare a BIST read once its data is registered, three cycles after the request
  assign expected = {32{bist_expect_odd_qqq, bist_expect_even_qqq}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_error <= 1'b0;
    else
      bist_error <= bist_check_qqq & (rdata != expected);
  end

endmodule
