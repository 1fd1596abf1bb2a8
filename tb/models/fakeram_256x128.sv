// Behavioural model of the 256 x 128 SRAM macro with plain writes.
`timescale 1ns / 1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      // An unknown enable, write or address may have hit any word
      for (int word = 0; word < 256; word++) mem[word] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
