// Stream rule on one output of the engine: valid held and payload stable until accepted.
module dve_tb_stream_check #(
  parameter string NAME = "stream",
  parameter int    WIDTH = 8
) (
  input              clk,
  input              judge,          // low before reset has acted and during a reset
  input              valid,
  input              ready,
  input  [WIDTH-1:0] payload,
  output int         errors
);
  timeunit 1ns;
  timeprecision 1ps;

  logic             waiting;
  logic [WIDTH-1:0] held;
  int               cycle;

  initial begin
    waiting = 1'b0;
    held = '0;
    errors = 0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (judge && waiting) begin
      if (!valid) begin
        $display("BENCH FAIL %s: valid withdrawn before the transfer, clk edge %0d", NAME, cycle);
        errors = errors + 1;
      end else if (payload !== held) begin
        $display("BENCH FAIL %s: payload changed before the transfer, clk edge %0d", NAME, cycle);
        errors = errors + 1;
      end
    end

    waiting = judge && valid && !ready;
    held = payload;
  end

endmodule
