// Register port: ID and SCRATCH on reg_clk, the compute registers through the bridge.
module mxu_regs #(
  parameter int         COLUMNS        = 16,
  parameter logic [7:0] METAL_REVISION = mxu_release_pkg::METAL_REVISION
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,      // synchronized, active low
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [5:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata
);

  localparam logic [5:0]  ADDR_ID       = 6'h00;
  localparam logic [5:0]  ADDR_SCRATCH  = 6'h01;
  localparam logic [5:0]  ADDR_STATUS   = 6'h02;
  localparam logic [5:0]  ADDR_COMMANDS = 6'h05;
  localparam logic [31:0] ID_VALUE      = 32'h4D58_0000 + 32'(COLUMNS);

  // REVISION
  // Each bit comes from tie cells that synthesis and layout keep, so that a
  // metal change can set ID[15:8] without touching the base layers.
  logic [7:0]  revision;
  logic [31:0] id_rdata;

  for (genvar i = 0; i < 8; i++) begin : g_revision
    mxu_revision_bit #(
      .VALUE (METAL_REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

  assign id_rdata = {ID_VALUE[31:16], revision, ID_VALUE[7:0]};

  // DECODE
  logic remote;
  logic local_access;
  logic [31:0] local_rdata;
  logic [31:0] scratch_q;
  logic busy_q;
  logic ack_q;
  logic [31:0] rdata_q;

  assign remote = (reg_addr >= ADDR_STATUS) && (reg_addr <= ADDR_COMMANDS);
  assign local_access = reg_req && !ack_q && !busy_q && !remote;

  always_comb begin
    case (reg_addr)
      ADDR_ID:      local_rdata = id_rdata;
      ADDR_SCRATCH: local_rdata = scratch_q;
      default:      local_rdata = '0;
    endcase
  end

  // BRIDGE REQUEST
  assign bridge_start = reg_rst_n && reg_req && !ack_q && !busy_q && remote && bridge_idle;
  assign bridge_write = reg_we;
  assign bridge_addr  = reg_addr;
  assign bridge_wdata = reg_wdata;

  // ACCESS CONTROL
  // The ack register blocks a second start in the cycle after an ack, while
  // reg_req still belongs to the finished access. A busy access whose bridge
  // turns idle without done was lost to a reset of the bridge, so it is
  // dropped here and started again from reg_req.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      busy_q  <= 1'b0;
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= 1'b0;
      rdata_q <= '0;

      if (busy_q) begin
        if (bridge_done) begin
          busy_q  <= 1'b0;
          ack_q   <= 1'b1;
          rdata_q <= reg_we ? '0 : bridge_rdata;
        end else if (bridge_idle) begin
          busy_q <= 1'b0;
        end
      end else if (bridge_start) begin
        busy_q <= 1'b1;
      end else if (local_access) begin
        ack_q   <= 1'b1;
        rdata_q <= reg_we ? '0 : local_rdata;
      end
    end
  end

  // SCRATCH
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      scratch_q <= '0;
    end else if (local_access && reg_we && (reg_addr == ADDR_SCRATCH)) begin
      scratch_q <= reg_wdata;
    end
  end

  // PORT OUTPUTS
  // Gated by the synchronized reset so that no ack leaves in the cycle in
  // which the domain enters reset.
  assign reg_ack   = ack_q && reg_rst_n;
  assign reg_rdata = reg_rst_n ? rdata_q : '0;

  // ASSERTIONS
  a_ack_one_cycle: assert property (@(posedge reg_clk) reg_ack |=> !reg_ack);
  a_rdata_zero: assert property (@(posedge reg_clk) !reg_ack |-> (reg_rdata == '0));
  a_start_when_idle: assert property (@(posedge reg_clk) bridge_start |-> bridge_idle);

endmodule
