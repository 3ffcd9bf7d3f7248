// Kernel and twiddle memory port
module coef_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        kernel_rd_req,
  input  logic [8:0]  kernel_rd_addr,
  input  logic        twiddle_rd_req,
  input  logic [8:0]  twiddle_rd_addr,
  output logic        twiddle_rd_gnt,
  output logic [63:0] rd_data,
  input  logic        write_req,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_gnt,
  input  logic        invalidate,
  output logic        kernel_valid,
  output logic        twiddle_valid,
  output logic        coef_mem_en,
  output logic        coef_write_en,
  output logic [8:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic [63:0] coef_rdata
);

  localparam logic [8:0] KERNEL_LAST  = 9'd191;
  localparam logic [8:0] TWIDDLE_LAST = 9'd383;

  // Grant kernel reads first, then writes, then twiddle reads
  assign write_gnt      = write_req && !kernel_rd_req;
  assign twiddle_rd_gnt = twiddle_rd_req && !kernel_rd_req && !write_req;

  // Register the macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_mem_en   <= 1'b0;
      coef_write_en <= 1'b0;
    end else begin
      coef_mem_en   <= kernel_rd_req || write_req || twiddle_rd_req;
      coef_write_en <= write_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (kernel_rd_req)
      coef_addr <= kernel_rd_addr;
    else if (write_req)
      coef_addr <= write_addr;
    else if (twiddle_rd_req)
      coef_addr <= twiddle_rd_addr;
    if (write_gnt)
      coef_wdata <= write_data;
  end

  assign rd_data = coef_rdata;

  // Track the last kernel and twiddle words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_valid  <= 1'b0;
      twiddle_valid <= 1'b0;
    end else if (invalidate) begin
      kernel_valid  <= 1'b0;
      twiddle_valid <= 1'b0;
    end else if (write_gnt) begin
      if (write_addr == KERNEL_LAST)
        kernel_valid <= 1'b1;
      if (write_addr == TWIDDLE_LAST)
        twiddle_valid <= 1'b1;
    end
  end

endmodule
