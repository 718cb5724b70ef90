// Two-flop synchronizer for one level signal from another clock domain.
module dve_sync2 (
  input  clk,
  input  rst,                    // synchronous, active high
  input  d,                      // asynchronous to clk
  output q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
