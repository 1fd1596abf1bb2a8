// One output row of C, hardened once and stacked eight times.
module mxu_tile #(
  parameter int COLUMNS = 16,
  // Pairs of columns, from the west, that share their A operand registers
`ifdef MXU_GRADE_1G2
  parameter int SHARED_PAIRS = 6
`else
  parameter int SHARED_PAIRS = 2
`endif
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
  logic [GROUPS-1:0] acc_enable;     // the accumulator gate's enable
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

    assign acc_enable[g] = addend_valid_q | addend_shift_q | group_reset[g];

    mxu_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (acc_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (acc_clk[g])
    );
`else
    assign acc_enable[g] = product_valid_q | product_shift_q | group_reset[g];

    mxu_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (acc_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (acc_clk[g])
    );
`endif
  end

  // COLUMNS
  // In the first SHARED_PAIRS pairs from the west, the even column
  // registers the pair's A operands and the odd column takes them from it;
  // every other column registers its own. That is as many pairs as each
  // grade's fixed outline keeps inside its utilization window (specification,
  // "Power recovery"): two at 1.0 GHz and six in the 1.2 GHz grade.
  logic [COLUMNS:0][15:0] chain_low;   // low halves, west to east
  logic [COLUMNS-1:0][7:0] operand_a0;
  logic [COLUMNS-1:0][7:0] operand_a1;

  assign chain_low[0] = '0;

  for (genvar n = 0; n < COLUMNS; n++) begin : g_column
    localparam int GROUP = n / 4;
    localparam bit READS_PAIR = n % 2 == 1 && n / 2 < SHARED_PAIRS;

    logic [31:0] b_column;
    logic [7:0]  value0;
    logic [7:0]  value1;

    if (READS_PAIR) begin : g_pair
      assign value0 = operand_a0[n - 1];
      assign value1 = operand_a1[n - 1];
    end else begin : g_own
      assign value0 = group_value0[GROUP];
      assign value1 = group_value1[GROUP];
    end

    assign b_column = {b_in[COLUMNS*8*3+8*n +: 8],
                       b_in[COLUMNS*8*2+8*n +: 8],
                       b_in[COLUMNS*8*1+8*n +: 8],
                       b_in[8*n +: 8]};

    mxu_column #(
      .OWN_A (!READS_PAIR)
    ) u_column (
      .operand_clk (operand_clk[GROUP]),
      .product_clk (product_clk[GROUP]),
`ifdef MXU_GRADE_1G2
      .addend_clk  (addend_clk[GROUP]),
`endif
      .clk         (clk),
      .acc_clk     (acc_clk[GROUP]),
      .acc_enable  (acc_enable[GROUP]),
      .scan_en     (scan_en),
      .reset       (group_reset[GROUP]),
      .shift       (acc_shift[GROUP]),
      .select0     (group_select0[GROUP]),
      .select1     (group_select1[GROUP]),
      .value0      (value0),
      .value1      (value1),
      .b_column    (b_column),
      .west_low    (chain_low[n]),
      .operand_a0  (operand_a0[n]),
      .operand_a1  (operand_a1[n]),
      .acc_low     (chain_low[n+1])
    );
  end

  // DRAIN
  assign dr_word = chain_low[COLUMNS];

endmodule
