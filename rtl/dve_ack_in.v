// Commit acknowledge intake: a skid buffer at the port that holds each acknowledge until the table takes it.
module dve_ack_in (
  input         clk,
  input         rst,
  input         clearing,

  // EAST PORT
  input         s_ack_valid,
  output        s_ack_ready,
  input  [7:0]  s_ack_tag,
  input  [7:0]  s_ack_entry,
  input  [35:0] s_ack_ref,

  // TO THE TABLE
  output        ack_valid,
  output [7:0]  ack_tag,
  output [7:0]  ack_entry,
  output [35:0] ack_ref,
  input         ack_done,
  output        ack_behind,    // a second acknowledge waits behind the one the table holds

  output        ev_ack
);

  reg        ready_q;
  reg        main_valid;
  reg [51:0] main_data;
  reg        skid_valid;
  reg [51:0] skid_data;

  wire        accept = s_ack_valid & s_ack_ready;
  wire [51:0] port_data = {s_ack_ref, s_ack_entry, s_ack_tag};
  wire        main_free = ~main_valid | ack_done;
  wire        skid_next = main_free ? 1'b0 : (skid_valid | accept);

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      main_data <= 52'd0;
      skid_valid <= 1'b0;
      skid_data <= 52'd0;
    end else begin
      ready_q <= ~clearing & ~skid_next;
      skid_valid <= skid_next;
      if (main_free) begin
        main_valid <= skid_valid | accept;
        main_data <= skid_valid ? skid_data : port_data;
      end
      if (~skid_valid)
        skid_data <= port_data;
    end
  end

  assign s_ack_ready = ready_q & ~rst;

  assign ack_valid = main_valid;
  assign ack_tag = main_data[7:0];
  assign ack_entry = main_data[15:8];
  assign ack_ref = main_data[51:16];
  assign ack_behind = skid_valid;

  assign ev_ack = accept;

endmodule
