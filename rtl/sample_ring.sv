// Sample ring port and write buffer
module sample_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [15:0] in_time,
  output logic        inst_valid,
  output logic [15:0] inst_index,
  output logic [15:0] inst_time,
  output logic [15:0] ring_count,
  output logic        backlog,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        ring_mem_en,
  output logic        ring_write_en,
  output logic [8:0]  ring_addr,
  output logic [63:0] ring_wdata,
  input  logic [63:0] ring_rdata
);

  // A crossing starts only with at most BACKLOG_LIMIT instants waiting, and its 48 reads span
  // 50 cycles in which at most six instants of two words (9.44 cycles apart) arrive
  localparam int BUFFER_DEPTH  = 8;
  localparam int BACKLOG_LIMIT = 2;

  logic [63:0] buffer [BUFFER_DEPTH];
  logic [2:0]  buffer_head;
  logic [2:0]  buffer_tail;
  logic [3:0]  buffer_count;
  logic [3:0]  buffer_count_next;
  logic [15:0] accept_count;

  logic        accept;
  logic        buffer_empty;
  logic        write_now;
  logic        push;
  logic        pop;
  logic [63:0] write_data;
  logic [15:0] ring_count_next;

  // Register the flush at the input; the BIST holds it for thousands of cycles, so a cycle of delay is harmless.
  // The register is kept, because synthesis would otherwise merge it with the copies in the other units.
  logic        flush_q;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_q <= 1'b0;
    else
      flush_q <= flush;
  end

  // Reads take the port first; an instant goes straight to the port when nothing waits
  assign accept       = in_valid & ~flush_q;
  assign buffer_empty = (buffer_count == 4'd0);
  assign write_now    = ~rd_req & ~flush_q & (~buffer_empty | accept);
  assign pop          = write_now & ~buffer_empty;
  assign push         = accept & ~(write_now & buffer_empty);
  assign write_data   = buffer_empty ? in_data : buffer[buffer_head];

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

  logic accept_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    inst_index <= accept_count;
    inst_time  <= in_time;
  end

  // Hold instants that find the port busy
  assign buffer_count_next = buffer_count + 4'(push) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= 3'd0;
      buffer_tail  <= 3'd0;
      buffer_count <= 4'd0;
      backlog      <= 1'b0;
    end else if (flush_q) begin
      buffer_head  <= 3'd0;
      buffer_tail  <= 3'd0;
      buffer_count <= 4'd0;
      backlog      <= 1'b0;
    end else begin
      if (push)
        buffer_tail <= buffer_tail + 3'd1;
      if (pop)
        buffer_head <= buffer_head + 3'd1;
      buffer_count <= buffer_count_next;
      backlog      <= buffer_count_next > 4'(BACKLOG_LIMIT);
    end
  end

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_buffer
    logic        slot_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && buffer_tail == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      word <= in_data;

    assign buffer[slot] = word;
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

  // Check the write buffer and its backlog flag
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && buffer_count == 4'(BUFFER_DEPTH))) else $error("sample_ring: write buffer overflow");
      assert (backlog == (buffer_count > 4'(BACKLOG_LIMIT))) else $error("sample_ring: backlog flag out of step");
    end
  end

endmodule
