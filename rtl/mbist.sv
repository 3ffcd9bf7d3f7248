// Memory BIST controller
module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       inject,
  input  logic       datapath_idle,
  output logic       busy,
  output logic       done,
  output logic       bist_pass,
  output logic       bist_fail,
  output logic       bist_en,
  output logic [7:0] bist_mem_en,
  output logic       bist_write_en,
  output logic [8:0] bist_addr,
  output logic       bist_data_even,
  output logic       bist_data_odd,
  output logic [7:0] bist_check,
  output logic [7:0] bist_expect_even,
  output logic [7:0] bist_expect_odd,
  input  logic [7:0] bist_error
);

  // Cycles to wait after busy rises, so the flush has reached the idle flags through the units' own flush registers
  localparam logic [2:0] SettleCycles = 3'd6;
  // Cycles with bist_en high before the first operation
  localparam logic [2:0] SetupCycles  = 3'd2;
  // Cycles after the last operation; its compare returns after five
  localparam logic [2:0] TailCycles   = 3'd7;

  typedef enum logic [2:0] {
    StateIdle,
    StateDrain,
    StateSetup,
    StateMarch,
    StateTail,
    StateDone
  } state_t;

  state_t     state;
  logic [2:0] timer;
  logic [2:0] element;
  logic [8:0] step;
  logic       second_op;
  logic       stripe;
  logic       inject_run;
  logic       failed;

  logic       gated_clk;
  logic       single_op;
  logic       advance;
  logic       is_read;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic [8:0] address;
  logic       last_step;
  logic       last_element;
  logic       inject_read;

  // Clock the controller only while a run is requested or in progress
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // March C- element decode: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  // The march runs twice. In the second pass (stripe) the odd data bits take the inverse of the
  // element's value to set neighbouring bit lines to opposite values.
  assign single_op    = (element == 3'd0) | (element == 3'd5);
  assign advance      = single_op | second_op;
  assign is_read      = (element == 3'd5) | ((element != 3'd0) & ~second_op);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign address      = descending ? ~step : step;
  assign last_step    = (step == 9'd511);
  assign last_element = (element == 3'd5);
  assign inject_read  = inject_run & (element == 3'd1) & ~stripe;

  // Sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= StateIdle;
      busy       <= 1'b0;
      done       <= 1'b0;
      timer      <= 3'd0;
      element    <= 3'd0;
      step       <= 9'd0;
      second_op  <= 1'b0;
      stripe     <= 1'b0;
      inject_run <= 1'b0;
      failed     <= 1'b0;
      bist_pass  <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        StateIdle: begin
          if (start) begin
            state      <= StateDrain;
            busy       <= 1'b1;
            inject_run <= inject;
            timer      <= 3'd0;
          end
        end

        StateDrain: begin
          if (timer != SettleCycles) begin
            timer <= timer + 3'd1;
          end else if (datapath_idle) begin
            state     <= StateSetup;
            timer     <= 3'd0;
            failed    <= 1'b0;
            bist_pass <= 1'b0;
            bist_fail <= 1'b0;
          end
        end

        StateSetup: begin
          timer <= timer + 3'd1;
          if (timer == SetupCycles - 3'd1) begin
            state     <= StateMarch;
            element   <= 3'd0;
            step      <= 9'd0;
            second_op <= 1'b0;
            stripe    <= 1'b0;
          end
        end

        StateMarch: begin
          if (advance) begin
            second_op <= 1'b0;
            step      <= step + 9'd1;
            if (last_step) begin
              timer <= 3'd0;
              if (!last_element) begin
                element <= element + 3'd1;
              end else if (!stripe) begin
                element <= 3'd0;
                stripe  <= 1'b1;
              end else begin
                state <= StateTail;
              end
            end
          end else begin
            second_op <= 1'b1;
          end
        end

        StateTail: begin
          timer <= timer + 3'd1;
          if (timer == TailCycles) begin
            state     <= StateDone;
            done      <= 1'b1;
            bist_pass <= ~failed & ~(|bist_error);
            bist_fail <= failed | (|bist_error);
          end
        end

        default: begin
          state <= StateIdle;
          busy  <= 1'b0;
        end
      endcase

      if (state == StateMarch || state == StateTail) begin
        failed <= failed | (|bist_error);
      end
    end
  end

  // Register the operation toward the wrappers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en          <= 1'b0;
      bist_mem_en      <= 8'd0;
      bist_write_en    <= 1'b0;
      bist_addr        <= 9'd0;
      bist_data_even   <= 1'b0;
      bist_data_odd    <= 1'b0;
      bist_check       <= 8'd0;
      bist_expect_even <= 8'd0;
      bist_expect_odd  <= 8'd0;
    end else begin
      bist_en       <= (state == StateSetup) | (state == StateMarch) | (state == StateTail);
      bist_mem_en   <= 8'd0;
      bist_write_en <= 1'b0;
      bist_check    <= 8'd0;
      if (state == StateMarch) begin
        bist_mem_en      <= {2'b11, ~address[8], ~address[8], 4'b1111};
        bist_write_en    <= ~is_read;
        bist_addr        <= address;
        bist_data_even   <= write_value;
        bist_data_odd    <= write_value ^ stripe;
        bist_check       <= is_read ? {2'b11, ~address[8], ~address[8], 4'b1111} : 8'd0;
        bist_expect_even <= {{7{read_value}}, read_value ^ inject_read};
        bist_expect_odd  <= {{7{read_value ^ stripe}}, read_value ^ stripe ^ inject_read};
      end
    end
  end

endmodule
