// Reset synchronizer: asynchronous assertion, synchronous release, then two plain stages.
module dve_rst_sync (
  input  clk,
  input  rst_n,                  // reset pin, active low, asynchronous
  input  test_mode,
  output rst                     // synchronous reset, active high
);

  reg meta;
  reg sync;
  reg hold1;
  reg hold2;

  // ASYNC STAGES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Two stages without a clear, so that assertion also reaches the logic on a
  // clock edge and static timing covers every path from here.
  always @(posedge clk) begin
    hold1 <= ~sync;
    hold2 <= hold1;
  end

  // In test mode the pin drives the reset directly, for control by the tester.
  assign rst = test_mode ? ~rst_n : hold2;

endmodule
