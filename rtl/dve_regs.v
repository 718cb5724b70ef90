// Register port on reg_clk: capability, lane enables, snapshot control and the counter snapshot.
module dve_regs #(
  parameter LANES = 3
) (
  input              reg_clk,
  input              reg_rst,          // synchronized register-domain reset

  // NORTH PORT
  input              reg_req,
  input              reg_we,
  input  [7:0]       reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output             reg_ack,
  output [31:0]      reg_rdata,

  // REGISTERS
  output [LANES-1:0] lane_en,
  output             snap_start,
  input              snap_busy,
  input  [511:0]     snapshot
);

  // REQUEST REGISTERS
  reg             held_req;
  reg             held_we;
  reg [7:0]       held_addr;
  reg [LANES-1:0] held_wdata;       // only lane enables and the SNAP bit are kept
  reg             ack_q;

  always @(posedge reg_clk) begin
    if (reg_rst) begin
      held_req <= 1'b0;
      held_we <= 1'b0;
      held_addr <= 8'd0;
      held_wdata <= {LANES{1'b0}};
    end else begin
      held_req <= reg_req & ~held_req & ~ack_q;
      if (reg_req) begin
        held_we <= reg_we;
        held_addr <= reg_addr;
        held_wdata <= reg_wdata[LANES-1:0];
      end
    end
  end

  // DECODE
  wire        aligned = held_addr[1:0] == 2'd0;
  wire [5:0]  word = held_addr[7:2];
  wire        write_lane_en = held_req & held_we & aligned & (word == 6'd1);
  wire        write_snap = held_req & held_we & aligned & (word == 6'd2);

  reg [LANES-1:0] lane_en_q;
  reg [31:0]      read_data;

  always @* begin
    read_data = 32'd0;
    if (aligned) begin
      if (word == 6'd0)
        read_data = {8'd0, 8'd64, 8'd4, LANES[7:0]};
      else if (word == 6'd1)
        read_data[LANES-1:0] = lane_en_q;
      else if (word == 6'd2)
        read_data[0] = snap_busy;
      else if (word[5:4] == 2'b01)
        read_data = snapshot[word[3:0]*32 +: 32];
    end
  end

  // RESPONSE AND LANE ENABLES
  reg [31:0] rdata_q;

  always @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
      lane_en_q <= {LANES{1'b1}};
    end else begin
      ack_q <= held_req;
      rdata_q <= (held_req & ~held_we) ? read_data : 32'd0;
      if (write_lane_en)
        lane_en_q <= held_wdata[LANES-1:0];
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign lane_en = lane_en_q;

  // Writing SNAP while a snapshot is in progress has no effect.
  assign snap_start = write_snap & held_wdata[0] & ~snap_busy;

endmodule
