// Kakamega-IFP chip testbench
`timescale 1ns/1ps

module kakamega_ifp_tb;

  // Every time below is in ps. PS scales it to this module's time unit, so
  // the bench does not depend on the timescale that it is compiled with.
  localparam real    PS = 1ps;
  localparam longint WATCHDOG_MARGIN_PS = 1_000_000;
  localparam longint MARCH_CYCLES = 10240;
  localparam int     STATUS_WORDS = 14;
  localparam string  CASES = "tests/cases/";

  // Pins. Every bench variable is given its start value where it is declared,
  // because gate simulation randomizes the ones that are not.
  logic        clk;
  logic        in_clk;
  logic [15:0] in_data = 0;
  logic [2:0]  in_tag = 0;
  logic        in_valid = 0;
  logic        fringe = 0;
  logic        sweep = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [3:0]  scan_in = 0;
  logic [15:0] out_data;
  logic        out_valid;
  logic        out_clk;
  logic        out_last;
  logic [3:0]  scan_out;
  logic        bist_pass;
  logic        bist_fail;

  // Gated clock generators
  logic clk_generator = 0;
  logic clk_run = 1;
  logic in_clk_generator = 0;
  logic in_clk_run = 1;

  assign clk = clk_generator & clk_run;
  assign in_clk = in_clk_generator & in_clk_run;

  kakamega_ifp dut (
    .clk       (clk),
    .in_clk    (in_clk),
    .in_data   (in_data),
    .in_tag    (in_tag),
    .in_valid  (in_valid),
    .fringe    (fringe),
    .sweep     (sweep),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_clk   (out_clk),
    .out_last  (out_last),
    .scan_out  (scan_out),
    .bist_pass (bist_pass),
    .bist_fail (bist_fail)
  );

  // Case settings
  string  test_name;
  real    period_ns;
  longint clk_period_ps;
  real    clk_half_ps;
  longint in_clk_period_ps;
  longint in_clk_half_ps;
  longint in_clk_first_rise_ps;
  longint end_ps;
  bit     done = 0;

  // Stimulus
  longint      word_time[$];
  logic [2:0]  word_tag[$];
  logic [15:0] word_data[$];
  longint      event_time[$];
  string       event_kind[$];
  longint      event_value[$];
  string       event_name[$];

  // Expected output
  logic [15:0] expected_data[$];
  logic        expected_last[$];
  int          expected_skip[$];
  longint      pins_time[$];
  logic        pins_pass[$];
  logic        pins_fail[$];

  // Polled status packets: the positions where one may appear, and a template per stretch
  // (value under a mask, a range, and whether the word may only rise from one packet to the next)
  int          poll_at[int];
  logic [15:0] poll_value[$];
  logic [15:0] poll_mask[$];
  logic [15:0] poll_low[$];
  logic [15:0] poll_high[$];
  bit          poll_rising[$];
  logic [15:0] poll_previous[$];
  int          poll_seen[$];
  int          poll_region = -1;
  int          poll_index = 0;
  int          poll_return[$];
  logic [15:0] poll_words[STATUS_WORDS];

  // Packets that a reset may cut: from each position inside one, the position after it
  int          cut_end_at[int];

  // Throughput figure
  bit     figure_wanted;
  longint figure_cycles;
  longint figure_edges;

  // Output checking state
  int          candidates[$];
  int          pins_checked = 0;
  int          words_received = 0;
  int          packets_received = 0;
  logic [15:0] packet_header;
  int          packet_words = 0;
  bit          judging = 0;
  bit          reset_edge_seen = 0;
  longint      clk_edges = 0;
  longint      edges_since_release = 0;
  longint      clk_rise_ps = -1;
  logic        out_clk_settled = 0;
  logic [1:0]  bist_state = 0;
  bit          bist_start_seen = 0;
  longint      bist_start_edge;

  function automatic longint now_ps();
    return longint'($realtime / PS);
  endfunction

  function automatic string stamp();
    return $sformatf("t=%0d ps, clk edge %0d (%0d after reset)", now_ps(), clk_edges, edges_since_release);
  endfunction

  task automatic wait_until(longint target_ps);
    longint now = now_ps();
    if (target_ps > now)
      #((target_ps - now) * PS);
  endtask

  task automatic note(string message);
    if (!done)
      $display("%s: %s", stamp(), message);
  endtask

  task automatic fail(string message);
    if (done)
      return;
    done = 1;
    $display("ERROR %s: %s", stamp(), message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int token_count(string line);
    int  count = 0;
    bit  in_token = 0;
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == " " || line[index] == "\t" || line[index] == "\n" || line[index] == "\r") begin
        in_token = 0;
      end else if (!in_token) begin
        in_token = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic string chomp(string line);
    int length = line.len();
    while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r"))
      length--;
    return line.substr(0, length - 1);
  endfunction

  function automatic bit is_blank(string line, output string keyword);
    keyword = "";
    if ($sscanf(line, "%s", keyword) != 1)
      return 1;
    return keyword.len() > 0 && keyword[0] == "#";
  endfunction

  // Read the stimulus file
  task automatic read_stim(string path);
    int     file;
    string  line;
    string  keyword;
    string  name;
    longint time_ps;
    longint value;
    longint tag;
    longint data;
    longint last_ps = 0;
    int     line_number = 0;
    bit     header_seen = 0;
    bit     end_seen = 0;
    int     count;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(line, file) != 0) begin
      line = chomp(line);
      line_number++;
      if (is_blank(line, keyword))
        continue;
      if (end_seen) begin
        fail($sformatf("%s:%0d: line after end", path, line_number));
        return;
      end

      // Clock header
      if (keyword == "clk") begin
        count = $sscanf(line, "%s %d %d %d", keyword, clk_period_ps, in_clk_period_ps, in_clk_first_rise_ps);
        if (count != 4 || token_count(line) != 4 || header_seen || word_time.size() + event_time.size() != 0 ||
            in_clk_period_ps <= 0 || in_clk_period_ps % 2 != 0 || in_clk_first_rise_ps < 0) begin
          fail($sformatf("%s:%0d: bad clock header: %s", path, line_number, line));
          return;
        end
        header_seen = 1;
        in_clk_half_ps = in_clk_period_ps / 2;
        continue;
      end
      if (!header_seen) begin
        fail($sformatf("%s:%0d: clock header missing", path, line_number));
        return;
      end

      // Events
      if (keyword == "w") begin
        count = $sscanf(line, "%s %d %d %h", keyword, time_ps, tag, data);
        if (count != 4 || token_count(line) != 4 || tag < 0 || tag > 7 || data < 0 || data > 64'hffff ||
            (time_ps - in_clk_first_rise_ps) % in_clk_period_ps != 0 || time_ps < in_clk_half_ps ||
            (word_time.size() > 0 && time_ps <= word_time[$])) begin
          fail($sformatf("%s:%0d: bad link word: %s", path, line_number, line));
          return;
        end
        word_time.push_back(time_ps);
        word_tag.push_back(3'(tag));
        word_data.push_back(16'(data));
      end else if (keyword == "r" || keyword == "f" || keyword == "s" || keyword == "ck" || keyword == "ik" || keyword == "t") begin
        count = $sscanf(line, "%s %d %d", keyword, time_ps, value);
        if (count != 3 || token_count(line) != 3 || (value != 0 && value != 1)) begin
          fail($sformatf("%s:%0d: bad event: %s", path, line_number, line));
          return;
        end
        if (event_time.size() == 0 && !(keyword == "r" && time_ps == 0 && value == 0)) begin
          fail($sformatf("%s:%0d: the first event must be r 0 0", path, line_number));
          return;
        end
        event_time.push_back(time_ps);
        event_kind.push_back(keyword);
        event_value.push_back(value);
        event_name.push_back("");
      end else if (keyword == "m") begin
        count = $sscanf(line, "%s %d %s", keyword, time_ps, name);
        if (count != 3 || token_count(line) != 3) begin
          fail($sformatf("%s:%0d: bad marker: %s", path, line_number, line));
          return;
        end
        event_time.push_back(time_ps);
        event_kind.push_back(keyword);
        event_value.push_back(0);
        event_name.push_back(name);
      end else if (keyword == "end") begin
        count = $sscanf(line, "%s %d", keyword, time_ps);
        if (count != 2 || token_count(line) != 2) begin
          fail($sformatf("%s:%0d: bad end: %s", path, line_number, line));
          return;
        end
        end_ps = time_ps;
        end_seen = 1;
      end else begin
        fail($sformatf("%s:%0d: unknown line: %s", path, line_number, line));
        return;
      end

      // Keep every time even and in order
      if (time_ps < last_ps || time_ps % 2 != 0) begin
        fail($sformatf("%s:%0d: time %0d out of order or odd", path, line_number, time_ps));
        return;
      end
      last_ps = time_ps;
    end
    $fclose(file);

    if (!end_seen || event_time.size() == 0) begin
      fail($sformatf("%s: no end line or no reset", path));
      return;
    end
  endtask

  // Read the expected output
  task automatic read_expected(string path);
    int     file;
    string  line;
    string  keyword;
    string  name;
    string  value_text;
    longint data;
    longint last;
    longint time_ps;
    longint pass_level;
    longint fail_level;
    int     line_number = 0;
    int     block_start = -1;
    int     poll_start = -1;
    int     cut_start = -1;
    longint low;
    longint high;
    longint rising;
    int     count;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(line, file) != 0) begin
      line = chomp(line);
      line_number++;
      if (is_blank(line, keyword))
        continue;

      if (keyword == "p") begin
        count = $sscanf(line, "%s %h %d", keyword, data, last);
        if (count != 3 || token_count(line) != 3 || data < 0 || data > 64'hffff || (last != 0 && last != 1)) begin
          fail($sformatf("%s:%0d: bad word: %s", path, line_number, line));
          return;
        end
        expected_data.push_back(16'(data));
        expected_last.push_back(last[0]);
        expected_skip.push_back(-1);
      end else if (keyword == "opt_begin" && token_count(line) == 1) begin
        if (block_start >= 0 || (expected_last.size() > 0 && !expected_last[$])) begin
          fail($sformatf("%s:%0d: opt_begin within a block or a packet", path, line_number));
          return;
        end
        block_start = expected_data.size();
      end else if (keyword == "opt_end" && token_count(line) == 1) begin
        if (block_start < 0 || (expected_data.size() > block_start && !expected_last[$])) begin
          fail($sformatf("%s:%0d: opt_end without opt_begin or within a packet", path, line_number));
          return;
        end

        // Mark each packet start in the block as a place to leave it
        for (int index = block_start; index < expected_data.size(); index++)
          if (index == block_start || expected_last[index - 1])
            expected_skip[index] = expected_data.size();
        block_start = -1;
      end else if (keyword == "poll_begin" && token_count(line) == 1) begin
        if (poll_start >= 0 || (expected_last.size() > 0 && !expected_last[$])) begin
          fail($sformatf("%s:%0d: poll_begin within a stretch or a packet", path, line_number));
          return;
        end
        poll_start = expected_data.size();
        poll_seen.push_back(0);
      end else if (keyword == "pt") begin
        count = $sscanf(line, "%s %h %h %h %h %d", keyword, data, last, low, high, rising);
        if (count != 6 || token_count(line) != 6 || poll_start < 0 || poll_value.size() >= STATUS_WORDS * poll_seen.size()) begin
          fail($sformatf("%s:%0d: bad template word: %s", path, line_number, line));
          return;
        end
        poll_value.push_back(16'(data));
        poll_mask.push_back(16'(last));
        poll_low.push_back(16'(low));
        poll_high.push_back(16'(high));
        poll_rising.push_back(rising != 0);
        poll_previous.push_back(16'(low));
      end else if (keyword == "poll_end" && token_count(line) == 1) begin
        if (poll_start < 0 || poll_value.size() != STATUS_WORDS * poll_seen.size() ||
            (expected_data.size() > poll_start && !expected_last[$])) begin
          fail($sformatf("%s:%0d: poll_end without poll_begin and template, or within a packet", path, line_number));
          return;
        end
        // every packet boundary of the stretch, both ends included
        for (int index = poll_start; index <= expected_data.size(); index++)
          if (index == poll_start || expected_last[index - 1])
            poll_at[index] = poll_seen.size() - 1;
        poll_start = -1;
      end else if (keyword == "cut_begin" && token_count(line) == 1) begin
        if (cut_start >= 0 || (expected_last.size() > 0 && !expected_last[$])) begin
          fail($sformatf("%s:%0d: cut_begin within a packet", path, line_number));
          return;
        end
        cut_start = expected_data.size();
      end else if (keyword == "cut_end" && token_count(line) == 1) begin
        if (cut_start < 0 || expected_data.size() == cut_start || !expected_last[$]) begin
          fail($sformatf("%s:%0d: cut_end without cut_begin or within a packet", path, line_number));
          return;
        end
        for (int index = cut_start; index < expected_data.size(); index++)
          cut_end_at[index] = expected_data.size();
        cut_start = -1;
      end else if (keyword == "pins") begin
        count = $sscanf(line, "%s %d %d %d", keyword, time_ps, pass_level, fail_level);
        if (count != 4 || token_count(line) != 4 || pass_level < 0 || pass_level > 1 || fail_level < 0 || fail_level > 1 ||
            (pins_time.size() > 0 && time_ps < pins_time[$]) || time_ps > end_ps) begin
          fail($sformatf("%s:%0d: bad pins line or one after the end: %s", path, line_number, line));
          return;
        end
        pins_time.push_back(time_ps);
        pins_pass.push_back(pass_level[0]);
        pins_fail.push_back(fail_level[0]);
      end else if (keyword == "figure") begin
        count = $sscanf(line, "%s %s %s", keyword, name, value_text);
        if (count != 3 || token_count(line) != 3) begin
          fail($sformatf("%s:%0d: bad figure line: %s", path, line_number, line));
          return;
        end
        if (!done)
          $display("case figure %s %s (from the model)", name, value_text);
      end else begin
        fail($sformatf("%s:%0d: unknown line: %s", path, line_number, line));
        return;
      end
    end
    $fclose(file);

    if (block_start >= 0 || poll_start >= 0 || cut_start >= 0)
      fail($sformatf("%s: opt_begin, poll_begin or cut_begin without its end", path));
  endtask

  // Work out the throughput figure from the fringe edges between the markers
  task automatic prepare_figure();
    longint start_ps = -1;
    longint stop_ps = -1;
    longint first_ps = -1;
    longint last_ps = -1;
    longint level = 0;
    int     total = expected_data.size();

    foreach (event_time[index]) begin
      if (event_kind[index] == "m" && event_name[index] == "measure_start")
        start_ps = event_time[index];
      if (event_kind[index] == "m" && event_name[index] == "measure_end")
        stop_ps = event_time[index];
    end
    figure_wanted = start_ps >= 0 && stop_ps > start_ps;
    if (!figure_wanted) begin
      if (test_name == "workload")
        fail("the workload case has no measure_start and measure_end markers");
      return;
    end

    figure_edges = 0;
    foreach (event_time[index]) begin
      if (event_kind[index] != "f" || event_value[index] == level)
        continue;
      level = event_value[index];
      if (event_time[index] < start_ps || event_time[index] > stop_ps)
        continue;
      if (first_ps < 0)
        first_ps = event_time[index];
      last_ps = event_time[index];
      figure_edges++;
    end
    if (figure_edges < 2) begin
      fail("fewer than two fringe edges between the markers");
      return;
    end
    figure_cycles = edge_after(last_ps) - edge_after(first_ps);

    // Require the closing status packet to show no dropped crossing or sweep
    if (total < STATUS_WORDS || expected_data[total - STATUS_WORDS] != 16'h2001 || !expected_last[total - 1] ||
        expected_data[total - STATUS_WORDS + 1] != 0 || expected_data[total - STATUS_WORDS + 2] != 0 ||
        expected_skip[total - STATUS_WORDS] >= 0) begin
      fail("the measured case does not end with a status packet showing no dropped sweep or crossing");
      return;
    end
    for (int index = total - STATUS_WORDS; index < total - 1; index++)
      if (expected_last[index])
        fail($sformatf("the closing status packet is not %0d words long", STATUS_WORDS));
  endtask

  // Number of the first clk rising edge after a pad event
  function automatic longint edge_after(longint time_ps);
    longint first_rise = clk_period_ps / 2;
    if (time_ps < first_rise)
      return 0;
    return (time_ps - first_rise) / clk_period_ps + 1;
  endfunction

  // Track the set of expected positions that the received words can reach
  function automatic void add_candidate(ref int set[$], input int position);
    foreach (set[index])
      if (set[index] == position)
        return;
    set.push_back(position);
    if (position < expected_data.size() && expected_skip[position] >= 0)
      add_candidate(set, expected_skip[position]);
  endfunction

  function automatic string describe_candidates(int set[$]);
    string text = "expected";
    foreach (set[index]) begin
      if (index > 0)
        text = {text, " or"};
      if (set[index] >= expected_data.size())
        text = {text, " no more words"};
      else
        text = {text, $sformatf(" word %0d (%h last %b)", set[index], expected_data[set[index]], expected_last[set[index]])};
    end
    return $sformatf("%s of %0d", text, expected_data.size());
  endfunction

  // A word of a polled status packet against its stretch's template; empty when it does not fit
  function automatic string polled_mismatch(logic [15:0] data, logic last);
    int word = STATUS_WORDS * poll_region + poll_index;
    if ((data & poll_mask[word]) != (poll_value[word] & poll_mask[word]) || data < poll_low[word] || data > poll_high[word] ||
        (poll_rising[word] && data < poll_previous[word]) || last != (poll_index == STATUS_WORDS - 1))
      return $sformatf("word %0d of a polled status packet: %h under mask %h, %h to %h%s, last %b",
                       poll_index, poll_value[word], poll_mask[word], poll_low[word], poll_high[word],
                       poll_rising[word] ? $sformatf(", at least %h", poll_previous[word]) : "", poll_index == STATUS_WORDS - 1);
    return "";
  endfunction

  // The received words follow the expected list (candidates) or, from a boundary of a polled stretch,
  // a polled status packet (poll_return holds the positions to go back to after it); both are followed
  // while both fit
  task automatic accept_word(logic [15:0] data, logic last);
    int next[$];
    int polled[$];
    string polled_text = "";

    foreach (candidates[index])
      if (candidates[index] < expected_data.size() &&
          expected_data[candidates[index]] == data && expected_last[candidates[index]] == last)
        add_candidate(next, candidates[index] + 1);

    // a polled status packet under way
    if (poll_region >= 0) begin
      polled_text = polled_mismatch(data, last);
      if (polled_text == "") begin
        poll_words[poll_index] = data;
        poll_index++;
        if (last) begin
          for (int index = 0; index < STATUS_WORDS; index++)
            poll_previous[STATUS_WORDS * poll_region + index] = poll_words[index];
          poll_seen[poll_region]++;
          foreach (poll_return[index])
            add_candidate(next, poll_return[index]);
          poll_return.delete();
          poll_region = -1;
        end
      end else begin
        poll_return.delete();
        poll_region = -1;
      end
    end else if (packet_words == 0) begin
      // or one that starts here
      foreach (candidates[index])
        if (poll_at.exists(candidates[index]))
          polled.push_back(candidates[index]);
      if (polled.size() > 0) begin
        poll_region = poll_at[polled[0]];
        poll_index = 0;
        polled_text = polled_mismatch(data, last);
        if (polled_text == "") begin
          poll_words[0] = data;
          poll_index = 1;
          poll_return = polled;
        end else begin
          poll_region = -1;
        end
      end
    end

    if (next.size() == 0 && poll_region < 0) begin
      if (candidates.size() == 1 && candidates[0] >= expected_data.size() && polled_text == "")
        fail($sformatf("extra word %h last %b after all %0d expected words", data, last, expected_data.size()));
      else
        fail($sformatf("word %0d of packet %0d: out_data %h out_last %b, %s%s%s",
                       packet_words, packets_received, data, last, describe_candidates(candidates),
                       polled_text == "" ? "" : ", or ", polled_text));
      return;
    end
    candidates = next;
    words_received++;

    if (packet_words == 0)
      packet_header = data;
    packet_words++;
    if (last) begin
      note($sformatf("packet %0d matched, header %h, %0d words, %0d words so far",
                     packets_received, packet_header, packet_words, words_received));
      packets_received++;
      packet_words = 0;
    end
  endtask

  // Drive the clocks
  task automatic drive_clk();
    forever begin
      #(clk_half_ps * PS);
      clk_generator = ~clk_generator;
    end
  endtask

  task automatic drive_in_clk();
    #(in_clk_first_rise_ps * PS);
    in_clk_generator = 1;
    forever begin
      #(in_clk_half_ps * PS);
      in_clk_generator = ~in_clk_generator;
    end
  endtask

  // Drive the link, each word half an in_clk period around its capture edge
  task automatic drive_link();
    foreach (word_time[index]) begin
      wait_until(word_time[index] - in_clk_half_ps);
      in_valid = 1;
      in_tag = word_tag[index];
      in_data = word_data[index];
      if (index + 1 < word_time.size() && word_time[index + 1] == word_time[index] + in_clk_period_ps)
        continue;
      wait_until(word_time[index] + in_clk_half_ps);
      // Put noise on the link between words, which the chip must ignore while in_valid is low
      in_valid = 0;
      in_tag = 3'($urandom);
      in_data = 16'($urandom);
    end
  endtask

  // Apply reset, fringe, sweep, clock and marker events
  task automatic drive_pads();
    foreach (event_time[index]) begin
      wait_until(event_time[index]);
      case (event_kind[index])
        "r": begin
          rst_n = event_value[index][0];
          note($sformatf("rst_n %0d", event_value[index]));
        end
        "f": fringe = event_value[index][0];
        "s": sweep = event_value[index][0];
        "t": begin
          test_mode = event_value[index][0];
          note($sformatf("test_mode %0d", event_value[index]));
        end
        "ck": begin
          if (clk_generator)
            fail("clk run flag changed while the clk generator is high");
          clk_run = event_value[index][0];
          note(event_value[index] != 0 ? "clk runs" : "clk stopped");
        end
        "ik": begin
          if (in_clk_generator)
            fail("in_clk run flag changed while the in_clk generator is high");
          in_clk_run = event_value[index][0];
          note(event_value[index] != 0 ? "in_clk runs" : "in_clk stopped");
        end
        "m": note({"marker ", event_name[index]});
        default: fail($sformatf("unknown event %s", event_kind[index]));
      endcase
    end
  endtask

  // Check the BIST pins at the listed times
  task automatic check_pins();
    foreach (pins_time[index]) begin
      wait_until(pins_time[index]);
      if (bist_pass !== pins_pass[index] || bist_fail !== pins_fail[index])
        fail($sformatf("bist_pass %b bist_fail %b, expected %b %b", bist_pass, bist_fail, pins_pass[index], pins_fail[index]));
      else
        note($sformatf("bist_pass %b bist_fail %b as expected", bist_pass, bist_fail));
      pins_checked++;
    end
  endtask

  task automatic watchdog();
    wait_until(end_ps + WATCHDOG_MARGIN_PS);
    fail("watchdog: the run went past its end time");
  endtask

  // Track clk edges and the reset
  always @(posedge clk) begin
    clk_rise_ps = now_ps();
    clk_edges++;
    if (rst_n) begin
      edges_since_release++;
    end else begin
      edges_since_release = 0;
      reset_edge_seen = 1;
    end
  end

  // Check the settled outputs once per clk cycle
  always @(negedge clk) begin
    if (!rst_n && reset_edge_seen)
      judging = 1;
    if (rst_n && edges_since_release >= 3)
      judging = 1;

    if (judging && !done) begin
      if (!rst_n && reset_edge_seen && (out_clk || out_valid || out_last || bist_pass || bist_fail))
        fail($sformatf("in reset: out_clk %b out_valid %b out_last %b bist_pass %b bist_fail %b",
                       out_clk, out_valid, out_last, bist_pass, bist_fail));
      if (rst_n && edges_since_release >= 3 && out_clk == out_clk_settled)
        fail($sformatf("out_clk stayed %b over a clk rising edge", out_clk));
    end
    out_clk_settled = out_clk;
  end

  // Restart the release count here too, because clk may be stopped for the whole reset
  always @(negedge rst_n) begin
    int next[$];
    bit in_cut;
    next.delete();
    in_cut = 0;
    if (judging && !done) begin
      if (poll_region >= 0)
        fail("a polled status packet cut by reset");
      foreach (candidates[index]) begin
        if (cut_end_at.exists(candidates[index])) begin
          in_cut = 1;
          add_candidate(next, cut_end_at[candidates[index]]);
        end else if (packet_words == 0) begin
          add_candidate(next, candidates[index]);
        end
      end
      if (next.size() == 0)
        fail($sformatf("packet %0d cut by reset after %0d words", packets_received, packet_words));
      else if (in_cut)
        note($sformatf("reset with a packet that it may cut, after %0d of its words", packet_words));
      candidates = next;
      packet_words = 0;
    end
    reset_edge_seen = 0;
    edges_since_release = 0;
    bist_start_seen = 0;
  end

  // Output registers load only where out_clk falls
  always @(out_data or out_valid or out_last) begin
    if (judging && rst_n && !done) begin
      if (now_ps() != clk_rise_ps)
        fail($sformatf("out_data %h out_valid %b out_last %b changed away from a clk rising edge", out_data, out_valid, out_last));
      else if (out_clk_settled !== 1'b1)
        fail($sformatf("out_data %h out_valid %b out_last %b changed at a clk edge where out_clk rises", out_data, out_valid, out_last));
    end
  end

  always @(out_clk) begin
    if (judging && rst_n && !done && now_ps() != clk_rise_ps)
      fail("out_clk changed away from a clk rising edge");
  end

  // Sample the output link
  always @(posedge out_clk) begin
    if (judging && rst_n && !done) begin
      if (out_valid)
        accept_word(out_data, out_last);
      else if (out_last)
        fail("out_last is 1 while out_valid is 0");
    end
  end

  // BIST pins change only at the start and the end of a run
  always @(bist_pass or bist_fail) begin
    if (!judging || !rst_n || done) begin
      bist_state = {bist_pass, bist_fail};
    end else begin
      if (now_ps() != clk_rise_ps)
        fail($sformatf("bist_pass %b bist_fail %b changed away from a clk rising edge", bist_pass, bist_fail));
      case ({bist_state, bist_pass, bist_fail})
        4'b1000, 4'b0100: begin
          bist_start_seen = 1;
          bist_start_edge = clk_edges;
          note("BIST run started, both pins low");
        end
        4'b0010, 4'b0001: begin
          if (bist_start_seen && clk_edges - bist_start_edge < MARCH_CYCLES)
            fail($sformatf("BIST run ended %0d cycles after it started", clk_edges - bist_start_edge));
          bist_start_seen = 0;
          note(bist_pass ? "BIST run ended, pass" : "BIST run ended, fail");
        end
        default:
          fail($sformatf("bist_pass bist_fail went from %b to %b%b", bist_state, bist_pass, bist_fail));
      endcase
      bist_state = {bist_pass, bist_fail};
    end
  end

  // Run one case
  initial begin
    // Read the plusargs and the case files
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns given");
    if (done)
      wait (0);
    $display("case %s, clk period %0.3f ns", test_name, period_ns);
    read_stim({CASES, test_name, ".stim"});
    if (done)
      wait (0);
    read_expected({CASES, test_name, ".exp"});
    if (done)
      wait (0);
    if (longint'(period_ns * 1000.0) - clk_period_ps > 1 || clk_period_ps - longint'(period_ns * 1000.0) > 1)
      fail($sformatf("+period_ns=%0.3f does not match the case's clk period of %0d ps", period_ns, clk_period_ps));
    else
      prepare_figure();
    if (done)
      wait (0);
    clk_half_ps = period_ns * 1000.0 / 2.0;
    add_candidate(candidates, 0);
    $display("case %s: %0d link words, %0d pad events, %0d expected words, %0d pin checks, end at %0d ps",
             test_name, word_time.size(), event_time.size(), expected_data.size(), pins_time.size(), end_ps);

    // Start the drivers and checkers
    fork
      drive_clk();
      drive_in_clk();
      drive_link();
      drive_pads();
      check_pins();
      watchdog();
    join_none

    // Finish at the case's end time
    wait_until(end_ps);
    if (done)
      wait (0);
    if (!has_end(candidates))
      fail($sformatf("missing words: %0d received, %s", words_received, describe_candidates(candidates)));
    wait (pins_checked == pins_time.size());
    if (packet_words != 0)
      fail($sformatf("packet %0d unfinished after %0d words", packets_received, packet_words));
    foreach (poll_seen[index])
      if (poll_seen[index] == 0)
        fail($sformatf("no polled status packet in stretch %0d", index));
      else
        note($sformatf("%0d polled status packets matched in stretch %0d", poll_seen[index], index));
    if (figure_wanted && !done)
      $display("FIGURE cycles_per_point %0.3f", real'(figure_cycles) / (4.0 * real'(figure_edges - 1)));
    if (!done) begin
      $display("case %s: %0d words in %0d packets matched, %0d pin checks", test_name, words_received,
               packets_received, pins_time.size());
      done = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

  function automatic bit has_end(int set[$]);
    foreach (set[index])
      if (set[index] >= expected_data.size())
        return 1;
    return 0;
  endfunction

endmodule
