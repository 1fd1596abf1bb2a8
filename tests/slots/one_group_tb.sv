// Idle slots of one-group COMPUTEs between DRAINs, timed at the drain port of mxu_top.
`timescale 1ns / 1ps

module one_group_tb;

  localparam int  COLUMNS = 16;
  localparam int  ROWS = 8;
  localparam int  DRAIN_BEATS = 2 * COLUMNS;
  localparam int  GROUPS = 256;
  localparam int  RST_CYCLES = 64;           // twice the minimum rst_n low time
  localparam int  REG_RST_CYCLES = 16;       // twice the minimum reg_rst_n low time
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_OFFSET_NS = 0.37;      // no fixed phase between the clocks
  localparam int  REG_TIMEOUT = 100;         // reg_clk cycles, against the 14 allowed
  localparam int  IDLE_TIMEOUT = 5000;
  localparam int  SETTLE_CYCLES = 16;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  SHOWN_ERRORS = 12;

  localparam bit [3:0] OP_LOAD_A = 4'd1;
  localparam bit [3:0] OP_LOAD_B = 4'd2;
  localparam bit [3:0] OP_COMPUTE = 4'd3;
  localparam bit [3:0] OP_DRAIN = 4'd4;
  localparam bit [5:0] ADDR_STATUS = 6'h02;

  typedef struct {
    bit [3:0] op;
    bit       bank;
    int       count;
    bit [7:0] a_base;
    bit [7:0] b_base;
  } command_t;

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

  real          period_ns;
  int           errors;
  longint       cycle;
  bit           running;                     // both domains out of reset
  command_t     pending [$];                 // commands not yet transferred
  command_t     loads [$];                   // load commands with beats still to take
  int           load_beat;
  bit [511:0]   a_bank [2][GROUPS];
  bit [511:0]   b_bank [GROUPS];
  int           accumulator [ROWS][COLUMNS];
  bit [127:0]   expected_beats [$];
  longint       drain_beats;
  longint       first_beats [$];

  function automatic void fail(string what);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("%s", what);
  endfunction

  // COMMANDS
  function automatic bit [63:0] encode(command_t command);
    bit [63:0] data = '0;
    data[63:60] = command.op;
    data[48] = command.bank;
    data[23:16] = command.b_base;
    data[15:8] = 8'(command.count - 1);
    data[7:0] = command.a_base;
    return data;
  endfunction

  function automatic command_t load_a(bit bank, bit [7:0] base, int count);
    return '{op: OP_LOAD_A, bank: bank, count: count, a_base: base, b_base: 8'd0};
  endfunction

  function automatic command_t load_b(bit [7:0] base, int count);
    return '{op: OP_LOAD_B, bank: 1'b0, count: count, a_base: base, b_base: 8'd0};
  endfunction

  function automatic command_t compute(bit bank, bit [7:0] a_base, bit [7:0] b_base, int count);
    return '{op: OP_COMPUTE, bank: bank, count: count, a_base: a_base, b_base: b_base};
  endfunction

  function automatic command_t drain();
    return '{op: OP_DRAIN, bank: 1'b0, count: 1, a_base: 8'd0, b_base: 8'd0};
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] beat;
    for (int word = 0; word < 16; word++) beat[32*word +: 32] = $urandom();
    return beat;
  endfunction

  // MODEL
  function automatic void model_compute(command_t command);
    for (int k = 0; k < command.count; k++) begin
      bit [511:0] a = a_bank[command.bank][8'(command.a_base + k)];
      bit [511:0] b = b_bank[8'(command.b_base + k)];
      for (int m = 0; m < ROWS; m++) begin
        byte v0 = a[16*m +: 8];
        byte v1 = a[16*m+8 +: 8];
        int  i0 = a[4*m+128 +: 2];
        int  i1 = a[4*m+130 +: 2];
        for (int n = 0; n < COLUMNS; n++) begin
          byte b0 = b[128*i0 + 8*n +: 8];
          byte b1 = b[128*i1 + 8*n +: 8];
          accumulator[m][n] += int'(v0) * int'(b0) + int'(v1) * int'(b1);
        end
      end
    end
  endfunction

  // Eastmost column first, rows 0 to 3 ahead of rows 4 to 7
  function automatic void model_drain();
    for (int j = 0; j < COLUMNS; j++) begin
      int column = COLUMNS - 1 - j;
      for (int half = 0; half < 2; half++) begin
        bit [127:0] beat;
        for (int r = 0; r < 4; r++) beat[32*r +: 32] = accumulator[4*half+r][column];
        expected_beats.push_back(beat);
      end
    end
    foreach (accumulator[m, n]) accumulator[m][n] = 0;
  endfunction

  // COMPUTE DOMAIN
  // Inputs change a quarter cycle after the rising edge and the ports are
  // sampled at three quarters, away from the edges of gated clocks.
  task automatic record_load_beat();
    command_t active;
    if (loads.size() == 0) begin
      fail("one_group: a load beat transferred with no load command outstanding");
      return;
    end
    active = loads[0];
    if (active.op == OP_LOAD_A) a_bank[active.bank][8'(active.a_base + load_beat)] = ld_data;
    else b_bank[8'(active.a_base + load_beat)] = ld_data;
    load_beat++;
    if (load_beat == active.count) begin
      void'(loads.pop_front());
      load_beat = 0;
    end
  endtask

  task automatic record_drain_beat();
    bit [127:0] expected;
    if (drain_beats % DRAIN_BEATS == 0) first_beats.push_back(cycle);
    if (expected_beats.size() == 0) begin
      fail($sformatf("one_group: drain beat %0d at cycle %0d with no DRAIN outstanding", drain_beats, cycle));
    end else begin
      expected = expected_beats.pop_front();
      if (dr_data !== expected)
        fail($sformatf("one_group: drain beat %0d at cycle %0d is %h, expected %h", drain_beats, cycle, dr_data,
                       expected));
    end
    drain_beats++;
  endtask

  task automatic compute_domain();
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);
      cmd_valid = running && pending.size() != 0;
      cmd_data = pending.size() != 0 ? encode(pending[0]) : '0;
      ld_valid = running;
      ld_data = random_beat();
      dr_ready = running;
      #(period_ns / 2.0);
      if (running) begin
        if ($isunknown({cmd_ready, ld_ready, dr_valid}))
          fail($sformatf("one_group: cycle %0d: cmd_ready %b, ld_ready %b, dr_valid %b", cycle, cmd_ready, ld_ready,
                         dr_valid));
        if (cmd_valid && cmd_ready === 1'b1) void'(pending.pop_front());
        if (ld_valid && ld_ready === 1'b1) record_load_beat();
        if (dr_valid === 1'b1 && dr_ready) record_drain_beat();
      end
    end
  endtask

  // REGISTER PORT
  task automatic reg_read(bit [5:0] addr, output bit [31:0] data);
    int waited = 0;
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = addr;
    do begin
      @(posedge reg_clk);
      #(REG_PERIOD_NS / 2.0);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) fail($sformatf("one_group: register read of %h not acknowledged", addr));
    data = reg_rdata;
    reg_req = 1'b0;
  endtask

  // Every command and beat has passed the ports, and STATUS shows no work left
  task automatic wait_idle();
    bit [31:0] status;
    longint start = cycle;
    while (pending.size() != 0 || loads.size() != 0 || expected_beats.size() != 0) begin
      @(negedge clk);
      if (cycle - start > IDLE_TIMEOUT) begin
        fail($sformatf("one_group: not idle after %0d cycles: %0d commands, %0d load commands, %0d drain beats left",
                       IDLE_TIMEOUT, pending.size(), loads.size(), expected_beats.size()));
        return;
      end
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
    do begin
      reg_read(ADDR_STATUS, status);
    end while (status != 0 && cycle - start < IDLE_TIMEOUT);
    if (status != 0) fail($sformatf("one_group: STATUS reads %h after the last transfer", status));
    @(negedge clk);
  endtask

  // MEASURED STREAMS
  // Two DRAINs around a COMPUTE of n groups issue their first shifts 2 * COLUMNS + n
  // cycles apart, and with dr_ready high a beat follows its shift by a fixed delay.
  task automatic run_stream(string name, command_t stream [$]);
    int drains = 0;
    int gaps = 0;
    int groups = 0;
    bit bank;
    longint beats_before = drain_beats;

    first_beats.delete();
    foreach (stream[i]) begin
      if (stream[i].op == OP_COMPUTE) model_compute(stream[i]);
      else if (stream[i].op == OP_DRAIN) begin
        model_drain();
        drains++;
      end
      pending.push_back(stream[i]);
    end
    wait_idle();

    if (drain_beats - beats_before != drains * DRAIN_BEATS)
      fail($sformatf("one_group: %s gave %0d drain beats, expected %0d", name, drain_beats - beats_before,
                     drains * DRAIN_BEATS));
    if (first_beats.size() != drains) begin
      fail($sformatf("one_group: %s showed %0d DRAIN first beats, expected %0d", name, first_beats.size(), drains));
      return;
    end

    drains = 0;
    foreach (stream[i]) begin
      if (stream[i].op == OP_COMPUTE) begin
        groups += stream[i].count;
        bank = stream[i].bank;
      end else if (stream[i].op == OP_DRAIN) begin
        if (drains > 0) begin
          longint gap = first_beats[drains] - first_beats[drains-1];
          longint expected = DRAIN_BEATS + groups;
          string what = $sformatf("COMPUTE of %0d group%s on bank %0d", groups, groups == 1 ? "" : "s", bank);
          $display("one_group: gap after %s: %0d cycles, expected %0d", what, gap, expected);
          if (gap > expected)
            fail($sformatf("one_group: FAIL: a %s left %0d idle slots beyond the table's %0d", what, gap - expected,
                           DRAIN_BEATS));
          else if (gap < expected)
            fail($sformatf("one_group: FAIL: the DRAINs around a %s are %0d cycles closer than the table's %0d %s",
                           what, expected - gap, DRAIN_BEATS, "idle slots allow"));
          gaps++;
        end
        drains++;
        groups = 0;
      end
    end
    if (gaps != drains - 1 || gaps == 0) fail($sformatf("one_group: %s checked %0d gaps", name, gaps));
  endtask

  initial begin
    command_t stream [$];

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    $display("one_group: clk period %0.3f ns", period_ns);

    // CLOCKS AND WATCHDOG
    fork
      begin
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
      end
      begin
        reg_clk = 1'b0;
        #(REG_OFFSET_NS);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(WATCHDOG_CYCLES * period_ns);
        $error("one_group: watchdog after %0d cycles, %0d drain beats seen", WATCHDOG_CYCLES, drain_beats);
        $finish;
      end
      compute_domain();
    join_none

    // RESET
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
    repeat (REG_RST_CYCLES) @(posedge reg_clk);
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    running = 1'b1;

    // LOADS
    // Every group of both A banks and of B, so that any base is defined
    pending.push_back(load_a(1'b0, 8'd0, GROUPS));
    pending.push_back(load_a(1'b1, 8'd0, GROUPS));
    pending.push_back(load_b(8'd0, GROUPS));
    foreach (pending[i]) loads.push_back(pending[i]);
    wait_idle();

    // FIRST STREAM
    stream = {};
    stream.push_back(compute(1'b0, 8'd250, 8'd3, 16));
    stream.push_back(drain());
    stream.push_back(compute(1'b0, 8'd17, 8'd200, 1));
    stream.push_back(drain());
    stream.push_back(compute(1'b1, 8'd90, 8'd91, 1));
    stream.push_back(drain());
    stream.push_back(compute(1'b1, 8'd255, 8'd0, 1));
    stream.push_back(drain());
    stream.push_back(compute(1'b0, 8'd128, 8'd250, 16));
    stream.push_back(drain());
    run_stream("first stream", stream);

    // SECOND STREAM
    // The one-group COMPUTEs change bank after the long one and then stay on it
    stream = {};
    stream.push_back(compute(1'b0, 8'd40, 8'd100, 16));
    stream.push_back(drain());
    stream.push_back(compute(1'b1, 8'd7, 8'd12, 1));
    stream.push_back(drain());
    stream.push_back(compute(1'b0, 8'd7, 8'd13, 1));
    stream.push_back(drain());
    stream.push_back(compute(1'b0, 8'd200, 8'd77, 1));
    stream.push_back(drain());
    stream.push_back(compute(1'b1, 8'd244, 8'd60, 16));
    stream.push_back(drain());
    run_stream("second stream", stream);

    if (drain_beats != 10 * DRAIN_BEATS)
      fail($sformatf("one_group: %0d drain beats in all, expected %0d", drain_beats, 10 * DRAIN_BEATS));
    if (errors == 0) begin
      $display("ONE GROUP PASS");
    end else begin
      $display("one_group: %0d errors", errors);
    end
    $finish;
  end

endmodule
