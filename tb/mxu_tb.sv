// Top-level testbench of mxu_top, checked against its own model of the unit.
`timescale 1ns / 1ps

module mxu_tb;

  import mxu_release_pkg::METAL_REVISION;

  // SIZES AND ENCODINGS
  localparam int COLUMNS = 16;
  localparam int ROWS = 8;
  localparam int DRAIN_BEATS = 2 * COLUMNS;
  localparam int QUEUE_DEPTH = 4;
  localparam int RST_CYCLES = 32;            // minimum rst_n low time in clk cycles
  localparam int REG_RST_CYCLES = 8;         // minimum reg_rst_n low time in reg_clk cycles
  localparam int REG_LATENCY = 14;           // longest compute-domain access in reg_clk cycles
  localparam real REG_PERIOD_NS = 4.0;
  localparam int FILL_DEPTH = 5;
  localparam int SETTLE_CYCLES = 16;
  localparam int ERROR_MARGIN_CYCLES = 16;
  localparam int RACE_OFFSETS = 16;          // DRAIN offsets swept against one ERROR access
  localparam int DRAIN_DUE_CYCLES = 32;      // longest wait for a due drain beat, beyond the groups ahead of it

  // Slot timing in cycles, from a slot's A read, a command's transfer to an idle engine or its take
  // by a busy engine
`ifdef MXU_GRADE_1G2
  localparam int UPDATE_EDGE = 7;            // accumulator update and dr_word sample
`else
  localparam int UPDATE_EDGE = 6;
`endif
  localparam int SHIFT_TO_BEAT = UPDATE_EDGE + 3;  // shift slot's A read to its beat on dr_data, drain buffer empty
  localparam int B_READ_LAG = 2;             // B read behind the A read of a group
  localparam int LOAD_START = 2;             // transfer to ld_ready, load engine free
  localparam int COMPUTE_START = 4;          // transfer to the first A read, compute engine idle
  localparam int ISSUE_LEAD = 1;             // slot issued, address registered, to its A read
  localparam int FOLLOW_READ = 2;            // take by a busy compute engine to its first slot's A read

  localparam bit [3:0] OP_LOAD_A = 4'd1;
  localparam bit [3:0] OP_LOAD_B = 4'd2;
  localparam bit [3:0] OP_COMPUTE = 4'd3;
  localparam bit [3:0] OP_DRAIN = 4'd4;

  localparam bit [5:0] ADDR_ID = 6'h00;
  localparam bit [5:0] ADDR_SCRATCH = 6'h01;
  localparam bit [5:0] ADDR_STATUS = 6'h02;
  localparam bit [5:0] ADDR_ERROR = 6'h03;
  localparam bit [5:0] ADDR_GROUPS = 6'h04;
  localparam bit [5:0] ADDR_COMMANDS = 6'h05;
  localparam bit [31:0] ID_VALUE = {16'h4D58, METAL_REVISION, 8'(COLUMNS)};

  localparam int RESET_COMPUTE = 0;
  localparam int RESET_REGISTER = 1;
  localparam int RESET_BOTH = 2;
  localparam int RESET_STAGGERED = 3;

  localparam int FOLLOW_LOAD_A = 0;
  localparam int FOLLOW_LOAD_B = 1;
  localparam int FOLLOW_DRAIN = 2;
  localparam int FOLLOW_COMPUTE = 3;
  localparam int FOLLOW_GROUPS = 4;          // groups of a COMPUTE that follows an early group

  // PORTS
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

  // RUN SETTINGS
  string   test_name;
  real     period_ns;
  real     reg_phase_ns;
  realtime reg_clk_start;
  int      bridge_min_edges;                 // fewest reg_clk edges from the bridge taking an access to reg_ack
  int      cycle_limit;
  int      seed;
  bit      verbose;
  bit      trace;

  // MODEL STATE
  bit [159:0] a_store [2][256];
  bit         a_known [2][256];
  bit [511:0] b_store [256];
  bit         b_known [256];
  int         acc [ROWS][COLUMNS];
  bit [31:0]  model_commands;                // commands taken since rst_n
  bit [31:0]  model_groups;                  // groups of the COMPUTEs taken since rst_n
  bit [31:0]  groups_lower;                  // groups known to have reached the accumulators
  bit [31:0]  groups_at_reset;
  bit [31:0]  commands_at_reset;
  bit         pending_compute;               // a COMPUTE taken and not yet followed by a DRAIN
  realtime    last_activity;
  realtime    last_reserved;                 // negative when no reserved command since rst_n
  realtime    last_clear_start;
  realtime    last_clear_ack;
  int         empty_drain_id;                // latest DRAIN with no COMPUTE before it, -1 when none since rst_n
  realtime    empty_drain_taken;
  realtime    empty_drain_seen;              // first beat of that DRAIN, negative until it leaves
  realtime    last_empty_clear_start;
  realtime    last_empty_clear_ack;
  int         data_mode;                     // 0: random, 1: extreme values, 2: -128 and -127 only

  // Generator's view of the banks, kept apart from the model because it runs ahead of the port
  bit         plan_a_known [2][256];
  bit         plan_b_known [256];

  // COMPUTE DOMAIN STATE
  typedef struct {
    bit [63:0] data;
    int        id;
  } command_t;

  typedef struct {
    bit [127:0] data;
    int         drain;
    int         index;
  } drain_beat_t;

  longint      cycle;
  longint      run_start_cycle;
  bit          compute_checked;
  bit          compute_reset;
  bit          bridge_compute_reset;
  int          rst_low_edges;
  int          rst_high_edges;
  int          bridge_low_edges;
  int          bridge_high_edges;
  int          compute_resets;
  realtime     compute_enter_time;
  realtime     clk_rise;
  realtime     clk_rise_before;
  realtime     bridge_compute_enter_time;
  longint      compute_exit_cycle;
  bit          exit_first_cycle;

  command_t    cmd_queue [$];
  int          next_id;
  bit [511:0]  ld_queue [$];
  int          ld_owner [$];
  drain_beat_t expected_beats [$];

  int          cmd_gap_pct;
  int          ld_gap_pct;
  int          dr_stall_pct;
  bit          ld_hold;
  bit          dr_hold;
  bit          ld_idle_valid;                // offer junk beats while no load is due
  bit          offer_in_reset;               // offer junk transfers while in reset
  longint      dr_low_from;
  longint      dr_low_to;
  longint      ld_low_from;
  longint      ld_low_to;

  bit          pre_cmd_ready;
  bit          pre_ld_ready;
  bit          seen_cmd_ready;
  bit          seen_ld_ready;
  bit          seen_dr_valid;
  bit          pre_dr_valid;
  bit          hold_due;
  int          drain_wait;                    // cycles with a drain beat due and none offered
  int          groups_since_drain;
  int          drain_ahead [int];             // groups taken between each DRAIN and the one before it
  int          race_lead;                     // whole clk cycles from an access's start to the edge taking it
  int          early_misses;                  // early_start checks that missed their cycle
  bit          early_missed [string];         // early_start cases with a miss

  bit [287:0]  fill_history [FILL_DEPTH];
  bit          fill_match [FILL_DEPTH];
  int          fill_drives;

  longint      accept_cycle [int];
  longint      first_beat_cycle [int];
  longint      last_beat_cycle [int];
  bit [31:0]   drain_groups [int];
  int          commands_taken;
  int          beats_loaded;
  int          beats_drained;

  // REGISTER DOMAIN STATE
  typedef struct {
    bit        we;
    bit [5:0]  addr;
    bit [31:0] wdata;
    int        id;
  } access_t;

  longint      reg_cycle;
  bit          reg_checked;
  bit          reg_acted;
  bit          reg_reset;
  bit          bridge_reg_reset;
  longint      bridge_reg_enter_cycle;
  int          reg_low_edges;
  int          reg_high_edges;
  int          reg_bridge_low_edges;
  int          reg_bridge_high_edges;
  bit [31:0]   scratch_model;

  access_t     reg_queue [$];
  access_t     access;
  bit          access_active;
  bit          access_reset_seen;
  bit          access_abandon;
  realtime     access_start;
  longint      access_taken_cycle;            // reg_clk edge at which the bridge takes the access
  bit          access_register_reset;         // the register domain entered reset during the access
  int          access_age;
  bit [31:0]   snap_commands;
  bit [31:0]   snap_groups_lower;
  int          snap_compute_resets;
  bit          snap_quiet;
  int          next_access_id;
  int          reg_gap_pct;
  bit [31:0]   reg_result [int];
  bit          reg_done [int];
  bit          seen_reg_ack;
  logic [31:0] seen_reg_rdata;
  int          register_accesses;

  // HELPERS
  function automatic void fail(string message);
    $display("[%0.3f ns] BENCH FAIL (%s): %s", $realtime, test_name, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    if (verbose) $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit [287:0] random288();
    bit [287:0] value;
    for (int i = 0; i < 9; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic int random_group();
    return int'($urandom % 256);
  endfunction

  function automatic bit [7:0] operand();
    if (data_mode == 2) return $urandom % 2 ? 8'h80 : 8'h81;
    if (data_mode == 1) begin
      case ($urandom % 6)
        0: return 8'h80;
        1: return 8'h81;
        2: return 8'hFF;
        3: return 8'h01;
        4: return 8'h7F;
        default: return 8'h00;
      endcase
    end
    return 8'($urandom);
  endfunction

  function automatic bit is_bridged(bit [5:0] addr);
    return addr >= ADDR_STATUS && addr <= ADDR_COMMANDS;
  endfunction

  function automatic string reg_name(bit [5:0] addr);
    case (addr)
      ADDR_ID: return "ID";
      ADDR_SCRATCH: return "SCRATCH";
      ADDR_STATUS: return "STATUS";
      ADDR_ERROR: return "ERROR";
      ADDR_GROUPS: return "GROUPS";
      ADDR_COMMANDS: return "COMMANDS";
      default: return $sformatf("address 0x%02h", addr);
    endcase
  endfunction

  // COMMAND ENCODING
  // Unused bits carry random values because the unit must ignore them.
  function automatic bit [63:0] load_a_command(int bank, int base, int count);
    bit [63:0] command = random64();
    command[63:60] = OP_LOAD_A;
    command[48] = bank[0];
    command[15:8] = 8'(count - 1);
    command[7:0] = 8'(base);
    return command;
  endfunction

  function automatic bit [63:0] load_b_command(int base, int count);
    bit [63:0] command = random64();
    command[63:60] = OP_LOAD_B;
    command[15:8] = 8'(count - 1);
    command[7:0] = 8'(base);
    return command;
  endfunction

  function automatic bit [63:0] compute_command(int bank, int a_base, int b_base, int count);
    bit [63:0] command = random64();
    command[63:60] = OP_COMPUTE;
    command[48] = bank[0];
    command[23:16] = 8'(b_base);
    command[15:8] = 8'(count - 1);
    command[7:0] = 8'(a_base);
    return command;
  endfunction

  function automatic bit [63:0] drain_command();
    bit [63:0] command = random64();
    command[63:60] = OP_DRAIN;
    return command;
  endfunction

  function automatic bit [63:0] reserved_command(int opcode);
    bit [63:0] command = random64();
    command[63:60] = 4'(opcode);
    return command;
  endfunction

  function automatic int random_reserved_opcode();
    int code = int'($urandom % 12);
    return code == 0 ? 0 : code + 4;
  endfunction

  // MODEL
  function automatic bit [511:0] new_a_beat();
    bit [511:0] beat = random512();
    if (data_mode != 0) begin
      for (int m = 0; m < ROWS; m++) begin
        beat[16*m +: 8] = operand();
        beat[16*m+8 +: 8] = operand();
      end
    end
    return beat;
  endfunction

  function automatic bit [511:0] new_b_beat();
    bit [511:0] beat = random512();
    if (data_mode != 0) begin
      for (int i = 0; i < 64; i++) beat[8*i +: 8] = operand();
    end
    return beat;
  endfunction

  function automatic void model_compute(int bank, int a_base, int b_base, int count);
    bit [159:0] a;
    bit [511:0] b;
    int a_group;
    int b_group;
    int i0;
    int i1;
    byte v0;
    byte v1;
    byte b0;
    byte b1;
    for (int k = 0; k < count; k++) begin
      a_group = (a_base + k) % 256;
      b_group = (b_base + k) % 256;
      if (!a_known[bank][a_group] || !b_known[b_group])
        fail($sformatf("bench error: COMPUTE reads A bank %0d group %0d or B group %0d, which were never loaded",
                       bank, a_group, b_group));
      a = a_store[bank][a_group];
      b = b_store[b_group];
      for (int m = 0; m < ROWS; m++) begin
        v0 = a[16*m +: 8];
        v1 = a[16*m+8 +: 8];
        i0 = int'(a[128+4*m +: 2]);
        i1 = int'(a[130+4*m +: 2]);
        for (int n = 0; n < COLUMNS; n++) begin
          b0 = b[128*i0 + 8*n +: 8];
          b1 = b[128*i1 + 8*n +: 8];
          acc[m][n] += int'(v0) * int'(b0) + int'(v1) * int'(b1);
        end
      end
    end
  endfunction

  // Beat 2j holds rows 0 to 3 and beat 2j+1 rows 4 to 7 of column COLUMNS-1-j.
  function automatic void model_drain(int id);
    drain_beat_t beat;
    int column;
    drain_groups[id] = model_groups;
    drain_ahead[id] = groups_since_drain;
    groups_since_drain = 0;
    if (!pending_compute) begin
      empty_drain_id = id;
      empty_drain_taken = $realtime;
      empty_drain_seen = -1.0;
    end
    pending_compute = 1'b0;
    for (int j = 0; j < COLUMNS; j++) begin
      column = COLUMNS - 1 - j;
      for (int half = 0; half < 2; half++) begin
        beat.data = {acc[4*half+3][column], acc[4*half+2][column], acc[4*half+1][column], acc[4*half][column]};
        beat.drain = id;
        beat.index = 2 * j + half;
        expected_beats.push_back(beat);
      end
    end
    for (int m = 0; m < ROWS; m++)
      for (int n = 0; n < COLUMNS; n++)
        acc[m][n] = 0;
  endfunction

  // Commands act in port order: the conflict rules make the unit's result equal to that order.
  function automatic void model_take(command_t command);
    bit [3:0] opcode = command.data[63:60];
    int count = int'(command.data[15:8]) + 1;
    int base = int'(command.data[7:0]);
    int bank = int'(command.data[48]);
    bit [511:0] beat;
    accept_cycle[command.id] = cycle;
    model_commands++;
    commands_taken++;
    last_activity = $realtime;
    case (opcode)
      OP_LOAD_A: begin
        for (int k = 0; k < count; k++) begin
          beat = new_a_beat();
          a_store[bank][(base + k) % 256] = beat[159:0];
          a_known[bank][(base + k) % 256] = 1'b1;
          ld_queue.push_back(beat);
          ld_owner.push_back(command.id);
        end
      end
      OP_LOAD_B: begin
        for (int k = 0; k < count; k++) begin
          beat = new_b_beat();
          b_store[(base + k) % 256] = beat;
          b_known[(base + k) % 256] = 1'b1;
          ld_queue.push_back(beat);
          ld_owner.push_back(command.id);
        end
      end
      OP_COMPUTE: begin
        model_compute(bank, base, int'(command.data[23:16]), count);
        model_groups += 32'(count);
        groups_since_drain += count;
        pending_compute = 1'b1;
      end
      OP_DRAIN: model_drain(command.id);
      default: last_reserved = $realtime;
    endcase
    note($sformatf("command #%0d %h taken", command.id, command.data));
  endfunction

  function automatic void clear_model_banks();
    for (int g = 0; g < 256; g++) begin
      a_known[0][g] = 1'b0;
      a_known[1][g] = 1'b0;
      b_known[g] = 1'b0;
    end
  endfunction

  function automatic void clear_plan_banks();
    for (int g = 0; g < 256; g++) begin
      plan_a_known[0][g] = 1'b0;
      plan_a_known[1][g] = 1'b0;
      plan_b_known[g] = 1'b0;
    end
  endfunction

  // Everything taken before the domain entered reset is discarded.
  function automatic void enter_compute_reset();
    compute_reset = 1'b1;
    compute_checked = 1'b1;
    compute_resets++;
    compute_enter_time = $realtime;
    groups_at_reset = model_groups;
    commands_at_reset = model_commands;
    cmd_queue.delete();
    ld_queue.delete();
    ld_owner.delete();
    expected_beats.delete();
    for (int m = 0; m < ROWS; m++)
      for (int n = 0; n < COLUMNS; n++)
        acc[m][n] = 0;
    clear_model_banks();
    model_commands = 0;
    model_groups = 0;
    groups_lower = 0;
    pending_compute = 1'b0;
    groups_since_drain = 0;
    drain_wait = 0;
    last_reserved = -1.0;
    last_clear_start = $realtime;
    last_clear_ack = $realtime;
    empty_drain_id = -1;
    empty_drain_taken = -1.0;
    empty_drain_seen = -1.0;
    last_empty_clear_start = $realtime;
    last_empty_clear_ack = $realtime;
    hold_due = 1'b0;
    note("compute domain in reset");
  endfunction

  function automatic void leave_compute_reset();
    compute_reset = 1'b0;
    exit_first_cycle = 1'b1;
    compute_exit_cycle = cycle;
    last_activity = $realtime;
    note("compute domain out of reset");
  endfunction

  function automatic bit compute_quiet();
    return compute_checked && !compute_reset && cmd_queue.size() == 0 && ld_queue.size() == 0 &&
           expected_beats.size() == 0 && !pending_compute &&
           ($realtime - last_activity) >= SETTLE_CYCLES * period_ns;
  endfunction

  // COMPUTE DOMAIN
  // Transfers are taken at the rising edge from the values sampled late in the cycle before it.
  function automatic void take_command();
    command_t command;
    if (cmd_queue.size() == 0 || cmd_queue[0].data != cmd_data)
      fail("bench error: the command port is out of step with its queue");
    command = cmd_queue.pop_front();
    model_take(command);
  endfunction

  function automatic void take_beat();
    int id;
    if (ld_queue.size() == 0 || ld_queue[0] != ld_data)
      fail("bench error: the load port is out of step with its queue");
    void'(ld_queue.pop_front());
    id = ld_owner.pop_front();
    if (!first_beat_cycle.exists(id)) first_beat_cycle[id] = cycle;
    last_beat_cycle[id] = cycle;
    beats_loaded++;
    last_activity = $realtime;
  endfunction

  function automatic void take_drain_beat();
    drain_beat_t beat;
    beat = expected_beats.pop_front();
    last_beat_cycle[beat.drain] = cycle;
    beats_drained++;
    last_activity = $realtime;
  endfunction

  function automatic void compute_edge();
    cycle++;
    clk_rise_before = clk_rise;
    clk_rise = $realtime;
    if (compute_checked && !compute_reset) begin
      if (cmd_valid === 1'b1 && seen_cmd_ready) take_command();
      if (ld_valid === 1'b1 && seen_ld_ready) take_beat();
      if (seen_dr_valid && dr_ready === 1'b1) take_drain_beat();
    end

    // Compute domain reset, entered and left at the second edge with the pin low or high
    if (rst_n !== 1'b1) begin
      rst_high_edges = 0;
      if (rst_low_edges < 2) rst_low_edges++;
      if (rst_low_edges == 2 && !compute_reset) enter_compute_reset();
    end else begin
      rst_low_edges = 0;
      if (rst_high_edges < 2) rst_high_edges++;
      if (rst_high_edges == 2 && compute_reset) leave_compute_reset();
    end

    // Compute end of the register bridge, reset by either pin
    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1) begin
      bridge_high_edges = 0;
      if (bridge_low_edges < 2) bridge_low_edges++;
      if (bridge_low_edges == 2 && !bridge_compute_reset) begin
        bridge_compute_reset = 1'b1;
        bridge_compute_enter_time = $realtime;
      end
    end else begin
      bridge_low_edges = 0;
      if (bridge_high_edges < 2) bridge_high_edges++;
      if (bridge_high_edges == 2) bridge_compute_reset = 1'b0;
    end
  endfunction

  function automatic void compute_drive();
    pre_cmd_ready = cmd_ready === 1'b1;
    pre_ld_ready = ld_ready === 1'b1;
    pre_dr_valid = dr_valid === 1'b1;

    // Command port
    if (compute_checked && compute_reset) begin
      cmd_valid = offer_in_reset;
      cmd_data = random64();
    end else if (compute_checked && cmd_queue.size() != 0 && (exit_first_cycle || !chance(cmd_gap_pct))) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_queue[0].data;
    end else begin
      cmd_valid = 1'b0;
      cmd_data = random64();
    end

    // Load port
    if (compute_checked && compute_reset) begin
      ld_valid = offer_in_reset;
      ld_data = random512();
    end else if (compute_checked && ld_queue.size() != 0) begin
      ld_valid = !ld_hold && !chance(ld_gap_pct) && !(cycle >= ld_low_from && cycle < ld_low_to);
      ld_data = ld_valid ? ld_queue[0] : random512();
    end else begin
      ld_valid = compute_checked && ld_idle_valid && !ld_hold;
      ld_data = random512();
    end

    // Drain port
    dr_ready = !(dr_hold || (cycle >= dr_low_from && cycle < dr_low_to) || chance(dr_stall_pct));

    // Fill bus
    for (int d = FILL_DEPTH - 1; d > 0; d--) fill_history[d] = fill_history[d - 1];
    fill_history[0] = random288();
    fill_in = fill_history[0];
    fill_drives++;
  endfunction

  function automatic void check_drain_beat();
    drain_beat_t beat;
    int column;
    if (expected_beats.size() == 0) fail("dr_valid is high with no drain beat due");
    beat = expected_beats[0];
    if (beat.index == 0 && !first_beat_cycle.exists(beat.drain)) begin
      first_beat_cycle[beat.drain] = cycle;
      groups_lower = drain_groups[beat.drain];
      if (beat.drain == empty_drain_id) empty_drain_seen = $realtime;
    end
    column = COLUMNS - 1 - beat.index / 2;
    if (dr_data !== beat.data)
      fail($sformatf("drain beat %0d of DRAIN #%0d (column %0d, rows %0d to %0d): expected %h, seen %h",
                     beat.index, beat.drain, column, 4 * (beat.index % 2), 4 * (beat.index % 2) + 3,
                     beat.data, dr_data));
  endfunction

  function automatic void check_fill();
    for (int d = 0; d < FILL_DEPTH; d++)
      if (fill_out !== fill_history[d]) fill_match[d] = 1'b0;
    if (fill_out !== fill_history[2])
      fail($sformatf("fill_out is not fill_in of two cycles earlier: expected %h, seen %h", fill_history[2], fill_out));
  endfunction

  // A beat is offered whatever dr_ready does. The head beat is due once no earlier load waits for
  // beats, and the first beat of a DRAIN may also wait for the groups taken ahead of it. The bound
  // leaves room over the 13 cycles that the engine's take and the first two shifts were seen to need.
  function automatic void check_drain_due();
    drain_beat_t beat;
    int limit;
    if (seen_dr_valid || expected_beats.size() == 0) begin
      drain_wait = 0;
      return;
    end
    beat = expected_beats[0];
    if (ld_owner.size() != 0 && ld_owner[0] < beat.drain) begin
      drain_wait = 0;
      return;
    end
    drain_wait++;
    limit = DRAIN_DUE_CYCLES + (beat.index == 0 ? drain_ahead[beat.drain] : 0);
    if (drain_wait > limit)
      fail($sformatf("drain beat %0d of DRAIN #%0d not offered %0d cycles after it was due, expected within %0d whatever dr_ready does",
                     beat.index, beat.drain, drain_wait, limit));
  endfunction

  function automatic void compute_sample();
    seen_cmd_ready = cmd_ready === 1'b1;
    seen_ld_ready = ld_ready === 1'b1;
    seen_dr_valid = dr_valid === 1'b1;
    if (trace)
      $display("[%0.3f ns] cycle %0d rst_n %b cmd %b/%b ld %b/%b dr %b/%b reset %b", $realtime, cycle, rst_n,
               cmd_valid, cmd_ready, ld_valid, ld_ready, dr_valid, dr_ready, compute_reset);
    if (fill_drives > FILL_DEPTH) check_fill();
    if (!compute_checked) return;

    if ($isunknown({cmd_ready, ld_ready, dr_valid}))
      fail($sformatf("unknown handshake output: cmd_ready %b, ld_ready %b, dr_valid %b", cmd_ready, ld_ready, dr_valid));
    if (compute_reset) begin
      if (seen_cmd_ready || seen_ld_ready || seen_dr_valid)
        fail($sformatf("cmd_ready %b, ld_ready %b, dr_valid %b while the compute domain is in reset",
                       cmd_ready, ld_ready, dr_valid));
      hold_due = 1'b0;
    end else begin
      if (exit_first_cycle && !seen_cmd_ready) fail("cmd_ready is low in the first cycle after rst_n, with the queue empty");
      if (seen_cmd_ready != pre_cmd_ready) fail("cmd_ready changed within a cycle, with cmd_valid");
      if (seen_ld_ready != pre_ld_ready) fail("ld_ready changed within a cycle, with ld_valid");
      if (seen_ld_ready && ld_queue.size() == 0) fail("ld_ready is high while no load command is taking beats");
      if (seen_dr_valid != pre_dr_valid) fail("dr_valid changed within a cycle, with dr_ready");
      if (seen_dr_valid) check_drain_beat();
      else if (hold_due) fail("dr_valid fell while dr_ready was low");
      hold_due = seen_dr_valid && dr_ready !== 1'b1;
      check_drain_due();
    end
    exit_first_cycle = 1'b0;
  endfunction

  task automatic compute_domain();
    forever begin
      @(posedge clk);
      compute_edge();
      #(period_ns / 4.0);
      compute_drive();
      #(period_ns / 2.0);
      compute_sample();
    end
  endtask

  // REGISTER DOMAIN
  function automatic void check_count(string name, bit [31:0] value, bit [31:0] lower, bit [31:0] upper,
                                      bit [31:0] before_reset);
    if (compute_resets != snap_compute_resets || compute_reset) begin
      if (value > upper && value > before_reset)
        fail($sformatf("%s read %0d across a reset, above both %0d and %0d", name, value, upper, before_reset));
    end else if (value < lower || value > upper) begin
      fail($sformatf("%s read %0d, expected %0d to %0d", name, value, lower, upper));
    end
  endfunction

  function automatic void check_status(bit [31:0] value);
    if (value[31:7] != 0 || value[0] != (value[6:4] != 0) || value[6:4] > QUEUE_DEPTH)
      fail($sformatf("STATUS read %h, which is not a consistent value", value));
    if (snap_quiet && compute_quiet() && last_activity <= access_start && value != 0)
      fail($sformatf("STATUS read %h while the unit is idle", value));
  endfunction

  // A dropped command may take a few cycles to set ERROR, so only settled cases are judged.
  // An empty DRAIN sets its bit when the engine takes it, which the ports bound by the DRAIN's
  // transfer and its first beat.
  function automatic void check_error(bit [31:0] value);
    realtime margin = ERROR_MARGIN_CYCLES * period_ns;
    bit must_clear;
    bit must_set;
    if (value[31:2] != 0) fail($sformatf("ERROR read %h, with unused bits set", value));
    if (compute_resets != snap_compute_resets || compute_reset) return;
    must_clear = last_reserved < 0.0 || last_reserved + margin < last_clear_start;
    must_set = last_reserved >= 0.0 && last_reserved > last_clear_ack && last_reserved + margin < access_start;
    if (must_clear && value[0]) fail("ERROR.reserved is set with no reserved command since it was cleared");
    if (must_set && !value[0]) fail("ERROR.reserved is clear after a reserved command was dropped");

    must_clear = empty_drain_id < 0 || (empty_drain_seen >= 0.0 && empty_drain_seen < last_empty_clear_start);
    must_set = empty_drain_id >= 0 && empty_drain_taken > last_empty_clear_ack && empty_drain_seen >= 0.0 &&
               empty_drain_seen < access_start;
    if (must_clear && value[1])
      fail("ERROR.empty_drain is set with no DRAIN behind a DRAIN or rst_n since it was cleared");
    if (must_set && !value[1])
      fail($sformatf("ERROR.empty_drain is clear after DRAIN #%0d found no COMPUTE before it", empty_drain_id));
  endfunction

  function automatic void complete_access();
    if (!access.we) begin
      if ($isunknown(seen_reg_rdata)) fail($sformatf("read of %s returned %h", reg_name(access.addr), seen_reg_rdata));
      case (access.addr)
        ADDR_ID: if (seen_reg_rdata != ID_VALUE) fail($sformatf("ID read %h, expected %h", seen_reg_rdata, ID_VALUE));
        ADDR_SCRATCH:
          if (seen_reg_rdata != scratch_model)
            fail($sformatf("SCRATCH read %h, expected %h", seen_reg_rdata, scratch_model));
        ADDR_STATUS: check_status(seen_reg_rdata);
        ADDR_ERROR: check_error(seen_reg_rdata);
        ADDR_GROUPS: check_count("GROUPS", seen_reg_rdata, snap_groups_lower, model_groups, groups_at_reset);
        ADDR_COMMANDS: check_count("COMMANDS", seen_reg_rdata, snap_commands, model_commands, commands_at_reset);
        default:
          if (seen_reg_rdata != 0) fail($sformatf("read of unused %s gave %h", reg_name(access.addr), seen_reg_rdata));
      endcase
    end else begin
      case (access.addr)
        ADDR_SCRATCH: scratch_model = access.wdata;
        ADDR_ERROR: begin
          if (access.wdata[0]) begin
            if (access_start > last_clear_start) last_clear_start = access_start;
            last_clear_ack = $realtime;
          end
          if (access.wdata[1]) begin
            if (access_start > last_empty_clear_start) last_empty_clear_start = access_start;
            last_empty_clear_ack = $realtime;
          end
        end
        default: ;
      endcase
    end
    reg_result[access.id] = seen_reg_rdata;
    reg_done[access.id] = 1'b1;
    register_accesses++;
    access_active = 1'b0;
    note($sformatf("%s of %s acknowledged after %0d cycles, data %h", access.we ? "write" : "read",
                   reg_name(access.addr), access_age, seen_reg_rdata));
  endfunction

  // ID, SCRATCH and unused addresses never use the bridge, so only reg_rst_n holds them up.
  function automatic bit access_held(bit [5:0] addr);
    if (is_bridged(addr)) return reg_reset || bridge_reg_reset || compute_reset || bridge_compute_reset;
    return reg_reset;
  endfunction

  function automatic void enter_reg_reset();
    reg_reset = 1'b1;
    reg_checked = 1'b1;
    scratch_model = 0;
    if (access_active) begin
      access_reset_seen = 1'b1;
      access_register_reset = 1'b1;
    end
    note("register domain in reset");
  endfunction

  // A waiting access is taken again once the bridge's register end is out of reset, one edge later
  // when the register block still holds it as started.
  function automatic void leave_bridge_reg_reset();
    bit started = access_taken_cycle <= bridge_reg_enter_cycle && !access_register_reset;
    bridge_reg_reset = 1'b0;
    if (access_active && is_bridged(access.addr)) access_taken_cycle = reg_cycle + (started ? 2 : 1);
  endfunction

  function automatic void register_edge();
    bit was_reset = access_active && access_held(access.addr);
    reg_cycle++;
    if (reg_reset) reg_acted = 1'b1;
    if (reg_checked && access_active && reg_req === 1'b1 && seen_reg_ack) begin
      complete_access();
    end else if (access_active && reg_req === 1'b1) begin
      if (was_reset) begin
        access_age = 0;
        access_reset_seen = 1'b1;
      end else begin
        access_age++;
      end
    end

    // Register domain reset
    if (reg_rst_n !== 1'b1) begin
      reg_high_edges = 0;
      if (reg_low_edges < 2) reg_low_edges++;
      if (reg_low_edges == 2 && !reg_reset) enter_reg_reset();
    end else begin
      reg_low_edges = 0;
      if (reg_high_edges < 2) reg_high_edges++;
      if (reg_high_edges == 2 && reg_reset) reg_reset = 1'b0;
    end

    // Register end of the bridge, reset by either pin
    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1) begin
      reg_bridge_high_edges = 0;
      if (reg_bridge_low_edges < 2) reg_bridge_low_edges++;
      if (reg_bridge_low_edges == 2 && !bridge_reg_reset) begin
        bridge_reg_reset = 1'b1;
        bridge_reg_enter_cycle = reg_cycle;
      end
    end else begin
      reg_bridge_low_edges = 0;
      if (reg_bridge_high_edges < 2) reg_bridge_high_edges++;
      if (reg_bridge_high_edges == 2 && bridge_reg_reset) leave_bridge_reg_reset();
    end
  endfunction

  function automatic void start_access();
    access = reg_queue.pop_front();
    access_active = 1'b1;
    access_age = 0;
    access_start = $realtime;
    access_taken_cycle = reg_cycle + 1;
    access_register_reset = 1'b0;
    access_reset_seen = access_held(access.addr);
    snap_quiet = compute_quiet();
    snap_commands = model_commands;
    snap_groups_lower = snap_quiet ? model_groups : groups_lower;
    snap_compute_resets = compute_resets;
  endfunction

  function automatic void register_drive();
    if (access_active && access_abandon) begin
      access_active = 1'b0;
      reg_result[access.id] = 0;
      reg_done[access.id] = 1'b1;
      note($sformatf("access to %s abandoned", reg_name(access.addr)));
    end
    access_abandon = 1'b0;
    if (!access_active && reg_checked && !reg_reset && reg_queue.size() != 0 && !chance(reg_gap_pct)) start_access();
    reg_req = access_active;
    if (access_active) begin
      reg_we = access.we;
      reg_addr = access.addr;
      reg_wdata = access.wdata;
    end else begin
      reg_we = 1'($urandom);
      reg_addr = 6'($urandom);
      reg_wdata = $urandom();
    end
  endfunction

  function automatic void register_sample();
    seen_reg_ack = reg_ack === 1'b1;
    seen_reg_rdata = reg_rdata;
    if (!reg_checked) return;
    if ($isunknown(reg_ack)) fail("reg_ack is unknown");
    if (seen_reg_ack) begin
      if (reg_reset) fail("reg_ack is high while the register domain is in reset");
      if (!access_active) fail("reg_ack is high with no access requested");
      if (access_age == 0 && !access_reset_seen) fail("reg_ack rose in the cycle in which reg_req rose");
      if (access.we && seen_reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %h on the acknowledge of a write", seen_reg_rdata));
      if (is_bridged(access.addr)) begin
        // An access finished before the bridge's register end entered reset may still be acknowledged
        // in the cycle after that edge, and in no later cycle of the reset.
        if (bridge_reg_reset && reg_cycle != bridge_reg_enter_cycle)
          fail($sformatf("access to %s acknowledged while the bridge is in reset", reg_name(access.addr)));
        if (reg_cycle < access_taken_cycle + bridge_min_edges)
          fail($sformatf("access to %s acknowledged %0d reg_clk edges after the bridge took it, expected at least %0d",
                         reg_name(access.addr), reg_cycle - access_taken_cycle, bridge_min_edges));
        if ((compute_reset && compute_enter_time <= access_start) ||
            (bridge_compute_reset && bridge_compute_enter_time <= access_start))
          fail($sformatf("access to %s acknowledged although the compute end was in reset all along",
                         reg_name(access.addr)));
      end
    end else begin
      if (reg_acted && seen_reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %h outside an acknowledge", seen_reg_rdata));
      if (access_active && access_age >= ((is_bridged(access.addr) || access_reset_seen) ? REG_LATENCY : 1))
        fail($sformatf("%s of %s not acknowledged after %0d reg_clk cycles", access.we ? "write" : "read",
                       reg_name(access.addr), access_age));
    end
  endfunction

  task automatic register_domain();
    forever begin
      @(posedge reg_clk);
      register_edge();
      #(REG_PERIOD_NS / 4.0);
      register_drive();
      #(REG_PERIOD_NS / 2.0);
      register_sample();
    end
  endtask

  // CLOCKS AND WATCHDOG
  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    reg_clk_start = $realtime;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  endtask

  task automatic watchdog();
    repeat (cycle_limit) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles: %0d commands, %0d load beats, %0d drain beats and %0d register accesses outstanding",
                   cycle_limit, cmd_queue.size(), ld_queue.size(), expected_beats.size(),
                   reg_queue.size() + int'(access_active)));
  endtask

  // SEQUENCE HELPERS
  // Test steps act at the falling edge of clk, away from every sampling and driving point.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit on_reg_clk_edge();
    real since = $realtime - reg_clk_start;
    real offset = since - REG_PERIOD_NS * $floor(since / REG_PERIOD_NS + 0.5);
    return reg_clk_start >= 0.0 && offset > -0.0005 && offset < 0.0005;
  endfunction

  // A reset pin that changes at a rising reg_clk edge has no defined first edge at the register end,
  // so the change moves an eighth of a clk cycle later. The release of a pulse waits as long as its
  // fall did, to keep the low time.
  task automatic off_reg_clk_edge(inout real delay);
    if (delay > 0.0) #(delay);
    if (on_reg_clk_edge()) begin
      #(period_ns / 8.0);
      delay += period_ns / 8.0;
    end
  endtask

  function automatic int send(bit [63:0] data);
    command_t command;
    command.data = data;
    command.id = next_id++;
    cmd_queue.push_back(command);
    return command.id;
  endfunction

  task automatic wait_idle();
    while (cmd_queue.size() != 0 || ld_queue.size() != 0 || expected_beats.size() != 0) begin
      @(negedge clk);
      if ($realtime - last_activity > 5000 * period_ns && !dr_hold && !ld_hold)
        fail($sformatf("no transfer for 5000 cycles: %0d commands, %0d load beats and %0d drain beats outstanding",
                       cmd_queue.size(), ld_queue.size(), expected_beats.size()));
    end
    cycles(SETTLE_CYCLES);
  endtask

  task automatic wait_out_of_reset();
    longint start = cycle;
    while (rst_n !== 1'b1 || reg_rst_n !== 1'b1 || compute_reset || bridge_compute_reset || reg_reset ||
           bridge_reg_reset) begin
      @(negedge clk);
      if (cycle - start > 2000) fail("a domain stays in reset");
    end
  endtask

  function automatic int reg_start(bit we, bit [5:0] addr, bit [31:0] wdata);
    access_t request;
    request.we = we;
    request.addr = addr;
    request.wdata = wdata;
    request.id = next_access_id++;
    reg_queue.push_back(request);
    return request.id;
  endfunction

  task automatic reg_wait(int id, output bit [31:0] data);
    longint start = reg_cycle;
    while (!reg_done.exists(id)) begin
      @(negedge reg_clk);
      if (reg_cycle - start > 1000) fail($sformatf("register access %0d never completed", id));
    end
    data = reg_result[id];
    @(negedge clk);
  endtask

  task automatic reg_read(bit [5:0] addr, output bit [31:0] data);
    int id = reg_start(1'b0, addr, $urandom());
    reg_wait(id, data);
  endtask

  task automatic reg_write(bit [5:0] addr, bit [31:0] data);
    bit [31:0] ignored;
    int id = reg_start(1'b1, addr, data);
    reg_wait(id, ignored);
  endtask

  task automatic expect_reg(bit [5:0] addr, bit [31:0] expected);
    bit [31:0] value;
    reg_read(addr, value);
    if (value != expected) fail($sformatf("%s read %h, expected %h", reg_name(addr), value, expected));
  endtask

  task automatic reg_idle();
    longint start = reg_cycle;
    while (reg_queue.size() != 0 || access_active) begin
      @(negedge reg_clk);
      if (reg_cycle - start > 2000) fail("register accesses never completed");
    end
    @(negedge clk);
  endtask

  // Time to fill and empty the whole unit: every group of both A banks and of B
  task automatic load_all();
    void'(send(load_b_command(random_group(), 256)));
    void'(send(load_a_command(0, random_group(), 256)));
    void'(send(load_a_command(1, random_group(), 256)));
    for (int g = 0; g < 256; g++) begin
      plan_a_known[0][g] = 1'b1;
      plan_a_known[1][g] = 1'b1;
      plan_b_known[g] = 1'b1;
    end
    wait_idle();
  endtask

  // Cycles from taking the first command to the first beat of the closing DRAIN
  task automatic measure(input bit [63:0] commands [$], output longint span);
    int first = next_id;
    int last = -1;
    foreach (commands[i]) last = send(commands[i]);
    wait_idle();
    if (!accept_cycle.exists(first) || !first_beat_cycle.exists(last)) fail("bench error: a measured stream lost its ends");
    span = first_beat_cycle[last] - accept_cycle[first];
    note($sformatf("stream of %0d commands spans %0d cycles", commands.size(), span));
  endtask

  // COMPUTEs of 256 groups on alternating banks, each behind a LOAD_A of its bank
  task automatic pingpong(int computes, output longint span);
    bit [63:0] commands [$];
    int bank = 0;
    commands.push_back(compute_command(bank, random_group(), random_group(), 256));
    for (int i = 1; i < computes; i++) begin
      bank = 1 - bank;
      commands.push_back(load_a_command(bank, random_group(), 256));
      commands.push_back(compute_command(bank, random_group(), random_group(), 256));
    end
    commands.push_back(drain_command());
    measure(commands, span);
  endtask

  // One command of a random stream. COMPUTEs read only groups that earlier loads wrote.
  function automatic void random_command(int max_count, int reserved_pct);
    int choice = int'($urandom % 100);
    int bank = int'($urandom % 2);
    int a_base = random_group();
    int b_base = random_group();
    int count = 1 + int'($urandom % max_count);
    int usable = 0;
    if (chance(3)) count = 256;
    if (choice < reserved_pct) begin
      void'(send(reserved_command(random_reserved_opcode())));
    end else if (choice < 14) begin
      void'(send(drain_command()));
    end else if (choice < 34) begin
      void'(send(load_a_command(bank, a_base, count)));
      for (int k = 0; k < count; k++) plan_a_known[bank][(a_base + k) % 256] = 1'b1;
    end else if (choice < 44) begin
      void'(send(load_b_command(b_base, count)));
      for (int k = 0; k < count; k++) plan_b_known[(b_base + k) % 256] = 1'b1;
    end else begin
      while (usable < count && plan_a_known[bank][(a_base + usable) % 256] && plan_b_known[(b_base + usable) % 256])
        usable++;
      if (usable > 0) begin
        void'(send(compute_command(bank, a_base, b_base, usable)));
      end else if (!plan_a_known[bank][a_base]) begin
        void'(send(load_a_command(bank, a_base, count)));
        for (int k = 0; k < count; k++) plan_a_known[bank][(a_base + k) % 256] = 1'b1;
      end else begin
        void'(send(load_b_command(b_base, count)));
        for (int k = 0; k < count; k++) plan_b_known[(b_base + k) % 256] = 1'b1;
      end
    end
  endfunction

  // A small block loaded, computed and drained against the model
  task automatic block_check();
    int bank = int'($urandom % 2);
    int a_base = random_group();
    int b_base = random_group();
    int count = 1 + int'($urandom % 4);
    void'(send(load_a_command(bank, a_base, count)));
    void'(send(load_b_command(b_base, count)));
    void'(send(compute_command(bank, a_base, b_base, count)));
    void'(send(drain_command()));
    wait_idle();
  endtask

  // Accumulators left non-zero, both ERROR bits set, a COMPUTE taken since the last DRAIN and the
  // clock gates closed, for a reset to act on. The second DRAIN sets empty_drain whatever came before.
  task automatic prepare_state();
    int bank = int'($urandom % 2);
    int a_base = random_group();
    int b_base = random_group();
    int count = 1 + int'($urandom % 3);
    void'(send(drain_command()));
    void'(send(drain_command()));
    void'(send(load_a_command(bank, a_base, count)));
    void'(send(load_b_command(b_base, count)));
    void'(send(compute_command(bank, a_base, b_base, count)));
    void'(send(reserved_command(random_reserved_opcode())));
    wait_idle();
    cycles(24);
  endtask

  function automatic int reg_reset_cycles();
    return int'($ceil(REG_RST_CYCLES * REG_PERIOD_NS / period_ns));
  endfunction

  // Drives one reset of the given kind. The first command after rst_n is offered from the first
  // cycle out of reset, and its id is returned so that the caller can check when it was taken.
  task automatic pulse_reset(int kind, int extra, int stagger, bit [63:0] first_command, output int first_id);
    real delay = 0.0;
    real reg_delay = 0.0;
    first_id = -1;
    case (kind)
      RESET_COMPUTE: begin
        off_reg_clk_edge(delay);
        rst_n = 1'b0;
        cycles(RST_CYCLES + extra);
        off_reg_clk_edge(delay);
        rst_n = 1'b1;
        first_id = send(first_command);
      end
      RESET_REGISTER: begin
        off_reg_clk_edge(delay);
        reg_rst_n = 1'b0;
        cycles(reg_reset_cycles() + extra);
        off_reg_clk_edge(delay);
        reg_rst_n = 1'b1;
        void'(reg_start(1'b0, ADDR_ID, $urandom()));
      end
      RESET_BOTH: begin
        off_reg_clk_edge(delay);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        cycles((RST_CYCLES > reg_reset_cycles() ? RST_CYCLES : reg_reset_cycles()) + extra);
        off_reg_clk_edge(delay);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        first_id = send(first_command);
        void'(reg_start(1'b0, ADDR_ID, $urandom()));
      end
      default: begin
        // Staggered: a positive stagger puts rst_n first, a negative one reg_rst_n first
        fork
          begin
            if (stagger < 0) cycles(-stagger);
            off_reg_clk_edge(delay);
            rst_n = 1'b0;
            cycles(RST_CYCLES + extra);
            off_reg_clk_edge(delay);
            rst_n = 1'b1;
            first_id = send(first_command);
          end
          begin
            if (stagger > 0) cycles(stagger);
            off_reg_clk_edge(reg_delay);
            reg_rst_n = 1'b0;
            cycles(reg_reset_cycles() + extra);
            off_reg_clk_edge(reg_delay);
            reg_rst_n = 1'b1;
            void'(reg_start(1'b0, ADDR_ID, $urandom()));
          end
        join
      end
    endcase
    if (kind != RESET_REGISTER) clear_plan_banks();
  endtask

  task automatic check_first_command(int first_id);
    if (first_id < 0) return;
    if (!accept_cycle.exists(first_id))
      fail("the command offered in the first cycle after rst_n was never taken");
    if (accept_cycle[first_id] != compute_exit_cycle + 1)
      fail($sformatf("the command offered in the first cycle after rst_n was taken %0d cycles late",
                     accept_cycle[first_id] - compute_exit_cycle - 1));
  endtask

  task automatic check_registers();
    bit [31:0] value;
    expect_reg(ADDR_SCRATCH, scratch_model);
    reg_read(ADDR_ERROR, value);
    expect_reg(ADDR_GROUPS, model_groups);
    expect_reg(ADDR_COMMANDS, model_commands);
    expect_reg(ADDR_STATUS, 32'd0);
  endtask

  // One register access of the given kind, with write data that a stray write would reveal
  function automatic int swept_access(int kind);
    case (kind % 6)
      0: return reg_start(1'b0, ADDR_GROUPS, $urandom());
      1: return reg_start(1'b0, ADDR_ERROR, 32'hFFFF_FFFF);
      2: return reg_start(1'b1, ADDR_ERROR, 32'h0000_0001);
      3: return reg_start(1'b1, ADDR_SCRATCH, $urandom());
      4: return reg_start(1'b0, ADDR_COMMANDS, 32'hFFFF_FFFF);
      default: return reg_start(1'b0, ADDR_ID, $urandom());
    endcase
  endfunction

  // A reset placed `offset` clk cycles after a register access starts (before it when negative)
  task automatic reset_across_access(int kind, int offset, int stagger, bit full_check);
    int access_id;
    int first_id;
    bit [31:0] value;
    prepare_state();
    fork
      begin
        if (offset > 0) cycles(offset);
        pulse_reset(kind, 0, stagger, load_b_command(random_group(), 1), first_id);
      end
      begin
        if (offset < 0) cycles(-offset);
        access_id = swept_access(offset + 64);
      end
    join
    reg_wait(access_id, value);
    wait_out_of_reset();
    reg_idle();
    check_first_command(first_id);
    block_check();
    if (full_check) check_registers();
  endtask

  // A compute-domain read held across rst_n, raised before the reset or during it. Lengths of 32 to
  // 39 cycles release the pin at every clk phase of reg_clk, and the register end's edge count in
  // reset with either parity.
  task automatic reset_under_held_read(int extra, bit during);
    int access_id;
    int first_id;
    bit [31:0] value;
    if (during) begin
      fork
        pulse_reset(RESET_COMPUTE, extra, 0, drain_command(), first_id);
        begin
          cycles(12);
          access_id = reg_start(1'b0, 6'(ADDR_STATUS + extra % 4), $urandom());
        end
      join
    end else begin
      access_id = reg_start(1'b0, 6'(ADDR_STATUS + extra % 4), $urandom());
      while (!access_active) cycles(1);
      cycles(1);
      pulse_reset(RESET_COMPUTE, extra, 0, drain_command(), first_id);
    end
    reg_wait(access_id, value);
    wait_out_of_reset();
    wait_idle();
    check_first_command(first_id);
  endtask

  // Traffic on every port with a reset in the middle of it
  task automatic reset_in_traffic(int kind, int offset);
    int bank = int'($urandom % 2);
    int a_base = random_group();
    int b_base = random_group();
    int first_id;
    bit [31:0] value;
    cmd_gap_pct = 10;
    dr_stall_pct = 25;
    void'(send(load_a_command(bank, a_base, 40)));
    void'(send(load_b_command(b_base, 40)));
    void'(send(compute_command(bank, a_base, b_base, 40)));
    void'(send(drain_command()));
    void'(send(load_a_command(1 - bank, a_base, 40)));
    void'(send(compute_command(1 - bank, a_base, b_base, 40)));
    void'(send(drain_command()));
    void'(reg_start(1'b0, ADDR_GROUPS, $urandom()));
    void'(reg_start(1'b1, ADDR_SCRATCH, $urandom()));
    void'(reg_start(1'b0, ADDR_COMMANDS, $urandom()));
    cycles(offset);
    pulse_reset(kind, int'($urandom % 4), int'($urandom % 41) - 20, load_b_command(b_base, 2), first_id);
    wait_out_of_reset();
    reg_idle();
    wait_idle();
    cmd_gap_pct = 0;
    dr_stall_pct = 0;
    check_first_command(first_id);
    block_check();
    check_registers();
  endtask

  // ERROR must stay set across a reset that no access to it overlaps. One or two earlier writes of 3
  // leave the bridge's toggles and write data in either state, which a stray replay would reuse.
  // After rst_n a DRAIN that is the first compute-engine command sets empty_drain again.
  task automatic stray_write_check(int kind, int writes);
    int first_id;
    for (int i = 0; i < writes; i++) reg_write(ADDR_ERROR, 32'd3);
    void'(send(reserved_command(random_reserved_opcode())));
    void'(send(drain_command()));
    void'(send(drain_command()));
    wait_idle();
    pulse_reset(kind, 0, 0, reserved_command(random_reserved_opcode()), first_id);
    wait_out_of_reset();
    if (kind != RESET_REGISTER) void'(send(drain_command()));
    wait_idle();
    cycles(30 * 4);
    check_first_command(first_id);
    expect_reg(ADDR_ERROR, 32'd3);
    expect_reg(ADDR_COMMANDS, model_commands);
    reg_write(ADDR_ERROR, 32'd3);
  endtask

  // RUNS
  task automatic run_workload();
    longint short_span;
    longint long_span;
    bit [31:0] id_value;
    real rate;
    int latency = -1;
    load_all();

    // Steady-state rate from two ping-pong streams that differ by eight computes
    pingpong(4, short_span);
    pingpong(12, long_span);
    rate = real'(2 * ROWS * COLUMNS * 256 * 8) / real'(long_span - short_span);

    // A B reload and drains between computes
    void'(send(compute_command(0, random_group(), random_group(), 256)));
    void'(send(load_b_command(random_group(), 256)));
    void'(send(compute_command(0, random_group(), random_group(), 256)));
    void'(send(drain_command()));
    void'(send(load_a_command(1, random_group(), 256)));
    void'(send(compute_command(0, random_group(), random_group(), 256)));
    void'(send(drain_command()));
    void'(send(compute_command(1, random_group(), random_group(), 256)));
    void'(send(drain_command()));
    wait_idle();

    reg_read(ADDR_ID, id_value);
    for (int d = 0; d < FILL_DEPTH; d++)
      if (fill_match[d]) latency = d;
    $display("FIGURE mults_per_cycle %0.2f", rate);
    $display("FIGURE columns %0d", id_value[7:0]);
    $display("FIGURE id_register %0d", id_value);
    $display("FIGURE fill_latency_cycles %0d", latency);
  endtask

  task automatic run_slots();
    bit [63:0] commands [$];
    longint one_span;
    longint two_span;
    longint short_span;
    longint long_span;
    longint plain_span;
    longint reload_span;
    longint one_group_span;
    longint one_group_gaps [2];
    int first;
    load_all();

    // Two COMPUTEs on one bank follow each other without a gap
    commands = {};
    commands.push_back(compute_command(0, 10, 20, 64));
    commands.push_back(drain_command());
    measure(commands, one_span);
    commands = {};
    commands.push_back(compute_command(0, 10, 20, 32));
    commands.push_back(compute_command(0, 42, 52, 32));
    commands.push_back(drain_command());
    measure(commands, two_span);
    if (two_span != one_span)
      fail($sformatf("two back-to-back COMPUTEs cost %0d idle slots, expected 0", two_span - one_span));

    // Ping-pong handover: two more LOAD_A and COMPUTE pairs add exactly 512 cycles
    pingpong(2, short_span);
    pingpong(4, long_span);
    if (long_span - short_span != 2 * 256)
      fail($sformatf("two ping-pong handovers cost %0d idle slots, expected 0", long_span - short_span - 2 * 256));

    // B reload between computes: exactly 256 idle slots
    commands = {};
    commands.push_back(compute_command(0, 100, 30, 64));
    commands.push_back(compute_command(1, 200, 60, 64));
    commands.push_back(drain_command());
    measure(commands, plain_span);
    commands = {};
    commands.push_back(compute_command(0, 100, 30, 64));
    commands.push_back(load_b_command(random_group(), 256));
    commands.push_back(compute_command(1, 200, 60, 64));
    commands.push_back(drain_command());
    measure(commands, reload_span);
    if (reload_span - plain_span != 256)
      fail($sformatf("a LOAD_B of 256 beats between computes cost %0d idle slots, expected 256", reload_span - plain_span));

    // One-group COMPUTE between DRAINs: the DRAIN_BEATS shift slots and one group slot
    if (cmd_gap_pct != 0 || cmd_queue.size() != 0 || ld_queue.size() != 0 || expected_beats.size() != 0)
      fail("bench error: the one-group streams need an idle unit and commands with no gaps");
    for (int bank = 0; bank < 2; bank++) begin
      first = next_id;
      commands = {};
      commands.push_back(compute_command(bank, 0, 0, 16));
      commands.push_back(drain_command());
      commands.push_back(compute_command(bank, 16, 16, 1));
      commands.push_back(drain_command());
      measure(commands, one_group_span);
      if (!first_beat_cycle.exists(first + 1) || !first_beat_cycle.exists(first + 3))
        fail($sformatf("a DRAIN around the one-group COMPUTE on bank %0d has no first beat", bank));
      if (!accept_cycle.exists(first + 3) || accept_cycle[first + 3] - accept_cycle[first] != 3)
        fail($sformatf("the one-group stream on bank %0d was not taken back to back", bank));
      one_group_gaps[bank] = first_beat_cycle[first + 3] - first_beat_cycle[first + 1];
      if (one_group_gaps[bank] != DRAIN_BEATS + 1)
        fail($sformatf("a one-group COMPUTE between DRAINs cost %0d idle slots, expected %0d", one_group_gaps[bank] - 1,
                       DRAIN_BEATS));
    end
    $display("idle slots: back-to-back %0d, ping-pong %0d, B reload %0d; one-group DRAIN gaps %0d and %0d cycles",
             two_span - one_span, long_span - short_span - 512, reload_span - plain_span, one_group_gaps[0],
             one_group_gaps[1]);
  endtask

  task automatic run_drain_load();
    bit [63:0] commands [$];
    longint plain_span;
    longint other_span;
    longint same_span;
    longint short_span;
    longint long_span;
    int first;
    load_all();

    // Reference: COMPUTE, DRAIN, COMPUTE, DRAIN on one bank
    commands = {};
    commands.push_back(compute_command(0, 5, 9, 256));
    commands.push_back(drain_command());
    commands.push_back(compute_command(0, 7, 3, 256));
    commands.push_back(drain_command());
    measure(commands, plain_span);

    // A LOAD_A to the other bank behind the DRAIN costs nothing and starts before the drain
    first = next_id;
    commands = {};
    commands.push_back(compute_command(0, 5, 9, 256));
    commands.push_back(drain_command());
    commands.push_back(load_a_command(1, random_group(), 256));
    commands.push_back(compute_command(1, 7, 3, 256));
    commands.push_back(drain_command());
    measure(commands, other_span);
    if (other_span != plain_span)
      fail($sformatf("a LOAD_A of the other bank behind a DRAIN cost %0d cycles, expected 0", other_span - plain_span));
    if (first_beat_cycle[first + 2] >= first_beat_cycle[first + 1])
      fail("a LOAD_A of the other bank behind a DRAIN did not start before the drain");

    // A LOAD_A to the bank just read overlaps the drain and costs 256 - 32 more slots
    first = next_id;
    commands = {};
    commands.push_back(compute_command(0, 5, 9, 256));
    commands.push_back(drain_command());
    commands.push_back(load_a_command(0, random_group(), 256));
    commands.push_back(compute_command(0, 7, 3, 256));
    commands.push_back(drain_command());
    measure(commands, same_span);
    if (same_span - plain_span != 256 - DRAIN_BEATS)
      fail($sformatf("a LOAD_A behind a DRAIN of its own bank cost %0d cycles, expected %0d",
                     same_span - plain_span, 256 - DRAIN_BEATS));
    if (first_beat_cycle[first + 2] > first_beat_cycle[first + 1] ||
        last_beat_cycle[first + 2] <= last_beat_cycle[first + 1])
      fail("a LOAD_A behind a DRAIN did not overlap the drain");

    // Blocks of LOAD_A, COMPUTE and DRAIN on alternating banks: 256 + 32 cycles a block
    for (int pass = 0; pass < 2; pass++) begin
      commands = {};
      for (int block = 0; block < (pass == 0 ? 2 : 4); block++) begin
        commands.push_back(load_a_command(block % 2, random_group(), 256));
        commands.push_back(compute_command(block % 2, random_group(), random_group(), 256));
        commands.push_back(drain_command());
      end
      if (pass == 0) measure(commands, short_span);
      else measure(commands, long_span);
    end
    if (long_span - short_span != 2 * (256 + DRAIN_BEATS))
      fail($sformatf("two blocks of LOAD_A, COMPUTE and DRAIN took %0d cycles, expected %0d",
                     long_span - short_span, 2 * (256 + DRAIN_BEATS)));
    $display("drain and load overlap: other bank %0d, same bank %0d, two blocks %0d cycles",
             other_span - plain_span, same_span - plain_span, long_span - short_span);
  endtask

  task automatic run_drain_stall();
    bit [63:0] commands [$];
    longint plain_span;
    longint drain_span;
    longint stream_span;
    longint base;
    longint drain_first;
    longint drain_last;
    int first;
    int runs = 0;
    load_all();

    // A DRAIN between computes costs exactly its 32 shift slots
    commands = {};
    commands.push_back(compute_command(1, 40, 80, 64));
    commands.push_back(compute_command(1, 104, 144, 64));
    commands.push_back(drain_command());
    measure(commands, plain_span);
    commands = {};
    commands.push_back(compute_command(1, 40, 80, 64));
    commands.push_back(drain_command());
    commands.push_back(compute_command(1, 104, 144, 64));
    commands.push_back(drain_command());
    measure(commands, drain_span);
    if (drain_span - plain_span != DRAIN_BEATS)
      fail($sformatf("a DRAIN between computes cost %0d idle slots, expected %0d", drain_span - plain_span, DRAIN_BEATS));

    // Reference timing of COMPUTE, DRAIN, COMPUTE, DRAIN with dr_ready high
    first = next_id;
    commands = {};
    commands.push_back(compute_command(0, 1, 2, 16));
    commands.push_back(drain_command());
    commands.push_back(compute_command(1, 3, 4, 16));
    commands.push_back(drain_command());
    measure(commands, stream_span);
    drain_first = first_beat_cycle[first + 1] - accept_cycle[first];
    drain_last = last_beat_cycle[first + 1] - accept_cycle[first];

    // dr_ready low for one cycle, then for eight, at every cycle of the first drain and the next compute
    for (longint offset = drain_first - 2; offset <= drain_last + 4; offset++) begin
      for (int length = 1; length <= 8; length += 7) begin
        if (length > 1 && offset % 2 != 0) continue;
        commands = {};
        commands.push_back(compute_command(0, 1, 2, 16));
        commands.push_back(drain_command());
        commands.push_back(compute_command(1, 3, 4, 16));
        commands.push_back(drain_command());
        // The first command is driven at the next rising edge and taken at the one after.
        base = cycle + 2;
        dr_low_from = base + offset;
        dr_low_to = base + offset + length;
        measure(commands, stream_span);
        if (accept_cycle[next_id - 4] != base) fail("bench error: the stream did not start when planned");
        runs++;
      end
    end
    dr_low_from = -1;
    dr_low_to = -1;
    $display("DRAIN cost %0d idle slots; %0d streams with dr_ready dropped in the overlap", drain_span - plain_span, runs);
  endtask

  task automatic run_backpressure();
    bit [63:0] value;
    cmd_gap_pct = 30;
    ld_gap_pct = 40;
    dr_stall_pct = 50;
    load_all();
    for (int i = 0; i < 40; i++) random_command(48, 0);
    void'(send(drain_command()));
    wait_idle();

    // dr_ready held low until the drain path is full, then released
    dr_hold = 1'b1;
    void'(send(compute_command(0, random_group(), random_group(), 64)));
    void'(send(drain_command()));
    void'(send(compute_command(1, random_group(), random_group(), 32)));
    void'(send(drain_command()));
    cycles(300);
    dr_hold = 1'b0;
    wait_idle();

    // Load port stalled for a long time in the middle of a load
    ld_hold = 1'b1;
    void'(send(load_a_command(1, 7, 64)));
    void'(send(compute_command(1, 7, random_group(), 64)));
    void'(send(drain_command()));
    cycles(200);
    ld_hold = 1'b0;
    wait_idle();
    cmd_gap_pct = 0;
    ld_gap_pct = 0;
    dr_stall_pct = 0;
  endtask

  task automatic run_commands();
    bit [31:0] value;
    int taken;
    int drain_id;
    load_all();

    // Address wrapping and the count limits
    data_mode = 1;
    void'(send(load_a_command(0, 250, 10)));
    void'(send(load_b_command(200, 100)));
    void'(send(compute_command(0, 251, 255, 8)));
    void'(send(compute_command(1, 255, 0, 1)));
    void'(send(drain_command()));
    void'(send(load_a_command(1, 255, 1)));
    void'(send(load_b_command(255, 1)));
    void'(send(compute_command(1, 255, 255, 1)));
    void'(send(drain_command()));
    void'(send(load_a_command(1, 17, 256)));
    void'(send(load_b_command(129, 256)));
    void'(send(compute_command(1, 200, 100, 256)));
    void'(send(compute_command(0, 0, 255, 256)));
    void'(send(drain_command()));
    wait_idle();
    data_mode = 0;
    expect_reg(ADDR_GROUPS, model_groups);
    expect_reg(ADDR_COMMANDS, model_commands);
    expect_reg(ADDR_ERROR, 32'd0);

    // Every reserved opcode is taken, dropped and flagged, and write 1 clears the flag
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 4) continue;
      void'(send(reserved_command(opcode)));
      wait_idle();
      expect_reg(ADDR_ERROR, 32'd1);
      reg_write(ADDR_ERROR, 32'hFFFF_FFFE);
      expect_reg(ADDR_ERROR, 32'd1);
      reg_write(ADDR_ERROR, 32'd1);
      expect_reg(ADDR_ERROR, 32'd0);
    end
    expect_reg(ADDR_COMMANDS, model_commands);
    expect_reg(ADDR_GROUPS, model_groups);

    // Reserved commands inside a stream change nothing else
    for (int i = 0; i < 12; i++) random_command(32, 25);
    void'(send(drain_command()));
    wait_idle();
    expect_reg(ADDR_COMMANDS, model_commands);
    expect_reg(ADDR_GROUPS, model_groups);
    reg_write(ADDR_ERROR, 32'd3);

    // The queue holds four commands behind a load that gets no beats
    ld_hold = 1'b1;
    void'(send(load_a_command(1, 0, 4)));
    for (int i = 0; i < 8; i++) void'(send(load_b_command(i, 1)));
    cycles(60);
    taken = 9 - cmd_queue.size();
    if (taken < QUEUE_DEPTH || taken > QUEUE_DEPTH + 1)
      fail($sformatf("%0d commands were taken behind a stalled load, expected %0d or %0d", taken, QUEUE_DEPTH, QUEUE_DEPTH + 1));
    if (seen_cmd_ready) fail("cmd_ready is high with the queue full");
    reg_read(ADDR_STATUS, value);
    if (!value[1] || value[2] || value[3] || value[6:4] < taken - 1 || value[6:4] > taken)
      fail($sformatf("STATUS read %h with a load stalled and %0d commands taken", value, taken));
    ld_hold = 1'b0;
    wait_idle();

    // A COMPUTE and DRAIN pass a load that gets no beats, and a reserved command waits for nothing
    ld_hold = 1'b1;
    void'(send(load_a_command(1, 0, 8)));
    void'(send(compute_command(0, random_group(), random_group(), 64)));
    drain_id = send(drain_command());
    void'(send(load_b_command(0, 8)));
    void'(send(reserved_command(random_reserved_opcode())));
    for (int i = 0; i < 400 && expected_beats.size() + cmd_queue.size() != 0; i++) cycles(1);
    if (!last_beat_cycle.exists(drain_id) || expected_beats.size() != 0)
      fail("a COMPUTE and DRAIN waited for a LOAD_A of the other bank");
    cycles(ERROR_MARGIN_CYCLES);
    expect_reg(ADDR_ERROR, 32'd1);
    ld_hold = 1'b0;
    wait_idle();
    expect_reg(ADDR_COMMANDS, model_commands);
    expect_reg(ADDR_GROUPS, model_groups);

    // Loads behind many short COMPUTEs of their banks, with the compute engine held by a full drain path
    for (int pass = 0; pass < 2; pass++) begin
      dr_hold = pass == 1;
      void'(send(compute_command(0, random_group(), random_group(), 40)));
      void'(send(drain_command()));
      for (int i = 0; i < 12; i++) void'(send(compute_command(i % 2, random_group(), random_group(), 1 + i % 3)));
      void'(send(load_b_command(random_group(), 6)));
      void'(send(load_a_command(0, random_group(), 9)));
      void'(send(load_a_command(1, random_group(), 9)));
      for (int i = 0; i < 10; i++) void'(send(compute_command(i % 2, random_group(), random_group(), 2)));
      void'(send(drain_command()));
      cycles(150);
      dr_hold = 1'b0;
      wait_idle();
    end

    // Accumulators wrap modulo 2^32: products of at least 16129 over 67,072 groups pass 2^31
    data_mode = 2;
    void'(send(load_a_command(0, 0, 256)));
    void'(send(load_b_command(0, 256)));
    data_mode = 0;
    for (int i = 0; i < 262; i++) void'(send(compute_command(0, i, 255 - i, 256)));
    void'(send(drain_command()));
    wait_idle();
    expect_reg(ADDR_GROUPS, model_groups);
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] pattern;
    int ids [$];

    // Register block reset values and the ID
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_SCRATCH, 32'd0);
    expect_reg(ADDR_ERROR, 32'd0);
    expect_reg(ADDR_GROUPS, 32'd0);
    expect_reg(ADDR_COMMANDS, 32'd0);
    expect_reg(ADDR_STATUS, 32'd0);

    // SCRATCH holds any pattern, and read-only registers ignore writes
    for (int i = 0; i < 5; i++) begin
      pattern = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : i == 2 ? 32'hA5A5_5A5A : i == 3 ? 32'h5A5A_A5A5 : $urandom();
      reg_write(ADDR_SCRATCH, pattern);
      expect_reg(ADDR_SCRATCH, pattern);
    end
    reg_write(ADDR_ID, $urandom());
    expect_reg(ADDR_ID, ID_VALUE);
    reg_write(ADDR_STATUS, $urandom());
    reg_write(ADDR_GROUPS, $urandom());
    reg_write(ADDR_COMMANDS, $urandom());
    expect_reg(ADDR_GROUPS, 32'd0);
    expect_reg(ADDR_COMMANDS, 32'd0);
    expect_reg(ADDR_STATUS, 32'd0);

    // Unused addresses read 0 and ignore writes
    for (int addr = 6; addr < 64; addr++) begin
      reg_write(6'(addr), $urandom());
      expect_reg(6'(addr), 32'd0);
    end
    expect_reg(ADDR_SCRATCH, scratch_model);

    // Back-to-back accesses with reg_req held high between them
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: ids.push_back(reg_start(1'b1, ADDR_SCRATCH, $urandom()));
        1: ids.push_back(reg_start(1'b0, ADDR_SCRATCH, $urandom()));
        2: ids.push_back(reg_start(1'b0, ADDR_COMMANDS, $urandom()));
        default: ids.push_back(reg_start(1'b0, ADDR_ID, $urandom()));
      endcase
    end
    foreach (ids[i]) reg_wait(ids[i], value);

    // Counters, the error flag and STATUS while the engines work
    load_all();
    expect_reg(ADDR_COMMANDS, 32'd3);
    void'(send(compute_command(0, random_group(), random_group(), 256)));
    cycles(4);
    reg_read(ADDR_STATUS, value);
    if (!value[2]) fail($sformatf("STATUS read %h during a COMPUTE, with the compute engine bit clear", value));
    reg_read(ADDR_GROUPS, value);
    wait_idle();
    cycles(300);
    expect_reg(ADDR_GROUPS, 32'd256);
    void'(send(drain_command()));
    wait_idle();
    expect_reg(ADDR_STATUS, 32'd0);

    dr_hold = 1'b1;
    void'(send(compute_command(1, random_group(), random_group(), 8)));
    void'(send(drain_command()));
    cycles(100);
    reg_read(ADDR_STATUS, value);
    if (!value[3]) fail($sformatf("STATUS read %h with drain beats held back, with the drain buffer bit clear", value));
    dr_hold = 1'b0;
    wait_idle();

    ld_hold = 1'b1;
    void'(send(load_b_command(0, 4)));
    cycles(20);
    reg_read(ADDR_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS read %h with a load waiting for beats, with the load engine bit clear", value));
    ld_hold = 1'b0;
    wait_idle();

    void'(send(reserved_command(15)));
    wait_idle();
    expect_reg(ADDR_ERROR, 32'd1);
    reg_write(ADDR_ERROR, 32'd0);
    expect_reg(ADDR_ERROR, 32'd1);
    reg_write(ADDR_ERROR, 32'd1);
    expect_reg(ADDR_ERROR, 32'd0);
    expect_reg(ADDR_COMMANDS, model_commands);
    expect_reg(ADDR_GROUPS, model_groups);

    // Random accesses with gaps while commands run
    reg_gap_pct = 30;
    for (int i = 0; i < 10; i++) random_command(32, 10);
    for (int i = 0; i < 24; i++) begin
      case ($urandom % 4)
        0: void'(reg_start(1'($urandom), ADDR_SCRATCH, $urandom()));
        1: void'(reg_start(1'b0, 6'(ADDR_STATUS + $urandom % 4), $urandom()));
        2: void'(reg_start(1'b0, ADDR_ID, $urandom()));
        default: void'(reg_start(1'($urandom), 6'(6 + $urandom % 58), $urandom()));
      endcase
    end
    void'(send(drain_command()));
    reg_idle();
    wait_idle();
    reg_gap_pct = 0;

    empty_drain_checks();
  endtask

  // EMPTY DRAIN
  // Waits for a reg_clk edge such that an access started at the next clk fall is taken in the last
  // quarter of a clk cycle, as many whole clk cycles after its start as the accesses before it.
  // Where reg_clk is not a whole number of clk cycles, most edges do not qualify.
  task automatic reg_clk_at_phase();
    real clock;
    real fall;
    real ahead;
    for (int count = 0; count < 64; count++) begin
      @(posedge reg_clk);
      clock = clk_rise - clk_rise_before;
      fall = clk_rise + clock / 2.0;
      if (fall <= $realtime) fall += clock;
      ahead = ($realtime + REG_PERIOD_NS - fall) / clock;
      if (fall - $realtime > clock / 8.0 && fall - $realtime < REG_PERIOD_NS / 4.0 &&
          ahead - $floor(ahead) >= 0.25 && ahead - $floor(ahead) < 0.5 &&
          (race_lead < 0 || race_lead == int'($floor(ahead)))) begin
        race_lead = int'($floor(ahead));
        return;
      end
    end
    fail("bench error: no reg_clk edge in 64 starts a register access at the phase of the empty_drain race");
  endtask

  // Every access starts at the same clk phase of reg_clk, so the bridge acts on each in the same clk
  // cycle after its start, and the DRAIN follows the start by `offset` cycles. The engine is idle and
  // took a DRAIN last, so it takes the new DRAIN in the cycle after the transfer and sets empty_drain
  // at the edge ending it.
  task automatic drain_behind_access(bit we, int offset, output bit [31:0] value);
    int id;
    reg_clk_at_phase();
    @(negedge clk);
    id = reg_start(we, ADDR_ERROR, 32'd2);
    cycles(offset);
    void'(send(drain_command()));
    reg_wait(id, value);
    wait_idle();
    if (we) reg_read(ADDR_ERROR, value);
    reg_write(ADDR_ERROR, 32'd2);
    expect_reg(ADDR_ERROR, 32'd0);
  endtask

  // A read and a write of ERROR are carried out in the same clk cycle after the bridge takes them.
  // The reads place that cycle between two DRAIN offsets: the first offset whose read misses the set
  // is the DRAIN that sets the bit at the very edge at which the write clears it.
  task automatic empty_drain_race();
    bit [31:0] value;
    bit read_saw [RACE_OFFSETS];
    bit kept [RACE_OFFSETS];
    string read_text = "";
    string kept_text = "";
    int coincide = -1;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      drain_behind_access(1'b0, offset, value);
      read_saw[offset] = value[1];
      drain_behind_access(1'b1, offset, value);
      kept[offset] = value[1];
      read_text = {read_text, read_saw[offset] ? "1" : "0"};
      kept_text = {kept_text, kept[offset] ? "1" : "0"};
      if (coincide < 0 && !read_saw[offset]) coincide = offset;
    end
    $display("empty_drain race, DRAIN offsets 0 to %0d: read saw %s, left after a write of 0x2 %s",
             RACE_OFFSETS - 1, read_text, kept_text);
    if (coincide <= 0) fail($sformatf("the DRAIN offsets do not straddle the cycle of a read of ERROR: %s", read_text));
    for (int offset = coincide; offset < RACE_OFFSETS; offset++)
      if (read_saw[offset]) fail($sformatf("a read of ERROR saw a DRAIN sent later than one it missed: %s", read_text));
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      if (offset == coincide && !kept[offset])
        fail($sformatf("ERROR.empty_drain set and cleared in one cycle (DRAIN offset %0d) reads 0, the set must win",
                       offset));
      if (offset != coincide && kept[offset] == read_saw[offset])
        fail($sformatf("ERROR.empty_drain after a write of 0x2 at DRAIN offset %0d is %b, the read there saw %b",
                       offset, kept[offset], read_saw[offset]));
    end
    $display("empty_drain race: set and clear at one edge with the DRAIN at offset %0d, bit kept", coincide);
  endtask

  task automatic empty_drain_checks();
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] status;
    int first_id;
    reg_write(ADDR_ERROR, 32'd3);
    expect_reg(ADDR_ERROR, 32'd0);

    // Behind a COMPUTE and behind a DRAIN, each sent to an idle engine
    void'(send(compute_command(0, random_group(), random_group(), 8)));
    wait_idle();
    void'(send(drain_command()));
    wait_idle();
    reg_read(ADDR_ERROR, first);
    void'(send(drain_command()));
    wait_idle();
    reg_read(ADDR_ERROR, second);
    $display("empty_drain: DRAIN after a COMPUTE reads ERROR %h, DRAIN after that DRAIN %h", first, second);
    if (first != 32'd0) fail($sformatf("ERROR read %h after a DRAIN behind a COMPUTE, expected 0", first));
    if (second != 32'd2) fail($sformatf("ERROR read %h after a DRAIN behind a DRAIN, expected 2", second));
    reg_write(ADDR_ERROR, 32'd2);
    expect_reg(ADDR_ERROR, 32'd0);

    // A DRAIN held in the queue behind a DRAIN that a full drain buffer stops sets nothing until taken
    dr_hold = 1'b1;
    void'(send(compute_command(1, random_group(), random_group(), 4)));
    void'(send(drain_command()));
    cycles(60);
    void'(send(drain_command()));
    cycles(8);
    reg_read(ADDR_ERROR, first);
    reg_read(ADDR_STATUS, status);
    dr_hold = 1'b0;
    wait_idle();
    reg_read(ADDR_ERROR, second);
    $display("empty_drain: DRAIN queued behind a held DRAIN reads ERROR %h with STATUS %h, %h once taken",
             first, status, second);
    if (status[6:4] != 3'd1 || !status[2] || !status[3])
      fail($sformatf("STATUS read %h with a DRAIN queued behind a DRAIN held by the drain buffer", status));
    if (first != 32'd0) fail($sformatf("ERROR read %h with the DRAIN still in the queue, expected 0", first));
    if (second != 32'd2) fail($sformatf("ERROR read %h once the engine took the DRAIN, expected 2", second));
    reg_write(ADDR_ERROR, 32'd2);
    expect_reg(ADDR_ERROR, 32'd0);

    // A COMPUTE and a DRAIN sent back to back, both held in the queue behind a held DRAIN
    dr_hold = 1'b1;
    void'(send(compute_command(0, random_group(), random_group(), 4)));
    void'(send(drain_command()));
    cycles(60);
    void'(send(compute_command(1, random_group(), random_group(), 4)));
    void'(send(drain_command()));
    cycles(8);
    reg_read(ADDR_ERROR, first);
    reg_read(ADDR_STATUS, status);
    dr_hold = 1'b0;
    wait_idle();
    reg_read(ADDR_ERROR, second);
    $display("empty_drain: COMPUTE and DRAIN queued behind a held DRAIN read ERROR %h with STATUS %h, %h once done",
             first, status, second);
    if (status[6:4] != 3'd2 || !status[2] || !status[3])
      fail($sformatf("STATUS read %h with a COMPUTE and a DRAIN queued behind a DRAIN held by the drain buffer", status));
    if (first != 32'd0 || second != 32'd0)
      fail($sformatf("ERROR read %h and %h for a DRAIN behind a queued COMPUTE, expected 0", first, second));

    // Set and clear in one cycle
    empty_drain_race();

    // Loads and dropped commands count as no COMPUTE, and each bit clears alone
    void'(send(load_b_command(random_group(), 2)));
    void'(send(reserved_command(random_reserved_opcode())));
    void'(send(drain_command()));
    wait_idle();
    expect_reg(ADDR_ERROR, 32'd3);
    reg_write(ADDR_ERROR, 32'd0);
    expect_reg(ADDR_ERROR, 32'd3);
    reg_write(ADDR_ERROR, 32'hFFFF_FFFC);
    for (int addr = ADDR_STATUS; addr <= ADDR_COMMANDS; addr++)
      if (addr != ADDR_ERROR) reg_write(6'(addr), 32'hFFFF_FFFF);
    expect_reg(ADDR_ERROR, 32'd3);
    reg_write(ADDR_ERROR, 32'd1);
    reg_read(ADDR_ERROR, first);
    void'(send(reserved_command(random_reserved_opcode())));
    wait_idle();
    expect_reg(ADDR_ERROR, 32'd3);
    reg_write(ADDR_ERROR, 32'd2);
    reg_read(ADDR_ERROR, second);
    void'(send(drain_command()));
    wait_idle();
    expect_reg(ADDR_ERROR, 32'd3);
    reg_write(ADDR_ERROR, 32'd3);
    reg_read(ADDR_ERROR, status);
    $display("empty_drain: with both bits set, writes of 0x0 and 0xFFFFFFFC leave 3, 0x1 leaves %h, 0x2 %h, 0x3 %h",
             first, second, status);
    if (first != 32'd2 || second != 32'd1 || status != 32'd0)
      fail($sformatf("ERROR read %h, %h and %h after writes of 0x1, 0x2 and 0x3 with both bits set, expected 2, 1 and 0",
                     first, second, status));

    // rst_n clears both bits and the record of a COMPUTE taken
    prepare_state();
    expect_reg(ADDR_ERROR, 32'd3);
    pulse_reset(RESET_COMPUTE, 0, 0, load_b_command(random_group(), 1), first_id);
    wait_out_of_reset();
    wait_idle();
    check_first_command(first_id);
    reg_read(ADDR_ERROR, first);
    void'(send(drain_command()));
    wait_idle();
    reg_read(ADDR_ERROR, second);
    $display("empty_drain: after rst_n behind a COMPUTE, ERROR reads %h, %h after a DRAIN", first, second);
    if (first != 32'd0) fail($sformatf("ERROR read %h after rst_n, expected 0", first));
    if (second != 32'd2) fail($sformatf("ERROR read %h after the first DRAIN since rst_n, expected 2", second));

    // A DRAIN offered in the first cycle after rst_n
    prepare_state();
    pulse_reset(RESET_COMPUTE, 0, 0, drain_command(), first_id);
    wait_out_of_reset();
    wait_idle();
    check_first_command(first_id);
    reg_read(ADDR_ERROR, first);
    $display("empty_drain: DRAIN in the first cycle after rst_n, ERROR reads %h", first);
    $display("FIGURE error_after_empty_drain %0d", first);
    if (first != 32'd2) fail($sformatf("ERROR read %h after a DRAIN in the first cycle after rst_n, expected 2", first));
  endtask

  task automatic run_reset_compute();
    int first_id;
    bit [31:0] value;

    // Idle with closed clock gates: rst_n must still clear the accumulators
    prepare_state();
    cycles(64);
    pulse_reset(RESET_COMPUTE, 0, 0, drain_command(), first_id);

    // A compute-domain read raised in the first reg_clk cycle after the bridge leaves reset
    while (bridge_reg_reset || rst_n !== 1'b1) @(negedge clk);
    void'(reg_start(1'b0, ADDR_GROUPS, $urandom()));
    wait_out_of_reset();
    wait_idle();
    check_first_command(first_id);
    block_check();
    check_registers();

    // Straight after a reset: compute with no drain first
    pulse_reset(RESET_COMPUTE, 0, 0, load_a_command(0, 3, 2), first_id);
    wait_out_of_reset();
    void'(send(load_b_command(9, 2)));
    void'(send(compute_command(0, 3, 9, 2)));
    void'(send(drain_command()));
    wait_idle();
    check_first_command(first_id);

    // No stray write after the reset
    stray_write_check(RESET_COMPUTE, 1);
    stray_write_check(RESET_COMPUTE, 2);

    // In mid-traffic
    for (int offset = 3; offset < 200; offset += 29) reset_in_traffic(RESET_COMPUTE, offset);

    // Across a register access, in every clk cycle of it
    for (int offset = -40; offset <= 60; offset++) reset_across_access(RESET_COMPUTE, offset, 0, offset % 10 == 0);

    // A held read restarted after the reset, at every release phase
    for (int extra = 0; extra < 8; extra++) begin
      reset_under_held_read(extra, 1'b0);
      reset_under_held_read(extra, 1'b1);
    end

    // A longer reset
    prepare_state();
    pulse_reset(RESET_COMPUTE, 45, 0, drain_command(), first_id);
    wait_out_of_reset();
    wait_idle();
    check_first_command(first_id);
    reg_read(ADDR_SCRATCH, value);
  endtask

  task automatic run_reset_register();
    int first_id;
    int id;
    bit [31:0] value;
    real delay;

    // While idle: SCRATCH clears, the compute domain keeps everything
    prepare_state();
    reg_write(ADDR_SCRATCH, 32'hC0DE_0001);
    pulse_reset(RESET_REGISTER, 0, 0, 64'd0, first_id);
    wait_out_of_reset();
    reg_idle();
    expect_reg(ADDR_SCRATCH, 32'd0);
    expect_reg(ADDR_ERROR, 32'd3);
    expect_reg(ADDR_GROUPS, model_groups);
    void'(send(drain_command()));
    wait_idle();
    check_registers();

    // An access abandoned during the reset is never acknowledged
    prepare_state();
    id = reg_start(1'b0, ADDR_GROUPS, $urandom());
    while (!access_active) cycles(1);
    delay = 0.0;
    off_reg_clk_edge(delay);
    reg_rst_n = 1'b0;
    cycles(16);
    access_abandon = 1'b1;
    cycles(reg_reset_cycles());
    off_reg_clk_edge(delay);
    reg_rst_n = 1'b1;
    wait_out_of_reset();
    cycles(20 * 4);
    reg_wait(id, value);
    block_check();

    // No stray write after the reset
    stray_write_check(RESET_REGISTER, 1);
    stray_write_check(RESET_REGISTER, 2);

    // In mid-traffic: compute results must not change
    for (int offset = 3; offset < 200; offset += 29) reset_in_traffic(RESET_REGISTER, offset);

    // Across a register access, in every clk cycle of it
    for (int offset = -40; offset <= 60; offset++) reset_across_access(RESET_REGISTER, offset, 0, offset % 10 == 0);
  endtask

  task automatic run_reset_both();
    int first_id;

    // Both at their minimum length together, from an idle and from a busy unit
    prepare_state();
    pulse_reset(RESET_BOTH, 0, 0, load_b_command(random_group(), 3), first_id);
    wait_out_of_reset();
    reg_idle();
    wait_idle();
    check_first_command(first_id);
    expect_reg(ADDR_SCRATCH, 32'd0);
    block_check();
    check_registers();

    stray_write_check(RESET_BOTH, 1);
    stray_write_check(RESET_BOTH, 2);

    for (int offset = 5; offset < 200; offset += 38) reset_in_traffic(RESET_BOTH, offset);
    for (int offset = 11; offset < 200; offset += 38) reset_in_traffic(RESET_STAGGERED, offset);

    // Across a register access, both together and staggered either way
    for (int offset = -40; offset <= 60; offset += 2) reset_across_access(RESET_BOTH, offset, 0, offset % 10 == 0);
    for (int offset = -40; offset <= 60; offset += 3)
      reset_across_access(RESET_STAGGERED, offset, (offset % 2 == 0) ? 12 : -12, offset % 9 == 0);
  endtask

  task automatic run_random(bit with_resets);
    int kind;
    int first_id;
    load_all();
    for (int round = 0; round < 24; round++) begin
      cmd_gap_pct = int'($urandom % 40);
      ld_gap_pct = int'($urandom % 50);
      dr_stall_pct = int'($urandom % 60);
      reg_gap_pct = int'($urandom % 50);
      data_mode = int'($urandom % 4 == 0);
      for (int i = 0; i < 6; i++) random_command(64, 5);
      if (chance(60)) void'(send(drain_command()));
      for (int i = 0; i < 3; i++) begin
        case ($urandom % 5)
          0: void'(reg_start(1'b1, ADDR_SCRATCH, $urandom()));
          1: void'(reg_start(1'b1, ADDR_ERROR, $urandom()));
          2: void'(reg_start(1'($urandom), 6'($urandom), $urandom()));
          default: void'(reg_start(1'b0, 6'(ADDR_STATUS + $urandom % 4), $urandom()));
        endcase
      end
      cycles(int'($urandom % 200));
      if (with_resets && chance(35)) begin
        kind = int'($urandom % 4);
        pulse_reset(kind, int'($urandom % 6), int'($urandom % 41) - 20, load_b_command(random_group(), 1), first_id);
        wait_out_of_reset();
        check_first_command(first_id);
      end
    end
    void'(send(drain_command()));
    reg_idle();
    wait_idle();
    cmd_gap_pct = 0;
    ld_gap_pct = 0;
    dr_stall_pct = 0;
    reg_gap_pct = 0;
    data_mode = 0;
    check_registers();
  endtask

  // EARLY START
  // Transfer records hold the edge that ends each transfer, except a DRAIN's first beat, which is kept
  // as the cycle in which it is offered. These return the cycle of the transfer itself.
  function automatic longint taken_in(int id);
    if (!accept_cycle.exists(id)) fail($sformatf("bench error: command #%0d was never taken", id));
    return accept_cycle[id] - 1;
  endfunction

  function automatic longint first_load_beat(int id);
    if (!first_beat_cycle.exists(id)) fail($sformatf("bench error: load #%0d took no beat", id));
    return first_beat_cycle[id] - 1;
  endfunction

  function automatic longint last_beat(int id);
    if (!last_beat_cycle.exists(id)) fail($sformatf("bench error: command #%0d moved no beat", id));
    return last_beat_cycle[id] - 1;
  endfunction

  function automatic longint latest(longint first, longint second);
    return first > second ? first : second;
  endfunction

  // The busy compute engine takes the next command in the cycle in which the last slot is decided. A
  // slot is decided when it issues, a cycle before its A read, but an early group 0 only in the cycle
  // of the LOAD_B's last beat, which can be the cycle of its A read.
  function automatic longint follow_take(longint last_read, longint loaded);
    return latest(last_read - ISSUE_LEAD, loaded);
  endfunction

  // A missed cycle is counted and the run goes on, so that one run names every case that misses.
  function automatic void early_expect(string name, string event_name, longint seen, longint expected,
                                       longint origin, string origin_name);
    if (seen == expected) return;
    early_misses++;
    early_missed[name] = 1'b1;
    $display("early_start %s: %s %0d cycles after %s, expected %0d", name, event_name, seen - origin,
             origin_name, expected - origin);
  endfunction

  // The 32 beats of a DRAIN whose first shift is at the A read stage in cycle `shift`, with dr_ready at 1
  function automatic void early_drain(string name, int drain_id, longint shift, longint origin, string origin_name);
    longint first;
    if (!first_beat_cycle.exists(drain_id)) fail($sformatf("bench error: DRAIN #%0d gave no beat", drain_id));
    first = first_beat_cycle[drain_id];
    early_expect(name, "the first drain beat", first, shift + SHIFT_TO_BEAT, origin, origin_name);
    early_expect(name, "the last drain beat", last_beat(drain_id), first + DRAIN_BEATS - 1, first,
                 "the first drain beat");
  endfunction

  task automatic early_sent_in_order(string name, int first_id, int last_id);
    for (int id = first_id + 1; id <= last_id; id++)
      if (taken_in(id) != taken_in(id - 1) + 1)
        fail($sformatf("bench error: the commands of case %s did not transfer in consecutive cycles", name));
  endtask

  // A COMPUTE, a B reload of one or two LOAD_B commands, a COMPUTE behind it and a DRAIN. The second
  // COMPUTE reads A for its first group in the cycle of the reload's last beat.
  task automatic early_reload(string name, int lead_beats);
    int groups = 6;
    int first_id = next_id;
    int lead_id = -1;
    int load_id;
    int drain_id;
    longint loaded;
    void'(send(compute_command(1, 0, 0, groups)));
    if (lead_beats > 0) lead_id = send(load_b_command(1, lead_beats));
    load_id = send(load_b_command(0, 1));
    void'(send(compute_command(0, 0, 0, groups)));
    drain_id = send(drain_command());
    wait_idle();
    early_sent_in_order(name, first_id, drain_id);

    loaded = last_beat(load_id);
    if (lead_id >= 0)
      early_expect(name, "the beat of the one-beat LOAD_B", loaded, last_beat(lead_id) + 1, last_beat(lead_id),
                   "the last beat of the LOAD_B before it");
    early_drain(name, drain_id, follow_take(loaded + groups - 1, loaded) + FOLLOW_READ, loaded,
                "the reload's last beat");
    $display("early_start %s: first drain beat %0d cycles after the reload's last beat", name,
             first_beat_cycle[drain_id] - loaded);
  endtask

  // A LOAD_B, a COMPUTE of bank 0 behind it, a follower and a DRAIN, sent in consecutive cycles. The
  // COMPUTE can read A at the earliest `lead` cycles after the LOAD_B's last beat, and ld_valid is
  // dropped for `drop` cycles from `drop_at` cycles after the LOAD_B's transfer. The last beat's
  // offset from that transfer is returned to plan the drops.
  task automatic early_group(string name, int beats, int groups, int follower, int lead, longint drop_at,
                             int drop, output longint beat_offset);
    longint start = cycle + 1;
    int load_id;
    int compute_id;
    int follower_id = -1;
    int drain_id;
    longint loaded;
    longint read;
    longint last_read;
    longint take;
    longint shift;
    longint ready = -1;
    string origin_name = "the LOAD_B's last beat";

    load_id = send(load_b_command(0, beats));
    compute_id = send(compute_command(0, 0, 0, groups));
    case (follower)
      FOLLOW_LOAD_A: follower_id = send(load_a_command(0, 0, 2));
      FOLLOW_LOAD_B: follower_id = send(load_b_command(0, 2));
      FOLLOW_COMPUTE: follower_id = send(compute_command(1, 0, 0, FOLLOW_GROUPS));
      default: ;
    endcase
    drain_id = send(drain_command());
    if (drop > 0) begin
      ld_low_from = start + drop_at;
      ld_low_to = start + drop_at + drop;
    end
    wait_idle();
    ld_low_from = -1;
    ld_low_to = -1;
    if (taken_in(load_id) != start) fail($sformatf("bench error: the LOAD_B of case %s did not transfer when planned", name));
    early_sent_in_order(name, load_id, drain_id);

    // The group is decided in the cycle of the last beat, and read then or in the next cycle
    loaded = last_beat(load_id);
    beat_offset = loaded - start;
    read = latest(loaded, taken_in(compute_id) + COMPUTE_START);
    if ((drop == 0 && read - loaded != lead) || read - loaded > 1)
      fail($sformatf("bench error: in case %s the COMPUTE can start %0d cycles after the LOAD_B's last beat, planned %0d",
                     name, read - loaded, lead));
    last_read = read + groups - 1;
    take = follow_take(last_read, loaded);
    shift = take + FOLLOW_READ;
    case (follower)
      FOLLOW_LOAD_A: begin
        ready = first_load_beat(follower_id);
        early_expect(name, "ld_ready for the LOAD_A", ready, latest(loaded + 1, last_read), loaded, origin_name);
      end
      FOLLOW_LOAD_B: begin
        ready = first_load_beat(follower_id);
        early_expect(name, "ld_ready for the second LOAD_B", ready, latest(loaded + 1, last_read + B_READ_LAG),
                     loaded, origin_name);
      end
      FOLLOW_COMPUTE: shift = follow_take(take + FOLLOW_READ + FOLLOW_GROUPS - 1, loaded) + FOLLOW_READ;
      default: ;
    endcase
    early_drain(name, drain_id, shift, loaded, origin_name);
    if (ready >= 0)
      $display("early_start %s: ld_ready %0d and first drain beat %0d cycles after the LOAD_B's last beat", name,
               ready - loaded, first_beat_cycle[drain_id] - loaded);
    else
      $display("early_start %s: first drain beat %0d cycles after the LOAD_B's last beat", name,
               first_beat_cycle[drain_id] - loaded);
    expect_reg(ADDR_GROUPS, model_groups);
  endtask

  // Whether a group reading A row `new_row` instead of `old_row` against B row `b` changes the accumulators
  function automatic bit a_row_differs(bit [159:0] old_row, bit [159:0] new_row, bit [511:0] b);
    bit [159:0] a;
    int sum [2];
    byte v0;
    byte v1;
    byte b0;
    byte b1;
    for (int m = 0; m < ROWS; m++)
      for (int n = 0; n < COLUMNS; n++) begin
        for (int k = 0; k < 2; k++) begin
          a = k == 0 ? old_row : new_row;
          v0 = a[16*m +: 8];
          v1 = a[16*m+8 +: 8];
          b0 = b[128*int'(a[128+4*m +: 2]) + 8*n +: 8];
          b1 = b[128*int'(a[130+4*m +: 2]) + 8*n +: 8];
          sum[k] = int'(v0) * int'(b0) + int'(v1) * int'(b1);
        end
        if (sum[0] != sum[1]) return 1'b1;
      end
    return 1'b0;
  endfunction

  // A LOAD_A, a one-beat LOAD_B that the load engine takes on the LOAD_A's last beat, a COMPUTE of bank
  // `compute_bank` and a DRAIN. A LOAD_A of the other bank goes first, so that the beats come after the
  // cycle in which the COMPUTE could first read A. On the COMPUTE's bank the LOAD_A's last beat writes
  // the group 0 row, so a read before that write drains the old row's products.
  task automatic early_behind_load_a(string name, int load_bank, int compute_bank, int load_beats, int groups,
                                     int drop);
    int load_cycles = 6;                     // beats of both LOAD_As
    int row = 64;
    int b_group = 72;
    int last_row = row + load_beats - 1;
    longint start = cycle + 1;
    longint planned = start + LOAD_START + load_cycles;
    bit [159:0] old_row = a_store[load_bank][last_row];
    int lead_id;
    int load_id;
    int reload_id;
    int compute_id;
    int drain_id;
    longint written;
    longint loaded;
    longint earliest;
    longint read;
    longint take;

    lead_id = send(load_a_command(1 - compute_bank, row + 32, load_cycles - load_beats));
    load_id = send(load_a_command(load_bank, row, load_beats));
    reload_id = send(load_b_command(b_group, 1));
    compute_id = send(compute_command(compute_bank, last_row, b_group, groups));
    drain_id = send(drain_command());
    if (drop > 0) begin
      ld_low_from = planned;
      ld_low_to = planned + drop;
    end
    wait_idle();
    ld_low_from = -1;
    ld_low_to = -1;
    if (taken_in(lead_id) != start)
      fail($sformatf("bench error: the first LOAD_A of case %s did not transfer when planned", name));
    early_sent_in_order(name, lead_id, drain_id);
    if (last_beat(load_id) + 1 != planned)
      fail($sformatf("bench error: in case %s the LOAD_A's last beat came %0d cycles after its plan", name,
                     last_beat(load_id) + 1 - planned));
    if (load_bank == compute_bank && !a_row_differs(old_row, a_store[load_bank][last_row], b_store[b_group]))
      fail($sformatf("bench error: the LOAD_A of case %s left row %0d's products as they were", name, last_row));

    // The load engine takes each load on the last beat of the one before it
    written = last_beat(load_id) + 1;
    loaded = last_beat(reload_id);
    early_expect(name, "the first beat of the LOAD_A", first_load_beat(load_id), last_beat(lead_id) + 1,
                 last_beat(lead_id), "the last beat of the LOAD_A before it");
    early_expect(name, "the beat of the one-beat LOAD_B", loaded, written + drop, written - 1,
                 "the LOAD_A's last beat");

    // Group 0 reads A with the LOAD_B's beat, and not before the cycle after the LOAD_A's last write
    read = load_bank == compute_bank ? latest(loaded, written + 1) : loaded;
    earliest = taken_in(compute_id) + COMPUTE_START;
    if (earliest >= loaded)
      fail($sformatf("bench error: in case %s the COMPUTE can start %0d cycles after the LOAD_B's beat",
                     name, earliest - loaded));
    take = follow_take(read + groups - 1, loaded);
    early_drain(name, drain_id, take + FOLLOW_READ, loaded, "the LOAD_B's beat");
    $display("early_start %s: LOAD_B's beat %0d after the LOAD_A's last, group 0 read %0d after the beat, first drain beat %0d after it (expected %0d)",
             name, loaded - (written - 1), read - loaded, first_beat_cycle[drain_id] - loaded,
             take + FOLLOW_READ + SHIFT_TO_BEAT - loaded);
    expect_reg(ADDR_GROUPS, model_groups);
  endtask

  task automatic run_early_start();
    string follower_name [4] = '{"LOAD_A", "LOAD_B", "DRAIN", "COMPUTE"};
    string missed = "";
    longint start;
    longint read_offset;
    longint before_offset;
    longint unused;
    int id;
    load_all();

    // Reference timing from an idle unit
    start = cycle + 1;
    id = send(load_b_command(8, 2));
    wait_idle();
    early_expect("reference", "the first beat of a LOAD_B", first_load_beat(id), start + LOAD_START, start,
                 "its transfer");
    start = cycle + 1;
    void'(send(compute_command(1, 8, 8, 3)));
    id = send(drain_command());
    wait_idle();
    early_drain("reference", id, follow_take(start + COMPUTE_START + 2, start) + FOLLOW_READ, start,
                "the transfer of a COMPUTE of 3 groups");

    // B reloads of one beat between computes
    early_reload("A", 0);
    early_reload("B", 4);

    // The LOAD_B's last beat in the early read's cycle and in the cycle before
    early_group("C", 4, 1, FOLLOW_LOAD_A, 0, 0, 0, read_offset);
    early_group("D", 3, 1, FOLLOW_LOAD_A, 1, 0, 0, before_offset);

    for (int groups = 2; groups <= 4; groups++)
      early_group($sformatf("E %0d groups", groups), 4, groups, FOLLOW_LOAD_A, 0, 0, 0, unused);

    // The other followers of a one-group COMPUTE, beside the LOAD_A of C and D
    for (int follower = FOLLOW_LOAD_B; follower <= FOLLOW_COMPUTE; follower++) begin
      early_group({"F read cycle ", follower_name[follower]}, 4, 1, follower, 0, 0, 0, unused);
      early_group({"F cycle before ", follower_name[follower]}, 3, 1, follower, 1, 0, 0, unused);
    end

    // The last beat late, so the early slot is cancelled and issued again
    early_group("cancel 1 cycle", 4, 1, FOLLOW_LOAD_A, 0, read_offset, 1, unused);
    early_group("cancel 3 cycles", 4, 1, FOLLOW_LOAD_B, 0, read_offset, 3, unused);
    early_group("cancel third beat", 4, 1, FOLLOW_DRAIN, 0, read_offset - 1, 1, unused);
    early_group("cancel cycle before", 3, 1, FOLLOW_COMPUTE, 1, before_offset, 2, unused);

    // A LOAD_A ahead of the one-beat LOAD_B, of the COMPUTE's bank and of the other one
    for (int groups = 1; groups <= 2; groups++) begin
      string count = groups == 1 ? "1 group" : $sformatf("%0d groups", groups);
      for (int beats = 1; beats <= 2; beats++)
        early_behind_load_a($sformatf("G1 %0d-beat LOAD_A %s", beats, count), 0, 0, beats, groups, 0);
      early_behind_load_a({"G2 ", count}, 1, 0, 2, groups, 0);
      early_behind_load_a({"G3 ", count}, 1, 0, 2, groups, 1);
      early_behind_load_a({"G4 ", count}, 0, 1, 2, groups, 0);
    end
    expect_reg(ADDR_GROUPS, model_groups);
    expect_reg(ADDR_COMMANDS, model_commands);

    foreach (early_missed[name]) missed = {missed, missed == "" ? "" : ", ", name};
    if (early_misses != 0) fail($sformatf("%0d early-start timing checks missed, in cases %s", early_misses, missed));
  endtask

  // MAIN
  function automatic void init_state();
    cycle = 0;
    reg_cycle = 0;
    next_id = 0;
    next_access_id = 0;
    compute_checked = 1'b0;
    compute_reset = 1'b0;
    bridge_compute_reset = 1'b0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    bridge_low_edges = 0;
    bridge_high_edges = 0;
    compute_resets = 0;
    compute_enter_time = 0.0;
    bridge_compute_enter_time = 0.0;
    compute_exit_cycle = 0;
    exit_first_cycle = 1'b0;
    cmd_gap_pct = 0;
    ld_gap_pct = 0;
    dr_stall_pct = 0;
    reg_gap_pct = 0;
    ld_hold = 1'b0;
    dr_hold = 1'b0;
    ld_idle_valid = 1'b1;
    offer_in_reset = 1'b1;
    dr_low_from = -1;
    dr_low_to = -1;
    ld_low_from = -1;
    ld_low_to = -1;
    pre_cmd_ready = 1'b0;
    pre_ld_ready = 1'b0;
    pre_dr_valid = 1'b0;
    drain_wait = 0;
    groups_since_drain = 0;
    race_lead = -1;
    early_misses = 0;
    early_missed.delete();
    clk_rise = 0.0;
    clk_rise_before = 0.0;
    reg_clk_start = -1.0;
    seen_cmd_ready = 1'b0;
    seen_ld_ready = 1'b0;
    seen_dr_valid = 1'b0;
    hold_due = 1'b0;
    fill_drives = 0;
    for (int d = 0; d < FILL_DEPTH; d++) begin
      fill_history[d] = 0;
      fill_match[d] = 1'b1;
    end
    commands_taken = 0;
    beats_loaded = 0;
    beats_drained = 0;
    model_commands = 0;
    model_groups = 0;
    groups_lower = 0;
    groups_at_reset = 0;
    commands_at_reset = 0;
    pending_compute = 1'b0;
    last_activity = 0.0;
    last_reserved = -1.0;
    last_clear_start = 0.0;
    last_clear_ack = 0.0;
    empty_drain_id = -1;
    empty_drain_taken = -1.0;
    empty_drain_seen = -1.0;
    last_empty_clear_start = 0.0;
    last_empty_clear_ack = 0.0;
    data_mode = 0;
    for (int m = 0; m < ROWS; m++)
      for (int n = 0; n < COLUMNS; n++)
        acc[m][n] = 0;
    clear_model_banks();
    clear_plan_banks();
    reg_checked = 1'b0;
    reg_acted = 1'b0;
    reg_reset = 1'b0;
    bridge_reg_reset = 1'b0;
    bridge_reg_enter_cycle = -1;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_bridge_low_edges = 0;
    reg_bridge_high_edges = 0;
    scratch_model = 0;
    access_active = 1'b0;
    access_reset_seen = 1'b0;
    access_abandon = 1'b0;
    access_start = 0.0;
    access_taken_cycle = 0;
    access_register_reset = 1'b0;
    access_age = 0;
    snap_commands = 0;
    snap_groups_lower = 0;
    snap_compute_resets = 0;
    snap_quiet = 1'b0;
    seen_reg_ack = 1'b0;
    seen_reg_rdata = 0;
    register_accesses = 0;
  endfunction

  // The compute end takes a request through two synchronizer stages and acts at the clk edge after
  // them, and its acknowledge toggle leaves at the next one, more than three clk cycles after the
  // take. The register end sees the toggle at the first reg_clk edge after that, through two
  // synchronizer stages, and registers done and then reg_ack.
  function automatic int bridge_edges(real clock_ns);
    return int'($floor(3.0 * clock_ns / REG_PERIOD_NS)) + 4;
  endfunction

  // reg_clk edges fall between the points at which the bench drives and samples clk ports.
  function automatic real reg_phase(string name);
    case (name)
      "reset_compute": return 0.12;
      "reset_register": return 0.62;
      "reset_both": return 0.87;
      "random_reset": return 0.41;
      default: return 0.37;
    endcase
  endfunction

  initial begin : main
    int fill_latency;
    real start_delay;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    reg_phase_ns = (1.0 + reg_phase(test_name)) * period_ns;
    bridge_min_edges = bridge_edges(period_ns);
    cycle_limit = 400000;
    init_state();

    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 7'd0;
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    ld_valid = 1'b0;
    ld_data = 512'd0;
    dr_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 6'd0;
    reg_wdata = 32'd0;
    fill_in = 288'd0;

    // The design's own assertions hold only once a reset has acted, and a
    // gate-level or two-state run can start from any state.
    $assertoff;

    fork
      run_clock();
      run_reg_clock();
      compute_domain();
      register_domain();
      watchdog();
    join_none

    // Start-up reset, long enough for both domains from any state
    cycles(40);
    $asserton;
    start_delay = 0.0;
    off_reg_clk_edge(start_delay);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_out_of_reset();
    run_start_cycle = cycle;

    case (test_name)
      "workload": run_workload();
      // The bench list holds at most 12 runs, so slots carries the early-start cases
      "slots": begin
        run_slots();
        run_early_start();
      end
      "drain_load": run_drain_load();
      "drain_stall": run_drain_stall();
      "early_start": run_early_start();
      "backpressure": run_backpressure();
      "commands": run_commands();
      "registers": run_registers();
      "reset_compute": run_reset_compute();
      "reset_register": run_reset_register();
      "reset_both": run_reset_both();
      "random": run_random(1'b0);
      "random_reset": run_random(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may be left over
    reg_idle();
    wait_idle();
    if (expected_beats.size() != 0 || ld_queue.size() != 0 || cmd_queue.size() != 0)
      fail("transfers left over at the end of the run");
    fill_latency = -1;
    for (int d = 0; d < FILL_DEPTH; d++)
      if (fill_match[d]) fill_latency = d;
    if (fill_latency != 2) fail($sformatf("fill bus latency measured as %0d cycles", fill_latency));
    $display("%s: %0d commands, %0d load beats, %0d drain beats, %0d register accesses, %0d compute resets",
             test_name, commands_taken, beats_loaded, beats_drained, register_accesses, compute_resets);
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
