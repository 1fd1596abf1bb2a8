// One output row of C, hardened once and stacked eight times.
module mxu_tile #(
  parameter int COLUMNS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   op_valid,
  input  logic                   op_shift,
  input  logic [15:0]            op_values,
  input  logic [3:0]             op_indices,
  input  logic [4*COLUMNS*8-1:0] b_in,
  output logic [4*COLUMNS*8-1:0] b_out,
  output logic [15:0]            dr_word,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  localparam int GROUPS = (COLUMNS + 3) / 4;

  // B FEEDTHROUGH
  assign b_out = b_in;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ROW OPERANDS
  logic [GROUPS-1:0][3:0] group_select0;
  logic [GROUPS-1:0][3:0] group_select1;
  logic [GROUPS-1:0][7:0] group_value0;
  logic [GROUPS-1:0][7:0] group_value1;
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0]      group_shift;
  logic [GROUPS-1:0]      group_reset;

  mxu_tile_row #(
    .GROUPS (GROUPS)
  ) u_tile_row (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_shift      (op_shift),
    .op_values     (op_values),
    .op_indices    (op_indices),
    .group_select0 (group_select0),
    .group_select1 (group_select1),
    .group_value0  (group_value0),
    .group_value1  (group_value1),
    .group_valid   (group_valid),
    .group_shift   (group_shift),
    .group_reset   (group_reset)
  );

  // GROUP PIPELINE CONTROL
  logic [GROUPS-1:0] operand_clk;
  logic [GROUPS-1:0] product_clk;
`ifdef MXU_GRADE_1G2
  logic [GROUPS-1:0] addend_clk;
`endif
  logic [GROUPS-1:0] acc_clk;
  logic [GROUPS-1:0] acc_shift;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic operand_valid_q;
    logic operand_shift_q;
    logic product_valid_q;
    logic product_shift_q;

    always_ff @(posedge clk) begin
      if (group_reset[g]) begin
        operand_valid_q <= 1'b0;
        operand_shift_q <= 1'b0;
        product_valid_q <= 1'b0;
        product_shift_q <= 1'b0;
      end else begin
        operand_valid_q <= group_valid[g];
        operand_shift_q <= group_shift[g];
        product_valid_q <= operand_valid_q;
        product_shift_q <= operand_shift_q;
      end
    end

`ifdef MXU_GRADE_1G2
    logic addend_valid_q;
    logic addend_shift_q;

    always_ff @(posedge clk) begin
      if (group_reset[g]) begin
        addend_valid_q <= 1'b0;
        addend_shift_q <= 1'b0;
      end else begin
        addend_valid_q <= product_valid_q;
        addend_shift_q <= product_shift_q;
      end
    end

    assign acc_shift[g] = addend_shift_q;
`else
    assign acc_shift[g] = product_shift_q;
`endif

    // The reset term keeps each gate open while the reset is asserted, so
    // that the accumulators are cleared even when no group is in flight.
    mxu_clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (group_valid[g] | group_reset[g]),
      .scan_en   (scan_en),
      .gated_clk (operand_clk[g])
    );

    mxu_clock_gate u_product_gate (
      .clk       (clk),
      .enable    (operand_valid_q | group_reset[g]),
      .scan_en   (scan_en),
      .gated_clk (product_clk[g])
    );

`ifdef MXU_GRADE_1G2
    mxu_clock_gate u_addend_gate (
      .clk       (clk),
      .enable    (product_valid_q | group_reset[g]),
      .scan_en   (scan_en),
      .gated_clk (addend_clk[g])
    );

    mxu_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (addend_valid_q | addend_shift_q | group_reset[g]),
      .scan_en   (scan_en),
      .gated_clk (acc_clk[g])
    );
`else
    mxu_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (product_valid_q | product_shift_q | group_reset[g]),
      .scan_en   (scan_en),
      .gated_clk (acc_clk[g])
    );
`endif
  end

  // COLUMNS
  logic [COLUMNS:0][15:0] chain_low;   // low halves, west to east

  assign chain_low[0] = '0;

  for (genvar n = 0; n < COLUMNS; n++) begin : g_column
    localparam int GROUP = n / 4;

    logic [31:0] b_column;

    assign b_column = {b_in[COLUMNS*8*3+8*n +: 8],
                       b_in[COLUMNS*8*2+8*n +: 8],
                       b_in[COLUMNS*8*1+8*n +: 8],
                       b_in[8*n +: 8]};

    mxu_column u_column (
      .operand_clk (operand_clk[GROUP]),
      .product_clk (product_clk[GROUP]),
`ifdef MXU_GRADE_1G2
      .addend_clk  (addend_clk[GROUP]),
`endif
      .acc_clk     (acc_clk[GROUP]),
      .reset       (group_reset[GROUP]),
      .shift       (acc_shift[GROUP]),
      .select0     (group_select0[GROUP]),
      .select1     (group_select1[GROUP]),
      .value0      (group_value0[GROUP]),
      .value1      (group_value1[GROUP]),
      .b_column    (b_column),
      .west_low    (chain_low[n]),
      .acc_low     (chain_low[n+1])
    );
  end

  // DRAIN
  assign dr_word = chain_low[COLUMNS];

endmodule
