// Fringe timer and crossing queue
module fringe_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fringe,
  input  logic        sweep,
  output logic [15:0] now,
  input  logic        inst_valid,
  input  logic [15:0] inst_index,
  input  logic [15:0] inst_time,
  input  logic [15:0] ring_count,
  input  logic [1:0]  view,
  input  logic        coef_ok,
  input  logic        flush,
  input  logic        buf_release_valid,
  input  logic        buf_release_id,
  output logic        entry_valid,
  input  logic        entry_pop,
  output logic        entry_marker,
  output logic        entry_buffer,
  output logic [8:0]  entry_index,
  output logic [15:0] entry_base,
  output logic [3:0]  entry_phase,
  output logic [9:0]  entry_count,
  output logic [1:0]  entry_view,
  output logic        entry_coef_ok,
  output logic [7:0]  entry_seq,
  output logic        crossing_dropped,
  output logic        sweep_dropped,
  output logic        sweep_accepted
);

  localparam int QUEUE_DEPTH    = 16;
  localparam int CROSSING_LIMIT = 14;
  localparam int INSTANT_DEPTH  = 8;

  // Time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      now <= 16'd0;
    else
      now <= now + 16'd1;
  end

  // Register the flush at the input; the BIST holds it for thousands of cycles, so a cycle of delay is harmless.
  // The edge stamps and the count pulses still use flush itself, so exactly the same edges are taken and counted.
  // The register is kept, because synthesis would otherwise merge it with the copies in the other units.
  logic flush_q;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_q <= 1'b0;
    else
      flush_q <= flush;
  end

  // Sign of x + y + carry_in in 16 bits, from a parallel-prefix carry instead of a ripple adder
  function automatic logic sum_negative(input logic [15:0] x, input logic [15:0] y, input logic carry_in);
    logic [14:0] generate_bits;
    logic [14:0] propagate_bits;
    generate_bits     = x[14:0] & y[14:0];
    propagate_bits    = x[14:0] | y[14:0];
    generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 15; span *= 2) begin
      for (int i = 14; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return x[15] ^ y[15] ^ generate_bits[14];
  endfunction

  // Synchronize the pads
  logic fringe_sync;
  logic sweep_sync;

  sync_2ff u_fringe_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fringe),
    .q     (fringe_sync)
  );

  sync_2ff u_sweep_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sweep),
    .q     (sweep_sync)
  );

  // Arm edge detection once the synchronizers hold pad samples, so a pad held high through reset is no edge
  logic [1:0] settle;
  logic       armed;
  logic       fringe_seen;
  logic       sweep_seen;

  assign armed = (settle == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle      <= 2'd0;
      fringe_seen <= 1'b0;
      sweep_seen  <= 1'b0;
    end else begin
      settle      <= armed ? settle : settle + 2'd1;
      fringe_seen <= fringe_sync;
      sweep_seen  <= sweep_sync;
    end
  end

  // Stamp both edges of both pads; an edge shows at the synchronizer output one cycle after its time
  logic        crossing_stamped;
  logic        marker_stamped;
  logic [15:0] stamp_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_stamped <= 1'b0;
      marker_stamped   <= 1'b0;
    end else begin
      crossing_stamped <= armed & ~flush & (fringe_sync ^ fringe_seen);
      marker_stamped   <= armed & ~flush & (sweep_sync ^ sweep_seen);
    end
  end

  always_ff @(posedge clk) begin
    stamp_time <= now - 16'd1;
  end

  // Queue storage; the data word is reused as an entry moves from stamped to matched
  //   crossing stamped:  [15:0] time
  //   crossing matched:  [15:0] base, [24:16] index, [28:25] phase
  //   marker stamped:    [0] new sweep accepted
  //   marker matched:    [9:0] count
  logic        queue_marker  [QUEUE_DEPTH];
  logic        queue_discard [QUEUE_DEPTH];
  logic        queue_buffer  [QUEUE_DEPTH];
  logic [28:0] queue_data    [QUEUE_DEPTH];

  logic [4:0]  write_ptr;
  logic [4:0]  filled_ptr;
  logic [4:0]  match_ptr;
  logic [4:0]  read_ptr;
  logic [15:0] read_select;
  logic [4:0]  in_use;
  logic        queue_full;
  logic        below_limit;
  logic        below_limit_less_one;

  // Allocate a buffer to each new sweep, releases of this cycle included
  logic [1:0]  busy;
  logic        open_accepted;
  logic [7:0]  sequence_number;
  logic [1:0]  buffer_view    [2];
  logic        buffer_coef_ok [2];
  logic [7:0]  buffer_seq     [2];
  logic        free0;
  logic        free1;
  logic        marker_push;
  logic        sweep_take;
  logic        sweep_counted;
  logic        take_buffer;
  logic        crossing_member;
  logic        crossing_fits;
  logic        crossing_push;
  logic [15:0] tail_slots;
  logic [15:0] after_tail_slots;
  logic [15:0] marker_writes;
  logic [15:0] crossing_writes;
  logic [15:0] marker_writes_q;
  logic [15:0] crossing_writes_q;
  logic        marker_buffer_q;
  logic        marker_taken_q;
  logic        crossing_discard_q;
  logic [15:0] crossing_time_q;

  assign free0           = ~busy[0] | (buf_release_valid & ~buf_release_id);
  assign free1           = ~busy[1] | (buf_release_valid & buf_release_id);
  // A stamp and flush_q are set from the same flush sample, so no stamp arrives while flush_q is high
  assign marker_push     = marker_stamped & ~queue_full;
  assign sweep_take      = marker_push & (free0 | free1);
  assign sweep_counted   = sweep_take & ~flush;
  assign take_buffer     = ~free0;
  assign crossing_member = marker_stamped ? sweep_take : open_accepted;
  assign crossing_fits   = marker_push ? below_limit_less_one : below_limit;
  assign crossing_push   = crossing_stamped & crossing_fits;

  // Decode the tail slots from the pointer alone; a crossing stamped with a marker goes one slot further
  assign tail_slots       = 16'd1 << write_ptr[3:0];
  assign after_tail_slots = {tail_slots[14:0], tail_slots[15]};
  assign marker_writes    = {16{marker_push}} & tail_slots;
  assign crossing_writes  = {16{crossing_push}} & (marker_push ? after_tail_slots : tail_slots);

  // Register the entry enables and the stamped fields, and write the entries one cycle later. Every
  // enable then comes from a flop of its own entry, not from marker_stamped through the push decisions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_writes_q   <= 16'd0;
      crossing_writes_q <= 16'd0;
    end else begin
      marker_writes_q   <= marker_writes;
      crossing_writes_q <= crossing_writes;
    end
  end

  always_ff @(posedge clk) begin
    marker_buffer_q    <= take_buffer;
    marker_taken_q     <= sweep_take;
    crossing_discard_q <= ~crossing_member;
    crossing_time_q    <= stamp_time;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy             <= 2'b00;
      open_accepted    <= 1'b0;
      sweep_accepted   <= 1'b0;
      sweep_dropped    <= 1'b0;
      crossing_dropped <= 1'b0;
    end else begin
      if (flush_q) begin
        busy          <= 2'b00;
        open_accepted <= 1'b0;
      end else begin
        if (buf_release_valid)
          busy[buf_release_id] <= 1'b0;
        if (sweep_take)
          busy[take_buffer] <= 1'b1;
        if (marker_stamped)
          open_accepted <= sweep_take;
      end
      sweep_accepted   <= sweep_counted;
      sweep_dropped    <= marker_stamped & ~flush & ~sweep_take;
      crossing_dropped <= crossing_stamped & ~flush & ~crossing_fits;
    end
  end

  // Number the accepted sweeps
  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sweep_counted),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n)
      sequence_number <= 8'd0;
    else
      sequence_number <= sequence_number + 8'd1;
  end

  // A buffer holds one sweep from its edge until the release, so the sweep's attributes can live with the buffer
  for (genvar id = 0; id < 2; id++) begin : g_buffer
    logic       buffer_clk;
    logic [1:0] view_q;
    logic       coef_ok_q;
    logic [7:0] seq_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sweep_take && take_buffer == 1'(id)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      view_q    <= view;
      coef_ok_q <= coef_ok;
      seq_q     <= sequence_number;
    end

    assign buffer_view[id]    = view_q;
    assign buffer_coef_ok[id] = coef_ok_q;
    assign buffer_seq[id]     = seq_q;
  end

  // Collect instant times until a crossing needs them
  logic [15:0] instant_time [INSTANT_DEPTH];
  logic [2:0]  instant_head;
  logic [2:0]  instant_tail;
  logic [3:0]  instant_count;
  logic        instant_take;
  logic        instant_ready;
  logic        instant_accept;
  logic [15:0] expected_index;

  assign instant_ready  = (instant_count != 4'd0);
  assign instant_accept = inst_valid & ~flush_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_head   <= 3'd0;
      instant_tail   <= 3'd0;
      instant_count  <= 4'd0;
      expected_index <= 16'd0;
    end else if (flush_q) begin
      instant_head   <= 3'd0;
      instant_tail   <= 3'd0;
      instant_count  <= 4'd0;
      expected_index <= 16'd0;
    end else begin
      if (instant_accept)
        instant_tail <= instant_tail + 3'd1;
      if (instant_take)
        instant_head <= instant_head + 3'd1;
      instant_count  <= instant_count + 4'(instant_accept) - 4'(instant_take);
      expected_index <= expected_index + 16'(instant_accept);
    end
  end

  for (genvar slot = 0; slot < INSTANT_DEPTH; slot++) begin : g_instant
    logic        slot_clk;
    logic [15:0] time_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (instant_accept && instant_tail == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      time_q <= inst_time;

    assign instant_time[slot] = time_q;
  end

  // Instant pair around the crossing being matched: prev_index is the base candidate
  logic [15:0] last_time;
  logic [15:0] prev_time;
  logic        last_valid;
  logic [15:0] prev_index;
  logic        base_ok;

  logic pair_clk;
  logic pair_index_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (instant_take),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Open the index gate in reset as well. The reset value is not zero, and a reset held low from
  // power-up gives the flops no reset edge in simulation, only clock edges.
  clock_gate u_pair_index_gate (
    .clk         (clk),
    .enable      (!rst_n || flush_q || instant_take),
    .test_enable (scan_en),
    .gated_clk   (pair_index_clk)
  );

  always_ff @(posedge pair_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      prev_index <= 16'hFFFE;
      base_ok    <= 1'b0;
    end else if (flush_q) begin
      last_valid <= 1'b0;
      prev_index <= 16'hFFFE;
      base_ok    <= 1'b0;
    end else begin
      last_valid <= 1'b1;
      prev_index <= prev_index + 16'd1;
      base_ok    <= base_ok || prev_index == 16'd22;
    end
  end

  always_ff @(posedge pair_clk) begin
    prev_time <= last_time;
    last_time <= instant_time[instant_head];
  end

  // Match entries in queue order
  typedef enum logic [1:0] {
    MATCH_LOAD,
    MATCH_DECIDE,
    MATCH_DIVIDE
  } match_state_t;

  match_state_t match_state;
  logic        work_marker;
  logic        work_outside;
  logic        work_buffer;
  logic [15:0] work_data;

  logic        sweep_open;
  logic        sweep_buffer;
  logic [9:0]  sweep_index;

  logic [14:0] since_prev;
  logic [14:0] span;
  logic        unmatched;
  logic        written_unmatched;
  logic        needs_newer;
  logic        has_base;
  logic        match_close;
  logic        match_outside;
  logic        match_crossing;
  logic        match_start;
  logic        match_discard;
  logic        match_finish;

  // Load an entry only once it is written, but stop the free flow of instants as soon as it is pushed
  assign unmatched         = (match_ptr != write_ptr);
  assign written_unmatched = (match_ptr != filled_ptr);
  assign since_prev  = 15'(work_data - prev_time);
  assign span        = 15'(last_time - prev_time);
  assign needs_newer = ~last_valid | ~sum_negative(work_data, ~last_time, 1'b1);
  assign has_base    = base_ok & ~sum_negative(work_data, ~prev_time, 1'b1);

  // Crossings outside an accepted sweep were marked at the tail and need no instants
  assign match_close    = (match_state == MATCH_DECIDE) & work_marker;
  assign match_outside  = (match_state == MATCH_DECIDE) & ~work_marker & work_outside;
  assign match_crossing = (match_state == MATCH_DECIDE) & ~work_marker & ~work_outside;
  assign match_start    = match_crossing & ~needs_newer & has_base & ~sweep_index[9];
  assign match_discard  = match_crossing & ~needs_newer & ~(has_base & ~sweep_index[9]);

  // A pending crossing pins the pair until it has its base; otherwise instants move through freely
  assign instant_take = instant_ready & ~flush_q
                        & (((match_state == MATCH_LOAD) & ~unmatched)
                           | (match_crossing & needs_newer));

  // Restoring divider for the phase, one quotient bit a cycle
  logic [14:0] divide_remainder;
  logic [14:0] divide_span;
  logic [2:0]  divide_quotient;
  logic [1:0]  divide_step;
  logic [15:0] divide_shifted;
  logic        divide_fits;
  logic [14:0] divide_difference;

  assign divide_shifted    = {divide_remainder, 1'b0};
  assign divide_difference = 15'(divide_shifted - {1'b0, divide_span});
  assign divide_fits       = divide_shifted >= {1'b0, divide_span};
  assign match_finish      = (match_state == MATCH_DIVIDE) & (divide_step == 2'd3);

  logic span_clk;
  logic remainder_clk;
  logic work_clk;

  clock_gate u_span_gate (
    .clk         (clk),
    .enable      (match_start),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (match_start || match_state == MATCH_DIVIDE),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge span_clk)
    divide_span <= span;

  always_ff @(posedge remainder_clk)
    divide_remainder <= match_start ? since_prev : divide_fits ? divide_difference : divide_shifted[14:0];

  always_ff @(posedge clk) begin
    if (!match_start && match_state == MATCH_DIVIDE)
      divide_quotient <= {divide_quotient[1:0], divide_fits};
  end

  // Load the entry under the match pointer
  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (match_state == MATCH_LOAD),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_marker  <= queue_marker[match_ptr[3:0]];
    work_outside <= queue_discard[match_ptr[3:0]];
    work_buffer  <= queue_buffer[match_ptr[3:0]];
    work_data    <= queue_data[match_ptr[3:0]][15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_state   <= MATCH_LOAD;
      match_ptr     <= 5'd0;
      divide_step   <= 2'd0;
      sweep_open    <= 1'b0;
      sweep_buffer  <= 1'b0;
      sweep_index   <= 10'd0;
    end else if (flush_q) begin
      match_state   <= MATCH_LOAD;
      match_ptr     <= 5'd0;
      divide_step   <= 2'd0;
      sweep_open    <= 1'b0;
      sweep_index   <= 10'd0;
    end else begin
      unique case (match_state)
        MATCH_LOAD: begin
          if (written_unmatched)
            match_state <= MATCH_DECIDE;
        end
        MATCH_DECIDE: begin
          if (match_close) begin
            sweep_open    <= work_data[0];
            sweep_buffer  <= work_buffer;
            sweep_index   <= 10'd0;
            match_ptr     <= match_ptr + 5'd1;
            match_state   <= MATCH_LOAD;
          end else if (match_discard || match_outside) begin
            match_ptr   <= match_ptr + 5'd1;
            match_state <= MATCH_LOAD;
          end else if (match_start) begin
            sweep_index <= sweep_index + 10'd1;
            divide_step <= 2'd0;
            match_state <= MATCH_DIVIDE;
          end
        end
        MATCH_DIVIDE: begin
          divide_step <= divide_step + 2'd1;
          if (match_finish) begin
            match_ptr   <= match_ptr + 5'd1;
            match_state <= MATCH_LOAD;
          end
        end
      endcase
    end
  end

  // Write the queue: stamped entries at the tail, results at the match pointer.
  // A crossing's time is read only when it is loaded, so the slot under the match pointer is rewritten in every
  // decide cycle and the last write, in the cycle that leaves the decision, is the one that counts. The enables
  // then come from the state flops and not from the late comparisons.
  logic [3:0] match_slot;
  logic       match_deciding;
  logic       match_in_sweep;
  logic       match_discard_bit;

  assign match_slot        = match_ptr[3:0];
  assign match_deciding    = (match_state == MATCH_DECIDE);
  assign match_in_sweep    = match_deciding & (work_marker | ~work_outside);
  assign match_discard_bit = work_marker ? ~sweep_open : ~(has_base & ~sweep_index[9]);

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (marker_writes_q[e]) begin
        queue_marker[e]  <= 1'b1;
        queue_buffer[e]  <= marker_buffer_q;
        queue_data[e][0] <= marker_taken_q;
      end else if (crossing_writes_q[e]) begin
        queue_marker[e]     <= 1'b0;
        queue_discard[e]    <= crossing_discard_q;
        queue_data[e][15:0] <= crossing_time_q;
      end else if (match_slot == 4'(e)) begin
        if (match_in_sweep) begin
          queue_discard[e]   <= match_discard_bit;
          queue_buffer[e]    <= sweep_buffer;
          queue_data[e][9:0] <= work_marker ? sweep_index : prev_index[9:0];
          if (!work_marker)
            queue_data[e][24:10] <= {sweep_index[8:0], prev_index[15:10]};
        end
        if (match_finish)
          queue_data[e][28:25] <= {divide_quotient, divide_fits};
      end
    end
  end

  // Present the head once matched and, for a crossing, once instant base + 24 is in the ring
  logic        head_matched;
  logic        head_marker;
  logic        head_discard;
  logic        head_buffer;
  logic [28:0] head_data;
  logic [15:0] margin_sum;
  logic [14:0] margin_carry;
  logic        head_ready;
  logic        head_skip;
  logic        pop;
  logic        head_valid;
  logic        head_marker_q;
  logic        head_buffer_q;
  logic [28:0] head_data_q;

  // Read the head through a one-hot copy of the read pointer, so no decoder sits between the pointer and the queue
  always_comb begin
    head_marker  = 1'b0;
    head_discard = 1'b0;
    head_buffer  = 1'b0;
    head_data    = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_marker  |= read_select[e] & queue_marker[e];
      head_discard |= read_select[e] & queue_discard[e];
      head_buffer  |= read_select[e] & queue_buffer[e];
      head_data    |= {29{read_select[e]}} & queue_data[e];
    end
  end

  assign head_matched = (read_ptr != match_ptr);
  // ring_count - base - 25 = ring_count + ~base - 24, reduced to two terms by one carry-save level
  assign margin_sum   = ring_count ^ ~head_data[15:0] ^ 16'hFFE8;
  assign margin_carry = 15'((ring_count & ~head_data[15:0]) | ((ring_count | ~head_data[15:0]) & 16'hFFE8));
  assign head_ready   = head_marker | ~sum_negative(margin_sum, {margin_carry, 1'b0}, 1'b0);
  assign head_skip    = head_matched & head_discard;
  assign pop          = entry_pop & head_valid;

  // Form both pointer and occupancy results ahead of the late pop from the resampler
  logic        advance;
  logic [4:0]  read_ptr_next;
  logic [4:0]  in_use_pushed;
  logic [4:0]  in_use_popped;

  assign advance       = pop | head_skip;
  assign read_ptr_next = read_ptr + 5'd1;
  assign in_use_pushed = in_use + 5'(marker_push) + 5'(crossing_push);
  assign in_use_popped = in_use_pushed - 5'd1;

  // Hold the occupancy tests of the push decisions in flops, so the entry enables start from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_full           <= 1'b0;
      below_limit          <= 1'b1;
      below_limit_less_one <= 1'b1;
    end else if (flush_q) begin
      queue_full           <= 1'b0;
      below_limit          <= 1'b1;
      below_limit_less_one <= 1'b1;
    end else if (advance) begin
      queue_full           <= (in_use_popped == 5'(QUEUE_DEPTH));
      below_limit          <= (in_use_popped < 5'(CROSSING_LIMIT));
      below_limit_less_one <= (in_use_popped < 5'(CROSSING_LIMIT - 1));
    end else begin
      queue_full           <= (in_use_pushed == 5'(QUEUE_DEPTH));
      below_limit          <= (in_use_pushed < 5'(CROSSING_LIMIT));
      below_limit_less_one <= (in_use_pushed < 5'(CROSSING_LIMIT - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr    <= 5'd0;
      read_select <= 16'd1;
      write_ptr   <= 5'd0;
      filled_ptr  <= 5'd0;
      in_use      <= 5'd0;
      head_valid  <= 1'b0;
    end else if (flush_q) begin
      read_ptr    <= 5'd0;
      read_select <= 16'd1;
      write_ptr   <= 5'd0;
      filled_ptr  <= 5'd0;
      in_use      <= 5'd0;
      head_valid  <= 1'b0;
    end else begin
      filled_ptr <= write_ptr;
      read_ptr   <= advance ? read_ptr_next : read_ptr;
      if (advance)
        read_select <= {read_select[14:0], read_select[15]};
      write_ptr  <= write_ptr + 5'(marker_push) + 5'(crossing_push);
      in_use     <= advance ? in_use_popped : in_use_pushed;
      head_valid <= head_matched & ~head_discard & head_ready & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    head_marker_q <= head_marker;
    head_buffer_q <= head_buffer;
    head_data_q   <= head_data;
  end

  assign entry_valid   = head_valid;
  assign entry_marker  = head_marker_q;
  assign entry_buffer  = head_buffer_q;
  assign entry_base    = head_data_q[15:0];
  assign entry_index   = head_data_q[24:16];
  assign entry_phase   = head_data_q[28:25];
  assign entry_count   = head_data_q[9:0];
  assign entry_view    = buffer_view[head_buffer_q];
  assign entry_coef_ok = buffer_coef_ok[head_buffer_q];
  assign entry_seq     = buffer_seq[head_buffer_q];

  // Check the instant stream against the ring numbering and the instant buffer bound
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(instant_accept && inst_index != expected_index)) else $error("fringe_timer: instant index out of sequence");
      assert (!(instant_accept && !instant_take && instant_count == 4'(INSTANT_DEPTH))) else $error("fringe_timer: instant buffer overflow");
      assert (in_use == write_ptr - read_ptr) else $error("fringe_timer: queue occupancy out of step with the pointers");
      assert (queue_full == (in_use == 5'(QUEUE_DEPTH)) && below_limit == (in_use < 5'(CROSSING_LIMIT))
              && below_limit_less_one == (in_use < 5'(CROSSING_LIMIT - 1)))
        else $error("fringe_timer: occupancy flags out of step with the occupancy");
      assert (read_select == 16'd1 << read_ptr[3:0]) else $error("fringe_timer: one-hot read select out of step with the read pointer");
      assert (!(match_in_sweep && (marker_writes_q[match_slot] || crossing_writes_q[match_slot])))
        else $error("fringe_timer: tail write into the entry being matched");
      assert (!(buf_release_valid && !busy[buf_release_id] && !flush && !flush_q)) else $error("fringe_timer: release of a buffer that holds no sweep");
    end
  end

endmodule
