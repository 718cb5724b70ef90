// Event counters of the register map, counted in the main clock domain.
module dve_cnt (
  input          clk,
  input          rst,
  input          test_en,
  input  [15:0]  events,         // one pulse per event, in register order from NOTICES
  output [511:0] counts
);

  // EVENT REGISTERS
  reg [15:0] events_q;

  always @(posedge clk) begin
    if (rst)
      events_q <= 16'd0;
    else
      events_q <= events;
  end

  // CLOCK GATE
  wire gclk;

  dve_icg u_icg (
    .clk     (clk),
    .en      (|events_q | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // COUNTERS
  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_count
      reg [31:0] value;

      always @(posedge gclk) begin
        if (rst)
          value <= 32'd0;
        else if (events_q[k])
          value <= value + 32'd1;
      end

      assign counts[k*32 +: 32] = value;
    end
  endgenerate

endmodule
