`timescale 1ps / 1ps

module rosella_dls_tb;

  localparam int LATENCY = 17;
  localparam int HISTORY = 64;
  localparam int MAX_REPORTS = 10;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_CHOICES = 4;
  localparam int MAX_SWEEPS = 8;
  localparam int MAX_TRIALS = 16;
  localparam int SETTLE_CYCLES = 600;
  localparam int BLOCK_ROWS = 270;
  localparam int BLOCK_COLUMNS = 480;
  localparam int FRAME_SLOTS = 4;
  localparam int INITIAL_RESET_RING_CYCLES = 8;
  localparam longint RING_PHASE_PS = 3217;
  localparam logic [3:0] NODE = 4'd0;
  localparam int ITERATIONS = 4;
  localparam logic [3:0] ADDR_STATUS = 4'h4;
  localparam logic [3:0] ADDR_INFO = 4'h5;

  // PORTS
  logic        clk_pix;
  logic        clk_ring;
  logic        rst_pix_n;
  logic        rst_ring_n;
  logic        la_valid;
  logic        la_sol;
  logic        la_sof;
  logic [71:0] la_data;
  logic        dp_valid;
  logic        dp_sol;
  logic        dp_sof;
  logic [71:0] dp_data;
  logic        front_valid;
  logic        front_sol;
  logic        front_sof;
  logic [71:0] front_data;
  logic        rear_valid;
  logic        rear_sol;
  logic        rear_sof;
  logic [23:0] rear_data;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_ack;
  logic [7:0]  ring_in_addr;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [7:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rosella_dls dut (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_n),
    .rst_ring_n     (rst_ring_n),
    .la_valid       (la_valid),
    .la_sol         (la_sol),
    .la_sof         (la_sof),
    .la_data        (la_data),
    .dp_valid       (dp_valid),
    .dp_sol         (dp_sol),
    .dp_sof         (dp_sof),
    .dp_data        (dp_data),
    .front_valid    (front_valid),
    .front_sol      (front_sol),
    .front_sof      (front_sof),
    .front_data     (front_data),
    .rear_valid     (rear_valid),
    .rear_sol       (rear_sol),
    .rear_sof       (rear_sof),
    .rear_data      (rear_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string  test_name;
  string  case_path;
  real    period_ns;
  real    ring_period_ns;
  longint pix_half_ps;
  longint pix_period_ps;
  longint ring_half_ps;
  longint ring_offset_ps;                     // clk_ring aligned to cycle 0 when 0 or more
  longint case_pixel_period_ps;
  longint ring_rise_ps;                       // next rising edge of clk_ring
  int     layout_revision;
  logic [15:0] info_answer;
  int     cycles;
  int     case_iterations;
  int     case_width;
  int     case_height;
  int     stimulus_file;
  int     expected_file;

  // RESULTS
  int     mismatches;
  string  first_mismatch;
  bit     finished;

  // TIMELINE
  bit     cycle_zero_known;
  longint cycle_zero_ps;
  int     cycle;
  bit     ring_released;

  // RING.TXT EVENTS
  typedef enum int {
    EVENT_WRITE,
    EVENT_READ,
    EVENT_RING_RESET
  } ring_event_t;

  int          ring_count;
  int          ring_cycle [MAX_EVENTS];
  ring_event_t ring_kind [MAX_EVENTS];
  logic [7:0]  ring_addr [MAX_EVENTS];
  logic [15:0] ring_value [MAX_EVENTS];
  bit          ring_expect [MAX_EVENTS];
  int          ring_length [MAX_EVENTS];
  int          ring_choices [MAX_EVENTS];     // answers that a read may return
  logic [15:0] ring_choice [MAX_EVENTS][MAX_CHOICES];
  int          ring_sweep [MAX_EVENTS];       // sweep of a read, -1 for none
  int          ring_trial [MAX_EVENTS];
  int          ring_sweep_read [MAX_EVENTS];  // 1 in the cycle after the clear, 2 later
  int          ring_next;
  int          ring_pending_check;
  int          ring_drops;
  int          ring_resets_done;
  int          pix_reset_count;
  int          pix_reset_cycle [MAX_EVENTS];
  int          pix_reset_length [MAX_EVENTS];
  int          pix_reset_next;

  // STATUS SWEEPS
  // Each trial of a sweep clears STATUS a number of ring cycles after an
  // event, with the offset growing from trial to trial. Exactly one clear must
  // meet the event's ring cycle, so that the read after it returns the event's
  // causes. Earlier clears leave them for the later read, later ones clear
  // them.
  bit          trial_listed [MAX_SWEEPS][MAX_TRIALS];
  logic [15:0] trial_value [MAX_SWEEPS][MAX_TRIALS];
  bit          trial_seen [MAX_SWEEPS][MAX_TRIALS][2];
  logic [15:0] trial_answer [MAX_SWEEPS][MAX_TRIALS][2];

  // DISPLAY INPUT HISTORY
  bit          history_valid [HISTORY];
  bit          history_sol [HISTORY];
  bit          history_sof [HISTORY];
  logic [71:0] history_data [HISTORY];
  int          history_cycle [HISTORY];
  int          history_line [HISTORY];
  int          history_pair [HISTORY];

  // STREAM POSITIONS AND LOOKAHEAD BLOCK CODES
  int          lookahead_frames;
  int          lookahead_line;
  int          lookahead_pair;
  int          display_line;
  int          display_pair;
  bit          display_started;
  shortint     block_code [FRAME_SLOTS][BLOCK_ROWS][BLOCK_COLUMNS];
  int          rows_done [FRAME_SLOTS];
  int          bound_checks;

  // EXPECTED OUTPUT
  bit          expected_pending;
  int          expected_cycle;
  logic [3:0]  expected_ctrl;
  logic [71:0] expected_front;
  logic [23:0] expected_rear;
  int          expected_line;
  int          expected_seen;

  // MEASUREMENTS
  bit     latency_known;
  int     latency;
  int     output_count;
  int     first_output;
  int     last_output;
  int     first_sof_output;
  int     last_sof_output;
  int     sof_outputs;
  int     last_activity;
  bit     output_seen [];                     // front_valid by cycle
  int     both_start;                         // current stretch with both streams valid
  int     full_start;                         // longest such stretch
  int     full_end;

  task automatic report(input string text);
    mismatches++;
    if (mismatches == 1)
      first_mismatch = text;
    if (mismatches <= MAX_REPORTS)
      $display("MISMATCH %s", text);
  endtask

  function automatic longint cycle_time_ps(input int index);
    return cycle_zero_ps + longint'(index) * pix_period_ps;
  endfunction

  function automatic string ns_text(input longint time_ps);
    return $sformatf("%0.3f", real'(time_ps) / 1000.0);
  endfunction

  // FIXED-POINT DIVISION
  function automatic longint round_even(input longint value, input int shift);
    longint kept;
    longint dropped;
    longint half;
    if (shift == 0)
      return value;
    kept = value >> shift;
    dropped = value & ((longint'(1) << shift) - 1);
    half = longint'(1) << (shift - 1);
    if (dropped > half || (dropped == half && kept[0]))
      kept = kept + 1;
    return kept;
  endfunction

  function automatic int seed_entry(input int index);
    int divisor;
    int seed;
    divisor = 129 + 2 * index;
    seed = 131072 / divisor;
    if (2 * (131072 % divisor) > divisor)
      seed = seed + 1;
    return seed;
  endfunction

  // Returns -1 for a rear level below 3, which the division does not cover.
  function automatic int front_level(input int target, input int rear);
    int     position;
    longint normalized;
    longint seed;
    longint product;
    longint step;
    longint reciprocal;
    longint front;
    if (rear < 3)
      return -1;
    position = 0;
    for (int bit_index = 0; bit_index < 12; bit_index++)
      if (((rear >> bit_index) & 1) == 1)
        position = bit_index;
    normalized = longint'(rear) << (11 - position);
    seed = longint'(seed_entry(int'((normalized >> 5) & 63)));
    product = normalized * seed;
    step = round_even((longint'(1) << 22) - product, 6);
    if (step > 65535)
      step = 65535;
    reciprocal = round_even(seed * step, 9);
    if (reciprocal > 65535)
      reciprocal = 65535;
    front = round_even(longint'(target) * reciprocal, position + 4);
    if (front > 4095)
      front = 4095;
    return int'(front);
  endfunction

  // True when every channel of the front pair is the target over the rear level.
  function automatic bit pair_consistent(input logic [71:0] target, input logic [71:0] front, input logic [23:0] rear);
    int rear_level;
    int channel_target;
    int channel_front;
    for (int pixel = 0; pixel < 2; pixel++) begin
      rear_level = int'(rear[pixel * 12 +: 12]);
      for (int channel = 0; channel < 3; channel++) begin
        channel_target = int'(target[pixel * 36 + channel * 12 +: 12]);
        channel_front = int'(front[pixel * 36 + channel * 12 +: 12]);
        if (front_level(channel_target, rear_level) != channel_front)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CASE FILES
  function automatic bit skip_line(input string line);
    if (line.len() == 0)
      return 1'b1;
    if (line[0] == "#" || line[0] == "\n" || line[0] == "\r")
      return 1'b1;
    return 1'b0;
  endfunction

  // The wait keeps the caller from running on past $finish.
  task automatic setup_failure(input string text);
    $display("BENCH FAIL %s", text);
    finished = 1'b1;
    $finish;
    #1;
  endtask

  task automatic read_case_settings();
    int    file;
    string line;
    string key;
    string value;
    file = $fopen({case_path, "/case.txt"}, "r");
    if (file == 0)
      setup_failure({"cannot open ", case_path, "/case.txt"});
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%s %s", key, value) < 2)
        continue;
      if (key == "cycles")
        void'($sscanf(value, "%d", cycles));
      else if (key == "iterations")
        void'($sscanf(value, "%d", case_iterations));
      else if (key == "width")
        void'($sscanf(value, "%d", case_width));
      else if (key == "height")
        void'($sscanf(value, "%d", case_height));
      else if (key == "ring_period_ns")
        void'($sscanf(value, "%f", ring_period_ns));
      else if (key == "ring_offset_ps")
        void'($sscanf(value, "%d", ring_offset_ps));
      else if (key == "pixel_period_ps")
        void'($sscanf(value, "%d", case_pixel_period_ps));
    end
    $fclose(file);
    if (cycles <= 0)
      setup_failure({case_path, "/case.txt gives no cycles"});
    if (case_iterations != ITERATIONS)
      setup_failure($sformatf("%s/case.txt is for K = %0d, the bench instantiates K = %0d", case_path, case_iterations,
                              ITERATIONS));
    if (ring_period_ns <= 0.0)
      setup_failure({case_path, "/case.txt gives no usable ring_period_ns"});
  endtask

  // EXPECT is one value, values joined by "|", or sweep:GROUP:TRIAL:READ:VALUE
  task automatic read_expectation(input int index, input string text, input string line);
    string       choices;
    int          group;
    int          trial;
    int          read;
    logic [15:0] value;
    ring_choices[index] = 0;
    ring_sweep[index] = -1;
    if (text.len() > 6 && text.substr(0, 5) == "sweep:") begin
      if ($sscanf(text, "sweep:%d:%d:%d:%h", group, trial, read, value) < 4 || group < 0 || group >= MAX_SWEEPS
          || trial < 0 || trial >= MAX_TRIALS || read < 1 || read > 2)
        setup_failure({"unreadable sweep read in ring.txt line: ", line});
      if (trial_listed[group][trial] && trial_value[group][trial] != value)
        setup_failure({"sweep trial with two values in ring.txt line: ", line});
      ring_sweep[index] = group;
      ring_trial[index] = trial;
      ring_sweep_read[index] = read;
      trial_listed[group][trial] = 1'b1;
      trial_value[group][trial] = value;
      ring_choices[index] = 1;
      ring_choice[index][0] = value;
      return;
    end
    choices = text;
    for (int position = 0; position < choices.len(); position++)
      if (choices[position] == "|") begin
        choices.putc(position, " ");
        ring_choices[index]++;
      end
    ring_choices[index]++;
    if (ring_choices[index] > MAX_CHOICES)
      setup_failure({"more than four answers in ring.txt line: ", line});
    for (int choice = 0; choice < ring_choices[index]; choice++) begin
      if ($sscanf(choices, "%h", value) < 1)
        setup_failure({"unreadable ring.txt line: ", line});
      ring_choice[index][choice] = value;
      for (int position = 0; position < choices.len(); position++)
        if (choices[position] == " ") begin
          choices = choices.substr(position + 1, choices.len() - 1);
          break;
        end
    end
  endtask

  task automatic read_ring_events();
    int    file;
    string line;
    string what;
    string expect_text;
    int    event_cycle;
    int    length;
    int    previous_cycle;
    logic [7:0]  addr;
    logic [15:0] value;
    file = $fopen({case_path, "/ring.txt"}, "r");
    if (file == 0)
      setup_failure({"cannot open ", case_path, "/ring.txt"});
    previous_cycle = 0;
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%d %s", event_cycle, what) < 2)
        setup_failure({"unreadable ring.txt line: ", line});
      if (event_cycle < previous_cycle)
        setup_failure({"ring.txt out of time order at: ", line});
      previous_cycle = event_cycle;
      if (ring_count >= MAX_EVENTS || pix_reset_count >= MAX_EVENTS)
        setup_failure("ring.txt has too many events");
      if (what == "W") begin
        if ($sscanf(line, "%d %s %h %h", event_cycle, what, addr, value) < 4)
          setup_failure({"unreadable ring.txt line: ", line});
        ring_cycle[ring_count] = event_cycle;
        ring_kind[ring_count] = EVENT_WRITE;
        ring_addr[ring_count] = addr;
        ring_value[ring_count] = value;
        ring_expect[ring_count] = 1'b0;
        ring_length[ring_count] = 0;
        ring_count++;
      end else if (what == "R") begin
        if ($sscanf(line, "%d %s %h %s", event_cycle, what, addr, expect_text) < 4)
          setup_failure({"unreadable ring.txt line: ", line});
        ring_cycle[ring_count] = event_cycle;
        ring_kind[ring_count] = EVENT_READ;
        ring_addr[ring_count] = addr;
        ring_value[ring_count] = 16'h0000;
        ring_expect[ring_count] = 1'b0;
        ring_length[ring_count] = 0;
        if (expect_text != "-") begin
          read_expectation(ring_count, expect_text, line);
          ring_value[ring_count] = ring_choice[ring_count][0];
          ring_expect[ring_count] = 1'b1;
        end
        ring_count++;
      end else if (what == "RINGRESET") begin
        if ($sscanf(line, "%d %s %d", event_cycle, what, length) < 3 || length < 1)
          setup_failure({"unreadable ring.txt line: ", line});
        ring_cycle[ring_count] = event_cycle;
        ring_kind[ring_count] = EVENT_RING_RESET;
        ring_addr[ring_count] = 8'h00;
        ring_value[ring_count] = 16'h0000;
        ring_expect[ring_count] = 1'b0;
        ring_length[ring_count] = length;
        ring_count++;
      end else if (what == "PIXRESET") begin
        if ($sscanf(line, "%d %s %d", event_cycle, what, length) < 3 || length < 1)
          setup_failure({"unreadable ring.txt line: ", line});
        pix_reset_cycle[pix_reset_count] = event_cycle;
        pix_reset_length[pix_reset_count] = length;
        pix_reset_count++;
      end else begin
        setup_failure({"unknown ring.txt event: ", line});
      end
    end
    $fclose(file);
  endtask

  task automatic read_expected();
    string line;
    int    line_cycle;
    expected_pending = 1'b0;
    while ($fgets(line, expected_file) > 0) begin
      expected_line++;
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%d %h %h %h", line_cycle, expected_ctrl, expected_front, expected_rear) < 4)
        setup_failure($sformatf("unreadable expected.hex line %0d", expected_line));
      if (expected_seen > 0 && line_cycle <= expected_cycle)
        setup_failure($sformatf("expected.hex line %0d is out of cycle order", expected_line));
      expected_cycle = line_cycle;
      expected_pending = 1'b1;
      return;
    end
  endtask

  // STIMULUS
  function automatic int largest_channel(input logic [71:0] pair, input int pixel);
    int largest;
    largest = 0;
    for (int channel = 0; channel < 3; channel++)
      if (int'(pair[pixel * 36 + channel * 12 +: 12]) > largest)
        largest = int'(pair[pixel * 36 + channel * 12 +: 12]);
    return largest;
  endfunction

  task automatic track_lookahead(input logic sof, input logic sol, input logic [71:0] pair);
    int slot;
    int row;
    int column;
    int code;
    if (sof) begin
      if (lookahead_frames > 0)
        rows_done[lookahead_frames % FRAME_SLOTS] = (lookahead_line + 1) / 16;
      lookahead_frames++;
      slot = lookahead_frames % FRAME_SLOTS;
      rows_done[slot] = 0;
      for (int clear_row = 0; clear_row < BLOCK_ROWS; clear_row++)
        for (int clear_column = 0; clear_column < BLOCK_COLUMNS; clear_column++)
          block_code[slot][clear_row][clear_column] = -1;
      lookahead_line = 0;
      lookahead_pair = 0;
    end else if (sol) begin
      lookahead_line++;
      lookahead_pair = 0;
      if (lookahead_frames > 0)
        rows_done[lookahead_frames % FRAME_SLOTS] = lookahead_line / 16;
    end else begin
      lookahead_pair++;
    end
    if (lookahead_frames == 0)
      return;
    slot = lookahead_frames % FRAME_SLOTS;
    row = lookahead_line / 16;
    column = lookahead_pair / 8;
    if (row >= BLOCK_ROWS || column >= BLOCK_COLUMNS)
      return;
    for (int pixel = 0; pixel < 2; pixel++) begin
      code = largest_channel(pair, pixel) / 4;
      if (code > int'(block_code[slot][row][column]))
        block_code[slot][row][column] = shortint'(code);
    end
  endtask

  // True when the block of a display pixel covers its largest channel in every
  // recent lookahead frame that holds the whole block row. The map can only come
  // from such a frame, so the rear level must then reach that channel.
  function automatic bit block_covers(input int line, input int pair, input int largest);
    int row;
    int column;
    int code;
    int slot;
    bit candidate;
    if (line < 0 || lookahead_frames == 0)
      return 1'b0;
    row = line / 16;
    column = pair / 8;
    if (row >= BLOCK_ROWS || column >= BLOCK_COLUMNS)
      return 1'b0;
    candidate = 1'b0;
    for (int back = 0; back < FRAME_SLOTS && back < lookahead_frames; back++) begin
      slot = (lookahead_frames - back) % FRAME_SLOTS;
      if (rows_done[slot] <= row)
        continue;
      code = int'(block_code[slot][row][column]);
      if (code < 0 || 4 * code + 3 < largest)
        return 1'b0;
      candidate = 1'b1;
    end
    return candidate;
  endfunction

  task automatic drive_stimulus(input int index);
    string       line;
    logic [3:0]  la_ctrl;
    logic [71:0] la_pair;
    logic [3:0]  dp_ctrl;
    logic [71:0] dp_pair;
    bit          found;
    la_ctrl = 4'h0;
    la_pair = '0;
    dp_ctrl = 4'h0;
    dp_pair = '0;
    found = 1'b0;
    while (!found) begin
      if ($fgets(line, stimulus_file) <= 0)
        break;
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h %h %h %h", la_ctrl, la_pair, dp_ctrl, dp_pair) < 4)
        setup_failure($sformatf("unreadable stimulus.hex line for cycle %0d", index));
      found = 1'b1;
    end
    la_valid = la_ctrl[0];
    la_sol = la_ctrl[1];
    la_sof = la_ctrl[2];
    la_data = la_pair;
    dp_valid = dp_ctrl[0];
    dp_sol = dp_ctrl[1];
    dp_sof = dp_ctrl[2];
    dp_data = dp_pair;
    if (la_ctrl[0])
      track_lookahead(la_ctrl[2], la_ctrl[1], la_pair);
    if (dp_ctrl[0]) begin
      if (dp_ctrl[2]) begin
        display_started = 1'b1;
        display_line = 0;
        display_pair = 0;
      end else if (dp_ctrl[1]) begin
        display_line++;
        display_pair = 0;
      end else begin
        display_pair++;
      end
    end
    history_line[index % HISTORY] = display_started ? display_line : -1;
    history_pair[index % HISTORY] = display_pair;
    history_valid[index % HISTORY] = dp_ctrl[0];
    history_sol[index % HISTORY] = dp_ctrl[1];
    history_sof[index % HISTORY] = dp_ctrl[2];
    history_data[index % HISTORY] = dp_pair;
    history_cycle[index % HISTORY] = index;
    if (la_ctrl[0] || dp_ctrl[0])
      last_activity = index;

    // Longest stretch with a pair on both streams in every cycle
    if (la_ctrl[0] && dp_ctrl[0]) begin
      if (both_start < 0)
        both_start = index;
      if (full_start < 0 || index - both_start > full_end - full_start) begin
        full_start = both_start;
        full_end = index;
      end
    end else begin
      both_start = -1;
    end
  endtask

  // PIXEL OUTPUT CHECKS
  task automatic check_field(input int index, input string name, input logic [71:0] expected, input logic [71:0] actual);
    if (actual !== expected)
      report($sformatf("cycle %0d %s expected %0h got %0h", index, name, expected, actual));
  endtask

  task automatic measure_latency(input int index);
    int slot;
    latency_known = 1'b1;
    latency = LATENCY;
    for (int back = 1; back < HISTORY; back++) begin
      if (index - back < 0)
        break;
      slot = (index - back) % HISTORY;
      if (history_cycle[slot] == index - back && history_valid[slot]
          && history_sol[slot] == front_sol && history_sof[slot] == front_sof
          && pair_consistent(history_data[slot], front_data, rear_data)) begin
        // The sampling edge and the output register's edge both count.
        latency = back + 1;
        $display("FIGURE latency_cycles %0d", latency);
        if (expected_seen > 0 || expected_pending)
          $display("first output at cycle %0d from the display pair of cycle %0d", index, index - back);
        if (latency != LATENCY)
          report($sformatf("cycle %0d latency %0d cycles, specified %0d", index, latency, LATENCY));
        return;
      end
    end
    report($sformatf("cycle %0d first output matches no display pair of the last %0d cycles", index, HISTORY - 1));
  endtask

  task automatic check_pair(input int index);
    int slot;
    int source;
    source = index - latency + 1;
    if (source < 0) begin
      report($sformatf("cycle %0d output before any display pair", index));
      return;
    end
    slot = source % HISTORY;
    if (!history_valid[slot])
      report($sformatf("cycle %0d output with dp_valid low at cycle %0d", index, source));
    else if (history_sol[slot] != front_sol || history_sof[slot] != front_sof)
      report($sformatf("cycle %0d sol/sof %0d/%0d differ from the display pair's %0d/%0d", index,
                       front_sol, front_sof, history_sol[slot], history_sof[slot]));
    else if (!pair_consistent(history_data[slot], front_data, rear_data))
      report($sformatf("cycle %0d front %0h is not the pair %0h over rear %0h", index, front_data,
                       history_data[slot], rear_data));
    else
      for (int pixel = 0; pixel < 2; pixel++)
        if (block_covers(history_line[slot], history_pair[slot], largest_channel(history_data[slot], pixel))) begin
          bound_checks++;
          if (int'(rear_data[pixel * 12 +: 12]) < largest_channel(history_data[slot], pixel))
            report($sformatf("cycle %0d rear level %0h of pixel %0d lies below its largest channel %0h", index,
                             rear_data[pixel * 12 +: 12], pixel, largest_channel(history_data[slot], pixel)));
        end
  endtask

  logic        held_front_sol;
  logic        held_front_sof;
  logic [71:0] held_front_data;
  logic        held_rear_sol;
  logic        held_rear_sof;
  logic [23:0] held_rear_data;
  bit          pix_pin_last;
  bit          pix_pin_before;
  int          pix_reset_left;

  task automatic check_outputs(input int index);
    bit reset_acting;

    // The two-flop synchronizer makes edge n act on the pin level of edge n-2.
    reset_acting = !pix_pin_before;
    pix_pin_before = pix_pin_last;
    pix_pin_last = rst_pix_n;
    if (!rst_pix_n)
      last_activity = index;

    if ((^{front_valid, rear_valid, front_sol, front_sof, rear_sol, rear_sof}) === 1'bx)
      report($sformatf("cycle %0d control output unknown: valid %b/%b sol %b/%b sof %b/%b", index,
                       front_valid, rear_valid, front_sol, rear_sol, front_sof, rear_sof));
    if (front_valid !== rear_valid)
      report($sformatf("cycle %0d front_valid %b and rear_valid %b differ", index, front_valid, rear_valid));
    if (reset_acting && (front_valid === 1'b1 || rear_valid === 1'b1))
      report($sformatf("cycle %0d output valid while rst_pix_n acts", index));

    // Expected file
    if (expected_pending && expected_cycle < index)
      setup_failure($sformatf("expected.hex cycle %0d lies before the run's cycle %0d", expected_cycle, index));
    if (expected_pending && expected_cycle == index) begin
      check_field(index, "front_valid", 72'(1'b1), 72'(front_valid));
      check_field(index, "rear_valid", 72'(1'b1), 72'(rear_valid));
      check_field(index, "front_sol", 72'(expected_ctrl[1]), 72'(front_sol));
      check_field(index, "front_sof", 72'(expected_ctrl[2]), 72'(front_sof));
      check_field(index, "rear_sol", 72'(expected_ctrl[1]), 72'(rear_sol));
      check_field(index, "rear_sof", 72'(expected_ctrl[2]), 72'(rear_sof));
      check_field(index, "front_data", expected_front, front_data);
      check_field(index, "rear_data", 72'(expected_rear), 72'(rear_data));
      expected_seen++;
      read_expected();
    end else begin
      check_field(index, "front_valid", 72'(1'b0), 72'(front_valid));
      check_field(index, "rear_valid", 72'(1'b0), 72'(rear_valid));
    end

    // Hold while invalid. While a pixel reset acts, sol and sof are cleared
    // and the data may take a dropped pair's values.
    if (reset_acting) begin
      if ({front_sol, front_sof, rear_sol, rear_sof} !== 4'b0000)
        report($sformatf("cycle %0d sol/sof %b/%b %b/%b not cleared while rst_pix_n acts", index, front_sol,
                         front_sof, rear_sol, rear_sof));
    end else if (index > 0) begin
      if (front_valid === 1'b0
          && {front_data, front_sol, front_sof} !== {held_front_data, held_front_sol, held_front_sof})
        report($sformatf("cycle %0d front output changed while front_valid is low", index));
      if (rear_valid === 1'b0
          && {rear_data, rear_sol, rear_sof} !== {held_rear_data, held_rear_sol, held_rear_sof})
        report($sformatf("cycle %0d rear output changed while rear_valid is low", index));
    end
    held_front_sol = front_sol;
    held_front_sof = front_sof;
    held_front_data = front_data;
    held_rear_sol = rear_sol;
    held_rear_sof = rear_sof;
    held_rear_data = rear_data;

    // Same pair at both outputs
    if (front_valid === 1'b1) begin
      if (!latency_known)
        measure_latency(index);
      check_pair(index);
      last_activity = index;
      if (output_count == 0)
        first_output = index;
      last_output = index;
      output_count++;
      output_seen[index] = 1'b1;
      if (front_sof === 1'b1) begin
        if (sof_outputs == 0)
          first_sof_output = index;
        last_sof_output = index;
        sof_outputs++;
      end
    end
  endtask

  // PIXEL SIDE
  task automatic pixel_side();
    for (int index = 0; index < cycles; index++) begin
      @(posedge clk_pix);
      cycle = index;
      @(negedge clk_pix);
      check_outputs(index);
      if (mismatches >= MAX_REPORTS)
        finish_run();

      // Reset pin for the next edge
      if (!rst_pix_n && pix_reset_left > 0) begin
        pix_reset_left--;
        if (pix_reset_left == 0)
          rst_pix_n = 1'b1;
      end
      while (pix_reset_next < pix_reset_count && pix_reset_cycle[pix_reset_next] <= index + 1) begin
        if (pix_reset_cycle[pix_reset_next] == index + 1) begin
          rst_pix_n = 1'b0;
          pix_reset_left = pix_reset_length[pix_reset_next];
        end
        pix_reset_next++;
      end
      drive_stimulus(index + 1);
    end
  endtask

  // RING ANSWERS
  // Against release 1.1 (+layout_revision=0) only the fields of that release
  // are compared: the flag in STATUS and ITERATIONS in INFO.
  function automatic logic [15:0] answer_mask(input logic [7:0] addr);
    if (layout_revision == 0 && addr[3:0] == ADDR_STATUS)
      return 16'h0001;
    if (layout_revision == 0 && addr[3:0] == ADDR_INFO)
      return 16'h00FF;
    return 16'hFFFF;
  endfunction

  // True when a read of ring.txt event `index`, or of the bench's own (-1),
  // returned an answer that it may return. A sweep read may return its
  // event's value or 0, and the check at the end decides which.
  function automatic bit answer_accepted(input int index, input logic [7:0] addr, input logic [15:0] answer,
                                         input bit checked, input logic [15:0] data);
    logic [15:0] mask;
    mask = answer_mask(addr);
    if (!checked)
      return 1'b1;
    if (index < 0)
      return (data & mask) === (answer & mask);
    if (ring_sweep[index] >= 0)
      return (data & mask) === 16'h0000
             || (data & mask) === (trial_value[ring_sweep[index]][ring_trial[index]] & mask);
    for (int choice = 0; choice < ring_choices[index]; choice++)
      if ((data & mask) === (ring_choice[index][choice] & mask))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string answer_text(input int index, input logic [15:0] answer);
    string text;
    if (index < 0 || !ring_expect[index])
      return $sformatf("%04h", answer);
    if (ring_sweep[index] >= 0)
      return $sformatf("0000 or %04h", trial_value[ring_sweep[index]][ring_trial[index]]);
    text = $sformatf("%04h", ring_choice[index][0]);
    for (int choice = 1; choice < ring_choices[index]; choice++)
      text = {text, $sformatf(" or %04h", ring_choice[index][choice])};
    return text;
  endfunction

  task automatic keep_sweep_answer(input int index, input logic [15:0] data);
    int group;
    int trial;
    int read;
    group = ring_sweep[index];
    trial = ring_trial[index];
    read = ring_sweep_read[index] - 1;
    trial_seen[group][trial][read] = 1'b1;
    trial_answer[group][trial][read] = data;
  endtask

  task automatic check_sweeps();
    int          listed;
    int          hits;
    int          hit;
    bit          answered;
    logic [15:0] value;
    logic [15:0] first;
    logic [15:0] later;
    logic [15:0] mask;
    mask = answer_mask({NODE, ADDR_STATUS});
    for (int group = 0; group < MAX_SWEEPS; group++) begin
      listed = 0;
      hits = 0;
      hit = -1;
      answered = 1'b1;
      for (int trial = 0; trial < MAX_TRIALS; trial++) begin
        if (!trial_listed[group][trial])
          continue;
        listed++;
        if (!trial_seen[group][trial][0] || !trial_seen[group][trial][1]) begin
          report($sformatf("sweep %0d trial %0d: a STATUS read was not answered", group, trial));
          answered = 1'b0;
        end
        if ((trial_answer[group][trial][0] & mask) === (trial_value[group][trial] & mask)) begin
          hits++;
          hit = trial;
        end
      end
      if (listed == 0 || !answered)
        continue;
      if (hits != 1) begin
        report($sformatf("sweep %0d: %0d of %0d trials read the event's causes in the ring cycle after their clearing write, exactly one must",
                         group, hits, listed));
        continue;
      end
      $display("sweep %0d: the clearing write of trial %0d of %0d met the event's ring cycle", group, hit, listed);
      for (int trial = 0; trial < MAX_TRIALS; trial++) begin
        if (!trial_listed[group][trial])
          continue;
        value = trial_value[group][trial];
        first = trial == hit ? value : 16'h0000;
        later = trial <= hit ? value : 16'h0000;
        if ((trial_answer[group][trial][0] & mask) !== (first & mask)
            || (trial_answer[group][trial][1] & mask) !== (later & mask))
          report($sformatf("sweep %0d trial %0d: STATUS read %04h after the clearing write and %04h later, expected %04h and %04h",
                           group, trial, trial_answer[group][trial][0], trial_answer[group][trial][1], first, later));
      end
    end
  endtask

  // RING SIDE
  task automatic ring_side();
    bit          pin_last;
    bit          pin_before;
    bit          reset_acting;
    bit          acting_next;
    int          reset_left;
    bit          sent_valid;
    logic        sent_write;
    logic        sent_ack;
    logic [7:0]  sent_addr;
    logic [15:0] sent_data;
    logic [15:0] sent_answer;
    bit          sent_answer_checked;
    int          sent_index;
    bit          data_accepted;
    string       expected_text;
    string       sent_name;
    bit          sent_from_case;
    bit          own;
    logic [15:0] expected_data;
    longint      next_edge_ps;
    logic [25:0] held_fields;

    pin_last = 1'b0;
    pin_before = 1'b0;
    reset_left = INITIAL_RESET_RING_CYCLES;
    sent_valid = 1'b0;
    sent_write = 1'b0;
    sent_ack = 1'b0;
    sent_addr = 8'h00;
    sent_data = 16'h0000;
    sent_answer = 16'h0000;
    sent_answer_checked = 1'b0;
    sent_index = -1;
    sent_name = "";
    sent_from_case = 1'b0;
    held_fields = '0;

    forever begin
      @(negedge clk_ring);

      // The two-flop synchronizer makes edge e act on the pin level of edge e-2.
      reset_acting = !pin_before;
      pin_before = pin_last;
      pin_last = rst_ring_n;

      // Output of the word sampled at the last edge
      if (ring_released) begin
        if ((^{ring_out_valid, ring_out_ack, ring_out_write}) === 1'bx)
          report($sformatf("cycle %0d ring control output unknown: valid %b ack %b write %b", cycle,
                           ring_out_valid, ring_out_ack, ring_out_write));
        if (reset_acting) begin
          if (ring_out_valid !== 1'b0)
            report($sformatf("cycle %0d ring_out_valid high while rst_ring_n acts, after %s", cycle, sent_name));
        end else if (sent_valid) begin
          own = sent_addr[7:4] == NODE;
          expected_data = sent_data;
          if (own && !sent_write)
            expected_data = sent_answer;
          if (own && !sent_write) begin
            data_accepted = answer_accepted(sent_index, sent_addr, sent_answer, sent_answer_checked, ring_out_data);
            expected_text = answer_text(sent_index, sent_answer);
            if (sent_index >= 0 && ring_sweep[sent_index] >= 0)
              keep_sweep_answer(sent_index, ring_out_data);
          end else begin
            data_accepted = ring_out_data === expected_data;
            expected_text = $sformatf("%04h", expected_data);
          end
          if (ring_out_valid !== 1'b1 || ring_out_write !== sent_write || ring_out_addr !== sent_addr
              || ring_out_ack !== (own ? 1'b1 : sent_ack) || !data_accepted)
            report($sformatf("cycle %0d %s (%s %02h %04h ack %b) came out as valid %b write %b ack %b addr %02h data %04h, expected data %s",
                             cycle, sent_name, sent_write ? "W" : "R", sent_addr, sent_data, sent_ack,
                             ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data, expected_text));
        end else if (ring_out_valid !== 1'b0) begin
          report($sformatf("cycle %0d ring_out_valid high with no word sent", cycle));
        end else if ({ring_out_write, ring_out_ack, ring_out_addr, ring_out_data} !== held_fields) begin
          report($sformatf("cycle %0d ring_out fields changed while ring_out_valid is low: write %b ack %b addr %02h data %04h",
                           cycle, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data));
        end

        // Write and ack are reset, address and data hold through a reset.
        if (reset_acting)
          held_fields = {2'b00, ring_out_addr, ring_out_data};
        else
          held_fields = {ring_out_write, ring_out_ack, ring_out_addr, ring_out_data};
      end
      if (sent_valid && reset_acting)
        ring_drops++;
      if (sent_valid && sent_from_case)
        ring_pending_check--;

      // Reset pin for the next edge
      if (!rst_ring_n && reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_ring_n = 1'b1;
          ring_released = 1'b1;
        end
      end
      next_edge_ps = ring_rise_ps;
      while (cycle_zero_known && ring_next < ring_count && ring_kind[ring_next] == EVENT_RING_RESET
             && cycle_time_ps(ring_cycle[ring_next]) < next_edge_ps) begin
        last_activity = ring_cycle[ring_next];
        rst_ring_n = 1'b0;
        if (ring_length[ring_next] > reset_left)
          reset_left = ring_length[ring_next];
        ring_next++;
        ring_resets_done++;
      end
      acting_next = !pin_before;

      // Word for the next edge
      sent_valid = 1'b0;
      sent_from_case = 1'b0;
      sent_ack = 1'b0;
      sent_data = 16'h0000;
      sent_name = "no word";
      if (ring_released && acting_next && (!reset_acting || pin_last)) begin
        // Reads in the first and last cycle in which the reset acts must be dropped.
        sent_valid = 1'b1;
        sent_write = 1'b0;
        sent_addr = {NODE, ADDR_INFO};
        sent_answer = info_answer;
        sent_answer_checked = 1'b1;
        sent_index = -1;
        sent_name = "INFO read while rst_ring_n acts";
      end else if (rst_ring_n && !acting_next && cycle_zero_known && ring_next < ring_count
                   && cycle_time_ps(ring_cycle[ring_next]) < next_edge_ps) begin
        // Words that fall due during a ring reset wait for the first cycle after it.
        last_activity = ring_cycle[ring_next];
        sent_valid = 1'b1;
        sent_write = ring_kind[ring_next] == EVENT_WRITE;
        sent_addr = ring_addr[ring_next];
        sent_ack = ring_next[0];
        sent_data = sent_write ? ring_value[ring_next] : (ring_next[1] ? 16'hffff : 16'h0000);
        sent_answer = ring_value[ring_next];
        sent_answer_checked = ring_expect[ring_next];
        sent_index = ring_next;
        sent_name = $sformatf("ring word of ring.txt cycle %0d", ring_cycle[ring_next]);
        sent_from_case = 1'b1;
        ring_pending_check++;
        ring_next++;
      end else if (ring_released && reset_acting && !acting_next) begin
        sent_valid = 1'b1;
        sent_write = 1'b0;
        sent_addr = {NODE, ADDR_INFO};
        sent_answer = info_answer;
        sent_answer_checked = 1'b1;
        sent_index = -1;
        sent_name = "INFO read in the first cycle after rst_ring_n";
      end
      // Between words the fields carry values that no word of the run has,
      // so that an output stage that loads them shows.
      ring_in_valid = sent_valid;
      ring_in_write = sent_valid ? sent_write : 1'b1;
      ring_in_ack = sent_valid ? sent_ack : 1'b1;
      ring_in_addr = sent_valid ? sent_addr : 8'hA5;
      ring_in_data = sent_valid ? sent_data : 16'h5AA5;
    end
  endtask

  // RUN END
  task automatic finish_run();
    real pixels_per_cycle;
    int  window_start;
    int  window_outputs;
    if (finished)
      return;
    finished = 1'b1;
    if (mismatches < MAX_REPORTS) begin
      if (expected_pending)
        report($sformatf("expected output of cycle %0d not reached in %0d cycles", expected_cycle, cycles));
      if (ring_next < ring_count)
        report($sformatf("ring.txt event of cycle %0d not performed in %0d cycles", ring_cycle[ring_next], cycles));
      else if (ring_pending_check > 0)
        report("last ring word not seen on ring_out");
      if (pix_reset_next < pix_reset_count)
        report($sformatf("PIXRESET of cycle %0d not performed in %0d cycles", pix_reset_cycle[pix_reset_next], cycles));
    end

    if (mismatches < MAX_REPORTS)
      check_sweeps();

    $display("FIGURE cycles %0d", cycles);
    if (output_count == 0)
      $display("no output pair in this run, latency not measured");
    // The full-load window starts once the first pair of the stretch reaches
    // the outputs and ends with the stretch, so that inputs and outputs are
    // both busy in every cycle of it.
    if (test_name == "workload") begin
      window_start = full_start + latency - 1;
      if (full_start < 0 || window_start >= full_end) begin
        report("workload run has no stretch with both streams valid");
      end else begin
        window_outputs = 0;
        for (int index = window_start; index <= full_end; index++)
          window_outputs += int'(output_seen[index]);
        pixels_per_cycle = 2.0 * window_outputs / (full_end - window_start + 1);
        $display("full load from cycle %0d to %0d, %0d output pairs", window_start, full_end, window_outputs);
        $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
        $display("FIGURE full_start_ns %s", ns_text(cycle_time_ps(window_start)));
        $display("FIGURE full_end_ns %s", ns_text(cycle_time_ps(full_end)));
        if (window_outputs != full_end - window_start + 1)
          report($sformatf("workload run sustains %0.4f pixels a cycle, specified 2", pixels_per_cycle));
      end
    end
    if (test_name == "partial") begin
      if (sof_outputs >= 2) begin
        window_outputs = 0;
        for (int index = first_sof_output; index < last_sof_output; index++)
          window_outputs += int'(output_seen[index]);
        $display("partial load from cycle %0d to %0d, outputs valid in %0d cycles", first_sof_output,
                 last_sof_output, window_outputs);
        $display("FIGURE partial_start_ns %s", ns_text(cycle_time_ps(first_sof_output)));
        $display("FIGURE partial_end_ns %s", ns_text(cycle_time_ps(last_sof_output)));
      end else begin
        report("partial run has fewer than two output frames");
      end
    end
    if (test_name == "idle") begin
      if (last_activity + SETTLE_CYCLES < cycles - 1) begin
        $display("FIGURE idle_start_ns %s", ns_text(cycle_time_ps(last_activity + SETTLE_CYCLES)));
        $display("FIGURE idle_end_ns %s", ns_text(cycle_time_ps(cycles - 1)));
      end else begin
        report("idle run has no idle window");
      end
    end

    $display("compared %0d cycles, %0d output pairs, %0d expected lines, %0d ring events, %0d ring resets, %0d ring words dropped in resets, %0d pixel resets, %0d rear bounds",
             cycles, output_count, expected_seen, ring_next, ring_resets_done, ring_drops, pix_reset_next, bound_checks);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, first: %s", mismatches, first_mismatch);
    $finish;
  endtask

  // RING CLOCK
  // Once cycle 0 is known, a case that asks for it gets clk_ring rising at
  // fixed times after the edge of cycle 0. The one low phase that moves the
  // clock there lasts less than one and a half periods.
  function automatic longint next_ring_rise(input longint earliest);
    longint anchor;
    longint period;
    longint gap;
    if (ring_offset_ps < 0 || !cycle_zero_known)
      return earliest;
    anchor = cycle_zero_ps + ring_offset_ps;
    period = 2 * ring_half_ps;
    gap = earliest - anchor;
    if (gap <= 0)
      return anchor - (-gap / period) * period;
    return anchor + ((gap + period - 1) / period) * period;
  endfunction

  // MAIN
  initial begin
    clk_pix = 1'b0;
    clk_ring = 1'b0;
    rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;
    la_valid = 1'b0;
    la_sol = 1'b0;
    la_sof = 1'b0;
    la_data = '0;
    dp_valid = 1'b0;
    dp_sol = 1'b0;
    dp_sof = 1'b0;
    dp_data = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = 8'h00;
    ring_in_data = 16'h0000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0000;

    mismatches = 0;
    first_mismatch = "";
    finished = 1'b0;
    cycle_zero_known = 1'b0;
    cycle_zero_ps = 0;
    cycle = -1;
    ring_released = 1'b0;
    ring_count = 0;
    ring_next = 0;
    ring_pending_check = 0;
    ring_drops = 0;
    ring_resets_done = 0;
    pix_reset_count = 0;
    pix_reset_next = 0;
    pix_reset_left = 0;
    pix_pin_last = 1'b0;
    pix_pin_before = 1'b0;
    expected_pending = 1'b0;
    expected_cycle = -1;
    expected_ctrl = 4'h0;
    expected_front = '0;
    expected_rear = '0;
    expected_line = 0;
    expected_seen = 0;
    latency_known = 1'b0;
    latency = LATENCY;
    output_count = 0;
    first_output = 0;
    last_output = 0;
    first_sof_output = 0;
    last_sof_output = 0;
    sof_outputs = 0;
    last_activity = 0;
    both_start = -1;
    full_start = -1;
    full_end = -1;
    held_front_sol = 1'b0;
    held_front_sof = 1'b0;
    held_front_data = '0;
    held_rear_sol = 1'b0;
    held_rear_sof = 1'b0;
    held_rear_data = '0;
    lookahead_frames = 0;
    lookahead_line = 0;
    lookahead_pair = 0;
    display_line = 0;
    display_pair = 0;
    display_started = 1'b0;
    bound_checks = 0;
    for (int slot = 0; slot < FRAME_SLOTS; slot++)
      rows_done[slot] = 0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_line[slot] = -1;
      history_pair[slot] = 0;
      history_valid[slot] = 1'b0;
      history_sol[slot] = 1'b0;
      history_sof[slot] = 1'b0;
      history_data[slot] = '0;
      history_cycle[slot] = -1;
    end
    cycles = 0;
    case_iterations = 0;
    case_width = 0;
    case_height = 0;
    ring_period_ns = 20.0;
    period_ns = 0.8417;
    ring_offset_ps = -1;
    case_pixel_period_ps = 0;
    ring_rise_ps = RING_PHASE_PS;
    for (int group = 0; group < MAX_SWEEPS; group++)
      for (int trial = 0; trial < MAX_TRIALS; trial++) begin
        trial_listed[group][trial] = 1'b0;
        trial_seen[group][trial][0] = 1'b0;
        trial_seen[group][trial][1] = 1'b0;
      end

    // Settings and case files
    if (!$value$plusargs("test=%s", test_name))
      setup_failure("no +test=NAME given");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("layout_revision=%d", layout_revision))
      layout_revision = 1;
    info_answer = {4'd0, 4'(layout_revision), 8'(ITERATIONS)};
    // The patched bench runs from the project's root on the cases that the
    // patched model wrote into its own copy.
    if (!$value$plusargs("cases=%s", case_path))
      case_path = "build/eco/src/tests/cases";
    case_path = {case_path, "/", test_name};
    read_case_settings();
    output_seen = new[cycles];
    read_ring_events();
    stimulus_file = $fopen({case_path, "/stimulus.hex"}, "r");
    if (stimulus_file == 0)
      setup_failure({"cannot open ", case_path, "/stimulus.hex"});
    expected_file = $fopen({case_path, "/expected.hex"}, "r");
    if (expected_file == 0)
      setup_failure({"cannot open ", case_path, "/expected.hex"});
    read_expected();
    pix_half_ps = longint'(period_ns * 500.0);
    pix_period_ps = 2 * pix_half_ps;
    ring_half_ps = longint'(ring_period_ns * 500.0);
    $display("case %s: %0d cycles, %0dx%0d, clk_pix %0d ps, clk_ring %0d ps", test_name, cycles,
             case_width, case_height, pix_period_ps, 2 * ring_half_ps);
    if (ring_offset_ps >= 0 && case_pixel_period_ps != pix_period_ps)
      setup_failure($sformatf("%s/case.txt places events for a clk_pix period of %0d ps, the run has %0d ps", case_path,
                              case_pixel_period_ps, pix_period_ps));
    if (ring_offset_ps >= 0)
      $display("clk_ring rises %0d ps after the edge of cycle 0 and every %0d ps after that", ring_offset_ps,
               2 * ring_half_ps);
    if (layout_revision != 1)
      $display("layout revision %0d expected: STATUS compared in bit 0 and INFO in bits 7:0 only", layout_revision);

    fork
      forever begin
        #(pix_half_ps);
        clk_pix = ~clk_pix;
      end
      forever begin
        #(ring_rise_ps - $time);
        clk_ring = 1'b1;
        ring_rise_ps = next_ring_rise($time + 2 * ring_half_ps);
        #(ring_half_ps);
        clk_ring = 1'b0;
      end
      ring_side();
      begin
        #(RING_PHASE_PS + (longint'(INITIAL_RESET_RING_CYCLES) + 8) * 2 * ring_half_ps
          + (longint'(cycles) + 10000) * pix_period_ps);
        $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
        $finish;
      end
    join_none

    // Initial reset: the ring side leaves reset first, so that a word in cycle 0 is served.
    wait (ring_released);
    repeat (3) @(posedge clk_ring);
    @(negedge clk_ring);
    @(negedge clk_pix);
    cycle_zero_ps = $time + pix_half_ps;
    cycle_zero_known = 1'b1;
    rst_pix_n = 1'b1;
    while (pix_reset_next < pix_reset_count && pix_reset_cycle[pix_reset_next] == 0) begin
      rst_pix_n = 1'b0;
      pix_reset_left = pix_reset_length[pix_reset_next];
      pix_reset_next++;
    end
    drive_stimulus(0);

    pixel_side();

    // Let the last ring words come out
    repeat (3) @(negedge clk_ring);
    finish_run();
  end

endmodule
