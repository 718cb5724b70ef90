// Readout of a mismatched chunk from the pending buffer, one line for each credit.
module dve_lane_rd (
  input              clk,
  input              rst,
  input              hold,           // the lane holds a write, credits are counted
  input              run,            // readout may proceed
  input              credit,
  output             rd_en,
  output     [7:0]   rd_line,
  input      [127:0] pend_rdata,
  output reg         out_valid,
  output reg [127:0] out_data,
  output reg         out_last,
  output reg         finished        // one cycle, with the last beat
);

  reg  [8:0] credits;
  reg  [8:0] line;
  reg        reading;
  reg        reading_last;

  assign rd_en = run && !line[8] && ((credits != 9'd0) || credit);
  assign rd_line = line[7:0];

  always @(posedge clk) begin
    if (rst || !hold) begin
      credits <= 9'd0;
      line <= 9'd0;
      reading <= 1'b0;
      reading_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      finished <= 1'b0;
    end else begin
      case ({credit, rd_en})
        2'b10: credits <= credits + 9'd1;
        2'b01: credits <= credits - 9'd1;
        default: credits <= credits;
      endcase
      if (rd_en)
        line <= line + 9'd1;
      reading <= rd_en;
      reading_last <= rd_en && (line == 9'd255);
      out_valid <= reading;
      out_last <= reading_last;
      finished <= reading_last;
    end
  end

  always @(posedge clk) begin
    if (reading)
      out_data <= pend_rdata;
  end

endmodule
