// Link word parser
module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [2:0]  word_tag,
  input  logic [15:0] word_data,
  input  logic [15:0] now,
  input  logic        bist_busy,
  output logic        inst_valid,
  output logic [63:0] inst_data,
  output logic [15:0] inst_time,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_data,
  output logic        coef_write_req,
  output logic [8:0]  coef_write_addr,
  output logic [63:0] coef_write_data,
  input  logic        coef_write_gnt,
  output logic        bist_start,
  output logic        bist_inject,
  output logic        status_request,
  output logic        link_error,
  output logic        config_ignored
);

  // A word leaves link_rx two cycles after the time of its capture edge
  localparam logic [15:0] StampDelay = 16'd2;

  localparam logic [3:0] OpWriteReg   = 4'h1;
  localparam logic [3:0] OpLoadCoef   = 4'h2;
  localparam logic [3:0] OpBistStart  = 4'h3;
  localparam logic [3:0] OpReadStatus = 4'h4;

  typedef enum logic [1:0] {
    PayloadNone,
    PayloadRegister,
    PayloadCoef,
    PayloadDiscard
  } payload_mode_t;

  payload_mode_t payload_mode;
  logic          instant_open;
  logic [15:0]   sample [4];
  logic [8:0]    packet_addr;
  logic [1:0]    group_word;
  logic [47:0]   group_data;

  logic is_sample;
  logic is_header;
  logic is_payload;
  logic is_unused;
  logic [3:0] opcode;
  logic group_complete;

  assign is_sample  = word_valid & ~word_tag[2];
  assign is_header  = word_valid & (word_tag == 3'd4);
  assign is_payload = word_valid & (word_tag == 3'd5);
  assign is_unused  = word_valid & (word_tag[2:1] == 2'b11);
  assign opcode     = word_data[15:12];

  assign group_complete = is_payload & ~bist_busy & (payload_mode == PayloadCoef) & (group_word == 2'd3);

  // Open and close the instant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_open <= 1'b0;
      inst_valid   <= 1'b0;
    end else begin
      inst_valid <= 1'b0;
      if (bist_busy) begin
        instant_open <= 1'b0;
      end else if (is_sample && word_tag[1:0] == 2'd0) begin
        instant_open <= 1'b1;
      end else if (is_sample && instant_open && word_tag[1:0] == 2'd3) begin
        instant_open <= 1'b0;
        inst_valid   <= 1'b1;
      end
    end
  end

  // Capture samples, and the time stamp with the tag 0 word
  logic sample_taken;
  logic instant_start;

  assign sample_taken  = is_sample && !bist_busy;
  assign instant_start = sample_taken && word_tag[1:0] == 2'd0;

  logic instant_clk;

  clock_gate u_instant_gate (
    .clk         (clk),
    .enable      (instant_start),
    .test_enable (scan_en),
    .gated_clk   (instant_clk)
  );

  always_ff @(posedge instant_clk) begin
    sample[0] <= word_data;
    inst_time <= now - StampDelay;
  end

  // Clear detectors 1 to 3 with the tag 0 word
  for (genvar detector = 1; detector < 4; detector++) begin : g_sample
    logic        sample_clk;
    logic [15:0] sample_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (instant_start || (sample_taken && instant_open && word_tag[1:0] == 2'(detector))),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk)
      sample_q <= word_tag[1:0] == 2'd0 ? 16'd0 : word_data;

    assign sample[detector] = sample_q;
  end

  assign inst_data = {sample[3], sample[2], sample[1], sample[0]};

  // Decode packets. Busy rises two cycles after a BIST_START word, before
  // the next link word can arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_mode   <= PayloadNone;
      group_word     <= 2'd0;
      reg_write      <= 1'b0;
      bist_start     <= 1'b0;
      bist_inject    <= 1'b0;
      status_request <= 1'b0;
      link_error     <= 1'b0;
      config_ignored <= 1'b0;
    end else begin
      reg_write      <= 1'b0;
      bist_start     <= 1'b0;
      status_request <= 1'b0;
      link_error     <= 1'b0;
      config_ignored <= 1'b0;

      if (is_unused) begin
        link_error <= 1'b1;
      end

      if (is_sample && !bist_busy && !instant_open && word_tag[1:0] != 2'd0) begin
        link_error <= 1'b1;
      end

      if (is_header) begin
        group_word   <= 2'd0;
        payload_mode <= PayloadNone;
        if (bist_busy) begin
          if (opcode == OpReadStatus) begin
            status_request <= 1'b1;
          end else begin
            config_ignored <= 1'b1;
          end
        end else begin
          case (opcode)
            OpWriteReg: begin
              payload_mode <= PayloadRegister;
            end
            OpLoadCoef: begin
              payload_mode <= PayloadCoef;
            end
            OpBistStart: begin
              bist_start  <= 1'b1;
              bist_inject <= word_data[0];
            end
            OpReadStatus: begin
              status_request <= 1'b1;
            end
            default: begin
              payload_mode <= PayloadDiscard;
              link_error   <= 1'b1;
            end
          endcase
        end
      end

      if (is_payload) begin
        if (bist_busy) begin
          config_ignored <= 1'b1;
        end else begin
          case (payload_mode)
            PayloadNone: begin
              link_error <= 1'b1;
            end
            PayloadRegister: begin
              payload_mode <= PayloadNone;
              if (packet_addr < 9'd8) begin
                reg_write <= 1'b1;
              end else begin
                link_error <= 1'b1;
              end
            end
            PayloadCoef: begin
              group_word <= group_word + 2'd1;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Coefficient group assembly. A register payload word lands in the low
  // word of the group, which then serves as reg_data.
  logic payload_taken;

  assign payload_taken = is_payload && !bist_busy;

  for (genvar part = 0; part < 3; part++) begin : g_group
    logic        part_clk;
    logic [15:0] part_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_taken && ((part == 0 && payload_mode == PayloadRegister) ||
                                      (payload_mode == PayloadCoef && group_word == 2'(part)))),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk)
      part_q <= word_data;

    // Icarus takes a genvar in a part-select base only through a parameter
    localparam int Base = 16 * part;
    assign group_data[Base +: 16] = part_q;
  end

  // Take the address from the header and step it with each coefficient group
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((is_header && !bist_busy && (opcode == OpWriteReg || opcode == OpLoadCoef)) || group_complete),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n)
      packet_addr <= 9'd0;
    else if (!is_header)
      packet_addr <= packet_addr + 9'd1;
    else if (opcode == OpWriteReg)
      packet_addr <= {1'b0, word_data[7:0]};
    else
      packet_addr <= word_data[8:0];
  end

  assign reg_addr = packet_addr[7:0];
  assign reg_data = group_data[15:0];

  // Hold one complete group until coef_port grants the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_req <= 1'b0;
    end else if (group_complete) begin
      coef_write_req <= 1'b1;
    end else if (coef_write_gnt) begin
      coef_write_req <= 1'b0;
    end
  end

  logic complete_clk;

  clock_gate u_complete_gate (
    .clk         (clk),
    .enable      (group_complete),
    .test_enable (scan_en),
    .gated_clk   (complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    coef_write_data <= {word_data, group_data};
    coef_write_addr <= packet_addr;
  end

  // The next group needs four link words, far longer than the grant takes
  assert property (@(posedge clk) disable iff (!rst_n)
    !(group_complete && coef_write_req && !coef_write_gnt))
    else $error("coefficient holding register overrun");

endmodule
