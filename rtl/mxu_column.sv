// One tile column: byte selects, two multipliers and the accumulator.
// The two columns of a pair take the same A values. A column with OWN_A = 1
// registers them; one with OWN_A = 0 reads its western neighbour's
// registers, whose outputs come in on value0 and value1.
module mxu_column #(
  parameter bit OWN_A = 1'b1
) (
  input  logic        operand_clk,
  input  logic        product_clk,
`ifdef MXU_GRADE_1G2
  input  logic        addend_clk,
`endif
  input  logic        clk,         // the tile's clock, for the upper half's gate
  input  logic        acc_clk,
  input  logic        acc_enable,  // the enable of the group's accumulator gate
  input  logic        scan_en,     // test enable of the upper half's clock gate
  input  logic        reset,       // active high, from the group copy
  input  logic        shift,       // drain shift at the accumulator stage
  input  logic [3:0]  select0,     // one-hot i0
  input  logic [3:0]  select1,     // one-hot i1
  input  logic [7:0]  value0,
  input  logic [7:0]  value1,
  input  logic [31:0] b_column,    // B rows 0 to 3 of this column, row 0 lowest
  input  logic [15:0] west_low,    // low half of the western neighbour
  output logic [7:0]  operand_a0,  // the A operands, for the eastern neighbour
  output logic [7:0]  operand_a1,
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

  if (OWN_A) begin : g_own_a
    always_ff @(posedge operand_clk) begin
      operand_a0_q <= value0;
      operand_a1_q <= value1;
    end
  end else begin : g_pair_a
    assign operand_a0_q = value0;
    assign operand_a1_q = value1;
  end

  always_ff @(posedge operand_clk) begin
    operand_b0_q <= b0_select;
    operand_b1_q <= b1_select;
  end

  assign operand_a0 = operand_a0_q;
  assign operand_a1 = operand_a1_q;

  // PRODUCTS
  logic signed [15:0] product0_q;
  logic signed [15:0] product1_q;

  // Accumulator halves and their sums
  logic [15:0] acc_high_q;
  logic [15:0] acc_low_q;
  logic [17:0] low_sum;        // low half plus the products' words, with its carry
  logic [15:0] high_sum;
  logic        high_changes;
  logic        acc_high_clk;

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

  // ACCUMULATOR SUMS
  // A signed 17-bit x equals (x with bit 16 inverted, read unsigned) - 2^16,
  // so the addend adds to the low half as an unsigned word and takes 2^16
  // from the upper half, which then moves by the low sum's carry less one.
  assign low_sum = {2'b00, acc_low_q} + {1'b0, ~addend_q[16], addend_q[15:0]};
`else
  always_ff @(posedge product_clk) begin
    product0_q <= operand_a0_q * operand_b0_q;
    product1_q <= operand_a1_q * operand_b1_q;
  end

  // ACCUMULATOR SUMS
  // A signed 16-bit x equals (x with bit 15 inverted, read unsigned) - 2^15,
  // so the two products add to the low half as unsigned words and take 2^16
  // from the upper half, which then moves by the low sum's carry less one.
  assign low_sum = {2'b00, acc_low_q}
                 + {2'b00, ~product0_q[15], product0_q[14:0]}
                 + {2'b00, ~product1_q[15], product1_q[14:0]};
`endif

  assign high_sum = acc_high_q + {14'h0, low_sum[17:16]} - 16'd1;

  // ACCUMULATOR
  // The halves have registers of their own. The upper half changes in a
  // group only when the low sum's carry is not one, which the workload's
  // random products give in about one accumulation in ten, so its clock gate
  // opens when the group's gate does and the upper half changes, shifts or
  // is reset. It stands on the tile's clock beside the group's gate, so that
  // both halves' registers sit at the same depth of the clock tree. The
  // group's gate opens only for a reset, a shift or a group, so the last
  // branches need no valid term and no hold path.
  assign high_changes = low_sum[17:16] != 2'b01;

  mxu_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (acc_enable & (high_changes | shift | reset)),
    .scan_en   (scan_en),
    .gated_clk (acc_high_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (reset) begin
      acc_low_q <= '0;
    end else if (shift) begin
      acc_low_q <= acc_high_q;
    end else begin
      acc_low_q <= low_sum[15:0];
    end
  end

  always_ff @(posedge acc_high_clk) begin
    if (reset) begin
      acc_high_q <= '0;
    end else if (shift) begin
      acc_high_q <= west_low;
    end else begin
      acc_high_q <= high_sum;
    end
  end

  assign acc_low = acc_low_q;

endmodule
