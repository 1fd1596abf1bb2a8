// Row operand launch and B feeder registers between the banks and the tile stack.
module mxu_feed #(
  parameter int COLUMNS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   slot_group,
  input  logic                   slot_shift,
  input  logic                   slot_bank,
  input  logic                   b_read,
  input  logic [127:0]           a_values_0,
  input  logic [127:0]           a_values_1,
  input  logic [31:0]            a_indices_0,
  input  logic [31:0]            a_indices_1,
  input  logic [127:0]           b_data_0,
  input  logic [127:0]           b_data_1,
  input  logic [127:0]           b_data_2,
  input  logic [127:0]           b_data_3,
  output logic [7:0]             op_valid,
  output logic [7:0]             op_shift,
  output logic [7:0][15:0]       op_values,
  output logic [7:0][3:0]        op_indices,
  output logic [4*COLUMNS*8-1:0] b_feed
);

  localparam int ROW_BITS = COLUMNS * 8;
  localparam int GROUPS = (COLUMNS + 3) / 4;

  // ROW LAUNCH
  // One valid and one shift flag per tile, each driving its own west column run.
  logic [7:0] valid_q;
  logic [7:0] shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      shift_q <= '0;
    end else begin
      valid_q <= {8{slot_group}};
      shift_q <= {8{slot_shift}};
    end
  end

  // The bank output is undefined after a cycle without a read, so the
  // operands are clocked only when the slot carries a group.
  logic                 row_clk;
  logic [7:0][15:0]     values_q;
  logic [7:0][3:0]      indices_q;

  mxu_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (slot_group || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    values_q  <= slot_bank ? a_values_1 : a_values_0;
    indices_q <= slot_bank ? a_indices_1 : a_indices_0;
  end

  assign op_valid   = valid_q;
  assign op_shift   = shift_q;
  assign op_values  = values_q;
  assign op_indices = indices_q;

  // B FEEDERS
  // Gated per group of four columns, each gate over the columns it feeds.
  logic                     b_valid_q;
  logic [3:0][ROW_BITS-1:0] b_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= b_read;
    end
  end

  assign b_rows[0] = b_data_0[ROW_BITS-1:0];
  assign b_rows[1] = b_data_1[ROW_BITS-1:0];
  assign b_rows[2] = b_data_2[ROW_BITS-1:0];
  assign b_rows[3] = b_data_3[ROW_BITS-1:0];

  for (genvar g = 0; g < GROUPS; g++) begin : g_feeder
    localparam int LOW = 32 * g;
    localparam int WIDTH = (ROW_BITS - LOW < 32) ? ROW_BITS - LOW : 32;

    logic feeder_clk;

    mxu_clock_gate u_feeder_gate (
      .clk       (clk),
      .enable    (b_valid_q || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (feeder_clk)
    );

    for (genvar r = 0; r < 4; r++) begin : g_row
      logic [WIDTH-1:0] feeder_q;

      always_ff @(posedge feeder_clk) begin
        feeder_q <= b_rows[r][LOW +: WIDTH];
      end

      assign b_feed[ROW_BITS*r + LOW +: WIDTH] = feeder_q;
    end
  end

endmodule
