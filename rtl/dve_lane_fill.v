// Chunk beats into the pending buffer, one line a cycle.
module dve_lane_fill (
  input              clk,
  input              rst,
  input              start,
  input              beat_valid,
  output             wr_en,
  output     [7:0]   wr_line,
  output reg         done            // all 256 lines written
);

  reg  [8:0] count;

  wire [8:0] count_now = start ? 9'd0 : count;

  assign wr_en = beat_valid && !count_now[8] && (start || !done);
  assign wr_line = count_now[7:0];

  always @(posedge clk) begin
    if (rst) begin
      count <= 9'd256;
      done <= 1'b0;
    end else begin
      if (start)
        done <= 1'b0;
      if (wr_en) begin
        count <= count_now + 9'd1;
        if (count_now == 9'd255)
          done <= 1'b1;
      end else if (start) begin
        count <= 9'd0;
      end
    end
  end

endmodule
