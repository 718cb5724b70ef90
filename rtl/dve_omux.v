// East output select: pass-through beats first, readout beats only when no pass-through beat is near.
module dve_omux (
  input          clk,
  input          rst,

  // PASS-THROUGH
  input          pass_valid,
  input  [127:0] pass_data,
  input          pass_last,
  input  [7:0]   pass_tid,
  input          pass_arriving,
  output         pass_take,

  // READOUT
  input          rd_valid,
  input  [127:0] rd_data,
  input          rd_last,
  input  [7:0]   rd_tid,
  output         rd_take,

  // EAST PORT
  output         m_out_tvalid,
  input          m_out_tready,
  output [127:0] m_out_tdata,
  output         m_out_tlast,
  output [7:0]   m_out_tid,
  output         m_out_tuser
);

  // TWO-ENTRY PORT STAGE
  // Beats are written at the write slot whenever the stage has room, and the port shows the
  // read slot. m_out_tready then moves only the read slot and the count, not the data
  // registers or anything upstream.
  reg [9:0]   side0;                    // {user, tid, last}
  reg [9:0]   side1;
  reg [127:0] data0;
  reg [127:0] data1;
  reg         write_sel;
  reg         read_sel;
  reg [1:0]   count;
  reg         out_valid;

  wire room = count != 2'd2;

  assign pass_take = room & pass_valid;
  assign rd_take = room & ~pass_valid & ~pass_arriving & rd_valid;

  wire         push = pass_take | rd_take;
  wire         pop = out_valid & m_out_tready;
  wire [137:0] beat = pass_valid ? {1'b0, pass_tid, pass_last, pass_data} : {1'b1, rd_tid, rd_last, rd_data};
  wire [1:0]   count_next = count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (rst) begin
      write_sel <= 1'b0;
      read_sel <= 1'b0;
      count <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= count_next != 2'd0;
      if (push)
        write_sel <= ~write_sel;
      if (pop)
        read_sel <= ~read_sel;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      side0 <= 10'd0;
      side1 <= 10'd0;
    end else begin
      if (push & ~write_sel)
        side0 <= beat[137:128];
      if (push & write_sel)
        side1 <= beat[137:128];
    end
  end

  // The data has no reset, because m_out_tvalid qualifies it.
  always @(posedge clk) begin
    if (push & ~write_sel)
      data0 <= beat[127:0];
    if (push & write_sel)
      data1 <= beat[127:0];
  end

  wire [137:0] head = read_sel ? {side1, data1} : {side0, data0};

  assign m_out_tvalid = out_valid;
  assign m_out_tdata = head[127:0];
  assign m_out_tlast = head[128];
  assign m_out_tid = head[136:129];
  assign m_out_tuser = head[137];

endmodule
