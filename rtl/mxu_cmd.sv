// Command queue with ordering between the two engines, and the compute-domain registers.
module mxu_cmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  output logic        load_next_valid,
  output logic        load_next_b,
  output logic        load_next_bank,
  output logic [7:0]  load_next_base,
  output logic [7:0]  load_next_last,
  output logic [3:0]  load_next_ahead,
  input  logic        load_take,
  output logic        compute_next_valid,
  output logic        compute_next_drain,
  output logic        compute_next_bank,
  output logic [7:0]  compute_next_a_base,
  output logic [7:0]  compute_next_b_base,
  output logic [7:0]  compute_next_last,
  output logic [3:0]  compute_next_ahead,
  input  logic        compute_take,
  input  logic        load_done,       // last beat of a load is written this cycle
  input  logic        a_release,       // a COMPUTE reads its last group next cycle
  input  logic        b_release,       // a COMPUTE reads its last B rows next cycle
  input  logic        load_busy,
  input  logic        compute_busy,
  input  logic        drain_busy,
  input  logic [31:0] groups,
  input  logic        creg_write,
  input  logic [5:0]  creg_addr,
  input  logic [31:0] creg_wdata,
  output logic [31:0] creg_rdata
);

  localparam int DEPTH = 4;
  localparam int AHEAD_BITS = 4;

  localparam logic [3:0] OP_LOAD_A  = 4'd1;
  localparam logic [3:0] OP_LOAD_B  = 4'd2;
  localparam logic [3:0] OP_COMPUTE = 4'd3;
  localparam logic [3:0] OP_DRAIN   = 4'd4;

  localparam logic [5:0] ADDR_STATUS   = 6'h02;
  localparam logic [5:0] ADDR_ERROR    = 6'h03;
  localparam logic [5:0] ADDR_GROUPS   = 6'h04;
  localparam logic [5:0] ADDR_COMMANDS = 6'h05;

  function automatic logic [AHEAD_BITS-1:0] step_down(
    input logic [AHEAD_BITS-1:0] count,
    input logic                  hit
  );
    if (hit && (count != '0)) begin
      return count - 1'b1;
    end
    return count;
  endfunction

  // DECODE
  logic [3:0] opcode;
  logic       is_load_a;
  logic       is_load_b;
  logic       is_compute;
  logic       is_drain;
  logic       known;
  logic       accept;
  logic       insert;
  logic       dropped;
  logic       field_bank;
  logic       ready_q;

  assign opcode     = cmd_data[63:60];
  assign is_load_a  = (opcode == OP_LOAD_A);
  assign is_load_b  = (opcode == OP_LOAD_B);
  assign is_compute = (opcode == OP_COMPUTE);
  assign is_drain   = (opcode == OP_DRAIN);
  assign known      = is_load_a || is_load_b || is_compute || is_drain;
  assign field_bank = cmd_data[48];

  assign cmd_ready = ready_q && rst_n;
  assign accept    = cmd_valid && cmd_ready;
  assign insert    = accept && known;
  assign dropped   = accept && !known;

  // QUEUE STATE
  logic [DEPTH-1:0]                 valid_q;
  logic [DEPTH-1:0]                 compute_q;   // entry belongs to the compute engine
  logic [DEPTH-1:0]                 alt_q;       // LOAD_B or DRAIN
  logic [DEPTH-1:0]                 bank_q;
  logic [DEPTH-1:0][7:0]            last_q;
  logic [DEPTH-1:0][7:0]            base_q;
  logic [DEPTH-1:0][7:0]            b_base_q;
  logic [DEPTH-1:0][AHEAD_BITS-1:0] ahead_q;     // commands of the other engine still to pass
  logic [DEPTH-1:0][DEPTH-1:0]      older_q;     // [i][j]: entry j came before entry i
  logic [2:0]                       count_q;

  // OLDEST ENTRY PER ENGINE
  logic [DEPTH-1:0] load_entry;
  logic [DEPTH-1:0] compute_entry;
  logic [DEPTH-1:0] load_oldest;
  logic [DEPTH-1:0] compute_oldest;

  assign load_entry    = valid_q & ~compute_q;
  assign compute_entry = valid_q & compute_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_oldest[i]    = load_entry[i] && ((older_q[i] & load_entry) == '0);
      compute_oldest[i] = compute_entry[i] && ((older_q[i] & compute_entry) == '0);
    end
  end

  // PROGRESS OF THE OTHER ENGINE
  // A COMPUTE counts down on every finished load, a LOAD_A on every COMPUTE
  // that decides its last group, a LOAD_B on every COMPUTE whose last B read
  // is next. Both engines finish commands in order, so a command may go when
  // its count reaches zero. A DRAIN waits for nothing.
  logic [DEPTH-1:0]                 entry_hit;
  logic [DEPTH-1:0][AHEAD_BITS-1:0] ahead_now;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (compute_q[i]) begin
        entry_hit[i] = load_done;
      end else if (alt_q[i]) begin
        entry_hit[i] = b_release;
      end else begin
        entry_hit[i] = a_release;
      end
      ahead_now[i] = step_down(ahead_q[i], entry_hit[i]);
    end
  end

  // POSITIONS IN THE OTHER ENGINE'S ORDER
  // A new command takes the position of the youngest unfinished command of
  // the other engine that it conflicts with, counted from the oldest one.
  logic [AHEAD_BITS-1:0]       loads_open_q;       // loads with beats still to write
  logic [AHEAD_BITS-1:0]       computes_a_open_q;  // computes before their a_release
  logic [AHEAD_BITS-1:0]       computes_b_open_q;  // computes before their b_release
  logic [1:0][AHEAD_BITS-1:0]  load_pos_q;         // for a COMPUTE on bank p
  logic [1:0][AHEAD_BITS-1:0]  compute_a_pos_q;    // for a LOAD_A to bank p
  logic [AHEAD_BITS-1:0]       compute_b_pos_q;    // for a LOAD_B
  logic [AHEAD_BITS-1:0]       loads_open_now;
  logic [AHEAD_BITS-1:0]       computes_a_open_now;
  logic [AHEAD_BITS-1:0]       computes_b_open_now;
  logic [1:0][AHEAD_BITS-1:0]  load_pos_now;
  logic [1:0][AHEAD_BITS-1:0]  compute_a_pos_now;
  logic [AHEAD_BITS-1:0]       compute_b_pos_now;
  logic [AHEAD_BITS-1:0]       new_ahead;
  logic                        new_load;

  assign loads_open_now      = loads_open_q - AHEAD_BITS'(load_done);
  assign computes_a_open_now = computes_a_open_q - AHEAD_BITS'(a_release);
  assign computes_b_open_now = computes_b_open_q - AHEAD_BITS'(b_release);
  assign load_pos_now[0]      = step_down(load_pos_q[0], load_done);
  assign load_pos_now[1]      = step_down(load_pos_q[1], load_done);
  assign compute_a_pos_now[0] = step_down(compute_a_pos_q[0], a_release);
  assign compute_a_pos_now[1] = step_down(compute_a_pos_q[1], a_release);
  assign compute_b_pos_now    = step_down(compute_b_pos_q, b_release);
  assign new_load = insert && (is_load_a || is_load_b);

  always_comb begin
    if (is_compute) begin
      new_ahead = load_pos_now[field_bank];
    end else if (is_load_a) begin
      new_ahead = compute_a_pos_now[field_bank];
    end else if (is_load_b) begin
      new_ahead = compute_b_pos_now;
    end else begin
      new_ahead = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_open_q      <= '0;
      computes_a_open_q <= '0;
      computes_b_open_q <= '0;
      load_pos_q        <= '0;
      compute_a_pos_q   <= '0;
      compute_b_pos_q   <= '0;
    end else begin
      loads_open_q      <= loads_open_now + AHEAD_BITS'(new_load);
      computes_a_open_q <= computes_a_open_now + AHEAD_BITS'(insert && is_compute);
      computes_b_open_q <= computes_b_open_now + AHEAD_BITS'(insert && is_compute);
      load_pos_q        <= load_pos_now;
      compute_a_pos_q   <= compute_a_pos_now;
      compute_b_pos_q   <= compute_b_pos_now;

      if (insert && is_load_a) begin
        load_pos_q[field_bank] <= loads_open_now + 1'b1;
      end
      if (insert && is_load_b) begin
        load_pos_q[0] <= loads_open_now + 1'b1;
        load_pos_q[1] <= loads_open_now + 1'b1;
      end
      if (insert && is_compute) begin
        compute_a_pos_q[field_bank] <= computes_a_open_now + 1'b1;
        compute_b_pos_q             <= computes_b_open_now + 1'b1;
      end
    end
  end

  // ENGINE HEADS
  always_comb begin
    load_next_b     = 1'b0;
    load_next_bank  = 1'b0;
    load_next_base  = '0;
    load_next_last  = '0;
    load_next_ahead = '0;
    compute_next_drain  = 1'b0;
    compute_next_bank   = 1'b0;
    compute_next_a_base = '0;
    compute_next_b_base = '0;
    compute_next_last   = '0;
    compute_next_ahead  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (load_oldest[i]) begin
        load_next_b     = alt_q[i];
        load_next_bank  = bank_q[i];
        load_next_base  = base_q[i];
        load_next_last  = last_q[i];
        load_next_ahead = ahead_now[i];
      end
      if (compute_oldest[i]) begin
        compute_next_drain  = alt_q[i];
        compute_next_bank   = bank_q[i];
        compute_next_a_base = base_q[i];
        compute_next_b_base = b_base_q[i];
        compute_next_last   = last_q[i];
        compute_next_ahead  = ahead_now[i];
      end
    end
  end

  assign load_next_valid    = (load_entry != '0);
  assign compute_next_valid = (compute_entry != '0);

  // QUEUE UPDATE
  logic [DEPTH-1:0] slot;
  logic [DEPTH-1:0] removed;
  logic             load_leaves;
  logic             compute_leaves;
  logic [2:0]       count_left;   // entries that stay, before the new one

  assign slot           = ~valid_q & (valid_q + 1'b1);   // lowest free entry
  assign load_leaves    = load_take && load_next_valid;
  assign compute_leaves = compute_take && compute_next_valid;
  assign removed        = (load_leaves ? load_oldest : '0) | (compute_leaves ? compute_oldest : '0);
  assign count_left     = count_q - 3'(load_leaves) - 3'(compute_leaves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= '0;
      ready_q <= 1'b1;   // the empty queue has room as soon as the reset ends
    end else begin
      valid_q <= (valid_q & ~removed) | (insert ? slot : '0);
      count_q <= insert ? count_left + 1'b1 : count_left;
      ready_q <= insert ? (count_left < 3'(DEPTH - 1)) : (count_left < 3'(DEPTH));
    end
  end

  // The free entry is written in every cycle, whatever the port holds, and
  // only its valid bit waits for a command. This keeps the port's valid and
  // opcode off the enables of the entry.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_q[i] <= ahead_now[i];
      if (slot[i]) begin
        compute_q[i] <= is_compute || is_drain;
        alt_q[i]     <= is_load_b || is_drain;
        bank_q[i]    <= field_bank;
        last_q[i]    <= cmd_data[15:8];
        base_q[i]    <= cmd_data[7:0];
        b_base_q[i]  <= cmd_data[23:16];
        ahead_q[i]   <= new_ahead;
        older_q[i]   <= valid_q;
      end else begin
        older_q[i] <= older_q[i] & ~slot;
      end
    end
  end

  // ERROR AND COMMANDS
  logic        reserved_q;
  logic        empty_drain_q;
  logic        computed_q;      // a COMPUTE was taken since reset or the last DRAIN
  logic [31:0] commands_q;
  logic        error_clear;
  logic        empty_clear;
  logic        compute_start;
  logic        drain_start;

  assign error_clear   = creg_write && (creg_addr == ADDR_ERROR) && creg_wdata[0];
  assign empty_clear   = creg_write && (creg_addr == ADDR_ERROR) && creg_wdata[1];
  assign compute_start = compute_leaves && !compute_next_drain;
  assign drain_start   = compute_leaves && compute_next_drain;

  // The engine takes a command only after the one before it has decided
  // its last slot, and every COMPUTE issues at least one group, so a DRAIN
  // that finds computed_q clear drains accumulators that no group updated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q    <= 1'b0;
      empty_drain_q <= 1'b0;
      computed_q    <= 1'b0;
      commands_q    <= '0;
    end else begin
      reserved_q    <= dropped || (reserved_q && !error_clear);
      empty_drain_q <= (drain_start && !computed_q) || (empty_drain_q && !empty_clear);
      computed_q    <= compute_start || (computed_q && !drain_start);
      if (accept) begin
        commands_q <= commands_q + 1'b1;
      end
    end
  end

  // REGISTER READ
  logic [31:0] status;

  assign status = {25'd0, count_q, drain_busy, compute_busy, load_busy, (count_q != '0)};

  always_comb begin
    case (creg_addr)
      ADDR_STATUS:   creg_rdata = status;
      ADDR_ERROR:    creg_rdata = {30'd0, empty_drain_q, reserved_q};
      ADDR_GROUPS:   creg_rdata = groups;
      ADDR_COMMANDS: creg_rdata = commands_q;
      default:       creg_rdata = '0;
    endcase
  end

  // ASSERTIONS
  logic [2:0] valid_total;

  always_comb begin
    valid_total = '0;
    for (int i = 0; i < DEPTH; i++) begin
      valid_total = valid_total + 3'(valid_q[i]);
    end
  end

  a_insert_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !insert || (slot != '0));
  a_count_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_q == valid_total);
  a_loads_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(load_done && (loads_open_q == '0)) && (loads_open_q != '1));
  a_computes_a_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(a_release && (computes_a_open_q == '0)) && (computes_a_open_q != '1));
  a_computes_b_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(b_release && (computes_b_open_q == '0)) && (computes_b_open_q != '1));

endmodule
