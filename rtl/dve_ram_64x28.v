// Single-port 64 x 28 SRAM, one meta way of the in-flight table.
module dve_ram_64x28 (
  input         clk,
  input         ce,              // access enable
  input         we,              // 1 write, 0 read
  input  [5:0]  addr,
  input  [27:0] wdata,
  output [27:0] rdata            // read data, the cycle after a read
);

  fakeram7_64x28 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
