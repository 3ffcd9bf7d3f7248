// Input link receiver
module link_rx (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [15:0] in_data,
  input  logic [2:0]  in_tag,
  input  logic        in_valid,
  input  logic        clk,
  input  logic        scan_en,
  // The core reset is also data here, synchronized into the link domain
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  output logic        word_valid,
  output logic [2:0]  word_tag,
  output logic [15:0] word_data
);

  logic [18:0] storage [8];
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_link;
  logic        core_ready;
  logic        fifo_full;
  logic        write_accept;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_core;
  logic        fifo_empty;

  // Pass the core reset to the link side. A word at edge J is accepted only
  // if the synchronizer output was already high before J, so the first word
  // taken is the one of the third link edge after both domains left reset.
  sync_2ff u_core_ready_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (rst_n),
    .q     (core_ready)
  );

  // Bring the read pointer to the link side
  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    sync_2ff u_sync (
      .clk   (link_clk),
      .rst_n (link_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_link[i])
    );
  end

  assign fifo_full    = (write_gray == {~read_gray_link[3:2], read_gray_link[1:0]});
  assign write_accept = in_valid & core_ready & ~fifo_full;

  // Capture the word straight into the FIFO entry
  always_ff @(posedge link_clk) begin
    if (write_accept) begin
      storage[write_binary[2:0]] <= {in_tag, in_data};
    end
  end

  // Advance the write pointer
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_accept) begin
      write_binary <= write_binary + 4'd1;
      write_gray   <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  // Bring the write pointer to the core
  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  assign fifo_empty = (read_gray == write_gray_core);

  // Pop every word as soon as it is visible. Latency: with E the first clk
  // edge after the link edge that wrote the word, the synchronizer passes
  // the pointer at E+1 and word_valid is high in the cycle after edge E+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      word_valid  <= 1'b0;
    end else begin
      word_valid <= ~fifo_empty;
      if (!fifo_empty) begin
        read_binary <= read_binary + 4'd1;
        read_gray   <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
      end
    end
  end

  // Register the word leaving the FIFO
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (!fifo_empty),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    {word_tag, word_data} <= storage[read_binary[2:0]];

endmodule
