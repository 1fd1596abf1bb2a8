// Row operand registers at the tile's west edge and their copies per column group.
module mxu_tile_row #(
  parameter int GROUPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   op_valid,
  input  logic                   op_shift,
  input  logic [15:0]            op_values,
  input  logic [3:0]             op_indices,
  output logic [GROUPS-1:0][3:0] group_select0,
  output logic [GROUPS-1:0][3:0] group_select1,
  output logic [GROUPS-1:0][7:0] group_value0,
  output logic [GROUPS-1:0][7:0] group_value1,
  output logic [GROUPS-1:0]      group_valid,
  output logic [GROUPS-1:0]      group_shift,
  output logic [GROUPS-1:0]      group_reset    // active high
);

  // WEST EDGE
  logic        row_valid_q;
  logic        row_shift_q;
  logic [15:0] row_values_q;
  logic [3:0]  row_indices_q;
  logic        row_reset_q;

  always_ff @(posedge clk) begin
    row_values_q <= op_values;
    row_indices_q <= op_indices;
    row_reset_q <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_shift_q <= 1'b0;
    end else begin
      row_valid_q <= op_valid;
      row_shift_q <= op_shift;
    end
  end

  // INDEX DECODE
  logic [3:0] select0;
  logic [3:0] select1;

  assign select0 = 4'b0001 << row_indices_q[1:0];
  assign select1 = 4'b0001 << row_indices_q[3:2];

  // GROUP COPIES
  // Every group of four columns gets its own copy of the selects, so that no
  // index bit drives more than the 32 byte-select gates of one group.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_select0[g] <= select0;
      group_select1[g] <= select1;
      group_value0[g] <= row_values_q[7:0];
      group_value1[g] <= row_values_q[15:8];
      group_reset[g] <= row_reset_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (row_reset_q) begin
        group_valid[g] <= 1'b0;
        group_shift[g] <= 1'b0;
      end else begin
        group_valid[g] <= row_valid_q;
        group_shift[g] <= row_shift_q;
      end
    end
  end

  // A group and a shift never share a slot
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(op_valid && op_shift));
    end
  end

endmodule
