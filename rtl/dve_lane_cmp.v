// Decoded or raw copy against the pending buffer, one line at a time.
module dve_lane_cmp (
  input              clk,
  input              rst,
  input              start,
  input              enable,         // pending buffer is full and the copy is being checked
  input      [8:0]   available,      // lines of the copy present in the history buffer

  input              hist_wr,        // the copy engine writes a line this cycle
  input      [7:0]   hist_wr_line,
  input      [255:0] window_bytes,   // copy engine's output window, still holding that line next cycle
  input      [127:0] hist_wr_data,

  output             inline_req,     // read the pending line beside the history write
  output reg         held,           // a written line waits in the hold register for its pending line
  output reg [7:0]   held_line,
  input              held_gnt,
  output             pair_req,       // read the same line from both buffers
  output     [7:0]   pair_line,
  input              pair_gnt,
  input      [127:0] hist_rdata,
  input      [127:0] pend_rdata,

  output reg         mismatch,
  output             complete
);

  // Lines written before the pending buffer filled are read back from the
  // history buffer when both ports are free. A line written later is kept in
  // the hold register until the pending port is free, so that match sources
  // read from the pending buffer go first. A line written while the hold
  // register is full is checked as it is written.
  reg         marked;
  reg  [8:0]  mark;                   // first line checked inline
  reg  [8:0]  back_next;
  reg  [8:0]  inline_next;
  reg         check;
  reg         check_inline;
  reg         check_half;
  reg         check_held;
  reg [127:0] held_data;

  wire [8:0]  mark_now = marked ? mark : available;
  wire [8:0]  inline_now = marked ? inline_next : available;
  wire        searching = enable && !mismatch;

  wire        take = searching && hist_wr && !inline_now[8] && (hist_wr_line == inline_now[7:0]);

  assign inline_req = take && held;
  assign pair_req = searching && (back_next < mark_now);
  assign pair_line = back_next[7:0];

  // COMPARE
  // The inline line is taken from the output window one cycle after its
  // write, before the copy engine may overwrite those window slots.
  wire [127:0] window_line = check_half ? window_bytes[255:128] : window_bytes[127:0];
  wire [127:0] copy_line = check_held ? held_data : (check_inline ? window_line : hist_rdata);
  wire         differ = |(copy_line ^ pend_rdata);

  assign complete = mismatch || (marked && inline_next[8] && (back_next == mark) && !check && !held);

  always @(posedge clk) begin
    if (rst || start) begin
      marked <= 1'b0;
      mark <= 9'd0;
      back_next <= 9'd0;
      inline_next <= 9'd0;
      check <= 1'b0;
      check_inline <= 1'b0;
      check_half <= 1'b0;
      check_held <= 1'b0;
      held <= 1'b0;
      held_line <= 8'd0;
      mismatch <= 1'b0;
    end else begin
      if (enable && !marked) begin
        marked <= 1'b1;
        mark <= available;
        inline_next <= available;
      end
      if (take)
        inline_next <= inline_now + 9'd1;
      if (take && !held) begin
        held <= 1'b1;
        held_line <= hist_wr_line;
      end else if (held_gnt) begin
        held <= 1'b0;
      end
      if (pair_req && pair_gnt)
        back_next <= back_next + 9'd1;
      check <= inline_req || held_gnt || (pair_req && pair_gnt);
      check_inline <= inline_req;
      check_held <= held_gnt;
      check_half <= hist_wr_line[0];
      if (check && differ)
        mismatch <= 1'b1;
    end
  end

  // HOLD REGISTER
  always @(posedge clk) begin
    if (take && !held)
      held_data <= hist_wr_data;
  end

endmodule
