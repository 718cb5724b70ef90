// Single-port 256 x 128 SRAM, the lane's pending and history buffers.
module dve_ram_256x128 (
  input          clk,
  input          ce,             // access enable
  input          we,             // 1 write, 0 read
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata           // read data, the cycle after a read
);

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
