// Sample ring port and write buffer
module sample_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [15:0] in_time,
  output logic        inst_valid,
  output logic [15:0] inst_index,
  output logic [15:0] inst_time,
  output logic [15:0] ring_count,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        ring_mem_en,
  output logic        ring_write_en,
  output logic [8:0]  ring_addr,
  output logic [63:0] ring_wdata,
  input  logic [63:0] ring_rdata
);

  localparam int BUFFER_DEPTH = 3;

  logic [63:0] buffer [BUFFER_DEPTH];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [1:0]  buffer_count;
  logic [15:0] accept_count;

  logic        accept;
  logic        buffer_empty;
  logic        write_now;
  logic        push;
  logic        pop;
  logic [63:0] write_data;
  logic [15:0] ring_count_next;

  // Register the flush at the input; the BIST holds it for thousands of cycles, so a cycle of delay is harmless
  logic        flush_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_q <= 1'b0;
    else
      flush_q <= flush;
  end

  // Reads take the port first; an instant goes straight to the port when nothing waits
  assign accept       = in_valid & ~flush_q;
  assign buffer_empty = (buffer_count == 2'd0);
  assign write_now    = ~rd_req & ~flush_q & (~buffer_empty | accept);
  assign pop          = write_now & ~buffer_empty;
  assign push         = accept & ~(write_now & buffer_empty);
  assign write_data   = buffer_empty ? in_data : buffer[buffer_head];

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Number and announce accepted instants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inst_valid   <= 1'b0;
      accept_count <= 16'd0;
    end else if (flush_q) begin
      inst_valid   <= 1'b0;
      accept_count <= 16'd0;
    end else begin
      inst_valid <= accept;
      if (accept)
        accept_count <= accept_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      inst_index <= accept_count;
      inst_time  <= in_time;
    end
  end

  // Hold instants that find the port busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      buffer_count <= 2'd0;
    end else if (flush_q) begin
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (push)
        buffer_tail <= next_slot(buffer_tail);
      if (pop)
        buffer_head <= next_slot(buffer_head);
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      buffer[buffer_tail] <= in_data;
  end

  // Drive the SRAM port from flops, with the count's increment formed ahead of the late write decision
  assign ring_count_next = ring_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_mem_en   <= 1'b0;
      ring_write_en <= 1'b0;
      ring_count    <= 16'd0;
    end else begin
      ring_mem_en   <= rd_req | write_now;
      ring_write_en <= write_now;
      if (flush_q)
        ring_count <= 16'd0;
      else if (write_now)
        ring_count <= ring_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req | write_now)
      ring_addr <= rd_req ? rd_addr : ring_count[8:0];
    if (write_now)
      ring_wdata <= write_data;
  end

  assign rd_data = ring_rdata;

  // The resampler leaves enough free cycles that the buffer never overflows
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && !pop && buffer_count == 2'(BUFFER_DEPTH))) else $error("sample_ring: write buffer overflow");
  end

endmodule
