// Input registers, pair and line counters and frame records of both streams.
module dls_stream_timing #(
  parameter int ITERATIONS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // snapshot
  input  logic                     configured,
  input  logic [8:0]               width,
  input  logic [8:0]               height,
  input  logic [9:0]               grad_step,
  input  logic [11:0]              rear_floor,

  // lookahead stream
  input  logic                     la_valid,
  input  logic                     la_sol,
  input  logic                     la_sof,
  input  logic [71:0]              la_data,

  // display stream
  input  logic                     dp_valid,
  input  logic                     dp_sol,
  input  logic                     dp_sof,
  input  logic [71:0]              dp_data,

  // block maximum
  output logic                     la1_valid,
  output logic [71:0]              la1_data,
  output logic [8:0]               la1_block,
  output logic [2:0]               la1_pair_in_block,
  output logic                     la1_first_line,
  output logic                     la1_last_line,

  // display path
  output logic                     pix1_valid,
  output logic                     pix1_sol,
  output logic                     pix1_sof,
  output logic [71:0]              pix1_data,
  output logic [11:0]              pix1_pair,
  output logic [12:0]              pix1_line,
  output dls_pkg::display_record_t pix1_record,

  // step scheduler
  output logic                     la_step_due,   // lookahead line 16j+15 starts
  output dls_pkg::row_info_t       la_row,
  output logic                     la_near_step,  // lookahead on line 16j+12 to 16j+15
  output logic                     align_event,
  output logic                     align_no_record,
  output logic                     align_queue_full
);

  import dls_pkg::*;

  // DATA REGISTERS
  logic clk_la_data;
  logic clk_dp_data;

  dls_clock_gate u_la_data_gate (
    .clk       (clk),
    .enable    (la_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_la_data)
  );

  dls_clock_gate u_dp_data_gate (
    .clk       (clk),
    .enable    (dp_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_dp_data)
  );

  always_ff @(posedge clk_la_data) begin
    la1_data <= la_data;
  end

  always_ff @(posedge clk_dp_data) begin
    pix1_data <= dp_data;
  end

  // LOOKAHEAD FRAME RECORD
  // Latched a cycle after the start of frame, from the flop that marks it.
  logic        la_frame;                  // frame accepted, pairs remain
  logic [12:0] la_line;
  logic [11:0] la_pair;
  logic        la_line_open;              // pairs remain in the line
  logic        la1_sof;
  logic [1:0]  next_first_slot;
  logic [1:0]  next_frame;

  logic        clk_la_record;
  logic [8:0]  la_width;
  logic [8:0]  la_height;
  logic [9:0]  la_grad_step;
  logic [1:0]  la_first_slot;
  logic [1:0]  la_frame_tag;

  dls_clock_gate u_la_record_gate (
    .clk       (clk),
    .enable    (la1_sof),
    .scan_en   (scan_en),
    .gated_clk (clk_la_record)
  );

  always_ff @(posedge clk_la_record) begin
    la_width      <= width;
    la_height     <= height;
    la_grad_step  <= grad_step;
    la_first_slot <= next_first_slot;
    la_frame_tag  <= next_frame;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_first_slot <= 2'd0;
      next_frame      <= 2'd0;
    end else if (la1_sof) begin
      next_first_slot <= next_first_slot + height[1:0];
      next_frame      <= next_frame + 2'd1;
    end
  end

  // LOOKAHEAD COUNTERS
  // Compares use registered state only, and the pins just select. The
  // record is still the previous one in the cycle after a start of frame,
  // when neither compare can be true, so both are held off then.
  logic [11:0] la_pair_next;
  logic [12:0] la_line_next;
  logic        la_pair_last;              // the next pair ends the line
  logic        la_line_last;              // the current line ends the frame
  logic        la_start;
  logic        la_new_line;
  logic        la_bad_line;
  logic        la_pair_taken;

  assign la_pair_next = la_pair + 12'd1;
  assign la_line_next = la_line + 13'd1;
  assign la_pair_last = ~la1_sof & (la_pair_next == {la_width - 9'd1, 3'b111});
  assign la_line_last = ~la1_sof & (la_line == {la_height - 9'd1, 4'b1111});

  assign la_start      = la_valid & la_sof & configured;
  assign la_new_line   = la_valid & la_sol & ~la_sof & la_frame & ~la_line_last;
  assign la_bad_line   = la_valid & la_sol & ~la_sof & la_frame & la_line_last;
  assign la_pair_taken = la_valid & ~la_sol & la_frame & la_line_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      la_frame       <= 1'b0;
      la_line        <= 13'd0;
      la_pair        <= 12'd0;
      la_line_open   <= 1'b0;
      la1_first_line <= 1'b0;
      la1_last_line  <= 1'b0;
    end else if (la_start) begin
      la_frame       <= 1'b1;
      la_line        <= 13'd0;
      la_pair        <= 12'd0;
      la_line_open   <= 1'b1;
      la1_first_line <= 1'b1;
      la1_last_line  <= 1'b0;
    end else if (la_new_line) begin
      la_line        <= la_line_next;
      la_pair        <= 12'd0;
      la_line_open   <= 1'b1;
      la1_first_line <= (la_line[3:0] == 4'd15);
      la1_last_line  <= (la_line[3:0] == 4'd14);
    end else if (la_bad_line) begin
      la_frame <= 1'b0;
    end else if (la_pair_taken) begin
      la_pair      <= la_pair_next;
      la_line_open <= ~la_pair_last;
      if (la_pair_last & la_line_last) begin
        la_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      la1_valid   <= 1'b0;
      la1_sof     <= 1'b0;
      la_step_due <= 1'b0;
    end else begin
      la1_valid   <= la_start | la_new_line | la_pair_taken;
      la1_sof     <= la_start;
      la_step_due <= la_new_line & (la_line[3:0] == 4'd14);
    end
  end

  assign la1_block         = la_pair[11:3];
  assign la1_pair_in_block = la_pair[2:0];

  // LOOKAHEAD ROW
  always_comb begin
    la_row.present = 1'b1;
    la_row.first   = (la_line[12:4] == 9'd0);
    la_row.last    = (la_line[12:4] == la_height - 9'd1);
    la_row.frame   = la_frame_tag;
    la_row.index   = la_line[12:4];
    la_row.slot    = la_first_slot + la_line[5:4];
    la_row.width   = la_width;
    la_row.step    = la_grad_step;
  end

  // A flush step issues the owed frame's width, up to W/2 + 112 cycles, so it
  // starts at least three whole lines of the new width ahead of the next step
  // line. Two lines are too few for a cut to just over half the width.
  assign la_near_step = la_frame & (la_line[3:0] >= 4'd12);

  // RECORD QUEUE
  display_record_t push_record;
  logic            line_start;
  logic            take;
  logic            match;
  display_record_t match_record;
  logic            occupied;
  logic            dropped;

  always_comb begin
    push_record.frame       = next_frame;
    push_record.width       = width;
    push_record.height      = height;
    push_record.floor_level = rear_floor;
    push_record.first_slot  = next_first_slot;
  end

  assign line_start = la_valid & la_sol;
  assign take       = dp_valid & dp_sof & configured;

  dls_record_queue #(
    .ITERATIONS (ITERATIONS)
  ) u_record_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (la1_sof),
    .push_record  (push_record),
    .line_start   (line_start),
    .take         (take),
    .match        (match),
    .match_record (match_record),
    .occupied     (occupied),
    .dropped      (dropped)
  );

  // DISPLAY RECORD
  // The gate opens while a record is queued, and the start of frame picks
  // the load in the same cycle.
  logic clk_dp_record;

  dls_clock_gate u_dp_record_gate (
    .clk       (clk),
    .enable    (occupied),
    .scan_en   (scan_en),
    .gated_clk (clk_dp_record)
  );

  always_ff @(posedge clk_dp_record) begin
    if (take & match) begin
      pix1_record <= match_record;
    end
  end

  // DISPLAY COUNTERS
  logic        dp_frame;                  // processed frame, pairs remain
  logic [12:0] dp_line;
  logic [11:0] dp_pair;
  logic        dp_line_open;
  logic [11:0] dp_pair_next;
  logic [12:0] dp_line_next;
  logic        dp_pair_last;
  logic        dp_line_last;
  logic        dp_start;
  logic        dp_new_line;
  logic        dp_bad_line;
  logic        dp_pair_taken;

  assign dp_pair_next = dp_pair + 12'd1;
  assign dp_line_next = dp_line + 13'd1;
  assign dp_pair_last = (dp_pair_next == {pix1_record.width - 9'd1, 3'b111});
  assign dp_line_last = (dp_line == {pix1_record.height - 9'd1, 4'b1111});

  assign dp_start      = take & match;
  assign dp_new_line   = dp_valid & dp_sol & ~dp_sof & dp_frame & ~dp_line_last;
  assign dp_bad_line   = dp_valid & dp_sol & ~dp_sof & dp_frame & dp_line_last;
  assign dp_pair_taken = dp_valid & ~dp_sol & dp_frame & dp_line_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      dp_frame     <= 1'b0;
      dp_line      <= 13'd0;
      dp_pair      <= 12'd0;
      dp_line_open <= 1'b0;
    end else if (take) begin
      dp_frame     <= match;
      dp_line      <= 13'd0;
      dp_pair      <= 12'd0;
      dp_line_open <= 1'b1;
    end else if (dp_new_line) begin
      dp_line      <= dp_line_next;
      dp_pair      <= 12'd0;
      dp_line_open <= 1'b1;
    end else if (dp_bad_line) begin
      dp_frame <= 1'b0;
    end else if (dp_pair_taken) begin
      dp_pair      <= dp_pair_next;
      dp_line_open <= ~dp_pair_last;
      if (dp_pair_last & dp_line_last) begin
        dp_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix1_valid <= 1'b0;
      pix1_sol   <= 1'b0;
      pix1_sof   <= 1'b0;
    end else begin
      pix1_valid <= dp_start | dp_new_line | dp_pair_taken;
      pix1_sol   <= dp_start | dp_new_line;
      pix1_sof   <= dp_start;
    end
  end

  assign pix1_pair = dp_pair;
  assign pix1_line = dp_line;

  // ALIGNMENT EVENTS
  // align_event stays the registered sum of both causes, as in release 1.1.
  always_ff @(posedge clk) begin
    if (rst) begin
      align_event      <= 1'b0;
      align_no_record  <= 1'b0;
      align_queue_full <= 1'b0;
    end else begin
      align_event      <= (take & ~match) | dropped;
      align_no_record  <= take & ~match;
      align_queue_full <= dropped;
    end
  end

endmodule
