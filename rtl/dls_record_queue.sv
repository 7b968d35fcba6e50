// Queue of two frame records between the lookahead and the display start of frame.
module dls_record_queue #(
  parameter int ITERATIONS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     push,          // from a flop, a cycle after the lookahead start of frame
  input  dls_pkg::display_record_t push_record,
  input  logic                     line_start,    // lookahead line starts in this cycle
  input  logic                     take,          // display start of frame in this cycle

  output logic                     match,
  output dls_pkg::display_record_t match_record,
  output logic                     occupied,      // a record is queued, registered
  output logic                     dropped        // push found the queue full
);

  import dls_pkg::*;

  localparam int LEAD = 16 * (ITERATIONS + 3);
  localparam logic [12:0] AGE_LOW = 13'(LEAD - 4);
  localparam logic [12:0] AGE_HIGH = 13'(LEAD + 16);
  localparam logic [12:0] AGE_MAX = 13'd8191;

  // SLOT STATE
  // Two slots and a pointer to the older one. Records are written only on
  // a push and never move, so a take changes control state alone.
  logic [1:0]  slot_valid;
  logic [12:0] slot_age [2];
  logic        oldest;

  // AGE WINDOW
  // Both outcomes are formed from the registered ages, and the line start
  // of this cycle only picks one, since a line that starts with the display
  // start of frame is counted first.
  logic [1:0] in_window;
  logic [1:0] in_window_next;
  logic [1:0] usable;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      in_window[i]      = (slot_age[i] >= AGE_LOW) && (slot_age[i] <= AGE_HIGH);
      in_window_next[i] = (slot_age[i] >= AGE_LOW - 13'd1) && (slot_age[i] <= AGE_HIGH - 13'd1);
      usable[i]         = slot_valid[i] & (line_start ? in_window_next[i] : in_window[i]);
    end
  end

  logic take_oldest;
  logic take_newest;

  assign take_oldest = usable[oldest];
  assign take_newest = ~usable[oldest] & usable[~oldest];
  assign match       = take_oldest | take_newest;

  // WRITE SLOT
  // The slot is chosen from the registered state alone, so that the record
  // mux does not wait for the take decode. It is the free slot, or the
  // oldest of a full queue. A take in the same cycle leads to the same
  // slot in every case, because it frees the oldest slot or empties the
  // queue without moving the oldest pointer off the chosen slot.
  logic write_slot;

  assign write_slot = (slot_valid[oldest] && !slot_valid[~oldest]) ? ~oldest : oldest;

  // TAKE, THEN PUSH
  logic [1:0] valid_taken;
  logic       oldest_taken;
  logic [1:0] valid_next;
  logic       oldest_next;

  always_comb begin
    valid_taken  = slot_valid;
    oldest_taken = oldest;
    if (take & take_oldest) begin
      valid_taken[oldest] = 1'b0;
      oldest_taken        = ~oldest;
    end else if (take & take_newest) begin
      valid_taken = 2'b00;
    end

    valid_next  = valid_taken;
    oldest_next = oldest_taken;
    dropped     = 1'b0;
    if (push) begin
      if (valid_taken == 2'b11) begin
        oldest_next = ~oldest_taken;
        dropped     = 1'b1;
      end
      valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      oldest     <= 1'b0;
      occupied   <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      oldest     <= oldest_next;
      occupied   <= |valid_next;
    end
  end

  // AGES
  // Ages matter only while a record is queued.
  logic age_enable;
  logic clk_age;

  assign age_enable = rst | push | occupied;

  dls_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (age_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_age)
  );

  always_ff @(posedge clk_age) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        slot_age[i] <= 13'd0;
      end else if (push && (write_slot == 1'(i))) begin
        slot_age[i] <= 13'd0;
      end else if (line_start && (slot_age[i] != AGE_MAX)) begin
        slot_age[i] <= slot_age[i] + 13'd1;
      end
    end
  end

  // RECORDS
  logic             clk_record;
  display_record_t  slot_record [2];

  dls_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (clk_record)
  );

  always_ff @(posedge clk_record) begin
    if (write_slot) begin
      slot_record[1] <= push_record;
    end else begin
      slot_record[0] <= push_record;
    end
  end

  assign match_record = take_oldest ? slot_record[oldest] : slot_record[~oldest];

  // ASSERTIONS
  // The push takes the free slot left by the take, or the oldest slot of a
  // full queue, as if the take had been decided first.
  always_ff @(posedge clk) begin
    if (!rst && push) begin
      write_after_take: assert (write_slot == ((valid_taken == 2'b11 || !valid_taken[oldest_taken])
                                               ? oldest_taken : ~oldest_taken));
    end
  end

endmodule
