// Single-port 256 x 128 SRAM wrapper, disabled during scan shift.
module mxu_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
