// One tile column: byte selects, two multipliers and the accumulator.
module mxu_column (
  input  logic        operand_clk,
  input  logic        product_clk,
`ifdef MXU_GRADE_1G2
  input  logic        addend_clk,
`endif
  input  logic        acc_clk,
  input  logic        reset,       // active high, from the group copy
  input  logic        shift,       // drain shift at the accumulator stage
  input  logic [3:0]  select0,     // one-hot i0
  input  logic [3:0]  select1,     // one-hot i1
  input  logic [7:0]  value0,
  input  logic [7:0]  value1,
  input  logic [31:0] b_column,    // B rows 0 to 3 of this column, row 0 lowest
  input  logic [15:0] west_low,    // low half of the western neighbour
  output logic [15:0] acc_low
);

  // BYTE SELECTS
  logic [7:0] b0_select;
  logic [7:0] b1_select;

  assign b0_select = ({8{select0[0]}} & b_column[7:0])
                   | ({8{select0[1]}} & b_column[15:8])
                   | ({8{select0[2]}} & b_column[23:16])
                   | ({8{select0[3]}} & b_column[31:24]);

  assign b1_select = ({8{select1[0]}} & b_column[7:0])
                   | ({8{select1[1]}} & b_column[15:8])
                   | ({8{select1[2]}} & b_column[23:16])
                   | ({8{select1[3]}} & b_column[31:24]);

  // OPERANDS
  logic signed [7:0] operand_a0_q;
  logic signed [7:0] operand_a1_q;
  logic signed [7:0] operand_b0_q;
  logic signed [7:0] operand_b1_q;

  always_ff @(posedge operand_clk) begin
    operand_a0_q <= value0;
    operand_a1_q <= value1;
    operand_b0_q <= b0_select;
    operand_b1_q <= b1_select;
  end

  // PRODUCTS
  logic signed [15:0] product0_q;
  logic signed [15:0] product1_q;

`ifdef MXU_GRADE_1G2
  logic signed [15:0] product0;
  logic signed [15:0] product1;

  mxu_multiplier u_multiplier0 (
    .a       (operand_a0_q),
    .b       (operand_b0_q),
    .product (product0)
  );

  mxu_multiplier u_multiplier1 (
    .a       (operand_a1_q),
    .b       (operand_b1_q),
    .product (product1)
  );

  always_ff @(posedge product_clk) begin
    product0_q <= product0;
    product1_q <= product1;
  end

  // ADDEND
  // The addend takes 17 bits, because two products of -128 * -128 sum to 2^15.
  logic signed [16:0] addend_q;

  always_ff @(posedge addend_clk) begin
    addend_q <= {product0_q[15], product0_q} + {product1_q[15], product1_q};
  end

  // ACCUMULATOR
  logic [31:0] acc_q;
  logic [31:0] acc_sum;

  assign acc_sum = acc_q + {{15{addend_q[16]}}, addend_q};
`else
  always_ff @(posedge product_clk) begin
    product0_q <= operand_a0_q * operand_b0_q;
    product1_q <= operand_a1_q * operand_b1_q;
  end

  // ACCUMULATOR
  logic [31:0] acc_q;
  logic [31:0] acc_sum;

  assign acc_sum = acc_q
                 + {{16{product0_q[15]}}, product0_q}
                 + {{16{product1_q[15]}}, product1_q};
`endif

  // The clock gate opens only for a reset, a shift or a group, so the last
  // branch needs no valid term and no hold path.
  always_ff @(posedge acc_clk) begin
    if (reset) begin
      acc_q <= '0;
    end else if (shift) begin
      acc_q <= {west_low, acc_q[31:16]};
    end else begin
      acc_q <= acc_sum;
    end
  end

  assign acc_low = acc_q[15:0];

endmodule
