// Decoded or raw copy against the pending buffer, one line at a time in order.
module dve_lane_cmp (
  input              clk,
  input              rst,
  input              start,
  input              enable,         // pending buffer is full and the copy is being checked
  input      [8:0]   available,      // lines of the copy present in the history buffer

  input              hist_wr,        // the copy engine writes a line this cycle
  input      [7:0]   hist_wr_line,
  input      [255:0] window_bytes,   // copy engine's output window, still holding that line next cycle

  output             inline_req,     // read the pending buffer only, beside the history write
  output             pair_req,       // read both buffers
  output     [7:0]   line,
  input              pair_gnt,
  input      [127:0] hist_rdata,
  input      [127:0] pend_rdata,

  output reg         mismatch,
  output             complete
);

  reg  [8:0]  next;                   // next line to compare
  reg         check;
  reg         check_inline;
  reg         check_half;

  wire searching = enable && !mismatch && !next[8];

  assign inline_req = searching && hist_wr && (hist_wr_line == next[7:0]);
  assign pair_req = searching && !inline_req && (next < available);
  assign line = next[7:0];

  // COMPARE
  // The inline line is taken from the output window one cycle after its
  // write, before the copy engine may overwrite those window slots.
  wire [127:0] copy_line = check_inline ? (check_half ? window_bytes[255:128] : window_bytes[127:0]) : hist_rdata;
  wire         differ = |(copy_line ^ pend_rdata);

  assign complete = mismatch || (next[8] && !check);

  always @(posedge clk) begin
    if (rst) begin
      next <= 9'd0;
      check <= 1'b0;
      check_inline <= 1'b0;
      check_half <= 1'b0;
      mismatch <= 1'b0;
    end else if (start) begin
      next <= 9'd0;
      check <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      check <= inline_req || (pair_req && pair_gnt);
      check_inline <= inline_req;
      check_half <= next[0];
      if (inline_req || (pair_req && pair_gnt))
        next <= next + 9'd1;
      if (check && differ)
        mismatch <= 1'b1;
    end
  end

endmodule
