// Block-row step tokens: lookahead steps, flush steps and the rows still owed.
module dls_step_scheduler #(
  parameter int ITERATIONS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // lookahead
  input  logic                 la_step_due,
  input  dls_pkg::row_info_t   la_row,
  input  logic                 la_near_step,

  // display
  input  logic                 dp_line_start,   // processed display line starts
  input  logic [12:0]          dp_line,
  input  logic [1:0]           dp_frame,

  // block maximum
  input  logic                 finished_valid,
  input  logic [8:0]           finished_block,
  input  logic [9:0]           finished_code,

  output dls_pkg::step_token_t token_out,
  output logic                 align_event
);

  import dls_pkg::*;

  localparam logic [2:0] OWED_ROWS = 3'(ITERATIONS + 1);
  localparam logic [8:0] TAIL_SLOTS = 9'd7;

  // STATE
  logic       pending_head;               // lookahead HEAD waits for its slot
  logic       pending_flush;              // flush HEAD waits for its slot
  logic       pending_end;                // END of an abandoned step
  logic       step_active;                // HEAD sent, END not yet
  logic       step_flush;
  logic       step_real;                  // blocks still come from the block maximum
  logic [8:0] next_block;
  logic [8:0] last_slot;
  logic [2:0] since_token;
  logic       busy;

  assign busy = pending_head | pending_flush | pending_end | step_active;

  // OWED ROWS
  logic [2:0] owed_count;
  logic [8:0] owed_row;
  logic [1:0] owed_slot;
  logic [1:0] owed_frame;
  logic [8:0] owed_width;
  logic [9:0] owed_step;

  // FINISHED BLOCKS
  // A short queue absorbs the blocks that arrive while an END or the HEAD
  // of an abandoned step still waits for its slot.
  logic [1:0] fifo_read;
  logic [1:0] fifo_write;
  logic [2:0] fifo_count;
  logic [8:0] fifo_block [4];
  logic [9:0] fifo_code [4];
  logic       fifo_push;
  logic       fifo_pop;
  logic       clk_fifo;

  assign fifo_push = finished_valid & ~la_step_due
                   & (pending_head | (step_active & ~step_flush & step_real))
                   & (fifo_count != 3'd4);

  dls_clock_gate u_fifo_gate (
    .clk       (clk),
    .enable    (finished_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_fifo)
  );

  always_ff @(posedge clk_fifo) begin
    for (int i = 0; i < 4; i++) begin
      if (fifo_push && (fifo_write == 2'(i))) begin
        fifo_block[i] <= finished_block;
        fifo_code[i]  <= finished_code;
      end
    end
  end

  // CURRENT ROW
  logic      clk_row;
  row_info_t row;

  dls_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (la_step_due),
    .scan_en   (scan_en),
    .gated_clk (clk_row)
  );

  always_ff @(posedge clk_row) begin
    row <= la_row;
    if (la_row.last) begin
      owed_frame <= la_row.frame;
      owed_width <= la_row.width;
      owed_step  <= la_row.step;
    end
  end

  // STEP WIDTH
  // The step covers the wider of its own row and the frame whose rows are
  // still owed, since later units may output a row of either frame.
  logic [8:0] step_width;

  assign step_width = ((owed_count != 3'd0) && (owed_width > la_row.width)) ? owed_width : la_row.width;

  // FLUSH RULE
  logic [12:0] flush_line;
  logic        flush_due;

  assign flush_line = dp_line + 13'd17;
  assign flush_due  = dp_line_start & ~busy & ~la_step_due & ~la_near_step
                    & (owed_count != 3'd0) & (owed_frame == dp_frame)
                    & (flush_line >= {owed_row, 4'b0000});

  // TOKEN CHOICE
  row_info_t   flush_row;
  step_token_t token_next;
  step_token_t token_payload;               // valid bit unused
  logic        slot_open;
  logic        emit;
  logic        emit_end;
  logic        emit_head;
  logic        emit_flush;
  logic        emit_real;
  logic        emit_tail;
  logic        emit_close;
  logic        real_last;

  always_comb begin
    flush_row         = '0;
    flush_row.present = 1'b0;
    flush_row.frame   = owed_frame;
    flush_row.index   = owed_row;
    flush_row.slot    = owed_slot;
    flush_row.width   = owed_width;
    flush_row.step    = owed_step;
  end

  assign slot_open  = (since_token == 3'd7) & ~la_step_due;
  assign emit_end   = slot_open & pending_end;
  assign emit_head  = slot_open & ~pending_end & pending_head;
  assign emit_flush = slot_open & ~pending_end & ~pending_head & pending_flush;
  assign emit_real  = slot_open & ~pending_end & ~pending_head & ~pending_flush
                    & step_active & step_real & (fifo_count != 3'd0);
  assign emit_tail  = slot_open & ~pending_end & ~pending_head & ~pending_flush
                    & step_active & ~step_real & (next_block <= last_slot);
  assign emit_close = slot_open & ~pending_end & ~pending_head & ~pending_flush
                    & step_active & ~step_real & (next_block > last_slot);
  assign emit       = emit_end | emit_head | emit_flush | emit_real | emit_tail | emit_close;
  assign fifo_pop   = emit_real;
  assign real_last  = (fifo_block[fifo_read] >= row.width - 9'd1);

  always_comb begin
    token_next       = token_payload;
    token_next.valid = 1'b1;
    token_next.empty = 1'b1;
    if (emit_end | emit_close) begin
      token_next.kind = TOKEN_END;
    end else if (emit_head) begin
      token_next.kind = TOKEN_HEAD;
      token_next.row  = row;
    end else if (emit_flush) begin
      token_next.kind = TOKEN_HEAD;
      token_next.row  = flush_row;
    end else if (emit_real) begin
      token_next.kind    = TOKEN_BLOCK;
      token_next.block   = fifo_block[fifo_read];
      token_next.empty   = 1'b0;
      token_next.code    = fifo_code[fifo_read];
      token_next.dilated = fifo_code[fifo_read];
    end else if (emit_tail) begin
      token_next.kind  = TOKEN_BLOCK;
      token_next.block = next_block;
    end
  end

  // TOKEN REGISTER
  // The payload is clocked only while a step is pending or running.
  logic running;
  logic clk_token;
  logic token_valid;

  dls_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (clk_token)
  );

  always_ff @(posedge clk_token) begin
    if (emit) begin
      token_payload <= token_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      since_token <= 3'd7;
    end else begin
      token_valid <= emit;
      if (emit) begin
        since_token <= 3'd0;
      end else if (since_token != 3'd7) begin
        since_token <= since_token + 3'd1;
      end
    end
  end

  always_comb begin
    token_out       = token_payload;
    token_out.valid = token_valid;
  end

  // STEP STATE
  logic pending_head_next;
  logic pending_flush_next;
  logic pending_end_next;
  logic step_active_next;

  always_comb begin
    pending_head_next  = pending_head;
    pending_flush_next = pending_flush;
    pending_end_next   = pending_end;
    step_active_next   = step_active;

    if (la_step_due) begin
      if (step_active) begin
        pending_end_next = 1'b1;
      end
      step_active_next   = 1'b0;
      pending_flush_next = 1'b0;
      pending_head_next  = 1'b1;
    end else begin
      if (emit_end) begin
        pending_end_next = 1'b0;
      end
      if (emit_head | emit_flush) begin
        pending_head_next  = 1'b0;
        pending_flush_next = 1'b0;
        step_active_next   = 1'b1;
      end
      if (emit_close) begin
        step_active_next = 1'b0;
      end
      if (flush_due) begin
        pending_flush_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_head  <= 1'b0;
      pending_flush <= 1'b0;
      pending_end   <= 1'b0;
      step_active   <= 1'b0;
      running       <= 1'b0;
      align_event   <= 1'b0;
    end else begin
      pending_head  <= pending_head_next;
      pending_flush <= pending_flush_next;
      pending_end   <= pending_end_next;
      step_active   <= step_active_next;
      running       <= pending_head_next | pending_flush_next | pending_end_next | step_active_next;
      align_event   <= la_step_due & step_active;
    end
  end

  // STEP COUNTERS
  // Everything below changes only at a step that falls due or while a step
  // is pending or running, so it shares one gate with the reset.
  logic control_enable;
  logic clk_control;

  assign control_enable = rst | la_step_due | running;

  dls_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (rst) begin
      step_flush <= 1'b0;
      step_real  <= 1'b0;
      next_block <= 9'd0;
      last_slot  <= 9'd0;
    end else if (la_step_due) begin
      last_slot <= step_width + TAIL_SLOTS;
    end else if (emit_head) begin
      step_flush <= 1'b0;
      step_real  <= 1'b1;
    end else if (emit_flush) begin
      step_flush <= 1'b1;
      step_real  <= 1'b0;
      next_block <= 9'd0;
      last_slot  <= owed_width + TAIL_SLOTS;
    end else if (emit_real & real_last) begin
      step_real  <= 1'b0;
      next_block <= fifo_block[fifo_read] + 9'd1;
    end else if (emit_tail) begin
      next_block <= next_block + 9'd1;
    end
  end

  // OWED COUNT
  always_ff @(posedge clk_control) begin
    if (rst) begin
      owed_count <= 3'd0;
      owed_row   <= 9'd0;
      owed_slot  <= 2'd0;
    end else if (la_step_due & la_row.last) begin
      owed_count <= OWED_ROWS;
      owed_row   <= la_row.index - 9'(ITERATIONS);
      owed_slot  <= la_row.slot - 2'(ITERATIONS);
    end else if ((la_step_due | emit_flush) && (owed_count != 3'd0)) begin
      owed_count <= owed_count - 3'd1;
      owed_row   <= owed_row + 9'd1;
      owed_slot  <= owed_slot + 2'd1;
    end
  end

  // FIFO POINTERS
  always_ff @(posedge clk_control) begin
    if (rst | la_step_due) begin
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // ASSERTIONS
  no_fifo_overflow: assert property (@(posedge clk) disable iff (rst)
    !(finished_valid && (pending_head || (step_active && !step_flush && step_real)) && (fifo_count == 3'd4)));

endmodule
