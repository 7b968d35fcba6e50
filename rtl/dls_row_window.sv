// Row state, row SRAM and column fetch shared by the dilation and the iteration stages.
module dls_row_window
  import dls_pkg::*;
#(
  parameter bit DILATED = 1'b0                  // keep D of the newer row in the word
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  step_token_t   token_in,
  output logic          column_valid,           // token at stage 4
  output logic          column_block,
  output token_kind_t   column_kind,            // held 8 cycles
  output logic [8:0]    column_index,           // output block, slot minus one, block tokens from stage 2
  output logic          column_inside,          // output block lies in the output row
  output logic          column_left_edge,       // output block is column 0
  output logic          column_right_edge,      // output block is the last column
  output logic          column_right_load,      // token at stage 4 that shifts a new right column in
  output logic [9:0]    column_upper,           // column of the slot, edges replicated
  output logic [9:0]    column_middle,
  output logic [9:0]    column_lower,
  output logic [9:0]    column_dilated,         // D of the newer row
  output logic [9:0]    column_maximum,         // largest of the three rows
  output logic [9:0]    column_outer,           // larger of the rows above and below
  output row_info_t     output_row              // present is 0 when no row is output
);

  // INPUT DECODE
  logic          input_head;
  logic          input_block;
  logic          input_end;

  assign input_head  = token_in.valid && token_in.kind == TOKEN_HEAD;
  assign input_block = token_in.valid && token_in.kind == TOKEN_BLOCK;
  assign input_end   = token_in.valid && token_in.kind == TOKEN_END;

  // SRAM ACCESS DECISION
  // Word w is read at slot 2w and written back at slot 2w+1, so one slot
  // never carries two accesses.
  logic [8:0]    access_limit;                  // blocks covered by this step
  row_info_t     received_row;                  // row C of this step
  logic [8:0]    word_start;
  logic          read_next;
  logic          write_next;

  assign word_start = {token_in.block[8:1], 1'b0};
  assign read_next  = input_block && !token_in.block[0] && token_in.block < access_limit;
  assign write_next = input_block && token_in.block[0] && word_start < access_limit && received_row.present;

  // STAGE 1 CONTROL
  logic          head_1;
  logic          block_1;
  logic          end_1;
  logic          read_1;
  logic          write_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_1  <= 1'b0;
      block_1 <= 1'b0;
      end_1   <= 1'b0;
      read_1  <= 1'b0;
      write_1 <= 1'b0;
    end else begin
      head_1  <= input_head;
      block_1 <= input_block;
      end_1   <= input_end;
      read_1  <= read_next;
      write_1 <= write_next;
    end
  end

  // STAGE 1 DATA
  token_kind_t   kind_1;
  row_info_t     row_1;
  logic [8:0]    slot_1;
  logic [9:0]    code_1;
  logic [9:0]    dilated_1;
  logic          clk_input;

  dls_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (token_in.valid),
    .scan_en   (scan_en),
    .gated_clk (clk_input)
  );

  always_ff @(posedge clk_input) begin
    kind_1    <= token_in.kind;
    row_1     <= token_in.row;
    slot_1    <= token_in.block;
    code_1    <= token_in.code;
    dilated_1 <= token_in.dilated;
  end

  // ROW STATE
  // Row A (older) and row B (newer) of the rows received so far.
  logic          older_present;
  logic          newer_present;
  logic          newer_done;
  logic [1:0]    older_frame;
  logic          older_parity;
  row_info_t     newer_row;
  logic          clk_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_present <= 1'b0;
      newer_present <= 1'b0;
      newer_done    <= 1'b0;
    end else if (end_1) begin
      if (received_row.present) begin
        older_present <= newer_present;
        newer_present <= 1'b1;
        newer_done    <= 1'b0;
      end else if (output_row.present) begin
        newer_done    <= 1'b1;
      end
    end
  end

  dls_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (end_1),
    .scan_en   (scan_en),
    .gated_clk (clk_state)
  );

  always_ff @(posedge clk_state) begin
    if (received_row.present) begin
      older_frame  <= newer_row.frame;
      older_parity <= newer_row.slot[0];
      newer_row    <= received_row;
    end
  end

  // STEP DECISION
  // The newer row is output when the received row follows it in its frame,
  // or when it closes its frame.
  logic          next_in_frame;
  logic          output_active;
  logic          upper_from_older;
  logic [8:0]    newer_extent;
  logic [8:0]    received_extent;
  logic [8:0]    limit_next;
  row_info_t     output_row_next;

  assign next_in_frame    = row_1.present && newer_present && row_1.frame == newer_row.frame && !newer_row.last;
  assign output_active    = newer_present && !newer_done && (next_in_frame || newer_row.last);
  assign upper_from_older = older_present && older_frame == newer_row.frame && !newer_row.first;
  assign newer_extent     = newer_present ? newer_row.width : 9'd0;
  assign received_extent  = row_1.present ? row_1.width : 9'd0;

  always_comb begin
    limit_next = 9'd0;
    if (output_active || row_1.present) begin
      limit_next = newer_extent > received_extent ? newer_extent : received_extent;
    end
  end

  always_comb begin
    output_row_next = newer_row;
    output_row_next.present = 1'b1;
    if (!output_active) begin
      output_row_next = '0;
    end
  end

  // STEP REGISTERS
  logic          upper_select;                  // row above from row A
  logic          lower_select;                  // row below from row C
  logic          upper_parity;
  logic          clk_step_output;
  logic          clk_step_received;

  dls_clock_gate u_step_output_gate (
    .clk       (clk),
    .enable    (head_1),
    .scan_en   (scan_en),
    .gated_clk (clk_step_output)
  );

  always_ff @(posedge clk_step_output) begin
    output_row   <= output_row_next;
    upper_select <= upper_from_older;
    lower_select <= next_in_frame;
    upper_parity <= older_parity;
  end

  dls_clock_gate u_step_received_gate (
    .clk       (clk),
    .enable    (head_1),
    .scan_en   (scan_en),
    .gated_clk (clk_step_received)
  );

  always_ff @(posedge clk_step_received) begin
    received_row <= row_1;
    access_limit <= limit_next;
  end

  // STAGES 2 TO 4
  // Tokens come at least 8 cycles apart and every unit forwards them within 8,
  // so the stage 1 registers still hold a token when its later stages use it.
  logic          valid_2;
  logic          block_2;
  logic          valid_3;
  logic          block_3;
  logic          valid_4;
  logic          block_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      block_2 <= 1'b0;
      valid_3 <= 1'b0;
      block_3 <= 1'b0;
      valid_4 <= 1'b0;
      block_4 <= 1'b0;
    end else begin
      valid_2 <= head_1 || block_1 || end_1;
      block_2 <= block_1;
      valid_3 <= valid_2;
      block_3 <= block_2;
      valid_4 <= valid_3;
      block_4 <= block_3;
    end
  end

  assign column_valid = valid_4;
  assign column_block = block_4;
  assign column_kind  = kind_1;

  // PREVIOUS BLOCK AND COLUMN SELECTS
  // Codes of slot 2w, written back together with slot 2w+1. The column
  // selects and the output block position are registered in stage 2 from
  // slot_1, which a token holds for 8 cycles, since the column is read only
  // from stage 4 on. The fields of a read word are, in order, blocks 2w and
  // 2w+1 of the even row and of the odd row.
  logic [9:0]    code_2;
  logic [9:0]    dilated_2;
  logic [3:0]    middle_pick;
  logic [3:0]    upper_pick;
  logic [4:0]    lower_pick;                    // bit 4 takes the row C code
  logic          dilated_pick;
  logic [8:0]    index_2;
  logic          inside_2;
  logic          left_edge_2;
  logic          right_edge_2;
  logic [1:0]    middle_field;
  logic [1:0]    upper_field;
  logic [8:0]    index_next;
  logic          clk_previous;

  assign middle_field = {output_row.slot[0], slot_1[0]};
  assign upper_field  = upper_select ? {upper_parity, slot_1[0]} : middle_field;
  assign index_next   = slot_1 - 9'd1;

  dls_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (block_1),
    .scan_en   (scan_en),
    .gated_clk (clk_previous)
  );

  always_ff @(posedge clk_previous) begin
    code_2       <= code_1;
    dilated_2    <= dilated_1;
    middle_pick  <= 4'b0001 << middle_field;
    upper_pick   <= 4'b0001 << upper_field;
    lower_pick   <= lower_select ? 5'b10000 : {1'b0, 4'b0001 << middle_field};
    dilated_pick <= slot_1[0];
    index_2      <= index_next;
    inside_2     <= output_row.present && index_next < output_row.width;
    left_edge_2  <= index_next == 9'd0;
    right_edge_2 <= slot_1 == output_row.width;
  end

  // RIGHT COLUMN LOAD
  // Every block token shifts the window at stage 4, but the right column
  // loads only away from the right edge. The enable comes from a flop of its
  // own, because the window gates see an early clock.
  logic          right_load_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      right_load_4 <= 1'b0;
    end else begin
      right_load_4 <= block_3 && !right_edge_2;
    end
  end

  // OUTPUT POSITION
  assign column_index      = index_2;
  assign column_inside     = inside_2;
  assign column_left_edge  = left_edge_2;
  assign column_right_edge = right_edge_2;
  assign column_right_load = right_load_4;

  // ROW SRAM
  // Word w holds blocks 2w and 2w+1 of two rows, in bits 19:0 for the row of
  // even sequence number and 39:20 for the odd one, block 2w in the lower
  // half. The iteration stages keep D of the newer row in bits 59:40. The
  // received row takes the field of row A, which it replaces.
  logic [63:0]   read_word;
  logic [63:0]   write_word;
  logic [19:0]   received_pair;
  logic [19:0]   dilated_pair;

  assign received_pair = {code_1, code_2};
  assign dilated_pair  = {dilated_1, dilated_2};

  always_comb begin
    write_word = read_word;
    if (received_row.slot[0]) begin
      write_word[39:20] = received_pair;
    end else begin
      write_word[19:0] = received_pair;
    end
    write_word[63:40] = '0;
    if (DILATED) begin
      write_word[59:40] = dilated_pair;
    end
  end

  dls_sram_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (read_1 || write_1),
    .write      (write_1),
    .address    (slot_1[8:1]),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // COLUMN SELECT
  // The word read at slot 2w is held by the SRAM wrapper through slot 2w+1.
  logic [3:0][9:0] read_field;

  assign read_field = read_word[39:0];

  always_comb begin
    column_upper  = '0;
    column_middle = '0;
    column_lower  = {10{lower_pick[4]}} & code_2;
    for (int f = 0; f < 4; f++) begin
      column_upper  |= {10{upper_pick[f]}} & read_field[f];
      column_middle |= {10{middle_pick[f]}} & read_field[f];
      column_lower  |= {10{lower_pick[f]}} & read_field[f];
    end
  end

  assign column_dilated = dilated_pick ? read_word[59:50] : read_word[49:40];

  // COLUMN MAXIMA
  // Every pick names a field of block dilated_pick, so the maximum and the
  // outer value are each the largest of some of three candidates: the even
  // row field, the odd row field and the row C code. The fields are
  // compared as read, for both blocks of the word, and the picks choose
  // only among the compare results, so that no compare waits for the field
  // select. The compares take code_1 and the selected values take code_2,
  // which holds the same code from stage 2 of a block token on.
  logic [1:0]    even_over_odd_pair;            // per block of the word
  logic [3:0]    field_over_code;
  logic [2:0]    order;                         // odd over code, even over code, even over odd
  logic [9:0]    even_field;
  logic [9:0]    odd_field;
  logic [2:0]    maximum_members;               // code, odd row, even row
  logic [2:0]    outer_members;
  logic [2:0]    maximum_winner;
  logic [2:0]    outer_winner;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      field_over_code[f] = read_field[f] >= code_1;
    end
  end

  assign even_over_odd_pair[0] = read_field[0] >= read_field[2];
  assign even_over_odd_pair[1] = read_field[1] >= read_field[3];
  assign even_field = read_field[{1'b0, dilated_pick}];
  assign odd_field  = read_field[{1'b1, dilated_pick}];
  assign order      = {field_over_code[{1'b1, dilated_pick}], field_over_code[{1'b0, dilated_pick}],
                       even_over_odd_pair[dilated_pick]};

  assign maximum_members = {lower_pick[4], |(upper_pick[3:2] | middle_pick[3:2] | lower_pick[3:2]),
                            |(upper_pick[1:0] | middle_pick[1:0] | lower_pick[1:0])};
  assign outer_members   = {lower_pick[4], |(upper_pick[3:2] | lower_pick[3:2]), |(upper_pick[1:0] | lower_pick[1:0])};

  function automatic logic [2:0] winner(input logic [2:0] members, input logic [2:0] compares);
    if (members[0] && (!members[1] || compares[0]) && (!members[2] || compares[1])) begin
      return 3'b001;
    end
    if (members[1] && (!members[2] || compares[2])) begin
      return 3'b010;
    end
    return 3'b100;
  endfunction

  assign maximum_winner = winner(maximum_members, order);
  assign outer_winner   = winner(outer_members, order);

  assign column_maximum = ({10{maximum_winner[0]}} & even_field) | ({10{maximum_winner[1]}} & odd_field)
                          | ({10{maximum_winner[2]}} & code_2);
  assign column_outer   = ({10{outer_winner[0]}} & even_field) | ({10{outer_winner[1]}} & odd_field)
                          | ({10{outer_winner[2]}} & code_2);

  // ASSERTIONS
  function automatic logic one_hot(input logic [4:0] bits);
    return bits != 5'd0 && (bits & (bits - 5'd1)) == 5'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_1 && write_1));
    end
    if (!rst && block_4) begin
      column_selects_held: assert (middle_pick == (4'b0001 << middle_field)
                                   && upper_pick == (4'b0001 << upper_field)
                                   && index_2 == index_next
                                   && left_edge_2 == (index_next == 9'd0)
                                   && right_edge_2 == (slot_1 == output_row.width));
    end
    if (!rst) begin
      right_load_held: assert (right_load_4 == (block_4 && !right_edge_2));
    end
    if (!rst && block_4) begin
      picks_one_block: assert (one_hot({1'b0, upper_pick}) && one_hot({1'b0, middle_pick}) && one_hot(lower_pick)
                               && ((upper_pick | middle_pick | lower_pick[3:0])
                                   & (dilated_pick ? 4'b0101 : 4'b1010)) == 4'b0000);
      code_copy_held: assert (code_2 == code_1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && token_in.valid) begin
      assert (!$past(token_in.valid, 1) && !$past(token_in.valid, 2) && !$past(token_in.valid, 3)
              && !$past(token_in.valid, 4) && !$past(token_in.valid, 5) && !$past(token_in.valid, 6)
              && !$past(token_in.valid, 7));
    end
  end

endmodule
