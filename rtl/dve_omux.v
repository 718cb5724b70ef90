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

  reg         out_valid;
  reg [127:0] out_data;
  reg         out_last;
  reg [7:0]   out_tid;
  reg         out_user;

  // The port register reloads in the cycle its beat is taken, so m_out_tready steers its enable.
  wire out_free = ~out_valid | m_out_tready;

  assign pass_take = out_free & pass_valid;
  assign rd_take = out_free & ~pass_valid & ~pass_arriving & rd_valid;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= 128'd0;
      out_last <= 1'b0;
      out_tid <= 8'd0;
      out_user <= 1'b0;
    end else if (out_free) begin
      out_valid <= pass_take | rd_take;
      if (pass_take) begin
        out_data <= pass_data;
        out_last <= pass_last;
        out_tid <= pass_tid;
        out_user <= 1'b0;
      end else if (rd_take) begin
        out_data <= rd_data;
        out_last <= rd_last;
        out_tid <= rd_tid;
        out_user <= 1'b1;
      end
    end
  end

  assign m_out_tvalid = out_valid;
  assign m_out_tdata = out_data;
  assign m_out_tlast = out_last;
  assign m_out_tid = out_tid;
  assign m_out_tuser = out_user;

endmodule
