// Block maximum accumulator, with the codes of the current block row in a 256x32 SRAM.
module dls_block_max (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          la1_valid,
  input  logic [71:0]   la1_data,
  input  logic [8:0]    la1_block,
  input  logic [2:0]    la1_pair_in_block,
  input  logic          la1_first_line,
  input  logic          la1_last_line,
  output logic          finished_valid,
  output logic [8:0]    finished_block,
  output logic [9:0]    finished_code
);

  function automatic logic [11:0] larger(input logic [11:0] a, input logic [11:0] b);
    return a >= b ? a : b;
  endfunction

  // The three compares run side by side, so a pick waits for one compare only
  function automatic logic [11:0] largest3(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    logic a_over_b;
    logic a_over_c;
    logic b_over_c;
    a_over_b = a >= b;
    a_over_c = a >= c;
    b_over_c = b >= c;
    if (a_over_b && a_over_c) begin
      return a;
    end
    if (!a_over_b && b_over_c) begin
      return b;
    end
    return c;
  endfunction

  // STAGE 1, CHANNEL PAIRS
  // The six channels of a pair are the six 12-bit fields in order.
  logic          valid_1;
  logic [11:0]   level_1 [3];
  logic [8:0]    block_1;
  logic [2:0]    pair_1;
  logic          first_1;
  logic          last_1;
  logic          clk_stage_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= la1_valid;
    end
  end

  dls_clock_gate u_stage_1_gate (
    .clk       (clk),
    .enable    (la1_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_1)
  );

  always_ff @(posedge clk_stage_1) begin
    level_1[0] <= larger(la1_data[11:0], la1_data[23:12]);
    level_1[1] <= larger(la1_data[35:24], la1_data[47:36]);
    level_1[2] <= larger(la1_data[59:48], la1_data[71:60]);
    block_1    <= la1_block;
    pair_1     <= la1_pair_in_block;
    first_1    <= la1_first_line;
    last_1     <= la1_last_line;
  end

  // STAGE 2, PAIR MAXIMUM
  logic          valid_2;
  logic [11:0]   level_2;
  logic [8:0]    block_2;
  logic [2:0]    pair_2;
  logic          first_2;
  logic          last_2;
  logic          clk_stage_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  dls_clock_gate u_stage_2_gate (
    .clk       (clk),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_2)
  );

  always_ff @(posedge clk_stage_2) begin
    level_2 <= largest3(level_1[0], level_1[1], level_1[2]);
    block_2 <= block_1;
    pair_2  <= pair_1;
    first_2 <= first_1;
    last_2  <= last_1;
  end

  // STAGE 3, LINE MAXIMUM OF THE BLOCK
  // Both SRAM accesses are issued from this stage, the read by pair 0 of an
  // even block and the write by pair 7, so they never meet in one cycle
  // whatever the gaps in valid.
  logic          read_3;
  logic          finish_3;
  logic [11:0]   line_3;
  logic [8:0]    block_3;
  logic          first_3;
  logic          last_3;
  logic          clk_stage_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_3   <= 1'b0;
      finish_3 <= 1'b0;
    end else begin
      read_3   <= valid_2 && pair_2 == 3'd0 && !block_2[0] && !first_2;
      finish_3 <= valid_2 && pair_2 == 3'd7;
    end
  end

  dls_clock_gate u_stage_3_gate (
    .clk       (clk),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_3)
  );

  always_ff @(posedge clk_stage_3) begin
    if (pair_2 == 3'd0) begin
      line_3 <= level_2;
    end else begin
      line_3 <= larger(line_3, level_2);
    end
    block_3 <= block_2;
    first_3 <= first_2;
    last_3  <= last_2;
  end

  // CODE OF THE BLOCK ROW
  // The word read for block 2w stays in the SRAM wrapper until block 2w+1
  // has finished, since the next read follows pair 0 of block 2w+2.
  logic [31:0]   read_word;
  logic [9:0]    stored_code;
  logic [9:0]    line_code;
  logic [9:0]    block_code;
  logic          write_request;
  logic [31:0]   write_word;

  assign stored_code   = block_3[0] ? read_word[19:10] : read_word[9:0];
  assign line_code     = line_3[11:2];
  assign block_code    = !first_3 && stored_code > line_code ? stored_code : line_code;
  assign write_request = finish_3 && !last_3;

  // An even block writes its code into both fields, since the row width is
  // not known here. Its partner block, where the row has one, rewrites the word.
  assign write_word = {12'd0, block_code, block_3[0] ? finished_code : block_code};

  dls_sram_256x32 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (read_3 || write_request),
    .write      (write_request),
    .address    (block_3[8:1]),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // FINISHED BLOCKS
  logic          clk_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_valid <= 1'b0;
    end else begin
      finished_valid <= finish_3 && last_3;
    end
  end

  dls_clock_gate u_finished_gate (
    .clk       (clk),
    .enable    (finish_3),
    .scan_en   (scan_en),
    .gated_clk (clk_finished)
  );

  always_ff @(posedge clk_finished) begin
    finished_block <= block_3;
    finished_code  <= block_code;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_3 && write_request));
    end
  end

endmodule
