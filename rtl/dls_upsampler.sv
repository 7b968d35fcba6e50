// Ring of four final block rows and the block codes of every display pair.
module dls_upsampler
  import dls_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  step_token_t     token_in,
  input  logic            pix1_valid,
  input  logic            pix1_sol,
  input  logic            pix1_sof,
  input  logic [11:0]     pix1_pair,
  input  logic [12:0]     pix1_line,
  input  display_record_t pix1_record,
  output logic [9:0]      code_a,         // stage 2, row j, left block
  output logic [9:0]      code_b,         // row j, right block
  output logic [9:0]      code_c,         // row j+1, left block
  output logic [9:0]      code_d,         // row j+1, right block
  output logic [2:0]      pair_offset,    // u of the left pixel, halved
  output logic [3:0]      line_offset     // v
);

  // WRITER CONTROL
  logic             row_open;           // the step carries a row
  logic [3:0]       write_position;     // code position in the word
  logic [5:0]       write_word;
  logic             write_pending;      // word waits in the holding register
  logic             write_grant;
  logic [3:0]       cache_load;
  logic             token_head;
  logic             token_code;
  logic             token_end;
  logic             word_close;
  logic [1:0]       write_slot;
  logic [11:0][9:0] word_codes;         // assembly and holding register

  assign token_head = token_in.valid && token_in.kind == TOKEN_HEAD;
  assign token_code = token_in.valid && token_in.kind == TOKEN_BLOCK && !token_in.empty && row_open;
  assign token_end  = token_in.valid && token_in.kind == TOKEN_END && row_open;
  assign word_close = (token_code && write_position == 4'd11) || (token_end && write_position != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open       <= 1'b0;
      write_position <= '0;
      write_word     <= '0;
      write_pending  <= 1'b0;
      cache_load     <= '0;
    end else begin
      if (token_head) begin
        row_open       <= token_in.row.present;
        write_position <= '0;
      end else if (token_end) begin
        row_open       <= 1'b0;
        write_position <= '0;
      end else if (token_code) begin
        write_position <= (write_position == 4'd11) ? 4'd0 : write_position + 4'd1;
      end

      if (token_head) begin
        write_word <= '0;
      end else if (write_grant) begin
        write_word <= write_word + 6'd1;
      end

      if (word_close) begin
        write_pending <= 1'b1;
      end else if (write_grant) begin
        write_pending <= 1'b0;
      end

      cache_load <= (word_close && write_word == 6'd0) ? 4'b0001 << write_slot : 4'b0000;
    end
  end

  // WORD ASSEMBLY
  // The assembly register doubles as the holding register. Codes arrive at
  // least 8 cycles apart and a write waits at most two read cycles, so a
  // closed word has always left before the next code arrives.
  logic clk_token;

  dls_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (token_in.valid),
    .scan_en   (scan_en),
    .gated_clk (clk_token)
  );

  always_ff @(posedge clk_token) begin
    if (token_head) begin
      write_slot <= token_in.row.slot;
    end
    if (token_code) begin
      word_codes[write_position] <= token_in.code;
    end
  end

  // LINE-START CACHE
  logic [3:0][11:0][9:0] cache_codes;   // word 0 of each slot

  for (genvar s = 0; s < 4; s++) begin : g_cache
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic            clk_cache;
      logic [5:0][9:0] codes;

      dls_clock_gate u_cache_gate (
        .clk       (clk),
        .enable    (cache_load[s]),
        .scan_en   (scan_en),
        .gated_clk (clk_cache)
      );

      always_ff @(posedge clk_cache) begin
        codes <= word_codes[6 * h +: 6];
      end

      assign cache_codes[s][6 * h +: 6] = codes;
    end
  end

  // LINE ROWS
  // Lines advance by one within a frame, and line 0 takes row 0 of its
  // record for both rows. From line 16r+7 to line 16r+8 the row above moves
  // down by one when r > 0, and the row below when r + 1 < NR. The slots of
  // line y + 1 are formed at the start of line y from those of line y, with
  // compares registered at line y - 1, which lies in the same block row
  // whenever the rows move.
  logic            clk_line;
  logic            above_moves;         // r > 0 on the previous line
  logic            below_moves;         // r + 1 < NR on the previous line
  logic            rows_move;           // line y is line 16r+7
  logic [1:0]      row_moves;
  logic [1:0][3:0] ahead_select;        // slots of line y + 1, one-hot
  logic [3:0]      first_select;        // slot of row 0 of the record
  logic [1:0][3:0] select_now;          // slots of rows above and below, at a line start
  logic [1:0][1:0] slot_now;

  assign first_select = 4'b0001 << pix1_record.first_slot;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      select_now[r] = pix1_sof ? first_select : ahead_select[r];
      slot_now[r]   = {select_now[r][3] | select_now[r][2], select_now[r][3] | select_now[r][1]};
    end
  end

  assign rows_move = pix1_line[3:0] == 4'd7;
  assign row_moves = {rows_move && below_moves, rows_move && above_moves};

  dls_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (pix1_sol),
    .scan_en   (scan_en),
    .gated_clk (clk_line)
  );

  always_ff @(posedge clk_line) begin
    above_moves <= pix1_line[12:4] != 9'd0;
    below_moves <= {1'b0, pix1_line[12:4]} + 10'd1 < {1'b0, pix1_record.height};
    for (int r = 0; r < 2; r++) begin
      ahead_select[r] <= row_moves[r] ? {select_now[r][2:0], select_now[r][3]} : select_now[r];
    end
  end

  // PAIR POSITION
  // Pair 8i+4 is the first of interval i. In the last interval the right
  // block is clamped to the left one. Both flags are formed a pair ahead,
  // as the pairs of a line advance by one and a line's first pair uses neither.
  logic clk_pair;
  logic block_step;
  logic right_edge;

  dls_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pix1_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    block_step <= pix1_pair[2:0] == 3'd3;
    right_edge <= (13'(pix1_pair) + 13'd5) >= {1'b0, pix1_record.width, 3'd0};
  end

  // READER STATE
  // left_code and right_code are the blocks of the current interval and
  // next_code the block after them, for the rows above (0) and below (1).
  // Word 0 comes from the cache, later words from buffer_codes. The slot and
  // the code position are kept one-hot, so that the next code is an AND-OR
  // of the candidates instead of a wide shifter. The picks of the code after
  // next_code are registered with next_select, so that no select logic
  // precedes that AND-OR.
  logic [1:0][9:0]       left_code;
  logic [1:0][9:0]       right_code;
  logic [1:0][9:0]       next_code;
  logic [1:0][3:0]       line_select;   // slot of each row
  logic [11:0]           next_select;   // position of next_code in its word
  logic                  next_cached;   // next_code is from word 0
  logic [11:0]           cache_pick;    // position of the code after next_code, from word 0
  logic [11:0]           buffer_pick;   // the same, from buffer_codes
  logic [5:0]            fetch_word;    // next word to read
  logic                  fetch_needed;  // fetch_word lies inside the row
  logic [5:0]            read_word;
  logic [1:0][1:0]       line_slot;
  logic [1:0][11:0][9:0] buffer_codes;

  logic [11:0]     following_select;
  logic            following_cached;
  logic [11:0]     later_select;        // position of the code after the following one
  logic            later_cached;
  logic [1:0][9:0] following_code;
  logic [9:0]      first_start;
  logic [9:0]      first_second;
  logic [1:0][9:0] ahead_start;
  logic [1:0][9:0] ahead_second;
  logic [1:0][9:0] start_code;
  logic [1:0][9:0] second_code;
  logic [1:0][9:0] pair_left;
  logic [1:0][9:0] pair_right;
  logic [5:0]      fetch_after;         // fetch_word + 1
  logic            fetch_after_needed;
  logic            fetch_start;

  assign following_select = {next_select[10:0], next_select[11]};
  assign following_cached = next_cached && !next_select[11];
  assign later_select     = {following_select[10:0], following_select[11]};
  assign later_cached     = following_cached && !following_select[11];

  // The first line of a frame reads the cache at the record's slot and
  // other lines at the slots formed ahead, and the start of frame picks
  // between the two reads rather than between the slots.
  always_comb begin
    first_start  = '0;
    first_second = '0;
    for (int s = 0; s < 4; s++) begin
      first_start  |= {10{first_select[s]}} & cache_codes[s][0];
      first_second |= {10{first_select[s]}} & cache_codes[s][1];
    end
    for (int r = 0; r < 2; r++) begin
      ahead_start[r]    = '0;
      ahead_second[r]   = '0;
      following_code[r] = '0;
      for (int s = 0; s < 4; s++) begin
        ahead_start[r]  |= {10{ahead_select[r][s]}} & cache_codes[s][0];
        ahead_second[r] |= {10{ahead_select[r][s]}} & cache_codes[s][1];
      end
      start_code[r]  = pix1_sof ? first_start : ahead_start[r];
      second_code[r] = pix1_sof ? first_second : ahead_second[r];
      for (int k = 0; k < 12; k++) begin
        for (int s = 0; s < 4; s++) begin
          following_code[r] |= {10{cache_pick[k] && line_select[r][s]}} & cache_codes[s][k];
        end
        following_code[r] |= {10{buffer_pick[k]}} & buffer_codes[r][k];
      end
      if (pix1_sol) begin
        pair_left[r]  = start_code[r];
        pair_right[r] = start_code[r];
      end else if (block_step) begin
        pair_left[r]  = right_code[r];
        pair_right[r] = right_edge ? right_code[r] : next_code[r];
      end else begin
        pair_left[r]  = left_code[r];
        pair_right[r] = right_edge ? left_code[r] : right_code[r];
      end
    end
  end

  // Word w+1 is read once next_code holds the last code of word w. Whether
  // a word lies inside the row is registered with its number.
  assign fetch_after        = fetch_word + 6'd1;
  assign fetch_after_needed = ({1'b0, fetch_after, 3'd0} + {2'd0, fetch_after, 2'd0}) < {1'b0, pix1_record.width};
  assign fetch_start        = pix1_valid && !pix1_sol && block_step && next_select[10] && fetch_needed;

  logic clk_reader;
  logic clk_reader_state;

  dls_clock_gate u_reader_gate (
    .clk       (clk),
    .enable    (pix1_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_reader)
  );

  dls_clock_gate u_reader_state_gate (
    .clk       (clk),
    .enable    (pix1_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_reader_state)
  );

  always_ff @(posedge clk_reader) begin
    if (pix1_sol) begin
      left_code  <= start_code;
      right_code <= start_code;
      next_code  <= second_code;
    end else if (block_step) begin
      left_code  <= right_code;
      right_code <= next_code;
      next_code  <= following_code;
    end
  end

  always_ff @(posedge clk_reader_state) begin
    if (pix1_sol) begin
      line_slot    <= slot_now;
      line_select  <= select_now;
      next_select  <= 12'b0000_0000_0010;
      next_cached  <= 1'b1;
      cache_pick   <= 12'b0000_0000_0100;
      buffer_pick  <= 12'b0000_0000_0000;
      fetch_word   <= 6'd1;
      fetch_needed <= 10'd12 < {1'b0, pix1_record.width};
    end else if (block_step) begin
      next_select  <= following_select;
      next_cached  <= following_cached;
      cache_pick   <= later_select & {12{later_cached}};
      buffer_pick  <= later_select & {12{!later_cached}};
      if (fetch_start) begin
        read_word    <= fetch_word;
        fetch_word   <= fetch_after;
        fetch_needed <= fetch_after_needed;
      end
    end
  end

  // READ SEQUENCE
  // Row j is read in the cycle after the start, row j+1 in the next one, and
  // each word lands in its buffer three cycles after its read.
  logic       read_above;
  logic       read_below;
  logic [2:0] landing_above;
  logic [2:0] landing_below;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_above    <= 1'b0;
      read_below    <= 1'b0;
      landing_above <= '0;
      landing_below <= '0;
    end else begin
      read_above    <= fetch_start;
      read_below    <= read_above;
      landing_above <= {landing_above[1:0], read_above};
      landing_below <= {landing_below[1:0], read_below};
    end
  end

  // SRAM PORT
  // A display read takes the port, and a waiting write goes in the next free cycle.
  logic         read_now;
  logic [7:0]   port_address;
  logic [127:0] read_data;

  assign read_now    = read_above || read_below;
  assign write_grant = write_pending && !read_now;

  always_comb begin
    if (read_above) begin
      port_address = {line_slot[0], read_word};
    end else if (read_below) begin
      port_address = {line_slot[1], read_word};
    end else begin
      port_address = {write_slot, write_word};
    end
  end

  dls_sram_256x128 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (read_now || write_grant),
    .write      (write_grant),
    .address    (port_address),
    .write_data ({8'd0, word_codes}),
    .read_data  (read_data)
  );

  // WORD BUFFERS
  for (genvar r = 0; r < 2; r++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        clk_buffer;
      logic [59:0] codes;

      dls_clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (r == 0 ? landing_above[2] : landing_below[2]),
        .scan_en   (scan_en),
        .gated_clk (clk_buffer)
      );

      always_ff @(posedge clk_buffer) begin
        codes <= read_data[60 * h +: 60];
      end

      assign buffer_codes[r][6 * h +: 6] = codes;
    end
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk_pair) begin
    code_a      <= pair_left[0];
    code_b      <= pair_right[0];
    code_c      <= pair_left[1];
    code_d      <= pair_right[1];
    pair_offset <= {~pix1_pair[2], pix1_pair[1:0]};
    line_offset <= pix1_line[3:0] + 4'd8;
  end

  // ROW TAGS
  // Kept for the checks below only, so synthesis removes them.
  logic [3:0][1:0] row_frame;
  logic [3:0][8:0] row_index;
  logic [3:0]      row_written;
  logic            row_closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_written <= '0;
      row_closing <= 1'b0;
    end else begin
      if (token_head && token_in.row.present) begin
        row_written[token_in.row.slot] <= 1'b0;
      end
      if (token_end) begin
        row_closing <= 1'b1;
      end else if (row_closing && !write_pending) begin
        row_closing             <= 1'b0;
        row_written[write_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_token) begin
    if (token_head && token_in.row.present) begin
      row_frame[token_in.row.slot] <= token_in.row.frame;
      row_index[token_in.row.slot] <= token_in.row.index;
    end
  end

  // CHECKS
  // Rows and slots of the current line, formed from its number for the
  // checks alone
  logic [12:0]     line_shifted;        // y + 8
  logic [8:0]      row_after;           // j + 1
  logic [8:0]      row_above;           // max(j, 0)
  logic [8:0]      row_below;           // min(j + 1, NR - 1)
  logic [1:0][1:0] slot_line;

  assign line_shifted = pix1_line + 13'd8;
  assign row_after    = line_shifted[12:4];
  assign row_above    = (row_after == 9'd0) ? 9'd0 : row_after - 9'd1;
  assign row_below    = (row_after < pix1_record.height) ? row_after : pix1_record.height - 9'd1;
  assign slot_line[0] = pix1_record.first_slot + row_above[1:0];
  assign slot_line[1] = pix1_record.first_slot + row_below[1:0];

  always_ff @(posedge clk) begin
    if (!rst) begin
      holding_register_free: assert (!(token_code && write_pending && !write_grant));
      single_access: assert (!(read_now && write_grant) && !(read_above && read_below));
      if (pix1_valid) begin
        row_above_written: assert (row_written[slot_line[0]]
                                   && row_frame[slot_line[0]] == pix1_record.frame
                                   && row_index[slot_line[0]] == row_above);
        row_below_written: assert (row_written[slot_line[1]]
                                   && row_frame[slot_line[1]] == pix1_record.frame
                                   && row_index[slot_line[1]] == row_below);
      end
      if (pix1_valid && pix1_sol) begin
        line_ahead: assert (slot_now == slot_line
                            && select_now == {4'b0001 << slot_line[1], 4'b0001 << slot_line[0]});
      end
      if (pix1_valid && !pix1_sol && block_step) begin
        picks_ahead: assert (cache_pick == (following_select & {12{following_cached}})
                             && buffer_pick == (following_select & {12{!following_cached}})
                             && fetch_needed == (({1'b0, fetch_word, 3'd0} + {2'd0, fetch_word, 2'd0})
                                                 < {1'b0, pix1_record.width}));
      end
      if (pix1_valid && !pix1_sol) begin
        pair_ahead: assert (block_step == (pix1_pair[2:0] == 3'd4)
                            && right_edge == ((13'(pix1_pair) + 13'd4) >= {1'b0, pix1_record.width, 3'd0}));
      end
      if (!$past(rst) && !$past(pix1_valid)) begin
        interpolation_operands_hold: assert ({code_a, code_b, code_c, code_d, pair_offset, line_offset}
                                             == $past({code_a, code_b, code_c, code_d, pair_offset, line_offset}));
      end
    end
  end

endmodule
