// Four-state reset check of the gate-level mxu_top with its eight tiles.
`timescale 1ns / 1ps

module top_reset_tb;

  localparam int  COLUMNS = 16;
  localparam int  TILES = 8;
  localparam real PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_OFFSET_NS = 0.37;      // no fixed phase between the clocks
  localparam int  RST_CYCLES = 32;           // minimum rst_n low time in clk cycles
  localparam int  REG_RST_CYCLES = 8;        // minimum reg_rst_n low time in reg_clk cycles
  localparam int  ENTRY_EDGES = 2;           // a domain is in reset from its second edge with the pin low
  localparam int  TILE_EDGES = 5;            // synchronizer, tile reset stages and the clear
  localparam int  IDLE_CYCLES = 400;
  localparam int  REG_TIMEOUT = 40;          // reg_clk cycles, against the 14 allowed
  localparam int  DRAIN_BEATS = 2 * COLUMNS;
  localparam int  DRAIN_TIMEOUT = 200;
  localparam int  SHOWN_ERRORS = 12;

  localparam bit [3:0]  OP_DRAIN = 4'd4;
  localparam bit [31:0] ID_VALUE = {16'h4D58, mxu_release_pkg::METAL_REVISION, 8'(COLUMNS)};

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [6:0]   scan_in;
  wire  [6:0]   scan_out;
  logic         cmd_valid;
  wire          cmd_ready;
  logic [63:0]  cmd_data;
  logic         ld_valid;
  wire          ld_ready;
  logic [511:0] ld_data;
  wire          dr_valid;
  logic         dr_ready;
  wire  [127:0] dr_data;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic [287:0] fill_in;
  wire  [287:0] fill_out;

  mxu_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_data   (ld_data),
    .dr_valid  (dr_valid),
    .dr_ready  (dr_ready),
    .dr_data   (dr_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .fill_in   (fill_in),
    .fill_out  (fill_out)
  );

  // TILE PORT FLAGS
  // The tile's reset and its group and shift flags, as the tile ports see them
  wire [TILES-1:0] tile_rst_n = {dut.u_tile_7.rst_n, dut.u_tile_6.rst_n, dut.u_tile_5.rst_n, dut.u_tile_4.rst_n,
                                 dut.u_tile_3.rst_n, dut.u_tile_2.rst_n, dut.u_tile_1.rst_n, dut.u_tile_0.rst_n};
  wire [TILES-1:0] tile_op_valid = {dut.u_tile_7.op_valid, dut.u_tile_6.op_valid, dut.u_tile_5.op_valid,
                                    dut.u_tile_4.op_valid, dut.u_tile_3.op_valid, dut.u_tile_2.op_valid,
                                    dut.u_tile_1.op_valid, dut.u_tile_0.op_valid};
  wire [TILES-1:0] tile_op_shift = {dut.u_tile_7.op_shift, dut.u_tile_6.op_shift, dut.u_tile_5.op_shift,
                                    dut.u_tile_4.op_shift, dut.u_tile_3.op_shift, dut.u_tile_2.op_shift,
                                    dut.u_tile_1.op_shift, dut.u_tile_0.op_shift};

  int errors;
  int clk_edges;
  int reg_edges;
  int drain_beats;

  function automatic void fail(string what);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("%s", what);
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  always @(posedge clk) clk_edges++;
  always @(posedge reg_clk) reg_edges++;

  // COMPUTE-DOMAIN OUTPUTS
  // Looked at in the middle of every clk cycle from the second edge of the
  // reset on. While the pin is low the ports must be closed.
  always @(negedge clk) begin
    if (clk_edges >= ENTRY_EDGES) begin
      if ($isunknown({cmd_ready, ld_ready, dr_valid})) begin
        fail($sformatf("clk edge %0d: cmd_ready %b, ld_ready %b, dr_valid %b", clk_edges, cmd_ready, ld_ready,
                       dr_valid));
      end else if (!rst_n && (cmd_ready || ld_ready || dr_valid)) begin
        fail($sformatf("clk edge %0d: a port is open in reset: cmd_ready %b, ld_ready %b, dr_valid %b", clk_edges,
                       cmd_ready, ld_ready, dr_valid));
      end
      if (dr_valid === 1'b1 && dr_data !== '0) begin
        fail($sformatf("clk edge %0d: dr_data %h, expected 0 from cleared accumulators", clk_edges, dr_data));
      end
    end
    if (clk_edges >= TILE_EDGES && $isunknown({tile_rst_n, tile_op_valid, tile_op_shift})) begin
      fail($sformatf("clk edge %0d: tile rst_n %b, op_valid %b, op_shift %b", clk_edges, tile_rst_n, tile_op_valid,
                     tile_op_shift));
    end
  end

  // REGISTER-DOMAIN OUTPUTS
  always @(negedge reg_clk) begin
    if (reg_edges >= ENTRY_EDGES) begin
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_clk edge %0d: reg_ack %b", reg_edges, reg_ack));
      end else if (!reg_rst_n && reg_ack) begin
        fail($sformatf("reg_clk edge %0d: reg_ack is 1 in reset", reg_edges));
      end
      if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
        fail($sformatf("reg_clk edge %0d: reg_rdata %h without reg_ack", reg_edges, reg_rdata));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_clk edge %0d: reg_rdata %h with reg_ack", reg_edges, reg_rdata));
      end
    end
  end

  // REGISTER READS
  task automatic expect_register(bit [5:0] addr, string name, bit [31:0] expected);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = addr;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s read not acknowledged in %0d reg_clk cycles", name, REG_TIMEOUT));
    end else if (reg_rdata !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, reg_rdata, expected));
    end
    reg_req = 1'b0;
    reg_addr = '0;
  endtask

  // From release 1.2 on, a DRAIN with no COMPUTE since reset sets
  // ERROR.empty_drain.
  task automatic read_registers(int commands);
    expect_register(6'h00, "ID", ID_VALUE);
    expect_register(6'h01, "SCRATCH", 32'h0);
    expect_register(6'h02, "STATUS", 32'h0);
    expect_register(6'h03, "ERROR", (commands > 0 && mxu_release_pkg::METAL_REVISION >= 8'h01) ? 32'h2 : 32'h0);
    expect_register(6'h04, "GROUPS", 32'h0);
    expect_register(6'h05, "COMMANDS", 32'(commands));
  endtask

  // DRAIN OF THE CLEARED ACCUMULATORS
  task automatic drain();
    int waited = 0;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = {OP_DRAIN, 60'h0};
    while (cmd_ready !== 1'b1 && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
    dr_ready = 1'b1;
    repeat (DRAIN_TIMEOUT) begin
      @(negedge clk);
      if (drain_beats == DRAIN_BEATS) break;
    end
    dr_ready = 1'b0;
    if (drain_beats != DRAIN_BEATS) fail($sformatf("drain gave %0d beats, expected %0d", drain_beats, DRAIN_BEATS));
  endtask

  always @(posedge clk) begin
    if (dr_valid === 1'b1 && dr_ready === 1'b1) drain_beats++;
  end

  // A run that starts from a known state proves nothing here
  initial begin
    #(PERIOD_NS / 4);
    if (cmd_ready !== 1'bx || reg_ack !== 1'bx) begin
      fail($sformatf("cmd_ready %b and reg_ack %b before any edge, not unknown", cmd_ready, reg_ack));
    end
  end

  // SEQUENCE
  // Both reset pins fall at the start, from an unknown state, with every
  // other input idle and known, and rise again after their minimum lengths.
  initial begin
    errors = 0;
    clk_edges = 0;
    reg_edges = 0;
    drain_beats = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    ld_valid = 1'b0;
    ld_data = '0;
    dr_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    fill_in = '0;

    fork
      #(RST_CYCLES * PERIOD_NS) rst_n = 1'b1;
      #(REG_RST_CYCLES * REG_PERIOD_NS) reg_rst_n = 1'b1;
    join

    repeat (IDLE_CYCLES) @(negedge clk);
    read_registers(0);
    drain();
    read_registers(1);
    repeat (IDLE_CYCLES / 4) @(negedge clk);

    if (errors == 0) begin
      $display("RESET PASS mxu_top: control outputs known over %0d clk and %0d reg_clk cycles, %0d drain beats of 0",
               clk_edges, reg_edges, drain_beats);
    end else begin
      $error("RESET FAIL mxu_top: %0d errors", errors);
    end
    $finish;
  end

endmodule
