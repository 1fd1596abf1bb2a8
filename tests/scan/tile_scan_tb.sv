// Scan shift bench of the gate-level mxu_tile.
`timescale 1ns / 1ps

module tile_scan_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 10.0;

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic               op_valid;
  logic               op_shift;
  logic [15:0]        op_values;
  logic [3:0]         op_indices;
  logic [511:0]       b_in;
  wire  [511:0]       b_out;
  wire  [15:0]        dr_word;
  wire  [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;
  wire  [CHAINS-1:0]  chain_done;
  int                 chain_length [CHAINS];
  int                 chain_errors [CHAINS];

  mxu_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_shift   (op_shift),
    .op_values  (op_values),
    .op_indices (op_indices),
    .b_in       (b_in),
    .b_out      (b_out),
    .dr_word    (dr_word),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAINS
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.INDEX(chain)) u_check (
      .clock    (clk),
      .shifting (scan_en),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (chain_done[chain]),
      .length   (chain_length[chain]),
      .errors   (chain_errors[chain])
    );
  end

  // FLOPS NAMED IN THE STITCHING REPORT
  `include "scan_flops.svh"

  // SHIFT MODE
  // The tile's reset comes from the top's synchronizer, which test mode
  // bypasses, so it is held inactive here.
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    op_valid = 1'b0;
    op_shift = 1'b0;
    op_values = '0;
    op_indices = '0;
    b_in = '0;
  end

  always #(PERIOD_NS / 2) clk = ~clk;

  // VERDICT
  initial begin
    int errors;
    wait (&chain_done);
    #(PERIOD_NS);
    errors = chain_errors.sum();
    if (errors == 0) begin
      $display("SCAN PASS mxu_tile: %0d chains of %0d flops in all, every bit seen at scan_out", CHAINS,
               chain_length.sum());
    end else begin
      $error("SCAN FAIL mxu_tile: %0d errors", errors);
    end
    $finish;
  end

endmodule
