// Behavioural model of the kit's fakeram7_64x28 macro, under its pin names.
module fakeram7_64x28 (
  input                clk,
  input                ce_in,
  input                we_in,
  input  [5:0] addr_in,
  input  [27:0] wd_in,
  output reg [27:0] rd_out
);

  reg [27:0] mem [0:63];

  // A write replaces the word, and rd_out then shows the word as it was.
  // With ce_in low, rd_out holds its value.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
