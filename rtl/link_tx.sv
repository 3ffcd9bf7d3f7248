// Output link transmitter
module link_tx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          tx_valid,
  input  logic [15:0]   tx_data,
  input  logic          tx_last,
  output logic          tx_ready,
  input  logic          status_request,
  input  logic [190:0]  status_words,
  output logic          spectrum_idle,
  output logic [15:0]   out_data,
  output logic          out_valid,
  output logic          out_last,
  output logic          out_clk
);

  localparam logic [15:0] StatusHeader = 16'h2001;

  logic [16:0]  fifo [16];
  logic [3:0]   fifo_write_ptr;
  logic [3:0]   fifo_read_ptr;
  logic [4:0]   fifo_count;
  logic         fifo_empty;
  logic         fifo_push;
  logic         fifo_pop;
  logic [4:0]   fifo_count_next;

  logic         input_valid;
  logic [16:0]  input_word;
  logic         input_ready;

  logic [190:0] status_entry [2];
  logic         status_write_sel;
  logic         status_read_sel;
  logic [1:0]   status_count;
  logic         status_push;
  logic         status_pop;
  logic [3:0]   status_word;
  logic [190:0] status_head;
  logic [15:0]  status_fields [14];

  logic         in_spectrum;
  logic         in_status;
  logic         stage_valid;
  logic [15:0]  stage_data;
  logic         stage_last;
  logic         next_valid;
  logic [15:0]  next_data;
  logic         next_last;
  logic         slot;
  logic         status_after;

  logic         out_clk_q;
  logic [15:0]  out_data_q;
  logic         out_valid_q;
  logic         out_last_q;

  // Register the calibrator's words beside the FIFO, so that the entry enables start from input_valid
  // and not from the send state across the die. The ready flop counts a word as accepted whenever it is
  // set, so the registered word always finds a free entry.
  assign tx_ready = input_ready;

  always_ff @(posedge clk) begin
    input_word <= {tx_last, tx_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b1;
    end else begin
      input_valid <= tx_valid & input_ready;
      input_ready <= (fifo_count_next + 5'(input_ready)) < 5'd16;
    end
  end

  // Word FIFO from the FFT engine
  assign fifo_empty = (fifo_count == 5'd0);
  assign fifo_push  = input_valid;

  always_comb begin
    fifo_count_next = fifo_count;
    if (fifo_push && !fifo_pop)
      fifo_count_next = fifo_count + 5'd1;
    else if (fifo_pop && !fifo_push)
      fifo_count_next = fifo_count - 5'd1;
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_fifo
    logic        entry_clk;
    logic [16:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_write_ptr == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= input_word;

    assign fifo[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= 4'd0;
      fifo_read_ptr  <= 4'd0;
      fifo_count     <= 5'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 4'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // Status snapshots, taken in the request cycle. Two requests can wait;
  // a request that finds both entries taken gets no packet of its own.
  assign status_push = status_request & (status_count != 2'd2);
  assign status_head = status_entry[status_read_sel];

  // Split the entry into whole packet words
  assign status_fields[0]  = StatusHeader;
  assign status_fields[1]  = status_head[15:0];
  assign status_fields[2]  = status_head[31:16];
  assign status_fields[3]  = status_head[47:32];
  assign status_fields[4]  = status_head[63:48];
  assign status_fields[5]  = status_head[79:64];
  assign status_fields[6]  = status_head[95:80];
  assign status_fields[7]  = status_head[111:96];
  assign status_fields[8]  = {10'd0, status_head[117:112]};
  assign status_fields[9]  = {7'd0, status_head[126:118]};
  assign status_fields[10] = status_head[142:127];
  assign status_fields[11] = status_head[158:143];
  assign status_fields[12] = status_head[174:159];
  assign status_fields[13] = status_head[190:175];

  for (genvar entry = 0; entry < 2; entry++) begin : g_status
    logic         entry_clk;
    logic [190:0] snapshot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (status_push && status_write_sel == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      snapshot <= status_words;

    assign status_entry[entry] = snapshot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_write_sel <= 1'b0;
      status_read_sel  <= 1'b0;
      status_count     <= 2'd0;
    end else begin
      if (status_push) begin
        status_write_sel <= ~status_write_sel;
      end
      if (status_pop) begin
        status_read_sel <= ~status_read_sel;
      end
      if (status_push && !status_pop) begin
        status_count <= status_count + 2'd1;
      end else if (status_pop && !status_push) begin
        status_count <= status_count - 2'd1;
      end
    end
  end

  // Pick the next word once per out_clk period, in the cycle before the
  // output registers load. A status packet starts only between packets.
  // status_word stays at 14 after a status packet until a spectrum packet
  // starts, so a spectrum packet waiting in the FIFO goes before the next one.
  assign slot = ~out_clk_q;
  assign status_after = (status_word == 4'd14);

  always_comb begin
    next_valid = 1'b0;
    next_data  = 16'd0;
    next_last  = 1'b0;
    fifo_pop   = 1'b0;
    status_pop = 1'b0;
    if (in_status) begin
      next_valid = 1'b1;
      next_data  = status_fields[status_word];
      next_last  = (status_word == 4'd13);
      status_pop = slot & (status_word == 4'd13);
    end else if (in_spectrum || status_count == 2'd0 || (status_after && !fifo_empty)) begin
      next_valid = ~fifo_empty;
      next_data  = fifo_empty ? 16'd0 : fifo[fifo_read_ptr][15:0];
      next_last  = ~fifo_empty & fifo[fifo_read_ptr][16];
      fifo_pop   = slot & ~fifo_empty;
    end else begin
      next_valid = 1'b1;
      next_data  = StatusHeader;
    end
  end

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= 16'd0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= next_valid;
      stage_data  <= next_data;
      stage_last  <= next_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_spectrum <= 1'b0;
      in_status   <= 1'b0;
      status_word <= 4'd0;
    end else if (slot) begin
      if (in_status) begin
        status_word <= status_word + 4'd1;
        in_status   <= (status_word != 4'd13);
      end else if (fifo_pop) begin
        in_spectrum <= ~next_last;
        status_word <= 4'd0;
      end else if (next_valid) begin
        in_status   <= 1'b1;
        status_word <= 4'd1;
      end
    end
  end

  // Divider and output registers, placed beside the pads. They load only at
  // the clk edge where out_clk falls, which the hold multicycle relies on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk_q   <= 1'b0;
      out_data_q  <= 16'd0;
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else begin
      out_clk_q <= ~out_clk_q;
      if (out_clk_q) begin
        out_data_q  <= stage_data;
        out_valid_q <= stage_valid;
        out_last_q  <= stage_last;
      end
    end
  end

  assign out_clk   = out_clk_q;
  assign out_data  = out_data_q;
  assign out_valid = out_valid_q;
  assign out_last  = out_last_q;

  // BIST drains spectrum traffic only, since status packets can keep coming under polling
  assign spectrum_idle = ~input_valid & fifo_empty & ~in_spectrum;

  // Check that the input register never meets a full FIFO
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(fifo_push && fifo_count == 5'd16 && !fifo_pop))
        else $error("link_tx: word pushed into a full FIFO");

endmodule
