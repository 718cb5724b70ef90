// Counter snapshot crossing: a four-phase request and acknowledge between the register and main clocks.
module dve_cdc_snap (
  // MAIN DOMAIN
  input          clk,
  input          rst,
  input  [511:0] counts,

  // REGISTER DOMAIN
  input          reg_clk,
  input          reg_rst,
  input          start,          // snapshot requested by a write to SNAP
  output         busy,
  output [511:0] snapshot
);

  reg         request;
  reg [511:0] snapshot_q;
  wire        ack_sync;
  reg         acknowledge;
  reg [511:0] hold;
  wire        request_sync;

  // REQUEST SIDE

  // The snapshot is copied only while the synchronized acknowledge is high, and the main side
  // holds its copy stable from before raising the acknowledge until the request falls.
  always @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      snapshot_q <= 512'd0;
    end else if (request & ack_sync) begin
      request <= 1'b0;
      snapshot_q <= hold;
    end else if (start & ~ack_sync) begin
      request <= 1'b1;
    end
  end

  dve_sync2 u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  assign busy = request | ack_sync;
  assign snapshot = snapshot_q;

  // ACKNOWLEDGE SIDE
  dve_sync2 u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_sync)
  );

  always @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else if (request_sync & ~acknowledge)
      acknowledge <= 1'b1;
    else if (~request_sync)
      acknowledge <= 1'b0;
  end

  // The copy has no reset, because it is loaded before every acknowledge that lets the
  // register side read it.
  always @(posedge clk) begin
    if (request_sync & ~acknowledge)
      hold <= counts;
  end

endmodule
