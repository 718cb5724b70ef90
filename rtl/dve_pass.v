// Pass-through path from the west steering to the east output, with a buffer at the east end.
module dve_pass #(
  parameter DEPTH = 6
) (
  input          clk,
  input          rst,
  input          test_en,

  // FROM STEERING
  input          in_valid,
  input  [127:0] in_data,
  input          in_last,
  input  [7:0]   in_tid,

  // TO THE OUTPUT SELECT
  output         out_valid,
  output [127:0] out_data,
  output         out_last,
  output [7:0]   out_tid,
  input          out_take,
  output         arriving,       // a beat reaches the output select next cycle
  output         credit          // one beat has left for the output
);

  // CLOCK GATE
  wire gclk;
  reg  stage1_valid;
  reg  stage2_valid;

  dve_icg u_icg (
    .clk     (clk),
    .en      (in_valid | stage1_valid | stage2_valid | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // WEST AND MIDDLE STAGES
  reg [136:0] stage1_beat;              // {tid, last, data}
  reg [136:0] stage2_beat;

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Beat registers have no reset, because their valid flags qualify every use of them.
  always @(posedge gclk) begin
    stage1_beat <= {in_tid, in_last, in_data};
    stage2_beat <= stage1_beat;
  end

  // EAST BUFFER
  // Steering sends only against credits, and a credit returns when a beat leaves for the
  // output, so the buffer takes every beat that the output cannot. The slot at the write
  // pointer is always free, so it is written whether or not the beat bypasses it, which keeps
  // m_out_tready off the slot enables.
  reg [2:0] write_ptr;
  reg [2:0] read_ptr;
  reg [3:0] count;
  reg       credit_q;

  wire empty = count == 4'd0;
  wire bypass = out_take & empty;
  wire push = stage2_valid & ~bypass;
  wire pop = out_take & ~empty;

  wire [137*DEPTH-1:0] slot_all;

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_slot
      reg [136:0] beat;

      always @(posedge gclk) begin
        if (stage2_valid & (write_ptr == k))
          beat <= stage2_beat;
      end

      assign slot_all[k*137 +: 137] = beat;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= out_take;
      count <= count + {3'd0, push} - {3'd0, pop};
      if (push)
        write_ptr <= (write_ptr == DEPTH - 1) ? 3'd0 : write_ptr + 3'd1;
      if (pop)
        read_ptr <= (read_ptr == DEPTH - 1) ? 3'd0 : read_ptr + 3'd1;
    end
  end

  wire [136:0] head = empty ? stage2_beat : slot_all[read_ptr*137 +: 137];

  assign out_valid = stage2_valid | ~empty;
  assign out_data = head[127:0];
  assign out_last = head[128];
  assign out_tid = head[136:129];
  assign arriving = stage1_valid;
  assign credit = credit_q;

endmodule
