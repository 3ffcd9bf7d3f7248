// Output link transmitter
module link_tx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tx_valid,
  input  logic [15:0]   tx_data,
  input  logic          tx_last,
  output logic          tx_ready,
  input  logic          status_request,
  input  logic [111:0]  status_words,
  output logic          idle,
  output logic [15:0]   out_data,
  output logic          out_valid,
  output logic          out_last,
  output logic          out_clk
);

  localparam logic [15:0] StatusHeader = 16'h2000;

  logic [16:0]  fifo [16];
  logic [3:0]   fifo_write_ptr;
  logic [3:0]   fifo_read_ptr;
  logic [4:0]   fifo_count;
  logic         fifo_empty;
  logic         fifo_push;
  logic         fifo_pop;

  logic [111:0] status_entry [2];
  logic         status_write_sel;
  logic         status_read_sel;
  logic [1:0]   status_count;
  logic         status_push;
  logic         status_pop;
  logic [2:0]   status_word;
  logic [2:0]   status_index;
  logic [111:0] status_head;

  logic         in_spectrum;
  logic         in_status;
  logic         stage_valid;
  logic [15:0]  stage_data;
  logic         stage_last;
  logic         next_valid;
  logic [15:0]  next_data;
  logic         next_last;
  logic         slot;

  logic         out_clk_q;
  logic [15:0]  out_data_q;
  logic         out_valid_q;
  logic         out_last_q;

  // Word FIFO from the FFT engine
  assign fifo_empty = (fifo_count == 5'd0);
  assign tx_ready   = ~fifo_count[4];
  assign fifo_push  = tx_valid & tx_ready;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write_ptr] <= {tx_last, tx_data};
    end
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
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 5'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 5'd1;
      end
    end
  end

  // Status snapshots, taken in the request cycle. Two requests can wait;
  // a request that finds both entries taken gets no packet of its own.
  assign status_push = status_request & (status_count != 2'd2);
  assign status_head  = status_entry[status_read_sel];
  assign status_index = status_word - 3'd1;

  always_ff @(posedge clk) begin
    if (status_push) begin
      status_entry[status_write_sel] <= status_words;
    end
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
  assign slot = ~out_clk_q;

  always_comb begin
    next_valid = 1'b0;
    next_data  = 16'd0;
    next_last  = 1'b0;
    fifo_pop   = 1'b0;
    status_pop = 1'b0;
    if (in_status) begin
      next_valid = 1'b1;
      next_data  = status_head[16*status_index +: 16];
      next_last  = (status_word == 3'd7);
      status_pop = slot & (status_word == 3'd7);
    end else if (in_spectrum || status_count == 2'd0) begin
      next_valid = ~fifo_empty;
      next_data  = fifo_empty ? 16'd0 : fifo[fifo_read_ptr][15:0];
      next_last  = ~fifo_empty & fifo[fifo_read_ptr][16];
      fifo_pop   = slot & ~fifo_empty;
    end else begin
      next_valid = 1'b1;
      next_data  = StatusHeader;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_spectrum <= 1'b0;
      in_status   <= 1'b0;
      status_word <= 3'd0;
      stage_valid <= 1'b0;
      stage_data  <= 16'd0;
      stage_last  <= 1'b0;
    end else if (slot) begin
      stage_valid <= next_valid;
      stage_data  <= next_data;
      stage_last  <= next_last;
      if (in_status) begin
        status_word <= status_word + 3'd1;
        in_status   <= (status_word != 3'd7);
      end else if (fifo_pop) begin
        in_spectrum <= ~next_last;
      end else if (next_valid) begin
        in_status   <= 1'b1;
        status_word <= 3'd1;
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

  assign idle = fifo_empty & ~in_spectrum & ~in_status & (status_count == 2'd0)
              & ~stage_valid & ~out_valid_q;

endmodule
